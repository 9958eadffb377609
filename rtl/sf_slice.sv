// One address slice of the snoop filter and its ordering point.
module sf_slice #(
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

endmodule
