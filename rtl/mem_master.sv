// STUB

module mem_master
  import rma_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      beat_valid,
  input  beat_t                     beat,
  output logic                      beat_ready,
  input  logic                      tag_valid,
  input  logic [TAG_BITS-1:0]       tag_id,
  output logic                      issue_valid,
  output logic [COUNTER_BITS-1:0]   issue_counter,
  output logic [LENGTH_BITS-1:0]    issue_bytes,
  input  logic                      issue_ready,
  output logic [COUNTER_BITS-1:0]   fence_counter,
  input  logic                      fence_busy,
  input  logic                      context_valid,
  input  logic [CONTEXT_BITS-1:0]   context_id,
  output logic                      context_take,
  output logic [REPLY_TAG_BITS-1:0] context_reply_tag,
  output logic [OFFSET_BITS-1:0]    context_offset,
  output logic [LENGTH_BITS-1:0]    context_bytes,
  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic [TAG_BITS-1:0]       m_axi_awid,
  output logic [63:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  output logic [DATA_BITS-1:0]      m_axi_wdata,
  output logic [STROBE_BITS-1:0]    m_axi_wstrb,
  output logic                      m_axi_wlast,
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  output logic [CONTEXT_BITS-1:0]   m_axi_arid,
  output logic [63:0]               m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic                      busy,
  output logic                      idle
);

  assign beat_ready = '0;
  assign issue_valid = '0;
  assign issue_counter = '0;
  assign issue_bytes = '0;
  assign fence_counter = '0;
  assign context_take = '0;
  assign context_reply_tag = '0;
  assign context_offset = '0;
  assign context_bytes = '0;
  assign m_axi_awvalid = '0;
  assign m_axi_awid = '0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_wvalid = '0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '0;
  assign m_axi_wlast = '0;
  assign m_axi_arvalid = '0;
  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign busy = '0;
  assign idle = '0;

endmodule
