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
  input  logic [3:0]                           alloc_cluster,  // requester
  input  logic [3:0]                           alloc_rtag,
  input  logic                                 alloc_unique,   // RD_UNIQUE

  // RESPONSES
  input  logic [1:0][TRACKER_MAX-1:0]          rsp_target,     // one-hot entry of each channel
  input  logic [1:0][CLUSTERS-1:0]             rsp_clusters,
  input  logic [1:0]                           rsp_passed,
  input  logic [1:0]                           rsp_dirty,
  input  logic [1:0][3:0]                      rsp_dirty_cluster,

  // HOME REQUESTS AFTER THE ACKNOWLEDGEMENTS
  output logic [TRACKER_MAX-1:0]               home_want,
  output logic [TRACKER_MAX-1:0][63:0]         home_request,
  input  logic [TRACKER_MAX-1:0]               home_taken,

  // ENTRY TABLE
  output logic [TRACKER_MAX-1:0]               valid,
  output logic [TRACKER_MAX-1:0]               free,           // valid now, free from the next cycle
  output logic [TRACKER_MAX-1:0][LINE_BITS-1:0] line,
  output logic [TRACKER_MAX-1:0]               holds,
  output logic [TRACKER_MAX-1:0][1:0]          way,
  output logic [TRACKER_MAX-1:0]               home,
  output logic [TRACKER_MAX-1:0]               dirty           // an ACK_DIRTY has named the entry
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
      logic [3:0]           rtag_q;
      logic                 unique_q;
      logic                 home_q;
      logic                 want_q;
      logic [CLUSTERS-1:0]  pending_q;
      logic [CLUSTERS-1:0]  pending_next;
      logic                 passed_q;
      logic                 passed_next;
      logic                 dirty_q;
      logic                 dirty_next;
      logic [3:0]           cluster_q;      // requester, or the dirty cluster once one answers
      logic [1:0]           named;
      logic [1:0]           named_dirty;
      logic                 last_ack;
      logic                 second_wait;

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
        rtag_q <= alloc_rtag;
        unique_q <= alloc_unique;
      end

      // RESPONSES TO THIS ENTRY
      // Only a response of the type that the entry waits for names it.
      assign named[0] = rsp_target[0][i];
      assign named[1] = rsp_target[1][i];
      assign named_dirty[0] = named[0] && rsp_dirty[0];
      assign named_dirty[1] = named[1] && rsp_dirty[1];

      assign pending_next = pending_q & ~({CLUSTERS{named[0]}} & rsp_clusters[0]) & ~({CLUSTERS{named[1]}} & rsp_clusters[1]);
      assign passed_next = passed_q || (named[0] && rsp_passed[0]) || (named[1] && rsp_passed[1]);
      assign dirty_next = dirty_q || named_dirty != '0;

      // SECOND WAIT
      // A snoop whose acknowledgements held dirty data, or passed none, goes
      // on to wait for the home agent after its last acknowledgement.
      assign last_ack = valid_q && !done_q && !home_q && pending_next == '0;
      assign second_wait = last_ack && (dirty_next || !passed_next);

      always_ff @(posedge clk) begin
        if (write) begin
          pending_q <= alloc_pending;
          passed_q <= 1'b0;
          dirty_q <= 1'b0;
          cluster_q <= alloc_cluster;
          home_q <= alloc_home;
        end else begin
          pending_q <= pending_next;
          passed_q <= passed_next;
          dirty_q <= dirty_next;
          if (named_dirty[0]) begin
            cluster_q <= rsp_dirty_cluster[0];
          end else if (named_dirty[1]) begin
            cluster_q <= rsp_dirty_cluster[1];
          end
          home_q <= home_q || second_wait;
        end
      end

      // FREE
      // The last acknowledgement or the home completion marks the entry done,
      // and it frees a cycle later, so a response taken at edge t frees the
      // entry for stage S from cycle t + 2 and the free vector leaves a
      // register.
      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          done_q <= 1'b0;
          want_q <= 1'b0;
        end else begin
          valid_q <= write || (valid_q && !done_q);
          done_q <= valid_q && !done_q && (home_q ? named != '0 : last_ack && !second_wait);
          want_q <= second_wait || (want_q && !home_taken[i] && !(home_q && named != '0));
        end
      end

      assign free[i] = done_q;

      // HOME REQUEST
      assign home_want[i] = want_q;
      assign home_request[i][45:0] = line_q;
      assign home_request[i][51:46] = 6'(i);
      assign home_request[i][53:52] = dirty_q ? HOME_WRITE_BACK : unique_q ? HOME_READ_UNIQUE : HOME_READ_SHARED;
      assign home_request[i][57:54] = cluster_q;
      assign home_request[i][61:58] = dirty_q ? 4'd0 : rtag_q;
      assign home_request[i][63:62] = '0;

      assign valid[i] = valid_q;
      assign line[i] = line_q;
      assign holds[i] = holds_q;
      assign way[i] = way_q;
      assign home[i] = home_q;
      assign dirty[i] = dirty_q;
    end else begin : g_absent
      assign home_want[i] = 1'b0;
      assign home_request[i] = '0;
      assign valid[i] = 1'b0;
      assign free[i] = 1'b0;
      assign line[i] = '0;
      assign holds[i] = 1'b0;
      assign way[i] = '0;
      assign home[i] = 1'b0;
      assign dirty[i] = 1'b0;
    end
  end

endmodule
