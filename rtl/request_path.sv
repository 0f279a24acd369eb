// STUB

module request_path
  import rma_pkg::*;
(
  input  logic                     clk,
  input  logic                     clk_gated,
  input  logic                     rst,
  input  logic                     req_tvalid,
  output logic                     req_tready,
  input  logic [DATA_BITS-1:0]     req_tdata,
  input  logic [STROBE_BITS-1:0]   req_tkeep,
  input  logic                     req_tlast,
  input  logic [REQ_USER_BITS-1:0] req_tuser,
  input  logic                     engine_ready,
  output logic                     incoming,
  output logic                     busy,
  output logic                     checked_empty,
  output logic                     init_done,
  output logic                     beat_valid,
  output beat_t                    beat,
  input  logic                     beat_ready,
  output logic                     fail_valid,
  output reply_t                   fail_reply,
  input  logic                     fail_ready,
  output logic                     check_error,
  output logic [3:0]               check_error_cause,
  output logic [HANDLE_BITS-1:0]   check_error_handle,
  output logic [COUNTER_BITS-1:0]  check_error_counter,
  output logic                     frame_error,
  input  logic                     request_hold,
  input  logic                     desc_request_valid,
  input  logic                     desc_request_write,
  input  logic [HANDLE_BITS-1:0]   desc_request_index,
  input  descriptor_t              desc_request_data,
  output logic                     desc_request_ready,
  output logic                     desc_read_valid,
  output descriptor_t              desc_read_data
);

  assign req_tready = '0;
  assign incoming = '0;
  assign busy = '0;
  assign checked_empty = '0;
  assign init_done = '0;
  assign beat_valid = '0;
  assign beat = '0;
  assign fail_valid = '0;
  assign fail_reply = '0;
  assign check_error = '0;
  assign check_error_cause = '0;
  assign check_error_handle = '0;
  assign check_error_counter = '0;
  assign frame_error = '0;
  assign desc_request_ready = '0;
  assign desc_read_valid = '0;
  assign desc_read_data = '0;

endmodule
