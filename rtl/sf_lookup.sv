// Directory read, merge from stage W, correction, tag compare and victim choice.
module sf_lookup
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // STAGE R
  input  logic                        r_valid,
  input  logic [1:0]                  r_port,
  input  request_t                    r_request,
  input  logic                        kill,
  input  logic [1:0]                  kill_port,
  input  logic [SET_BITS-1:0]         s_set,

  // DIRECTORY WRITES
  input  logic                        init_we,
  input  logic [ROW_BITS-1:0]         init_row,
  input  logic                        dir_write,
  input  logic [1:0]                  dir_macros,         // ways 0 and 1, ways 2 and 3
  input  logic [SET_BITS-1:0]         dir_set,
  input  logic [WAYS-1:0][63:0]       dir_codes,

  // BANKS
  output logic [BANKS-1:0][1:0]       macro_ce,
  output logic [BANKS-1:0][1:0]       macro_we,
  output logic [BANKS-1:0][ROW_BITS-1:0] bank_row,
  output logic [WAYS-1:0][63:0]       bank_wdata,
  input  logic [BANKS-1:0][WAYS-1:0][63:0] bank_rdata,

  // STAGE E
  input  logic [WAYS-1:0]             held_ways,
  input  logic [WAYS-1:0]             way_mask,
  output logic [LINE_BITS-1:0]        c_line,
  output logic                        e_valid,
  output logic [1:0]                  e_port,
  output request_t                    e_request,
  output way_t [WAYS-1:0]             e_ways,
  output logic [WAYS-1:0]             e_corrected,
  output logic [WAYS-1:0]             e_uncorrectable,
  output logic [WAYS-1:0]             e_hit,
  output logic [WAYS-1:0]             e_victim
);

  // BANK ACCESS
  // R reads and W writes never meet in one bank, because the arbiter skips
  // the bank of stage S. Initialization runs alone. A read takes both macros
  // of its bank, and a write only those that W names.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = r_valid && r_request.line[1:0] == 2'(b);
    assign write_here = dir_write && dir_set[1:0] == 2'(b);
    assign macro_ce[b] = {2{init_we || read_here}} | ({2{write_here}} & dir_macros);
    assign macro_we[b] = {2{init_we}} | ({2{write_here}} & dir_macros);
    assign bank_row[b] = init_we ? init_row : write_here ? dir_set[SET_BITS-1:2] : r_request.line[SET_BITS-1:2];
  end

  assign bank_wdata = init_we ? '0 : dir_codes;

  // STAGE C REGISTER
  logic     c_valid_q;
  logic [1:0] c_port_q;
  request_t c_request_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= r_valid && !(kill && kill_port == r_port);
    end
  end

  always_ff @(posedge clk) begin
    c_port_q <= r_port;
    c_request_q <= r_request;
  end

  assign c_line = c_request_q.line;

  // BANK SELECT AND MERGE FROM W
  logic [SET_BITS-1:0]   c_set;
  logic [WAYS-1:0][63:0] c_codes;

  assign c_set = c_request_q.line[SET_BITS-1:0];
  assign c_codes = dir_write && dir_set == c_set ? dir_codes : bank_rdata[c_set[1:0]];

  // STAGE E REGISTER
  logic                  e_valid_q;
  logic [1:0]            e_port_q;
  request_t              e_request_q;
  logic [WAYS-1:0][63:0] e_codes_q;
  logic                  e_behind_s_q;        // same set as the request now in S

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid_q <= 1'b0;
    end else begin
      e_valid_q <= c_valid_q && !(kill && kill_port == c_port_q);
    end
  end

  always_ff @(posedge clk) begin
    e_port_q <= c_port_q;
    e_request_q <= c_request_q;
    e_codes_q <= c_codes;
    e_behind_s_q <= c_set == s_set;
  end

  assign e_valid = e_valid_q;
  assign e_port = e_port_q;
  assign e_request = e_request_q;

  // MERGE FROM W AND CORRECTION
  // The request that was in S is in W now, so its set was compared one stage
  // earlier. W's words are taken as written, injected errors included, so a
  // request right behind a write sees what the macro holds.
  logic [WAYS-1:0][63:0] e_codes;

  assign e_codes = dir_write && e_behind_s_q ? dir_codes : e_codes_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    sf_ecc_dec u_dec (
      .code(e_codes[w]),
      .data(e_ways[w]),
      .corrected(e_corrected[w]),
      .uncorrectable(e_uncorrectable[w])
    );
  end

  // TAG COMPARE
  // Two ways can match only after a fault; the lower one is taken.
  logic [WAYS-1:0] match;

  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign match[w] = !e_uncorrectable[w] && (e_ways[w].state == ST_S || e_ways[w].state == ST_E) && e_ways[w].tag == e_request_q.line[LINE_BITS-1:SET_BITS];
  end

  assign e_hit = match & ~(match << 1) & ~(match << 2) & ~(match << 3);

  // VICTIM CHOICE
  // Invalid first, then not recently used, then the lowest allocatable way.
  logic [WAYS-1:0] allocatable;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] unused;
  logic [WAYS-1:0] candidates;

  for (genvar w = 0; w < WAYS; w++) begin : g_victim
    assign allocatable[w] = way_mask[w] && !held_ways[w] && !e_uncorrectable[w] && e_ways[w].state != ST_POISON;
    assign empty[w] = allocatable[w] && e_ways[w].state == ST_I;
    assign unused[w] = allocatable[w] && !e_ways[w].nru;
  end

  assign candidates = empty != '0 ? empty : unused != '0 ? unused : allocatable;
  assign e_victim = candidates & ~(candidates << 1) & ~(candidates << 2) & ~(candidates << 3);

endmodule
