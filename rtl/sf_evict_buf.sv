// Eviction entries holding victims until their back-invalidates are acknowledged.
module sf_evict_buf
  import sf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // ALLOCATION FROM STAGE W
  input  logic                                   alloc,
  input  logic [2:0]                             alloc_entry,
  input  logic [LINE_BITS-1:0]                   alloc_line,
  input  logic [CLUSTERS-1:0]                    alloc_pending,

  // RESPONSES
  input  logic [1:0][EVICT_ENTRIES-1:0]          rsp_target,     // one-hot entry of each channel
  input  logic [1:0][CLUSTERS-1:0]               rsp_clusters,

  // ENTRY TABLE
  output logic [EVICT_ENTRIES-1:0]               valid,
  output logic [EVICT_ENTRIES-1:0]               free,       // valid now, free from the next cycle
  output logic [EVICT_ENTRIES-1:0][LINE_BITS-1:0] line
);

  for (genvar i = 0; i < EVICT_ENTRIES; i++) begin : g_entry
    logic                 write;
    logic                 entry_clk;
    logic                 valid_q;
    logic                 done_q;
    logic [LINE_BITS-1:0] line_q;
    logic [CLUSTERS-1:0]  pending_q;
    logic [CLUSTERS-1:0]  pending_next;
    logic [1:0]           named;

    assign write = alloc && alloc_entry == 3'(i);

    // PAYLOAD
    sf_clock_gate u_cg_entry (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= alloc_line;
    end

    // ACKNOWLEDGEMENTS
    assign named[0] = rsp_target[0][i];
    assign named[1] = rsp_target[1][i];

    assign pending_next = pending_q & ~({CLUSTERS{named[0]}} & rsp_clusters[0]) & ~({CLUSTERS{named[1]}} & rsp_clusters[1]);

    // FREE A CYCLE AFTER THE LAST ACKNOWLEDGEMENT
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        valid_q <= write || (valid_q && !done_q);
        done_q <= valid_q && !done_q && pending_next == '0;
      end
    end

    assign free[i] = done_q;

    always_ff @(posedge clk) begin
      pending_q <= write ? alloc_pending : pending_next;
    end

    assign valid[i] = valid_q;
    assign line[i] = line_q;
  end

endmodule
