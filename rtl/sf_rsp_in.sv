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
  input  logic [TRACKER_MAX-1:0]        tracker_home,

  // RESPONSES TO APPLY
  output logic [1:0][MATCH_BITS-1:0]    target,        // one-hot entry that the response applies to, or zero
  output logic [1:0][CLUSTERS-1:0]      clusters,

  // STALE RESPONSES
  output logic [1:0]                    stale,
  output logic [ENTRY_ID_BITS-1:0]      stale_entry0,
  output logic [ENTRY_ID_BITS-1:0]      stale_entry1
);

  localparam logic [TRACKER_MAX-1:0] IMPLEMENTED = TRACKER_MAX'((64'd1 << TRACKER_ENTRIES) - 64'd1);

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
  // The entry is decoded and checked against the entry's state and kind as the
  // response is taken, so a response to an entry that is free in that cycle
  // stays stale even if the entry is taken in the same cycle.
  logic [1:0]                    taken;
  logic [1:0][23:0]              data;
  logic [1:0]                    valid_q;
  logic [1:0][MATCH_BITS-1:0]    target_q;
  logic [1:0][ENTRY_ID_BITS-1:0] entry_q;
  logic [1:0][CLUSTERS-1:0]      clusters_q;

  assign taken[0] = rsp0_valid && rsp0_ready;
  assign taken[1] = rsp1_valid && rsp1_ready;
  assign data[0] = rsp0_data;
  assign data[1] = rsp1_data;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [MATCH_BITS-1:0]  named;
    logic [TRACKER_MAX-1:0] tracker_waits;
    logic [MATCH_BITS-1:0]  waits;

    assign named = MATCH_BITS'(64'd1 << data[c][5:0]);
    assign tracker_waits = IMPLEMENTED & (data[c][23:22] == RSP_HOME_DONE ? tracker_home : data[c][23:22] == RSP_SNOOP_ACK ? ~tracker_home : '0);
    assign waits = {{EVICT_ENTRIES{data[c][23:22] == RSP_BACK_INV_ACK}}, tracker_waits};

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
    end

    // STALE CHECK
    // An entry that freed since the response was taken makes it stale too.
    assign stale[c] = valid_q[c] && (target_q[c] & entry_valid) == '0;
  end

  assign target = target_q;
  assign clusters = clusters_q;
  assign stale_entry0 = entry_q[0];
  assign stale_entry1 = entry_q[1];

endmodule
