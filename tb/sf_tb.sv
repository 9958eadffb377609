`timescale 1ns/1ps

module sf_tb;
  import sf_ref_model_pkg::*;
  import sf_bench_pkg::*;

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

  function automatic longint edge_now();
    return longint'($floor($realtime / period_ns));
  endfunction

  // DUT PORTS
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] req_valid = '0;
  logic [63:0] req_data [4];
  logic [3:0] req_ready;
  logic ord_valid;
  logic [87:0] ord_data;
  logic ord_credit = 1'b0;
  logic [1:0] rsp_valid = '0;
  logic [23:0] rsp_data [2];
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

  initial begin
    foreach (req_data[i]) req_data[i] = '0;
    foreach (rsp_data[i]) rsp_data[i] = '0;
  end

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

  // BENCH
  sf_bench bench;
  string test = "workload";
  longint seed = 1;
  bit running = 1'b0;
  longint axi_low_from = 0;                // AXI edges that must see the slave quiet
  longint axi_low_until = 0;

  // CORE SIDE
  always @(posedge clk) begin
    if (running) begin
      sample_t s;
      drive_t d;
      if (!bench.in_reset || bench.cyc > bench.reset_edge + 2) begin
        if ($isunknown({req_ready, rsp_ready, ord_valid, home_valid}))
          bench.fail($sformatf("unknown control output: req_ready %b rsp_ready %b ord_valid %b home_valid %b",
                               req_ready, rsp_ready, ord_valid, home_valid));
        if (ord_valid === 1'b1 && $isunknown(ord_data)) bench.fail("unknown ord_data");
        if (home_valid === 1'b1 && $isunknown(home_data)) bench.fail("unknown home_data");
        if ($isunknown(scan_out) || scan_out != 0) bench.fail("scan_out not low in functional mode");
      end
      s.rst_n = rst_n;
      s.req_valid = req_valid;
      s.req_ready = req_ready;
      foreach (s.req_data[i]) s.req_data[i] = req_data[i];
      s.ord_valid = ord_valid;
      s.ord_data = ord_data;
      s.ord_credit = ord_credit;
      s.rsp_valid = rsp_valid;
      s.rsp_ready = rsp_ready;
      foreach (s.rsp_data[i]) s.rsp_data[i] = rsp_data[i];
      s.home_valid = home_valid;
      s.home_ready = home_ready;
      s.home_data = home_data;
      d = bench.step(s);
      req_valid <= d.req_valid;
      foreach (req_data[i]) req_data[i] <= d.req_data[i];
      ord_credit <= d.ord_credit;
      rsp_valid <= d.rsp_valid;
      foreach (rsp_data[i]) rsp_data[i] <= d.rsp_data[i];
      home_ready <= d.home_ready;
    end
  end

  // AXI SIDE
  bit [31:0] prev_rdata;
  bit [1:0] prev_rresp;
  bit [1:0] prev_bresp;
  bit prev_rvalid = 1'b0;
  bit prev_rready = 1'b0;
  bit prev_bvalid = 1'b0;
  bit prev_bready = 1'b0;

  always @(posedge axi_clk) begin
    if (running) begin
      longint axi_edge;
      axi_edge = edge_now() / 2;
      if (axi_edge >= axi_low_from && axi_edge <= axi_low_until) begin
        if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
          bench.fail($sformatf("AXI handshake outputs %b while the slave is in reset (AXI edge %0d, quiet %0d to %0d)", {awready, wready, arready, bvalid, rvalid}, axi_edge, axi_low_from, axi_low_until));
      end else if (axi_edge > axi_low_until) begin
        if ($isunknown({awready, wready, arready, bvalid, rvalid}))
          bench.fail("unknown AXI control output");
        if (prev_bvalid && !prev_bready && (!bvalid || bresp != prev_bresp)) bench.fail("bvalid or bresp changed before bready");
        if (prev_rvalid && !prev_rready && (!rvalid || rdata != prev_rdata || rresp != prev_rresp))
          bench.fail("rvalid, rdata or rresp changed before rready");
      end
      prev_bvalid = bvalid === 1'b1;
      prev_bready = bready;
      prev_bresp = bresp;
      prev_rvalid = rvalid === 1'b1;
      prev_rready = rready;
      prev_rdata = rdata;
      prev_rresp = rresp;
    end
  end

  // AXI MASTER
  // Runs as clocked logic, so that it samples the slave's outputs before the edge like any flop.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobes;
  } axi_op_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0] response;
    longint data_edge;
    longint response_edge;
  } axi_result_t;

  axi_op_t axi_ops [$];
  axi_result_t axi_results [$];
  int axi_state = 0;                       // 0 idle, 1 write, 2 write response, 3 read address, 4 read data
  int axi_wait = 0;
  int axi_delay = 0;
  axi_result_t axi_result;

  always @(posedge axi_clk) begin
    if (running) begin
      case (axi_state)
        0: begin
          if (axi_ops.size() != 0) begin
            axi_op_t op;
            op = axi_ops.pop_front();
            axi_wait = 0;
            axi_delay = bench.rng.below(3);
            axi_result = '{default: 0};
            if (op.write) begin
              awvalid <= 1'b1;
              awaddr <= op.address;
              wvalid <= 1'b1;
              wdata <= op.data;
              wstrb <= op.strobes;
              axi_state = 1;
            end else begin
              arvalid <= 1'b1;
              araddr <= op.address;
              axi_state = 3;
            end
          end
        end
        1: begin
          bit address_left;
          bit data_left;
          address_left = awvalid && !awready;
          data_left = wvalid && !wready;
          if (awvalid && awready) awvalid <= 1'b0;
          if (wvalid && wready) begin
            wvalid <= 1'b0;
            axi_result.data_edge = edge_now();
          end
          if (!address_left && !data_left) begin
            axi_state = 2;
            axi_wait = 0;
            if (axi_delay == 0) bready <= 1'b1;
          end
        end
        2: begin
          if (bready && bvalid) begin
            bready <= 1'b0;
            axi_result.response = bresp;
            axi_result.response_edge = edge_now();
            axi_results.push_back(axi_result);
            axi_state = 0;
          end else if (axi_wait >= axi_delay) bready <= 1'b1;
        end
        3: begin
          if (arvalid && arready) begin
            arvalid <= 1'b0;
            axi_state = 4;
            axi_wait = 0;
            if (axi_delay == 0) rready <= 1'b1;
          end
        end
        4: begin
          if (rready && rvalid) begin
            rready <= 1'b0;
            axi_result.data = rdata;
            axi_result.response = rresp;
            axi_result.response_edge = edge_now();
            axi_results.push_back(axi_result);
            axi_state = 0;
          end else if (axi_wait >= axi_delay) rready <= 1'b1;
        end
        default: ;
      endcase
      axi_wait++;
      if (axi_state != 0 && axi_wait > 200) begin
        bench.fail($sformatf("AXI transfer stuck in state %0d", axi_state));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        arvalid <= 1'b0;
        axi_results.push_back(axi_result);
        axi_state = 0;
      end
    end
  end

  task automatic axi_transfer(input axi_op_t op, output axi_result_t result);
    axi_ops.push_back(op);
    while (axi_results.size() == 0) @(posedge clk);
    result = axi_results.pop_front();
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                           output bit [1:0] response, output longint response_edge, output longint data_edge);
    axi_op_t op = '{write: 1, address: address, data: data, strobes: strobes};
    axi_result_t result;
    axi_transfer(op, result);
    response = result.response;
    response_edge = result.response_edge;
    data_edge = result.data_edge;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_op_t op = '{write: 0, address: address, data: 0, strobes: 0};
    axi_result_t result;
    axi_transfer(op, result);
    data = result.data;
    response = result.response;
  endtask

  // Register write that keeps the bench's copy of the registers in step
  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes = 4'hF);
    bit [1:0] response;
    longint response_edge;
    longint data_edge;
    bit [31:0] bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    bit [31:0] current;
    axi_write(address, data, strobes, response, response_edge, data_edge);
    if (response != (bench.model.mapped(address) ? 2'b00 : 2'b10))
      bench.fail($sformatf("write to %03h answered %0d", address, response));
    if (!bench.model.mapped(address)) return;
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        current = (32'(bench.model.ctrl) & ~bytes) | (data & bytes);
        bench.model.ctrl = current[3:0];
        bench.ctrl_seen = current[3:0];
        bench.ctrl_settle = response_edge + 8;
      end
      REG_WAY_MASK: begin
        current = (32'(bench.model.way_mask) & ~bytes) | (data & bytes);
        if (current[3:0] == 0) bench.model.mask_err = 1;
        else if (current[3:0] != bench.model.way_mask) bench.way_mask_write(data_edge, response_edge, current[3:0]);
      end
      REG_STATUS: if (strobes[0] && data[1]) bench.model.mask_err = 0;
      REG_ECC_CORR: begin
        bench.model.ecc_corr = 0;
        bench.model.ecc_corr_info = '0;
      end
      REG_ECC_UNCORR: begin
        bench.model.ecc_uncorr = 0;
        bench.model.ecc_uncorr_info = '0;
      end
      REG_PROTO_ERR: begin
        bench.model.proto_err = 0;
        bench.model.proto_err_info = '0;
      end
      REG_INJ_LO: bench.model.inj_lo = (bench.model.inj_lo & ~bytes) | (data & bytes);
      REG_INJ_HI: bench.model.inj_hi = (bench.model.inj_hi & ~bytes) | (data & bytes);
      REG_INJ_CTRL: begin
        if (strobes[0]) bench.model.inj_way = data[1:0];
        if (strobes[1] && data[8]) bench.model.inj_armed = 1;
      end
      default: ;
    endcase
  endtask

  // Expected register value as the model holds it
  function automatic bit [31:0] expected(bit [11:0] address, bit core_busy);
    case ({address[11:2], 2'b00})
      REG_ID: return bench.model.id_value();
      REG_CTRL: return 32'(bench.model.ctrl);
      REG_WAY_MASK: return 32'(bench.model.way_mask);
      REG_STATUS: return bench.model.status(core_busy);
      REG_ECC_CORR: return 32'(bench.model.ecc_corr > 65535 ? 65535 : bench.model.ecc_corr);
      REG_ECC_CORR_INFO: return bench.model.ecc_corr_info;
      REG_ECC_UNCORR: return 32'(bench.model.ecc_uncorr > 65535 ? 65535 : bench.model.ecc_uncorr);
      REG_ECC_UNCORR_INFO: return bench.model.ecc_uncorr_info;
      REG_PROTO_ERR: return 32'(bench.model.proto_err > 65535 ? 65535 : bench.model.proto_err);
      REG_PROTO_ERR_INFO: return bench.model.proto_err_info;
      REG_INJ_LO: return bench.model.inj_lo;
      REG_INJ_HI: return bench.model.inj_hi;
      REG_INJ_CTRL: return {23'd0, bench.model.inj_armed, 6'd0, bench.model.inj_way};
      default: return '0;
    endcase
  endfunction

  task automatic reg_check(input bit [11:0] address, input bit core_busy = 0, input bit [31:0] care = '1);
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] want;
    axi_read(address, data, response);
    want = expected(address, core_busy);
    if (response != (bench.model.mapped(address) ? 2'b00 : 2'b10))
      bench.fail($sformatf("read of %03h answered %0d", address, response));
    else if (bench.model.mapped(address) && ((data ^ want) & care) != 0)
      bench.fail($sformatf("register %03h reads %08h, expected %08h", address, data, want));
  endtask

  task automatic check_all_registers(input bit core_busy = 0);
    bit [11:0] list [13] = '{REG_ID, REG_CTRL, REG_WAY_MASK, REG_STATUS, REG_ECC_CORR, REG_ECC_CORR_INFO,
                             REG_ECC_UNCORR, REG_ECC_UNCORR_INFO, REG_PROTO_ERR, REG_PROTO_ERR_INFO, REG_INJ_LO,
                             REG_INJ_HI, REG_INJ_CTRL};
    foreach (list[i]) reg_check(list[i], core_busy);
  endtask

  // RESETS

  // Resets change at falling edges, away from every sampling edge
  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    bench.prev_rst_n = 1'b1;
    bench.reset_edge = -10;
    running = 1'b1;
    axi_low_from = 0;
    axi_low_until = NEVER;
    repeat (4) @(posedge clk);
    @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_low_until = edge_now() / 2 + 2;
    wait_cycles(2 + INIT_CYCLES + 4);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Core reset alone, rst_n low for the given number of cycles
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    bench.ctrl_seen = 4'h0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // AXI reset alone, axi_rst_n low for the given number of AXI cycles
  task automatic axi_reset(input int cycles);
    longint low_edge;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    low_edge = edge_now();
    axi_low_from = low_edge / 2 + 2;
    axi_low_until = NEVER;
    repeat (cycles) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    axi_low_until = edge_now() / 2 + 2;
    if (bench.model.way_mask != 4'hF) bench.way_mask_write(low_edge, edge_now() + 8, 4'hF);
    bench.model.reset_axi();
    bench.ctrl_seen = 4'hF;
    bench.ctrl_settle = edge_now() + 12;
    repeat (2) @(posedge axi_clk);
  endtask

  task automatic drain(input int limit = 20000);
    int waited = 0;
    bench.generate_on = 0;
    while (!bench.ports_idle() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      bench.fail("traffic did not drain");
      bench.dump_state();
    end
    wait_cycles(30);
    bench.settle();
  endtask

  task automatic finish();
    drain();
    reg_check(REG_PROTO_ERR);
    reg_check(REG_STATUS);
    if (bench.errors == 0 && bench.x_seen == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", bench.errors);
    $finish;
  endtask

  // TEST HELPERS

  function automatic bit [45:0] line_at(int set, int index);
    return {bench.tag_base + 36'(index * 36'h1_0001), 10'(set)};
  endfunction

  task automatic send(input int port, input bit [3:0] op, input int cluster, input bit [45:0] line);
    bench.offer(bench.make_request(port, op, cluster, line));
  endtask

  task automatic settle_traffic(input int limit = 20000);
    int waited = 0;
    while (!bench.ports_idle() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      bench.fail("traffic did not settle");
      bench.dump_state();
    end
    wait_cycles(4);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_rate(input int lines_per_set, input string figure);
    int warm = 0;
    int rate;
    bench.lines_per_set = lines_per_set;
    bench.generate_on = 1;

    // Warm up until the directory is full and the eviction share is steady
    wait_cycles(9000);

    bench.window_start = bench.cyc + 1;
    bench.window_end = bench.window_start + 10000;
    wait_cycles(10000 + 60);
    rate = (bench.window_serialized * 1000 + 5000) / 10000;
    $display("FIGURE %s %0d", figure, rate);
    $display("FIGURE %s_evict_permille %0d", figure, bench.window_evictions * 1000 / bench.window_serialized);
    $display("serialized %0d requests in 10000 cycles, %0d evicted a held line", bench.window_serialized,
             bench.window_evictions);
  endtask

  // UNCONTENDED LATENCY
  task automatic test_latency();
    bench.check_latency = 1;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        int set = 16 * p + 4 * (p + b) + b;
        bit [45:0] line = line_at(set, p);
        send(p, RD_SHARED, p, line);
        settle_traffic();
        send((p + 1) % 4, RD_SHARED, p + 4, line);
        settle_traffic();
        send((p + 2) % 4, RD_UNIQUE, p + 8, line);
        settle_traffic();
        send((p + 3) % 4, DIRTY_EVICT, p + 8, line);
        settle_traffic();
      end
    end
    if (bench.worst_snoop_latency != 7 || bench.worst_home_latency != 7)
      bench.fail($sformatf("uncontended latency %0d to the ordered network and %0d to the home port, expected 7",
                           bench.worst_snoop_latency, bench.worst_home_latency));
    $display("FIGURE snoop_latency_cycles %0d", bench.worst_snoop_latency);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_rate(5, "requests_per_kcycle");
      "evict_bound": test_rate(8, "evict_bound_requests_per_kcycle");
      "latency": test_latency();
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    bench = new(seed);
    bench.test = test;
    bench.debug = $test$plusargs("debug");
    void'($value$plusargs("free_delay=%d", bench.model.free_delay));
    power_on();
    run_test(test);
    finish();
  end

  // WATCHDOG
  initial begin
    longint limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    #(limit * period_ns);
    $display("BENCH FAIL watchdog after %0d cycles", limit);
    $finish;
  end

endmodule
