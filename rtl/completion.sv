// STUB

module completion
  import rma_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  output logic                      tag_valid,
  output logic [TAG_BITS-1:0]       tag_id,
  input  logic                      issue_valid,
  input  logic [COUNTER_BITS-1:0]   issue_counter,
  input  logic [LENGTH_BITS-1:0]    issue_bytes,
  output logic                      issue_ready,
  input  logic [COUNTER_BITS-1:0]   fence_counter,
  output logic                      fence_busy,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  input  logic [TAG_BITS-1:0]       m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      counter_request_valid,
  input  logic                      counter_request_clear,
  input  logic [COUNTER_BITS-1:0]   counter_request_index,
  output logic                      counter_request_ready,
  output logic                      counter_response_valid,
  output logic [COMPLETED_BITS-1:0] counter_response_completed,
  output logic [INFLIGHT_BITS-1:0]  counter_response_inflight,
  output logic                      host_write_error,
  output logic [TAG_BITS-1:0]       host_write_error_tag,
  output logic [COUNTER_BITS-1:0]   host_write_error_counter,
  output logic                      busy,
  output logic                      tags_idle,
  output logic                      init_done
);

  assign tag_valid = '0;
  assign tag_id = '0;
  assign issue_ready = '0;
  assign fence_busy = '0;
  assign m_axi_bready = '0;
  assign counter_request_ready = '0;
  assign counter_response_valid = '0;
  assign counter_response_completed = '0;
  assign counter_response_inflight = '0;
  assign host_write_error = '0;
  assign host_write_error_tag = '0;
  assign host_write_error_counter = '0;
  assign busy = '0;
  assign tags_idle = '0;
  assign init_done = '0;

endmodule
