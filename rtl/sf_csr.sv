// AXI4-Lite control and status registers with the core-domain error logs.
module sf_csr
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  // AXI SIDE
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_early,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,           // bits [1:0] unused, registers are words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,           // bits [1:0] unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,              // first stage of the core reset pipeline
  input  logic        rst_n,                  // core reset pin
  input  logic        core_busy,
  output logic [3:0]  port_enable,
  output logic [3:0]  way_mask,

  // ERROR EVENTS
  input  logic [2:0]  ecc_corr_count,
  input  logic [9:0]  ecc_corr_set,
  input  logic [1:0]  ecc_corr_way,
  input  logic [2:0]  ecc_uncorr_count,
  input  logic [9:0]  ecc_uncorr_set,
  input  logic [1:0]  ecc_uncorr_way,
  input  logic        proto_opcode,
  input  logic [1:0]  proto_port,
  input  logic [1:0]  proto_stale,
  input  logic [5:0]  proto_entry0,
  input  logic [5:0]  proto_entry1,
  input  logic [1:0]  proto_dirty,

  // ERROR INJECTION
  output logic        inj_armed,
  output logic [63:0] inj_mask,
  output logic [1:0]  inj_way,
  input  logic        inj_used
);

  // REGISTER WORDS, address [11:2]
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_WAY_MASK = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_ECC_CORR = 10'h004;
  localparam logic [9:0] WORD_ECC_CORR_INFO = 10'h005;
  localparam logic [9:0] WORD_ECC_UNCORR = 10'h006;
  localparam logic [9:0] WORD_ECC_UNCORR_INFO = 10'h007;
  localparam logic [9:0] WORD_PROTO_ERR = 10'h008;
  localparam logic [9:0] WORD_PROTO_ERR_INFO = 10'h009;
  localparam logic [9:0] WORD_INJ_LO = 10'h00C;
  localparam logic [9:0] WORD_INJ_HI = 10'h00D;
  localparam logic [9:0] WORD_INJ_CTRL = 10'h00E;

  localparam logic [15:0] ID_CODE = 16'h5F51;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] KIND_OPCODE = 2'd1;
  localparam logic [1:0] KIND_STALE = 2'd2;
  localparam logic [1:0] KIND_DIRTY = 2'd3;

  // MAPPED WORDS
  function automatic logic word_mapped(logic [9:0] word);
    return word <= WORD_PROTO_ERR_INFO || (word >= WORD_INJ_LO && word <= WORD_INJ_CTRL);
  endfunction

  // WORDS HELD IN THE CORE DOMAIN
  function automatic logic core_word(logic [9:0] word);
    return (word >= WORD_ECC_CORR && word <= WORD_PROTO_ERR_INFO) || (word >= WORD_INJ_LO && word <= WORD_INJ_CTRL);
  endfunction

  // COUNTER ADD, SATURATING AT 0xFFFF
  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[15:0] | {16{sum[16]}};
  endfunction

  // AXI CLOCK DOMAIN

  logic        axi_block;
  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        write_go;
  logic        core_write_q;                     // one AXI cycle, for the core domain
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_data;
  logic [3:0]  ctrl_q;
  logic [3:0]  way_mask_q;
  logic        mask_err_q;
  logic        busy_seen_q;
  logic        core_reset_begins;
  logic        core_closed_q;                    // rst_n sampled low at the last AXI edge
  logic        aw_offered_q;                     // awvalid waited at the last edge, aw_word_q holds its word
  logic        ar_offered_q;
  logic [9:0]  ar_word_q;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;

  // Core-domain state read by the AXI side
  logic [15:0] ecc_corr_q;
  logic        ecc_corr_valid_q;
  logic [1:0]  ecc_corr_way_q;
  logic [9:0]  ecc_corr_set_q;
  logic [15:0] ecc_uncorr_q;
  logic        ecc_uncorr_valid_q;
  logic [1:0]  ecc_uncorr_way_q;
  logic [9:0]  ecc_uncorr_set_q;
  logic        fatal_q;
  logic [15:0] proto_err_q;
  logic        proto_valid_q;
  logic [1:0]  proto_kind_q;
  logic [5:0]  proto_entry_q;
  logic [1:0]  proto_port_q;
  logic [63:0] inj_mask_q;
  logic [1:0]  inj_way_q;
  logic        inj_armed_q;

  // CORE RESET SEEN FROM THE AXI SIDE
  // rst_n is sampled at every AXI edge, and while the sample is low no
  // core-domain offset is taken, which covers every edge at which the core
  // registers are in reset. The readies then wait a cycle for the offset
  // offered, which keeps them off the address pins.
  always_ff @(posedge axi_clk) begin
    core_closed_q <= !rst_n;
    aw_offered_q <= s_axi_awvalid && !s_axi_awready && !aw_held_q;
    ar_offered_q <= s_axi_arvalid && !s_axi_arready;
    if (s_axi_arvalid) begin
      ar_word_q <= s_axi_araddr[11:2];
    end
  end

  assign aw_open = !core_closed_q || (aw_offered_q && !core_word(aw_word_q));
  assign w_open = !core_closed_q || ((aw_held_q || aw_offered_q) && !core_word(aw_word_q));
  assign ar_open = !core_closed_q || (ar_offered_q && !core_word(ar_word_q));

  // HANDSHAKES
  // Readies and valids drop in the cycle that the first reset stage shows the
  // reset, a cycle before the registers see it.
  assign axi_block = axi_rst_early || axi_rst;
  assign s_axi_awready = !aw_held_q && !bvalid_q && !axi_block && aw_open;
  assign s_axi_wready = !w_held_q && !bvalid_q && !axi_block && w_open;
  assign s_axi_bvalid = bvalid_q && !axi_block;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = !rvalid_q && !axi_block && ar_open;
  assign s_axi_rvalid = rvalid_q && !axi_block;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  // A core-domain write waits while the core's first reset stage is high,
  // because its strobe in the next core cycle would meet the registers' reset
  // and be lost. It goes on in the first cycle that the strobe can act.
  assign write_go = aw_held_q && w_held_q && !axi_block && !(core_word(aw_word_q) && rst_early);

  // WRITE ADDRESS AND DATA
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= (aw_held_q || (s_axi_awvalid && s_axi_awready)) && !write_go;
      w_held_q <= (w_held_q || (s_axi_wvalid && s_axi_wready)) && !write_go;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && !aw_held_q) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      core_write_q <= 1'b0;
    end else begin
      bvalid_q <= write_go || (bvalid_q && !s_axi_bready);
      core_write_q <= write_go;
      if (write_go) begin
        bresp_q <= word_mapped(aw_word_q) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // CONTROL REGISTERS
  // The request ports stay closed after either reset until software sets
  // CTRL. A rising core_busy seen while the AXI side runs is a core reset
  // alone, which closes them too. The sample resets to 1, so the end of an
  // AXI reset during a core reset is not taken for the start of one.
  assign core_reset_begins = core_busy && !busy_seen_q;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ctrl_q <= 4'h0;
      way_mask_q <= 4'hF;
      mask_err_q <= 1'b0;
      busy_seen_q <= 1'b1;
    end else begin
      busy_seen_q <= core_busy;
      if (core_reset_begins) begin
        ctrl_q <= 4'h0;
      end else if (write_go && aw_word_q == WORD_CTRL && wstrb_q[0]) begin
        ctrl_q <= wdata_q[3:0];
      end
      if (write_go && aw_word_q == WORD_WAY_MASK && wstrb_q[0]) begin
        if (wdata_q[3:0] == 4'h0) begin
          mask_err_q <= 1'b1;
        end else begin
          way_mask_q <= wdata_q[3:0];
        end
      end
      if (write_go && aw_word_q == WORD_STATUS && wstrb_q[0] && wdata_q[1]) begin
        mask_err_q <= 1'b0;
      end
    end
  end

  assign port_enable = ctrl_q;
  assign way_mask = way_mask_q;

  // READ
  // Core-domain logs are read as levels, because the two clocks are synchronous.
  always_comb begin
    read_data = '0;
    case (s_axi_araddr[11:2])
      WORD_ID: read_data = {ID_CODE, 8'(ORD_CREDITS), 8'(TRACKER_ENTRIES)};
      WORD_CTRL: read_data[3:0] = ctrl_q;
      WORD_WAY_MASK: read_data[3:0] = way_mask_q;
      WORD_STATUS: read_data[3:0] = {inj_armed_q, core_busy, mask_err_q, fatal_q};
      WORD_ECC_CORR: read_data[15:0] = ecc_corr_q;
      WORD_ECC_CORR_INFO: read_data = {ecc_corr_valid_q, 5'd0, ecc_corr_way_q, 14'd0, ecc_corr_set_q};
      WORD_ECC_UNCORR: read_data[15:0] = ecc_uncorr_q;
      WORD_ECC_UNCORR_INFO: read_data = {ecc_uncorr_valid_q, 5'd0, ecc_uncorr_way_q, 14'd0, ecc_uncorr_set_q};
      WORD_PROTO_ERR: read_data[15:0] = proto_err_q;
      WORD_PROTO_ERR_INFO: read_data = {proto_valid_q, 13'd0, proto_kind_q, 2'd0, proto_entry_q, 6'd0, proto_port_q};
      WORD_INJ_LO: read_data = inj_mask_q[31:0];
      WORD_INJ_HI: read_data = inj_mask_q[63:32];
      WORD_INJ_CTRL: read_data = {23'd0, inj_armed_q, 6'd0, inj_way_q};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      rvalid_q <= (s_axi_arvalid && s_axi_arready) || (rvalid_q && !s_axi_rready);
      if (s_axi_arvalid && s_axi_arready) begin
        rresp_q <= word_mapped(s_axi_araddr[11:2]) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      rdata_q <= read_data;
    end
  end

  // CORE CLOCK DOMAIN

  logic        core_write_seen_q;
  logic        core_write;
  logic        clear_ecc_corr;
  logic        clear_ecc_uncorr;
  logic        clear_proto_err;

  // WRITE STROBE
  // An AXI write strobe lasts two core cycles, and only its first acts.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_write_seen_q <= 1'b0;
    end else begin
      core_write_seen_q <= core_write_q;
    end
  end

  assign core_write = core_write_q && !core_write_seen_q;
  assign clear_ecc_corr = core_write && aw_word_q == WORD_ECC_CORR;
  assign clear_ecc_uncorr = core_write && aw_word_q == WORD_ECC_UNCORR;
  assign clear_proto_err = core_write && aw_word_q == WORD_PROTO_ERR;

  // CORRECTED ERRORS
  // A clear acts before the events of its own cycle, so none is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corr_q <= '0;
      ecc_corr_valid_q <= 1'b0;
      ecc_corr_way_q <= '0;
      ecc_corr_set_q <= '0;
    end else begin
      ecc_corr_q <= saturating_add(clear_ecc_corr ? 16'd0 : ecc_corr_q, ecc_corr_count);
      if (ecc_corr_count != '0) begin
        ecc_corr_valid_q <= 1'b1;
        ecc_corr_way_q <= ecc_corr_way;
        ecc_corr_set_q <= ecc_corr_set;
      end else if (clear_ecc_corr) begin
        ecc_corr_valid_q <= 1'b0;
        ecc_corr_way_q <= '0;
        ecc_corr_set_q <= '0;
      end
    end
  end

  // POISONED WAYS
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_uncorr_q <= '0;
      ecc_uncorr_valid_q <= 1'b0;
      ecc_uncorr_way_q <= '0;
      ecc_uncorr_set_q <= '0;
      fatal_q <= 1'b0;
    end else begin
      ecc_uncorr_q <= saturating_add(clear_ecc_uncorr ? 16'd0 : ecc_uncorr_q, ecc_uncorr_count);
      if (ecc_uncorr_count != '0) begin
        ecc_uncorr_valid_q <= 1'b1;
        ecc_uncorr_way_q <= ecc_uncorr_way;
        ecc_uncorr_set_q <= ecc_uncorr_set;
        fatal_q <= 1'b1;
      end else if (clear_ecc_uncorr) begin
        ecc_uncorr_valid_q <= 1'b0;
        ecc_uncorr_way_q <= '0;
        ecc_uncorr_set_q <= '0;
      end
    end
  end

  // PROTOCOL ERRORS
  // Of several errors in one cycle the log keeps the illegal opcode, then
  // the stale response on channel 0, then channel 1, then the second dirty
  // acknowledgement on channel 0, then channel 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      proto_err_q <= '0;
      proto_valid_q <= 1'b0;
      proto_kind_q <= '0;
      proto_entry_q <= '0;
      proto_port_q <= '0;
    end else begin
      proto_err_q <= saturating_add(clear_proto_err ? 16'd0 : proto_err_q, 3'(proto_opcode) + 3'(proto_stale[0]) + 3'(proto_stale[1]) + 3'(proto_dirty[0]) + 3'(proto_dirty[1]));
      if (proto_opcode) begin
        proto_valid_q <= 1'b1;
        proto_kind_q <= KIND_OPCODE;
        proto_entry_q <= '0;
        proto_port_q <= proto_port;
      end else if (proto_stale[0]) begin
        proto_valid_q <= 1'b1;
        proto_kind_q <= KIND_STALE;
        proto_entry_q <= proto_entry0;
        proto_port_q <= '0;
      end else if (proto_stale[1]) begin
        proto_valid_q <= 1'b1;
        proto_kind_q <= KIND_STALE;
        proto_entry_q <= proto_entry1;
        proto_port_q <= '0;
      end else if (proto_dirty[0]) begin
        proto_valid_q <= 1'b1;
        proto_kind_q <= KIND_DIRTY;
        proto_entry_q <= proto_entry0;
        proto_port_q <= '0;
      end else if (proto_dirty[1]) begin
        proto_valid_q <= 1'b1;
        proto_kind_q <= KIND_DIRTY;
        proto_entry_q <= proto_entry1;
        proto_port_q <= '0;
      end else if (clear_proto_err) begin
        proto_valid_q <= 1'b0;
        proto_kind_q <= '0;
        proto_entry_q <= '0;
        proto_port_q <= '0;
      end
    end
  end

  // ERROR INJECTION
  // Arming again in the cycle of use leaves the injection armed.
  always_ff @(posedge clk) begin
    if (rst) begin
      inj_mask_q <= '0;
      inj_way_q <= '0;
      inj_armed_q <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (core_write && aw_word_q == WORD_INJ_LO && wstrb_q[b]) begin
          inj_mask_q[8*b +: 8] <= wdata_q[8*b +: 8];
        end
        if (core_write && aw_word_q == WORD_INJ_HI && wstrb_q[b]) begin
          inj_mask_q[32 + 8*b +: 8] <= wdata_q[8*b +: 8];
        end
      end
      if (core_write && aw_word_q == WORD_INJ_CTRL && wstrb_q[0]) begin
        inj_way_q <= wdata_q[1:0];
      end
      inj_armed_q <= (inj_armed_q && !inj_used) || (core_write && aw_word_q == WORD_INJ_CTRL && wstrb_q[1] && wdata_q[8]);
    end
  end

  assign inj_armed = inj_armed_q;
  assign inj_mask = inj_mask_q;
  assign inj_way = inj_way_q;

endmodule
