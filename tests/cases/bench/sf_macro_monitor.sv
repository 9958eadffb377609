`timescale 1ns/1ps

// Bound into every directory bank, where it sees the core clock and the pins of both macros.
module sf_macro_monitor (
  input logic         core_clk,
  input logic         low_clk,
  input logic         high_clk,
  input logic [1:0]   ce_in,                // low, high
  input logic [1:0]   we_in,
  input logic [7:0]   low_addr,
  input logic [7:0]   high_addr,
  input logic [127:0] low_wd,
  input logic [127:0] high_wd,
  input logic [127:0] low_rd,
  input logic [127:0] high_rd
);
  import sf_macro_pkg::*;

  // Reset is asserted from the start, and by the fourth edge it has reached every register
  localparam int ARM_CYCLES = 4;

  int bank = -1;
  longint cycle = 0;                       // rising core clock edges so far
  bit armed = 1'b0;
  realtime edge_time = 0.0;                // time of the last rising core clock edge
  logic [1:0] ce_at_edge = '0;
  int pulses [2] = '{0, 0};
  bit [1:0] write_done = '0;
  bit [1:0] read_done = '0;
  logic [7:0] address [2] = '{'0, '0};
  bit [127:0] written [2];
  bit [127:0] previous [2];
  bit [1:0] known_before = '0;

  // BANK FROM THE INSTANCE PATH
  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = -1;
    for (int i = 0; i + 6 < path.len(); i++) if (path.substr(i, i + 5) == "u_bank") at = i + 6;
    if (at < 0 || path[at] < "0" || path[at] > "3") fail($sformatf("a macro monitor at %s names no bank", path));
    else bank = path[at] - "0";
    if (bank >= 0) monitors[bank]++;
  end

  // ACCESS AT THE MACRO CLOCK
  function automatic void access(int half);
    int m;
    logic [7:0] row;
    logic [127:0] data;
    pulses[half]++;
    if (!armed) return;
    m = 2 * bank + half;
    row = half ? high_addr : low_addr;
    data = half ? high_wd : low_wd;
    edges[m]++;
    if ($isunknown(ce_in[half]) || (ce_in[half] && $isunknown({we_in[half], row})) ||
        (ce_in[half] && we_in[half] && $isunknown(data))) begin
      fail($sformatf("cycle %0d: %s clocked with an unknown ce, or with ce and an unknown we, address or data", cycle,
                     macro_name(m)));
    end else if (ce_in[half] && we_in[half]) begin
      write_done[half] = 1'b1;
      address[half] = row;
      written[half] = data;
      previous[half] = stored[m][row];
      known_before[half] = known[m][row];
      stored[m][row] = data;
      known[m][row] = 1'b1;
      write_time[m] = $realtime;
      writes[m]++;
    end else if (ce_in[half]) begin
      read_done[half] = 1'b1;
      address[half] = row;
      reads[m]++;
    end
  endfunction

  always @(posedge core_clk) begin
    ce_at_edge = ce_in;
    edge_time = $realtime;
    cycle++;
  end

  always @(posedge low_clk) access(0);
  always @(posedge high_clk) access(1);

  // CHECKS HALF A CYCLE LATER
  // Each macro's clock rises exactly once in a cycle with its ce high and never otherwise. A write must change
  // its row, except in initialization, and a read returns what was last written. A read takes both macros.
  // A row that holds a way with an error must be written to scrub or poison it, and where the write also takes
  // an injection of the same bits into that way, it leaves the row as it was.
  always @(negedge core_clk) begin
    int m;
    logic [127:0] read_data;
    if (armed) begin
      for (int half = 0; half < 2; half++) begin
        m = 2 * bank + half;
        read_data = half ? high_rd : low_rd;
        if (ce_at_edge[half] === 1'b1 && pulses[half] != 1)
          fail($sformatf("cycle %0d: %s has ce high and %0d clock edges", cycle, macro_name(m), pulses[half]));
        if (ce_at_edge[half] !== 1'b1 && pulses[half] != 0)
          fail($sformatf("cycle %0d: %s clocked %0d times with ce %b", cycle, macro_name(m), pulses[half],
                         ce_at_edge[half]));
        if (write_done[half] && known_before[half] && previous[half] == written[half] && !all_written(edge_time) &&
            clean(previous[half][63:0]) && clean(previous[half][127:64]))
          fail($sformatf("cycle %0d: %s row %0d written with what it holds (%032h)", cycle, macro_name(m),
                         address[half], written[half]));
        if (read_done[half] && known[m][address[half]] && read_data !== stored[m][address[half]])
          fail($sformatf("cycle %0d: %s row %0d reads %032h after %032h was written", cycle, macro_name(m),
                         address[half], read_data, stored[m][address[half]]));
      end
      if (read_done[0] && !read_done[1])
        fail($sformatf("cycle %0d: bank %0d reads row %0d of its low macro alone", cycle, bank, address[0]));
      else if (read_done[1] && !read_done[0])
        fail($sformatf("cycle %0d: bank %0d reads row %0d of its high macro alone", cycle, bank, address[1]));
      else if (read_done[0] && address[0] != address[1])
        fail($sformatf("cycle %0d: bank %0d reads row %0d of its low macro and row %0d of its high macro", cycle, bank,
                       address[0], address[1]));
    end
    pulses = '{0, 0};
    write_done = '0;
    read_done = '0;
    armed = cycle >= ARM_CYCLES && bank >= 0;
  end

  // SUMMARY AND VERDICT UNDER ANOTHER BENCH
  // That bench has printed its own verdict by now, so this one follows it and judges the pins alone.
  final begin
    if (bank == 0 && !own_verdict) begin
      longint total_edges = 0;
      longint total_writes = 0;
      longint total_reads = 0;
      int watched = 0;
      foreach (monitors[b]) if (monitors[b] == 1) watched++;
      foreach (edges[m]) begin
        total_edges += edges[m];
        total_writes += writes[m];
        total_reads += reads[m];
      end
      $display("MACRO PINS %0d of 4 banks watched, %0d clock edges, %0d writes, %0d reads, %0d errors", watched,
               total_edges, total_writes, total_reads, errors);
      if (errors == 0 && watched == 4) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors at the macro pins", errors);
    end
  end

endmodule

bind sf_dir_bank sf_macro_monitor u_monitor (
  .core_clk(clk),
  .low_clk(u_sram_lo.u_macro.clk),
  .high_clk(u_sram_hi.u_macro.clk),
  .ce_in({u_sram_hi.u_macro.ce_in, u_sram_lo.u_macro.ce_in}),
  .we_in({u_sram_hi.u_macro.we_in, u_sram_lo.u_macro.we_in}),
  .low_addr(u_sram_lo.u_macro.addr_in),
  .high_addr(u_sram_hi.u_macro.addr_in),
  .low_wd(u_sram_lo.u_macro.wd_in),
  .high_wd(u_sram_hi.u_macro.wd_in),
  .low_rd(u_sram_lo.u_macro.rd_out),
  .high_rd(u_sram_hi.u_macro.rd_out)
);
