// One address slice of the snoop filter and its ordering point.
module sf_slice
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // REQUEST PORTS
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_data,
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [63:0] req2_data,
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [63:0] req3_data,

  // ORDERED ADDRESS NETWORK
  output logic        ord_valid,
  output logic [87:0] ord_data,
  input  logic        ord_credit,

  // RESPONSE CHANNELS
  input  logic        rsp0_valid,
  output logic        rsp0_ready,
  input  logic [23:0] rsp0_data,
  input  logic        rsp1_valid,
  output logic        rsp1_ready,
  input  logic [23:0] rsp1_data,

  // HOME AGENT
  output logic        home_valid,
  input  logic        home_ready,
  output logic [63:0] home_data,

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic rst;
  logic rst_early;
  logic axi_rst;
  logic axi_rst_early;

  sf_reset_pipe u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out(rst),
    .rst_early(rst_early)
  );

  sf_reset_pipe u_axi_reset (
    .clk(axi_clk),
    .rst_in_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_out(axi_rst),
    .rst_early(axi_rst_early)
  );

  // DIRECTORY INITIALIZATION
  logic                init_busy;
  logic                init_we;
  logic [ROW_BITS-1:0] init_row;

  sf_init u_init (
    .clk(clk),
    .rst(rst),
    .busy(init_busy),
    .we(init_we),
    .row(init_row)
  );

  // SIGNALS BETWEEN THE UNITS
  logic [3:0]                           port_enable;
  logic [WAYS-1:0]                      way_mask;
  logic [3:0]                           head_valid;
  logic [3:0]                           head_woken;
  request_t [3:0]                       head_request;
  logic [3:0]                           grant;
  logic                                 r_valid;
  logic [1:0]                           r_port;
  request_t                             r_request;
  logic [LINE_BITS-1:0]                 c_line;
  logic                                 e_valid;
  logic [1:0]                           e_port;
  request_t                             e_request;
  way_t [WAYS-1:0]                      e_ways;
  logic [WAYS-1:0]                      e_corrected;
  logic [WAYS-1:0]                      e_uncorrectable;
  logic [WAYS-1:0]                      e_hit;
  logic [WAYS-1:0]                      e_victim;
  logic [WAYS-1:0]                      e_held_ways;
  logic [MATCH_BITS-1:0]                s_match;
  logic [TRACKER_MAX-1:0]               s_held;
  logic                                 s_valid;
  logic [SET_BITS-1:0]                  s_set;
  logic [LINE_BITS-1:0]                 s_line;
  logic [LINE_BITS-1:0]                 s_victim_line;
  logic                                 kill;
  logic [1:0]                           kill_port;
  logic [2:0]                           park_kind;
  logic [ENTRY_ID_BITS-1:0]             park_entry;
  logic                                 pop;
  logic [1:0]                           pop_port;
  logic                                 tracker_busy;
  logic                                 evict_busy;
  logic                                 ord_busy;
  logic                                 home_busy;
  logic                                 dir_write;
  logic [1:0]                           dir_macros;
  logic [SET_BITS-1:0]                  dir_set;
  logic [WAYS-1:0][63:0]                dir_codes;
  logic                                 inj_armed;
  logic [63:0]                          inj_mask;
  logic [1:0]                           inj_way;
  logic                                 inj_used;
  logic                                 tracker_alloc;
  logic [4:0]                           tracker_entry;
  logic [LINE_BITS-1:0]                 tracker_line;
  logic [1:0]                           tracker_way;
  logic                                 tracker_holds;
  logic                                 tracker_home;
  logic [CLUSTERS-1:0]                  tracker_pending;
  logic [3:0]                           tracker_cluster;
  logic [3:0]                           tracker_rtag;
  logic                                 tracker_unique;
  logic                                 evict_alloc;
  logic [2:0]                           evict_entry;
  logic [LINE_BITS-1:0]                 evict_line;
  logic [CLUSTERS-1:0]                  evict_pending;
  logic                                 ord_push;
  logic [87:0]                          ord_push_data;
  logic [2:0]                           ord_free_slots;
  logic                                 home_push;
  logic [63:0]                          home_push_data;
  logic [2:0]                           home_free_slots;
  logic [2:0]                           ecc_corr_count;
  logic [1:0]                           ecc_corr_way;
  logic [2:0]                           ecc_uncorr_count;
  logic [1:0]                           ecc_uncorr_way;
  logic                                 proto_opcode;
  logic [1:0]                           proto_port;
  logic [1:0][MATCH_BITS-1:0]           rsp_target;
  logic [1:0][CLUSTERS-1:0]             rsp_clusters;
  logic [1:0]                           rsp_passed;
  logic [1:0]                           rsp_dirty;
  logic [1:0][3:0]                      rsp_dirty_cluster;
  logic [1:0]                           rsp_stale;
  logic [ENTRY_ID_BITS-1:0]             stale_entry0;
  logic [ENTRY_ID_BITS-1:0]             stale_entry1;
  logic [TRACKER_MAX-1:0]               tracker_valid;
  logic [TRACKER_MAX-1:0]               tracker_free;
  logic [TRACKER_MAX-1:0][LINE_BITS-1:0] tracker_lines;
  logic [TRACKER_MAX-1:0]               tracker_holding;
  logic [TRACKER_MAX-1:0][1:0]          tracker_ways;
  logic [TRACKER_MAX-1:0]               tracker_homes;
  logic [EVICT_ENTRIES-1:0]             evict_valid;
  logic [EVICT_ENTRIES-1:0]             evict_free;
  logic [EVICT_ENTRIES-1:0][LINE_BITS-1:0] evict_lines;
  logic [EVICT_ENTRIES-1:0]             evict_homes;
  logic [TRACKER_MAX-1:0]               tracker_dirty;
  logic [EVICT_ENTRIES-1:0]             evict_dirty;
  logic [1:0]                           rsp_second_dirty;
  logic [MATCH_BITS-1:0]                entry_valid;
  logic [MATCH_BITS-1:0]                rsp_entry_valid;
  logic [TRACKER_MAX-1:0]               tracker_want;
  logic [TRACKER_MAX-1:0][63:0]         tracker_request;
  logic [EVICT_ENTRIES-1:0]             evict_want;
  logic [EVICT_ENTRIES-1:0][63:0]       evict_request;
  logic [MATCH_BITS-1:0]                entry_taken;
  logic [BANKS-1:0][1:0]                macro_ce;
  logic [BANKS-1:0][1:0]                macro_we;
  logic [BANKS-1:0][ROW_BITS-1:0]       bank_row;
  logic [WAYS-1:0][63:0]                bank_wdata;
  logic [BANKS-1:0][WAYS-1:0][63:0]     bank_rdata;

  assign entry_valid = {evict_valid, tracker_valid};

  // An entry stays valid for a cycle after the response that frees it, so the
  // response channels take it as free from that cycle on.
  assign rsp_entry_valid = entry_valid & ~{evict_free, tracker_free};

  // REQUEST PORTS
  sf_req_port u_port0 (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .enable(port_enable[0]),
    .busy(init_busy),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_request(req0_data[63:6]),
    .head_valid(head_valid[0]),
    .head_woken(head_woken[0]),
    .head_request(head_request[0]),
    .grant(grant[0]),
    .pop(pop && pop_port == 2'd0),
    .rewind(kill && kill_port == 2'd0),
    .park_kind(park_kind),
    .park_entry(park_entry),
    .entry_valid(entry_valid),
    .tracker_busy(tracker_busy),
    .evict_busy(evict_busy),
    .ord_busy(ord_busy),
    .home_busy(home_busy)
  );

  sf_req_port u_port1 (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .enable(port_enable[1]),
    .busy(init_busy),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_request(req1_data[63:6]),
    .head_valid(head_valid[1]),
    .head_woken(head_woken[1]),
    .head_request(head_request[1]),
    .grant(grant[1]),
    .pop(pop && pop_port == 2'd1),
    .rewind(kill && kill_port == 2'd1),
    .park_kind(park_kind),
    .park_entry(park_entry),
    .entry_valid(entry_valid),
    .tracker_busy(tracker_busy),
    .evict_busy(evict_busy),
    .ord_busy(ord_busy),
    .home_busy(home_busy)
  );

  sf_req_port u_port2 (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .enable(port_enable[2]),
    .busy(init_busy),
    .req_valid(req2_valid),
    .req_ready(req2_ready),
    .req_request(req2_data[63:6]),
    .head_valid(head_valid[2]),
    .head_woken(head_woken[2]),
    .head_request(head_request[2]),
    .grant(grant[2]),
    .pop(pop && pop_port == 2'd2),
    .rewind(kill && kill_port == 2'd2),
    .park_kind(park_kind),
    .park_entry(park_entry),
    .entry_valid(entry_valid),
    .tracker_busy(tracker_busy),
    .evict_busy(evict_busy),
    .ord_busy(ord_busy),
    .home_busy(home_busy)
  );

  sf_req_port u_port3 (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .enable(port_enable[3]),
    .busy(init_busy),
    .req_valid(req3_valid),
    .req_ready(req3_ready),
    .req_request(req3_data[63:6]),
    .head_valid(head_valid[3]),
    .head_woken(head_woken[3]),
    .head_request(head_request[3]),
    .grant(grant[3]),
    .pop(pop && pop_port == 2'd3),
    .rewind(kill && kill_port == 2'd3),
    .park_kind(park_kind),
    .park_entry(park_entry),
    .entry_valid(entry_valid),
    .tracker_busy(tracker_busy),
    .evict_busy(evict_busy),
    .ord_busy(ord_busy),
    .home_busy(home_busy)
  );

  // ARBITRATION, STAGE A
  sf_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_woken(head_woken),
    .head_request(head_request),
    .grant(grant),
    .s_valid(s_valid),
    .s_bank(s_set[1:0]),
    .r_valid(r_valid),
    .r_port(r_port),
    .r_request(r_request)
  );

  // DIRECTORY BANKS
  sf_dir_bank u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .row(bank_row[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  sf_dir_bank u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .row(bank_row[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  sf_dir_bank u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce[2]),
    .we(macro_we[2]),
    .row(bank_row[2]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  sf_dir_bank u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce[3]),
    .we(macro_we[3]),
    .row(bank_row[3]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[3])
  );

  // LOOKUP, STAGES R TO E
  sf_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .r_valid(r_valid),
    .r_port(r_port),
    .r_request(r_request),
    .kill(kill),
    .kill_port(kill_port),
    .s_set(s_set),
    .init_we(init_we),
    .init_row(init_row),
    .dir_write(dir_write),
    .dir_macros(dir_macros),
    .dir_set(dir_set),
    .dir_codes(dir_codes),
    .macro_ce(macro_ce),
    .macro_we(macro_we),
    .bank_row(bank_row),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .held_ways(e_held_ways),
    .way_mask(way_mask),
    .c_line(c_line),
    .e_valid(e_valid),
    .e_port(e_port),
    .e_request(e_request),
    .e_ways(e_ways),
    .e_corrected(e_corrected),
    .e_uncorrectable(e_uncorrectable),
    .e_hit(e_hit),
    .e_victim(e_victim)
  );

  // LINE MATCH AND HELD WAYS
  sf_cam u_cam (
    .clk(clk),
    .r_line(r_request.line),
    .c_line(c_line),
    .e_line(e_request.line),
    .s_line(s_line),
    .s_victim_line(s_victim_line),
    .entry_valid(entry_valid),
    .entry_line({evict_lines, tracker_lines}),
    .entry_holds(tracker_holding),
    .entry_way(tracker_ways),
    .entry_free({evict_free, tracker_free}),
    .w_tracker_alloc(tracker_alloc),
    .w_tracker_entry(tracker_entry),
    .w_tracker_line(tracker_line),
    .w_tracker_holds(tracker_holds),
    .w_tracker_way(tracker_way),
    .w_evict_alloc(evict_alloc),
    .w_evict_entry(evict_entry),
    .w_evict_line(evict_line),
    .e_held_ways(e_held_ways),
    .s_match(s_match),
    .s_held(s_held)
  );

  // SERIALIZATION, STAGES S AND W
  sf_serialize #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_serialize (
    .clk(clk),
    .rst(rst),
    .e_valid(e_valid),
    .e_port(e_port),
    .e_request(e_request),
    .e_ways(e_ways),
    .e_corrected(e_corrected),
    .e_uncorrectable(e_uncorrectable),
    .e_hit(e_hit),
    .e_victim(e_victim),
    .s_match(s_match),
    .s_held(s_held),
    .tracker_valid(tracker_valid),
    .evict_valid(evict_valid),
    .ord_free_slots(ord_free_slots),
    .home_free_slots(home_free_slots),
    .way_mask(way_mask),
    .tracker_busy(tracker_busy),
    .evict_busy(evict_busy),
    .ord_busy(ord_busy),
    .home_busy(home_busy),
    .s_valid(s_valid),
    .s_set(s_set),
    .s_line(s_line),
    .s_victim_line(s_victim_line),
    .kill(kill),
    .kill_port(kill_port),
    .park_kind(park_kind),
    .park_entry(park_entry),
    .pop(pop),
    .pop_port(pop_port),
    .dir_write(dir_write),
    .dir_macros(dir_macros),
    .dir_set(dir_set),
    .dir_codes(dir_codes),
    .inj_armed(inj_armed),
    .inj_mask(inj_mask),
    .inj_way(inj_way),
    .inj_used(inj_used),
    .tracker_alloc(tracker_alloc),
    .tracker_entry(tracker_entry),
    .tracker_line(tracker_line),
    .tracker_way(tracker_way),
    .tracker_holds(tracker_holds),
    .tracker_home(tracker_home),
    .tracker_pending(tracker_pending),
    .tracker_cluster(tracker_cluster),
    .tracker_rtag(tracker_rtag),
    .tracker_unique(tracker_unique),
    .evict_alloc(evict_alloc),
    .evict_entry(evict_entry),
    .evict_line(evict_line),
    .evict_pending(evict_pending),
    .ord_push(ord_push),
    .ord_data(ord_push_data),
    .home_push(home_push),
    .home_data(home_push_data),
    .ecc_corr_count(ecc_corr_count),
    .ecc_corr_way(ecc_corr_way),
    .ecc_uncorr_count(ecc_uncorr_count),
    .ecc_uncorr_way(ecc_uncorr_way),
    .proto_opcode(proto_opcode),
    .proto_port(proto_port)
  );

  // TRACKER AND EVICTION ENTRIES
  sf_tracker #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc(tracker_alloc),
    .alloc_entry(tracker_entry),
    .alloc_line(tracker_line),
    .alloc_way(tracker_way),
    .alloc_holds(tracker_holds),
    .alloc_home(tracker_home),
    .alloc_pending(tracker_pending),
    .alloc_cluster(tracker_cluster),
    .alloc_rtag(tracker_rtag),
    .alloc_unique(tracker_unique),
    .rsp_target({rsp_target[1][TRACKER_MAX-1:0], rsp_target[0][TRACKER_MAX-1:0]}),
    .rsp_clusters(rsp_clusters),
    .rsp_passed(rsp_passed),
    .rsp_dirty(rsp_dirty),
    .rsp_dirty_cluster(rsp_dirty_cluster),
    .home_want(tracker_want),
    .home_request(tracker_request),
    .home_taken(entry_taken[TRACKER_MAX-1:0]),
    .valid(tracker_valid),
    .free(tracker_free),
    .line(tracker_lines),
    .holds(tracker_holding),
    .way(tracker_ways),
    .home(tracker_homes),
    .dirty(tracker_dirty)
  );

  sf_evict_buf u_evict (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc(evict_alloc),
    .alloc_entry(evict_entry),
    .alloc_line(evict_line),
    .alloc_pending(evict_pending),
    .rsp_target({rsp_target[1][MATCH_BITS-1:TRACKER_MAX], rsp_target[0][MATCH_BITS-1:TRACKER_MAX]}),
    .rsp_clusters(rsp_clusters),
    .rsp_dirty(rsp_dirty),
    .rsp_dirty_cluster(rsp_dirty_cluster),
    .home_want(evict_want),
    .home_request(evict_request),
    .home_taken(entry_taken[MATCH_BITS-1:TRACKER_MAX]),
    .valid(evict_valid),
    .free(evict_free),
    .line(evict_lines),
    .home(evict_homes),
    .dirty(evict_dirty)
  );

  // RESPONSE CHANNELS
  sf_rsp_in #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_rsp (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .rsp0_valid(rsp0_valid),
    .rsp0_ready(rsp0_ready),
    .rsp0_data(rsp0_data),
    .rsp1_valid(rsp1_valid),
    .rsp1_ready(rsp1_ready),
    .rsp1_data(rsp1_data),
    .entry_valid(rsp_entry_valid),
    .entry_home({evict_homes, tracker_homes}),
    .entry_dirty({evict_dirty, tracker_dirty}),
    .target(rsp_target),
    .clusters(rsp_clusters),
    .passed(rsp_passed),
    .dirty(rsp_dirty),
    .dirty_cluster(rsp_dirty_cluster),
    .stale(rsp_stale),
    .stale_entry0(stale_entry0),
    .stale_entry1(stale_entry1),
    .second_dirty(rsp_second_dirty)
  );

  // ORDERED NETWORK AND HOME PORT
  sf_ord_out u_ord (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(ord_push),
    .push_data(ord_push_data),
    .free_slots(ord_free_slots),
    .ord_credit(ord_credit),
    .ord_valid(ord_valid),
    .ord_data(ord_data)
  );

  sf_home_out u_home (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(home_push),
    .push_data(home_push_data),
    .free_slots(home_free_slots),
    .entry_want({evict_want, tracker_want}),
    .entry_request({evict_request, tracker_request}),
    .entry_taken(entry_taken),
    .home_valid(home_valid),
    .home_ready(home_ready),
    .home_data(home_data)
  );

  // CONTROL AND STATUS REGISTERS
  sf_csr #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_csr (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .axi_rst_early(axi_rst_early),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .rst_n(rst_n),
    .core_busy(rst || init_busy),
    .port_enable(port_enable),
    .way_mask(way_mask),
    .ecc_corr_count(ecc_corr_count),
    .ecc_corr_set(dir_set),
    .ecc_corr_way(ecc_corr_way),
    .ecc_uncorr_count(ecc_uncorr_count),
    .ecc_uncorr_set(dir_set),
    .ecc_uncorr_way(ecc_uncorr_way),
    .proto_opcode(proto_opcode),
    .proto_port(proto_port),
    .proto_stale(rsp_stale),
    .proto_entry0(stale_entry0),
    .proto_entry1(stale_entry1),
    .proto_dirty(rsp_second_dirty),
    .inj_armed(inj_armed),
    .inj_mask(inj_mask),
    .inj_way(inj_way),
    .inj_used(inj_used)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
