// Home-agent request queue with a valid/ready output register.
module sf_home_out #(
  parameter int DEPTH = 4                     // 2 or 4, a power of two that free_slots can count
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  free_slots,
  output logic        home_valid,
  input  logic        home_ready,
  output logic [63:0] home_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS:0] head_q;                // one wrap bit above the slot index
  logic [POINTER_BITS:0] tail_q;
  logic [2:0]            free_q;
  logic                  queue_empty;
  logic                  output_free;
  logic                  load;
  logic                  enqueue;
  logic                  dequeue;
  logic [63:0]           slot_data [DEPTH];
  logic                  home_valid_q;
  logic [63:0]           home_data_q;

  // LOAD, QUEUE OR BOTH
  // The output register takes the queue head first, and a push goes straight
  // to it only when the queue is empty.
  assign queue_empty = head_q == tail_q;
  assign output_free = !home_valid_q || home_ready;
  assign load = output_free && (push || !queue_empty);
  assign enqueue = push && !(load && queue_empty);
  assign dequeue = load && !queue_empty;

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
  // The output register counts as one slot, so DEPTH + 1 requests fit.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      free_q <= 3'(DEPTH + 1);
    end else begin
      if (enqueue) begin
        tail_q <= tail_q + 1'b1;
      end
      if (dequeue) begin
        head_q <= head_q + 1'b1;
      end
      free_q <= free_q - 3'(push) + 3'(home_valid_q && home_ready);
    end
  end

  assign free_slots = free_q;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      home_valid_q <= 1'b0;
    end else begin
      home_valid_q <= load || !output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      home_data_q <= queue_empty ? push_data : slot_data[head_q[POINTER_BITS-1:0]];
    end
  end

  assign home_valid = home_valid_q;
  assign home_data = home_data_q;

endmodule
