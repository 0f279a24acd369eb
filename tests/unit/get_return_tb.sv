// Get return unit test

module get_return_tb
  import rma_pkg::*;
;

  // Engine sizes
  localparam int TAG_BITS = 8;
  localparam int CONTEXT_BITS = 6;
  localparam int INFLIGHT_BITS = 9;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] id;
    logic [DATA_BITS-1:0]    data;
    logic [1:0]              resp;
    logic                    last;
  } r_beat_t;

  typedef struct packed {
    logic [DATA_BITS-1:0]     data;
    logic [STROBE_BITS-1:0]   keep;
    logic [RSP_USER_BITS-1:0] user;
  } reply_beat_t;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst = 1'b1;

  logic                      context_valid;
  logic [CONTEXT_BITS-1:0]   context_id;
  logic                      context_take = 1'b0;
  logic [REPLY_TAG_BITS-1:0] context_reply_tag = '0;
  logic [OFFSET_BITS-1:0]    context_offset = '0;
  logic [LENGTH_BITS-1:0]    context_bytes = '0;
  logic                      fail_valid = 1'b0;
  reply_t                    fail_reply = '0;
  logic                      fail_ready;
  logic                      m_axi_rvalid = 1'b0;
  logic                      m_axi_rready;
  logic [CONTEXT_BITS-1:0]   m_axi_rid = '0;
  logic [DATA_BITS-1:0]      m_axi_rdata = '0;
  logic [1:0]                m_axi_rresp = '0;
  logic                      m_axi_rlast = 1'b0;
  logic                      rsp_tvalid;
  logic                      rsp_tready = 1'b1;
  logic [DATA_BITS-1:0]      rsp_tdata;
  logic [STROBE_BITS-1:0]    rsp_tkeep;
  logic [RSP_USER_BITS-1:0]  rsp_tuser;
  logic                      host_read_error;
  logic [CONTEXT_BITS-1:0]   host_read_error_context;
  logic                      busy;
  logic                      contexts_idle;
  logic                      init_done;

  get_return dut (.*);

  always #1 clk = !clk;

  // Test state
  int  errors = 0;
  int  cycle = 0;
  logic [REPLY_TAG_BITS-1:0] context_tags [64];
  logic [OFFSET_BITS-1:0]    context_offsets [64];
  logic [LENGTH_BITS-1:0]    context_lengths [64];
  int                        context_beats [64];
  int                        context_sent [64];
  logic [63:0]               outstanding = '0;
  r_beat_t                   r_queue [$];
  reply_beat_t               expect_r [$];
  reply_beat_t               expect_fail [$];
  reply_t                    fail_queue [$];
  logic [CONTEXT_BITS-1:0]   expect_error [$];
  logic                      take_now = 1'b0;
  logic                      r_taken = 1'b0;
  logic                      fail_taken = 1'b0;
  logic                      random_ready = 1'b0;
  logic                      random_gaps = 1'b0;
  int                        reply_count = 0;
  int                        first_reply_cycle = 0;
  int                        last_reply_cycle = 0;
  int                        r_cycle = 0;
  int                        rready_low = 0;

  task automatic fail(string message);
    errors++;
    $display("  error at cycle %0d: %s", cycle, message);
  endtask

  // Expected reply beat, built byte by byte from the window offsets
  function automatic reply_beat_t reply_of(input int id, input int index,
                                           input logic [DATA_BITS-1:0] data,
                                           input logic [1:0] resp);
    reply_beat_t beat;
    reply_t header;
    logic [OFFSET_BITS-1:0] base;
    logic [OFFSET_BITS-1:0] byte_offset;
    logic found;
    base = {context_offsets[id][OFFSET_BITS-1:6], 6'd0} + OFFSET_BITS'(64 * index);
    found = 1'b0;
    header.offset = '0;
    for (int i = 0; i < 64; i++) begin
      byte_offset = base + OFFSET_BITS'(i);
      beat.keep[i] = byte_offset >= context_offsets[id]
                  && byte_offset < context_offsets[id] + OFFSET_BITS'(context_lengths[id]);
      if (beat.keep[i] && !found) begin
        header.offset = byte_offset;
        found = 1'b1;
      end
    end
    header.status = resp[1] ? STATUS_HOSTERR : STATUS_OK;
    header.reply_tag = context_tags[id];
    beat.data = data;
    beat.user = header;
    return beat;
  endfunction

  // Take the offered context for a burst
  task automatic take(input logic [OFFSET_BITS-1:0] offset, input int bytes, output int id);
    @(negedge clk);
    while (!context_valid) begin
      @(negedge clk);
    end
    id = context_id;
    if (outstanding[id]) begin
      fail($sformatf("context %0d offered while outstanding", id));
    end
    context_take = 1'b1;
    context_reply_tag = REPLY_TAG_BITS'($urandom);
    context_offset = offset;
    context_bytes = LENGTH_BITS'(bytes);
    context_tags[id] = context_reply_tag;
    context_offsets[id] = offset;
    context_lengths[id] = LENGTH_BITS'(bytes);
    context_beats[id] = (int'(offset[5:0]) + bytes + 63) / 64;
    context_sent[id] = 0;
    outstanding[id] = 1'b1;
    @(negedge clk);
    context_take = 1'b0;
  endtask

  // Window offset and length of a random burst inside one 4 KiB page
  task automatic random_burst(output logic [OFFSET_BITS-1:0] offset, output int bytes);
    int page_offset;
    page_offset = $urandom % 4096;
    bytes = 1 + ($urandom % (4096 - page_offset));
    if ($urandom % 2 == 0 && bytes > 300) begin
      bytes = 1 + ($urandom % 300);
    end
    offset = {OFFSET_BITS'($urandom) << 12} | OFFSET_BITS'(page_offset);
  endtask

  // Queue the next R beat of a context with its expected reply
  task automatic send_beat(input int id, input logic [1:0] resp);
    r_beat_t beat;
    beat.id = CONTEXT_BITS'(id);
    for (int j = 0; j < DATA_BITS / 32; j++) begin
      beat.data[j*32 +: 32] = $urandom;
    end
    beat.resp = resp;
    beat.last = context_sent[id] == context_beats[id] - 1;
    r_queue.push_back(beat);
    expect_r.push_back(reply_of(id, context_sent[id], beat.data, resp));
    if (resp[1]) begin
      expect_error.push_back(CONTEXT_BITS'(id));
    end
    context_sent[id]++;
    if (beat.last) begin
      outstanding[id] = 1'b0;
    end
  endtask

  // Interleave the remaining beats of every outstanding context
  task automatic send_interleaved(input int error_percent);
    int ids [$];
    int pick;
    logic [1:0] resp;
    for (int i = 0; i < 64; i++) begin
      if (outstanding[i]) begin
        ids.push_back(i);
      end
    end
    while (ids.size() > 0) begin
      pick = $urandom % ids.size();
      resp = ($urandom % 100) < error_percent ? 2'(2 + ($urandom % 2)) : 2'($urandom % 2);
      send_beat(ids[pick], resp);
      if (!outstanding[ids[pick]]) begin
        ids.delete(pick);
      end
    end
  endtask

  task automatic queue_fail();
    reply_t reply;
    reply_beat_t beat;
    reply.status = STATUS_ACCESS;
    reply.offset = OFFSET_BITS'({$urandom, $urandom});
    reply.reply_tag = REPLY_TAG_BITS'($urandom);
    fail_queue.push_back(reply);
    beat.data = '0;
    beat.keep = '0;
    beat.user = reply;
    expect_fail.push_back(beat);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    r_taken <= !rst && m_axi_rvalid && m_axi_rready;
    fail_taken <= !rst && fail_valid && fail_ready;
    if (!rst && !m_axi_rready) begin
      rready_low <= rready_low + 1;
    end
    if (!rst && m_axi_rvalid && m_axi_rready) begin
      r_cycle <= cycle;
    end
  end

  // Drive R beats, failed gets and rsp_tready on the falling edge
  always @(negedge clk) begin
    if (r_taken) begin
      void'(r_queue.pop_front());
    end
    if (fail_taken) begin
      void'(fail_queue.pop_front());
    end
    if (rst || !m_axi_rvalid || r_taken) begin
      m_axi_rvalid = !rst && r_queue.size() > 0 && !(random_gaps && $urandom % 3 == 0);
    end
    if (r_queue.size() > 0) begin
      {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast} = r_queue[0];
    end
    fail_valid = !rst && fail_queue.size() > 0;
    if (fail_queue.size() > 0) begin
      fail_reply = fail_queue[0];
    end
    if (random_ready) begin
      rsp_tready = ($urandom % 3) != 0;
    end
  end

  // Check replies, held outputs and error pulses
  logic        held_valid = 1'b0;
  reply_beat_t held_beat;

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!rsp_tvalid || {rsp_tdata, rsp_tkeep, rsp_tuser} != held_beat)) begin
        fail("reply changed before its handshake");
      end
      held_valid <= rsp_tvalid && !rsp_tready;
      held_beat <= {rsp_tdata, rsp_tkeep, rsp_tuser};

      if (rsp_tvalid && rsp_tready) begin
        if (rsp_tuser[53:52] == STATUS_ACCESS) begin
          if (expect_fail.size() == 0) begin
            fail("unexpected failed-get reply");
          end else begin
            if (expect_fail[0] != reply_beat_t'({rsp_tdata, rsp_tkeep, rsp_tuser})) begin
              fail("failed-get reply differs");
            end
            void'(expect_fail.pop_front());
          end
        end else if (expect_r.size() == 0) begin
          fail("unexpected reply");
        end else begin
          if (expect_r[0].user != rsp_tuser) begin
            fail($sformatf("reply header %h, expected %h", rsp_tuser, expect_r[0].user));
          end
          if (expect_r[0].keep != rsp_tkeep) begin
            fail($sformatf("reply keep %h, expected %h", rsp_tkeep, expect_r[0].keep));
          end
          if (expect_r[0].data != rsp_tdata) begin
            fail("reply data differs");
          end
          void'(expect_r.pop_front());
        end
        if (reply_count == 0) begin
          first_reply_cycle <= cycle;
        end
        last_reply_cycle <= cycle;
        reply_count <= reply_count + 1;
      end

      if (host_read_error) begin
        if (expect_error.size() == 0) begin
          fail("unexpected read error pulse");
        end else begin
          if (expect_error[0] != host_read_error_context) begin
            fail("read error context differs");
          end
          void'(expect_error.pop_front());
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while ((r_queue.size() > 0 || fail_queue.size() > 0 || !contexts_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (waited >= limit) begin
      fail("replies did not drain");
    end
    if (expect_r.size() != 0 || expect_fail.size() != 0 || expect_error.size() != 0) begin
      fail($sformatf("missing: %0d replies, %0d failed-get replies, %0d error pulses",
                     expect_r.size(), expect_fail.size(), expect_error.size()));
    end
  endtask

  initial begin
    int id;
    int bytes;
    int count;
    int start;
    logic [OFFSET_BITS-1:0] offset;

    $display("get_return test");

    // Reset
    $display("reset");
    wait_cycles(4);
    if (rsp_tvalid || m_axi_rready || context_valid || host_read_error || init_done) begin
      fail("valid or ready high in reset");
    end
    rst = 1'b0;
    wait_cycles(2);
    if (!init_done || !context_valid || !m_axi_rready || !contexts_idle || busy) begin
      fail("not ready and idle after reset");
    end

    // One get of four beats, and its latency
    $display("single get");
    take(40'h12_3456_7838, 200, id);
    if (contexts_idle) begin
      fail("idle with a context outstanding");
    end
    wait_cycles(3);
    send_beat(id, 2'b00);
    @(negedge clk);
    while (!rsp_tvalid) begin
      @(negedge clk);
    end
    $display("  R handshake to rsp_tvalid: %0d cycles", cycle - r_cycle);
    if (cycle - r_cycle != 4) begin
      fail("R to reply latency");
    end
    send_interleaved(0);
    drain(50);

    // Short bursts at every lane and length edge
    $display("lane and length edges");
    take(40'h0, 1, id);
    take(40'h3F, 1, id);
    take(40'h40, 64, id);
    take(40'h7F, 2, id);
    take(40'h1000, 4096, id);
    take(40'h2FC1, 63, id);
    send_interleaved(0);
    drain(200);

    // All 64 contexts, R beats reordered and interleaved
    $display("64 contexts interleaved");
    for (int i = 0; i < 64; i++) begin
      random_burst(offset, bytes);
      take(offset, bytes, id);
    end
    @(negedge clk);
    if (context_valid) begin
      fail("context offered with all 64 outstanding");
    end
    send_interleaved(0);
    drain(20000);
    wait_cycles(2);
    if (!context_valid || !contexts_idle) begin
      fail("contexts not all free again");
    end

    // Read errors
    $display("error responses");
    for (int i = 0; i < 8; i++) begin
      random_burst(offset, bytes);
      take(offset, bytes > 600 ? 600 : bytes, id);
    end
    send_interleaved(40);
    drain(2000);

    // Failed-get replies merged into the R stream
    $display("failed-get replies");
    for (int i = 0; i < 6; i++) begin
      take(OFFSET_BITS'(i * 4096), 4096, id);
    end
    send_interleaved(0);
    for (int i = 0; i < 20; i++) begin
      queue_fail();
    end
    drain(2000);

    // Long backpressure on rsp_tready
    $display("rsp backpressure");
    rsp_tready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      take(OFFSET_BITS'(i * 4096), 4096, id);
    end
    send_interleaved(5);
    rready_low = 0;
    wait_cycles(200);
    if (m_axi_rready) begin
      fail("rready high under long backpressure");
    end
    $display("  rready low for %0d of 200 cycles", rready_low);
    rsp_tready = 1'b1;
    drain(2000);

    // Random rsp_tready, R gaps and failed gets
    $display("random traffic");
    random_ready = 1'b1;
    random_gaps = 1'b1;
    for (int round = 0; round < 6; round++) begin
      count = 8 + ($urandom % 56);
      for (int i = 0; i < count; i++) begin
        random_burst(offset, bytes);
        take(offset, bytes, id);
        if ($urandom % 4 == 0) begin
          queue_fail();
        end
      end
      send_interleaved(10);
      drain(40000);
    end
    random_ready = 1'b0;
    random_gaps = 1'b0;
    @(negedge clk);
    rsp_tready = 1'b1;

    // Sustained rate with the port open
    $display("throughput");
    for (int i = 0; i < 8; i++) begin
      take(OFFSET_BITS'(i * 4096), 4096, id);
    end
    send_interleaved(0);
    reply_count = 0;
    rready_low = 0;
    start = cycle;
    drain(2000);
    $display("  %0d replies in %0d cycles, rready low %0d cycles",
             reply_count, last_reply_cycle - first_reply_cycle + 1, rready_low);
    if (reply_count != 512 || last_reply_cycle - first_reply_cycle != 511) begin
      fail("reply rate below one per cycle");
    end

    // Reset in the middle of traffic
    $display("reset during traffic");
    rsp_tready = 1'b0;
    for (int i = 0; i < 3; i++) begin
      take(OFFSET_BITS'(i * 4096), 4096, id);
    end
    send_interleaved(0);
    queue_fail();
    wait_cycles(30);
    rst = 1'b1;
    r_queue.delete();
    fail_queue.delete();
    expect_r.delete();
    expect_fail.delete();
    expect_error.delete();
    outstanding = '0;
    wait_cycles(3);
    if (rsp_tvalid || m_axi_rready || context_valid || host_read_error) begin
      fail("valid or ready high in reset");
    end
    rst = 1'b0;
    rsp_tready = 1'b1;
    wait_cycles(2);
    if (!contexts_idle || !context_valid || context_id != '0) begin
      fail($sformatf("contexts not cleared by reset: idle %0d, offer %0d, id %0d",
                     contexts_idle, context_valid, context_id));
    end
    take(40'h5_0010, 300, id);
    send_interleaved(0);
    queue_fail();
    drain(100);

    if (busy) begin
      fail("busy at the end");
    end
    if (errors == 0) begin
      $display("PASS get_return");
    end else begin
      $display("FAIL get_return: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL get_return: timeout");
    $finish;
  end

endmodule
