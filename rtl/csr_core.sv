// STUB

module csr_core
  import rma_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      ctrl_rst,
  input  logic                      ctrl_phase,
  input  logic                      engine_ready,
  input  logic                      command_toggle,
  input  logic [2:0]                command_op,
  input  logic [HANDLE_BITS-1:0]    command_index,
  input  logic [127:0]              command_data,
  output logic                      answer_toggle,
  output logic                      answer_ok,
  output logic [127:0]              answer_data,
  output logic                      log_not_empty,
  output logic                      request_hold,
  input  logic                      checked_empty,
  input  logic                      memory_idle,
  input  logic                      tags_idle,
  input  logic                      contexts_idle,
  output logic                      desc_request_valid,
  output logic                      desc_request_write,
  output logic [HANDLE_BITS-1:0]    desc_request_index,
  output descriptor_t               desc_request_data,
  input  logic                      desc_request_ready,
  input  logic                      desc_read_valid,
  input  descriptor_t               desc_read_data,
  output logic                      counter_request_valid,
  output logic                      counter_request_clear,
  output logic [COUNTER_BITS-1:0]   counter_request_index,
  input  logic                      counter_request_ready,
  input  logic                      counter_response_valid,
  input  logic [COMPLETED_BITS-1:0] counter_response_completed,
  input  logic [INFLIGHT_BITS-1:0]  counter_response_inflight,
  input  logic                      check_error,
  input  logic [3:0]                check_error_cause,
  input  logic [HANDLE_BITS-1:0]    check_error_handle,
  input  logic [COUNTER_BITS-1:0]   check_error_counter,
  input  logic                      frame_error,
  input  logic                      host_write_error,
  input  logic [TAG_BITS-1:0]       host_write_error_tag,
  input  logic [COUNTER_BITS-1:0]   host_write_error_counter,
  input  logic                      host_read_error,
  input  logic [CONTEXT_BITS-1:0]   host_read_error_context,
  output logic                      request_busy,
  output logic                      counter_busy
);

  assign answer_toggle = '0;
  assign answer_ok = '0;
  assign answer_data = '0;
  assign log_not_empty = '0;
  assign request_hold = '0;
  assign desc_request_valid = '0;
  assign desc_request_write = '0;
  assign desc_request_index = '0;
  assign desc_request_data = '0;
  assign counter_request_valid = '0;
  assign counter_request_clear = '0;
  assign counter_request_index = '0;
  assign request_busy = '0;
  assign counter_busy = '0;

endmodule
