// Response channels: pin registers, entry decode and stale-response check.
module sf_rsp_in
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_early,

  // PINS
  input  logic                          rsp0_valid,
  output logic                          rsp0_ready,
  input  logic [23:0]                   rsp0_data,
  input  logic                          rsp1_valid,
  output logic                          rsp1_ready,
  input  logic [23:0]                   rsp1_data,

  // ENTRY STATE
  input  logic [MATCH_BITS-1:0]         entry_valid,
  input  logic [MATCH_BITS-1:0]         entry_home,    // waits for a home completion
  input  logic [MATCH_BITS-1:0]         entry_dirty,   // an ACK_DIRTY has named the entry

  // RESPONSES TO APPLY
  output logic [1:0][MATCH_BITS-1:0]    target,        // one-hot entry that the response applies to, or zero
  output logic [1:0][CLUSTERS-1:0]      clusters,
  output logic [1:0]                    passed,        // ACK or ACK_DIRTY: the clusters passed data
  output logic [1:0]                    dirty,         // ACK_DIRTY naming a cluster
  output logic [1:0][3:0]               dirty_cluster, // lowest cluster named

  // STALE RESPONSES
  output logic [1:0]                    stale,
  output logic [ENTRY_ID_BITS-1:0]      stale_entry0,
  output logic [ENTRY_ID_BITS-1:0]      stale_entry1,

  // SECOND DIRTY ACKNOWLEDGEMENTS
  output logic [1:0]                    second_dirty   // logged with the stale responses' entries
);

  localparam logic [MATCH_BITS-1:0] IMPLEMENTED = {{EVICT_ENTRIES{1'b1}}, TRACKER_MAX'((64'd1 << TRACKER_ENTRIES) - 64'd1)};

  // LOWEST SET BIT
  function automatic logic [3:0] lowest_cluster(logic [CLUSTERS-1:0] bits);
    lowest_cluster = '0;
    for (int i = CLUSTERS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_cluster = 4'(i);
      end
    end
  endfunction

  // READY
  // Low from the first cycle that shows the reset, and high again from the
  // second cycle after the reset ends.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !rst_early;
    end
  end

  assign rsp0_ready = ready_q && !rst_early;
  assign rsp1_ready = ready_q && !rst_early;

  // PIN REGISTERS
  // The entry is decoded and checked against the entry's state and phase as
  // the response is taken, so a response to an entry that is free in that
  // cycle stays stale even if the entry is taken in the same cycle.
  logic [1:0]                    taken;
  logic [1:0][23:0]              data;
  logic [1:0]                    valid_q;
  logic [1:0][MATCH_BITS-1:0]    target_q;
  logic [1:0][ENTRY_ID_BITS-1:0] entry_q;
  logic [1:0][CLUSTERS-1:0]      clusters_q;
  logic [1:0]                    ack_q;           // decoded here, since every entry reads them
  logic [1:0]                    passed_q;
  logic [1:0]                    dirty_q;
  logic [1:0]                    stale_now;
  logic [1:0]                    empty;           // the mask taken with the response named no cluster

  assign taken[0] = rsp0_valid && rsp0_ready;
  assign taken[1] = rsp1_valid && rsp1_ready;
  assign data[0] = rsp0_data;
  assign data[1] = rsp1_data;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [MATCH_BITS-1:0] named;
    logic [MATCH_BITS-1:0] waits;
    logic [MATCH_BITS-1:0] waits_now;
    logic [MATCH_BITS-1:0] applied;

    // An acknowledgement names an entry that waits for acknowledgements, and
    // a home completion one that waits for the home agent.
    assign named = MATCH_BITS'(64'd1 << data[c][5:0]);
    assign waits = IMPLEMENTED & (data[c][23:22] == RSP_HOME_DONE ? entry_home : ~entry_home);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[c] <= 1'b0;
        target_q[c] <= '0;
      end else begin
        valid_q[c] <= taken[c];
        target_q[c] <= {MATCH_BITS{taken[c]}} & named & waits & entry_valid;
      end
    end

    always_ff @(posedge clk) begin
      entry_q[c] <= data[c][5:0];
      clusters_q[c] <= data[c][21:6];
      ack_q[c] <= data[c][23:22] != RSP_HOME_DONE;
      passed_q[c] <= data[c][23:22] == RSP_ACK || data[c][23:22] == RSP_ACK_DIRTY;
      dirty_q[c] <= data[c][23:22] == RSP_ACK_DIRTY;
    end

    // STALE CHECK
    // The entry is checked again as the response applies, so an entry that
    // freed since it was taken, or began to wait for the home agent after its
    // last acknowledgement, makes it stale too.
    assign waits_now = ack_q[c] ? ~entry_home : entry_home;
    assign applied = target_q[c] & entry_valid & waits_now;
    assign stale_now[c] = valid_q[c] && applied == '0;

    assign target[c] = applied;
    assign passed[c] = passed_q[c];
    assign dirty[c] = dirty_q[c] && !empty[c];
    assign dirty_cluster[c] = lowest_cluster(clusters_q[c]);
  end

  assign clusters = clusters_q;

  // EMPTY CLUSTER MASK
  // A zero detect of each channel's mask, taken from the pin registers' inputs
  // and registered beside them, gate by gate as the spare cells build it. The
  // register has no reset, since it loads every cycle and is read only with an
  // applied response.
  logic [1:0] mask_named;
  logic [1:0] mask_named_q;

  for (genvar c = 0; c < 2; c++) begin : g_empty
    logic [7:0] none_of_two;
    logic [3:0] any_of_four;
    logic [1:0] none_of_eight;

    for (genvar i = 0; i < 8; i++) begin : g_two
      assign none_of_two[i] = !(data[c][6 + 2 * i] || data[c][7 + 2 * i]);
    end

    for (genvar i = 0; i < 4; i++) begin : g_four
      assign any_of_four[i] = !(none_of_two[2 * i] && none_of_two[2 * i + 1]);
    end

    for (genvar i = 0; i < 2; i++) begin : g_eight
      assign none_of_eight[i] = !(any_of_four[2 * i] || any_of_four[2 * i + 1]);
    end

    assign mask_named[c] = !(none_of_eight[0] && none_of_eight[1]);

    always_ff @(posedge clk) begin
      mask_named_q[c] <= mask_named[c];
    end

    assign empty[c] = !mask_named_q[c];
  end

  // SECOND DIRTY ACKNOWLEDGEMENT
  // An applied ACK_DIRTY breaks the protocol when it names more than one
  // cluster or none, when its entry already holds a dirty acknowledgement, or,
  // on channel 1, when channel 0 applies an ACK_DIRTY to the same entry in the
  // same cycle. An ACK_DIRTY that names no cluster reaches the entries as an
  // ACK, so it is no dirty acknowledgement for these rules. Otherwise the entry
  // acts as before.
  logic [1:0] multiple;
  logic [1:0] earlier;
  logic       same_cycle;
  logic [1:0] second_now;

  for (genvar c = 0; c < 2; c++) begin : g_second
    assign multiple[c] = (clusters_q[c] & (clusters_q[c] - CLUSTERS'(1))) != '0;
    assign earlier[c] = (target[c] & entry_dirty) != '0;
  end

  assign same_cycle = dirty[0] && (target[0] & target[1]) != '0;
  assign second_now[0] = dirty_q[0] && target[0] != '0 && (multiple[0] || earlier[0] || empty[0]);
  assign second_now[1] = dirty_q[1] && target[1] != '0 && (multiple[1] || earlier[1] || same_cycle || empty[1]);

  // STALE RESPONSES
  // Logged a cycle after the check, which keeps the log's counter off the
  // entry check's path.
  logic [1:0]                    stale_q;
  logic [1:0][ENTRY_ID_BITS-1:0] stale_entry_q;
  logic [1:0]                    second_dirty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_q <= '0;
      second_dirty_q <= '0;
    end else begin
      stale_q <= stale_now;
      second_dirty_q <= second_now;
    end
  end

  always_ff @(posedge clk) begin
    stale_entry_q <= entry_q;
  end

  assign stale = stale_q;
  assign stale_entry0 = stale_entry_q[0];
  assign stale_entry1 = stale_entry_q[1];
  assign second_dirty = second_dirty_q;

endmodule
