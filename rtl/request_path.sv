// Request path

module request_path
  import rma_pkg::*;
(
  input  logic                     clk,
  input  logic                     clk_gated,
  input  logic                     rst,
  input  logic                     scan_en,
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

  logic                   advance;
  logic                   header_stall;
  logic                   packet_open;
  logic                   check_busy;
  logic                   align_empty;

  logic                   item_valid;
  logic                   item_head;
  logic                   item_last;
  logic [DATA_BITS-1:0]   item_data;
  logic [STROBE_BITS-1:0] item_keep;
  logic [HANDLE_BITS-1:0]    item_handle;
  logic [KEY_BITS-1:0]       item_key;
  logic                      item_get;
  logic                      item_fence;
  logic [OFFSET_BITS-1:0]    item_offset;
  logic [LENGTH_BITS-1:0]    item_length;
  logic [COUNTER_BITS-1:0]   item_counter;
  logic [REPLY_TAG_BITS-1:0] item_reply_tag;

  logic                   verdict_pass;
  logic [63:0]            verdict_address;

  rx_parser u_rx_parser (
    .clk          (clk),
    .clk_gated    (clk_gated),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_tvalid   (req_tvalid),
    .req_tready   (req_tready),
    .req_tdata    (req_tdata),
    .req_tkeep    (req_tkeep),
    .req_tlast    (req_tlast),
    .req_tuser    (req_tuser),
    .engine_ready (engine_ready),
    .path_busy    (busy),
    .advance      (advance),
    .header_stall (header_stall),
    .incoming     (incoming),
    .packet_open  (packet_open),
    .item_valid   (item_valid),
    .item_head    (item_head),
    .item_last    (item_last),
    .item_data    (item_data),
    .item_keep    (item_keep),
    .item_handle    (item_handle),
    .item_key       (item_key),
    .item_get       (item_get),
    .item_fence     (item_fence),
    .item_offset    (item_offset),
    .item_length    (item_length),
    .item_counter   (item_counter),
    .item_reply_tag (item_reply_tag),
    .frame_error  (frame_error)
  );

  window_check u_window_check (
    .clk                 (clk_gated),
    .rst                 (rst),
    .advance             (advance),
    .request_valid       (item_valid && item_head),
    .request_handle      (item_handle),
    .request_key         (item_key),
    .request_get         (item_get),
    .request_offset      (item_offset),
    .request_length      (item_length),
    .request_counter     (item_counter),
    .request_hold        (request_hold),
    .header_stall        (header_stall),
    .verdict_pass        (verdict_pass),
    .verdict_address     (verdict_address),
    .check_error         (check_error),
    .check_error_cause   (check_error_cause),
    .check_error_handle  (check_error_handle),
    .check_error_counter (check_error_counter),
    .desc_request_valid  (desc_request_valid),
    .desc_request_write  (desc_request_write),
    .desc_request_index  (desc_request_index),
    .desc_request_data   (desc_request_data),
    .desc_request_ready  (desc_request_ready),
    .desc_read_valid     (desc_read_valid),
    .desc_read_data      (desc_read_data),
    .init_done           (init_done),
    .busy                (check_busy)
  );

  payload_align u_payload_align (
    .clk             (clk_gated),
    .rst             (rst),
    .scan_en         (scan_en),
    .item_valid      (item_valid),
    .item_head       (item_head),
    .item_last       (item_last),
    .item_data       (item_data),
    .item_keep       (item_keep),
    .item_get        (item_get),
    .item_fence      (item_fence),
    .item_offset     (item_offset),
    .item_length     (item_length),
    .item_counter    (item_counter),
    .item_reply_tag  (item_reply_tag),
    .verdict_pass    (verdict_pass),
    .verdict_address (verdict_address),
    .advance         (advance),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .beat_ready      (beat_ready),
    .fail_valid      (fail_valid),
    .fail_reply      (fail_reply),
    .fail_ready      (fail_ready),
    .empty           (align_empty)
  );

  assign busy = frame_error || check_busy || !align_empty;
  assign checked_empty = !packet_open && align_empty;

endmodule
