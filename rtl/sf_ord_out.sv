// Ordered-network output queue, credit counter and north-edge output register.
module sf_ord_out
  import sf_pkg::*;
#(
  parameter int DEPTH = 4                     // 2 or 4, a power of two that free_slots can count
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [87:0] push_data,
  output logic [2:0]  free_slots,
  input  logic        ord_credit,
  output logic        ord_valid,
  output logic [87:0] ord_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(ORD_CREDITS + 1);

  logic                    credit_return_q;   // ord_credit, sampled at the pin
  logic [CREDIT_BITS-1:0]  credit_count_q;
  logic [CREDIT_BITS-1:0]  credit_held;
  logic                    credit_available;
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [2:0]              free_q;
  logic                    queue_empty;
  logic                    send;
  logic                    enqueue;
  logic                    dequeue;
  logic [87:0]             slot_data [DEPTH];
  logic                    ord_valid_q;
  logic [87:0]             ord_data_q;

  // CREDITS
  // A credit returned while the counter is full is absorbed, because it can
  // only belong to a message sent before a core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= ord_credit;
    end
  end

  assign credit_held = credit_count_q + CREDIT_BITS'(credit_return_q && credit_count_q != CREDIT_BITS'(ORD_CREDITS));
  assign credit_available = credit_return_q || credit_count_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count_q <= CREDIT_BITS'(ORD_CREDITS);
    end else begin
      credit_count_q <= credit_held - CREDIT_BITS'(send);
    end
  end

  // SEND, QUEUE OR BOTH
  // The queue head goes first, so a push goes straight to the output register
  // only when the queue is empty.
  assign queue_empty = free_q == 3'(DEPTH);
  assign send = credit_available && (push || !queue_empty);
  assign enqueue = push && !(send && queue_empty);
  assign dequeue = send && !queue_empty;

  // QUEUE SLOTS
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [87:0] slot_q;

    sf_clock_gate u_cg_slot (
      .clk(clk),
      .enable(enqueue && tail_q == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign slot_data[i] = slot_q;
  end

  // POINTERS AND FREE SLOTS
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
      free_q <= free_q - 3'(push) + 3'(send);
    end
  end

  assign free_slots = free_q;

  // OUTPUT REGISTER
  // Not gated and nothing after it, because the north budget leaves no time
  // for either.
  always_ff @(posedge clk) begin
    if (rst) begin
      ord_valid_q <= 1'b0;
    end else begin
      ord_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ord_data_q <= queue_empty ? push_data : slot_data[head_q];
    end
  end

  assign ord_valid = ord_valid_q;
  assign ord_data = ord_data_q;

endmodule
