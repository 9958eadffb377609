// In-flight tracker entries, freed by acknowledgements or a home completion.
module sf_tracker
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // ALLOCATION FROM STAGE W
  input  logic                                 alloc,
  input  logic [4:0]                           alloc_entry,
  input  logic [LINE_BITS-1:0]                 alloc_line,
  input  logic [1:0]                           alloc_way,
  input  logic                                 alloc_holds,
  input  logic                                 alloc_home,     // waits for a home completion
  input  logic [CLUSTERS-1:0]                  alloc_pending,

  // RESPONSES
  input  logic [1:0][TRACKER_MAX-1:0]          rsp_target,     // one-hot entry of each channel
  input  logic [1:0][CLUSTERS-1:0]             rsp_clusters,

  // ENTRY TABLE
  output logic [TRACKER_MAX-1:0]               valid,
  output logic [TRACKER_MAX-1:0]               free,           // valid now, free from the next cycle
  output logic [TRACKER_MAX-1:0][LINE_BITS-1:0] line,
  output logic [TRACKER_MAX-1:0]               holds,
  output logic [TRACKER_MAX-1:0][1:0]          way,
  output logic [TRACKER_MAX-1:0]               home
);

  for (genvar i = 0; i < TRACKER_MAX; i++) begin : g_entry
    if (i < TRACKER_ENTRIES) begin : g_used
      logic                 write;
      logic                 entry_clk;
      logic                 valid_q;
      logic                 done_q;
      logic [LINE_BITS-1:0] line_q;
      logic [1:0]           way_q;
      logic                 holds_q;
      logic                 home_q;
      logic [CLUSTERS-1:0]  pending_q;
      logic [CLUSTERS-1:0]  pending_next;
      logic [1:0]           named;

      assign write = alloc && alloc_entry == 5'(i);

      // PAYLOAD
      sf_clock_gate u_cg_entry (
        .clk(clk),
        .enable(write),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        line_q <= alloc_line;
        way_q <= alloc_way;
        holds_q <= alloc_holds;
        home_q <= alloc_home;
      end

      // RESPONSES TO THIS ENTRY
      // Only a response of the type that the entry waits for names it.
      assign named[0] = rsp_target[0][i];
      assign named[1] = rsp_target[1][i];

      assign pending_next = pending_q & ~({CLUSTERS{named[0]}} & rsp_clusters[0]) & ~({CLUSTERS{named[1]}} & rsp_clusters[1]);

      // FREE
      // The last acknowledgement marks the entry done, and it frees a cycle
      // later, so a response taken at edge t frees the entry for stage S from
      // cycle t + 2 and the free vector leaves a register.
      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          done_q <= 1'b0;
        end else begin
          valid_q <= write || (valid_q && !done_q);
          done_q <= valid_q && !done_q && (home_q ? named != '0 : pending_next == '0);
        end
      end

      assign free[i] = done_q;

      always_ff @(posedge clk) begin
        pending_q <= write ? alloc_pending : pending_next;
      end

      assign valid[i] = valid_q;
      assign line[i] = line_q;
      assign holds[i] = holds_q;
      assign way[i] = way_q;
      assign home[i] = home_q;
    end else begin : g_absent
      assign valid[i] = 1'b0;
      assign free[i] = 1'b0;
      assign line[i] = '0;
      assign holds[i] = 1'b0;
      assign way[i] = '0;
      assign home[i] = 1'b0;
    end
  end

endmodule
