// Request port: input register, replay FIFO and park state.
module sf_req_port
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_early,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     busy,

  // PINS
  input  logic                     req_valid,
  output logic                     req_ready,
  input  request_t                 req_request,  // address bits [5:0] are not kept

  // ARBITER
  output logic                     head_valid,   // offered to the arbiter this cycle
  output logic                     head_woken,
  output request_t                 head_request,
  input  logic                     grant,

  // SERIALIZATION RESULT FROM STAGE W
  input  logic                     pop,
  input  logic                     rewind,
  input  logic [2:0]               park_kind,
  input  logic [ENTRY_ID_BITS-1:0] park_entry,

  // PARK CONDITIONS
  input  logic [MATCH_BITS-1:0]    entry_valid,
  input  logic                     tracker_busy,
  input  logic                     evict_busy,
  input  logic                     ord_busy,
  input  logic                     home_busy
);

  // READY
  // The FIFO is written straight from the pins, so a request taken at edge a
  // is at the head for arbitration in cycle a.
  logic                     write;
  logic [FIFO_PTR_BITS-1:0] write_ptr_q;
  logic [FIFO_PTR_BITS-1:0] issue_ptr_q;
  logic [FIFO_PTR_BITS-1:0] commit_ptr_q;

  assign req_ready = !rst_early && !busy && enable && write_ptr_q - commit_ptr_q < FIFO_PTR_BITS'(FIFO_DEPTH);
  assign write = req_valid && req_ready;

  // FIFO ENTRIES
  // An entry stays until its request serializes, so a blocked request and the
  // younger ones behind it can be issued again.
  request_t [FIFO_DEPTH-1:0] entry_request;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic     entry_clk;
    request_t entry_q;

    sf_clock_gate u_cg_entry (
      .clk(clk),
      .enable(write && write_ptr_q[2:0] == 3'(i)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= req_request;
    end

    assign entry_request[i] = entry_q;
  end

  // POINTERS
  // A block rewinds the issue pointer to the oldest request not yet
  // serialized, which is the blocked one.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      issue_ptr_q <= '0;
      commit_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + FIFO_PTR_BITS'(write);
      commit_ptr_q <= commit_ptr_q + FIFO_PTR_BITS'(pop);
      if (rewind) begin
        issue_ptr_q <= commit_ptr_q;
      end else begin
        issue_ptr_q <= issue_ptr_q + FIFO_PTR_BITS'(grant);
      end
    end
  end

  // PARK
  // The condition is tested as a level in every cycle, so a free in the
  // blocking cycle itself wakes the port at once.
  logic [2:0]               park_kind_q;
  logic [MATCH_BITS-1:0]    park_mask_q;          // the entry waited for, one-hot
  logic                     woken_q;
  logic                     waiting;
  logic                     parked;
  logic                     woken_now;

  always_comb begin
    case (park_kind_q)
      PARK_ENTRY: waiting = |(park_mask_q & entry_valid);
      PARK_TRACKER: waiting = tracker_busy;
      PARK_EVICT: waiting = evict_busy;
      PARK_ORD: waiting = ord_busy;
      default: waiting = home_busy;
    endcase
  end

  assign parked = park_kind_q != PARK_NONE && waiting;
  assign woken_now = park_kind_q != PARK_NONE && !waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_kind_q <= PARK_NONE;
      woken_q <= 1'b0;
    end else if (rewind) begin
      park_kind_q <= park_kind;
      woken_q <= 1'b0;
    end else begin
      if (woken_now) begin
        park_kind_q <= PARK_NONE;
      end
      woken_q <= (woken_now || woken_q) && !grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind) begin
      park_mask_q <= MATCH_BITS'(1) << park_entry;
    end
  end

  // HEAD
  assign head_valid = issue_ptr_q != write_ptr_q && !rewind && !parked;
  assign head_woken = woken_now || woken_q;
  assign head_request = entry_request[issue_ptr_q[2:0]];

endmodule
