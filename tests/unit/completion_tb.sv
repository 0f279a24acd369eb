// Completion unit test

module completion_tb;
  import rma_pkg::*;

  // Engine sizes
  localparam int TAG_BITS = 8;
  localparam int CONTEXT_BITS = 6;
  localparam int INFLIGHT_BITS = 9;

  localparam int COUNTERS = 512;
  localparam int TAGS = 256;
  localparam int FENCE_CYCLES = 4;
  localparam int NONE = -1;

  typedef enum {SOFTWARE_IDLE, SOFTWARE_REQUEST, SOFTWARE_BUBBLE, SOFTWARE_SLOT, SOFTWARE_ANSWER} software_state_t;
  typedef enum {PATTERN_ONE, PATTERN_STRIDE, PATTERN_SET, PATTERN_ANY} pattern_t;

  typedef struct {
    int tag;
    int counter;
    int cycle;
  } error_t;

  // Clock, root gate and reset
  logic clk;
  logic rst;
  logic enable_q;
  logic unit_clk;
  logic wake_issue;
  logic wake_counter;

  initial begin
    initialize();
    forever begin
      #5;
      clk = !clk;
    end
  end

  // The unit sees its clock through a root gate opened a cycle ahead, as in the engine
  always @(posedge clk) begin
    enable_q <= rst || busy || wake_issue || wake_counter;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  // Unit ports
  logic                      tag_valid;
  logic [TAG_BITS-1:0]       tag_id;
  logic                      issue_valid;
  logic [COUNTER_BITS-1:0]   issue_counter;
  logic [LENGTH_BITS-1:0]    issue_bytes;
  logic                      issue_ready;
  logic [COUNTER_BITS-1:0]   fence_counter;
  logic                      fence_busy;
  logic                      m_axi_bvalid;
  logic                      m_axi_bready;
  logic [TAG_BITS-1:0]       m_axi_bid;
  logic [1:0]                m_axi_bresp;
  logic                      counter_request_valid;
  logic                      counter_request_clear;
  logic [COUNTER_BITS-1:0]   counter_request_index;
  logic                      counter_request_ready;
  logic                      counter_response_valid;
  logic [COMPLETED_BITS-1:0] counter_response_completed;
  logic [INFLIGHT_BITS-1:0]  counter_response_inflight;
  logic                      host_write_error;
  logic [TAG_BITS-1:0]       host_write_error_tag;
  logic [COUNTER_BITS-1:0]   host_write_error_counter;
  logic                      busy;
  logic                      tags_idle;
  logic                      init_done;

  completion dut (
    .clk (unit_clk),
    .*
  );

  // Reference model
  int          cycle;
  int          errors;
  int          issued [COUNTERS];
  int          acked [COUNTERS];
  logic [39:0] completed [COUNTERS];
  int          last_b [COUNTERS];
  logic        tag_open [TAGS];
  int          tag_counter [TAGS];
  int          tag_bytes [TAGS];
  int          tag_due [TAGS];
  int          tag_freed [TAGS];
  int          host_open [$];
  error_t      expect_errors [$];

  // Issue driver
  logic     issue_on;
  logic     issue_want;
  pattern_t pattern;
  int       pattern_base;
  int       pattern_step;
  int       pattern_count;
  int       pattern_index;
  int       counter_set [$];
  int       fixed_bytes;
  int       issue_permille;
  int       scheduled_issue [int];
  int       issue_count;
  int       stall_count;

  // Host
  logic host_auto;
  int   latency_min;
  int   latency_max;
  int   error_permille;
  int   scheduled_b [int];
  int   b_tag;
  logic b_taken;

  // Software access
  software_state_t software_state;
  logic            software_random;
  int              software_permille;
  int              software_index;
  logic            software_clear;
  int              software_take;
  int              software_slot;
  logic [39:0]     expect_completed;
  int              expect_inflight;
  int              software_done;

  // Fence watch
  logic fence_fixed;
  int   fence_expect;
  int   recent [$];

  // Start every driver and model variable from a known value
  task automatic initialize();
    clk = 1'b0;
    rst = 1'b1;
    wake_issue = 1'b0;
    wake_counter = 1'b0;
    issue_valid = 1'b0;
    issue_counter = '0;
    issue_bytes = '0;
    fence_counter = '0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    counter_request_valid = 1'b0;
    counter_request_clear = 1'b0;
    counter_request_index = '0;
    cycle = 0;
    errors = 0;
    issue_on = 1'b0;
    issue_want = 1'b0;
    pattern = PATTERN_ONE;
    pattern_base = 0;
    pattern_step = 4;
    pattern_count = 4;
    pattern_index = 0;
    fixed_bytes = 64;
    issue_permille = 1000;
    issue_count = 0;
    stall_count = 0;
    host_auto = 1'b1;
    latency_min = 2;
    latency_max = 20;
    error_permille = 0;
    b_tag = 0;
    b_taken = 1'b0;
    software_state = SOFTWARE_IDLE;
    software_random = 1'b0;
    software_permille = 20;
    software_index = 0;
    software_clear = 1'b0;
    software_take = 0;
    software_slot = 0;
    expect_inflight = 0;
    software_done = 0;
    fence_fixed = 1'b0;
    fence_expect = NONE;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_reference();
    for (int c = 0; c < COUNTERS; c++) begin
      issued[c] = 0;
      acked[c] = 0;
      completed[c] = '0;
      last_b[c] = -100;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_open[t] = 1'b0;
      tag_freed[t] = -100;
    end
    host_open.delete();
    expect_errors.delete();
    scheduled_issue.delete();
    scheduled_b.delete();
    software_state = SOFTWARE_IDLE;
    issue_want = 1'b0;
  endtask

  function automatic int next_counter();
    int c;
    case (pattern)
      PATTERN_ONE: c = pattern_base;
      PATTERN_STRIDE: c = pattern_base + pattern_step * (pattern_index % pattern_count);
      PATTERN_SET: c = counter_set[$urandom_range(counter_set.size() - 1)];
      default: c = $urandom_range(COUNTERS - 1);
    endcase
    pattern_index++;
    return c;
  endfunction

  function automatic void remember(int c);
    recent.push_back(c);
    if (recent.size() > 12) begin
      void'(recent.pop_front());
    end
  endfunction

  // Issue at most one burst, as the memory master does, only with a tag and issue_ready
  task automatic drive_issue();
    int c;
    int bytes;
    logic scheduled;
    issue_valid = 1'b0;
    scheduled = scheduled_issue.exists(cycle);
    if (!(issue_want || scheduled)) begin
      return;
    end
    if (!(tag_valid && issue_ready)) begin
      if (scheduled) begin
        fail("scheduled issue found no tag or issue_ready low");
      end
      stall_count++;
      return;
    end
    if (scheduled) begin
      c = scheduled_issue[cycle];
      scheduled_issue.delete(cycle);
    end else begin
      c = next_counter();
    end
    bytes = fixed_bytes > 0 ? fixed_bytes : $urandom_range(1, MAX_LENGTH);
    if (tag_open[tag_id]) begin
      fail($sformatf("tag %0d offered while still open", tag_id));
    end
    if (cycle < tag_freed[tag_id] + 2) begin
      fail($sformatf("tag %0d offered before its entry was read", tag_id));
    end
    issue_valid = 1'b1;
    issue_counter = COUNTER_BITS'(c);
    issue_bytes = LENGTH_BITS'(bytes);
    tag_open[tag_id] = 1'b1;
    tag_counter[tag_id] = c;
    tag_bytes[tag_id] = bytes;
    tag_due[tag_id] = cycle + $urandom_range(latency_min, latency_max);
    host_open.push_back(int'(tag_id));
    issued[c]++;
    issue_count++;
    remember(c);
  endtask

  // Host answers open writes in any order and holds bvalid until taken
  task automatic drive_b();
    int pick;
    int c;
    int due [$];
    if (b_taken) begin
      m_axi_bvalid = 1'b0;
      b_taken = 1'b0;
    end
    if (!m_axi_bvalid) begin
      pick = NONE;
      if (scheduled_b.exists(cycle)) begin
        pick = scheduled_b[cycle];
        scheduled_b.delete(cycle);
      end else if (host_auto) begin
        due.delete();
        foreach (host_open[i]) begin
          if (tag_due[host_open[i]] <= cycle) begin
            due.push_back(host_open[i]);
          end
        end
        if (due.size() > 0) begin
          pick = due[$urandom_range(due.size() - 1)];
        end
      end
      if (pick != NONE) begin
        m_axi_bvalid = 1'b1;
        m_axi_bid = TAG_BITS'(pick);
        m_axi_bresp = $urandom_range(999) < error_permille ? 2'($urandom_range(2, 3)) : 2'($urandom_range(0, 1));
        b_tag = pick;
      end
    end
    if (m_axi_bvalid && m_axi_bready) begin
      b_taken = 1'b1;
      if (!tag_open[b_tag]) begin
        fail("bench error: B for a closed tag");
      end
      c = tag_counter[b_tag];
      tag_open[b_tag] = 1'b0;
      tag_freed[b_tag] = cycle;
      for (int i = 0; i < host_open.size(); i++) begin
        if (host_open[i] == b_tag) begin
          host_open.delete(i);
          break;
        end
      end
      acked[c]++;
      last_b[c] = cycle;
      if (m_axi_bresp[1]) begin
        expect_errors.push_back('{b_tag, c, cycle + 3});
      end else begin
        completed[c] = completed[c] + 40'(tag_bytes[b_tag]);
      end
      remember(c);
    end
  endtask

  // Counter read or clear, as the core side of the register interface drives it
  task automatic drive_software();
    case (software_state)
      SOFTWARE_IDLE: begin
        counter_request_valid = 1'b0;
        if (software_random && init_done && $urandom_range(999) < software_permille) begin
          software_index = recent.size() > 0 && $urandom_range(3) != 0 ? recent[$urandom_range(recent.size() - 1)]
                                                                      : $urandom_range(COUNTERS - 1);
          software_clear = $urandom_range(3) == 0;
          software_state = SOFTWARE_REQUEST;
        end
      end
      default: begin
      end
    endcase
    if (software_state == SOFTWARE_REQUEST) begin
      counter_request_valid = 1'b1;
      counter_request_index = COUNTER_BITS'(software_index);
      counter_request_clear = software_clear;
      if (counter_request_ready) begin
        software_take = cycle;
        software_state = SOFTWARE_BUBBLE;
      end
    end else begin
      counter_request_valid = 1'b0;
    end
    wake_counter = software_state != SOFTWARE_IDLE;
  endtask

  // Snapshot the reference at the bubble and at the slot, before this cycle's events
  task automatic watch_software();
    case (software_state)
      SOFTWARE_BUBBLE: begin
        if (!m_axi_bready && cycle > software_take) begin
          if (cycle != software_take + 2) begin
            fail($sformatf("software bubble %0d cycles after the request", cycle - software_take));
          end
          if (software_clear) begin
            completed[software_index] = '0;
          end
          expect_completed = completed[software_index];
          expect_inflight = -acked[software_index];
          software_slot = cycle + 2;
          software_state = SOFTWARE_SLOT;
        end
      end
      SOFTWARE_SLOT: begin
        if (cycle == software_slot) begin
          expect_inflight = expect_inflight + issued[software_index];
          software_state = SOFTWARE_ANSWER;
        end
      end
      default: begin
      end
    endcase
    if (counter_response_valid) begin
      if (software_state != SOFTWARE_ANSWER) begin
        fail("counter response without a request");
      end else begin
        if (cycle != software_slot + 2) begin
          fail($sformatf("counter response %0d cycles after the slot", cycle - software_slot));
        end
        if (counter_response_completed != expect_completed || int'(counter_response_inflight) != expect_inflight) begin
          fail($sformatf("counter %0d reads %0d bytes and %0d in flight, expected %0d and %0d",
                         software_index, counter_response_completed, counter_response_inflight,
                         expect_completed, expect_inflight));
        end
        software_done++;
        software_state = SOFTWARE_IDLE;
      end
    end
  endtask

  // Each host write error is reported once, three cycles after its B
  task automatic watch_errors();
    if (host_write_error) begin
      if (expect_errors.size() == 0) begin
        fail("host write error without an error response");
      end else if (expect_errors[0].cycle != cycle
                   || int'(host_write_error_tag) != expect_errors[0].tag
                   || int'(host_write_error_counter) != expect_errors[0].counter) begin
        fail($sformatf("host write error tag %0d counter %0d at cycle %0d, expected tag %0d counter %0d at %0d",
                       host_write_error_tag, host_write_error_counter, cycle,
                       expect_errors[0].tag, expect_errors[0].counter, expect_errors[0].cycle));
        void'(expect_errors.pop_front());
      end else begin
        void'(expect_errors.pop_front());
      end
    end else if (expect_errors.size() > 0 && expect_errors[0].cycle < cycle) begin
      fail("host write error missing");
      void'(expect_errors.pop_front());
    end
  endtask

  // A fence must hold while a write is open and release four cycles after its last B
  task automatic choose_fence();
    logic [COUNTER_BITS-1:0] c;
    if (!fence_fixed) begin
      if (recent.size() > 0 && $urandom_range(7) != 0) begin
        fence_counter = COUNTER_BITS'(recent[$urandom_range(recent.size() - 1)]);
      end else begin
        fence_counter = COUNTER_BITS'($urandom_range(COUNTERS - 1));
      end
    end
    c = fence_counter;
    if (issued[c] > acked[c]) begin
      fence_expect = 1;
    end else if (cycle >= last_b[c] + FENCE_CYCLES) begin
      fence_expect = 0;
    end else begin
      fence_expect = NONE;
    end
  endtask

  // Drive and check each cycle at the falling edge
  task automatic step();
    if (rst) begin
      issue_valid = 1'b0;
      m_axi_bvalid = 1'b0;
      counter_request_valid = 1'b0;
      wake_counter = 1'b0;
    end else begin
      watch_errors();
      choose_fence();
      watch_software();
      drive_software();
      drive_issue();
      if (issue_valid) begin
        issue_want = 1'b0;
      end
      if (issue_on && $urandom_range(999) < issue_permille) begin
        issue_want = 1'b1;
      end
      wake_issue = issue_want || scheduled_issue.exists(cycle + 1);
      drive_b();
      #2;
      if (fence_expect != NONE && fence_busy != 1'(fence_expect)) begin
        fail($sformatf("fence_busy %0d for counter %0d, expected %0d", fence_busy, fence_counter, fence_expect));
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      step();
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Hold reset, then count the cycles of the post-reset clear
  task automatic reset_unit();
    int start;
    rst = 1'b1;
    issue_on = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    clear_reference();
    rst = 1'b0;
    start = cycle;
    while (!init_done) begin
      @(negedge clk);
      if (!init_done && tag_valid && issue_ready) begin
        fail("issue accepted during the clear");
      end
      if (!init_done && (m_axi_bready || counter_request_ready)) begin
        fail("B or counter access accepted during the clear");
      end
      if (cycle - start > 200) begin
        fail("clear never finished");
        break;
      end
    end
    $display("  clear took %0d cycles", cycle - start);
  endtask

  // Let every open write complete and every software access finish
  task automatic drain();
    int limit;
    issue_on = 1'b0;
    host_auto = 1'b1;
    software_random = 1'b0;
    limit = cycle + 5000;
    while ((host_open.size() > 0 || m_axi_bvalid || software_state != SOFTWARE_IDLE || issue_want
            || expect_errors.size() > 0) && cycle < limit) begin
      @(negedge clk);
    end
    wait_cycles(8);
    if (cycle >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  // Read one counter through the software slot and wait for the answer
  task automatic access(int c, logic clear_count);
    while (software_state != SOFTWARE_IDLE) begin
      @(posedge clk);
    end
    software_index = c;
    software_clear = clear_count;
    software_state = SOFTWARE_REQUEST;
    while (software_state != SOFTWARE_IDLE) begin
      @(posedge clk);
    end
  endtask

  task automatic check_idle();
    if (!tags_idle) begin
      fail("tags_idle low with no write open");
    end
    wait_cycles(4);
    if (busy) begin
      fail("busy high at idle");
    end
  endtask

  // Run a full-rate stream, check its issue rate per 1,000 cycles, then drain it
  task automatic stream(int cycles);
    int start_cycle;
    int start_count;
    int rate;
    issue_on = 1'b1;
    issue_permille = 1000;
    wait_cycles(200);
    start_cycle = cycle;
    start_count = issue_count;
    wait_cycles(cycles);
    rate = (issue_count - start_count) * 1000 / (cycle - start_cycle);
    issue_on = 1'b0;
    $display("  %0d issues per 1000 cycles", rate);
    if (rate < 998) begin
      fail("stream below 998 issues per 1000 cycles");
    end
    drain();
  endtask

  // Schedule the same cycle meeting of an increment and a release
  task automatic fence_meets_release(int offset);
    int first_tag;
    int second_tag;
    int start;
    host_auto = 1'b0;
    fence_fixed = 1'b1;
    fence_counter = '0;
    start = cycle + 4;
    scheduled_issue[start] = 0;
    wait_cycles(6);
    first_tag = NONE;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_open[t] && tag_counter[t] == 0) begin
        first_tag = t;
      end
    end
    scheduled_b[cycle + 4] = first_tag;
    scheduled_issue[cycle + 4 + offset] = 0;
    wait_cycles(8 + offset);
    second_tag = NONE;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_open[t] && tag_counter[t] == 0) begin
        second_tag = t;
      end
    end
    if (second_tag == NONE) begin
      fail("second burst not open");
    end
    wait_cycles(20);
    if (!fence_busy) begin
      fail("fence released with the second burst open");
    end
    scheduled_b[cycle + 3] = second_tag;
    wait_cycles(12);
    if (fence_busy) begin
      fail("fence not released after the second B");
    end
    fence_fixed = 1'b0;
    host_auto = 1'b1;
  endtask

  initial begin
    int release_cycle;
    int b_cycle;
    int tag;

    $display("completion test");
    clear_reference();

    $display("reset clear");
    reset_unit();
    check_idle();

    $display("one put, fence release time");
    host_auto = 1'b0;
    fence_fixed = 1'b1;
    fence_counter = 9'd5;
    fixed_bytes = 100;
    scheduled_issue[cycle + 3] = 5;
    wait_cycles(10);
    if (!fence_busy) begin
      fail("fence not held by an open write");
    end
    tag = host_open[0];
    scheduled_b[cycle + 2] = tag;
    wait_cycles(3);
    b_cycle = last_b[5];
    release_cycle = NONE;
    for (int i = 0; i < 10; i++) begin
      @(negedge clk);
      #3;
      if (!fence_busy && release_cycle == NONE) begin
        release_cycle = cycle;
      end
    end
    $display("  B handshake to fence_busy low: %0d cycles", release_cycle - b_cycle);
    if (release_cycle - b_cycle != FENCE_CYCLES) begin
      fail("fence release is not four cycles");
    end
    fence_fixed = 1'b0;
    host_auto = 1'b1;
    access(5, 1'b0);
    check_idle();

    $display("one-counter stream");
    pattern = PATTERN_ONE;
    pattern_base = 7;
    fixed_bytes = 64;
    latency_min = 20;
    latency_max = 60;
    stream(2000);
    access(7, 1'b0);

    $display("stride-4 stream");
    pattern = PATTERN_STRIDE;
    pattern_base = 0;
    pattern_step = 4;
    pattern_count = 4;
    stream(2000);
    access(12, 1'b0);

    $display("random counters, 200-cycle host latency");
    pattern = PATTERN_ANY;
    latency_min = 190;
    latency_max = 210;
    stream(4000);
    check_idle();

    $display("case fence_issue_meets_release");
    latency_min = 2;
    latency_max = 20;
    for (int offset = 0; offset <= 8; offset++) begin
      fence_meets_release(offset);
      drain();
    end
    access(0, 1'b0);

    $display("case counter_update_two_apart");
    host_auto = 1'b0;
    fixed_bytes = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int i = 0; i < 3; i++) begin
        scheduled_issue[cycle + 3 + i] = 9;
      end
      wait_cycles(10);
      error_permille = gap == 2 ? 500 : 0;
      for (int i = 0; i < host_open.size(); i++) begin
        scheduled_b[cycle + 3 + gap * i] = host_open[i];
      end
      wait_cycles(20);
      access(9, 1'b0);
    end
    error_permille = 0;
    host_auto = 1'b1;

    $display("case pending_joins_completion");
    pattern = PATTERN_ONE;
    pattern_base = 0;
    fixed_bytes = 64;
    latency_min = 3;
    latency_max = 3;
    issue_on = 1'b1;
    issue_permille = 1000;
    wait_cycles(50);
    for (int i = 0; i < 20; i++) begin
      scheduled_issue[cycle + 2] = 4;
      wait_cycles(15);
    end
    drain();
    access(4, 1'b0);
    access(0, 1'b0);

    $display("case tag_reuse_after_b");
    host_auto = 1'b0;
    pattern_base = 1;
    fixed_bytes = 64;
    issue_on = 1'b1;
    wait_cycles(300);
    issue_on = 1'b0;
    issue_want = 1'b0;
    wait_cycles(4);
    if (tag_valid || host_open.size() != TAGS) begin
      fail($sformatf("%0d writes open and tag_valid %0d with every tag taken", host_open.size(), tag_valid));
    end
    tag = host_open[100];
    scheduled_b[cycle + 2] = tag;
    fixed_bytes = 3000;
    scheduled_issue[cycle + 6] = 2;
    wait_cycles(10);
    if (!tag_open[tag] || tag_counter[tag] != 2) begin
      fail("the freed tag was not reissued to the new burst");
    end
    drain();
    access(1, 1'b0);
    access(2, 1'b0);
    check_idle();

    $display("case counter_high_after_update");
    latency_min = 2;
    latency_max = 6;
    for (int i = 0; i < 40; i++) begin
      pattern = PATTERN_ONE;
      pattern_base = 3;
      issue_on = 1'b1;
      wait_cycles(i % 7);
      access(3, 1'b0);
    end
    drain();
    access(3, 1'b1);
    access(3, 1'b0);

    $display("case counter_read_with_pending");
    pattern_base = 0;
    latency_min = 30;
    latency_max = 30;
    issue_on = 1'b1;
    wait_cycles(50);
    for (int i = 0; i < 30; i++) begin
      scheduled_issue[cycle + 2] = 4;
      wait_cycles(1 + i % 3);
      access(4, 1'b0);
    end
    drain();
    access(4, 1'b0);

    $display("random traffic with errors, reads and clears");
    pattern = PATTERN_SET;
    counter_set = '{0, 1, 4, 5, 8, 13, 64, 300, 511};
    fixed_bytes = 0;
    latency_min = 2;
    latency_max = 40;
    error_permille = 100;
    issue_permille = 700;
    software_random = 1'b1;
    issue_on = 1'b1;
    wait_cycles(20000);
    drain();
    for (int i = 0; i < counter_set.size(); i++) begin
      access(counter_set[i], 1'b0);
    end
    check_idle();
    $display("  %0d counter accesses checked", software_done);

    $display("reset in mid-traffic");
    pattern = PATTERN_ANY;
    software_random = 1'b1;
    issue_on = 1'b1;
    wait_cycles(500);
    reset_unit();
    for (int c = 0; c < COUNTERS; c += 37) begin
      access(c, 1'b0);
    end
    issue_on = 1'b1;
    wait_cycles(2000);
    drain();
    check_idle();
    error_permille = 0;

    $display("carry into bit 32 of the completed count");
    pattern = PATTERN_ONE;
    pattern_base = 200;
    fixed_bytes = 4096;
    latency_min = 10;
    latency_max = 30;
    issue_on = 1'b1;
    while (issued[200] < (1 << 20) + 1) begin
      wait_cycles(1000);
    end
    issue_on = 1'b0;
    issue_want = 1'b0;
    drain();
    access(200, 1'b0);
    if (completed[200] < 40'h1_0000_0000) begin
      fail("carry test did not pass 2^32 bytes");
    end
    check_idle();

    if (errors == 0) begin
      $display("PASS completion");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL completion: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL completion: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
