// Register interface unit test

module csr_tb;
  import rma_pkg::*;

  // Engine sizes
  localparam int TAG_BITS = 8;
  localparam int CONTEXT_BITS = 6;
  localparam int INFLIGHT_BITS = 9;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ERR_CHECK = 8'h10;
  localparam logic [7:0] ERR_HOST = 8'h14;
  localparam logic [7:0] ERR_FRAME = 8'h18;
  localparam logic [7:0] ERR_LOG = 8'h1C;
  localparam logic [7:0] DESC_INDEX = 8'h20;
  localparam logic [7:0] DESC_CMD = 8'h24;
  localparam logic [7:0] DESC_WORD0 = 8'h30;
  localparam logic [7:0] DESC_WORD1 = 8'h34;
  localparam logic [7:0] DESC_WORD2 = 8'h38;
  localparam logic [7:0] DESC_WORD3 = 8'h3C;
  localparam logic [7:0] CNT_INDEX = 8'h40;
  localparam logic [7:0] CNT_LO = 8'h44;
  localparam logic [7:0] CNT_HI = 8'h48;
  localparam logic [7:0] CNT_CLEAR = 8'h4C;

  // Clocks, resets and phase
  logic clk;
  logic ctrl_clk;
  logic core_rst;
  logic ctrl_rst;
  logic engine_ready;

  // Register port
  logic        awvalid;
  logic        awready;
  logic [7:0]  awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [7:0]  araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // Between the two halves
  logic                   command_toggle;
  logic [2:0]             command_op;
  logic [HANDLE_BITS-1:0] command_index;
  logic [127:0]           command_data;
  logic                   answer_toggle;
  logic                   answer_ok;
  logic [127:0]           answer_data;
  logic                   log_not_empty;

  // Request path stand-in
  logic                   request_hold;
  logic                   checked_empty;
  logic                   memory_idle;
  logic                   tags_idle;
  logic                   contexts_idle;
  logic                   desc_request_valid;
  logic                   desc_request_write;
  logic [HANDLE_BITS-1:0] desc_request_index;
  descriptor_t            desc_request_data;
  logic                   desc_request_ready;
  logic                   desc_read_valid;
  descriptor_t            desc_read_data;
  logic [127:0]           table_q [1024];
  int                     desc_delay;
  int                     desc_writes;
  int                     desc_reads;

  // Completion stand-in
  logic                      counter_request_valid;
  logic                      counter_request_clear;
  logic [COUNTER_BITS-1:0]   counter_request_index;
  logic                      counter_request_ready;
  logic                      counter_response_valid;
  logic [COMPLETED_BITS-1:0] counter_response_completed;
  logic [INFLIGHT_BITS-1:0]  counter_response_inflight;
  logic [COMPLETED_BITS-1:0] completed_q [512];
  logic [INFLIGHT_BITS-1:0]  inflight_q [512];
  logic                      counter_stall;
  int                        counter_delay;
  int                        counter_requests;

  // Error events
  logic                    check_error;
  logic [3:0]              check_error_cause;
  logic [HANDLE_BITS-1:0]  check_error_handle;
  logic [COUNTER_BITS-1:0] check_error_counter;
  logic                    frame_error;
  logic                    host_write_error;
  logic [TAG_BITS-1:0]     host_write_error_tag;
  logic [COUNTER_BITS-1:0] host_write_error_counter;
  logic                    host_read_error;
  logic [CONTEXT_BITS-1:0] host_read_error_context;
  logic                    request_busy;
  logic                    counter_busy;

  // Reference model
  logic [31:0] log_model [$];
  logic [31:0] check_model;
  logic [31:0] host_model;
  logic [31:0] frame_model;
  int          failures;
  int          bready_delay;
  int          rready_delay;
  bit          core_reset_seen;

  // Generate both clocks with aligned rising edges
  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      ctrl_clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk = 1'b1;
      ctrl_clk = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  // Note whether the control side samples a core reset
  always @(posedge ctrl_clk) begin
    if (core_rst) begin
      core_reset_seen <= 1'b1;
    end
  end

  csr u_csr (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .core_rst       (core_rst),
    .engine_ready   (engine_ready),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .irq            (irq),
    .command_toggle (command_toggle),
    .command_op     (command_op),
    .command_index  (command_index),
    .command_data   (command_data),
    .answer_toggle  (answer_toggle),
    .answer_ok      (answer_ok),
    .answer_data    (answer_data),
    .log_not_empty  (log_not_empty)
  );

  csr_core u_csr_core (
    .clk                        (clk),
    .rst                        (core_rst),
    .ctrl_rst                   (ctrl_rst),
    .scan_en                    (1'b0),
    .command_toggle             (command_toggle),
    .command_op                 (command_op),
    .command_index              (command_index),
    .command_data               (command_data),
    .answer_toggle              (answer_toggle),
    .answer_ok                  (answer_ok),
    .answer_data                (answer_data),
    .log_not_empty              (log_not_empty),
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
    .request_busy               (request_busy),
    .counter_busy               (counter_busy)
  );

  // Descriptor table: ready after a delay, read data one cycle later
  always @(posedge clk) begin
    desc_request_ready <= 1'b0;
    desc_read_valid <= 1'b0;
    if (core_rst) begin
      desc_delay <= 0;
    end else if (desc_request_valid && !desc_request_ready) begin
      if (desc_delay == 3) begin
        desc_delay <= 0;
        desc_request_ready <= 1'b1;
        if (desc_request_write) begin
          if (!(request_hold && checked_empty && memory_idle && tags_idle && contexts_idle)) begin
            $display("csr_tb: FAIL descriptor write without drain");
            failures <= failures + 1;
          end
          table_q[desc_request_index] <= desc_request_data;
          desc_writes <= desc_writes + 1;
        end else begin
          desc_read_valid <= 1'b1;
          desc_read_data <= table_q[desc_request_index];
          desc_reads <= desc_reads + 1;
        end
      end else begin
        desc_delay <= desc_delay + 1;
      end
    end
  end

  // Counter port: ready after a delay, response one cycle later
  always @(posedge clk) begin
    counter_request_ready <= 1'b0;
    counter_response_valid <= 1'b0;
    if (core_rst) begin
      counter_delay <= 0;
    end else if (counter_request_valid && !counter_request_ready && !counter_stall) begin
      if (counter_delay == 5) begin
        counter_delay <= 0;
        counter_request_ready <= 1'b1;
        counter_requests <= counter_requests + 1;
      end else begin
        counter_delay <= counter_delay + 1;
      end
    end
    if (counter_request_ready) begin
      counter_response_valid <= 1'b1;
      counter_response_inflight <= inflight_q[counter_request_index];
      if (counter_request_clear) begin
        completed_q[counter_request_index] <= '0;
        counter_response_completed <= '0;
      end else begin
        counter_response_completed <= completed_q[counter_request_index];
      end
    end
  end

  // Fail with a message
  task automatic expect_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $display("csr_tb: FAIL %s: got %h, expected %h", what, actual, expected);
      failures++;
    end
  endtask

  // Step one control cycle, settled after the edge
  task automatic ctrl_step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge ctrl_clk);
      #0.1;
    end
  endtask

  task automatic core_step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // Hold B or R ready low for a while, then take the response
  task automatic take_response(input bit read, output logic [1:0] response, output logic [31:0] data,
                               output bit aborted);
    bit fire;
    int cycles;
    int delay;
    cycles = 0;
    delay = read ? rready_delay : bready_delay;
    fire = 1'b0;
    while (!fire && !ctrl_rst) begin
      if (cycles >= delay) begin
        rready = read;
        bready = !read;
      end
      fire = read ? (rvalid && rready) : (bvalid && bready);
      response = read ? rresp : bresp;
      data = rdata;
      ctrl_step();
      cycles++;
    end
    rready = 1'b0;
    bready = 1'b0;
    aborted = !fire;
  endtask

  // Write through the register port; order 0 together, 1 address first, 2 data first
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response, output bit aborted);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int cycles;
    logic [31:0] data_unused;
    aborted = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    response = 2'bxx;
    if (order != 2) begin
      awvalid = 1'b1;
      awaddr = address;
    end
    if (order != 1) begin
      wvalid = 1'b1;
      wdata = data;
      wstrb = strobe;
    end
    while (!(aw_done && w_done)) begin
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      ctrl_step();
      cycles++;
      if (aw_fire) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (cycles == 3 && order == 1 && !w_done) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      if (cycles == 3 && order == 2 && !aw_done) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (ctrl_rst) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    take_response(1'b0, response, data_unused, aborted);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    bit ar_fire;
    aborted = 1'b0;
    response = 2'bxx;
    data = 'x;
    arvalid = 1'b1;
    araddr = address;
    forever begin
      ar_fire = arvalid && arready;
      ctrl_step();
      if (ar_fire) begin
        arvalid = 1'b0;
        break;
      end
      if (ctrl_rst) begin
        arvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    take_response(1'b1, response, data, aborted);
  endtask

  // Checked accesses
  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF, input int order = 0);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, order, response, aborted);
    expect_equal($sformatf("write %h response", address), {30'd0, response}, {30'd0, expected});
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    expect_equal($sformatf("read %h response", address), {30'd0, response}, {30'd0, expected_response});
    expect_equal($sformatf("read %h data", address), data, expected);
  endtask

  // Pulse error events for one core cycle, mirrored in the model
  task automatic pulse_events(input bit check, input bit frame, input bit write, input bit read,
                              input logic [31:0] seed, input bit keep = 1'b0);
    logic [31:0] entry;
    core_step();
    check_error = check;
    check_error_cause = 4'(seed % 5 + 1);
    check_error_handle = seed[9:0];
    check_error_counter = seed[18:10];
    frame_error = frame;
    host_write_error = write;
    host_write_error_tag = seed[7:0] ^ 8'h5A;
    host_write_error_counter = seed[20:12];
    host_read_error = read;
    host_read_error_context = seed[5:0] ^ 6'h15;
    if (!keep) begin
      core_step();
      check_error = 1'b0;
      frame_error = 1'b0;
      host_write_error = 1'b0;
      host_read_error = 1'b0;
    end
    check_model += {31'd0, check};
    frame_model += {31'd0, frame};
    host_model += {31'd0, write} + {31'd0, read};
    if (check) begin
      entry = {1'b1, 4'(seed % 5 + 1), seed[9:0], seed[18:10], 8'd0};
      if (log_model.size() < 16) log_model.push_back(entry);
    end
    if (write) begin
      entry = {1'b1, CAUSE_HOST_WRITE, 10'd0, seed[20:12], seed[7:0] ^ 8'h5A};
      if (log_model.size() < 16) log_model.push_back(entry);
    end
    if (read) begin
      entry = {1'b1, CAUSE_HOST_READ, 10'd0, 9'd0, 2'd0, seed[5:0] ^ 6'h15};
      if (log_model.size() < 16) log_model.push_back(entry);
    end
  endtask

  task automatic check_error_registers();
    read_expect(ERR_CHECK, check_model);
    read_expect(ERR_HOST, host_model);
    read_expect(ERR_FRAME, frame_model);
  endtask

  // Pop the whole log against the model, then once more for the empty word
  task automatic drain_log();
    while (log_model.size() > 0) begin
      read_expect(ERR_LOG, log_model.pop_front());
    end
    read_expect(ERR_LOG, 32'd0);
  endtask

  task automatic set_idle(input bit value);
    core_step();
    checked_empty = value;
    memory_idle = value;
    tags_idle = value;
    contexts_idle = value;
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_step();
    core_rst = 1'b1;
    engine_ready = 1'b0;
    repeat (cycles) core_step();
    core_rst = 1'b0;
    check_model = 0;
    host_model = 0;
    frame_model = 0;
    log_model.delete();
  endtask

  task automatic pulse_ctrl_reset(input int cycles);
    ctrl_step();
    ctrl_rst = 1'b1;
    repeat (cycles) ctrl_step();
    ctrl_rst = 1'b0;
  endtask

  // Stop a hung run
  initial begin
    #200000;
    $display("csr_tb: FAIL timeout");
    $fatal(1, "timeout");
  end

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [127:0] descriptor;
    bit aborted;
    int seed;

    failures = 0;
    bready_delay = 0;
    rready_delay = 0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    core_rst = 1'b1;
    ctrl_rst = 1'b1;
    engine_ready = 1'b0;
    checked_empty = 1'b1;
    memory_idle = 1'b1;
    tags_idle = 1'b1;
    contexts_idle = 1'b1;
    counter_stall = 1'b0;
    check_error = 1'b0;
    frame_error = 1'b0;
    host_write_error = 1'b0;
    host_read_error = 1'b0;
    check_model = 0;
    host_model = 0;
    frame_model = 0;
    desc_writes = 0;
    desc_reads = 0;
    counter_requests = 0;
    for (int index = 0; index < 1024; index++) begin
      table_q[index] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int index = 0; index < 512; index++) begin
      completed_q[index] = {8'(index), 32'(index * 3)};
      inflight_q[index] = 9'(index);
    end

    // Release both resets with an ID read already waiting
    ctrl_step(4);
    arvalid = 1'b1;
    araddr = ID;
    ctrl_step();
    ctrl_rst = 1'b0;
    core_rst = 1'b0;
    ctrl_step();
    $display("csr_tb: first access after reset");
    read_expect(ID, 32'h524D_4101);

    // Core registers before the core is ready
    $display("csr_tb: core registers while not ready");
    read_expect(STATUS, 32'd0);
    read_expect(ERR_CHECK, 32'd0, SLVERR);
    read_expect(ERR_LOG, 32'd0, SLVERR);
    read_expect(CNT_LO, 32'd0, SLVERR);
    write_expect(DESC_WORD3, 32'hDEAD_BEEF, SLVERR);
    write_expect(DESC_CMD, 32'd1, SLVERR);
    write_expect(CNT_CLEAR, 32'd0, SLVERR);
    read_expect(DESC_WORD3, 32'd0);
    expect_equal("requests while not ready", 32'(desc_writes + desc_reads + counter_requests), 32'd0);

    core_step();
    engine_ready = 1'b1;
    ctrl_step();

    // Local registers
    $display("csr_tb: local registers");
    read_expect(ID, 32'h524D_4101);
    read_expect(STATUS, 32'd1);
    read_expect(IRQ_ENABLE, 32'd0);
    read_expect(IRQ_STATUS, 32'd0);
    read_expect(DESC_INDEX, 32'd0);
    read_expect(CNT_INDEX, 32'd0);
    read_expect(CNT_HI, 32'd0);
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    read_expect(IRQ_ENABLE, 32'd1);
    write_expect(IRQ_ENABLE, 32'd0, OKAY, 4'hF, 1);
    read_expect(IRQ_ENABLE, 32'd0);
    write_expect(DESC_INDEX, 32'hFFFF_FFFF, OKAY, 4'hF, 2);
    read_expect(DESC_INDEX, 32'h3FF);
    write_expect(CNT_INDEX, 32'hFFFF_FFFF, OKAY);
    read_expect(CNT_INDEX, 32'h1FF);
    write_expect(DESC_WORD0, 32'h1111_0001, OKAY);
    write_expect(DESC_WORD1, 32'h2222_0002, OKAY, 4'hF, 1);
    write_expect(DESC_WORD2, 32'h3333_0003, OKAY, 4'hF, 2);
    read_expect(DESC_WORD0, 32'h1111_0001);
    read_expect(DESC_WORD1, 32'h2222_0002);
    read_expect(DESC_WORD2, 32'h3333_0003);
    read_expect(DESC_WORD3, 32'd0);

    // Responses held until taken
    $display("csr_tb: held responses");
    bready_delay = 5;
    rready_delay = 4;
    write_expect(DESC_INDEX, 32'd12, OKAY);
    read_expect(DESC_INDEX, 32'd12);
    read_expect(ERR_CHECK, 32'd0);
    bready_delay = 0;
    rready_delay = 0;

    // Error responses change nothing
    $display("csr_tb: error responses");
    read_expect(8'h01, 32'd0, SLVERR);
    read_expect(8'h22, 32'd0, SLVERR);
    write_expect(8'h0A, 32'd1, SLVERR);
    write_expect(IRQ_ENABLE, 32'd1, SLVERR, 4'h7);
    write_expect(IRQ_ENABLE, 32'd1, SLVERR, 4'h0);
    read_expect(IRQ_ENABLE, 32'd0);
    read_expect(8'h28, 32'd0, SLVERR);
    read_expect(8'h2C, 32'd0, SLVERR);
    read_expect(8'h50, 32'd0, SLVERR);
    read_expect(8'hFC, 32'd0, SLVERR);
    write_expect(8'h28, 32'd1, SLVERR);
    write_expect(8'hFC, 32'd1, SLVERR);
    write_expect(ID, 32'd1, SLVERR);
    write_expect(STATUS, 32'd1, SLVERR);
    write_expect(ERR_CHECK, 32'd1, SLVERR);
    write_expect(ERR_LOG, 32'd1, SLVERR);
    write_expect(CNT_LO, 32'd1, SLVERR);
    write_expect(CNT_HI, 32'd1, SLVERR);
    read_expect(DESC_CMD, 32'd0, SLVERR);
    read_expect(CNT_CLEAR, 32'd0, SLVERR);
    write_expect(DESC_CMD, 32'd0, SLVERR);
    write_expect(DESC_CMD, 32'd3, SLVERR);
    write_expect(DESC_WORD3, 32'h1234_5678, SLVERR, 4'hE);
    write_expect(CNT_CLEAR, 32'd0, SLVERR, 4'h1);
    read_expect(DESC_WORD3, 32'd0);
    expect_equal("requests from errors", 32'(desc_writes + desc_reads + counter_requests), 32'd0);

    // Descriptor write waits for every idle indicator
    $display("csr_tb: descriptor write with drain");
    write_expect(DESC_INDEX, 32'd37, OKAY);
    write_expect(DESC_WORD0, 32'hA5A5_0007, OKAY);
    write_expect(DESC_WORD1, 32'h0000_1230, OKAY);
    write_expect(DESC_WORD2, 32'h0004_5600, OKAY);
    set_idle(1'b0);
    fork
      write_expect(DESC_WORD3, 32'hCAFE_F00D, OKAY);
      begin
        core_step(20);
        expect_equal("hold while draining", {31'd0, request_hold}, 32'd1);
        expect_equal("request wake while draining", {31'd0, request_busy}, 32'd1);
        core_step();
        checked_empty = 1'b1;
        core_step(11);
        memory_idle = 1'b1;
        core_step(11);
        tags_idle = 1'b1;
        core_step(10);
        expect_equal("writes before idle", 32'(desc_writes), 32'd0);
        expect_equal("no answer before idle", {31'd0, bvalid}, 32'd0);
        core_step();
        contexts_idle = 1'b1;
        core_step();
        contexts_idle = 1'b0;
        core_step(10);
        expect_equal("writes after one idle cycle", 32'(desc_writes), 32'd0);
        contexts_idle = 1'b1;
      end
    join
    expect_equal("descriptor writes", 32'(desc_writes), 32'd1);
    descriptor = table_q[37];
    expect_equal("entry 37 word 0", descriptor[31:0], 32'hA5A5_0007);
    expect_equal("entry 37 word 1", descriptor[63:32], 32'h0000_1230);
    expect_equal("entry 37 word 2", descriptor[95:64], 32'h0004_5600);
    expect_equal("entry 37 word 3", descriptor[127:96], 32'hCAFE_F00D);
    expect_equal("hold after write", {31'd0, request_hold}, 32'd0);
    read_expect(DESC_WORD3, 32'hCAFE_F00D);

    // Descriptor read into the staging words
    $display("csr_tb: descriptor read");
    descriptor = table_q[99];
    write_expect(DESC_INDEX, 32'd99, OKAY);
    write_expect(DESC_CMD, 32'd1, OKAY);
    read_expect(DESC_WORD0, descriptor[31:0]);
    read_expect(DESC_WORD1, descriptor[63:32]);
    read_expect(DESC_WORD2, descriptor[95:64]);
    read_expect(DESC_WORD3, descriptor[127:96]);
    write_expect(DESC_INDEX, 32'd37, OKAY);
    write_expect(DESC_CMD, 32'd2, SLVERR);
    read_expect(DESC_WORD0, descriptor[31:0]);
    write_expect(DESC_CMD, 32'd1, OKAY);
    read_expect(DESC_WORD0, 32'hA5A5_0007);
    read_expect(DESC_WORD3, 32'hCAFE_F00D);
    expect_equal("descriptor reads", 32'(desc_reads), 32'd2);

    // Counter read latches the high word
    $display("csr_tb: counter latched read and clear");
    completed_q[300] = 40'h12_3456_789A;
    inflight_q[300] = 9'd257;
    write_expect(CNT_INDEX, 32'd300, OKAY);
    read_expect(CNT_LO, 32'h3456_789A);
    completed_q[300] = 40'h77_0000_0000;
    inflight_q[300] = 9'd0;
    read_expect(CNT_HI, 32'h0101_0012);
    write_expect(CNT_CLEAR, 32'h1234_5678, OKAY);
    expect_equal("cleared count", {31'd0, completed_q[300] == '0}, 32'd1);
    read_expect(CNT_HI, 32'h0101_0012);
    read_expect(CNT_LO, 32'd0);
    read_expect(CNT_HI, 32'd0);
    write_expect(CNT_INDEX, 32'd7, OKAY);
    read_expect(CNT_LO, 32'd21);
    read_expect(CNT_HI, 32'h0007_0007);
    expect_equal("counter requests", 32'(counter_requests), 32'd4);

    // Simultaneous events, counted and logged in order
    $display("csr_tb: error events and irq");
    write_expect(IRQ_ENABLE, 32'd1, OKAY);
    expect_equal("irq before events", {31'd0, irq}, 32'd0);
    pulse_events(1'b1, 1'b1, 1'b1, 1'b1, 32'h0012_3456);
    ctrl_step(3);
    expect_equal("irq with log", {31'd0, irq}, 32'd1);
    read_expect(IRQ_STATUS, 32'd1);
    write_expect(IRQ_ENABLE, 32'd0, OKAY);
    ctrl_step(2);
    expect_equal("irq disabled", {31'd0, irq}, 32'd0);
    write_expect(IRQ_ENABLE, 32'd1, OKAY);
    check_error_registers();
    drain_log();
    ctrl_step(3);
    expect_equal("irq after pop", {31'd0, irq}, 32'd0);
    read_expect(IRQ_STATUS, 32'd0);

    // Overflow: a full log drops new entries and still counts them
    $display("csr_tb: error log overflow");
    for (int step = 0; step < 7; step++) begin
      pulse_events(1'b1, 1'b0, 1'b1, 1'b0, 32'(step * 7919));
    end
    pulse_events(1'b0, 1'b1, 1'b0, 1'b1, 32'h0000_0042);
    pulse_events(1'b1, 1'b1, 1'b1, 1'b1, 32'h0003_1337);
    expect_equal("model full", 32'(log_model.size()), 32'd16);
    for (int step = 0; step < 40; step++) begin
      seed = $urandom;
      pulse_events(seed[0], seed[1], seed[2], seed[3], $urandom, step != 39);
    end
    check_error_registers();
    drain_log();

    // Fill to fifteen, then three at once keeps only the first
    for (int step = 0; step < 15; step++) begin
      pulse_events(1'b0, 1'b0, 1'b0, 1'b1, 32'(step), 1'b1);
    end
    pulse_events(1'b1, 1'b0, 1'b1, 1'b1, 32'h0000_0ABC);
    data = log_model[15];
    expect_equal("model last entry", {28'd0, data[30:27]}, {28'd0, 4'(32'h0ABC % 5 + 1)});
    drain_log();
    check_error_registers();

    // Core reset while a descriptor write drains
    $display("csr_tb: core reset during a waiting command");
    set_idle(1'b0);
    fork
      write_expect(DESC_WORD3, 32'h0BAD_0BAD, SLVERR);
      begin
        core_step(30);
        pulse_core_reset(6);
      end
    join
    expect_equal("hold after core reset", {31'd0, request_hold}, 32'd0);
    set_idle(1'b1);

    // Core reset while a counter read waits, in the other clock phase
    core_step();
    engine_ready = 1'b1;
    counter_stall = 1'b1;
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0, 32'h99);
    fork
      read_expect(CNT_LO, 32'd0, SLVERR);
      begin
        core_step(25);
        @(posedge ctrl_clk);
        core_step();
        core_reset_seen = 1'b0;
        pulse_core_reset(1);
      end
    join
    expect_equal("short core reset unseen by the control side", {31'd0, core_reset_seen}, 32'd0);
    counter_stall = 1'b0;

    // First access after the core reset ends, before and after ready
    $display("csr_tb: first access after core reset");
    pulse_core_reset(4);
    ctrl_step();
    read_expect(ERR_CHECK, 32'd0, SLVERR);
    read_expect(STATUS, 32'd0);
    arvalid = 1'b1;
    araddr = ERR_CHECK;
    core_step();
    engine_ready = 1'b1;
    read_expect(ERR_CHECK, 32'd0);
    read_expect(STATUS, 32'd1);
    read_expect(ERR_LOG, 32'd0);
    read_expect(IRQ_STATUS, 32'd0);

    // Control reset while a descriptor write drains; the core finishes it silently
    $display("csr_tb: control reset during a waiting command");
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0, 32'h0000_0101);
    write_expect(DESC_INDEX, 32'd512, OKAY);
    write_expect(DESC_WORD0, 32'h0101_0101, OKAY);
    write_expect(DESC_WORD1, 32'h0202_0202, OKAY);
    write_expect(DESC_WORD2, 32'h0303_0303, OKAY);
    desc_writes = 0;
    set_idle(1'b0);
    fork
      begin
        axi_write(DESC_WORD3, 32'h0404_0404, 4'hF, 0, response, aborted);
        expect_equal("write aborted by control reset", {31'd0, aborted}, 32'd1);
      end
      begin
        ctrl_step(12);
        pulse_ctrl_reset(3);
      end
    join
    expect_equal("bvalid after control reset", {31'd0, bvalid}, 32'd0);
    expect_equal("hold kept across control reset", {31'd0, request_hold}, 32'd1);
    arvalid = 1'b1;
    araddr = ERR_CHECK;
    fork
      read_expect(ERR_CHECK, check_model);
      begin
        ctrl_step(10);
        expect_equal("new read waits for the old write", {31'd0, rvalid}, 32'd0);
        set_idle(1'b1);
      end
    join
    expect_equal("write finished after control reset", 32'(desc_writes), 32'd1);
    descriptor = table_q[512];
    expect_equal("entry 512 word 3", descriptor[127:96], 32'h0404_0404);
    expect_equal("entry 512 word 0", descriptor[31:0], 32'h0101_0101);
    read_expect(DESC_INDEX, 32'd0);
    read_expect(DESC_WORD0, 32'd0);
    read_expect(DESC_WORD3, 32'd0);
    read_expect(IRQ_ENABLE, 32'd0);
    drain_log();

    // Control reset while a counter read waits, then a fresh read
    counter_stall = 1'b1;
    write_expect(CNT_INDEX, 32'd9, OKAY);
    fork
      begin
        axi_read(CNT_LO, data, response, aborted);
        expect_equal("read aborted by control reset", {31'd0, aborted}, 32'd1);
      end
      begin
        ctrl_step(10);
        pulse_ctrl_reset(2);
      end
    join
    expect_equal("rvalid after control reset", {31'd0, rvalid}, 32'd0);
    write_expect(CNT_INDEX, 32'd5, OKAY, 4'hF, 2);
    fork
      read_expect(CNT_LO, 32'd15);
      begin
        ctrl_step(10);
        counter_stall = 1'b0;
      end
    join
    read_expect(CNT_HI, 32'h0005_0005);
    check_error_registers();

    if (failures == 0) begin
      $display("csr_tb: PASS");
    end else begin
      $display("csr_tb: FAIL, %0d checks failed", failures);
      $fatal(1, "failures");
    end
    $finish;
  end

endmodule
