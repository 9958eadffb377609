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
  // Entries take turns from the one after the entry chosen last, tracker and
  // eviction entries alike, into a one-request register. The turn is a mask of
  // the entries above the last choice, so the pick is two priority encoders
  // from registered flags. The register keeps the chosen entry as a one-hot
  // vector, and its request is read as the output register loads. That is safe
  // because an entry's request fields do not change from its last
  // acknowledgement until it frees, which needs the home completion of this
  // very request.
  logic [MATCH_BITS-1:0] after_last_q;
  logic [MATCH_BITS-1:0] want_after;
  logic [MATCH_BITS-1:0] after_below;           // some entry below wants, among those after the last choice
  logic [MATCH_BITS-1:0] all_below;             // some entry below wants
  logic                  wrap;
  logic [MATCH_BITS-1:0] pick;
  logic                  pick_load;
  logic                  entry_held_q;
  logic                  entry_clk;
  logic [MATCH_BITS-1:0] entry_pick_q;
  logic [63:0]           held_request;

  // Each bit is the OR of the bits below it.
  function automatic logic [MATCH_BITS-1:0] below_any(logic [MATCH_BITS-1:0] bits);
    logic [MATCH_BITS-1:0] seen;
    seen = bits << 1;
    for (int shift = 1; shift < MATCH_BITS; shift = shift * 2) begin
      seen |= seen << shift;
    end
    return seen;
  endfunction

  assign want_after = entry_want & after_last_q;
  assign after_below = below_any(want_after);
  assign all_below = below_any(entry_want);
  assign wrap = want_after == '0;
  assign pick = wrap ? entry_want & ~all_below : want_after & ~after_below;

  assign pick_load = entry_want != '0 && (!entry_held_q || send_entry);
  assign entry_taken = {MATCH_BITS{pick_load}} & pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_held_q <= 1'b0;
      after_last_q <= '0;
    end else begin
      entry_held_q <= pick_load || (entry_held_q && !send_entry);

      // The entries above the pick are those above the lowest wanting entry
      // of the vector searched, so the next mask reuses the pick's prefix OR
      // instead of a second one after it.
      if (pick_load) begin
        after_last_q <= wrap ? all_below : after_below;
      end
    end
  end

  sf_clock_gate u_cg_entry (
    .clk(clk),
    .enable(pick_load),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_pick_q <= pick;
  end

  always_comb begin
    held_request = '0;
    for (int i = 0; i < MATCH_BITS; i++) begin
      held_request |= {64{entry_pick_q[i]}} & entry_request[i];
    end
  end

  // LOAD, QUEUE OR BOTH
  // An entry's request goes first, but once one has gone while the queue
  // waited, the queue has the next turn. Under a slow home agent the two kinds
  // then alternate, so neither can hold the port for good. A push goes
  // straight to the output register when the queue is empty.
  logic queue_waiting;
  logic serve_entry;
  logic serve_queue;
  logic queue_turn_q;

  assign queue_empty = head_q == tail_q;
  assign queue_waiting = push || !queue_empty;
  assign output_free = !home_valid_q || home_ready;
  assign serve_entry = entry_held_q && (!queue_waiting || !queue_turn_q);
  assign serve_queue = queue_waiting && !serve_entry;
  assign send_entry = output_free && serve_entry;
  assign load = output_free && (serve_entry || serve_queue);
  assign enqueue = push && !(output_free && serve_queue && queue_empty);
  assign dequeue = output_free && serve_queue && !queue_empty;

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
      queue_turn_q <= 1'b0;
    end else begin
      home_valid_q <= load || !output_free;
      if (load) begin
        from_entry_q <= serve_entry;
        queue_turn_q <= serve_entry && queue_waiting;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      home_data_q <= serve_entry ? held_request : queue_empty ? push_data : slot_data[head_q[POINTER_BITS-1:0]];
    end
  end

  assign home_valid = home_valid_q;
  assign home_data = home_data_q;

endmodule
