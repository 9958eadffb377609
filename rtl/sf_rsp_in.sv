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
  output logic [1:0]                    valid,
  output logic [1:0][ENTRY_ID_BITS-1:0] entry,
  output logic [1:0][CLUSTERS-1:0]      clusters,
  output logic [1:0][1:0]               kind,

  // STALE RESPONSES
  output logic [1:0]                    stale,
  output logic [ENTRY_ID_BITS-1:0]      stale_entry0,
  output logic [ENTRY_ID_BITS-1:0]      stale_entry1
);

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
  logic [1:0]       taken;
  logic [1:0][23:0] data;
  logic [1:0]       valid_q;
  logic [1:0][23:0] data_q;

  assign taken[0] = rsp0_valid && rsp0_ready;
  assign taken[1] = rsp1_valid && rsp1_ready;
  assign data[0] = rsp0_data;
  assign data[1] = rsp1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data;
  end

  // DECODE AND STALE CHECK
  // A response is stale when its entry is not implemented, not valid, or
  // waits for another type.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [ENTRY_ID_BITS-1:0] number;
    logic [1:0]               type_code;
    logic                     to_tracker;
    logic                     to_evict;
    logic                     accepted;

    assign number = data_q[c][5:0];
    assign type_code = data_q[c][23:22];
    assign to_tracker = !number[5] && int'(number[4:0]) < TRACKER_ENTRIES;
    assign to_evict = number[5:3] == 3'b100;

    always_comb begin
      if (to_tracker) begin
        accepted = entry_valid[{1'b0, number[4:0]}] && type_code == (tracker_home[number[4:0]] ? RSP_HOME_DONE : RSP_SNOOP_ACK);
      end else begin
        accepted = to_evict && entry_valid[EVICT_BASE + int'(number[2:0])] && type_code == RSP_BACK_INV_ACK;
      end
    end

    assign valid[c] = valid_q[c];
    assign entry[c] = number;
    assign clusters[c] = data_q[c][21:6];
    assign kind[c] = type_code;
    assign stale[c] = valid_q[c] && !accepted;
  end

  assign stale_entry0 = data_q[0][5:0];
  assign stale_entry1 = data_q[1][5:0];

endmodule
