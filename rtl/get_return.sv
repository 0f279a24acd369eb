// STUB

module get_return
  import rma_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  output logic                      context_valid,
  output logic [CONTEXT_BITS-1:0]   context_id,
  input  logic                      context_take,
  input  logic [REPLY_TAG_BITS-1:0] context_reply_tag,
  input  logic [OFFSET_BITS-1:0]    context_offset,
  input  logic [LENGTH_BITS-1:0]    context_bytes,
  input  logic                      fail_valid,
  input  reply_t                    fail_reply,
  output logic                      fail_ready,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic [CONTEXT_BITS-1:0]   m_axi_rid,
  input  logic [DATA_BITS-1:0]      m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,
  output logic                      rsp_tvalid,
  input  logic                      rsp_tready,
  output logic [DATA_BITS-1:0]      rsp_tdata,
  output logic [STROBE_BITS-1:0]    rsp_tkeep,
  output logic [RSP_USER_BITS-1:0]  rsp_tuser,
  output logic                      host_read_error,
  output logic [CONTEXT_BITS-1:0]   host_read_error_context,
  output logic                      busy,
  output logic                      contexts_idle,
  output logic                      init_done
);

  assign context_valid = '0;
  assign context_id = '0;
  assign fail_ready = '0;
  assign m_axi_rready = '0;
  assign rsp_tvalid = '0;
  assign rsp_tdata = '0;
  assign rsp_tkeep = '0;
  assign rsp_tuser = '0;
  assign host_read_error = '0;
  assign host_read_error_context = '0;
  assign busy = '0;
  assign contexts_idle = '0;
  assign init_done = '0;

endmodule
