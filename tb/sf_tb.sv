`timescale 1ns/1ps

module sf_tb #(
  parameter int TRACKER_ENTRIES = 32
);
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

  // Index of the next rising edge of axi_clk, which rises with every even-numbered clk edge
  function automatic longint next_axi_edge();
    return longint'($floor(($realtime / period_ns - 0.5) / 2.0)) + 1;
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
  logic test_mode = 1'b0;

  initial begin
    foreach (req_data[i]) req_data[i] = '0;
    foreach (rsp_data[i]) rsp_data[i] = '0;
  end

  // A netlist takes no parameter, so the size is handed on only in builds of another size
`ifdef SF_TB_TRACKER_PARAMETER
  sf_slice #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) dut (
`else
  sf_slice dut (
`endif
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
    .test_mode(test_mode),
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
  logic [7:0] prev_readies = '0;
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
      if (bench.trace && {req_ready, rsp_ready, rst_n, axi_rst_n} !== prev_readies)
        $display("%0d req_ready %b rsp_ready %b rst_n %b axi_rst_n %b", bench.cyc + 1, req_ready, rsp_ready, rst_n,
                 axi_rst_n);
      prev_readies = {req_ready, rsp_ready, rst_n, axi_rst_n};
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
  bit [31:0] last_rdata;                   // read data holds between responses
  bit [1:0] last_rresp;
  bit read_known = 1'b0;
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
        if (bvalid === 1'b1 && $isunknown(bresp)) bench.fail("unknown bresp");
        if (rvalid === 1'b1 && $isunknown({rresp, rdata})) bench.fail("unknown rresp or rdata");
        if (prev_bvalid && !prev_bready && (!bvalid || bresp != prev_bresp)) bench.fail("bvalid or bresp changed before bready");
        if (prev_rvalid && !prev_rready && (!rvalid || rdata != prev_rdata || rresp != prev_rresp))
          bench.fail("rvalid, rdata or rresp changed before rready");
        if (!rvalid && read_known && (rdata != last_rdata || rresp != last_rresp))
          bench.fail("rdata or rresp changed with no read response");
      end
      prev_bvalid = bvalid === 1'b1;
      prev_bready = bready;
      prev_bresp = bresp;
      if (rvalid === 1'b1) begin
        last_rdata = rdata;
        last_rresp = rresp;
        read_known = 1'b1;
      end
      if (axi_edge >= axi_low_from && axi_edge <= axi_low_until) read_known = 1'b0;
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
    longint not_before;                    // AXI edge from which it is offered
  } axi_op_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0] response;
    longint data_edge;
    longint response_edge;
    longint address_edge;
    longint response_first;                // core cycle in which bvalid was first high
  } axi_result_t;

  axi_op_t axi_ops [$];
  axi_result_t axi_results [$];
  int axi_state = 0;                       // 0 idle, 1 write, 2 write response, 3 read address, 4 read data
  int axi_wait = 0;
  int axi_delay = 0;
  axi_result_t axi_result;
  axi_op_t axi_op;
  int address_wait = 0;                    // the write's address and data may be offered a few cycles apart
  int data_wait = 0;
  bit address_done = 0;
  bit data_done = 0;
  bit axi_quick = 0;                       // back-to-back writes at the slave's own rate

  // Takes the next operation off the queue and offers it. In quick mode the write's address and data go together
  // and the response is taken at once.
  task automatic axi_start();
    axi_op_t op;
    op = axi_ops.pop_front();
    axi_wait = 0;
    axi_delay = axi_quick ? 0 : bench.axi_rng.below(3);
    axi_result = '{default: 0};
    if (op.write) begin
      int lag;
      lag = (op.not_before != 0 || axi_quick) ? 0 : bench.axi_rng.range(-2, 2);
      axi_op = op;
      address_wait = lag < 0 ? -lag : 0;
      data_wait = lag > 0 ? lag : 0;
      address_done = 0;
      data_done = 0;
      if (address_wait == 0) begin
        awvalid <= 1'b1;
        awaddr <= op.address;
      end
      if (data_wait == 0) begin
        wvalid <= 1'b1;
        wdata <= op.data;
        wstrb <= op.strobes;
      end
      axi_state = 1;
    end else begin
      arvalid <= 1'b1;
      araddr <= op.address;
      axi_state = 3;
    end
  endtask

  always @(posedge axi_clk) begin
    if (running) begin
      if (!awvalid || awready) awaddr <= 12'(bench.axi_rng.next());
      if (!wvalid || wready) begin
        wdata <= 32'(bench.axi_rng.next());
        wstrb <= 4'(bench.axi_rng.next());
      end
      if (!arvalid || arready) araddr <= 12'(bench.axi_rng.next());
      case (axi_state)
        0: if (axi_ops.size() != 0 && edge_now() / 2 >= axi_ops[0].not_before) axi_start();
        1: begin
          if (awvalid && awready) begin
            awvalid <= 1'b0;
            address_done = 1;
            axi_result.address_edge = edge_now() / 2;
          end
          if (wvalid && wready) begin
            wvalid <= 1'b0;
            data_done = 1;
            axi_result.data_edge = edge_now();
          end
          if (!address_done && !awvalid) begin
            if (address_wait == 0) begin
              awvalid <= 1'b1;
              awaddr <= axi_op.address;
            end else address_wait--;
          end
          if (!data_done && !wvalid) begin
            if (data_wait == 0) begin
              wvalid <= 1'b1;
              wdata <= axi_op.data;
              wstrb <= axi_op.strobes;
            end else data_wait--;
          end
          if (address_done && data_done) begin
            axi_state = 2;
            axi_wait = 0;
            if (axi_delay == 0) bready <= 1'b1;
          end
        end
        2: begin
          if (bvalid && axi_result.response_first == 0) axi_result.response_first = edge_now() - 2;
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
            axi_result.address_edge = edge_now() / 2;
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

      // In quick mode the next operation starts at the edge that ended the last one
      if (axi_quick && axi_state == 0 && axi_ops.size() != 0 && edge_now() / 2 >= axi_ops[0].not_before) axi_start();
      axi_wait++;
      if (axi_state != 0 && axi_wait > 400) begin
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
    axi_op_t op = '{write: 1, address: address, data: data, strobes: strobes, not_before: 0};
    axi_result_t result;
    axi_transfer(op, result);
    response = result.response;
    response_edge = result.response_edge;
    data_edge = result.data_edge;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_op_t op = '{write: 0, address: address, data: 0, strobes: 0, not_before: 0};
    axi_result_t result;
    axi_transfer(op, result);
    data = result.data;
    response = result.response;
  endtask

  // Register access, with the bench's copy of the registers kept in step by the bench's own methods
  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes = 4'hF);
    bit [1:0] response;
    longint response_edge;
    longint data_edge;
    bit mask_moves = bench.register_write_start(address, data, strobes, edge_now());
    axi_write(address, data, strobes, response, response_edge, data_edge);
    bench.register_write_done(address, data, strobes, mask_moves, response, response_edge, data_edge);
  endtask

  task automatic reg_check(input bit [11:0] address, input bit core_busy = 0, input bit [31:0] care = '1);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    bench.register_read(address, core_busy, care, data, response);
  endtask

  task automatic check_all_registers(input bit core_busy = 0);
    bit [11:0] list [13] = '{REG_ID, REG_CTRL, REG_WAY_MASK, REG_STATUS, REG_ECC_CORR, REG_ECC_CORR_INFO,
                             REG_ECC_UNCORR, REG_ECC_UNCORR_INFO, REG_PROTO_ERR, REG_PROTO_ERR_INFO, REG_INJ_LO,
                             REG_INJ_HI, REG_INJ_CTRL};
    foreach (list[i]) reg_check(list[i], core_busy);
  endtask

  // RESET SEQUENCES

  // Resets change at falling edges, away from every sampling edge. The order is 0 for both released together,
  // 1 for axi_rst_n first and 2 for rst_n first. CTRL is written during sf_init or after it.
  task automatic power_on(input int order, input bit ctrl_in_init);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    bench.prev_rst_n = 1'b0;
    bench.reset_edge = 0;
    running = 1'b1;
    axi_low_from = edge_now() / 2 + 2;
    axi_low_until = NEVER;
    bench.model.ctrl = 4'h0;
    bench.ctrl_seen = 4'h0;
    bench.ctrl_settle = 0;
    repeat (4) @(posedge clk);
    release_resets(order, 7);
    read_tracker_entries();
    open_ports(ctrl_in_init);
  endtask

  task automatic release_resets(input int order, input int gap);
    @(negedge clk);
    if (order != 2) begin
      axi_rst_n = 1'b1;
      axi_low_until = next_axi_edge() + bench.reset_lag - 1;
      if (order == 1) repeat (gap) @(negedge clk);
    end
    rst_n = 1'b1;
    if (order == 2) begin
      repeat (gap) @(negedge clk);
      axi_rst_n = 1'b1;
      axi_low_until = next_axi_edge() + bench.reset_lag - 1;
    end
  endtask

  // The ports stay closed until CTRL is written; written during sf_init, they open as it ends
  task automatic open_ports(input bit in_init);
    if (in_init) begin
      wait_cycles(60);
      if (!bench.in_reset) bench.fail("sf_init over before the CTRL write");
      for (int p = 0; p < 4; p++) send(p, RD_SHARED, 12 + p, line_at(16 * p + 11, bench.test_rng.below(4)));
      reg_write(REG_CTRL, 32'hF);
      while (bench.in_reset) wait_cycles(1);
      settle_traffic();
    end else begin
      while (bench.in_reset) wait_cycles(1);
      wait_cycles(30);
      reg_check(REG_CTRL);
      reg_write(REG_CTRL, 32'hF);
    end
  endtask

  // The tracker size is a parameter of the design, so the bench takes it from ID and checks it against its range
  // and against the size that the bench was built for
  task automatic read_tracker_entries();
    bit [31:0] id;
    bit [1:0] response;
    axi_read(REG_ID, id, response);
    if (id[31:8] != {16'h5F51, 8'(ORD_CREDITS)} || id[7:0] < 24 || id[7:0] > 32 || id[7:0] != TRACKER_ENTRIES)
      bench.fail($sformatf("ID reads %08h, the bench was built for %0d tracker entries", id, TRACKER_ENTRIES));
    else bench.model.tracker_entries = id[7:0];
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Core reset alone, rst_n low for the given number of cycles
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // AXI reset alone, axi_rst_n low for the given number of AXI cycles
  task automatic axi_reset(input int cycles);
    longint low_edge;
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    bench.ctrl_settle = NEVER;
    low_edge = edge_now();
    axi_low_from = low_edge / 2 + 2;
    axi_low_until = NEVER;
    repeat (cycles) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    axi_low_until = next_axi_edge() + bench.reset_lag - 1;
    if (bench.model.way_mask != 4'hF) bench.way_mask_write(low_edge, edge_now() + 8, 4'hF);
    bench.model.reset_axi();
    bench.ctrl_seen = 4'h0;
    bench.ctrl_settle = edge_now() + 12;
    repeat (2) @(posedge axi_clk);
  endtask

  task automatic drain();
    bench.generate_on = 0;
    settle_traffic();
    wait_cycles(20);
    bench.settle();
    bench.check_inclusion();
    bench.check_data();
  endtask

  task automatic finish();
    drain();
    reg_check(REG_PROTO_ERR);
    reg_check(REG_STATUS);
    $display("%0d requests, %0d messages, %0d orders left open by an eviction, %0d with more than one set state, %0d silent DIRTY_EVICTs",
             bench.accepted_total, bench.messages, bench.open_orders, bench.split_states, bench.silent_write_backs);
    $display("%0d write-backs and %0d reads sent by entries after their acknowledgements, at most %0d cycles after the last",
             bench.second_write_backs, bench.second_reads, bench.worst_entry_home);
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", bench.errors);
    $finish;
  endtask

  // TEST HELPERS

  function automatic bit [45:0] line_at(int set, int index);
    return {bench.tag_base + 36'(index * 36'h1_0001), 10'(set)};
  endfunction

  // An eviction drops the line from its cluster's cache as it is sent
  task automatic send(input int port, input bit [3:0] op, input int cluster, input bit [45:0] line);
    if (op == CLEAN_EVICT || op == DIRTY_EVICT) bench.clusters.evict(cluster, line, op);
    bench.offer(bench.make_request(port, op, cluster, line, bench.test_rng));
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
    wait_cycles(10);
    bench.settle();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_rate(input int lines_per_set, input string figure, input bit window_figures);
    int rate;
    longint start_ns;
    bench.lines_per_set = lines_per_set;
    bench.generate_on = 1;

    // Warm up until the directory is full and the eviction share is steady
    wait_cycles(14000);

    bench.window_start = bench.cyc + 1;
    bench.window_end = bench.window_start + 10000;
    start_ns = longint'($realtime);
    wait_cycles(10000);
    if (window_figures) begin
      $display("FIGURE workload_start_ns %0d", start_ns);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
    end
    wait_cycles(60);
    rate = (bench.window_serialized * 1000 + 5000) / 10000;
    $display("FIGURE %s %0d", figure, rate);
    $display("FIGURE %s_evict_permille %0d", figure, bench.window_evictions * 1000 / bench.window_serialized);
    $display("serialized %0d requests in 10000 cycles, %0d evicted a held line, %0d of them dirty, %0d entries waited twice",
             bench.window_serialized, bench.window_evictions, bench.window_dirty_victims, bench.window_second_waits);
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
        send((p + 1) % 4, RD_SHARED, 4 + (p + 1) % 4, line);
        settle_traffic();
        send((p + 2) % 4, RD_UNIQUE, 8 + (p + 2) % 4, line);
        settle_traffic();
        send((p + 3) % 4, RD_UNIQUE, 12 + (p + 3) % 4, line);
        settle_traffic();
        send((p + 3) % 4, DIRTY_EVICT, 12 + (p + 3) % 4, line);
        settle_traffic();
      end
    end
    if (bench.worst_snoop_latency != 7 || bench.worst_home_latency != 7)
      bench.fail($sformatf("uncontended latency %0d to the ordered network and %0d to the home port, expected 7",
                           bench.worst_snoop_latency, bench.worst_home_latency));
    $display("FIGURE snoop_latency_cycles %0d", bench.worst_snoop_latency);
  endtask

  // Waits until no message has left for the given number of cycles
  task automatic wait_quiet(input int cycles, input int limit = 20000);
    int waited = 0;
    longint start = bench.cyc;
    while (bench.cyc - (bench.last_message > start ? bench.last_message : start) < cycles && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic status_wait(input int bit_index, input bit value);
    bit [31:0] data;
    bit [1:0] response;
    for (int i = 0; i < 50; i++) begin
      axi_read(REG_STATUS, data, response);
      if (data[bit_index] == value) return;
    end
    bench.fail($sformatf("STATUS bit %0d never read %0d", bit_index, value));
  endtask

  // Random traffic settings shared by several runs
  task automatic mixed_traffic(input bit own_sets, input int sets);
    bench.port_sets = own_sets;
    bench.set_count = sets;
    bench.lines_per_set = 6;
    bench.pct_shared = 45;
    bench.pct_unique = 25;
    bench.pct_evict = 30;
    bench.pct_illegal = 3;
    bench.pct_idle = 20;
    bench.response_jitter = 30;
    bench.pct_extra_clusters = 20;
    bench.pct_store = 60;
    bench.pct_silent_drop = 5;
  endtask

  // Waits until every accepted request has finished, while the ports are closed
  task automatic wait_accepted(input int limit = 5000);
    int waited = 0;
    while (!(bench.accepted_idle() && bench.network_drained()) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      bench.fail("accepted requests did not complete while the ports were closed");
      bench.dump_state();
    end
  endtask

  // RESETS ALONE IN MID-TRAFFIC
  task automatic test_resets();
    longint release_axi;
    bit [31:0] data;
    bit [1:0] response;
    axi_op_t op;
    axi_result_t result;
    int accepted;

    check_all_registers();
    mixed_traffic(1, 1024);
    bench.pct_illegal = 0;

    // Core reset alone with credits and responses outstanding, some answered after initialization
    bench.ring_delay = 40;
    bench.generate_on = 1;
    wait_cycles(1500);
    bench.ring_stall = 1;
    for (int i = 0; i < 300 && bench.ring.size() < 3; i++) wait_cycles(1);
    bench.response_jitter = 500;
    wait_cycles(20);
    bench.generate_on = 0;
    foreach (bench.pending[p]) bench.pending[p].delete();
    if (bench.ring.size() == 0 || bench.in_use(0) == 0)
      bench.fail($sformatf("core reset with %0d credits and %0d entries outstanding", bench.ring.size(), bench.in_use(0)));
    core_reset(4);
    bench.ring_stall = 0;
    reg_check(REG_CTRL, 1);
    reg_check(REG_STATUS, 1);
    wait_cycles(INIT_CYCLES + 4);
    reg_check(REG_STATUS, 0);
    reg_check(REG_CTRL, 0);
    if (bench.network_drained()) bench.fail("every response came back before initialization ended");

    // R6: an AXI reset during the drain leaves the ports closed
    axi_reset(2);
    reg_check(REG_CTRL);
    reg_check(REG_WAY_MASK);
    while (!bench.network_drained()) wait_cycles(1);
    wait_cycles(4);
    if (bench.model.proto_err == 0) bench.fail("no stale response reached the slice after the core reset");
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO, 0, 32'hFFFF_C0FF);
    reg_check(REG_ECC_CORR);
    reg_check(REG_INJ_CTRL);

    // A request waits on each port and is taken in the first cycle its port opens
    bench.response_jitter = 0;
    bench.ring_delay = 2;
    accepted = bench.accepted_total;
    for (int p = 0; p < 4; p++) send(p, RD_SHARED, p, line_at(16 * p + 3, 0));
    wait_cycles(40);
    if (bench.accepted_total != accepted) bench.fail("a request was accepted before CTRL was written");
    reg_write(REG_CTRL, 32'hF);
    settle_traffic();
    reg_write(REG_PROTO_ERR, 0);
    bench.generate_on = 1;
    wait_cycles(800);

    // R6: an AXI reset alone in mid-traffic closes the ports, accepted requests complete, the registers return to
    // their reset values and the core keeps its logs
    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_WAY_MASK, 32'h3);
    reg_write(REG_WAY_MASK, 32'h0);
    reg_write(REG_INJ_LO, 32'h0000_0300);
    reg_write(REG_INJ_CTRL, 32'h2);
    wait_cycles(100);
    if (bench.accepted_idle()) bench.fail("nothing in flight at the AXI reset");
    axi_reset(3);
    release_axi = axi_low_until - 1;
    op = '{write: 0, address: REG_CTRL, data: 0, strobes: 0, not_before: release_axi};
    axi_transfer(op, result);
    if (result.address_edge != release_axi + 2)
      bench.fail($sformatf("first AXI read after reset taken at AXI edge %0d, expected %0d", result.address_edge,
                           release_axi + 2));
    if (result.data != 32'h0) bench.fail($sformatf("CTRL reads %08h after an AXI reset", result.data));
    accepted = bench.accepted_total;
    wait_accepted();
    wait_cycles(100);
    if (bench.accepted_total != accepted) bench.fail("a request was accepted after an AXI reset");
    check_all_registers();
    reg_write(REG_CTRL, 32'hF);
    wait_cycles(400);

    // The first write after an AXI reset takes effect
    axi_reset(2);
    release_axi = axi_low_until - 1;
    op = '{write: 1, address: REG_INJ_HI, data: 32'h0000_0011, strobes: 4'hF, not_before: release_axi};
    axi_transfer(op, result);
    if (result.address_edge != release_axi + 2)
      bench.fail($sformatf("first AXI write after reset taken at AXI edge %0d, expected %0d", result.address_edge,
                           release_axi + 2));
    bench.model.inj_hi = 32'h0000_0011;
    wait_accepted();
    reg_write(REG_CTRL, 32'hF);
    wait_cycles(600);
    bench.generate_on = 0;
    settle_traffic();
    check_all_registers();

    // P4: core-domain registers around a core reset alone, each access a few cycles before to a few after it
    bench.generate_on = 0;
    settle_traffic();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -5; offset <= 8; offset++) core_access_case(kind, offset, 2 + (offset & 1));
    end
    while (!bench.network_drained()) wait_cycles(1);
    reg_write(REG_CTRL, 32'hF);

    // R6: both resets again, each released first in turn, with CTRL written during sf_init
    for (int order = 1; order <= 3; order++) begin
      @(negedge clk);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      bench.ctrl_settle = NEVER;
      axi_low_from = edge_now() / 2 + 2;
      axi_low_until = NEVER;
      repeat (6) @(negedge clk);
      if (bench.model.way_mask != 4'hF) bench.way_mask_write(edge_now(), edge_now() + 8, 4'hF);
      bench.model.reset_axi();
      bench.ctrl_seen = 4'h0;

      // The third time in test mode, with scan_en low, where the pipelines are bypassed and the pins reset the
      // registers directly. +fault_test_mode leaves test_mode low, which the bench then flags.
      test_mode = order == 3 && !$test$plusargs("fault_test_mode");
      bench.reset_lag = (order == 3) ? 0 : 2;
      release_resets(order == 3 ? 0 : order, 5 + 4 * order);
      bench.ctrl_settle = edge_now() + 12;
      open_ports(1);
      check_all_registers();
      bench.generate_on = 1;
      wait_cycles(300);
      bench.generate_on = 0;
      settle_traffic();
    end

    // Test mode: a core reset alone and an AXI reset alone in mid-traffic
    bench.generate_on = 1;
    wait_cycles(400);
    bench.generate_on = 0;
    foreach (bench.pending[p]) bench.pending[p].delete();
    core_reset(3);
    reg_check(REG_CTRL, 1);
    reg_check(REG_STATUS, 1);
    while (bench.in_reset) wait_cycles(1);
    reg_check(REG_STATUS, 0);
    while (!bench.network_drained()) wait_cycles(1);
    reg_write(REG_CTRL, 32'hF);
    bench.generate_on = 1;
    wait_cycles(400);
    // A read offered during the AXI reset is taken at the first edge that samples the pin high
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    bench.ctrl_settle = NEVER;
    axi_low_from = edge_now() / 2 + 2;
    axi_low_until = NEVER;
    axi_ops.push_back('{write: 0, address: REG_WAY_MASK, data: 0, strobes: 0, not_before: 0});
    repeat (2) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    release_axi = next_axi_edge();
    axi_low_until = release_axi - 1;
    if (bench.model.way_mask != 4'hF) bench.way_mask_write(edge_now(), edge_now() + 8, 4'hF);
    bench.model.reset_axi();
    bench.ctrl_seen = 4'h0;
    bench.ctrl_settle = edge_now() + 12;
    while (axi_results.size() == 0) @(posedge clk);
    result = axi_results.pop_front();
    if (result.address_edge != release_axi || result.data != 32'hF)
      bench.fail($sformatf("read offered during an AXI reset in test mode taken at AXI edge %0d with %08h, expected edge %0d",
                           result.address_edge, result.data, release_axi));
    wait_accepted();
    check_all_registers();
    reg_write(REG_CTRL, 32'hF);
    wait_cycles(400);
    bench.generate_on = 0;
    settle_traffic();

    // Back to functional mode
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    bench.ctrl_settle = NEVER;
    axi_low_from = edge_now() / 2 + 2;
    axi_low_until = NEVER;
    repeat (6) @(negedge clk);
    bench.model.reset_axi();
    bench.ctrl_seen = 4'h0;
    test_mode = 1'b0;
    bench.reset_lag = 2;
    release_resets(0, 0);
    bench.ctrl_settle = edge_now() + 12;
    open_ports(0);
    bench.generate_on = 1;
    wait_cycles(300);
    bench.generate_on = 0;
    settle_traffic();
  endtask

  // P4: a write of INJ_LO (kind 0), an arm of INJ_CTRL with way 2 (kind 1) or a read of INJ_LO (kind 2) is
  // offered at an AXI edge, and the core reset's first edge k follows it by the given number of core cycles, lasting
  // to edge m. No handshake of a core-domain offset happens at edges k + 2 to m + 1 and no write response is first
  // shown in cycles k + 1 to m. A write answered later takes effect after the reset and reads back, and one
  // answered earlier is cleared by it. A read returns the value before the reset or after it.
  task automatic core_access_case(input int kind, input int offset, input int length);
    bit [11:0] address = (kind == 1) ? REG_INJ_CTRL : REG_INJ_LO;
    bit [31:0] old_value = 32'h5A00_0000 | 32'(256 * length + offset + 8);
    bit [31:0] value = (kind == 1) ? 32'h0000_0102 : 32'hC0DE_0000 | 32'(256 * length + offset + 8);
    bit [31:0] want;
    bit [31:0] data;
    bit [1:0] response;
    axi_op_t op;
    axi_result_t result;
    longint k;
    longint m;
    longint taken;
    bit after;
    string what = $sformatf("%s %03h with a core reset from %0d cycles after its offer for %0d cycles",
                            kind == 2 ? "read of" : "write of", address, offset, length);

    // Injection with nothing to flip, so that an arm left over does no harm
    reg_write(REG_INJ_HI, 32'h0);
    reg_write(REG_INJ_LO, kind == 1 ? 32'h0 : old_value);
    @(posedge axi_clk);
    op = '{write: kind != 2, address: address, data: value, strobes: 4'hF, not_before: edge_now() / 2 + 2};
    k = 2 * op.not_before + offset;
    m = k + length;
    fork
      axi_transfer(op, result);
      begin
        @(negedge clk);
        while (edge_now() < k) @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    while (bench.in_reset) wait_cycles(1);

    taken = 2 * result.address_edge;
    if (taken >= k + 2 && taken <= m + 1)
      bench.fail($sformatf("%s: address taken at edge %0d, within edges %0d to %0d", what, taken, k + 2, m + 1));
    if (result.response != 2'b00) bench.fail($sformatf("%s: answered %0d", what, result.response));
    if (kind == 2) begin
      want = (taken <= k + 1) ? old_value : 32'h0;
      if (result.data != want)
        bench.fail($sformatf("%s: taken at edge %0d, reads %08h, expected %08h", what, taken, result.data, want));
      return;
    end
    if (result.data_edge >= k + 2 && result.data_edge <= m + 1)
      bench.fail($sformatf("%s: data taken at edge %0d, within edges %0d to %0d", what, result.data_edge, k + 2, m + 1));

    // Read back after the reset. A write answered during the reset breaks the rule whatever it left.
    after = result.response_first >= m + 1;
    axi_read(address, data, response);
    want = after ? value : 32'h0;
    if (result.response_first >= k + 1 && result.response_first <= m)
      bench.fail($sformatf("%s: answered in cycle %0d, within cycles %0d to %0d, and then reads %08h", what,
                           result.response_first, k + 1, m, data));
    else if (data != want)
      bench.fail($sformatf("%s: answered in cycle %0d, then reads %08h, expected %08h", what, result.response_first,
                           data, want));
    if (kind == 1) begin
      bench.model.inj_armed = after;
      bench.model.inj_way = after ? 2'd2 : 2'd0;
    end else bench.model.inj_lo = after ? value : 32'h0;
    reg_check(REG_STATUS);
  endtask

  // ERROR INJECTION

  task automatic inject(input int way, input bit [63:0] flip);
    reg_write(REG_INJ_LO, flip[31:0]);
    reg_write(REG_INJ_HI, flip[63:32]);
    reg_write(REG_INJ_CTRL, {23'd0, 1'b1, 6'd0, 2'(way)});
    status_wait(3, 1);
  endtask

  // Fills a set with one line per way, each held by two clusters
  task automatic fill_set(input int set, input int base);
    for (int w = 0; w < 4; w++) begin
      send(w, RD_SHARED, base + w, line_at(set, w));
      settle_traffic();
      send(w, RD_SHARED, (base + w + 4) % 16, line_at(set, w));
      settle_traffic();
    end
  endtask

  function automatic bit [63:0] one_bit(int position);
    return 64'd1 << (position % 64);
  endfunction

  // A request from a cluster that does not hold the line, so that it always rewrites the set
  task automatic send_new_holder(input int port, input bit [3:0] op, input bit [45:0] line);
    int pick = bench.test_rng.below(4);
    int cluster = bench.port_cluster(port, pick);
    for (int i = 1; i < 4 && bench.clusters.holders(line)[cluster]; i++) cluster = bench.port_cluster(port, pick + i);
    send(port, op, cluster, line);
    settle_traffic();
  endtask

  task automatic test_ecc();
    int set;
    bit [63:0] flips [3];
    int new_readers [4] = '{8, 13, 2, 7};

    // Single, double and check-bit errors in the hit way, its partner and the victim
    for (int kind = 0; kind < 3; kind++) begin
      for (int target = 0; target < 3; target++) begin
        int position = bench.test_rng.below(57);
        set = 40 + 8 * kind + target;
        flips[0] = one_bit(position);
        flips[1] = one_bit(position) | one_bit((position + 1 + bench.test_rng.below(62)) % 64);
        flips[2] = one_bit(57 + bench.test_rng.below(7));
        fill_set(set, 4 * target);

        // The write that carries the flip is a new sharer of the line in way 1
        inject(target == 2 ? 0 : (target == 0 ? 1 : 0), flips[kind]);
        send(0, RD_SHARED, 12, line_at(set, 1));
        settle_traffic();
        status_wait(3, 0);
        if (kind == 1) bench.clusters.forget(line_at(set, target == 2 ? 0 : (target == 0 ? 1 : 0)));

        // The read that finds it: a hit on way 1, or a miss whose victim is way 0
        if (target == 2) send(1, RD_UNIQUE, 13, line_at(set, 4));
        else send(2, RD_SHARED, 14, line_at(set, 1));
        settle_traffic();
        reg_check(REG_ECC_CORR);
        reg_check(REG_ECC_CORR_INFO);
        reg_check(REG_ECC_UNCORR);
        reg_check(REG_ECC_UNCORR_INFO);
        reg_check(REG_STATUS);
      end
    end
    reg_write(REG_ECC_CORR, 0);
    reg_write(REG_ECC_UNCORR, 0);
    check_all_registers();

    // Every data and check bit of every way, each corrected once and scrubbed by the read that finds it
    set = 100;
    fill_set(set, 0);
    for (int way = 0; way < 4; way++) begin
      for (int position = 0; position < 64; position++) begin
        inject(way, one_bit(position));
        send_new_holder(position % 4, RD_UNIQUE, line_at(set, (way + 1) % 4));
        send_new_holder((position + 1) % 4, RD_UNIQUE, line_at(set, way));
      end
    end
    for (int way = 0; way < 4; way++) begin
      int position = bench.test_rng.below(64);
      fill_set(104 + way, 4 * way);
      inject(way, one_bit(position) | one_bit(position + 1 + bench.test_rng.below(63)));
      send_new_holder(0, RD_UNIQUE, line_at(104 + way, (way + 1) % 4));
      bench.clusters.forget(line_at(104 + way, way));
      send_new_holder(1, RD_SHARED, line_at(104 + way, way));
    end
    reg_check(REG_ECC_CORR);
    reg_check(REG_ECC_UNCORR);
    reg_check(REG_ECC_UNCORR_INFO);

    // Corrected errors in four banks serialize in consecutive cycles and all count
    reg_write(REG_ECC_CORR, 0);
    for (int b = 0; b < 4; b++) begin
      fill_set(200 + b, 4 * b);
      inject(b, one_bit(3 + 11 * b));
      send(b, RD_SHARED, 12 + b, line_at(200 + b, 3 - b));
      settle_traffic();
    end
    for (int b = 0; b < 4; b++) send(b, RD_SHARED, new_readers[b], line_at(200 + b, b));
    settle_traffic();
    reg_check(REG_ECC_CORR);
    reg_check(REG_ECC_CORR_INFO, 0, 32'h8000_0000);

    // A blocked request corrects nothing
    fill_set(300, 0);
    bench.hold_acks = 1;
    send(0, RD_UNIQUE, 8, line_at(300, 2));
    wait_quiet(10);
    inject(1, one_bit(20));
    send(1, RD_SHARED, 13, line_at(300, 3));
    wait_quiet(10);
    status_wait(3, 0);
    reg_write(REG_ECC_CORR, 0);
    send(2, RD_SHARED, 10, line_at(300, 2));
    wait_cycles(200);
    reg_check(REG_ECC_CORR);
    bench.hold_acks = 0;
    settle_traffic();
    reg_check(REG_ECC_CORR);
    check_all_registers();
  endtask

  // BACK-PRESSURE AND FULL TABLES
  task automatic test_pressure();
    int entries;
    bit [31:0] id;
    bit [1:0] response;

    axi_read(REG_ID, id, response);
    mixed_traffic(1, 1024);
    bench.pct_illegal = 0;

    // Full tracker on a directory with free ways: misses to new lines with every response held
    bench.hold_home_done = 1;
    bench.hold_acks = 1;
    bench.hold_back_inv_acks = 1;
    bench.lines_per_set = 1;
    bench.pct_evict = 0;
    bench.pct_idle = 0;
    bench.generate_on = 1;
    wait_quiet(200);
    entries = bench.in_use(0);
    if (entries != id[7:0]) bench.fail($sformatf("%0d tracker entries in use when full, ID says %0d", entries, id[7:0]));
    bench.generate_on = 0;
    bench.hold_home_done = 0;
    bench.hold_acks = 0;
    bench.hold_back_inv_acks = 0;
    settle_traffic();
    bench.lines_per_set = 5;
    bench.pct_evict = 30;
    bench.pct_idle = 20;

    // Responses cluster by cluster
    bench.split_responses = 1;
    bench.generate_on = 1;
    wait_cycles(1500);
    bench.split_responses = 0;

    // Credit starvation
    bench.ring_stall = 1;
    wait_cycles(300);
    bench.ring_stall = 0;
    wait_cycles(300);

    // Home back-pressure, stalled and then random
    bench.home_stall = 1;
    wait_cycles(300);
    bench.home_stall = 0;
    bench.pct_home_stall = 40;
    wait_cycles(800);
    bench.pct_home_stall = 0;
    bench.generate_on = 0;
    settle_traffic();

    // Full eviction buffer: misses into full sets with back-invalidate acknowledgements held
    for (int set = 0; set < 16; set++) begin
      for (int w = 0; w < 4; w++) send(set[3:2], RD_SHARED, 4 * w + set[3:2], line_at(set, w + 8));
    end
    settle_traffic();
    bench.hold_back_inv_acks = 1;
    for (int set = 0; set < 16; set++) send(set[3:2], RD_SHARED, 4 + set[3:2], line_at(set, 12));
    wait_quiet(200);
    entries = bench.in_use(1);
    if (entries != EVICT_ENTRIES) bench.fail($sformatf("%0d eviction entries in use when full", entries));
    bench.hold_back_inv_acks = 0;
    settle_traffic();

    // Every credit is used, and each one returned carries a waiting snoop two cycles later
    for (int k = 0; k < 8; k++) begin
      send(k % 4, RD_SHARED, k % 4, line_at(64 * (k / 4) + 4 * (k % 4) + 512, 0));
      settle_traffic();
    end
    bench.ring_stall = 1;
    for (int k = 0; k < 8; k++) send(k % 4, RD_SHARED, 4 + k % 4, line_at(64 * (k / 4) + 4 * (k % 4) + 512, 0));
    wait_cycles(60);
    if (bench.ring.size() != ORD_CREDITS)
      bench.fail($sformatf("%0d messages sent on %0d credits while more waited", bench.ring.size(), ORD_CREDITS));
    repeat (4) begin
      bench.credit_probe = 1;
      wait_cycles(12);
    end
    bench.ring_stall = 0;
    settle_traffic();
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'hFFC};
    bit [31:0] data;
    bit [1:0] response;

    check_all_registers();

    // Writable fields, byte strobes, read-only registers and unmapped addresses
    reg_write(REG_INJ_LO, 32'hA5A5_5A5A);
    reg_write(REG_INJ_LO, 32'h1234_5678, 4'b0101);
    reg_check(REG_INJ_LO);
    reg_write(REG_INJ_HI, 32'hFFFF_FFFF, 4'b1000);
    reg_check(REG_INJ_HI);
    reg_write(REG_INJ_CTRL, 32'h0000_0003);
    reg_write(REG_INJ_CTRL, 32'h0000_0002, 4'b0010);
    reg_check(REG_INJ_CTRL);
    reg_write(REG_CTRL, 32'h0000_0006, 4'b1110);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'hFFFF_FFF6);
    reg_check(REG_CTRL);
    reg_write(REG_WAY_MASK, 32'h0000_0002, 4'b0100);
    reg_check(REG_WAY_MASK);
    reg_write(REG_WAY_MASK, 32'h0000_000B);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_ECC_CORR_INFO, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFD);
    check_all_registers();
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_all_registers();

    // A way mask of zero is refused and flagged, and MASK_ERR clears by writing one
    reg_write(REG_WAY_MASK, 32'h0);
    reg_check(REG_WAY_MASK);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    reg_write(REG_WAY_MASK, 32'hF);
    reg_write(REG_CTRL, 32'hF);
    reg_write(REG_INJ_LO, 32'h0);
    reg_write(REG_INJ_HI, 32'h0);
    reg_write(REG_INJ_CTRL, 32'h0);

    // Enables and way masks change under traffic
    mixed_traffic(0, 128);
    bench.generate_on = 1;
    wait_cycles(500);
    for (int i = 0; i < 12; i++) begin
      bit [3:0] mask = 4'(bench.test_rng.range(0, 15));
      bit [3:0] enables = 4'(bench.test_rng.range(1, 15));
      reg_write(REG_WAY_MASK, {28'd0, mask});
      wait_cycles(bench.test_rng.range(20, 200));
      reg_write(REG_CTRL, {28'd0, enables});
      wait_cycles(bench.test_rng.range(20, 200));
      reg_check(REG_WAY_MASK);
      reg_check(REG_STATUS, 0, 32'h0000_0007);
      if (mask == 0) reg_write(REG_STATUS, 32'h2);
    end
    reg_write(REG_CTRL, 32'hF);
    reg_write(REG_WAY_MASK, 32'hF);
    wait_cycles(300);

    // Stale responses: free entries, wrong types and entries that do not exist, on each channel
    bench.generate_on = 0;
    settle_traffic();
    reg_write(REG_PROTO_ERR, 0);
    for (int ch = 0; ch < 2; ch++) begin
      send(ch + 2, 4'hF, ch + 2, line_at(8, ch));
      settle_traffic();
      bench.push_response(ch, HOME_DONE, 5 + ch, 16'h0, bench.cyc);
      wait_cycles(10);
      reg_check(REG_PROTO_ERR_INFO);
      bench.push_response(ch, ACK, 45 - ch, 16'h1, bench.cyc);
      wait_cycles(10);
      reg_check(REG_PROTO_ERR_INFO);
      bench.push_response(ch, ACK_NO_DATA, 12 + ch, 16'h3, bench.cyc);
      wait_cycles(10);
      reg_check(REG_PROTO_ERR_INFO);
      bench.push_response(ch, HOME_DONE, 34 + ch, 16'h0, bench.cyc);
      wait_cycles(10);
      reg_check(REG_PROTO_ERR_INFO);
      bench.push_response(ch, ACK_DIRTY, 36 + ch, 16'h4, bench.cyc);
      wait_cycles(10);
      reg_check(REG_PROTO_ERR_INFO);
      bench.push_response(ch, ACK, 63 - ch, 16'h8, bench.cyc);
      wait_cycles(10);
      reg_check(REG_PROTO_ERR);
      reg_check(REG_PROTO_ERR_INFO);
    end
    stale_by_phase();
    bench.push_response(0, HOME_DONE, 9, 16'h0, bench.cyc + 2);
    bench.push_response(1, HOME_DONE, 9, 16'h0, bench.cyc + 2);
    wait_cycles(10);
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);

    // Illegal opcodes, one per port
    for (int p = 0; p < 4; p++) begin
      send(p, 4'(4 + 3 * p), p, line_at(7, p));
      settle_traffic();
      wait_cycles(10);
      reg_check(REG_PROTO_ERR);
      reg_check(REG_PROTO_ERR_INFO);
    end
    reg_write(REG_PROTO_ERR, 32'h0);
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);

    // Every counter saturates. The chains need every request offered at once and every acknowledgement on time, and
    // their owners never store.
    bench.pct_idle = 0;
    bench.response_jitter = 0;
    bench.pct_extra_clusters = 0;
    bench.pct_store = 0;
    bench.response_delay = 2;
    proto_err_saturation();
    ecc_saturation(REG_ECC_CORR, 600, 2, one_bit(5));
    ecc_saturation(REG_ECC_UNCORR, 601, 1, one_bit(0) | one_bit(1));
    check_all_registers();
  endtask

  // A response the bench sends to an entry of the other phase is dropped and logged, and the entry goes on
  task automatic stale_to(input int entry, input bit [1:0] kind);
    int errors = bench.model.proto_err;
    bench.push_response(bench.test_rng.below(2), kind, entry, 16'hFFFF, bench.cyc);
    wait_cycles(8);
    if (bench.model.proto_err != errors + 1)
      bench.fail($sformatf("response type %0d to entry %0d not stale", kind, entry));
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  // Waits for an entry of the line, and for its home request when second is set
  task automatic wait_entry(input bit [45:0] line, input bit evict, input bit second, output int entry);
    for (int i = 0; i < 200; i++) begin
      entry = bench.entry_of(line, evict, second);
      if (entry >= 0) return;
      wait_cycles(1);
    end
    bench.fail($sformatf("no %s entry of line %012h%s", evict ? "eviction" : "tracker", line,
                         second ? " sent its home request" : ""));
  endtask

  task automatic stale_by_phase();
    bit [45:0] line = line_at(210, 0);
    bit [45:0] victim = line_at(211, 0);
    int entry;

    // A miss waiting for its completion
    bench.hold_home_done = 1;
    send(0, RD_SHARED, 4, line);
    wait_entry(line, 0, 0, entry);
    stale_to(entry, ACK);
    stale_to(entry, ACK_NO_DATA);
    stale_to(entry, ACK_DIRTY);
    bench.hold_home_done = 0;
    settle_traffic();

    // A snoop waiting for its acknowledgements
    bench.hold_acks = 1;
    send(1, RD_UNIQUE, 5, line);
    wait_entry(line, 0, 0, entry);
    stale_to(entry, HOME_DONE);
    bench.hold_acks = 0;
    settle_traffic();

    // A snoop in its second wait, after ACK_DIRTY
    bench.clusters.store(5, line);
    bench.hold_home_done = 1;
    send(2, RD_SHARED, 6, line);
    wait_entry(line, 0, 1, entry);
    stale_to(entry, ACK);
    stale_to(entry, ACK_DIRTY);
    bench.hold_home_done = 0;
    settle_traffic();

    // An eviction entry waiting for its acknowledgements, and then in its second wait
    reg_write(REG_WAY_MASK, 32'h1);
    wait_cycles(8);
    send(3, RD_UNIQUE, 7, victim);
    settle_traffic();
    bench.clusters.store(7, victim);
    bench.hold_back_inv_acks = 1;
    send(0, RD_SHARED, 8, line_at(211, 1));
    wait_entry(victim, 1, 0, entry);
    stale_to(entry, HOME_DONE);
    bench.hold_home_done = 1;
    bench.hold_back_inv_acks = 0;
    wait_entry(victim, 1, 1, entry);
    stale_to(entry, ACK_NO_DATA);
    stale_to(entry, ACK);
    bench.hold_home_done = 0;
    settle_traffic();
    reg_write(REG_WAY_MASK, 32'hF);
  endtask

  // PROTO_ERR SATURATION
  // One cycle can log an illegal opcode and a stale response on each channel, and bursts of both climb three a
  // cycle. Port p's j-th illegal request goes to bank p + j, which keeps the arbiter from skipping a head, and one
  // serializes in every cycle. The stale responses name free eviction entries and entries that do not exist, on
  // both channels in every cycle from the one that logs the first opcode.
  task automatic proto_err_burst(input int illegal, input int stale);
    @(negedge clk);
    for (int k = 0; k < illegal; k++) begin
      int port = k % 4;
      int set = 4 * ((k / 4) % 256) + (port + k / 4) % 4;
      send(port, 4'(4 + k % 12), port, line_at(set, 9));
    end
    for (int k = 0; k < stale; k++)
      bench.push_response(k % 2, 2'(k / 2), 32 + (k / 2) % 32, 16'(bench.test_rng.next()), bench.cyc + 6 + k / 2);
    settle_traffic();
  endtask

  // Bursts of 256 opcodes, because the bench keeps every request of a burst until the burst settles, and a longer
  // one costs it more in every cycle than the settling saves
  task automatic proto_err_climb(input int target);
    while (bench.model.proto_err < target) begin
      int remaining = target - bench.model.proto_err;
      int illegal = (remaining / 3 < 256) ? remaining / 3 : 256;
      proto_err_burst(illegal, (illegal == 0 || remaining - illegal < 2 * illegal) ? remaining - illegal : 2 * illegal);
    end
  endtask

  // One cycle with an illegal opcode, if asked, and stale responses on the first channels, all logged together: the
  // opcode at edge a + 6 for its acceptance at a, the responses two edges after their transfer at a + 4
  task automatic proto_err_step(input bit illegal, input int stale, input int port);
    longint due;
    @(negedge clk);
    due = bench.cyc + 6;
    if (illegal) send(port, 4'(12 + port), port, line_at(4 * port + 3, 10));
    for (int ch = 0; ch < stale; ch++) bench.push_response(ch, HOME_DONE, 40 + port + ch, 16'h0, due);
    wait_cycles(4);
    if (illegal && (bench.ports[port].size() == 0 || bench.ports[port][$].accept != due - 3))
      bench.fail($sformatf("illegal request on port %0d not accepted at edge %0d", port, due - 3));
    settle_traffic();
    for (int ch = 0; ch < stale; ch++) begin
      if (bench.response_log[bench.response_log.size() - 1 - ch].taken != due + 1)
        bench.fail($sformatf("stale response taken at edge %0d, expected %0d",
                             bench.response_log[bench.response_log.size() - 1 - ch].taken, due + 1));
    end
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  // The clear takes effect at the edge after the cycle in which its response is first shown, and the events logged
  // at that edge and later count. Both channels carry stale responses in every cycle around it.
  task automatic proto_err_clear_under_traffic();
    axi_op_t op;
    axi_result_t result;
    int first = bench.response_log.size();
    longint clear_edge;
    int cleared = 0;
    int after = 0;
    @(negedge clk);
    for (int k = 0; k < 80; k++) bench.push_response(k % 2, ACK, 48 + k % 16, 16'h1, bench.cyc + 2 + k / 2);
    op = '{write: 1, address: REG_PROTO_ERR, data: 32'h0, strobes: 4'hF, not_before: edge_now() / 2 + 8};
    axi_transfer(op, result);
    settle_traffic();

    // The bench counts in edges two below the AXI master's
    clear_edge = result.response_first - 1;
    for (int i = first; i < bench.response_log.size(); i++) begin
      if (bench.response_log[i].taken + 2 >= clear_edge) after++;
      else cleared++;
    end
    if (result.response != 2'b00 || cleared == 0 || after == 0)
      bench.fail($sformatf("PROTO_ERR write answered %0d with %0d stale responses logged before it and %0d after",
                           result.response, cleared, after));
    bench.model.proto_err = after;
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  task automatic proto_err_saturation();
    // Three below the maximum, then a step of three, and steps of one, two and three past it
    proto_err_climb(16'hFFFD);
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO, 0, 32'hFFFF_FFFC);
    proto_err_step(1, 2, 1);
    proto_err_step(0, 1, 2);
    proto_err_step(0, 2, 3);
    proto_err_step(1, 2, 0);
    proto_err_burst(256, 512);
    reg_check(REG_PROTO_ERR);

    // Cleared in mid-traffic, then two below the maximum and a step of three
    proto_err_clear_under_traffic();
    proto_err_climb(16'hFFFE);
    reg_check(REG_PROTO_ERR);
    proto_err_step(1, 2, 2);
    reg_write(REG_PROTO_ERR, 32'h0);
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  // INJECTION CHAINS
  // An arming write flips one way of one directory write, and a counter of corrected or poisoned ways gains one per
  // arm at most. The arms go back to back at the slave's rate, one every three AXI cycles. Each is followed by an
  // RD_UNIQUE that moves a line of the set from one cluster to the other of its pair and always writes the set. It
  // is offered to serialize two cycles after its arm takes effect: its write takes that arm three cycles before the
  // next one takes effect, and stores the flip that the next request finds. A last request with no arm finds the
  // last flip, and a chain adds one event per arm.
  task automatic injection_chain(input int events, input bit [45:0] lines [$]);
    axi_op_t op = '{write: 1, address: REG_INJ_CTRL, data: {23'd0, 1'b1, 6'd0, bench.model.inj_way}, strobes: 4'hF,
                    not_before: 0};
    axi_result_t result;
    int first_message = bench.ord_log.size();
    int answered = 0;
    longint first_pick;

    axi_quick = 1;
    @(negedge clk);
    first_pick = 2 * (edge_now() / 2) + 4;
    for (int k = 0; k <= events; k++) begin
      longint pick = first_pick + 6 * k;
      bit [45:0] line = lines[k % lines.size()];
      int holder = 0;
      if (k < events) begin
        op.not_before = pick / 2;
        axi_ops.push_back(op);
        bench.chain_arms++;
      end
      while (edge_now() < pick + 2) @(negedge clk);
      while (holder < CLUSTERS && !bench.clusters.holders(line)[holder]) holder++;
      if (holder == CLUSTERS) begin
        bench.fail($sformatf("no cluster holds line %012h of the chain", line));
        break;
      end
      send(holder % 4, RD_UNIQUE, holder < 8 ? holder + 4 : holder - 4, line);
      while (axi_results.size() != 0) begin
        result = axi_results.pop_front();
        if (result.response != 2'b00 || result.response_first != first_pick + 6 * answered + 4)
          bench.fail($sformatf("arm %0d of the chain answered %0d in cycle %0d, expected cycle %0d", answered,
                               result.response, result.response_first, first_pick + 6 * answered + 4));
        answered++;
      end
    end
    axi_quick = 0;
    settle_traffic();

    // Every request serialized exactly where its arm needs it, which its snoop shows
    for (int k = 0; k <= events; k++) begin
      longint due = first_pick + 6 * k + 7;
      if (first_message + k >= bench.ord_log.size() || bench.ord_log[first_message + k].cycle != due) begin
        bench.fail($sformatf("request %0d of the chain sent its snoop in cycle %0d, expected %0d", k,
                             first_message + k < bench.ord_log.size() ? bench.ord_log[first_message + k].cycle : -1,
                             due));
        break;
      end
    end
  endtask

  // One line per way, each held by one of a pair of clusters of one port. A way that the chain poisons loses its
  // line, so the requests use the other three.
  task automatic ecc_saturation(input bit [11:0] counter, input int set, input int way, input bit [63:0] flip);
    bit [11:0] info = counter + 12'h4;
    bit [45:0] lines [$];
    for (int w = 0; w < 4; w++) begin
      send(w, RD_SHARED, 4 + w, line_at(set, w));
      settle_traffic();
      if (counter == REG_ECC_CORR || w != way) lines.push_back(line_at(set, w));
    end
    if (counter == REG_ECC_UNCORR) bench.clusters.forget(line_at(set, way));
    reg_write(REG_INJ_LO, flip[31:0]);
    reg_write(REG_INJ_HI, flip[63:32]);
    reg_write(REG_INJ_CTRL, 32'(way));
    reg_write(counter, 0);

    // Up to one below the maximum, to it, and past it
    injection_chain(65534, lines);
    reg_check(counter);
    reg_check(info);
    injection_chain(1, lines);
    reg_check(counter);
    reg_check(info);
    injection_chain(2, lines);
    reg_check(counter);
    reg_check(info);

    // A write clears the count and its log, and counting starts again
    reg_write(counter, 0);
    reg_check(counter);
    reg_check(info);
    injection_chain(1, lines);
    reg_check(counter);
    reg_check(info);
  endtask

  // MODEL-CHECK CASES
  task automatic test_model_cases();
    bit [31:0] id;
    bit [1:0] response;
    int tracker;

    axi_read(REG_ID, id, response);
    tracker = id[7:0];

    // 1: a hit after the other holder's CLEAN_EVICT, the eviction a few cycles behind and ahead of the read
    for (int spacing = -3; spacing <= 3; spacing++) begin
      bit [45:0] x = line_at(800 + spacing + 3, 0);
      send(1, RD_SHARED, 1, x);
      settle_traffic();
      if (spacing < 0) begin
        send(1, CLEAN_EVICT, 1, x);
        wait_cycles(-spacing);
        send(0, RD_SHARED, 0, x);
      end else begin
        send(0, RD_SHARED, 0, x);
        wait_cycles(spacing);
        send(1, CLEAN_EVICT, 1, x);
      end
      settle_traffic();
      send(2, RD_UNIQUE, 2, x);
      settle_traffic();
    end

    // 2: a completion held back while a read of its line and misses that hold every other way wait
    bench.hold_home_done = 1;
    send(0, RD_SHARED, 4, line_at(810, 0));
    wait_entries(1);
    send(1, RD_SHARED, 1, line_at(810, 0));
    for (int i = 1; i < 4; i++) send(2, RD_SHARED, 4 * i + 2, line_at(810, i));
    wait_entries(4);
    send(3, RD_SHARED, 11, line_at(810, 4));
    wait_cycles(80);
    if (bench.in_use(0) != 4 || bench.in_use(1) != 0) bench.fail("a request passed a held completion or a set whose ways were all held");
    bench.hold_home_done = 0;
    settle_traffic();

    // 3: a DIRTY_EVICT that a snoop overtook sends nothing, and the new owner's write-back follows
    for (int spacing = 1; spacing <= 3; spacing++) begin
      bit [45:0] x = line_at(820 + spacing, 0);
      send(1, RD_UNIQUE, 1, x);
      settle_traffic();
      send(0, RD_UNIQUE, 0, x);
      wait_cycles(spacing);
      send(1, DIRTY_EVICT, 1, x);
      settle_traffic();
      send(0, DIRTY_EVICT, 0, x);
      settle_traffic();
      send(3, RD_SHARED, 3, x);
      settle_traffic();
    end

    // 4: a DIRTY_EVICT behind a back-invalidate of its line sends nothing, and a later read misses
    for (int w = 0; w < 4; w++) begin
      send(w, RD_UNIQUE, 4 + w, line_at(830, w));
      settle_traffic();
    end
    bench.hold_back_inv_acks = 1;
    send(1, RD_SHARED, 9, line_at(830, 4));
    wait_quiet(10);
    send(0, DIRTY_EVICT, 4, line_at(830, 0));
    wait_cycles(40);
    bench.hold_back_inv_acks = 0;
    settle_traffic();
    send(2, RD_SHARED, 10, line_at(830, 0));
    settle_traffic();

    // 5: the last tracker entry, eviction entry and credit taken by requests in consecutive cycles
    bench.hold_home_done = 1;
    for (int i = 0; i < tracker - 1; i++) send(i % 4, RD_SHARED, i % 4, line_at(840 + i, 0));
    wait_entries(tracker - 1);
    send(0, RD_SHARED, 8, line_at(900, 0));
    send(1, RD_SHARED, 9, line_at(901, 0));
    wait_cycles(40);
    if (bench.in_use(0) != tracker) bench.fail("the last tracker entry was not taken exactly once");
    bench.hold_home_done = 0;
    settle_traffic();
    for (int set = 0; set < 9; set++) begin
      for (int w = 0; w < 4; w++) send(w, RD_SHARED, w, line_at(910 + set, w));
    end
    settle_traffic();
    bench.hold_back_inv_acks = 1;
    for (int set = 0; set < 7; set++) send(set % 4, RD_SHARED, 4 + set % 4, line_at(910 + set, 4));
    wait_quiet(20);
    send(2, RD_SHARED, 6, line_at(917, 4));
    send(3, RD_SHARED, 7, line_at(918, 4));
    wait_cycles(40);
    if (bench.in_use(1) != EVICT_ENTRIES) bench.fail("the last eviction entry was not taken exactly once");
    bench.hold_back_inv_acks = 0;
    settle_traffic();
    bench.ring_stall = 1;
    for (int i = 0; i < 7; i++) send(i % 4, RD_SHARED, 8 + i % 4, line_at(910 + i, 1));
    wait_quiet(20);
    send(0, RD_SHARED, 8, line_at(910, 2));
    send(1, RD_SHARED, 9, line_at(911, 2));
    wait_cycles(40);
    bench.ring_stall = 0;
    settle_traffic();

    // 6: every way of a set held, and a fifth read in S when the lowest holding entry frees
    bench.check_wake = 1;
    for (int offset = -4; offset <= 6; offset++) begin
      int set = 930 + offset + 4;
      bench.hold_home_done = 1;
      for (int w = 0; w < 4; w++) send(w, RD_SHARED, w, line_at(set, w));
      wait_entries(4);
      wait_cycles(30);
      if (offset < 0) begin
        bench.hold_home_done = 0;
        wait_cycles(-offset);
        send(0, RD_SHARED, 8, line_at(set, 4));
      end else begin
        send(0, RD_SHARED, 8, line_at(set, 4));
        wait_cycles(offset);
        bench.hold_home_done = 0;
      end
      settle_traffic();
    end
    bench.check_wake = 0;

    // 7: a DIRTY_EVICT and a read of another line of its set, one to four cycles apart
    for (int spacing = 1; spacing <= 4; spacing++) begin
      int set = 950 + spacing;
      for (int w = 0; w < 4; w++) begin
        send(w, RD_UNIQUE, w, line_at(set, w));
        settle_traffic();
      end
      send(2, DIRTY_EVICT, 2, line_at(set, 2));
      wait_cycles(spacing);
      send(1, RD_SHARED, 9, line_at(set, 5));
      settle_traffic();
      for (int i = 0; i < 6; i++) send(i % 4, RD_SHARED, 12 + i % 4, line_at(set, i));
      settle_traffic();
    end

    // 8: two sets of one bank from two ports in the same cycle and one apart
    for (int spacing = 0; spacing <= 2; spacing++) begin
      int set = 960 + 8 * spacing;
      send(0, RD_SHARED, 4, line_at(set, 0));
      wait_cycles(spacing);
      send(1, RD_SHARED, 5, line_at(set + 4, 0));
      settle_traffic();
      send(2, RD_UNIQUE, 6, line_at(set, 0));
      send(3, RD_UNIQUE, 7, line_at(set + 4, 0));
      settle_traffic();
    end
  endtask

  // PROTOCOL CASES

  // Waits for the line's tracker entry to be taken and to free again
  task automatic wait_line(input bit [45:0] line);
    int entry;
    wait_entry(line, 0, 0, entry);
    for (int i = 0; i < 400 && bench.entry_of(line, 0) >= 0; i++) wait_cycles(1);
    if (bench.entry_of(line, 0) >= 0) bench.fail($sformatf("entry of line %012h did not free", line));
    wait_cycles(4);
  endtask

  // A port parks behind a read whose completion is held, so that what is sent to it next waits
  task automatic park_port(input int port, input bit [45:0] line);
    int entry;
    send(port, RD_SHARED, 8 + port, line);
    wait_entry(line, 0, 0, entry);
    bench.hold_entry = entry;
    send(port, RD_SHARED, 12 + port, line);
    wait_cycles(8);
  endtask

  // R1: a read of the same set two cycles behind a miss sees the miss's way as held from its W stage. With
  // all ways enabled, three are held by misses whose completions are held, and X takes the lowest entry.
  task automatic held_way_case(input int set, input int spacing, input bit all_ways);
    bit [45:0] x = line_at(set, 0);
    bit [45:0] y = line_at(set, 1);
    bit [45:0] dummy = line_at(set + 1, 0);
    longint start = bench.cyc;
    longint freed;
    int entry;
    int x_entry;
    int i;

    if (all_ways) begin
      send(3, RD_SHARED, 11, dummy);
      wait_entry(dummy, 0, 0, entry);
      bench.hold_list[entry] = 1;
      for (int w = 0; w < 3; w++) begin
        send(w + 1, RD_SHARED, 5 + w, line_at(set, 2 + w));
        wait_entry(line_at(set, 2 + w), 0, 0, entry);
        bench.hold_list[entry] = 1;
      end
      bench.hold_list.delete(bench.entry_of(dummy, 0));
      wait_line(dummy);
    end else begin
      reg_write(REG_WAY_MASK, 32'h1);
      wait_cycles(8);
    end

    send(1, RD_SHARED, 1, x);
    wait_cycles(spacing);
    send(2, RD_SHARED, 2, y);
    wait_entry(x, 0, 0, x_entry);
    bench.hold_list[x_entry] = 1;
    foreach (bench.hold_list[e])
      if (e < x_entry) bench.fail($sformatf("miss took entry %0d above held entry %0d", x_entry, e));
    wait_cycles(80);
    if (bench.entry_of(y, 0) >= 0)
      bench.fail($sformatf("read of %012h serialized while every allocatable way was held", y));

    // X frees, and Y evicts it
    bench.hold_list.delete(x_entry);
    wait_entry(y, 0, 0, entry);
    freed = bench.find_response(x_entry, HOME_DONE, start);
    i = bench.find_ord(x, BACK_INV, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0002)
      bench.fail($sformatf("no back-invalidate of line %012h to cluster 1", x));
    else if (bench.ord_log[i].cycle < freed + 4)
      bench.fail($sformatf("back-invalidate in cycle %0d, before entry %0d freed at edge %0d", bench.ord_log[i].cycle,
                           x_entry, freed));
    bench.hold_list.delete();
    settle_traffic();
    if (!all_ways) reg_write(REG_WAY_MASK, 32'hF);
  endtask

  // Every tracker entry in turn holds the only enabled way of a set, and a second miss of that set waits for it.
  // Lower entries are taken by refills elsewhere, so the miss gets the entry under test. The last entry is left
  // out, because with every entry taken the second miss would wait for a free entry anyway.
  task automatic held_way_sweep();
    int tracker = bench.model.tracker_entries;
    int entry;
    for (int w = 0; w < WAYS; w++) begin
      reg_write(REG_WAY_MASK, 32'(1 << w));
      wait_cycles(8);
      for (int i = 0; i < tracker - 1; i++) begin
        bit [45:0] target = line_at(600 + 32 * w + i, 0);
        bench.hold_home_done = 1;
        for (int d = 0; d < i; d++) send(d % 3, RD_SHARED, d % 3, line_at(800 + d, 0));
        wait_entries(i);
        send(3, RD_SHARED, 3, target);
        wait_entry(target, 0, 0, entry);
        if (entry != i) bench.fail($sformatf("miss of line %012h took entry %0d, expected %0d", target, entry, i));
        send(0, RD_SHARED, 4, line_at(600 + 32 * w + i, 1));
        wait_cycles(30);
        if (bench.entry_of(line_at(600 + 32 * w + i, 1), 0) >= 0)
          bench.fail($sformatf("second miss of set %03h passed entry %0d, which holds way %0d", 600 + 32 * w + i, i, w));
        bench.hold_home_done = 0;
        settle_traffic();
      end
    end
    reg_write(REG_WAY_MASK, 32'hF);
  endtask

  // R2: a modified victim is answered ACK_DIRTY, from the cache or from the write-back buffer of a DIRTY_EVICT
  // that waits, and another cluster's read of the line goes home only after the write-back has completed
  task automatic dirty_victim_case(input int set, input bit buffered);
    bit [45:0] v = line_at(set, 0);
    longint start;
    longint done;
    int i;
    int j;

    send(3, RD_UNIQUE, 3, v);
    settle_traffic();
    bench.clusters.store(3, v);
    for (int w = 1; w < 4; w++) begin
      send(w, RD_SHARED, 4 + w, line_at(set, w));
      settle_traffic();
    end
    start = bench.cyc;
    if (buffered) begin
      park_port(3, line_at(set + 1, 0));
      send(3, DIRTY_EVICT, 3, v);
      wait_cycles(4);
    end
    send(2, RD_SHARED, 10, line_at(set, 4));
    wait_cycles(2);
    send(1, RD_SHARED, 5, v);
    wait_line(v);
    bench.hold_entry = -1;
    settle_traffic();

    i = bench.find_ord(v, BACK_INV, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0008)
      bench.fail($sformatf("no back-invalidate of line %012h to cluster 3", v));
    j = bench.find_home(v, WRITE_BACK, start);
    if (j < 0 || !bench.home_log[j].from_entry || bench.home_log[j].data[57:54] != 3 ||
        bench.home_log[j].data[51:46] < EVICT_BASE) begin
      bench.fail($sformatf("no write-back of line %012h from an eviction entry naming cluster 3", v));
      return;
    end
    done = bench.find_response(int'(bench.home_log[j].data[51:46]), HOME_DONE, bench.home_log[j].cycle);
    i = bench.find_home(v, READ_SHARED, start);
    if (i < 0 || bench.home_log[i].data[57:54] != 5)
      bench.fail($sformatf("no home read of line %012h for cluster 5", v));
    else if (bench.home_log[i].cycle < done + 4)
      bench.fail($sformatf("home read of line %012h in cycle %0d, before its write-back completed at edge %0d", v,
                           bench.home_log[i].cycle, done));
    if (bench.count_messages(v, bench.home_log[i].cycle + 1) != 0)
      bench.fail($sformatf("message of line %012h after its read, the late DIRTY_EVICT included", v));
  endtask

  // R3: a read passes a waiting CLEAN_EVICT, the snoop is answered ACK_NO_DATA, and the entry reads from home.
  // With a second holder answering ACK the entry frees as before.
  task automatic clean_evict_pass_case(input int set, input bit [3:0] op, input bit second_holder);
    bit [45:0] l = line_at(set, 0);
    bit [1:0] snoop = (op == RD_SHARED) ? SNP_SHARED : SNP_INV;
    bit [1:0] read = (op == RD_SHARED) ? READ_SHARED : READ_UNIQUE;
    longint start;
    longint ack;
    int entry;
    int i;

    send(3, RD_SHARED, 3, l);
    settle_traffic();
    if (second_holder) begin
      send(0, RD_SHARED, 4, l);
      settle_traffic();
    end
    start = bench.cyc;
    park_port(3, line_at(set + 1, 0));
    send(3, CLEAN_EVICT, 3, l);
    wait_cycles(6);
    send(1, op, 5, l);
    wait_line(l);

    i = bench.find_ord(l, snoop, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != (second_holder ? 16'h0018 : 16'h0008)) begin
      bench.fail($sformatf("no snoop of line %012h to the holders", l));
      return;
    end
    entry = int'(bench.ord_log[i].data[69:64]);
    ack = bench.find_response(entry, ACK_NO_DATA, start);
    i = bench.find_home(l, read, start);
    if (ack == NEVER) bench.fail($sformatf("cluster 3 did not answer ACK_NO_DATA to entry %0d", entry));
    if (second_holder) begin
      if (i >= 0) bench.fail($sformatf("home read of line %012h although cluster 4 passed its copy", l));
    end else if (i < 0 || !bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
                 bench.home_log[i].data[57:54] != 5) begin
      bench.fail($sformatf("no home read of line %012h from entry %0d for cluster 5", l, entry));
    end else if (bench.home_log[i].cycle <= ack) begin
      bench.fail($sformatf("home read of line %012h before the last acknowledgement", l));
    end
    bench.hold_entry = -1;
    settle_traffic();
  endtask

  // SNP_SHARED of a modified owner: ACK_DIRTY, a write-back naming the owner, and a clean shared copy left with it
  task automatic dirty_shared_case(input int set);
    bit [45:0] l = line_at(set, 0);
    longint start;
    int entry;
    int i;

    send(3, RD_UNIQUE, 3, l);
    settle_traffic();
    bench.clusters.store(3, l);
    start = bench.cyc;
    send(1, RD_SHARED, 5, l);
    settle_traffic();
    i = bench.find_ord(l, SNP_SHARED, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0008) begin
      bench.fail($sformatf("no SNP_SHARED of line %012h to cluster 3", l));
      return;
    end
    entry = int'(bench.ord_log[i].data[69:64]);
    i = bench.find_home(l, WRITE_BACK, start);
    if (i < 0 || !bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
        bench.home_log[i].data[57:54] != 3 || bench.home_log[i].data[61:58] != 0)
      bench.fail($sformatf("no write-back of line %012h from entry %0d naming cluster 3", l, entry));
    start = bench.cyc;
    send(3, RD_UNIQUE, 7, l);
    settle_traffic();
    i = bench.find_ord(l, SNP_INV, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0028)
      bench.fail($sformatf("no SNP_INV of line %012h to clusters 3 and 5", l));
    if (bench.find_home(l, WRITE_BACK, start) >= 0) bench.fail($sformatf("write-back of clean line %012h", l));
  endtask

  // P1: cluster 5 alone holds L (line address 0x12340, set 0x08D), shared or modified. It drops L and reads it
  // again, both through its own port behind a parked head. The eviction serializes first and the read misses, so
  // the directory keeps the new copy and cluster 9's later RD_UNIQUE snoops cluster 5. After a DIRTY_EVICT the read
  // waits for the write-back to complete.
  task automatic own_port_case(input bit dirty);
    bit [45:0] l = dirty ? 46'h48E : 46'h48D;
    longint start;
    longint done;
    int i;
    int j;

    if (dirty) begin
      send(1, RD_UNIQUE, 5, l);
      settle_traffic();
      bench.clusters.store(5, l);
    end else begin
      send(1, RD_SHARED, 5, l);
      settle_traffic();
      send(2, RD_SHARED, 6, l);
      settle_traffic();
      send(2, CLEAN_EVICT, 6, l);
      settle_traffic();
    end

    // With +fault_port the read goes through port 0 and passes the eviction, which the port check flags
    start = bench.cyc;
    park_port(1, line_at(160 + dirty, 0));
    send(1, dirty ? DIRTY_EVICT : CLEAN_EVICT, 5, l);
    send(bench.fault_port ? 0 : 1, RD_SHARED, 5, l);
    wait_cycles(20);
    bench.hold_entry = -1;
    settle_traffic();
    i = bench.find_home(l, READ_SHARED, start);
    if (i < 0 || bench.home_log[i].from_entry || bench.home_log[i].data[57:54] != 5) begin
      bench.fail($sformatf("no home read of line %012h for cluster 5 after its eviction", l));
      return;
    end
    if (bench.count_messages(l, start) != (dirty ? 2 : 1))
      bench.fail($sformatf("line %012h sent %0d messages for cluster 5's eviction and read", l,
                           bench.count_messages(l, start)));
    if (dirty) begin
      j = bench.find_home(l, WRITE_BACK, start);
      if (j < 0 || bench.home_log[j].from_entry || bench.home_log[j].data[57:54] != 5) begin
        bench.fail($sformatf("no write-back of line %012h for cluster 5's DIRTY_EVICT", l));
        return;
      end
      done = bench.find_response(int'(bench.home_log[j].data[51:46]), HOME_DONE, bench.home_log[j].cycle);
      if (bench.home_log[i].cycle < done + 4)
        bench.fail($sformatf("home read of line %012h in cycle %0d, before the write-back completed at edge %0d", l,
                             bench.home_log[i].cycle, done));
    end

    start = bench.cyc;
    send(1, RD_UNIQUE, 9, l);
    settle_traffic();
    i = bench.find_ord(l, SNP_INV, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0020)
      bench.fail($sformatf("RD_UNIQUE of line %012h by cluster 9 did not snoop cluster 5 alone", l));
  endtask

  // P3: cluster 2 holds L modified and cluster 7's RD_SHARED snoops it. Cluster 2's eviction waits on its port behind
  // a parked head: a DIRTY_EVICT sent before the snoop, answered from its buffer, or a CLEAN_EVICT of the shared
  // copy that the snoop left it. Once the snoop's entry has written back and freed, the eviction still finds
  // cluster 2 a holder and clears it, and a DIRTY_EVICT writes the same data back a second time from a tracker
  // entry. A later RD_UNIQUE snoops cluster 7 alone.
  task automatic shared_then_evict_case(input int set, input bit dirty);
    bit [45:0] l = line_at(set, 0);
    longint start;
    longint mark;
    longint done;
    int entry;
    int i;
    int j;

    send(2, RD_UNIQUE, 2, l);
    settle_traffic();
    bench.clusters.store(2, l);
    start = bench.cyc;
    park_port(2, line_at(set + 1, 0));
    if (dirty) send(2, DIRTY_EVICT, 2, l);
    send(3, RD_SHARED, 7, l);
    wait_entry(l, 0, 0, entry);
    if (!dirty) send(2, CLEAN_EVICT, 2, l);
    wait_line(l);
    i = bench.find_ord(l, SNP_SHARED, start);
    j = bench.find_home(l, WRITE_BACK, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0004 || int'(bench.ord_log[i].data[69:64]) != entry) begin
      bench.fail($sformatf("no SNP_SHARED of line %012h to cluster 2 from entry %0d", l, entry));
      return;
    end
    if (j < 0 || !bench.home_log[j].from_entry || int'(bench.home_log[j].data[51:46]) != entry ||
        bench.home_log[j].data[57:54] != 2) begin
      bench.fail($sformatf("no write-back of line %012h from entry %0d naming cluster 2", l, entry));
      return;
    end
    done = bench.find_response(entry, HOME_DONE, bench.home_log[j].cycle);

    // The eviction serializes
    mark = bench.cyc;
    bench.hold_entry = -1;
    settle_traffic();
    i = bench.find_home(l, WRITE_BACK, bench.home_log[j].cycle + 1);
    if (!dirty && bench.count_messages(l, mark) != 0)
      bench.fail($sformatf("CLEAN_EVICT of line %012h after SNP_SHARED sent a message", l));
    if (dirty) begin
      if (i < 0 || bench.home_log[i].from_entry || bench.home_log[i].data[57:54] != 2 ||
          bench.home_log[i].data[51:46] >= bench.model.tracker_entries)
        bench.fail($sformatf("no second write-back of line %012h naming cluster 2 from a tracker entry", l));
      else if (bench.home_log[i].cycle < done + 4)
        bench.fail($sformatf("second write-back of line %012h in cycle %0d, before entry %0d freed at edge %0d", l,
                             bench.home_log[i].cycle, entry, done));
      if (bench.count_messages(l, mark) != 1)
        bench.fail($sformatf("DIRTY_EVICT of line %012h after SNP_SHARED sent %0d messages", l,
                             bench.count_messages(l, mark)));
    end

    // Cluster 7 is the only holder left
    mark = bench.cyc;
    send(3, RD_UNIQUE, 11, l);
    settle_traffic();
    i = bench.find_ord(l, SNP_INV, mark);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0080)
      bench.fail($sformatf("RD_UNIQUE of line %012h did not snoop cluster 7 alone", l));
  endtask

  // R4: cluster 3's DIRTY_EVICT waits while cluster 5's RD_UNIQUE takes the line, and later changes nothing.
  // Either cluster 5 still owns the line and a later read snoops it alone, or it has written the line back first.
  task automatic late_dirty_evict_case(input int set, input bit dirty, input bit owner_writes_back);
    bit [45:0] l = line_at(set, 0);
    longint start;
    longint mark;
    int i;

    send(3, RD_UNIQUE, 3, l);
    settle_traffic();
    if (dirty) bench.clusters.store(3, l);
    start = bench.cyc;
    park_port(3, line_at(set + 1, 0));
    send(3, DIRTY_EVICT, 3, l);
    wait_cycles(6);
    send(1, RD_UNIQUE, 5, l);
    wait_line(l);
    i = bench.find_ord(l, SNP_INV, start);
    if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0008)
      bench.fail($sformatf("no SNP_INV of line %012h to cluster 3", l));
    i = bench.find_home(l, WRITE_BACK, start);
    if (dirty && (i < 0 || !bench.home_log[i].from_entry || bench.home_log[i].data[57:54] != 3))
      bench.fail($sformatf("no write-back of line %012h naming cluster 3 after its ACK_DIRTY", l));
    if (!dirty && i >= 0) bench.fail($sformatf("write-back of line %012h after a clean acknowledgement", l));
    if (owner_writes_back) begin
      bench.clusters.store(5, l);
      mark = bench.cyc;
      send(1, DIRTY_EVICT, 5, l);
      wait_line(l);
      i = bench.find_home(l, WRITE_BACK, mark);
      if (i < 0 || bench.home_log[i].from_entry || bench.home_log[i].data[57:54] != 5)
        bench.fail($sformatf("no write-back of line %012h for cluster 5's DIRTY_EVICT", l));
    end

    // The late DIRTY_EVICT serializes
    mark = bench.cyc;
    bench.hold_entry = -1;
    settle_traffic();
    if (bench.count_messages(l, mark) != 0) bench.fail($sformatf("late DIRTY_EVICT of line %012h sent a message", l));

    // A later read finds the directory as cluster 5 left it
    mark = bench.cyc;
    send(3, RD_SHARED, 7, l);
    settle_traffic();
    i = bench.find_ord(l, SNP_SHARED, mark);
    if (owner_writes_back) begin
      if (i >= 0 || bench.find_home(l, READ_SHARED, mark) < 0)
        bench.fail($sformatf("read of line %012h did not miss", l));
    end else if (i < 0 || bench.ord_log[i].data[87:72] != 16'h0020) begin
      bench.fail($sformatf("read of line %012h did not snoop cluster 5 alone", l));
    end
  endtask

  // R5: the clusters follow the rule for a core reset alone and drop their lines with it, so the modified
  // line of cluster 3 is lost. A read after the reset misses, and cluster 3's later DIRTY_EVICT sends nothing.
  task automatic core_reset_case(input int set);
    bit [45:0] l = line_at(set, 0);
    longint start;
    int i;

    send(3, RD_UNIQUE, 3, l);
    settle_traffic();
    bench.clusters.store(3, l);
    core_reset(4);
    while (bench.in_reset) wait_cycles(1);
    while (!bench.network_drained()) wait_cycles(1);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'hF);
    start = bench.cyc;
    send(1, RD_UNIQUE, 5, l);
    settle_traffic();
    i = bench.find_home(l, READ_UNIQUE, start);
    if (i < 0 || bench.home_log[i].data[57:54] != 5 || bench.find_ord(l, SNP_INV, start) >= 0)
      bench.fail($sformatf("read of line %012h after a core reset did not miss", l));
    start = bench.cyc;
    send(3, DIRTY_EVICT, 3, l);
    settle_traffic();
    if (bench.count_messages(l, start) != 0)
      bench.fail($sformatf("DIRTY_EVICT of line %012h after a core reset sent a message", l));
  endtask

  // Two entries want the home port in one cycle while it is held low with its queue full and a read parked on it.
  // Four reads serialize, counting the one on the port, and eight more fill the port's FIFO. Once the port opens,
  // the read on it goes first, and then the port alternates: the entry that comes first round robin after the one
  // chosen last, a read, the other entry, and the remaining reads.
  task automatic home_order_case(input int set);
    bit [45:0] a = line_at(set, 0);
    bit [45:0] b = line_at(set + 1, 0);
    int entry_a;
    int entry_b;
    int first;
    int span;
    int accepted;
    longint start;
    longint opened;
    int order [$];

    send(3, RD_UNIQUE, 3, a);
    send(0, RD_UNIQUE, 4, b);
    settle_traffic();
    bench.clusters.store(3, a);
    bench.clusters.store(4, b);
    bench.hold_acks = 1;
    start = bench.cyc;
    send(1, RD_UNIQUE, 5, a);
    send(2, RD_UNIQUE, 6, b);
    wait_entry(a, 0, 0, entry_a);
    wait_entry(b, 0, 0, entry_b);
    bench.home_stall = 1;
    accepted = bench.accepted_total;
    for (int i = 0; i < 4 + FIFO_DEPTH + 1; i++) send(3, RD_SHARED, 3 + 4 * (i % 4), line_at(set + 2 + i, 0));
    wait_cycles(60);
    if (bench.accepted_total - accepted != 4 + FIFO_DEPTH)
      bench.fail($sformatf("%0d reads accepted while the home port was held low, expected %0d",
                           bench.accepted_total - accepted, 4 + FIFO_DEPTH));
    bench.hold_acks = 0;
    wait_cycles(40);
    if (bench.find_response(entry_a, ACK_DIRTY, start) != bench.find_response(entry_b, ACK_DIRTY, start))
      bench.fail("the two ACK_DIRTY responses were not taken in one cycle");
    span = EVICT_BASE + EVICT_ENTRIES;
    first = (entry_a - bench.last_chosen - 1 + span) % span < (entry_b - bench.last_chosen - 1 + span) % span ?
            entry_a : entry_b;
    opened = bench.cyc;
    bench.home_stall = 0;
    settle_traffic();
    foreach (bench.home_log[i]) if (bench.home_log[i].cycle > opened) order.push_back(i);
    if (order.size() != 4 + FIFO_DEPTH + 2)
      bench.fail($sformatf("%0d home requests after the port opened, expected %0d", order.size(), 4 + FIFO_DEPTH + 2));
    else if (!bench.home_log[order[0]].from_entry || bench.home_log[order[1]].from_entry ||
             !bench.home_log[order[2]].from_entry || bench.home_log[order[3]].from_entry ||
             int'(bench.home_log[order[0]].data[51:46]) != first ||
             int'(bench.home_log[order[2]].data[51:46]) != (first == entry_a ? entry_b : entry_a))
      bench.fail($sformatf("home requests after the port opened: %016h %016h %016h %016h, expected entry %0d, a read, entry %0d and a read",
                           bench.home_log[order[0]].data, bench.home_log[order[1]].data, bench.home_log[order[2]].data,
                           bench.home_log[order[3]].data, first, first == entry_a ? entry_b : entry_a));
  endtask

  // ACKNOWLEDGEMENTS THAT NAME OTHER CLUSTERS

  // Removes the bench's own answers to an entry, so that a case can send its own
  function automatic void drop_answers(int entry);
    for (int ch = 0; ch < 2; ch++) begin
      for (int i = bench.responses[ch].size() - 1; i >= 0; i--)
        if (int'(bench.responses[ch][i].data[5:0]) == entry) bench.responses[ch].delete(i);
    end
  endfunction

  // An ACK naming only cluster 9, which is not pending, comes before the ACK_NO_DATA of both snooped clusters. It
  // counts, so the entry frees without a home read.
  task automatic stray_ack_case(input int set);
    bit [45:0] l = line_at(set, 0);
    longint start;
    int entry;

    send(3, RD_SHARED, 3, l);
    settle_traffic();
    send(0, RD_SHARED, 4, l);
    settle_traffic();
    bench.clusters.drop(3, l);
    bench.clusters.drop(4, l);
    bench.hold_acks = 1;
    start = bench.cyc;
    send(1, RD_UNIQUE, 5, l);
    wait_entry(l, 0, 0, entry);
    @(negedge clk);
    drop_answers(entry);
    bench.push_response(0, ACK, entry, 16'h0200, bench.cyc);
    bench.push_response(1, ACK_NO_DATA, entry, 16'h0008, bench.cyc + 4);
    bench.push_response(0, ACK_NO_DATA, entry, 16'h0010, bench.cyc + 6);
    bench.hold_acks = 0;
    wait_line(l);
    if (bench.find_response(entry, ACK, start) > bench.find_response(entry, ACK_NO_DATA, start))
      bench.fail($sformatf("the ACK to entry %0d was not taken before the ACK_NO_DATA", entry));
    if (bench.find_home(l, READ_UNIQUE, start) >= 0)
      bench.fail($sformatf("home read of line %012h after an ACK that named a cluster that was not pending", l));
    settle_traffic();
  endtask

  // An ACK_DIRTY names the owner, cluster 3, and cluster 9, which is not pending. The write-back names the lower.
  task automatic dirty_pair_case(input int set);
    bit [45:0] l = line_at(set, 0);
    longint start;
    int entry;
    int i;

    send(3, RD_UNIQUE, 3, l);
    settle_traffic();
    bench.clusters.store(3, l);
    bench.hold_acks = 1;
    start = bench.cyc;
    send(3, RD_SHARED, 7, l);
    wait_entry(l, 0, 0, entry);
    @(negedge clk);
    drop_answers(entry);
    bench.push_response(1, ACK_DIRTY, entry, 16'h0208, bench.cyc);
    bench.hold_acks = 0;
    wait_line(l);
    i = bench.find_home(l, WRITE_BACK, start);
    if (i < 0 || !bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
        bench.home_log[i].data[57:54] != 3)
      bench.fail($sformatf("no write-back of line %012h from entry %0d naming cluster 3, the lower of the ACK_DIRTY", l,
                           entry));
    settle_traffic();
  endtask

  // SECOND DIRTY ACKNOWLEDGEMENTS

  // Responses of one case, in the order pushed: channel, type, mask and cycle from the first. A stale one names a
  // free tracker entry instead of the case's entry (STALE_FREE), or the case's entry once it waits for its
  // completion (STALE_PHASE).
  int plan_channel [$];
  bit [1:0] plan_kind [$];
  bit [15:0] plan_mask [$];
  int plan_offset [$];
  int plan_stale [$];
  bit plan_read;                           // the tracker entry reads for its requester instead
  bit plan_empty_done;                     // the completion comes with an empty mask

  localparam int STALE_FREE = 1;
  localparam int STALE_PHASE = 2;
  localparam int DIRTY_FORMS = 11;
  localparam int EMPTY_FORMS = 17;
  localparam int NAMED_FORMS = 2 * CLUSTERS;
  localparam int DIRTY_CASES = 2 * (DIRTY_FORMS + EMPTY_FORMS) + NAMED_FORMS;

  function automatic void plan_add(int channel, bit [1:0] kind, bit [15:0] mask, int offset, int stale = 0);
    plan_channel.push_back(channel);
    plan_kind.push_back(kind);
    plan_mask.push_back(mask);
    plan_offset.push_back(offset);
    plan_stale.push_back(stale);
  endfunction

  // Each form with its holders, responses, the PROTO_ERR count and PROTO_ERR_INFO it leaves, and the cluster that
  // the write-back names (-1 for no write-back)
  function automatic string dirty_plan(input int form, output bit [15:0] holders, output int errors,
                                       output bit [1:0] kind, output bit stale_logged, output int cluster);
    plan_channel.delete();
    plan_kind.delete();
    plan_mask.delete();
    plan_offset.delete();
    plan_stale.delete();
    plan_read = 0;
    plan_empty_done = 0;
    holders = 16'h0018;
    errors = 1;
    kind = 2'd3;
    stale_logged = 0;
    cluster = 3;
    case (form)
      0: begin
        holders = 16'h0008;
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        errors = 0;
        kind = 2'd0;
        return "one ACK_DIRTY";
      end
      1: begin
        plan_add(0, ACK_DIRTY, 16'h0018, 0);
        return "one response naming two clusters";
      end
      2: begin
        holders = 16'h0030;
        plan_add(1, ACK_DIRTY, 16'h0230, 0);
        cluster = 4;
        return "one response naming three clusters";
      end
      3: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK_DIRTY, 16'h0008, 1);
        plan_add(0, ACK, 16'h0010, 4);
        return "the same cluster in the next cycle";
      end
      4: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(0, ACK_DIRTY, 16'h0010, 3);
        cluster = 4;
        return "another cluster in a later cycle";
      end
      5: begin
        holders = 16'h0038;
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK_DIRTY, 16'h0020, 3);
        plan_add(0, ACK_DIRTY, 16'h0010, 6);
        errors = 2;
        cluster = 4;
        return "three responses in three cycles";
      end
      6: begin
        plan_add(0, ACK_DIRTY, 16'h0010, 0);
        plan_add(1, ACK_DIRTY, 16'h0008, 0);
        cluster = 4;
        return "both channels in one cycle";
      end
      7: begin
        holders = 16'h0008;
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK_DIRTY, 16'h0008, 0);
        return "both channels in one cycle, channel 0 ending the acknowledgements";
      end
      8: begin
        holders = 16'h0038;
        plan_add(0, ACK_DIRTY, 16'h0020, 0);
        plan_add(0, ACK_DIRTY, 16'h0010, 3);
        plan_add(1, ACK_DIRTY, 16'h0008, 3);
        errors = 2;
        cluster = 4;
        return "both channels in a cycle after an earlier one";
      end
      9: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(0, ACK, 16'h0002, 3, STALE_FREE);
        plan_add(1, ACK_DIRTY, 16'h0010, 3);
        errors = 2;
        kind = 2'd2;
        stale_logged = 1;
        cluster = 4;
        return "a stale response on channel 0 in the same cycle";
      end
      10: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(0, ACK_DIRTY, 16'h0010, 3);
        plan_add(1, HOME_DONE, 16'h0000, 3, STALE_FREE);
        errors = 2;
        kind = 2'd2;
        stale_logged = 1;
        cluster = 4;
        return "a stale response on channel 1 in the same cycle";
      end

      // An ACK_DIRTY that names no cluster is counted, and otherwise acts as an ACK with an empty mask. The first
      // form, to an eviction entry, is cluster 5's clean victim.
      11: begin
        holders = 16'h0020;
        plan_add(0, ACK_DIRTY, 16'h0000, 0);
        plan_add(0, ACK, 16'h0020, 3);
        cluster = -1;
        return "an empty ACK_DIRTY, then ACK";
      end
      12: begin
        plan_add(1, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK_NO_DATA, 16'h0018, 3);
        cluster = -1;
        return "an empty ACK_DIRTY on channel 1, then ACK_NO_DATA";
      end
      13: begin
        plan_add(0, ACK, 16'h0018, 0);
        plan_add(1, ACK_DIRTY, 16'h0000, 0);
        cluster = -1;
        return "an empty ACK_DIRTY on channel 1 beside the last ACK";
      end
      14: begin
        plan_add(0, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK_DIRTY, 16'h0008, 0);
        plan_add(0, ACK, 16'h0010, 3);
        return "an empty ACK_DIRTY on channel 0 beside one naming cluster 3 on channel 1";
      end
      15: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK, 16'h0010, 3);
        return "an ACK_DIRTY naming cluster 3 on channel 0 beside an empty one on channel 1";
      end
      16: begin
        plan_add(0, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK_DIRTY, 16'h0000, 0);
        plan_add(0, ACK, 16'h0018, 3);
        errors = 2;
        cluster = -1;
        return "empty ACK_DIRTY responses on both channels in one cycle";
      end
      17: begin
        plan_add(0, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK_DIRTY, 16'h0008, 3);
        plan_add(0, ACK, 16'h0010, 6);
        return "an empty ACK_DIRTY before one naming cluster 3";
      end
      18: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK_DIRTY, 16'h0000, 3);
        plan_add(0, ACK, 16'h0010, 6);
        return "an empty ACK_DIRTY after one naming cluster 3";
      end
      19: begin
        plan_add(1, ACK_DIRTY, 16'h0008, 0);
        plan_add(0, ACK_DIRTY, 16'h0000, 3);
        plan_add(1, ACK_DIRTY, 16'h0010, 3);
        errors = 2;
        cluster = 4;
        return "an empty ACK_DIRTY beside a second one, both after one naming cluster 3";
      end
      20: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK_DIRTY, 16'h0000, 0, STALE_FREE);
        plan_add(0, ACK, 16'h0010, 3);
        errors = 1;
        kind = 2'd2;
        stale_logged = 1;
        return "a stale empty ACK_DIRTY on channel 1 beside one naming cluster 3";
      end
      21: begin
        plan_add(0, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK, 16'h0002, 0, STALE_FREE);
        plan_add(0, ACK, 16'h0018, 3);
        errors = 2;
        kind = 2'd2;
        stale_logged = 1;
        cluster = -1;
        return "an empty ACK_DIRTY on channel 0 beside a stale response on channel 1";
      end
      22: begin
        plan_add(0, ACK_DIRTY, 16'h0000, 0, STALE_FREE);
        plan_add(1, ACK_DIRTY, 16'h0000, 0);
        plan_add(1, ACK, 16'h0018, 3);
        errors = 2;
        kind = 2'd2;
        stale_logged = 1;
        cluster = -1;
        return "a stale empty ACK_DIRTY on channel 0 beside an empty one on channel 1";
      end
      23: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK, 16'h0010, 0);
        plan_add(0, ACK_DIRTY, 16'h0000, 4, STALE_PHASE);
        kind = 2'd2;
        return "an empty ACK_DIRTY to the entry while it waits for its write-back";
      end

      // ACK, ACK_NO_DATA and HOME_DONE with an empty mask are not counted
      24: begin
        plan_add(0, ACK, 16'h0000, 0);
        plan_add(1, ACK, 16'h0018, 3);
        errors = 0;
        kind = 2'd0;
        cluster = -1;
        return "an empty ACK, then ACK";
      end
      25: begin
        plan_add(1, ACK_NO_DATA, 16'h0000, 0);
        plan_add(0, ACK_NO_DATA, 16'h0018, 3);
        errors = 0;
        kind = 2'd0;
        cluster = -1;
        plan_read = 1;
        return "an empty ACK_NO_DATA, then ACK_NO_DATA";
      end
      26: begin
        plan_add(0, ACK, 16'h0000, 0);
        plan_add(0, ACK_NO_DATA, 16'h0018, 3);
        errors = 0;
        kind = 2'd0;
        cluster = -1;
        return "an empty ACK, then ACK_NO_DATA";
      end
      27: begin
        plan_add(0, ACK_DIRTY, 16'h0008, 0);
        plan_add(1, ACK, 16'h0010, 0);
        errors = 0;
        kind = 2'd0;
        plan_empty_done = 1;
        return "a completion with an empty mask";
      end

      // One ACK_DIRTY naming each cluster on each channel, which the zero detect must pass. Cluster 3, the holder,
      // answers ACK on the other channel in the same cycle.
      default: begin
        int named = (form - DIRTY_FORMS - EMPTY_FORMS) % CLUSTERS;
        int channel = (form - DIRTY_FORMS - EMPTY_FORMS) / CLUSTERS;
        holders = 16'h0008;
        plan_add(channel, ACK_DIRTY, 16'd1 << named, 0);
        if (named != 3) plan_add(1 - channel, ACK, 16'h0008, 0);
        errors = 0;
        kind = 2'd0;
        cluster = named;
        return $sformatf("one ACK_DIRTY naming cluster %0d on channel %0d", named, channel);
      end
    endcase
  endfunction

  // Case k: the forms that name clusters at sets 730 on, and those with empty masks at sets 940 on, each to a
  // tracker and to an eviction entry, then the named clusters to tracker entries at sets 200 on
  function automatic void dirty_case_of(input int k, output int set, output bit evict, output int form);
    int n;
    if (k < 2 * DIRTY_FORMS) begin
      set = 730 + 3 * k;
      evict = k % 2;
      form = k / 2;
    end else if (k < 2 * (DIRTY_FORMS + EMPTY_FORMS)) begin
      n = k - 2 * DIRTY_FORMS;
      set = 940 + 2 * n;
      evict = n % 2;
      form = DIRTY_FORMS + n / 2;
    end else begin
      n = k - 2 * (DIRTY_FORMS + EMPTY_FORMS);
      set = 200 + 2 * n;
      evict = 0;
      form = DIRTY_FORMS + EMPTY_FORMS + n;
    end
  endfunction

  // Clears the mask of the bench's own completion of an entry once it is queued, well before it is due
  task automatic empty_completion(input int entry);
    for (int k = 0; k < 400; k++) begin
      for (int ch = 0; ch < 2; ch++) begin
        foreach (bench.responses[ch][i]) begin
          response_t r = bench.responses[ch][i];
          if (r.data[23:22] == HOME_DONE && int'(r.data[5:0]) == entry) begin
            r.data[21:6] = '0;
            bench.responses[ch][i] = r;
            return;
          end
        end
      end
      wait_cycles(1);
    end
    bench.fail($sformatf("no completion of entry %0d was queued", entry));
  endtask

  // The holders of line L get a snoop (SNP_SHARED from cluster 7) or a back-invalidate (from cluster 11's miss in
  // L's full set), and the case's responses replace the bench's own answers. Clusters that claim modified data
  // without holding the line keep memory's version, so that the data check follows the write-back. Cluster 6's
  // RD_UNIQUE of L is parked on the entry before the responses come, and cluster 13 reads another line meanwhile.
  task automatic second_dirty_case(input int set, input bit evict, input int form);
    bit [45:0] l = line_at(set, 0);
    bit [45:0] miss = line_at(set, 4);
    bit [15:0] holders;
    int want_errors;
    bit [1:0] want_kind;
    bit stale_logged;
    int want_cluster;
    string name = dirty_plan(form, holders, want_errors, want_kind, stale_logged, want_cluster);
    string what = $sformatf("%s to %s entry", name, evict ? "an eviction" : "a tracker");
    int stale_entry = bench.model.tracker_entries - 1;
    int log_first = bench.response_log.size();
    longint taken [$];
    int used [$];
    longint start;
    longint base;
    longint done;
    longint last_ack = 0;
    longint free_edge;
    bit [31:0] data;
    bit [1:0] response;
    int entry;
    int count;
    int i;
    int j;

    // Holders, and for a back-invalidate three more lines that leave L the victim
    for (int c = 0; c < CLUSTERS; c++) begin
      if (holders[c]) begin
        send(c % 4, RD_SHARED, c, l);
        settle_traffic();
      end
    end
    if (evict) begin
      for (int w = 1; w < 4; w++) send(w - 1, RD_SHARED, 7 + w, line_at(set, w));
      settle_traffic();
    end
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
    reg_write(REG_PROTO_ERR, 32'h0);

    // The entry, its own answers dropped
    start = bench.cyc;
    if (evict) begin
      bench.hold_back_inv_acks = 1;
      send(3, RD_SHARED, 11, miss);
      wait_entry(l, 1, 0, entry);
      for (int k = 0; k < 200 && bench.entry_of(miss, 0) >= 0; k++) wait_cycles(1);
    end else begin
      bench.hold_acks = 1;
      send(3, RD_SHARED, 7, l);
      wait_entry(l, 0, 0, entry);
    end
    @(negedge clk);
    drop_answers(entry);
    foreach (plan_mask[k]) begin
      if (plan_kind[k] != ACK_DIRTY) continue;
      for (int c = 0; c < CLUSTERS; c++)
        if (plan_mask[k][c] && !bench.clusters.holds[c].exists(l)) bench.clusters.kept[c][l] = bench.clusters.memory_version(l);
    end
    base = bench.cyc + 12;
    foreach (plan_kind[k])
      bench.push_response(plan_channel[k], plan_kind[k], plan_stale[k] == STALE_FREE ? stale_entry : entry,
                          plan_mask[k], base + plan_offset[k]);
    bench.hold_acks = 0;
    bench.hold_back_inv_acks = 0;
    send(2, RD_UNIQUE, 6, l);
    send(1, RD_SHARED, 13, line_at(set + 1, 0));
    if (plan_empty_done) empty_completion(entry);
    settle_traffic();
    foreach (bench.clusters.kept[c]) bench.clusters.kept[c].delete(l);

    // The responses went in the cycles planned
    foreach (plan_kind[k]) begin
      bit [23:0] sent = {plan_kind[k], plan_mask[k], 6'(plan_stale[k] == STALE_FREE ? stale_entry : entry)};
      longint seen = NEVER;
      for (int n = log_first; n < bench.response_log.size() && seen == NEVER; n++) begin
        if (bench.response_log[n].data == sent && !(n inside {used})) begin
          seen = bench.response_log[n].taken;
          used.push_back(n);
        end
      end
      taken.push_back(seen);
      if (seen == NEVER || seen - taken[0] != plan_offset[k] - plan_offset[0])
        bench.fail($sformatf("%s: response %0d taken at edge %0d, not %0d cycles after the first", what, k, seen,
                             plan_offset[k] - plan_offset[0]));
      if (plan_stale[k] == 0 && plan_kind[k] != HOME_DONE && seen != NEVER && seen > last_ack) last_ack = seen;
    end

    // The entry's own home request: one write-back naming the cluster that the form gives, the requester's read, or
    // none. Without one the entry frees two edges after its last acknowledgement, else two after its completion.
    count = 0;
    foreach (bench.home_log[n]) if (bench.home_log[n].cycle >= start && bench.home_log[n].data[45:0] == l &&
                                    (bench.home_log[n].data[53:52] == WRITE_BACK || bench.home_log[n].from_entry))
      count++;
    i = -1;
    if (want_cluster >= 0) begin
      i = bench.find_home(l, WRITE_BACK, start);
      if (count != 1 || i < 0) begin
        bench.fail($sformatf("%s: %0d write-backs or entry requests of line %012h, expected one write-back", what,
                             count, l));
        return;
      end
      if (!bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
          int'(bench.home_log[i].data[57:54]) != want_cluster || bench.home_log[i].data[61:58] != 0)
        bench.fail($sformatf("%s: write-back %016h, expected one from entry %0d naming cluster %0d", what,
                             bench.home_log[i].data, entry, want_cluster));
    end else if (plan_read && !evict) begin
      i = bench.find_home(l, READ_SHARED, start);
      if (count != 1 || i < 0 || !bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
          bench.home_log[i].data[57:54] != 7) begin
        bench.fail($sformatf("%s: %0d write-backs or entry requests of line %012h, expected entry %0d's read for cluster 7",
                             what, count, l, entry));
        return;
      end
    end else if (count != 0) begin
      bench.fail($sformatf("%s: %0d write-backs or entry requests of line %012h, expected none", what, count, l));
      return;
    end
    if (i >= 0) begin
      if (bench.home_log[i].cycle < last_ack + 3)
        bench.fail($sformatf("%s: entry request in cycle %0d, before the last acknowledgement at edge %0d was applied",
                             what, bench.home_log[i].cycle, last_ack));
      done = bench.find_response(entry, HOME_DONE, bench.home_log[i].cycle);
      if (done == NEVER) bench.fail($sformatf("%s: no completion of entry %0d", what, entry));
      free_edge = done + 2;
    end else free_edge = last_ack + 2;

    // Cluster 6's RD_UNIQUE, parked on the entry, serializes in the cycle in which the entry frees or at most four
    // after it, and leaves two cycles after it serializes
    j = evict ? bench.find_home(l, READ_UNIQUE, start) : bench.find_ord(l, SNP_INV, start);
    if (j < 0) begin
      bench.fail($sformatf("%s: cluster 6's RD_UNIQUE of line %012h sent nothing", what, l));
    end else begin
      longint sent_cycle = evict ? bench.home_log[j].cycle : bench.ord_log[j].cycle;
      if (sent_cycle < free_edge + 2 || sent_cycle > free_edge + 6)
        bench.fail($sformatf("%s: cluster 6's RD_UNIQUE left in cycle %0d, expected %0d to %0d as entry %0d frees at edge %0d",
                             what, sent_cycle, free_edge + 2, free_edge + 6, entry, free_edge));
      if (!evict && bench.ord_log[j].data[87:72] != (holders | 16'h0080))
        bench.fail($sformatf("%s: SNP_INV %022h, expected clusters %04h", what, bench.ord_log[j].data,
                             holders | 16'h0080));
    end
    if (bench.find_home(line_at(set + 1, 0), READ_SHARED, start) < 0)
      bench.fail($sformatf("%s: no home read of another line meanwhile", what));

    // Counted once per response, and logged with the entry, or with the stale response that ranks above it
    axi_read(REG_PROTO_ERR, data, response);
    if (data != 32'(want_errors))
      bench.fail($sformatf("%s: PROTO_ERR reads %0d, expected %0d", what, data, want_errors));
    axi_read(REG_PROTO_ERR_INFO, data, response);
    if (want_errors == 0 && data != 0)
      bench.fail($sformatf("%s: PROTO_ERR_INFO reads %08h with no error", what, data));
    if (want_errors != 0 && (!data[31] || data[17:16] != want_kind ||
                             int'(data[13:8]) != (stale_logged ? stale_entry : entry)))
      bench.fail($sformatf("%s: PROTO_ERR_INFO reads %08h, expected kind %0d and entry %0d", what, data, want_kind,
                           stale_logged ? stale_entry : entry));
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  // Second dirty acknowledgements to two entries in one cycle, the higher entry on channel 0: both count, and the log
  // keeps channel 0's. The lines are assigned one by one, because the two-state simulator leaves the second element of
  // an initializer of two function results zero.
  task automatic dirty_two_entries_case(input int set);
    bit [45:0] lines [2];
    int entries [2];
    bit [31:0] data;
    bit [1:0] response;
    longint start = bench.cyc;
    lines[0] = line_at(set, 0);
    lines[1] = line_at(set + 1, 0);
    foreach (lines[n]) begin
      send(3, RD_SHARED, 3, lines[n]);
      send(0, RD_SHARED, 4, lines[n]);
    end
    settle_traffic();
    reg_write(REG_PROTO_ERR, 32'h0);
    bench.hold_acks = 1;
    foreach (lines[n]) begin
      send(3, RD_SHARED, 7, lines[n]);
      wait_entry(lines[n], 0, 0, entries[n]);
    end
    @(negedge clk);
    foreach (entries[n]) drop_answers(entries[n]);
    bench.push_response(0, ACK_DIRTY, entries[1], 16'h0018, bench.cyc + 2);
    bench.push_response(1, ACK_DIRTY, entries[0], 16'h0018, bench.cyc + 2);
    bench.hold_acks = 0;
    settle_traffic();
    if (bench.find_response(entries[0], ACK_DIRTY, start) != bench.find_response(entries[1], ACK_DIRTY, start))
      bench.fail("the two ACK_DIRTY responses were not taken in one cycle");
    axi_read(REG_PROTO_ERR, data, response);
    if (data != 2) bench.fail($sformatf("second dirty acknowledgements to two entries: PROTO_ERR reads %0d, expected 2", data));
    axi_read(REG_PROTO_ERR_INFO, data, response);
    if (data != {1'b1, 13'd0, 2'd3, 2'd0, 6'(entries[1]), 8'd0})
      bench.fail($sformatf("second dirty acknowledgements to two entries: PROTO_ERR_INFO reads %08h, expected channel 0's entry %0d",
                           data, entries[1]));
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  // Two entries in one cycle, the higher on channel 0, where at least one response is an ACK_DIRTY that names no
  // cluster: both count, and the log keeps channel 0's. An entry whose only ACK_DIRTY was empty gets ACK from both
  // holders later, on channel 1 four cycles after channel 0 so that the two entries never free together, and sends
  // no write-back. An RD_UNIQUE of each line, from clusters 6 and 9, is parked on its entry.
  task automatic empty_two_entries_case(input int set, input int form);
    bit [45:0] lines [2];
    bit [15:0] masks [2];                  // channel 0's, to the higher entry, and channel 1's
    int entries [2];
    int ordered [2];
    string what;
    bit [31:0] data;
    bit [1:0] response;
    longint start = bench.cyc;
    longint base;
    case (form)
      0: masks = '{16'h0000, 16'h0000};
      1: masks = '{16'h0018, 16'h0000};
      default: masks = '{16'h0000, 16'h0018};
    endcase
    what = $sformatf("ACK_DIRTY %04h on channel 0 and %04h on channel 1 to two entries", masks[0], masks[1]);
    lines[0] = line_at(set, 0);
    lines[1] = line_at(set + 1, 0);
    foreach (lines[n]) begin
      send(3, RD_SHARED, 3, lines[n]);
      send(0, RD_SHARED, 4, lines[n]);
    end
    settle_traffic();
    reg_write(REG_PROTO_ERR, 32'h0);
    bench.hold_acks = 1;
    foreach (lines[n]) begin
      send(3, RD_SHARED, 7, lines[n]);
      wait_entry(lines[n], 0, 0, entries[n]);
    end
    @(negedge clk);
    ordered[0] = (entries[0] > entries[1]) ? entries[0] : entries[1];
    ordered[1] = (entries[0] > entries[1]) ? entries[1] : entries[0];
    foreach (entries[n]) drop_answers(entries[n]);
    base = bench.cyc + 12;
    for (int ch = 0; ch < 2; ch++) begin
      bench.push_response(ch, ACK_DIRTY, ordered[ch], masks[ch], base);
      if (masks[ch] == 0) bench.push_response(ch, ACK, ordered[ch], 16'h0018, base + 3 + 4 * ch);
    end
    bench.hold_acks = 0;
    send(2, RD_UNIQUE, 6, lines[0]);
    send(1, RD_UNIQUE, 9, lines[1]);
    settle_traffic();
    if (bench.find_response(ordered[0], ACK_DIRTY, start) != bench.find_response(ordered[1], ACK_DIRTY, start))
      bench.fail($sformatf("%s: the two were not taken in one cycle", what));
    axi_read(REG_PROTO_ERR, data, response);
    if (data != 2) bench.fail($sformatf("%s: PROTO_ERR reads %0d, expected 2", what, data));
    axi_read(REG_PROTO_ERR_INFO, data, response);
    if (data != {1'b1, 13'd0, 2'd3, 2'd0, 6'(ordered[0]), 8'd0})
      bench.fail($sformatf("%s: PROTO_ERR_INFO reads %08h, expected channel 0's entry %0d", what, data, ordered[0]));

    // Each entry frees two edges after its last acknowledgement, or after the completion of its write-back, and the
    // parked RD_UNIQUE of its line leaves two to six cycles after that
    for (int ch = 0; ch < 2; ch++) begin
      bit [45:0] l = lines[ordered[ch] == entries[0] ? 0 : 1];
      int k = bench.find_home(l, WRITE_BACK, start);
      int j = bench.find_ord(l, SNP_INV, start);
      longint free_edge = NEVER;
      if (masks[ch] == 0 && k >= 0)
        bench.fail($sformatf("%s: write-back %016h after an empty ACK_DIRTY", what, bench.home_log[k].data));
      if (masks[ch] != 0 && (k < 0 || bench.home_log[k].data[57:54] != 3 || int'(bench.home_log[k].data[51:46]) != ordered[ch]))
        bench.fail($sformatf("%s: no write-back of line %012h from entry %0d naming cluster 3", what, l, ordered[ch]));
      else if (masks[ch] != 0) free_edge = bench.find_response(ordered[ch], HOME_DONE, bench.home_log[k].cycle) + 2;
      else free_edge = bench.find_response(ordered[ch], ACK, base) + 2;
      if (j < 0 || free_edge >= NEVER || bench.ord_log[j].cycle < free_edge + 2 || bench.ord_log[j].cycle > free_edge + 6)
        bench.fail($sformatf("%s: the RD_UNIQUE parked on entry %0d left in cycle %0d, expected two to six cycles after edge %0d",
                             what, ordered[ch], j < 0 ? NEVER : bench.ord_log[j].cycle, free_edge));
    end
    reg_check(REG_PROTO_ERR);
    reg_check(REG_PROTO_ERR_INFO);
  endtask

  // An illegal opcode on port 1 and a response logged in a cycle that moves, one cycle per trial, from before the
  // opcode's to after it. The interface does not give the opcode's cycle, so a stale response finds it: the log
  // keeps the opcode up to the trial in which the response's cycle passes the opcode's. A second dirty
  // acknowledgement, one naming two clusters or none, is logged in the stale responses' cycle and ranks below the
  // opcode too, so it must pass at the same trial. The holders answer an empty one with ACK three cycles later.
  task automatic illegal_dirty_sweep();
    string names [3] = '{"stale", "second dirty", "empty ACK_DIRTY"};
    bit [15:0] masks [3] = '{16'h0002, 16'h0018, 16'h0000};
    int stale_entry = bench.model.tracker_entries - 1;
    int passed_at [3];
    for (int form = 0; form < 3; form++) begin
      passed_at[form] = -1;
      for (int d = 0; d < 13; d++) begin
        bit [45:0] l = line_at(860 + d, form / 2);
        longint trial_start = bench.cyc;
        bit [31:0] data;
        bit [1:0] response;
        int entry = stale_entry;
        if (form != 0) begin
          send(3, RD_SHARED, 3, l);
          settle_traffic();
          send(0, RD_SHARED, 4, l);
          settle_traffic();
          bench.hold_acks = 1;
          send(3, RD_SHARED, 7, l);
          wait_entry(l, 0, 0, entry);
        end
        reg_write(REG_PROTO_ERR, 32'h0);
        @(negedge clk);
        drop_answers(entry);
        send(1, 4'hF, 5, line_at(880, d));
        bench.push_response(0, form != 0 ? ACK_DIRTY : ACK, entry, masks[form], bench.cyc + 2 + d);
        if (form == 2) bench.push_response(0, ACK, entry, 16'h0018, bench.cyc + 5 + d);
        bench.hold_acks = 0;
        settle_traffic();
        if (form == 2 && (bench.find_home(l, WRITE_BACK, trial_start) >= 0 || bench.entry_of(l, 0) >= 0))
          bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: a write-back of line %012h, or its entry did not free",
                               names[form], d, l));
        axi_read(REG_PROTO_ERR, data, response);
        if (data != 2) bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: PROTO_ERR reads %0d, expected 2",
                                            names[form], d, data));
        reg_check(REG_PROTO_ERR);
        axi_read(REG_PROTO_ERR_INFO, data, response);
        if (data == 32'h8001_0001) begin
          if (passed_at[form] >= 0)
            bench.fail($sformatf("PROTO_ERR_INFO went back to the illegal opcode at trial %0d", d));
        end else if (data == {1'b1, 13'd0, form != 0 ? 2'd3 : 2'd2, 2'd0, 6'(entry), 8'd0}) begin
          if (passed_at[form] < 0) passed_at[form] = d;
        end else begin
          bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: PROTO_ERR_INFO reads %08h",
                               names[form], d, data));
        end
        reg_write(REG_PROTO_ERR, 32'h0);
      end
    end
    $display("responses logged after the illegal opcode from trial %0d (stale), %0d (second dirty) and %0d (empty ACK_DIRTY)",
             passed_at[0], passed_at[1], passed_at[2]);
    if (passed_at[0] <= 0 || passed_at[1] <= 0 || passed_at[2] <= 0)
      bench.fail($sformatf("the log never kept the illegal opcode, or never passed it: trials %0d, %0d and %0d",
                           passed_at[0], passed_at[1], passed_at[2]));
    for (int form = 1; form < 3; form++) begin
      if (passed_at[form] != passed_at[0])
        bench.fail($sformatf("the %s response passed the illegal opcode's log at trial %0d, a stale response at %0d",
                             names[form], passed_at[form], passed_at[0]));
    end
  endtask

  // RESPONSES AFTER THE ONE THAT FREES
  // A response finds its entry as the responses of earlier edges left it. So when the response that frees an entry
  // comes again one, two or three edges later, the second one is stale: counted once and logged with kind 2 and
  // the entry.

  localparam int AFTER_FREE_CASES = 24;
  localparam int AFTER_FREE_SET = 264;                 // one set per snoop or home read case, from here
  localparam int AFTER_FREE_FILLER_SET = 288;          // sets of the lines that hold the lower tracker entries
  localparam int AFTER_FREE_VICTIM_SET = 296;          // four lines of cluster 3, then one miss per case
  localparam int FREED_SNOOP = 0;
  localparam int FREED_EVICTION = 1;
  localparam int FREED_HOME = 2;

  // Case k: eight each for a snoop's, an eviction's and a home read's entry. Both responses on channel 0 and then
  // on channel 1 at gaps of one to three edges, then one edge apart from channel 0 to 1 and from 1 to 0. A snoop's
  // or home read's case takes a tracker entry above as many entries as its place among the eight, so that the log
  // shows entries 0 to 7.
  function automatic void after_free_of(input int k, output int form, output int first, output int second,
                                        output int gap);
    int j = k % 8;
    form = k / 8;
    first = (j < 6) ? j / 3 : j - 6;
    second = (j < 6) ? first : 1 - first;
    gap = (j < 6) ? j % 3 + 1 : 1;
  endfunction

  task automatic response_after_free_case(input int k);
    string names [3] = '{"an ACK to a snoop's", "an ACK to an eviction's", "a HOME_DONE to a home read's"};
    string gap_text [3] = '{"one edge", "two edges", "three edges"};
    bit [45:0] line = line_at(AFTER_FREE_SET + k, 0);
    bit [31:0] want_info;
    bit [31:0] count;
    bit [31:0] info;
    bit [1:0] count_response;
    bit [1:0] info_response;
    bit [1:0] kind;
    bit [15:0] mask;
    longint start;
    longint freed;
    longint again;
    string what;
    int entry = -1;
    int form;
    int first;
    int second;
    int gap;

    after_free_of(k, form, first, second, gap);
    reg_write(REG_PROTO_ERR, 32'h0);

    // Cluster 1 owns the snoop's line
    if (form == FREED_SNOOP) begin
      send(1, RD_SHARED, 1, line);
      settle_traffic();
    end

    // Reads by cluster 11, whose completions are held, take the lower tracker entries
    if (form != FREED_EVICTION) begin
      for (int d = 0; d < k % 8; d++) send(3, RD_SHARED, 11, line_at(AFTER_FREE_FILLER_SET + d, 0));
      wait_entries(k % 8);
      foreach (bench.model.entries[e]) if (bench.model.entries[e] != null) bench.hold_list[e] = 1;
    end

    // The entry, with the bench's own answer held
    case (form)
      FREED_SNOOP: begin
        bench.hold_acks = 1;
        send(2, RD_SHARED, 2, line);
        wait_entry(line, 0, 0, entry);
        kind = ACK;
        mask = 16'h0002;
      end
      FREED_EVICTION: begin
        bench.hold_back_inv_acks = 1;
        send(3, RD_SHARED, 3, line_at(AFTER_FREE_VICTIM_SET, 4 + k));
        for (int i = 0; i < 200 && entry < 0; i++) begin
          wait_cycles(1);
          for (int e = EVICT_BASE; e < EVICT_BASE + EVICT_ENTRIES; e++) if (bench.model.entries[e] != null) entry = e;
        end
        if (entry < 0 || bench.model.entries[entry].pending != 16'h0008) begin
          bench.fail($sformatf("miss in set %03h left no back-invalidate to cluster 3 alone", AFTER_FREE_VICTIM_SET));
          bench.hold_back_inv_acks = 0;
          settle_traffic();
          return;
        end
        kind = ACK;
        mask = 16'h0008;
      end
      FREED_HOME: begin
        bench.hold_home_done = 1;
        send(0, RD_SHARED, 4, line);
        wait_entry(line, 0, 0, entry);
        kind = HOME_DONE;
        mask = 16'h0000;
      end
    endcase
    what = $sformatf("%s entry %0d on channel %0d, %s after the one on channel %0d that freed it", names[form], entry,
                     second, gap_text[gap - 1], first);

    // The freeing response and the same one again
    @(negedge clk);
    start = bench.cyc;
    drop_answers(entry);
    bench.push_response(first, kind, entry, mask, bench.cyc + 2);
    bench.push_response(second, kind, entry, mask, bench.cyc + 2 + gap);
    bench.hold_acks = 0;
    bench.hold_back_inv_acks = 0;
    bench.hold_home_done = 0;
    wait_cycles(gap + 10);
    freed = bench.find_response(entry, kind, start);
    again = (freed == NEVER) ? NEVER : bench.find_response(entry, kind, freed + 1);
    if (freed == NEVER || again != freed + gap)
      bench.fail($sformatf("%s: responses taken at edges %0d and %0d", what, freed, again));

    // The model's prediction, then the design's registers
    want_info = {1'b1, 13'd0, 2'd2, 2'd0, 6'(entry), 8'd0};
    if (bench.model.proto_err != 1 || bench.model.proto_err_info != want_info)
      bench.fail($sformatf("%s: the model counts %0d errors and logs %08h, expected 1 and %08h", what,
                           bench.model.proto_err, bench.model.proto_err_info, want_info));
    axi_read(REG_PROTO_ERR, count, count_response);
    axi_read(REG_PROTO_ERR_INFO, info, info_response);
    if (count_response != 2'b00 || info_response != 2'b00 || count != 32'd1 || info != want_info)
      bench.fail($sformatf("%s: PROTO_ERR reads %08h and PROTO_ERR_INFO %08h, expected 00000001 and %08h", what,
                           count, info, want_info));
    bench.hold_list.delete();
    settle_traffic();
  endtask

  // MACRO WRITES

  task automatic ecc_log_check(input string what);
    bit [11:0] list [5] = '{REG_ECC_CORR, REG_ECC_CORR_INFO, REG_ECC_UNCORR, REG_ECC_UNCORR_INFO, REG_STATUS};
    bit [31:0] data;
    bit [1:0] response;
    foreach (list[i]) begin
      bit [31:0] want = bench.expected_register(list[i], 0);
      axi_read(list[i], data, response);
      if (response != 2'b00 || data != want)
        bench.fail($sformatf("%s: register %03h reads %08h, expected %08h", what, list[i], data, want));
    end
  endtask

  // The carrier, a DIRTY_EVICT, changes one way of one macro while the injection is armed for a way of the other.
  // The reader misses, takes a way of the carrier's macro and finds the flip, so only the scrub or the poisoning
  // writes the other macro. The probe, a new sharer, must find no error, since a way left unwritten is counted
  // again. With behind set the reader goes with the carrier, in either order, and the second of the two finds the
  // flip in the first one's write in stage W.
  task automatic macro_write_case(input int set, input int target, input bit [63:0] flip, input bit behind);
    int carrier = target >= 2 ? 0 : 2;
    bit [45:0] reader = line_at(set, 4);
    string what = $sformatf("set %03h, injection in way %0d while way %0d changes", set, target, carrier);

    reg_write(REG_ECC_CORR, 32'h0);
    reg_write(REG_ECC_UNCORR, 32'h0);
    for (int w = 0; w <= carrier; w++) begin
      send(w, RD_UNIQUE, 4 + w, line_at(set, w));
      settle_traffic();
    end
    inject(target, flip);
    send(carrier, DIRTY_EVICT, 4 + carrier, line_at(set, carrier));
    if (!behind) begin
      settle_traffic();
      ecc_log_check({what, ", after the carrier"});
    end
    send(1, RD_SHARED, 9, reader);
    settle_traffic();
    ecc_log_check({what, ", after the reader"});
    send(2, RD_SHARED, 10, reader);
    settle_traffic();
    ecc_log_check({what, ", after the probe"});
  endtask

  // ARBITRATION TURN

  int turn_set = 0;                        // sets of the turn cases, one per request

  // A miss to a set of its own in the given bank
  function automatic bit [45:0] turn_line(int bank);
    bit [45:0] line = line_at(4 * turn_set + bank, 24);
    turn_set++;
    return line;
  endfunction

  // Each request gets a bank other than that of the request granted four cycles before it, and a set of its own, so
  // that no head is ever skipped
  function automatic void turn_banks(input int offsets [$], output int banks [$]);
    banks.delete();
    foreach (offsets[i]) begin
      int bank = i % 4;
      for (int j = 0; j < i; j++) if (offsets[j] == offsets[i] - 4) bank = (banks[j] + 1) % 4;
      banks.push_back(bank);
    end
  endfunction

  // The home reads of the lines, listed in grant order, leave in the cycles of the offsets from the first one
  task automatic check_turns(input string what, input bit [45:0] lines [$], input int ports [$],
                             input int offsets [$], input longint start);
    string expected = "";
    string seen = "";
    longint base = 0;
    bit wrong = 0;
    foreach (lines[i]) begin
      int k = bench.find_home(lines[i], READ_SHARED, start);
      expected = {expected, $sformatf(" %0d@%0d", ports[i], offsets[i])};
      if (k < 0) begin
        wrong = 1;
        seen = {seen, $sformatf(" %0d@none", ports[i])};
        continue;
      end
      if (i == 0) base = bench.home_log[k].cycle;
      if (bench.home_log[k].cycle != base + offsets[i]) wrong = 1;
      seen = {seen, $sformatf(" %0d@%0d", ports[i], bench.home_log[k].cycle - base)};
    end
    if (wrong) bench.fail($sformatf("%s: home reads by port and cycle%s, expected%s", what, seen, expected));
  endtask

  // After a core reset the turn starts at port 0. Then a single request on port q moves the turn to the port after
  // it, and a burst of two requests per port that follows an idle gap starts there, because the turn moves only on
  // a grant.
  task automatic turn_case();
    int leads [8] = '{0, 1, 2, 3, 0, 2, 3, 1};
    int gaps [8] = '{1, 2, 3, 1, 3, 2, 3, 1};
    bit [45:0] lines [$];
    int ports [$];
    int offsets [$];
    int banks [$];
    longint start;

    bench.pct_idle = 0;
    core_reset(4);
    while (bench.in_reset) wait_cycles(1);
    while (!bench.network_drained()) wait_cycles(1);
    reg_check(REG_CTRL);
    turn_set = 0;

    // Two requests per port wait for CTRL and are granted from port 0 on
    for (int k = 0; k < 8; k++) begin
      ports.push_back(k % 4);
      offsets.push_back(k);
    end
    turn_banks(offsets, banks);
    foreach (ports[k]) lines.push_back(turn_line(banks[k]));
    start = bench.cyc;
    foreach (ports[k]) send(ports[k], RD_SHARED, k, lines[k]);
    reg_write(REG_CTRL, 32'hF);
    settle_traffic();
    check_turns("first requests after a core reset", lines, ports, offsets, start);

    // A single request, an idle gap of one to three cycles, and a burst
    foreach (leads[n]) begin
      int q = leads[n];
      lines.delete();
      ports.delete();
      offsets.delete();
      ports.push_back(q);
      offsets.push_back(0);
      for (int k = 0; k < 8; k++) begin
        ports.push_back((q + 1 + k) % 4);
        offsets.push_back(1 + gaps[n] + k);
      end
      turn_banks(offsets, banks);
      foreach (ports[k]) lines.push_back(turn_line(banks[k]));
      start = bench.cyc;
      @(negedge clk);
      send(q, RD_SHARED, 12 + q, lines[0]);
      repeat (1 + gaps[n]) @(negedge clk);
      for (int k = 1; k < 9; k++) send(ports[k], RD_SHARED, ports[k] + 4 * (k / 4), lines[k]);
      settle_traffic();
      check_turns($sformatf("burst %0d cycles after a request on port %0d", gaps[n], q), lines, ports, offsets, start);
    end
  endtask

  // A port parked on an entry whose completion is held takes no turn, so another port streams one request per cycle.
  // Once the entry frees, the parked request takes exactly one cycle of that stream and serializes within four
  // cycles of the free.
  task automatic parked_turn_case(input int parked, input int stream);
    bit [45:0] held = turn_line(3);
    bit [45:0] lines [$];
    int banks [$];
    longint cycles [$];
    longint read_cycle;
    longint start;
    longint done;
    int entry;
    int k;

    // The refill of cluster 14 waits for its own first read's entry
    send(parked, RD_SHARED, 12 + parked, held);
    wait_entry(held, 0, 0, entry);
    bench.hold_entry = entry;
    read_cycle = bench.home_log[bench.find_home(held, READ_SHARED, 0)].cycle;
    send(parked, RD_SHARED, 12 + parked, held);
    while (bench.cyc < read_cycle + 44) wait_cycles(1);

    // Twenty misses in banks 0 to 2, none in the bank of the request three or four grants before
    for (int j = 0; j < 20; j++) begin
      int bank = 0;
      while ((j >= 3 && bank == banks[j - 3]) || (j >= 4 && bank == banks[j - 4])) bank++;
      banks.push_back(bank);
      lines.push_back(turn_line(bank));
    end
    start = bench.cyc;
    @(negedge clk);
    foreach (lines[j]) send(stream, RD_SHARED, stream + 4 * (j % 3), lines[j]);
    wait_cycles(12);
    bench.hold_entry = -1;
    settle_traffic();

    done = bench.find_response(entry, HOME_DONE, start);
    if (done < read_cycle + 24 + 30)
      bench.fail($sformatf("completion of entry %0d taken at edge %0d, held less than 30 cycles", entry, done));
    k = bench.find_home(held, READ_SHARED, start);
    if (k < 0) begin
      bench.fail($sformatf("no refill of line %012h after entry %0d freed", held, entry));
      return;
    end
    if (bench.home_log[k].cycle - 2 < done + 2 || bench.home_log[k].cycle - 2 > done + 6)
      bench.fail($sformatf("parked refill serialized in cycle %0d, entry %0d free from cycle %0d",
                           bench.home_log[k].cycle - 2, entry, done + 2));
    foreach (lines[j]) begin
      int m = bench.find_home(lines[j], READ_SHARED, start);
      cycles.push_back(m < 0 ? NEVER : bench.home_log[m].cycle);
    end
    cycles.push_back(bench.home_log[k].cycle);
    cycles.sort();
    foreach (cycles[j]) begin
      if (cycles[j] != cycles[0] + j) begin
        bench.fail($sformatf("port %0d's stream and the parked refill left home reads with a gap before cycle %0d",
                             stream, cycles[j]));
        break;
      end
    end
    if (bench.home_log[k].cycle == cycles[0] || bench.home_log[k].cycle == cycles[$])
      bench.fail("the parked refill did not take a cycle inside the stream");
  endtask

  // Latest acceptance edge of a request of the line on the port, -1 when none is in its FIFO
  function automatic longint accepted_at(int port, bit [45:0] line);
    longint edge_taken = -1;
    foreach (bench.ports[port][i]) if (bench.ports[port][i].r.line == line) edge_taken = bench.ports[port][i].accept;
    return edge_taken;
  endfunction

  // Port 0's head H is granted in cycle a and its next request Y, of bank 1, spacing cycles later. Port 1 takes Z, a
  // miss of bank 1, into its empty FIFO at edge a + 5, when no other head waits. Blocked in S in cycle a + 4 by the
  // entry of an earlier snoop of its line, H cancels Y, so the bank rule has no request to keep Z out of cycle
  // a + 5, and Z leaves its home read in cycle a + 11 as without contention. Not blocked, H leaves Y in S in cycle
  // a + 5, and Z waits one cycle.
  task automatic cancelled_bank_case(input int index, input int spacing, input bit blocked);
    int base = 704 + 16 * index;
    bit [45:0] h = line_at(base, 0);
    bit [45:0] y = line_at(base + 5, 0);
    bit [45:0] z = line_at(base + 9, 0);
    string spacing_text [4] = '{"one cycle", "two cycles", "three cycles", "four cycles"};
    string block_text [2] = '{"not blocked", "blocked and Y cancelled"};
    string what = $sformatf("Y %s after H, H %s", spacing_text[spacing - 1], block_text[blocked]);
    longint start;
    longint a;
    int want;
    int entry;
    int k;

    // Cluster 5 owns H's line, and cluster 6's SNP_SHARED to it keeps its entry
    if (blocked) begin
      send(1, RD_SHARED, 5, h);
      settle_traffic();
      send(2, RD_SHARED, 6, h);
      wait_entry(h, 0, 0, entry);
      bench.hold_entry = entry;
    end

    start = bench.cyc;
    @(negedge clk);
    send(0, RD_SHARED, 4, h);
    repeat (spacing) @(negedge clk);
    send(0, RD_SHARED, 8, y);
    repeat (5 - spacing) @(negedge clk);
    send(1, RD_SHARED, 9, z);
    wait_cycles(3);
    a = accepted_at(0, h);
    if (a < 0 || accepted_at(0, y) != a + spacing || accepted_at(1, z) != a + 5)
      bench.fail($sformatf("%s: H, Y and Z accepted at edges %0d, %0d and %0d, expected %0d, %0d and %0d", what, a,
                           accepted_at(0, y), accepted_at(1, z), a, a + spacing, a + 5));
    wait_cycles(12);

    // Z's home read, and H's and Y's
    k = bench.find_home(z, READ_SHARED, start);
    want = (blocked || spacing != 1) ? 11 : 12;
    if (k < 0 || bench.home_log[k].cycle != a + want)
      bench.fail($sformatf("%s: port 1's miss accepted at edge a + 5 left its home read in cycle a + %0d, expected a + %0d",
                           what, k < 0 ? -1 : bench.home_log[k].cycle - a, want));
    if (blocked) begin
      if (bench.count_messages(h, a) != 0 || bench.count_messages(y, a) != 0)
        bench.fail($sformatf("%s: a message of H or Y while H's line was held", what));
      bench.hold_entry = -1;
    end else begin
      int h_read = bench.find_home(h, READ_SHARED, start);
      int y_read = bench.find_home(y, READ_SHARED, start);
      if (h_read < 0 || y_read < 0 || bench.home_log[h_read].cycle != a + 6 ||
          bench.home_log[y_read].cycle != a + 6 + spacing)
        bench.fail($sformatf("%s: home reads of H and Y not in cycles a + 6 and a + %0d", what, 6 + spacing));
    end
    settle_traffic();
    if (blocked && (bench.find_ord(h, SNP_SHARED, a) < 0 || bench.find_home(y, READ_SHARED, a) < 0))
      bench.fail($sformatf("%s: no snoop of H or no home read of Y once H's line was free", what));
  endtask

  // Each case task is called from one place, because the simulator copies a task into every place that calls it
  task automatic test_cases();
    int held_sets [6] = '{5, 21, 37, 66, 82, 98};
    int spacings [6] = '{2, 1, 3, 1, 2, 3};
    bit [3:0] pass_ops [3] = '{RD_SHARED, RD_UNIQUE, RD_UNIQUE};
    int macro_targets [5] = '{2, 3, 1, 3, 2};

    // The fourth flip sets an invalid way's state bits to the poisoned code and flips check bits 0 and 1, which
    // leaves syndrome 4 with even parity. The poisoning then rewrites the same data bits, so only the uncorrectable
    // error can make stage W write that macro.
    bit [63:0] macro_flips [5] = '{64'd1 << 17, 64'd1 << 41, 64'd1 << 60, 64'h0600_0030_0000_0000, 64'd1 << 33};
    bench.pct_store = 0;

    // R1: WAY_MASK 0x1 with the read two cycles behind in set 5 and at the spacings around it, then all ways
    for (int k = 0; k < 6; k++) held_way_case(held_sets[k], spacings[k], k >= 3);
    held_way_sweep();

    // R2 and R3, and SNP_SHARED of a modified owner
    for (int k = 0; k < 2; k++) dirty_victim_case(300 + 10 * k, k);
    for (int k = 0; k < 3; k++) clean_evict_pass_case(320 + 10 * k, pass_ops[k], k == 2);
    dirty_shared_case(350);

    // R4, answered from a modified and from a clean write-back buffer, and with the new owner's write-back first
    for (int k = 0; k < 3; k++) late_dirty_evict_case(360 + 10 * k, k != 1, k == 2);

    // P1: an eviction and a later read of one cluster, both on its own port, in CLEAN_EVICT and DIRTY_EVICT forms
    for (int k = 0; k < 2; k++) own_port_case(k);

    // P3: a CLEAN_EVICT and a DIRTY_EVICT that serialize after SNP_SHARED to a modified owner
    for (int k = 0; k < 2; k++) shared_then_evict_case(170 + 10 * k, k);

    home_order_case(400);

    // Acknowledgements that name clusters that are not pending
    stray_ack_case(440);
    dirty_pair_case(450);

    // Second dirty acknowledgements and empty masks, to a snoop's and to a back-invalidate's entry
    for (int k = 0; k < DIRTY_CASES; k++) begin
      int set;
      bit evict;
      int form;
      dirty_case_of(k, set, evict, form);
      second_dirty_case(set, evict, form);
    end
    dirty_two_entries_case(796);
    for (int k = 0; k < 3; k++) empty_two_entries_case(1010 + 2 * k, k);
    illegal_dirty_sweep();

    // The response that frees an entry, sent again one to three edges later
    for (int w = 0; w < WAYS; w++) send(3, RD_SHARED, 3, line_at(AFTER_FREE_VICTIM_SET, w));
    settle_traffic();
    for (int k = 0; k < AFTER_FREE_CASES; k++) response_after_free_case(k);

    // G3 and R6: an injection stored in the macro whose ways do not change, and a corrected or poisoned way written
    // back where nothing else in its macro changes, in each macro, the last with the reader right behind
    for (int k = 0; k < 5; k++) macro_write_case(901 + 5 * k, macro_targets[k], macro_flips[k], k == 4);

    // R5
    core_reset_case(500);

    // Arbitration turn, from a core reset, and a parked port's lost turn
    turn_case();
    for (int p = 0; p < 4; p++) parked_turn_case(p, (p + 1) % 4);

    // The bank rule behind a request cancelled by a block, at spacings of one to four, and behind one not cancelled
    for (int k = 0; k < 5; k++) cancelled_bank_case(k, k < 4 ? k + 1 : 1, k < 4);
  endtask

  // RANDOM MIX
  task automatic test_random(input bit own_sets);
    bench.shuffle_cluster_ports();
    mixed_traffic(own_sets, 64);
    if (own_sets) begin
      bench.pct_home_stall = 30;
      bench.ring_delay = 1 + bench.test_rng.below(6);
    end
    bench.generate_on = 1;
    for (int phase = 0; phase < 10; phase++) begin
      bench.split_responses = bench.test_rng.chance(30);
      bench.response_delay = bench.test_rng.range(4, 40);
      if (own_sets) bench.ring_stall = bench.test_rng.chance(30);
      wait_cycles(400);
      bench.ring_stall = 0;
    end
  endtask

  // SLOW HOME AGENT
  // The home agent takes one request in four cycles while entries want the port faster than that. The longest wait
  // of a serialization's home request and of each entry's own request are measured against their bounds, which for
  // a home agent that is ready once in every N cycles are 9 N + 2 cycles after the serialization and (2 T + 1) N + 3
  // after the last acknowledgement, with T tracker and eviction entries.
  task automatic test_slow_home();
    int period = 4;
    int entries = bench.model.tracker_entries + EVICT_ENTRIES;
    int worst_tracker = 0;
    int worst_evict = 0;
    int fair;
    string listing = "";

    // 64 migratory lines, each owned and modified by a cluster of port 3. Their tags are random, so that the
    // entries' write-backs carry every address bit both ways.
    for (int i = 0; i < 64; i++) begin
      bit [45:0] line = {36'(bench.test_rng.next()), 10'(256 + i)};
      bench.migratory.push_back(line);
      send(3, RD_UNIQUE, bench.port_cluster(3, i), line);
    end
    settle_traffic();

    // Warm-up at full speed fills every set of ports 0 to 2
    bench.slow_home_mix = 1;
    bench.generate_on = 1;
    wait_cycles(3000);

    bench.home_period = period;
    bench.queue_bound = 9 * period + 2;
    bench.entry_bound = (2 * entries + 1) * period + 3;
    bench.measure_home = 1;
    wait_cycles(8000);
    bench.generate_on = 0;
    settle_traffic();
    bench.home_period = 0;

    for (int e = 0; e < EVICT_BASE + EVICT_ENTRIES; e++) begin
      if (bench.entry_home_requests[e] == 0) continue;
      listing = {listing, $sformatf(" %0d:%0d", e, bench.worst_entry_wait[e])};
      if (e < EVICT_BASE && bench.worst_entry_wait[e] > worst_tracker) worst_tracker = bench.worst_entry_wait[e];
      if (e >= EVICT_BASE && bench.worst_entry_wait[e] > worst_evict) worst_evict = bench.worst_entry_wait[e];
    end
    fair = bench.waits_counted == 0 ? 0 : int'(bench.wait_sum / bench.waits_counted);
    $display("longest wait of each entry's own home request, entry:cycles%s", listing);
    $display("%0d home requests waited %0d cycles on average, %0d serializations with an exact cycle, longest %0d",
             bench.waits_counted, fair, bench.exact_queue_waits, bench.worst_exact_queue_wait);
    $display("FIGURE slow_home_queue_wait_cycles %0d", bench.worst_queue_wait);
    $display("FIGURE slow_home_read_wait_cycles %0d", bench.worst_read_wait);
    $display("FIGURE slow_home_tracker_wait_cycles %0d", worst_tracker);
    $display("FIGURE slow_home_evict_wait_cycles %0d", worst_evict);
    if (worst_tracker == 0 || worst_evict == 0 || bench.exact_queue_waits == 0)
      bench.fail("the slow home agent run measured no tracker entry, no eviction entry or no serialization placed exactly");
  endtask

  // DESIGN-REVIEW CASES

  // Misses that fill the enabled ways of a fresh set and one more that evicts
  task automatic mask_case(input int set, input bit [3:0] mask);
    reg_write(REG_WAY_MASK, {28'd0, mask});
    wait_cycles(8);
    for (int i = 0; i <= $countones(mask) + 2; i++) begin
      send(i % 4, RD_SHARED, i, line_at(set, i));
      settle_traffic();
    end
    for (int i = 0; i <= $countones(mask) + 2; i++) begin
      send((i + 1) % 4, RD_SHARED, 8 + (i + 1) % 4, line_at(set, i));
      settle_traffic();
    end
  endtask

  // Victims when a disabled way is valid and another is invalid
  task automatic mask_valid_case(input int set);
    for (int w = 0; w < 4; w++) begin
      send(w, RD_SHARED, w, line_at(set, w));
      settle_traffic();
    end
    send(0, DIRTY_EVICT, 0, line_at(set, 0));
    send(1, RD_SHARED, 5, line_at(set, 1));
    send(2, RD_SHARED, 6, line_at(set, 2));
    settle_traffic();
    reg_write(REG_WAY_MASK, 32'h6);
    wait_cycles(8);
    for (int i = 4; i < 8; i++) begin
      send(i % 4, RD_SHARED, 8 + i, line_at(set, i));
      settle_traffic();
    end
    reg_write(REG_WAY_MASK, 32'hF);
  endtask

  task automatic wait_entries(input int count);
    for (int i = 0; i < 200 && bench.in_use(0) < count; i++) wait_cycles(1);
    if (bench.in_use(0) < count) bench.fail($sformatf("expected %0d tracker entries in use", count));
  endtask

  task automatic test_review();
    // O1: same-set pairs accepted one to four cycles apart, miss and miss, eviction and read of the victim
    for (int spacing = 1; spacing <= 4; spacing++) begin
      int set = 600 + 16 * spacing;
      send(0, RD_SHARED, 4, line_at(set, 0));
      wait_cycles(spacing);
      send(1, RD_SHARED, 5, line_at(set, 1));
      settle_traffic();
      send(2, RD_SHARED, 6, line_at(set, 0));
      send(3, RD_SHARED, 7, line_at(set, 1));
      settle_traffic();
      set = set + 1;
      for (int w = 0; w < 4; w++) begin
        send(w, RD_SHARED, w, line_at(set, w));
        settle_traffic();
      end
      send(0, RD_UNIQUE, 8, line_at(set, 4));
      wait_cycles(spacing);
      send(1, RD_SHARED, 9, line_at(set, 0));
      settle_traffic();
      for (int i = 0; i < 5; i++) send(i % 4, RD_SHARED, 12 + i % 4, line_at(set, i));
      settle_traffic();
    end

    // O2: an entry frees and is taken again by one request on a line while another on that line is in flight
    for (int offset = -6; offset <= 6; offset++) begin
      bench.hold_home_done = 1;
      send(0, RD_SHARED, 4, line_at(700, offset + 6));
      wait_entries(1);
      wait_cycles(30);
      if (offset < 0) begin
        bench.hold_home_done = 0;
        wait_cycles(-offset);
      end
      send(1, RD_UNIQUE, 5, line_at(701, offset + 6));
      wait_cycles(1);
      send(2, RD_SHARED, 6, line_at(701, offset + 6));
      if (offset >= 0) begin
        wait_cycles(offset);
        bench.hold_home_done = 0;
      end
      settle_traffic();
    end

    // O3: a read of a shared line snoops its holders
    send(0, RD_SHARED, 4, line_at(710, 0));
    settle_traffic();
    send(1, RD_SHARED, 5, line_at(710, 0));
    settle_traffic();
    send(2, RD_SHARED, 6, line_at(710, 0));
    settle_traffic();

    // O4: a dirty eviction by the only holder frees its way for the next miss, and later victims have holders
    for (int w = 0; w < 4; w++) begin
      send(w, RD_UNIQUE, w, line_at(720, w));
      settle_traffic();
    end
    send(2, DIRTY_EVICT, 2, line_at(720, 2));
    settle_traffic();
    for (int i = 4; i < 9; i++) begin
      send(i % 4, RD_SHARED, i, line_at(720, i));
      settle_traffic();
    end

    // O6: every way of a set held by a fill, and a held way that NRU would choose
    bench.hold_home_done = 1;
    for (int w = 0; w < 4; w++) send(w, RD_SHARED, w, line_at(730, w));
    wait_entries(4);
    send(0, RD_SHARED, 8, line_at(730, 4));
    wait_cycles(100);
    if (bench.in_use(0) != 4) bench.fail("a miss took a way of a set whose ways were all held");
    bench.hold_home_done = 0;
    settle_traffic();
    for (int w = 0; w < 4; w++) begin
      send(w, RD_SHARED, w, line_at(731, w));
      settle_traffic();
    end
    bench.hold_acks = 1;
    send(0, RD_UNIQUE, 4, line_at(731, 0));
    wait_entries(1);
    send(1, RD_SHARED, 1, line_at(731, 1));
    send(2, RD_SHARED, 2, line_at(731, 2));
    wait_cycles(60);
    send(3, RD_SHARED, 7, line_at(731, 5));
    wait_cycles(60);
    bench.hold_acks = 0;
    settle_traffic();

    // A CLEAN_EVICT of a victim meets the miss that back-invalidates it, in either order
    for (int spacing = -3; spacing <= 3; spacing++) begin
      int set = 753 + spacing;
      for (int w = 0; w < 4; w++) begin
        send(w, RD_SHARED, w, line_at(set, w));
        settle_traffic();
      end
      if (spacing < 0) begin
        send(0, CLEAN_EVICT, 0, line_at(set, 0));
        wait_cycles(-spacing);
      end
      send(1, RD_SHARED, 9, line_at(set, 4));
      if (spacing >= 0) begin
        wait_cycles(spacing);
        send(0, CLEAN_EVICT, 0, line_at(set, 0));
      end
      settle_traffic();
    end

    // Both channels acknowledge one snoop in the same cycle
    bench.split_responses = 1;
    bench.split_spread = 0;
    send(0, RD_SHARED, 4, line_at(760, 0));
    settle_traffic();
    send(1, RD_SHARED, 5, line_at(760, 0));
    settle_traffic();
    send(2, RD_UNIQUE, 6, line_at(760, 0));
    settle_traffic();
    bench.split_responses = 0;
    bench.split_spread = 7;

    // L1: one active port blocks on an entry in the cycle that entry frees, and wakes at once
    bench.check_wake = 1;
    for (int p = 0; p < 4; p++) begin
      for (int delay = 0; delay < 10; delay++) begin
        bench.hold_home_done = 1;
        send(p, RD_SHARED, p, line_at(740 + p, delay));
        wait_entries(1);
        wait_cycles(30);
        send(p, RD_SHARED, 4 + p, line_at(740 + p, delay));
        wait_cycles(delay);
        bench.hold_home_done = 0;
        settle_traffic();
      end
    end
    bench.check_wake = 0;

    // The woken port is served first while the other three ports keep arbitration busy in other banks, in sets below
    // 256 so that no random line is held in the sets of the cases that follow
    mixed_traffic(0, 256);
    bench.pct_illegal = 0;
    bench.pct_idle = 50;
    bench.check_wake = 1;
    for (int p = 0; p < 4; p++) begin
      bit [45:0] line = line_at(780 + 4 * p, 0);
      send(p, RD_UNIQUE, 8 + p, line);
      wait_entries(1);
      bench.hold_entry = bench.last_entry;
      wait_cycles(30);
      send(p, RD_SHARED, 12 + p, line);
      bench.wake_line = line;
      bench.avoid_bank = 0;
      bench.port_enable = ~(4'd1 << p);
      bench.generate_on = 1;
      wait_cycles(60);
      bench.hold_entry = -1;
      wait_cycles(60);
      bench.generate_on = 0;
      settle_traffic();
    end
    bench.check_wake = 0;
    bench.wake_line = '1;
    bench.avoid_bank = -1;
    bench.port_enable = 4'hF;

    // L6: allocations follow the way mask, and every enabled way that was used leaves the lowest as victim
    mask_valid_case(499);
    for (int m = 1; m < 16; m++) mask_case(500 + m, 4'(m));
    reg_write(REG_WAY_MASK, 32'hF);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_rate(5, "requests_per_kcycle", 1);
      "evict_bound": test_rate(8, "evict_bound_requests_per_kcycle", 0);
      "latency": test_latency();
      "resets": test_resets();
      "ecc": test_ecc();
      "pressure": test_pressure();
      "registers": test_registers();
      "review": begin
        test_model_cases();
        test_review();
      end
      "model_cases": test_model_cases();
      "cases": test_cases();
      "random": test_random(0);
      "random_pressure": test_random(1);
      "slow_home": test_slow_home();
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    bench = new(seed);
    bench.test = test;
    bench.trace = $test$plusargs("trace");
    bench.fault_ack_for_dirty = $test$plusargs("fault_ack_for_dirty");
    bench.fault_ack_for_no_data = $test$plusargs("fault_ack_for_no_data");
    bench.fault_port = $test$plusargs("fault_port");
    void'($value$plusargs("trace_set=%d", bench.trace_set));
    void'($value$plusargs("max_errors=%d", bench.max_errors));
    case (test)
      "resets": power_on(1, 1);
      "cases": power_on(2, 0);
      "registers": power_on(0, 1);
      default: power_on(0, 0);
    endcase
    run_test(test);
    finish();
  end

  // WATCHDOG
  // The registers run takes both ECC counters to saturation, about 400,000 cycles each
  initial begin
    string name = "";
    longint limit = 400000;
    void'($value$plusargs("test=%s", name));
    if (name == "registers") limit = 1200000;
    void'($value$plusargs("cycles=%d", limit));
    #(limit * period_ns);
    $display("BENCH FAIL watchdog after %0d cycles", limit);
    $finish;
  end

endmodule
