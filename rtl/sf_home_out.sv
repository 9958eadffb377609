// Home-agent request queue and entry requests with a valid/ready output register.
module sf_home_out
  import sf_pkg::*;
#(
  parameter int DEPTH = 4                     // 2 or 4, a power of two that free_slots can count
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // SERIALIZATIONS
  input  logic                             push,
  input  logic [63:0]                      push_data,
  output logic [2:0]                       free_slots,

  // ENTRIES AFTER THEIR ACKNOWLEDGEMENTS, tracker then eviction entries
  input  logic [MATCH_BITS-1:0]            entry_want,
  input  logic [MATCH_BITS-1:0][63:0]      entry_request,
  output logic [MATCH_BITS-1:0]            entry_taken,

  // PINS
  output logic                             home_valid,
  input  logic                             home_ready,
  output logic [63:0]                      home_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS:0] head_q;                // one wrap bit above the slot index
  logic [POINTER_BITS:0] tail_q;
  logic [2:0]            free_q;
  logic                  queue_empty;
  logic                  output_free;
  logic                  send_entry;
  logic                  load;
  logic                  enqueue;
  logic                  dequeue;
  logic [63:0]           slot_data [DEPTH];
  logic                  home_valid_q;
  logic                  from_entry_q;          // the output register holds an entry's request
  logic [63:0]           home_data_q;

  // ENTRY PICK
  // The lowest entry that wants the port is taken into a one-request register,
  // from registered flags and fields only.
  logic [MATCH_BITS-1:0] pick;
  logic [63:0]           pick_request;
  logic                  pick_load;
  logic                  entry_held_q;
  logic                  entry_clk;
  logic [63:0]           entry_request_q;

  always_comb begin
    pick = '0;
    for (int i = MATCH_BITS - 1; i >= 0; i--) begin
      if (entry_want[i]) begin
        pick = MATCH_BITS'(1) << i;
      end
    end
  end

  always_comb begin
    pick_request = '0;
    for (int i = 0; i < MATCH_BITS; i++) begin
      pick_request |= {64{pick[i]}} & entry_request[i];
    end
  end

  assign pick_load = entry_want != '0 && (!entry_held_q || send_entry);
  assign entry_taken = {MATCH_BITS{pick_load}} & pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_held_q <= 1'b0;
    end else begin
      entry_held_q <= pick_load || (entry_held_q && !send_entry);
    end
  end

  sf_clock_gate u_cg_entry (
    .clk(clk),
    .enable(pick_load),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_request_q <= pick_request;
  end

  // LOAD, QUEUE OR BOTH
  // The output register takes an entry's request first, then the queue head,
  // and a push goes straight to it only when neither is waiting.
  assign queue_empty = head_q == tail_q;
  assign output_free = !home_valid_q || home_ready;
  assign send_entry = output_free && entry_held_q;
  assign load = output_free && (entry_held_q || push || !queue_empty);
  assign enqueue = push && !(load && !entry_held_q && queue_empty);
  assign dequeue = load && !entry_held_q && !queue_empty;

  // QUEUE SLOTS
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_q;

    sf_clock_gate u_cg_slot (
      .clk(clk),
      .enable(enqueue && tail_q[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign slot_data[i] = slot_q;
  end

  // POINTERS AND FREE SLOTS
  // Serialization requests count until the port takes them, in a slot or in
  // the output register. DEPTH of them fit in the slots while an entry's
  // request holds the output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      free_q <= 3'(DEPTH);
    end else begin
      if (enqueue) begin
        tail_q <= tail_q + 1'b1;
      end
      if (dequeue) begin
        head_q <= head_q + 1'b1;
      end
      free_q <= free_q - 3'(push) + 3'(home_valid_q && home_ready && !from_entry_q);
    end
  end

  assign free_slots = free_q;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      home_valid_q <= 1'b0;
      from_entry_q <= 1'b0;
    end else begin
      home_valid_q <= load || !output_free;
      if (load) begin
        from_entry_q <= entry_held_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      home_data_q <= entry_held_q ? entry_request_q : queue_empty ? push_data : slot_data[head_q[POINTER_BITS-1:0]];
    end
  end

  assign home_valid = home_valid_q;
  assign home_data = home_data_q;

endmodule
