// Descriptor table and window check

module window_check
  import rma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    advance,
  input  logic                    request_valid,
  input  logic [HANDLE_BITS-1:0]  request_handle,
  input  logic [KEY_BITS-1:0]     request_key,
  input  logic                    request_get,
  input  logic [OFFSET_BITS-1:0]  request_offset,
  input  logic [LENGTH_BITS-1:0]  request_length,
  input  logic [COUNTER_BITS-1:0] request_counter,
  input  logic                    request_hold,
  output logic                    header_stall,
  output logic                    verdict_pass,
  output logic [63:0]             verdict_address,
  output logic                    check_error,
  output logic [3:0]              check_error_cause,
  output logic [HANDLE_BITS-1:0]  check_error_handle,
  output logic [COUNTER_BITS-1:0] check_error_counter,
  input  logic                    desc_request_valid,
  input  logic                    desc_request_write,
  input  logic [HANDLE_BITS-1:0]  desc_request_index,
  input  descriptor_t             desc_request_data,
  output logic                    desc_request_ready,
  output logic                    desc_read_valid,
  output descriptor_t             desc_read_data,
  output logic                    init_done,
  output logic                    busy
);

  // Table ports
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read [4];
  logic [1:0]   read_bank_q;

  // Clearing after reset
  logic       clearing_q;
  logic [7:0] clear_index_q;
  logic       init_done_q;

  // Software access
  logic desc_grant;
  logic desc_done_q;
  logic desc_wrote_q;
  logic desc_read_valid_q;

  // Header fields the check needs
  typedef struct packed {
    logic [HANDLE_BITS-1:0]  handle;
    logic [KEY_BITS-1:0]     key;
    logic                    get;
    logic [OFFSET_BITS-1:0]  offset;
    logic [OFFSET_BITS:0]    limit;
    logic                    length_ok;
    logic [COUNTER_BITS-1:0] counter;
  } probe_t;

  // Header in the address and data stages
  probe_t                  probe;
  logic                    head_b_q;
  probe_t                  b_probe_q;
  logic                    head_c_q;
  probe_t                  c_probe_q;
  descriptor_t             entry_q;

  // Verdict
  logic                    key_match;
  logic                    allowed;
  logic                    in_bounds;
  logic [3:0]              cause;
  logic [51:0]             page;
  logic                    verdict_pass_q;
  logic [63:0]             verdict_address_q;
  logic                    check_error_q;
  logic [3:0]              cause_q;
  logic [HANDLE_BITS-1:0]  handle_q;
  logic [COUNTER_BITS-1:0] counter_q;

  // Descriptor banks, interleaved by handle bits 1:0
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_sp_256x128 u_table (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read[bank])
    );
  end

  // Clear every entry after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b1;
      clear_index_q <= 8'd0;
      init_done_q <= 1'b0;
    end else if (clearing_q) begin
      clear_index_q <= clear_index_q + 8'd1;
      clearing_q <= (clear_index_q != 8'd255);
      init_done_q <= (clear_index_q == 8'd255);
    end
  end

  // Software takes the port once no header needs the table output or the entry register
  // Headers wait while a software access is pending, so the port is free of them.
  assign desc_grant = desc_request_valid && !desc_done_q && !clearing_q && !head_b_q && !head_c_q;
  assign header_stall = request_hold || desc_request_valid;

  // Select the port owner
  always_comb begin
    if (clearing_q) begin
      bank_enable = 4'b1111;
      bank_write = 1'b1;
      bank_address = clear_index_q;
    end else if (desc_grant) begin
      bank_enable = 4'b0001 << desc_request_index[1:0];
      bank_write = desc_request_write;
      bank_address = desc_request_index[HANDLE_BITS-1:2];
    end else begin
      bank_enable = {4{request_valid}} & (4'b0001 << request_handle[1:0]);
      bank_write = 1'b0;
      bank_address = request_handle[HANDLE_BITS-1:2];
    end
  end

  assign bank_write_data = clearing_q ? '0 : desc_request_data;

  // Track software access
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_done_q <= 1'b0;
      desc_read_valid_q <= 1'b0;
    end else begin
      desc_done_q <= desc_grant;
      desc_read_valid_q <= desc_done_q && !desc_wrote_q;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_grant) begin
      desc_wrote_q <= desc_request_write;
      read_bank_q <= desc_request_index[1:0];
    end else if (request_valid) begin
      read_bank_q <= request_handle[1:0];
    end
  end

  // Address stage
  always_ff @(posedge clk) begin
    if (rst) begin
      head_b_q <= 1'b0;
      head_c_q <= 1'b0;
    end else if (advance) begin
      head_b_q <= request_valid;
      head_c_q <= head_b_q;
    end
  end

  assign probe.handle = request_handle;
  assign probe.key = request_key;
  assign probe.get = request_get;
  assign probe.offset = request_offset;
  assign probe.limit = {1'b0, request_offset} + (OFFSET_BITS + 1)'(request_length);
  assign probe.length_ok = (request_length != '0) && (request_length <= LENGTH_BITS'(MAX_LENGTH));
  assign probe.counter = request_counter;

  always_ff @(posedge clk) begin
    if (advance) begin
      b_probe_q <= probe;
    end
  end

  // Data stage, entry registered after the bank mux
  always_ff @(posedge clk) begin
    if (advance && head_b_q) begin
      c_probe_q <= b_probe_q;
    end
    if ((advance && head_b_q) || (desc_done_q && !desc_wrote_q)) begin
      entry_q <= descriptor_t'(bank_read[read_bank_q]);
    end
  end

  // Compare and form the host address
  assign key_match = (entry_q.key == c_probe_q.key);
  assign allowed = c_probe_q.get ? entry_q.read : entry_q.write;
  assign in_bounds = (c_probe_q.limit <= {1'b0, entry_q.size});
  assign page = entry_q.base + 52'(c_probe_q.offset[OFFSET_BITS-1:12]);

  always_comb begin
    if (!entry_q.valid) begin
      cause = CAUSE_INVALID;
    end else if (!key_match) begin
      cause = CAUSE_KEY;
    end else if (!allowed) begin
      cause = CAUSE_PERMISSION;
    end else if (!c_probe_q.length_ok) begin
      cause = CAUSE_LENGTH;
    end else if (!in_bounds) begin
      cause = CAUSE_BOUNDS;
    end else begin
      cause = 4'd0;
    end
  end

  // Verdict stage
  always_ff @(posedge clk) begin
    if (advance && head_c_q) begin
      verdict_pass_q <= (cause == 4'd0);
      verdict_address_q <= {page, c_probe_q.offset[11:0]};
    end
    if (advance && head_c_q && (cause != 4'd0)) begin
      cause_q <= cause;
      handle_q <= c_probe_q.handle;
      counter_q <= c_probe_q.counter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_error_q <= 1'b0;
    end else begin
      check_error_q <= advance && head_c_q && (cause != 4'd0);
    end
  end

  assign verdict_pass = verdict_pass_q;
  assign verdict_address = verdict_address_q;
  assign check_error = check_error_q;
  assign check_error_cause = cause_q;
  assign check_error_handle = handle_q;
  assign check_error_counter = counter_q;
  assign desc_request_ready = desc_done_q;
  assign desc_read_valid = desc_read_valid_q;
  assign desc_read_data = entry_q;
  assign init_done = init_done_q;
  assign busy = clearing_q || desc_request_valid || desc_done_q || desc_read_valid_q
                || check_error_q || head_b_q || head_c_q;

endmodule
