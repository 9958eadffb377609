`timescale 1ns/1ps

module sf_macro_tb;
  import sf_macro_pkg::*;

  localparam bit [3:0] RD_SHARED = 4'd0;
  localparam bit [3:0] RD_UNIQUE = 4'd1;
  localparam bit [3:0] CLEAN_EVICT = 4'd2;
  localparam bit [3:0] DIRTY_EVICT = 4'd3;
  localparam bit [1:0] ST_E = 2'd2;
  localparam bit [1:0] ST_POISON = 2'd3;
  localparam bit [1:0] RSP_ACK = 2'd0;
  localparam bit [1:0] RSP_HOME_DONE = 2'd2;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_ECC_CORR = 12'h010;
  localparam bit [11:0] REG_ECC_CORR_INFO = 12'h014;
  localparam bit [11:0] REG_ECC_UNCORR = 12'h018;
  localparam bit [11:0] REG_ECC_UNCORR_INFO = 12'h01C;
  localparam bit [11:0] REG_INJ_LO = 12'h030;
  localparam bit [11:0] REG_INJ_HI = 12'h034;
  localparam bit [11:0] REG_INJ_CTRL = 12'h038;

  localparam longint WATCHDOG_CYCLES = 100000;

  // CLOCKS
  // Both clocks change in one process, so flops of either domain sample the other's old values.
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] req_valid = '0;
  logic [63:0] req_data [4] = '{default: '0};
  logic [3:0] req_ready;
  logic ord_valid;
  logic [87:0] ord_data;
  logic ord_credit = 1'b0;
  logic [1:0] rsp_valid = '0;
  logic [23:0] rsp_data [2] = '{default: '0};
  logic [1:0] rsp_ready;
  logic home_valid;
  logic home_ready = 1'b1;
  logic [63:0] home_data;
  logic awvalid = 1'b0;
  logic awready;
  logic [11:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [11:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic [15:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_data(req_data[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_data(req_data[3]),
    .ord_valid(ord_valid),
    .ord_data(ord_data),
    .ord_credit(ord_credit),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(rsp_data[1]),
    .home_valid(home_valid),
    .home_ready(home_ready),
    .home_data(home_data),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // VERDICT OF THIS BENCH
  longint cycle = 0;

  function automatic void bench_fail(string text);
    fail($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // STIMULUS STATE
  typedef struct {
    bit [23:0] data;
    longint due;
  } response_t;

  bit running = 1'b0;                      // reset has acted, so outputs are judged
  bit pins = 1'b0;                         // the macro monitors are compiled in and must be seen
  bit trace = 1'b0;
  bit [63:0] offers [4][$];
  response_t responses [$];
  response_t offered;
  bit offering = 1'b0;
  longint credits_due [$];
  longint last_busy = 0;
  longint accepted = 0;
  longint messages = 0;
  longint home_requests = 0;
  int request_tag = 0;
  bit [63:0] random_state = 64'h3c6e_f372_fe94_f82b;
  int seed = 0;                            // varies the mixed traffic
  int corrected = 0;                       // expected ECC_CORR
  int poisoned = 0;                        // expected ECC_UNCORR

  function automatic int draw(int below);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0] % 32'(below));
  endfunction

  // CORE SIDE
  // Every message and home request is answered on channel 0, credits return four cycles after a message, and
  // requests are offered from one queue per port.
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          if (trace) $display("%0d accepted on port %0d: %016h", cycle, p, req_data[p]);
          void'(offers[p].pop_front());
          accepted++;
          last_busy = cycle;
        end
      end
      if (ord_valid === 1'b1) begin
        if (trace) $display("%0d ordered network: %022h", cycle, ord_data);
        responses.push_back('{data: {RSP_ACK, ord_data[87:72], ord_data[69:64]}, due: cycle + 12 + draw(6)});
        credits_due.push_back(cycle + 4);
        messages++;
        last_busy = cycle;
      end
      if (home_valid === 1'b1 && home_ready) begin
        if (trace) $display("%0d home: %016h", cycle, home_data);
        responses.push_back('{data: {RSP_HOME_DONE, 16'd0, home_data[51:46]}, due: cycle + 12 + draw(6)});
        home_requests++;
        last_busy = cycle;
      end
      if (offering && rsp_ready[0] === 1'b1) begin
        if (trace) $display("%0d response: %06h", cycle, offered.data);
        offering = 1'b0;
        last_busy = cycle;
      end
      if (!offering) begin
        for (int i = 0; i < responses.size(); i++) begin
          if (responses[i].due <= cycle) begin
            offered = responses[i];
            offering = 1'b1;
            responses.delete(i);
            break;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        req_valid[p] <= offers[p].size() != 0;
        if (offers[p].size() != 0) req_data[p] <= offers[p][0];
      end
      rsp_valid[0] <= offering;
      rsp_data[0] <= offered.data;
      if (credits_due.size() != 0 && credits_due[0] <= cycle) begin
        void'(credits_due.pop_front());
        ord_credit <= 1'b1;
      end else begin
        ord_credit <= 1'b0;
      end
    end
  end

  // REQUESTS
  function automatic bit [45:0] line_at(int set, int index);
    return {36'h5_a000_0000 + 36'(set * 16 + index), 10'(set)};
  endfunction

  // Each cluster sends through its own port, cluster modulo four
  task automatic send(input int cluster, input bit [3:0] op, input bit [45:0] line);
    offers[cluster % 4].push_back({4'(request_tag), 4'(cluster), op, line, 6'd0});
    request_tag++;
  endtask

  // Tasks wait on the falling edge, so that what they queue is seen at the next rising edge in any simulator
  task automatic quiet();
    longint start = cycle;
    @(negedge clk);
    while (offers[0].size() + offers[1].size() + offers[2].size() + offers[3].size() + responses.size() +
           credits_due.size() != 0 || offering || cycle - last_busy < 40) begin
      if (cycle - start > 20000) begin
        bench_fail("traffic did not settle");
        report();
      end
      @(negedge clk);
    end
  endtask

  // AXI MASTER
  // Runs as clocked logic, so that it samples the slave's outputs before the edge like any flop. The tasks queue
  // one access each and wait for its result.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
  } axi_op_t;

  axi_op_t axi_ops [$];
  bit [31:0] axi_data;
  bit [1:0] axi_response;
  longint axi_done = 0;
  int axi_state = 0;                       // 0 idle, 1 address and data, 2 write response, 3 read address, 4 read data
  bit address_done = 1'b0;
  bit data_done = 1'b0;

  always @(posedge axi_clk) begin
    if (running) begin
      case (axi_state)
        0: begin
          if (axi_ops.size() != 0) begin
            if (axi_ops[0].write) begin
              awaddr <= axi_ops[0].address;
              awvalid <= 1'b1;
              wdata <= axi_ops[0].data;
              wstrb <= 4'hF;
              wvalid <= 1'b1;
              address_done = 1'b0;
              data_done = 1'b0;
              axi_state = 1;
            end else begin
              araddr <= axi_ops[0].address;
              arvalid <= 1'b1;
              axi_state = 3;
            end
          end
        end
        1: begin
          if (awvalid && awready === 1'b1) begin
            awvalid <= 1'b0;
            address_done = 1'b1;
          end
          if (wvalid && wready === 1'b1) begin
            wvalid <= 1'b0;
            data_done = 1'b1;
          end
          if (address_done && data_done) begin
            bready <= 1'b1;
            axi_state = 2;
          end
        end
        2: begin
          if (bready && bvalid === 1'b1) begin
            bready <= 1'b0;
            axi_response = bresp;
            void'(axi_ops.pop_front());
            axi_done++;
            axi_state = 0;
          end
        end
        3: begin
          if (arvalid && arready === 1'b1) begin
            arvalid <= 1'b0;
            rready <= 1'b1;
            axi_state = 4;
          end
        end
        default: begin
          if (rready && rvalid === 1'b1) begin
            rready <= 1'b0;
            axi_data = rdata;
            axi_response = rresp;
            void'(axi_ops.pop_front());
            axi_done++;
            axi_state = 0;
          end
        end
      endcase
    end
  end

  task automatic axi_access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] result);
    longint ticket = axi_done + axi_ops.size() + 1;
    int waited = 0;
    string kind = "read";
    if (write) kind = "write";
    axi_ops.push_back('{write: write, address: address, data: data});
    while (axi_done < ticket) begin
      @(negedge clk);
      if (++waited > 2000) begin
        bench_fail($sformatf("AXI %s of %03h not answered", kind, address));
        report();
      end
    end
    result = axi_data;
    if (axi_response !== 2'b00)
      bench_fail($sformatf("AXI %s of %03h answered %b", kind, address, axi_response));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    axi_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    axi_access(1'b0, address, '0, data);
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      bench_fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic status_wait(input int bit_index, input bit value);
    bit [31:0] data;
    int tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      if (++tries > 500) begin
        bench_fail($sformatf("STATUS bit %0d never reads %0d", bit_index, value));
        report();
      end
    end while (data[bit_index] != value);
  endtask

  // ERROR INJECTION
  task automatic arm(input int way, input bit [63:0] flip);
    reg_write(REG_INJ_LO, flip[31:0]);
    reg_write(REG_INJ_HI, flip[63:32]);
    reg_write(REG_INJ_CTRL, 32'h100 | 32'(way));
    status_wait(3, 1'b1);
  endtask

  function automatic bit [31:0] info(int way, int set);
    return 32'h8000_0000 | (32'(way) << 24) | 32'(set);
  endfunction

  // STORED ROWS
  // A row holds ways 1 and 0 in the low macro and ways 3 and 2 in the high one.
  task automatic check_row(input int set, input int half, input bit [127:0] expected, input string what);
    int macro = 2 * (set % 4) + half;
    int row = set / 4;
    if (!pins) return;
    if (!known[macro][row]) bench_fail($sformatf("%s: %s row %0d was never written", what, macro_name(macro), row));
    else if (stored[macro][row] != expected)
      bench_fail($sformatf("%s: %s row %0d holds %032h, expected %032h", what, macro_name(macro), row,
                           stored[macro][row], expected));
  endtask

  function automatic bit [63:0] holder_code(bit [45:0] line, int cluster);
    return encode(way_data(line[45:10], ST_E, 1'b1, 16'(1) << cluster));
  endfunction

  // DIRECTED CASES
  // A CLEAN_EVICT that changes only way 0 while the injection is armed for way 2 must store the flip in the high
  // macro, so that a later read of the set corrects and logs it, and scrubs it with a write of the high macro.
  task automatic injection_high_case(input int set);
    bit [45:0] first = line_at(set, 0);
    bit [45:0] second = line_at(set, 1);
    bit [45:0] absent = line_at(set, 2);
    bit [63:0] flip = 64'd1 << 17;
    send(4, RD_SHARED, first);
    quiet();
    check_row(set, 0, {64'd0, holder_code(first, 4)}, "way 0 filled");
    arm(2, flip);
    send(4, CLEAN_EVICT, first);
    quiet();
    reg_check(REG_STATUS, 32'h0, "the CLEAN_EVICT uses the injection up");
    check_row(set, 0, '0, "way 0 emptied");
    check_row(set, 1, {64'd0, flip}, "way 0 emptied with the injection armed for way 2");
    reg_check(REG_ECC_CORR, 32'(corrected), "before the set is read again");
    send(5, RD_SHARED, second);
    quiet();
    corrected++;
    reg_check(REG_ECC_CORR, 32'(corrected), "a later read of the set finds the flip in way 2");
    reg_check(REG_ECC_CORR_INFO, info(2, set), "a later read of the set finds the flip in way 2");
    check_row(set, 0, {64'd0, holder_code(second, 5)}, "way 0 allocated while way 2 is corrected");
    check_row(set, 1, '0, "way 2 scrubbed");
    send(6, CLEAN_EVICT, absent);
    quiet();
    reg_check(REG_ECC_CORR, 32'(corrected), "a third read of the set finds way 2 scrubbed");
  endtask

  // The mirror image: only way 2 changes while the injection is armed for way 1
  task automatic injection_low_case(input int set);
    bit [45:0] lines [3];
    bit [63:0] codes [3];
    bit [63:0] flip = 64'd1 << 60;
    for (int w = 0; w < 3; w++) begin
      lines[w] = line_at(set, w);
      codes[w] = holder_code(lines[w], 4 + w);
      send(4 + w, RD_SHARED, lines[w]);
      quiet();
    end
    check_row(set, 0, {codes[1], codes[0]}, "ways 0 and 1 filled");
    check_row(set, 1, {64'd0, codes[2]}, "way 2 filled");
    arm(1, flip);
    send(6, CLEAN_EVICT, lines[2]);
    quiet();
    reg_check(REG_STATUS, 32'h0, "the CLEAN_EVICT uses the injection up");
    check_row(set, 1, '0, "way 2 emptied");
    check_row(set, 0, {codes[1] ^ flip, codes[0]}, "way 2 emptied with the injection armed for way 1");

    // A CLEAN_EVICT from a cluster that does not hold the line reads the set and changes nothing
    send(7, CLEAN_EVICT, lines[1]);
    quiet();
    corrected++;
    reg_check(REG_ECC_CORR, 32'(corrected), "a later read of the set finds the flip in way 1");
    reg_check(REG_ECC_CORR_INFO, info(1, set), "a later read of the set finds the flip in way 1");
    check_row(set, 0, {codes[1], codes[0]}, "way 1 scrubbed");
    send(7, CLEAN_EVICT, lines[1]);
    quiet();
    reg_check(REG_ECC_CORR, 32'(corrected), "a third read of the set finds way 1 scrubbed");
  endtask

  // An uncorrectable flip in way 3 while only way 0 changes. It sets the invalid way's state bits to the poisoned
  // code and flips check bits 0 and 1, which leaves syndrome 4, the column of a check bit, so no data bit is
  // corrected. The later read then finds the way's data as the poisoning rewrites it, and only the uncorrectable
  // error makes it write the high macro.
  task automatic poison_high_case(input int set);
    bit [45:0] first = line_at(set, 0);
    bit [45:0] second = line_at(set, 1);
    bit [45:0] absent = line_at(set, 2);
    bit [63:0] flip = (64'd1 << 36) | (64'd1 << 37) | (64'd1 << 57) | (64'd1 << 58);
    send(4, RD_SHARED, first);
    quiet();
    arm(3, flip);
    send(4, CLEAN_EVICT, first);
    quiet();
    reg_check(REG_STATUS, 32'h0, "the CLEAN_EVICT uses the injection up");
    check_row(set, 0, '0, "way 0 emptied");
    check_row(set, 1, {flip, 64'd0}, "way 0 emptied with the injection armed for way 3");
    send(5, RD_SHARED, second);
    quiet();
    poisoned++;
    reg_check(REG_ECC_UNCORR, 32'(poisoned), "a later read of the set finds two flips in way 3");
    reg_check(REG_ECC_UNCORR_INFO, info(3, set), "a later read of the set finds two flips in way 3");
    reg_check(REG_STATUS, 32'h1, "a poisoned way");
    check_row(set, 0, {64'd0, holder_code(second, 5)}, "way 0 allocated while way 3 is poisoned");
    check_row(set, 1, {encode(way_data('0, ST_POISON, 1'b0, '0)), 64'd0}, "way 3 poisoned");
    send(6, CLEAN_EVICT, absent);
    quiet();
    reg_check(REG_ECC_UNCORR, 32'(poisoned), "a third read of the set finds way 3 poisoned and clean");
    reg_check(REG_ECC_CORR, 32'(corrected), "no correction in the poisoned set");
  endtask

  // The read right behind the write takes the flipped code from stage W, in either order of the two
  task automatic injection_behind_case(input int set);
    bit [45:0] first = line_at(set, 0);
    bit [45:0] second = line_at(set, 1);
    bit [45:0] absent = line_at(set, 2);
    bit [63:0] flip = 64'd1 << 33;
    send(4, RD_SHARED, first);
    quiet();
    arm(2, flip);
    send(4, CLEAN_EVICT, first);
    send(5, RD_SHARED, second);
    quiet();
    corrected++;
    reg_check(REG_ECC_CORR, 32'(corrected), "the read right behind finds the flip in way 2");
    reg_check(REG_ECC_CORR_INFO, info(2, set), "the read right behind finds the flip in way 2");
    check_row(set, 1, '0, "way 2 scrubbed by the read right behind");
    send(6, CLEAN_EVICT, absent);
    quiet();
    reg_check(REG_ECC_CORR, 32'(corrected), "a later read of the set finds way 2 scrubbed");
  endtask

  // MIXED TRAFFIC
  // Six lines on each of sixteen sets over all banks, so misses evict and every kind of write happens
  task automatic mixed_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int pick = draw(10);
      int cluster = draw(16);
      int set = 600 + draw(16);
      int index = draw(6);
      bit [3:0] op = pick < 5 ? RD_SHARED : pick < 7 ? RD_UNIQUE : pick < 9 ? CLEAN_EVICT : DIRTY_EVICT;
      send(cluster, op, line_at(set, index));
    end
    quiet();
    reg_check(REG_ECC_CORR, 32'(corrected), "mixed traffic");
    reg_check(REG_ECC_UNCORR, 32'(poisoned), "mixed traffic");
  endtask

  // VERDICT
  task automatic watched();
    foreach (monitors[b]) begin
      if (monitors[b] != 1) bench_fail($sformatf("bank %0d is watched by %0d monitors", b, monitors[b]));
    end
  endtask

  task automatic report();
    if (pins) begin
      watched();
      for (int m = 0; m < 8; m++) begin
        if (edges[m] == 0) bench_fail($sformatf("%s was never clocked", macro_name(m)));
        $display("%s: %0d clock edges, %0d writes, %0d reads", macro_name(m), edges[m], writes[m], reads[m]);
      end
    end else begin
      $display("macro pins not judged: run with +pins and the monitor compiled in");
    end
    $display("%0d requests, %0d messages, %0d home requests, %0d cycles", accepted, messages, home_requests, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Every way of every row ends with good check bits
  task automatic check_all_rows();
    int dirty = 0;
    if (!pins) return;
    for (int m = 0; m < 8; m++) begin
      for (int row = 0; row < 256; row++) begin
        if (!known[m][row] || !clean(stored[m][row][63:0]) || !clean(stored[m][row][127:64])) begin
          dirty++;
          if (dirty <= 4) bench_fail($sformatf("%s row %0d ends with %032h", macro_name(m), row, stored[m][row]));
        end
      end
    end
  endtask

  initial begin
    bit [31:0] status;
    pins = $test$plusargs("pins");
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    trace = $test$plusargs("trace");
    fork
      begin
        wait (cycle >= WATCHDOG_CYCLES);
        bench_fail("watchdog");
        report();
      end
    join_none

    // Power-on, with the ports enabled during initialization
    own_verdict = 1'b1;
    repeat (4) @(negedge clk);
    if (pins) watched();
    running = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reg_write(REG_CTRL, 32'hF);
    status_wait(2, 1'b0);
    if (pins) begin
      for (int m = 0; m < 8; m++) begin
        int zero_rows;
        zero_rows = 0;
        for (int row = 0; row < 256; row++) if (known[m][row] && stored[m][row] == '0) zero_rows++;
        if (writes[m] != 256 || zero_rows != 256)
          bench_fail($sformatf("%s: %0d writes in initialization, %0d of 256 rows cleared", macro_name(m), writes[m],
                               zero_rows));
      end
    end

    injection_high_case(341);
    injection_low_case(678);
    poison_high_case(203);
    injection_behind_case(412);
    mixed_traffic(400);
    check_all_rows();
    reg_read(REG_STATUS, status);
    if (status[3]) bench_fail("the injection is still armed at the end");
    report();
  end

endmodule
