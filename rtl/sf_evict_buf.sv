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
  input  logic [1:0]                             rsp_dirty,
  input  logic [1:0][3:0]                        rsp_dirty_cluster,

  // WRITE-BACKS AFTER THE ACKNOWLEDGEMENTS
  output logic [EVICT_ENTRIES-1:0]               home_want,
  output logic [EVICT_ENTRIES-1:0][63:0]         home_request,
  input  logic [EVICT_ENTRIES-1:0]               home_taken,

  // ENTRY TABLE
  output logic [EVICT_ENTRIES-1:0]               valid,
  output logic [EVICT_ENTRIES-1:0]               free,       // valid now, free from the next cycle
  output logic [EVICT_ENTRIES-1:0][LINE_BITS-1:0] line,
  output logic [EVICT_ENTRIES-1:0]               home,       // waits for a home completion
  output logic [EVICT_ENTRIES-1:0]               dirty       // an ACK_DIRTY has named the entry
);

  for (genvar i = 0; i < EVICT_ENTRIES; i++) begin : g_entry
    logic                 write;
    logic                 entry_clk;
    logic                 valid_q;
    logic                 done_q;
    logic [LINE_BITS-1:0] line_q;
    logic                 home_q;
    logic                 want_q;
    logic [CLUSTERS-1:0]  pending_q;
    logic [CLUSTERS-1:0]  pending_next;
    logic                 dirty_q;
    logic                 dirty_next;
    logic [3:0]           dirty_cluster_q;
    logic [1:0]           named;
    logic [1:0]           named_dirty;
    logic                 last_ack;
    logic                 write_back;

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
    assign named_dirty[0] = named[0] && rsp_dirty[0];
    assign named_dirty[1] = named[1] && rsp_dirty[1];

    assign pending_next = pending_q & ~({CLUSTERS{named[0]}} & rsp_clusters[0]) & ~({CLUSTERS{named[1]}} & rsp_clusters[1]);
    assign dirty_next = dirty_q || named_dirty != '0;

    // WRITE-BACK
    // A dirty victim is written back after its last acknowledgement, and the
    // entry keeps its line blocked until the home completion.
    assign last_ack = valid_q && !done_q && !home_q && pending_next == '0;
    assign write_back = last_ack && dirty_next;

    always_ff @(posedge clk) begin
      if (write) begin
        pending_q <= alloc_pending;
        dirty_q <= 1'b0;
        home_q <= 1'b0;
      end else begin
        pending_q <= pending_next;
        dirty_q <= dirty_next;
        home_q <= home_q || write_back;
      end
      if (named_dirty[0]) begin
        dirty_cluster_q <= rsp_dirty_cluster[0];
      end else if (named_dirty[1]) begin
        dirty_cluster_q <= rsp_dirty_cluster[1];
      end
    end

    // FREE A CYCLE AFTER THE LAST ACKNOWLEDGEMENT OR THE HOME COMPLETION
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        done_q <= 1'b0;
        want_q <= 1'b0;
      end else begin
        valid_q <= write || (valid_q && !done_q);
        done_q <= valid_q && !done_q && (home_q ? named != '0 : last_ack && !write_back);
        want_q <= write_back || (want_q && !home_taken[i] && !(home_q && named != '0));
      end
    end

    assign free[i] = done_q;

    // HOME REQUEST
    assign home_want[i] = want_q;
    assign home_request[i][45:0] = line_q;
    assign home_request[i][51:46] = 6'(EVICT_BASE + i);
    assign home_request[i][53:52] = HOME_WRITE_BACK;
    assign home_request[i][57:54] = dirty_cluster_q;
    assign home_request[i][63:58] = '0;

    assign valid[i] = valid_q;
    assign line[i] = line_q;
    assign home[i] = home_q;
    assign dirty[i] = dirty_q;
  end

endmodule
