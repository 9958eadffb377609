// Round-robin arbiter over the four port heads, woken ports first.
module sf_arbiter
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // PORT HEADS
  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_woken,
  input  request_t [3:0]        head_request,
  output logic [3:0]            grant,

  // STAGE S
  input  logic                  s_valid,
  input  logic [1:0]            s_bank,

  // STAGE R REGISTER
  output logic                  r_valid,
  output logic [1:0]            r_port,
  output request_t              r_request
);

  logic       r_valid_q;
  logic [1:0] r_port_q;
  request_t   r_request_q;
  logic [1:0] next_q;                         // port served first in the next round

  // ELIGIBLE HEADS
  // A head may not read the bank that S writes in the next cycle, nor a set
  // that R holds, so two requests to one set are at least two stages apart.
  logic [3:0] eligible;
  logic [3:0] woken;
  logic [3:0] pool;

  for (genvar p = 0; p < 4; p++) begin : g_eligible
    logic [SET_BITS-1:0] set;

    assign set = head_request[p].line[SET_BITS-1:0];
    assign eligible[p] = head_valid[p] && !(r_valid_q && set == r_request_q.line[SET_BITS-1:0]) && !(s_valid && set[1:0] == s_bank);
  end

  assign woken = eligible & head_woken;
  assign pool = woken != '0 ? woken : eligible;

  // ROUND ROBIN
  logic [1:0] chosen;

  always_comb begin
    chosen = next_q;
    for (int k = 3; k >= 0; k--) begin
      if (pool[2'(next_q + 2'(k))]) begin
        chosen = 2'(next_q + 2'(k));
      end
    end
  end

  assign grant = {3'b000, pool != '0} << chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      next_q <= '0;
    end else begin
      r_valid_q <= pool != '0;
      if (pool != '0) begin
        next_q <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r_port_q <= chosen;
    r_request_q <= head_request[chosen];
  end

  assign r_valid = r_valid_q;
  assign r_port = r_port_q;
  assign r_request = r_request_q;

endmodule
