// Torbernite-RMA far-memory engine

module rma_engine_far
  import rma_pkg::*;
(
  input  logic                      clk,
  input  logic                      ctrl_clk,
  input  logic                      rst_n,
  input  logic                      ctrl_rst_n,

  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,

  input  logic                      req_tvalid,
  output logic                      req_tready,
  input  logic [DATA_BITS-1:0]      req_tdata,
  input  logic [STROBE_BITS-1:0]    req_tkeep,
  input  logic                      req_tlast,
  input  logic [REQ_USER_BITS-1:0]  req_tuser,

  output logic                      rsp_tvalid,
  input  logic                      rsp_tready,
  output logic [DATA_BITS-1:0]      rsp_tdata,
  output logic [STROBE_BITS-1:0]    rsp_tkeep,
  output logic [RSP_USER_BITS-1:0]  rsp_tuser,

  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic [8:0]                m_axi_awid,
  output logic [63:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  output logic [DATA_BITS-1:0]      m_axi_wdata,
  output logic [STROBE_BITS-1:0]    m_axi_wstrb,
  output logic                      m_axi_wlast,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  input  logic [8:0]                m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  output logic [6:0]                m_axi_arid,
  output logic [63:0]               m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic [6:0]                m_axi_rid,
  input  logic [DATA_BITS-1:0]      m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,

  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [7:0]                s_axil_awaddr,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  output logic [1:0]                s_axil_bresp,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  input  logic [7:0]                s_axil_araddr,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      irq
);

  rma_engine #(
    .REQ_QUEUE_DEPTH (8),
    .WRITE_TAGS      (512),
    .GET_CONTEXTS    (128),
    .ID              (32'h524D_4602)
  ) u_engine (.*);

endmodule
