// Memory master unit test

module mem_master_tb
  import rma_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 16
);

  // Engine sizes
  localparam int TAG_BITS = 8;
  localparam int CONTEXT_BITS = 6;
  localparam int INFLIGHT_BITS = 9;

  typedef struct packed {
    logic [63:0] address;
    logic [7:0]  beats;
  } burst_t;

  typedef struct packed {
    logic [COUNTER_BITS-1:0] counter;
    logic [LENGTH_BITS-1:0]  bytes;
  } issue_t;

  typedef struct packed {
    logic [REPLY_TAG_BITS-1:0] reply_tag;
    logic [OFFSET_BITS-1:0]    offset;
    logic [LENGTH_BITS-1:0]    bytes;
  } take_t;

  typedef struct packed {
    logic                   last;
    logic [STROBE_BITS-1:0] strobe;
    logic [DATA_BITS-1:0]   data;
  } write_t;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst = 1'b1;

  logic                      beat_valid = 1'b0;
  beat_t                     beat = '0;
  logic                      beat_ready;
  logic                      tag_valid = 1'b1;
  logic [TAG_BITS-1:0]       tag_id = '0;
  logic                      issue_valid;
  logic [COUNTER_BITS-1:0]   issue_counter;
  logic [LENGTH_BITS-1:0]    issue_bytes;
  logic                      issue_ready = 1'b1;
  logic [COUNTER_BITS-1:0]   fence_counter;
  logic                      fence_busy;
  logic                      context_valid = 1'b1;
  logic [CONTEXT_BITS-1:0]   context_id = '0;
  logic                      context_take;
  logic [REPLY_TAG_BITS-1:0] context_reply_tag;
  logic [OFFSET_BITS-1:0]    context_offset;
  logic [LENGTH_BITS-1:0]    context_bytes;
  logic                      m_axi_awvalid;
  logic                      m_axi_awready = 1'b1;
  logic [TAG_BITS-1:0]       m_axi_awid;
  logic [63:0]               m_axi_awaddr;
  logic [7:0]                m_axi_awlen;
  logic                      m_axi_wvalid;
  logic                      m_axi_wready = 1'b1;
  logic [DATA_BITS-1:0]      m_axi_wdata;
  logic [STROBE_BITS-1:0]    m_axi_wstrb;
  logic                      m_axi_wlast;
  logic                      m_axi_arvalid;
  logic                      m_axi_arready = 1'b1;
  logic [CONTEXT_BITS-1:0]   m_axi_arid;
  logic [63:0]               m_axi_araddr;
  logic [7:0]                m_axi_arlen;
  logic                      busy;
  logic                      idle;

  mem_master #(
    .REQ_QUEUE_DEPTH (REQ_QUEUE_DEPTH)
  ) dut (.*);

  always #1 clk = !clk;

  // Test state
  int    errors = 0;
  int    cycle = 0;
  logic  beat_taken = 1'b0;
  int    take_cycle = 0;
  beat_t to_send [$];
  burst_t expect_aw [$];
  burst_t expect_ar [$];
  write_t expect_w [$];
  issue_t expect_issue [$];
  take_t  expect_take [$];
  logic [TAG_BITS-1:0]     issued_tags [$];
  logic [CONTEXT_BITS-1:0] taken_contexts [$];
  logic [511:0] inflight = '0;
  logic track_inflight = 1'b0;
  logic random_ready = 1'b0;
  logic random_tags = 1'b0;
  int   aw_count = 0;
  int   w_count = 0;
  int   ar_count = 0;
  int   issue_count = 0;
  int   first_aw_cycle = 0;
  int   last_aw_cycle = 0;
  int   first_w_cycle = 0;
  int   last_w_cycle = 0;

  assign fence_busy = inflight[fence_counter];

  task automatic fail(string message);
    errors++;
    $display("  error at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    beat_taken <= !rst && beat_valid && beat_ready;
    if (!rst && beat_valid && beat_ready) begin
      take_cycle <= cycle;
    end
  end

  // Queue one burst with its expected outputs
  task automatic queue_put(input logic [63:0] address, input int beats, input int bytes,
                           input int counter, input logic fence);
    beat_t b;
    write_t w;
    for (int i = 0; i < beats; i++) begin
      b = '0;
      b.get = 1'b0;
      b.fence = fence;
      b.first = i == 0;
      b.last = i == beats - 1;
      b.counter = COUNTER_BITS'(counter);
      b.address = address;
      b.beats = 8'(beats - 1);
      b.bytes = LENGTH_BITS'(bytes);
      b.reply_tag = REPLY_TAG_BITS'($urandom);
      b.offset = OFFSET_BITS'($urandom);
      b.strobe = {$urandom, $urandom};
      for (int j = 0; j < DATA_BITS / 32; j++) begin
        b.data[j*32 +: 32] = $urandom;
      end
      to_send.push_back(b);
      w.last = b.last;
      w.strobe = b.strobe;
      w.data = b.data;
      expect_w.push_back(w);
    end
    expect_aw.push_back(burst_t'{address: address, beats: 8'(beats - 1)});
    expect_issue.push_back(issue_t'{counter: COUNTER_BITS'(counter), bytes: LENGTH_BITS'(bytes)});
  endtask

  task automatic queue_get(input logic [63:0] address, input int beats, input int bytes,
                           input int counter, input logic fence);
    beat_t b;
    b = '0;
    b.get = 1'b1;
    b.fence = fence;
    b.first = 1'b1;
    b.last = 1'b1;
    b.counter = COUNTER_BITS'(counter);
    b.address = address;
    b.beats = 8'(beats - 1);
    b.bytes = LENGTH_BITS'(bytes);
    b.reply_tag = REPLY_TAG_BITS'($urandom);
    b.offset = OFFSET_BITS'($urandom);
    to_send.push_back(b);
    expect_ar.push_back(burst_t'{address: address, beats: 8'(beats - 1)});
    expect_take.push_back(take_t'{reply_tag: b.reply_tag, offset: b.offset, bytes: b.bytes});
  endtask

  // Drive beats and the neighbours' signals on the falling edge
  always @(negedge clk) begin
    if (beat_taken) begin
      void'(to_send.pop_front());
    end
    beat_valid = !rst && to_send.size() > 0;
    if (to_send.size() > 0) begin
      beat = to_send[0];
    end
    if (random_ready) begin
      m_axi_awready = ($urandom % 3) != 0;
      m_axi_wready = ($urandom % 3) != 0;
      m_axi_arready = ($urandom % 2) != 0;
    end
    if (random_tags) begin
      tag_valid = ($urandom % 4) != 0;
      issue_ready = ($urandom % 5) != 0;
      context_valid = ($urandom % 3) != 0;
    end
  end

  // Check every handshake against the expected order
  logic                    held_awvalid = 1'b0;
  logic [TAG_BITS+72-1:0]  held_aw;
  logic                    held_wvalid = 1'b0;
  write_t                  held_w;
  logic                    held_arvalid = 1'b0;
  logic [CONTEXT_BITS+72-1:0] held_ar;

  always @(posedge clk) begin
    if (rst) begin
      held_awvalid <= 1'b0;
      held_wvalid <= 1'b0;
      held_arvalid <= 1'b0;
    end else begin
      if (held_awvalid && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr, m_axi_awlen} != held_aw)) begin
        fail("AW changed before its handshake");
      end
      if (held_wvalid && (!m_axi_wvalid || {m_axi_wlast, m_axi_wstrb, m_axi_wdata} != held_w)) begin
        fail("W changed before its handshake");
      end
      if (held_arvalid && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen} != held_ar)) begin
        fail("AR changed before its handshake");
      end
      held_awvalid <= m_axi_awvalid && !m_axi_awready;
      held_aw <= {m_axi_awid, m_axi_awaddr, m_axi_awlen};
      held_wvalid <= m_axi_wvalid && !m_axi_wready;
      held_w <= {m_axi_wlast, m_axi_wstrb, m_axi_wdata};
      held_arvalid <= m_axi_arvalid && !m_axi_arready;
      held_ar <= {m_axi_arid, m_axi_araddr, m_axi_arlen};

      if (issue_valid) begin
        if (!tag_valid || !issue_ready) begin
          fail("issue without a tag");
        end
        if (expect_issue.size() == 0) begin
          fail("unexpected issue");
        end else if (expect_issue[0] != issue_t'{counter: issue_counter, bytes: issue_bytes}) begin
          fail("issue fields differ");
        end else begin
          void'(expect_issue.pop_front());
        end
        issued_tags.push_back(tag_id);
        tag_id <= tag_id + 1'b1;
        issue_count <= issue_count + 1;
        if (track_inflight) begin
          inflight[issue_counter] <= 1'b1;
        end
      end
      if (context_take) begin
        if (!context_valid) begin
          fail("take without a context");
        end
        if (expect_take.size() == 0) begin
          fail("unexpected context take");
        end else if (expect_take[0] != take_t'{reply_tag: context_reply_tag, offset: context_offset,
                                         bytes: context_bytes}) begin
          fail("context fields differ");
        end else begin
          void'(expect_take.pop_front());
        end
        taken_contexts.push_back(context_id);
        context_id <= context_id + 1'b1;
      end

      if (m_axi_awvalid && m_axi_awready) begin
        if (expect_aw.size() == 0 || issued_tags.size() == 0) begin
          fail("unexpected AW");
        end else begin
          if (expect_aw[0] != burst_t'{address: m_axi_awaddr, beats: m_axi_awlen}) begin
            fail("AW address or length differs");
          end
          if (issued_tags[0] != m_axi_awid) begin
            fail("AW id differs from the issued tag");
          end
          void'(expect_aw.pop_front());
          void'(issued_tags.pop_front());
        end
        if (aw_count == 0) begin
          first_aw_cycle <= cycle;
        end
        last_aw_cycle <= cycle;
        aw_count <= aw_count + 1;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (expect_w.size() == 0) begin
          fail("unexpected W");
        end else begin
          if (expect_w[0] != write_t'{last: m_axi_wlast, strobe: m_axi_wstrb, data: m_axi_wdata}) begin
            fail("W beat differs");
          end
          void'(expect_w.pop_front());
        end
        if (w_count == 0) begin
          first_w_cycle <= cycle;
        end
        last_w_cycle <= cycle;
        w_count <= w_count + 1;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        if (expect_ar.size() == 0 || taken_contexts.size() == 0) begin
          fail("unexpected AR");
        end else begin
          if (expect_ar[0] != burst_t'{address: m_axi_araddr, beats: m_axi_arlen}) begin
            fail("AR address or length differs");
          end
          if (taken_contexts[0] != m_axi_arid) begin
            fail("AR id differs from the taken context");
          end
          void'(expect_ar.pop_front());
          void'(taken_contexts.pop_front());
        end
        ar_count <= ar_count + 1;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((to_send.size() > 0 || !idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (waited >= limit) begin
      fail("traffic did not drain");
    end
    if (expect_aw.size() != 0 || expect_w.size() != 0 || expect_ar.size() != 0) begin
      fail($sformatf("outputs missing: %0d AW, %0d W, %0d AR",
                     expect_aw.size(), expect_w.size(), expect_ar.size()));
    end
  endtask

  task automatic reset_counts();
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    issue_count = 0;
  endtask

  // Count cycles from the cycle fence_busy falls to AWVALID or ARVALID
  task automatic release_fence(input int counter, output int delay);
    int start;
    @(negedge clk);
    inflight[counter] = 1'b0;
    start = cycle;
    delay = 0;
    while (!m_axi_awvalid && !m_axi_arvalid && delay < 20) begin
      @(negedge clk);
      delay = cycle - start;
    end
  endtask

  initial begin
    int delay;
    int start_cycle;

    $display("mem_master test, queue depth %0d", REQ_QUEUE_DEPTH);

    // Reset
    $display("reset");
    wait_cycles(4);
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || beat_ready || issue_valid
        || context_take) begin
      fail("valid or ready high in reset");
    end
    rst = 1'b0;
    wait_cycles(2);
    if (!idle || !beat_ready) begin
      fail("not idle and ready after reset");
    end

    // Back-to-back aligned 64-byte puts
    $display("back-to-back puts");
    reset_counts();
    for (int i = 0; i < 200; i++) begin
      queue_put(64'h1000_0000 + 64'(i * 64), 1, 64, $urandom % 512, 1'b0);
    end
    drain(400);
    if (aw_count != 200 || last_aw_cycle - first_aw_cycle != 199) begin
      fail($sformatf("AW rate: %0d bursts in %0d cycles", aw_count, last_aw_cycle - first_aw_cycle + 1));
    end
    if (w_count != 200 || last_w_cycle - first_w_cycle != 199) begin
      fail($sformatf("W rate: %0d beats in %0d cycles", w_count, last_w_cycle - first_w_cycle + 1));
    end
    $display("  %0d AW and %0d W in %0d cycles", aw_count, w_count, last_aw_cycle - first_aw_cycle + 1);

    // Latency from beat to AWVALID
    $display("latency");
    queue_put(64'h2000, 1, 64, 3, 1'b0);
    @(negedge clk);
    while (!m_axi_awvalid) begin
      @(negedge clk);
    end
    $display("  beat handshake to AWVALID: %0d cycles", cycle - take_cycle);
    if (cycle - take_cycle != 3) begin
      fail("beat to AWVALID latency");
    end
    drain(50);

    // Multi-beat and two-burst puts
    $display("multi-beat and two-burst puts");
    queue_put(64'h3000, 4, 256, 10, 1'b0);
    queue_put(64'h3FE0, 2, 64, 11, 1'b0);
    queue_put(64'h4000, 1, 32, 11, 1'b0);
    queue_put(64'h5020, 5, 200, 12, 1'b0);
    drain(100);

    // Gets between puts
    $display("gets");
    queue_get(64'h6000, 4, 256, 20, 1'b0);
    queue_put(64'h7000, 2, 128, 21, 1'b0);
    queue_get(64'h6FC0, 1, 64, 20, 1'b0);
    queue_get(64'h7000, 64, 4096, 22, 1'b0);
    drain(100);

    // Fence hold and release on a put
    $display("fence on a put");
    reset_counts();
    inflight[7] = 1'b1;
    queue_put(64'h8000, 1, 64, 7, 1'b1);
    queue_put(64'h8040, 1, 64, 8, 1'b0);
    queue_get(64'h8080, 1, 64, 9, 1'b0);
    wait_cycles(30);
    if (aw_count != 0 || ar_count != 0 || issue_count != 0 || m_axi_awvalid || m_axi_arvalid) begin
      fail("fenced put or a later request left early");
    end
    release_fence(7, delay);
    $display("  fence_busy low to AWVALID: %0d cycles", delay);
    if (delay > 3) begin
      fail("fence release too slow");
    end
    drain(50);

    // Fence hold and release on a get
    $display("fence on a get");
    reset_counts();
    inflight[300] = 1'b1;
    queue_get(64'h9000, 2, 100, 300, 1'b1);
    queue_put(64'h9100, 1, 64, 301, 1'b0);
    wait_cycles(20);
    if (ar_count != 0 || aw_count != 0 || m_axi_arvalid) begin
      fail("fenced get or a later request left early");
    end
    release_fence(300, delay);
    $display("  fence_busy low to ARVALID: %0d cycles", delay);
    if (delay > 3) begin
      fail("fence release too slow");
    end
    drain(50);

    // Fence right behind a put on the same counter
    $display("fence behind its own counter");
    reset_counts();
    track_inflight = 1'b1;
    queue_put(64'hA000, 1, 64, 40, 1'b0);
    queue_put(64'hA040, 2, 100, 40, 1'b1);
    wait_cycles(20);
    if (aw_count != 1 || issue_count != 1) begin
      fail("fence did not see the burst issued just before it");
    end
    release_fence(40, delay);
    if (delay > 3) begin
      fail("fence release too slow");
    end
    drain(50);
    track_inflight = 1'b0;
    inflight = '0;

    // Second burst of a fenced put does not wait again
    $display("fenced two-burst put");
    inflight[50] = 1'b1;
    queue_put(64'hBFC0, 1, 64, 50, 1'b1);
    queue_put(64'hC000, 1, 64, 50, 1'b0);
    wait_cycles(10);
    release_fence(50, delay);
    drain(50);

    // Tag and context shortage
    $display("tag and context shortage");
    reset_counts();
    tag_valid = 1'b0;
    context_valid = 1'b0;
    queue_put(64'hD000, 1, 64, 1, 1'b0);
    queue_get(64'hD040, 1, 64, 1, 1'b0);
    wait_cycles(10);
    if (issue_count != 0 || m_axi_awvalid) begin
      fail("put issued without a tag");
    end
    tag_valid = 1'b1;
    wait_cycles(10);
    if (issue_count != 1 || m_axi_arvalid) begin
      fail("get issued without a context");
    end
    context_valid = 1'b1;
    drain(50);

    // Backpressure on AW, W and AR, full queue
    $display("backpressure");
    reset_counts();
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    for (int i = 0; i < REQ_QUEUE_DEPTH + 8; i++) begin
      queue_put(64'hE000 + 64'(i * 64), 1, 64, i, 1'b0);
    end
    wait_cycles(REQ_QUEUE_DEPTH + 20);
    if (beat_ready || issue_count != REQ_QUEUE_DEPTH + 2) begin
      fail($sformatf("full queue: beat_ready %0d, %0d issued", beat_ready, issue_count));
    end
    m_axi_wready = 1'b1;
    wait_cycles(4);
    m_axi_awready = 1'b1;
    drain(200);

    // Random traffic with random readies and tags
    $display("random traffic");
    reset_counts();
    start_cycle = cycle;
    random_ready = 1'b1;
    random_tags = 1'b1;
    for (int i = 0; i < 400; i++) begin
      int beats;
      beats = 1 + ($urandom % 4);
      if ($urandom % 4 == 0) begin
        queue_get(64'(i) << 12, 1 + ($urandom % 64), 1 + ($urandom % 4096), $urandom % 512, 1'b0);
      end else begin
        queue_put(64'(i) << 12, beats, beats * 64, $urandom % 512, 1'b0);
      end
    end
    drain(8000);
    $display("  %0d AW, %0d W and %0d AR in %0d cycles", aw_count, w_count, ar_count, cycle - start_cycle);
    random_ready = 1'b0;
    random_tags = 1'b0;
    @(negedge clk);
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    tag_valid = 1'b1;
    issue_ready = 1'b1;
    context_valid = 1'b1;

    // Reset in the middle of traffic
    $display("reset during traffic");
    m_axi_awready = 1'b0;
    for (int i = 0; i < 12; i++) begin
      queue_put(64'hF000 + 64'(i * 64), 2, 128, i, 1'b0);
    end
    wait_cycles(15);
    rst = 1'b1;
    wait_cycles(2);
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || beat_ready) begin
      fail("valid or ready high in reset");
    end
    to_send.delete();
    expect_aw.delete();
    expect_w.delete();
    expect_ar.delete();
    expect_issue.delete();
    expect_take.delete();
    issued_tags.delete();
    taken_contexts.delete();
    m_axi_awready = 1'b1;
    rst = 1'b0;
    wait_cycles(2);
    if (!idle) begin
      fail("not idle after reset");
    end
    queue_put(64'h1_0000, 3, 192, 5, 1'b0);
    queue_get(64'h2_0000, 2, 128, 5, 1'b0);
    drain(50);

    if (!idle || busy) begin
      fail("not idle at the end");
    end
    if (errors == 0) begin
      $display("PASS mem_master");
    end else begin
      $display("FAIL mem_master: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL mem_master: timeout");
    $finish;
  end

endmodule
