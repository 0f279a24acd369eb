// Torbernite-RMA engine

module rma_engine
  import rma_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 8,
  parameter int WRITE_TAGS = 256,
  parameter int GET_CONTEXTS = 64,
  parameter logic [31:0] ID = 32'h524D_4103,
  localparam int TAG_BITS = $clog2(WRITE_TAGS),
  localparam int CONTEXT_BITS = $clog2(GET_CONTEXTS),
  localparam int INFLIGHT_BITS = TAG_BITS + 1
) (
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
  output logic [TAG_BITS-1:0]       m_axi_awid,
  output logic [63:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  output logic [DATA_BITS-1:0]      m_axi_wdata,
  output logic [STROBE_BITS-1:0]    m_axi_wstrb,
  output logic                      m_axi_wlast,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  input  logic [TAG_BITS-1:0]       m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  output logic [CONTEXT_BITS-1:0]   m_axi_arid,
  output logic [63:0]               m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic [CONTEXT_BITS-1:0]   m_axi_rid,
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

  // Clocks and resets
  logic core_rst;
  logic ctrl_rst;
  logic clk_request;
  logic clk_memory;
  logic clk_completion;
  logic clk_get;
  logic wake_request;
  logic wake_memory;
  logic wake_completion;
  logic wake_get;

  // Request path to memory master
  logic  beat_valid;
  beat_t beat;
  logic  beat_ready;

  // Failed gets to the reply stream
  logic   fail_valid;
  reply_t fail_reply;
  logic   fail_ready;

  // Write tags and fence
  logic                      tag_valid;
  logic [TAG_BITS-1:0]       tag_id;
  logic                      issue_valid;
  logic [COUNTER_BITS-1:0]   issue_counter;
  logic [LENGTH_BITS-1:0]    issue_bytes;
  logic                      issue_ready;
  logic [COUNTER_BITS-1:0]   fence_counter;
  logic                      fence_busy;

  // Get contexts
  logic                      context_valid;
  logic [CONTEXT_BITS-1:0]   context_id;
  logic                      context_take;
  logic [REPLY_TAG_BITS-1:0] context_reply_tag;
  logic [OFFSET_BITS-1:0]    context_offset;
  logic [LENGTH_BITS-1:0]    context_bytes;

  // Descriptor access
  logic                      desc_request_valid;
  logic                      desc_request_write;
  logic [HANDLE_BITS-1:0]    desc_request_index;
  descriptor_t               desc_request_data;
  logic                      desc_request_ready;
  logic                      desc_read_valid;
  descriptor_t               desc_read_data;
  logic                      request_hold;

  // Counter access
  logic                      counter_request_valid;
  logic                      counter_request_clear;
  logic [COUNTER_BITS-1:0]   counter_request_index;
  logic                      counter_request_ready;
  logic                      counter_response_valid;
  logic [COMPLETED_BITS-1:0] counter_response_completed;
  logic [INFLIGHT_BITS-1:0]  counter_response_inflight;

  // Error events
  logic                      check_error;
  logic [3:0]                check_error_cause;
  logic [HANDLE_BITS-1:0]    check_error_handle;
  logic [COUNTER_BITS-1:0]   check_error_counter;
  logic                      frame_error;
  logic                      host_write_error;
  logic [TAG_BITS-1:0]       host_write_error_tag;
  logic [COUNTER_BITS-1:0]   host_write_error_counter;
  logic                      host_read_error;
  logic [CONTEXT_BITS-1:0]   host_read_error_context;

  // Control to core operations
  logic                      command_toggle;
  logic [2:0]                command_op;
  logic [HANDLE_BITS-1:0]    command_index;
  logic [127:0]              command_data;
  logic                      answer_toggle;
  logic                      answer_ok;
  logic [127:0]              answer_data;
  logic                      log_not_empty;
  logic                      log_overflow;

  // Activity and idle
  logic request_incoming;
  logic request_busy;
  logic checked_empty;
  logic memory_busy;
  logic memory_idle;
  logic completion_busy;
  logic tags_idle;
  logic get_busy;
  logic contexts_idle;
  logic core_access_request_busy;
  logic core_access_counter_busy;
  logic request_init_done;
  logic completion_init_done;
  logic get_init_done;
  logic engine_ready;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  assign engine_ready = request_init_done && completion_init_done && get_init_done;

  // Gate enables from upstream activity
  assign wake_request = request_incoming || request_busy || core_access_request_busy;
  assign wake_memory = request_busy || memory_busy;
  assign wake_completion = memory_busy || completion_busy || core_access_counter_busy;
  assign wake_get = request_busy || memory_busy || get_busy;

  clock_reset u_clock_reset (
    .clk             (clk),
    .ctrl_clk        (ctrl_clk),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (scan_en),
    .wake_request    (wake_request),
    .wake_memory     (wake_memory),
    .wake_completion (wake_completion),
    .wake_get        (wake_get),
    .core_rst        (core_rst),
    .ctrl_rst        (ctrl_rst),
    .clk_request     (clk_request),
    .clk_memory      (clk_memory),
    .clk_completion  (clk_completion),
    .clk_get         (clk_get)
  );

  request_path u_request_path (
    .clk                 (clk),
    .clk_gated           (clk_request),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .req_tvalid          (req_tvalid),
    .req_tready          (req_tready),
    .req_tdata           (req_tdata),
    .req_tkeep           (req_tkeep),
    .req_tlast           (req_tlast),
    .req_tuser           (req_tuser),
    .engine_ready        (engine_ready),
    .incoming            (request_incoming),
    .busy                (request_busy),
    .checked_empty       (checked_empty),
    .init_done           (request_init_done),
    .beat_valid          (beat_valid),
    .beat                (beat),
    .beat_ready          (beat_ready),
    .fail_valid          (fail_valid),
    .fail_reply          (fail_reply),
    .fail_ready          (fail_ready),
    .check_error         (check_error),
    .check_error_cause   (check_error_cause),
    .check_error_handle  (check_error_handle),
    .check_error_counter (check_error_counter),
    .frame_error         (frame_error),
    .request_hold        (request_hold),
    .desc_request_valid  (desc_request_valid),
    .desc_request_write  (desc_request_write),
    .desc_request_index  (desc_request_index),
    .desc_request_data   (desc_request_data),
    .desc_request_ready  (desc_request_ready),
    .desc_read_valid     (desc_read_valid),
    .desc_read_data      (desc_read_data)
  );

  mem_master #(
    .REQ_QUEUE_DEPTH (REQ_QUEUE_DEPTH),
    .WRITE_TAGS      (WRITE_TAGS),
    .GET_CONTEXTS    (GET_CONTEXTS)
  ) u_mem_master (
    .clk               (clk_memory),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .beat_ready        (beat_ready),
    .tag_valid         (tag_valid),
    .tag_id            (tag_id),
    .issue_valid       (issue_valid),
    .issue_counter     (issue_counter),
    .issue_bytes       (issue_bytes),
    .issue_ready       (issue_ready),
    .fence_counter     (fence_counter),
    .fence_busy        (fence_busy),
    .context_valid     (context_valid),
    .context_id        (context_id),
    .context_take      (context_take),
    .context_reply_tag (context_reply_tag),
    .context_offset    (context_offset),
    .context_bytes     (context_bytes),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .busy              (memory_busy),
    .idle              (memory_idle)
  );

  completion #(
    .WRITE_TAGS (WRITE_TAGS)
  ) u_completion (
    .clk                        (clk_completion),
    .rst                        (core_rst),
    .tag_valid                  (tag_valid),
    .tag_id                     (tag_id),
    .issue_valid                (issue_valid),
    .issue_counter              (issue_counter),
    .issue_bytes                (issue_bytes),
    .issue_ready                (issue_ready),
    .fence_counter              (fence_counter),
    .fence_busy                 (fence_busy),
    .m_axi_bvalid               (m_axi_bvalid),
    .m_axi_bready               (m_axi_bready),
    .m_axi_bid                  (m_axi_bid),
    .m_axi_bresp                (m_axi_bresp),
    .counter_request_valid      (counter_request_valid),
    .counter_request_clear      (counter_request_clear),
    .counter_request_index      (counter_request_index),
    .counter_request_ready      (counter_request_ready),
    .counter_response_valid     (counter_response_valid),
    .counter_response_completed (counter_response_completed),
    .counter_response_inflight  (counter_response_inflight),
    .host_write_error           (host_write_error),
    .host_write_error_tag       (host_write_error_tag),
    .host_write_error_counter   (host_write_error_counter),
    .busy                       (completion_busy),
    .tags_idle                  (tags_idle),
    .init_done                  (completion_init_done)
  );

  get_return #(
    .GET_CONTEXTS (GET_CONTEXTS)
  ) u_get_return (
    .clk                     (clk_get),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .context_valid           (context_valid),
    .context_id              (context_id),
    .context_take            (context_take),
    .context_reply_tag       (context_reply_tag),
    .context_offset          (context_offset),
    .context_bytes           (context_bytes),
    .fail_valid              (fail_valid),
    .fail_reply              (fail_reply),
    .fail_ready              (fail_ready),
    .m_axi_rvalid            (m_axi_rvalid),
    .m_axi_rready            (m_axi_rready),
    .m_axi_rid               (m_axi_rid),
    .m_axi_rdata             (m_axi_rdata),
    .m_axi_rresp             (m_axi_rresp),
    .m_axi_rlast             (m_axi_rlast),
    .rsp_tvalid              (rsp_tvalid),
    .rsp_tready              (rsp_tready),
    .rsp_tdata               (rsp_tdata),
    .rsp_tkeep               (rsp_tkeep),
    .rsp_tuser               (rsp_tuser),
    .host_read_error         (host_read_error),
    .host_read_error_context (host_read_error_context),
    .busy                    (get_busy),
    .contexts_idle           (contexts_idle),
    .init_done               (get_init_done)
  );

  csr_core #(
    .WRITE_TAGS   (WRITE_TAGS),
    .GET_CONTEXTS (GET_CONTEXTS)
  ) u_csr_core (
    .clk                        (clk),
    .rst                        (core_rst),
    .ctrl_rst                   (ctrl_rst),
    .scan_en                    (scan_en),
    .command_toggle             (command_toggle),
    .command_op                 (command_op),
    .command_index              (command_index),
    .command_data               (command_data),
    .answer_toggle              (answer_toggle),
    .answer_ok                  (answer_ok),
    .answer_data                (answer_data),
    .log_not_empty              (log_not_empty),
    .log_overflow               (log_overflow),
    .request_hold               (request_hold),
    .checked_empty              (checked_empty),
    .memory_idle                (memory_idle),
    .tags_idle                  (tags_idle),
    .contexts_idle              (contexts_idle),
    .desc_request_valid         (desc_request_valid),
    .desc_request_write         (desc_request_write),
    .desc_request_index         (desc_request_index),
    .desc_request_data          (desc_request_data),
    .desc_request_ready         (desc_request_ready),
    .desc_read_valid            (desc_read_valid),
    .desc_read_data             (desc_read_data),
    .counter_request_valid      (counter_request_valid),
    .counter_request_clear      (counter_request_clear),
    .counter_request_index      (counter_request_index),
    .counter_request_ready      (counter_request_ready),
    .counter_response_valid     (counter_response_valid),
    .counter_response_completed (counter_response_completed),
    .counter_response_inflight  (counter_response_inflight),
    .check_error                (check_error),
    .check_error_cause          (check_error_cause),
    .check_error_handle         (check_error_handle),
    .check_error_counter        (check_error_counter),
    .frame_error                (frame_error),
    .host_write_error           (host_write_error),
    .host_write_error_tag       (host_write_error_tag),
    .host_write_error_counter   (host_write_error_counter),
    .host_read_error            (host_read_error),
    .host_read_error_context    (host_read_error_context),
    .request_busy               (core_access_request_busy),
    .counter_busy               (core_access_counter_busy)
  );

  csr #(
    .ID         (ID),
    .WRITE_TAGS (WRITE_TAGS)
  ) u_csr (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .core_rst        (core_rst),
    .engine_ready    (engine_ready),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .command_toggle  (command_toggle),
    .command_op      (command_op),
    .command_index   (command_index),
    .command_data    (command_data),
    .answer_toggle   (answer_toggle),
    .answer_ok       (answer_ok),
    .answer_data     (answer_data),
    .log_not_empty   (log_not_empty),
    .log_overflow    (log_overflow)
  );

endmodule
