// Core side of the register interface

module csr_core
  import rma_pkg::*;
#(
  parameter int WRITE_TAGS = 256,
  parameter int GET_CONTEXTS = 64,
  localparam int TAG_BITS = $clog2(WRITE_TAGS),
  localparam int CONTEXT_BITS = $clog2(GET_CONTEXTS),
  localparam int INFLIGHT_BITS = TAG_BITS + 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      ctrl_rst,
  input  logic                      scan_en,
  input  logic                      command_toggle,
  input  logic [2:0]                command_op,
  input  logic [HANDLE_BITS-1:0]    command_index,
  input  logic [127:0]              command_data,
  output logic                      answer_toggle,
  output logic                      answer_ok,
  output logic [127:0]              answer_data,
  output logic                      log_not_empty,
  output logic                      log_overflow,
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

  localparam int LOG_DEPTH = 16;
  localparam int LOG_BITS = 4;
  localparam logic [LOG_BITS:0] LOG_LIMIT = (LOG_BITS + 1)'(LOG_DEPTH);

  // Log entry fields below the valid bit; the cause takes what the id field leaves
  localparam int CAUSE_FIELD_BITS = 31 - HANDLE_BITS - COUNTER_BITS - TAG_BITS;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DRAIN,
    DESCRIPTOR,
    COUNTER
  } state_t;

  // Command sequence
  logic   taken_q;
  logic   answer_toggle_q;
  logic   answer_ok_q;
  logic   take;
  logic   finish;
  state_t state_q;
  state_t state_d;
  logic [2:0]             op_q;
  logic [HANDLE_BITS-1:0] index_q;

  // Core accesses
  logic request_hold_q;
  logic desc_request_valid_q;
  logic counter_request_valid_q;
  logic idle_now;
  logic idle_seen_q;
  logic drained;

  // Error events, registered
  logic                        check_q;
  logic                        frame_q;
  logic                        write_error_q;
  logic                        read_error_q;
  logic [CAUSE_FIELD_BITS-1:0] check_cause_q;
  logic [HANDLE_BITS-1:0]      check_handle_q;
  logic [COUNTER_BITS-1:0]     check_counter_q;
  logic [TAG_BITS-1:0]         write_error_tag_q;
  logic [COUNTER_BITS-1:0]     write_error_counter_q;
  logic [CONTEXT_BITS-1:0]     read_error_context_q;

  // Gated wide registers
  logic        enable_q;
  logic        clear_q;
  logic        log_filled;
  logic        clk_wide;
  logic [127:0] data_q;
  logic [127:0] load_data;
  logic [31:0] check_count_q;
  logic [31:0] host_count_q;
  logic [31:0] frame_count_q;
  logic [31:0] log_q [LOG_DEPTH];
  logic [LOG_BITS-1:0] log_head_q;
  logic [LOG_BITS-1:0] log_tail_q;
  logic [LOG_BITS:0]   log_count_q;

  // Error log insertion
  logic                pop;
  logic [LOG_BITS:0]   log_used;
  logic [31:0]         check_entry;
  logic [31:0]         write_entry;
  logic [31:0]         read_entry;
  logic                check_fits;
  logic                write_fits;
  logic                read_fits;
  logic [LOG_BITS-1:0] write_slot;
  logic [LOG_BITS-1:0] read_slot;
  logic [1:0]          inserted;
  logic                dropped;
  logic                clearing_read;
  logic                overflow_q;

  // Take a new command when idle
  assign take = (state_q == IDLE) && (command_toggle != taken_q) && !ctrl_rst;

  // Require two idle cycles in a row, to cover a burst passing from one unit to the next
  assign idle_now = checked_empty && memory_idle && tags_idle && contexts_idle;
  assign drained = idle_now && idle_seen_q;

  // Next state
  always_comb begin
    state_d = state_q;
    finish = 1'b0;
    case (state_q)
      IDLE: begin
        if (take) begin
          case (command_op)
            OP_DESC_READ: state_d = DESCRIPTOR;
            OP_COUNTER_READ,
            OP_COUNTER_CLEAR: state_d = COUNTER;
            default: state_d = LOAD;
          endcase
        end
      end
      LOAD: begin
        if (op_q == OP_DESC_WRITE) begin
          state_d = DRAIN;
        end else begin
          state_d = IDLE;
          finish = 1'b1;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_d = DESCRIPTOR;
        end
      end
      DESCRIPTOR: begin
        if (op_q == OP_DESC_WRITE ? desc_request_ready : desc_read_valid) begin
          state_d = IDLE;
          finish = 1'b1;
        end
      end
      default: begin
        if (counter_response_valid) begin
          state_d = IDLE;
          finish = 1'b1;
        end
      end
    endcase
  end

  // Sequence bits against both resets
  // A core reset echoes the pending toggle with answer_ok low, so a waiting access ends in SLVERR.
  // A control reset zeroes both bits like the control side, so an operation still running
  // answers with the old sequence value, which the control side never waits for.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= command_toggle;
      answer_toggle_q <= command_toggle;
      answer_ok_q <= 1'b0;
    end else if (ctrl_rst) begin
      taken_q <= 1'b0;
      answer_toggle_q <= 1'b0;
    end else begin
      if (take) begin
        taken_q <= command_toggle;
      end
      if (finish) begin
        answer_toggle_q <= taken_q;
        answer_ok_q <= 1'b1;
      end
    end
  end

  // Operation state and requests
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      request_hold_q <= 1'b0;
      desc_request_valid_q <= 1'b0;
      counter_request_valid_q <= 1'b0;
      idle_seen_q <= 1'b0;
    end else begin
      state_q <= state_d;
      idle_seen_q <= (state_q == DRAIN) && idle_now;
      if (take && command_op == OP_DESC_WRITE) begin
        request_hold_q <= 1'b1;
      end else if (finish) begin
        request_hold_q <= 1'b0;
      end
      if ((take && command_op == OP_DESC_READ) || (state_q == DRAIN && drained)) begin
        desc_request_valid_q <= 1'b1;
      end else if (desc_request_ready) begin
        desc_request_valid_q <= 1'b0;
      end
      if (take && (command_op == OP_COUNTER_READ || command_op == OP_COUNTER_CLEAR)) begin
        counter_request_valid_q <= 1'b1;
      end else if (counter_request_ready) begin
        counter_request_valid_q <= 1'b0;
      end
    end
  end

  // Capture the command
  always_ff @(posedge clk) begin
    if (take) begin
      op_q <= command_op;
      index_q <= command_index;
    end
  end

  // Register error events
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
      frame_q <= 1'b0;
      write_error_q <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      check_q <= check_error;
      frame_q <= frame_error;
      write_error_q <= host_write_error;
      read_error_q <= host_read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (check_error) begin
      check_cause_q <= check_error_cause[CAUSE_FIELD_BITS-1:0];
      check_handle_q <= check_error_handle;
      check_counter_q <= check_error_counter;
    end
    if (host_write_error) begin
      write_error_tag_q <= host_write_error_tag;
      write_error_counter_q <= host_write_error_counter;
    end
    if (host_read_error) begin
      read_error_context_q <= host_read_error_context;
    end
  end

  // Open the wide clock one cycle ahead of every update
  // The gated registers reset one cycle behind rst, on the edge the gate opens for.
  always_ff @(posedge clk) begin
    enable_q <= rst || check_error || frame_error || host_write_error || host_read_error
                || (state_d != IDLE && state_d != DRAIN);
    clear_q <= rst;
  end

  clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_wide)
  );

  // Form log entries
  assign check_entry = {1'b1, check_cause_q, check_handle_q, check_counter_q, {TAG_BITS{1'b0}}};
  assign write_entry = {1'b1, CAUSE_HOST_WRITE[CAUSE_FIELD_BITS-1:0], {HANDLE_BITS{1'b0}}, write_error_counter_q,
                        write_error_tag_q};
  assign read_entry = {1'b1, CAUSE_HOST_READ[CAUSE_FIELD_BITS-1:0], {HANDLE_BITS{1'b0}}, {COUNTER_BITS{1'b0}},
                       {(TAG_BITS - CONTEXT_BITS){1'b0}}, read_error_context_q};

  // Place entries in fixed order and drop what does not fit
  assign pop = (state_q == LOAD) && (op_q == OP_LOG_POP) && log_filled;
  assign log_used = log_count_q - {{LOG_BITS{1'b0}}, pop};
  assign check_fits = check_q && (log_used < LOG_LIMIT);
  assign write_fits = write_error_q && (log_used + {{LOG_BITS{1'b0}}, check_fits} < LOG_LIMIT);
  assign write_slot = log_tail_q + {{(LOG_BITS - 1){1'b0}}, check_fits};
  assign read_slot = write_slot + {{(LOG_BITS - 1){1'b0}}, write_fits};
  assign read_fits = read_error_q && (log_used + {{LOG_BITS{1'b0}}, check_fits} + {{LOG_BITS{1'b0}}, write_fits}
                     < LOG_LIMIT);
  assign inserted = {1'b0, check_fits} + {1'b0, write_fits} + {1'b0, read_fits};

  // Overflow flag
  // Set when an entry is dropped because the log is full, cleared by a log read that returns the empty entry.
  // A read that pops a full log makes room in the same cycle, so an entry arriving then is kept, not dropped;
  // a clearing read finds the log empty, so nothing can be dropped in its cycle.
  assign dropped = (check_q && !check_fits) || (write_error_q && !write_fits) || (read_error_q && !read_fits);
  assign clearing_read = (state_q == LOAD) && (op_q == OP_LOG_POP) && !log_filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= 1'b0;
    end else if (dropped) begin
      overflow_q <= 1'b1;
    end else if (clearing_read) begin
      overflow_q <= 1'b0;
    end
  end

  // Count errors and keep the log pointers
  always_ff @(posedge clk_wide) begin
    if (clear_q) begin
      check_count_q <= '0;
      host_count_q <= '0;
      frame_count_q <= '0;
      log_head_q <= '0;
      log_tail_q <= '0;
      log_count_q <= '0;
    end else begin
      check_count_q <= check_count_q + {31'd0, check_q};
      host_count_q <= host_count_q + {31'd0, write_error_q} + {31'd0, read_error_q};
      frame_count_q <= frame_count_q + {31'd0, frame_q};
      log_head_q <= log_head_q + {{(LOG_BITS - 1){1'b0}}, pop};
      log_tail_q <= log_tail_q + {{(LOG_BITS - 2){1'b0}}, inserted};
      log_count_q <= log_used + {{(LOG_BITS - 1){1'b0}}, inserted};
    end
  end

  // Write log entries
  always_ff @(posedge clk_wide) begin
    for (int slot = 0; slot < LOG_DEPTH; slot++) begin
      if (check_fits && log_tail_q == LOG_BITS'(slot)) begin
        log_q[slot] <= check_entry;
      end
      if (write_fits && write_slot == LOG_BITS'(slot)) begin
        log_q[slot] <= write_entry;
      end
      if (read_fits && read_slot == LOG_BITS'(slot)) begin
        log_q[slot] <= read_entry;
      end
    end
  end

  // Select the answer of a local operation
  always_comb begin
    case (op_q)
      OP_DESC_WRITE: load_data = command_data;
      OP_LOG_POP: load_data = {96'd0, log_filled ? log_q[log_head_q] : 32'd0};
      default: begin
        case (index_q[1:0])
          2'd0: load_data = {96'd0, check_count_q};
          2'd1: load_data = {96'd0, host_count_q};
          default: load_data = {96'd0, frame_count_q};
        endcase
      end
    endcase
  end

  // Hold descriptor data and answers
  always_ff @(posedge clk_wide) begin
    if (state_q == LOAD) begin
      data_q <= load_data;
    end else if (desc_read_valid) begin
      data_q <= desc_read_data;
    end else if (counter_response_valid) begin
      data_q <= {{(80 - INFLIGHT_BITS){1'b0}}, counter_response_inflight, 8'd0, counter_response_completed};
    end
  end

  // Outputs
  assign answer_toggle = answer_toggle_q;
  assign answer_ok = answer_ok_q;
  assign answer_data = data_q;
  assign log_filled = (log_count_q != '0);

  // The log pointers clear one cycle behind rst, so the flag is held low in that cycle to keep IRQ_STATUS and
  // irq in step with the rest of the reset.
  assign log_not_empty = log_filled && !clear_q;
  assign log_overflow = overflow_q;
  assign request_hold = request_hold_q;
  assign desc_request_valid = desc_request_valid_q;
  assign desc_request_write = (op_q == OP_DESC_WRITE);
  assign desc_request_index = index_q;
  assign desc_request_data = data_q;
  assign counter_request_valid = counter_request_valid_q;
  assign counter_request_clear = (op_q == OP_COUNTER_CLEAR);
  assign counter_request_index = index_q[COUNTER_BITS-1:0];
  assign request_busy = (state_q == DRAIN) || (state_q == DESCRIPTOR);
  assign counter_busy = (state_q == COUNTER);

endmodule
