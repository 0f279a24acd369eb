// Memory master

module mem_master
  import rma_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 16,
  parameter int WRITE_TAGS = 256,
  parameter int GET_CONTEXTS = 64,
  localparam int TAG_BITS = $clog2(WRITE_TAGS),
  localparam int CONTEXT_BITS = $clog2(GET_CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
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

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ADDRESS_BITS = TAG_BITS + 64 + 8;
  localparam int WRITE_BITS = 1 + STROBE_BITS + DATA_BITS;
  localparam int READ_BITS = CONTEXT_BITS + 64 + 8;

  // One W beat, or one AR, as the output stage needs it
  typedef struct packed {
    logic                   get;
    logic                   first;
    logic                   last;
    logic [TAG_BITS-1:0]    id;
    logic [63:0]            address;
    logic [7:0]             beats;
    logic [STROBE_BITS-1:0] strobe;
    logic [DATA_BITS-1:0]   data;
  } entry_t;

  // Issue slots
  beat_t [1:0] slot_q;
  logic [1:0] slot_valid_q;
  logic [1:0] slot_valid_next;
  logic       write_slot_q;
  logic       read_slot_q;
  logic       beat_ready_q;
  logic       beat_take;
  beat_t      head;
  logic       head_valid;

  // Issue decision
  logic fence_ready_q;
  logic fence_wait;
  logic tag_wait;
  logic context_wait;
  logic advance;

  // Request queue
  entry_t [DEPTH-1:0]   queue_q;
  logic [DEPTH-1:0]     queue_write_q;
  logic [DEPTH-1:0]     queue_read_q;
  logic [COUNT_BITS-1:0] queue_count_q;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic                 queue_full_q;
  logic                 queue_empty_q;
  entry_t               queue_in;
  entry_t               queue_head;
  logic                 pop;

  // Output stage
  logic                    address_in_ready;
  logic                    write_in_ready;
  logic                    read_in_ready;
  logic                    address_in_valid;
  logic                    write_in_valid;
  logic                    read_in_valid;
  logic [ADDRESS_BITS-1:0] address_out;
  logic [WRITE_BITS-1:0]   write_out;
  logic [READ_BITS-1:0]    read_out;
  logic                    occupied;

  // Take beats into two slots, so beat_ready is a register
  assign beat_take = beat_valid && beat_ready_q;
  assign head = slot_q[read_slot_q];
  assign head_valid = slot_valid_q[read_slot_q];

  // Clock each slot only when it takes a beat
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic  slot_clk;
    beat_t data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_take && write_slot_q == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= beat;
    end

    assign slot_q[slot] = data_q;
  end

  always_comb begin
    slot_valid_next = slot_valid_q;
    if (beat_take) begin
      slot_valid_next[write_slot_q] = 1'b1;
    end
    if (advance) begin
      slot_valid_next[read_slot_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      beat_ready_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_next;
      write_slot_q <= write_slot_q ^ beat_take;
      read_slot_q <= read_slot_q ^ advance;
      beat_ready_q <= !(&slot_valid_next);
    end
  end

  // Sample the fence check a cycle before use, to keep the
  // counter lookup out of the issue path. No beat issues while the
  // sampled head waits, so the sample cannot miss a new burst.
  assign fence_counter = head.counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_ready_q <= 1'b0;
    end else begin
      fence_ready_q <= head_valid && !fence_busy && !advance;
    end
  end

  // Issue the head beat
  assign fence_wait = head.first && head.fence && !fence_ready_q;
  assign tag_wait = head.first && !head.get && !(tag_valid && issue_ready);
  assign context_wait = head.get && !context_valid;
  assign advance = head_valid && !queue_full_q && !fence_wait && !tag_wait && !context_wait;

  assign issue_valid = advance && head.first && !head.get;
  assign issue_counter = head.counter;
  assign issue_bytes = head.bytes;
  assign context_take = advance && head.get;
  assign context_reply_tag = head.reply_tag;
  assign context_offset = head.offset;
  assign context_bytes = head.bytes;

  // Form the queue entry with its tag or context
  always_comb begin
    queue_in.get = head.get;
    queue_in.first = head.first;
    queue_in.last = head.last;
    queue_in.id = head.get ? TAG_BITS'(context_id) : tag_id;
    queue_in.address = head.address;
    queue_in.beats = head.beats;
    queue_in.strobe = head.strobe;
    queue_in.data = head.data;
  end

  // Write the free entry whenever a head waits, and commit it on advance.
  // The write enable then depends on registers only, and it gates the entry's clock.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic   entry_clk;
    entry_t data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (head_valid && !queue_full_q && queue_write_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= queue_in;
    end

    assign queue_q[entry] = data_q;
  end

  // Read the head entry through a one-hot pointer
  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_head = queue_head | (queue_read_q[i] ? queue_q[i] : '0);
    end
  end

  // Pop when every channel the entry feeds has room. The first W beat
  // enters its output register with its AW, and later beats do not wait
  // for the AW handshake, as AXI4 allows. While awready stays low, W can
  // therefore complete up to two bursts whose AW is not yet accepted.
  assign pop = !queue_empty_q
            && (queue_head.get ? read_in_ready
                               : write_in_ready && (address_in_ready || !queue_head.first));

  assign queue_count_next = queue_count_q + COUNT_BITS'(advance) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= DEPTH'(1);
      queue_read_q <= DEPTH'(1);
      queue_count_q <= '0;
      queue_full_q <= 1'b0;
      queue_empty_q <= 1'b1;
    end else begin
      if (advance) begin
        queue_write_q <= {queue_write_q[DEPTH-2:0], queue_write_q[DEPTH-1]};
      end
      if (pop) begin
        queue_read_q <= {queue_read_q[DEPTH-2:0], queue_read_q[DEPTH-1]};
      end
      queue_count_q <= queue_count_next;
      queue_full_q <= queue_count_next == COUNT_BITS'(DEPTH);
      queue_empty_q <= queue_count_next == '0;
    end
  end

  // AW, W and AR output registers
  assign address_in_valid = pop && !queue_head.get && queue_head.first;
  assign write_in_valid = pop && !queue_head.get;
  assign read_in_valid = pop && queue_head.get;

  skid_buffer #(
    .WIDTH (ADDRESS_BITS)
  ) u_address (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (address_in_valid),
    .in_data   ({queue_head.id, queue_head.address, queue_head.beats}),
    .in_ready  (address_in_ready),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (address_out)
  );

  skid_buffer #(
    .WIDTH (WRITE_BITS)
  ) u_write (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (write_in_valid),
    .in_data   ({queue_head.last, queue_head.strobe, queue_head.data}),
    .in_ready  (write_in_ready),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (write_out)
  );

  skid_buffer #(
    .WIDTH (READ_BITS)
  ) u_read (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (read_in_valid),
    .in_data   ({queue_head.id[CONTEXT_BITS-1:0], queue_head.address, queue_head.beats}),
    .in_ready  (read_in_ready),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (read_out)
  );

  assign {m_axi_awid, m_axi_awaddr, m_axi_awlen} = address_out;
  assign {m_axi_wlast, m_axi_wstrb, m_axi_wdata} = write_out;
  assign {m_axi_arid, m_axi_araddr, m_axi_arlen} = read_out;

  // Activity
  assign occupied = |slot_valid_q
               || !queue_empty_q
               || m_axi_awvalid || !address_in_ready
               || m_axi_wvalid || !write_in_ready
               || m_axi_arvalid || !read_in_ready;

  assign idle = !occupied;

  // A taken beat issues next cycle, so wake the neighbours now
  assign busy = occupied || beat_valid || !beat_ready_q;

  assign beat_ready = beat_ready_q;

endmodule
