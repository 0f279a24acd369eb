// Register interface

module csr
  import rma_pkg::*;
#(
  parameter logic [31:0] ID = 32'h524D_4103,
  parameter int WRITE_TAGS = 256,
  localparam int INFLIGHT_BITS = $clog2(WRITE_TAGS) + 1
) (
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst,
  input  logic                   core_rst,
  input  logic                   engine_ready,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [7:0]             s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   irq,
  output logic                   command_toggle,
  output logic [2:0]             command_op,
  output logic [HANDLE_BITS-1:0] command_index,
  output logic [127:0]           command_data,
  input  logic                   answer_toggle,
  input  logic                   answer_ok,
  input  logic [127:0]           answer_data,
  input  logic                   log_not_empty,
  input  logic                   log_overflow
);

  // The engine and its major version; the low byte of ID is the metal revision
  localparam logic [23:0] ENGINE_ID = ID[31:8];
  localparam logic [7:0] REVISION = ID[7:0];
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h02;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h03;
  localparam logic [5:0] WORD_ERR_CHECK = 6'h04;
  localparam logic [5:0] WORD_ERR_HOST = 6'h05;
  localparam logic [5:0] WORD_ERR_FRAME = 6'h06;
  localparam logic [5:0] WORD_ERR_LOG = 6'h07;
  localparam logic [5:0] WORD_DESC_INDEX = 6'h08;
  localparam logic [5:0] WORD_DESC_CMD = 6'h09;
  localparam logic [5:0] WORD_DESC_WORD0 = 6'h0C;
  localparam logic [5:0] WORD_DESC_WORD1 = 6'h0D;
  localparam logic [5:0] WORD_DESC_WORD2 = 6'h0E;
  localparam logic [5:0] WORD_DESC_WORD3 = 6'h0F;
  localparam logic [5:0] WORD_CNT_INDEX = 6'h10;
  localparam logic [5:0] WORD_CNT_LO = 6'h11;
  localparam logic [5:0] WORD_CNT_HI = 6'h12;
  localparam logic [5:0] WORD_CNT_CLEAR = 6'h13;

  // Write channel
  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_wait_q;
  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        write_decode;
  logic [5:0]  write_word;
  logic        write_local;
  logic        write_core;
  logic [2:0]  write_op;
  logic        write_valid;

  // Read channel
  logic        arready_q;
  logic        ar_held_q;
  logic [7:0]  read_address_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        read_wait_q;
  logic        ar_take;
  logic        r_done;
  logic        read_decode;
  logic [5:0]  read_word;
  logic        read_local;
  logic        read_core;
  logic [2:0]  read_op;
  logic [31:0] read_data;

  // Core commands
  logic                   core_ready;
  logic                   command_toggle_q;
  logic                   command_busy_q;
  logic                   command_read_q;
  logic [2:0]             command_op_q;
  logic [HANDLE_BITS-1:0] command_index_q;
  logic                   grant_write;
  logic                   grant_read;
  logic                   issue;
  logic [2:0]             issue_op;
  logic [HANDLE_BITS-1:0] issue_index;
  logic                   answered;
  logic                   answered_write;
  logic                   answered_read;

  // Metal revision
  logic [7:0]               revision;

  // Local registers
  logic                     irq_enable_q;
  logic                     irq_q;
  logic [HANDLE_BITS-1:0]   descriptor_index_q;
  logic [31:0]              descriptor_word_q [4];
  logic [COUNTER_BITS-1:0]  counter_index_q;
  logic [7:0]               counter_high_q;
  logic [INFLIGHT_BITS-1:0] counter_inflight_q;

  revision_id #(.REVISION(REVISION)) u_revision (
    .revision (revision)
  );

  // Handshakes
  assign aw_take = s_axil_awvalid && awready_q;
  assign w_take = s_axil_wvalid && wready_q;
  assign ar_take = s_axil_arvalid && arready_q;
  assign b_done = bvalid_q && s_axil_bready;
  assign r_done = rvalid_q && s_axil_rready;

  // Decode once both halves of a write are held
  assign write_decode = aw_held_q && w_held_q && !bvalid_q && !write_wait_q;
  assign write_word = write_address_q[7:2];
  assign write_valid = (write_address_q[1:0] == 2'b00) && (write_strobe_q == 4'hF);

  always_comb begin
    write_local = 1'b0;
    write_core = 1'b0;
    write_op = OP_DESC_WRITE;
    case (write_word)
      WORD_IRQ_ENABLE,
      WORD_DESC_INDEX,
      WORD_DESC_WORD0,
      WORD_DESC_WORD1,
      WORD_DESC_WORD2,
      WORD_CNT_INDEX: write_local = 1'b1;
      WORD_DESC_CMD: begin
        write_core = (write_data_q == 32'd1);
        write_op = OP_DESC_READ;
      end
      WORD_DESC_WORD3: write_core = 1'b1;
      WORD_CNT_CLEAR: begin
        write_core = 1'b1;
        write_op = OP_COUNTER_CLEAR;
      end
      default: write_local = 1'b0;
    endcase
  end

  // Decode a held read
  assign read_decode = ar_held_q && !rvalid_q && !read_wait_q;
  assign read_word = read_address_q[7:2];

  always_comb begin
    read_local = 1'b1;
    read_core = 1'b0;
    read_op = OP_ERROR_READ;
    read_data = '0;
    case (read_word)
      WORD_ID: read_data = {ENGINE_ID, revision};
      WORD_STATUS: read_data = {31'd0, core_ready};
      WORD_IRQ_ENABLE: read_data = {31'd0, irq_enable_q};
      WORD_IRQ_STATUS: read_data = {30'd0, log_overflow, log_not_empty};
      WORD_ERR_CHECK,
      WORD_ERR_HOST,
      WORD_ERR_FRAME: begin
        read_local = 1'b0;
        read_core = 1'b1;
      end
      WORD_ERR_LOG: begin
        read_local = 1'b0;
        read_core = 1'b1;
        read_op = OP_LOG_POP;
      end
      WORD_DESC_INDEX: read_data = {{(32 - HANDLE_BITS){1'b0}}, descriptor_index_q};
      WORD_DESC_WORD0,
      WORD_DESC_WORD1,
      WORD_DESC_WORD2,
      WORD_DESC_WORD3: read_data = descriptor_word_q[read_word[1:0]];
      WORD_CNT_INDEX: read_data = {{(32 - COUNTER_BITS){1'b0}}, counter_index_q};
      WORD_CNT_LO: begin
        read_local = 1'b0;
        read_core = 1'b1;
        read_op = OP_COUNTER_READ;
      end
      WORD_CNT_HI: read_data = {{(16 - INFLIGHT_BITS){1'b0}}, counter_inflight_q, 8'd0, counter_high_q};
      default: read_local = 1'b0;
    endcase
  end

  // Share the core port, writes first
  assign core_ready = !core_rst && engine_ready;
  assign grant_write = write_wait_q && !command_busy_q;
  assign grant_read = read_wait_q && !command_busy_q && !write_wait_q;
  assign issue = (grant_write || grant_read) && core_ready;
  assign issue_op = grant_write ? write_op : read_op;

  always_comb begin
    case (issue_op)
      OP_DESC_WRITE,
      OP_DESC_READ: issue_index = descriptor_index_q;
      OP_ERROR_READ: issue_index = {{(HANDLE_BITS - 2){1'b0}}, read_word[1:0]};
      default: issue_index = {{(HANDLE_BITS - COUNTER_BITS){1'b0}}, counter_index_q};
    endcase
  end

  // Match the answer against the command's sequence bit
  assign answered = command_busy_q && (answer_toggle == command_toggle_q);
  assign answered_write = answered && !command_read_q;
  assign answered_read = answered && command_read_q;

  // Write channel control
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      write_wait_q <= 1'b0;
    end else begin
      aw_held_q <= aw_take || (aw_held_q && !b_done);
      w_held_q <= w_take || (w_held_q && !b_done);
      awready_q <= !(aw_take || (aw_held_q && !b_done));
      wready_q <= !(w_take || (w_held_q && !b_done));
      if (write_decode && write_valid && write_core) begin
        write_wait_q <= 1'b1;
      end else if ((grant_write && !core_ready) || answered_write) begin
        write_wait_q <= 1'b0;
      end
      if (write_decode && !(write_valid && write_core)) begin
        bvalid_q <= 1'b1;
      end else if ((grant_write && !core_ready) || answered_write) begin
        bvalid_q <= 1'b1;
      end else if (b_done) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Write response code
  always_ff @(posedge ctrl_clk) begin
    if (write_decode) begin
      bresp_q <= (write_valid && write_local) ? RESP_OKAY : RESP_SLVERR;
    end else if (grant_write && !core_ready) begin
      bresp_q <= RESP_SLVERR;
    end else if (answered_write) begin
      bresp_q <= answer_ok ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Capture write address and data
  always_ff @(posedge ctrl_clk) begin
    if (aw_take) begin
      write_address_q <= s_axil_awaddr;
    end
    if (w_take) begin
      write_data_q <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
  end

  // Read channel control
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      arready_q <= 1'b0;
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_wait_q <= 1'b0;
    end else begin
      ar_held_q <= ar_take || (ar_held_q && !r_done);
      arready_q <= !(ar_take || (ar_held_q && !r_done));
      if (read_decode && read_core && read_address_q[1:0] == 2'b00) begin
        read_wait_q <= 1'b1;
      end else if ((grant_read && !core_ready) || answered_read) begin
        read_wait_q <= 1'b0;
      end
      if (read_decode && !(read_core && read_address_q[1:0] == 2'b00)) begin
        rvalid_q <= 1'b1;
      end else if ((grant_read && !core_ready) || answered_read) begin
        rvalid_q <= 1'b1;
      end else if (r_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Read response data and code
  always_ff @(posedge ctrl_clk) begin
    if (read_decode) begin
      rresp_q <= (read_local && read_address_q[1:0] == 2'b00) ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= (read_address_q[1:0] == 2'b00) ? read_data : 32'd0;
    end else if (grant_read && !core_ready) begin
      rresp_q <= RESP_SLVERR;
      rdata_q <= 32'd0;
    end else if (answered_read) begin
      rresp_q <= answer_ok ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= answer_ok ? answer_data[31:0] : 32'd0;
    end
  end

  // Capture read address
  always_ff @(posedge ctrl_clk) begin
    if (ar_take) begin
      read_address_q <= s_axil_araddr;
    end
  end

  // Issue core commands
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      command_toggle_q <= 1'b0;
      command_busy_q <= 1'b0;
    end else if (issue) begin
      command_toggle_q <= !command_toggle_q;
      command_busy_q <= 1'b1;
    end else if (answered) begin
      command_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (issue) begin
      command_read_q <= !grant_write;
      command_op_q <= issue_op;
      command_index_q <= issue_index;
    end
  end

  // Local registers
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      irq_enable_q <= 1'b0;
      irq_q <= 1'b0;
      descriptor_index_q <= '0;
      counter_index_q <= '0;
      counter_high_q <= '0;
      counter_inflight_q <= '0;
      for (int word = 0; word < 4; word++) begin
        descriptor_word_q[word] <= '0;
      end
    end else begin
      irq_q <= irq_enable_q && log_not_empty;
      if (write_decode && write_valid && write_local) begin
        case (write_word)
          WORD_IRQ_ENABLE: irq_enable_q <= write_data_q[0];
          WORD_DESC_INDEX: descriptor_index_q <= write_data_q[HANDLE_BITS-1:0];
          WORD_CNT_INDEX: counter_index_q <= write_data_q[COUNTER_BITS-1:0];
          default: descriptor_word_q[write_word[1:0]] <= write_data_q;
        endcase
      end
      if (answered_write && answer_ok && command_op_q == OP_DESC_READ) begin
        for (int word = 0; word < 4; word++) begin
          descriptor_word_q[word] <= answer_data[32*word +: 32];
        end
      end
      if (answered_write && answer_ok && command_op_q == OP_DESC_WRITE) begin
        descriptor_word_q[3] <= write_data_q;
      end
      if (answered_read && answer_ok && command_op_q == OP_COUNTER_READ) begin
        counter_high_q <= answer_data[COMPLETED_BITS-1:32];
        counter_inflight_q <= answer_data[48 +: INFLIGHT_BITS];
      end
    end
  end

  // Outputs
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;
  assign irq = irq_q;
  assign command_toggle = command_toggle_q;
  assign command_op = command_op_q;
  assign command_index = command_index_q;
  assign command_data = {write_data_q, descriptor_word_q[2], descriptor_word_q[1], descriptor_word_q[0]};

endmodule
