// Request path unit test

module request_path_tb;

  import rma_pkg::*;

  typedef struct packed {
    logic [REQ_USER_BITS-1:0] user;
    logic                     last;
    logic [STROBE_BITS-1:0]   keep;
    logic [DATA_BITS-1:0]     data;
  } port_beat_t;

  typedef struct packed {
    logic [3:0]              cause;
    logic [HANDLE_BITS-1:0]  handle;
    logic [COUNTER_BITS-1:0] counter;
  } check_event_t;

  localparam int FLAW_NONE = 0;
  localparam int FLAW_TLAST = 1;
  localparam int FLAW_FIRST = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic enable_q = 1'b1;
  logic clk_gated;

  logic                      req_tvalid = 1'b0;
  logic                      req_tready;
  logic [DATA_BITS-1:0]      req_tdata = '0;
  logic [STROBE_BITS-1:0]    req_tkeep = '0;
  logic                      req_tlast = 1'b0;
  logic [REQ_USER_BITS-1:0]  req_tuser = '0;
  logic                      engine_ready;
  logic                      incoming;
  logic                      busy;
  logic                      checked_empty;
  logic                      init_done;
  logic                      beat_valid;
  beat_t                     beat;
  logic                      beat_ready = 1'b1;
  logic                      fail_valid;
  reply_t                    fail_reply;
  logic                      fail_ready = 1'b1;
  logic                      check_error;
  logic [3:0]                check_error_cause;
  logic [HANDLE_BITS-1:0]    check_error_handle;
  logic [COUNTER_BITS-1:0]   check_error_counter;
  logic                      frame_error;
  logic                      request_hold = 1'b0;
  logic                      desc_request_valid = 1'b0;
  logic                      desc_request_write = 1'b0;
  logic [HANDLE_BITS-1:0]    desc_request_index = '0;
  descriptor_t               desc_request_data = '0;
  logic                      desc_request_ready;
  logic                      desc_read_valid;
  descriptor_t               desc_read_data;

  assign engine_ready = init_done;

  request_path dut (.*);

  always #1 clk = !clk;

  // Root gate as the engine builds it
  always @(posedge clk) begin
    enable_q <= rst || incoming || busy || desc_request_valid;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  // Test state
  int           errors = 0;
  int           cycle = 0;
  int           gated_edges = 0;
  int           accepted = 0;
  int           beats_seen = 0;
  int           fails_seen = 0;
  int           checks_seen = 0;
  int           frames_seen = 0;
  int           frames_expected = 0;
  int           handshake_cycle = 0;
  int           beat_cycle = 0;
  int           gap_percent = 0;
  int           stall_percent = 0;
  int           fail_stall_percent = 0;
  logic         port_taken = 1'b0;
  logic [11:0]  next_tag = '0;
  port_beat_t   send_queue [$];
  beat_t        expected_beats [$];
  reply_t       expected_fails [$];
  check_event_t expected_checks [$];
  descriptor_t  table_model [1024];

  task automatic fail(input string message);
    errors++;
    $display("  error at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_gated) begin
    gated_edges <= gated_edges + 1;
  end

  // Request source
  always @(posedge clk) begin
    port_taken = req_tvalid && req_tready;
    if (port_taken) begin
      void'(send_queue.pop_front());
      accepted <= accepted + 1;
      handshake_cycle <= cycle;
    end
  end

  always @(negedge clk) begin
    if (req_tvalid && !port_taken) begin
      req_tvalid <= 1'b1;
    end else if (send_queue.size() != 0 && !rst && $urandom_range(99) >= gap_percent) begin
      req_tvalid <= 1'b1;
      {req_tuser, req_tlast, req_tkeep, req_tdata} <= send_queue[0];
    end else begin
      req_tvalid <= 1'b0;
    end
    beat_ready <= $urandom_range(99) >= stall_percent;
    fail_ready <= $urandom_range(99) >= fail_stall_percent;
  end

  // Compare one beat with the model
  task automatic check_beat();
    beat_t want;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected beat at 0x%0h", beat.address));
      return;
    end
    want = expected_beats.pop_front();
    if (beat.get != want.get || beat.fence != want.fence || beat.first != want.first
        || beat.last != want.last || beat.counter != want.counter || beat.address != want.address
        || beat.beats != want.beats || beat.bytes != want.bytes || beat.reply_tag != want.reply_tag
        || beat.offset != want.offset || beat.strobe != want.strobe) begin
      fail($sformatf("beat fields: got get %0d fence %0d first %0d last %0d address 0x%0h beats %0d bytes %0d offset 0x%0h strobe %h",
                     beat.get, beat.fence, beat.first, beat.last, beat.address, beat.beats, beat.bytes,
                     beat.offset, beat.strobe));
      fail($sformatf("       want get %0d fence %0d first %0d last %0d address 0x%0h beats %0d bytes %0d offset 0x%0h strobe %h",
                     want.get, want.fence, want.first, want.last, want.address, want.beats, want.bytes,
                     want.offset, want.strobe));
    end
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      if ((want.strobe[lane] || want.get) && beat.data[lane*8 +: 8] !== want.data[lane*8 +: 8]) begin
        fail($sformatf("beat data lane %0d at 0x%0h: got %h want %h", lane, beat.address,
                       beat.data[lane*8 +: 8], want.data[lane*8 +: 8]));
        break;
      end
    end
  endtask

  // Output monitors
  always @(posedge clk) begin
    if (!rst && beat_valid && beat_ready) begin
      beats_seen <= beats_seen + 1;
      beat_cycle <= cycle;
      check_beat();
    end
    if (!rst && fail_valid && fail_ready) begin
      fails_seen <= fails_seen + 1;
      if (expected_fails.size() == 0) begin
        fail("unexpected failed get");
      end else if (fail_reply != expected_fails.pop_front()) begin
        fail($sformatf("failed get reply %h", fail_reply));
      end
    end
    if (!rst && check_error) begin
      check_event_t got;
      got = {check_error_cause, check_error_handle, check_error_counter};
      checks_seen <= checks_seen + 1;
      if (expected_checks.size() == 0) begin
        fail("unexpected check error");
      end else if (got != expected_checks.pop_front()) begin
        fail($sformatf("check error cause %0d handle %0d counter %0d", check_error_cause,
                       check_error_handle, check_error_counter));
      end
    end
    if (!rst && frame_error) begin
      frames_seen <= frames_seen + 1;
    end
  end

  // Reference window check
  function automatic logic [3:0] model_cause(input descriptor_t entry, input logic get,
                                             input logic [31:0] key, input logic [39:0] offset,
                                             input int length);
    if (!entry.valid) begin
      return CAUSE_INVALID;
    end
    if (entry.key != key) begin
      return CAUSE_KEY;
    end
    if (!(get ? entry.read : entry.write)) begin
      return CAUSE_PERMISSION;
    end
    if (length < 1 || length > MAX_LENGTH) begin
      return CAUSE_LENGTH;
    end
    if ({1'b0, offset} + 41'(length) > {1'b0, entry.size}) begin
      return CAUSE_BOUNDS;
    end
    return 4'd0;
  endfunction

  // Queue one request and its expected results
  task automatic request(input logic get, input int handle, input logic [31:0] key,
                         input logic [39:0] offset, input int length, input int counter,
                         input logic fence, input logic random_keep, input int flaw);
    header_t     header;
    port_beat_t  port_beat;
    int          beats;
    logic [7:0]  payload [];
    logic        keep_bit [];
    descriptor_t entry;
    logic [3:0]  cause;
    logic [63:0] host;
    int          first_bytes;

    header = '0;
    header.first = 1'b1;
    header.get = get;
    header.fence = fence;
    header.handle = HANDLE_BITS'(handle);
    header.key = key;
    header.offset = offset;
    header.length = LENGTH_BITS'(length);
    header.counter = COUNTER_BITS'(counter);
    header.reply_tag = next_tag;
    next_tag = next_tag + 12'd1;

    beats = (get || length == 0) ? 1 : (length + 63) / 64;
    payload = new[beats * 64];
    keep_bit = new[beats * 64];
    for (int i = 0; i < beats * 64; i++) begin
      payload[i] = 8'($urandom);
      keep_bit[i] = !random_keep || ($urandom_range(3) != 0);
    end

    for (int k = 0; k < beats; k++) begin
      for (int lane = 0; lane < STROBE_BITS; lane++) begin
        port_beat.data[lane*8 +: 8] = payload[k*64 + lane];
        port_beat.keep[lane] = keep_bit[k*64 + lane];
      end
      port_beat.last = (k == beats - 1);
      if (k == 0) begin
        port_beat.user = header;
      end else begin
        port_beat.user = REQ_USER_BITS'({$urandom, $urandom, $urandom, $urandom});
        port_beat.user[0] = (flaw == FLAW_FIRST) && (k == 1);
      end
      if (flaw == FLAW_TLAST) begin
        port_beat.last = (k == 0);
      end
      send_queue.push_back(port_beat);
    end
    if (flaw == FLAW_TLAST) begin
      frames_expected += 2;
    end
    if (flaw == FLAW_FIRST) begin
      frames_expected += 1;
    end

    entry = table_model[handle];
    cause = model_cause(entry, get, key, offset, length);
    if (cause != 4'd0) begin
      expected_checks.push_back({cause, HANDLE_BITS'(handle), COUNTER_BITS'(counter)});
      if (get) begin
        expected_fails.push_back({STATUS_ACCESS, offset, header.reply_tag});
      end
      return;
    end

    // Split at the 4 KiB host boundary
    host = {entry.base, 12'd0} + 64'(offset);
    first_bytes = 4096 - int'(host[11:0]);
    if (first_bytes > length) begin
      first_bytes = length;
    end
    for (int burst = 0; burst < 2; burst++) begin
      logic [63:0] start;
      int          bytes;
      int          span;
      beat_t       b;
      bytes = (burst == 0) ? first_bytes : length - first_bytes;
      if (bytes == 0) begin
        break;
      end
      start = (burst == 0) ? host : host + 64'(first_bytes);
      span = (int'(start[5:0]) + bytes + 63) / 64;
      b = '0;
      b.get = get;
      b.fence = fence && (burst == 0);
      b.counter = COUNTER_BITS'(counter);
      b.address = start;
      b.beats = 8'(span - 1);
      b.bytes = LENGTH_BITS'(bytes);
      b.reply_tag = header.reply_tag;
      b.offset = (burst == 0) ? offset : offset + 40'(first_bytes);
      if (get) begin
        b.first = 1'b1;
        b.last = 1'b1;
        expected_beats.push_back(b);
        continue;
      end
      for (int k = 0; k < span; k++) begin
        b.first = (k == 0);
        b.last = (k == span - 1);
        b.strobe = '0;
        b.data = '0;
        for (int lane = 0; lane < STROBE_BITS; lane++) begin
          logic [63:0] place;
          longint      index;
          place = {start[63:6], 6'd0} + 64'(k * 64 + lane);
          index = longint'(place - host);
          if (place - start < 64'(bytes)) begin
            b.strobe[lane] = keep_bit[index];
            b.data[lane*8 +: 8] = payload[index];
          end
        end
        expected_beats.push_back(b);
      end
    end
  endtask

  // Beats with first clear outside a packet
  task automatic stray(input int count);
    port_beat_t port_beat;
    for (int k = 0; k < count; k++) begin
      for (int word = 0; word < $bits(port_beat_t) / 32 + 1; word++) begin
        port_beat[word*32 +: 32] = $urandom;
      end
      port_beat.user[0] = 1'b0;
      send_queue.push_back(port_beat);
    end
    frames_expected += count;
  endtask

  // Software access as the core side performs it
  task automatic write_descriptor(input int index, input descriptor_t entry);
    @(negedge clk);
    request_hold = 1'b1;
    do @(negedge clk); while (!checked_empty);
    desc_request_valid = 1'b1;
    desc_request_write = 1'b1;
    desc_request_index = HANDLE_BITS'(index);
    desc_request_data = entry;
    do @(negedge clk); while (!desc_request_ready);
    desc_request_valid = 1'b0;
    request_hold = 1'b0;
    table_model[index] = entry;
  endtask

  task automatic read_descriptor(input int index);
    int waited;
    @(negedge clk);
    desc_request_valid = 1'b1;
    desc_request_write = 1'b0;
    desc_request_index = HANDLE_BITS'(index);
    desc_request_data = '0;
    do @(negedge clk); while (!desc_request_ready);
    desc_request_valid = 1'b0;
    waited = 0;
    while (!desc_read_valid && waited < 4) begin
      @(negedge clk);
      waited++;
    end
    if (!desc_read_valid) begin
      fail($sformatf("no read data for descriptor %0d", index));
    end else if (desc_read_data != table_model[index]) begin
      fail($sformatf("descriptor %0d read %h want %h", index, desc_read_data, table_model[index]));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || expected_beats.size() != 0 || expected_fails.size() != 0
            || !checked_empty) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    if (send_queue.size() != 0 || expected_beats.size() != 0 || expected_fails.size() != 0) begin
      fail($sformatf("not drained: %0d to send, %0d beats and %0d replies missing",
                     send_queue.size(), expected_beats.size(), expected_fails.size()));
    end
    if (expected_checks.size() != 0) begin
      fail($sformatf("%0d check errors missing", expected_checks.size()));
    end
    if (frames_seen != frames_expected) begin
      fail($sformatf("%0d framing errors, want %0d", frames_seen, frames_expected));
    end
  endtask

  function automatic descriptor_t window(input logic read, input logic write,
                                         input logic [31:0] key, input logic [39:0] size,
                                         input logic [51:0] base);
    descriptor_t entry;
    entry.valid = 1'b1;
    entry.read = read;
    entry.write = write;
    entry.reserved = 1'b1;
    entry.key = key;
    entry.size = size;
    entry.base = base;
    return entry;
  endfunction

  // Handles spread over the four banks and both address ends
  int handles [6] = '{0, 5, 10, 15, 1023, 514};

  task automatic load_windows();
    descriptor_t off;
    write_descriptor(handles[0], window(1'b1, 1'b1, 32'h1234_5678, 40'h10_0000, 52'h0_1234_5678_9ABC));
    write_descriptor(handles[1], window(1'b1, 1'b0, 32'hCAFE_0001, 40'h10_0000, 52'h0_0000_0000_0100));
    write_descriptor(handles[2], window(1'b0, 1'b1, 32'hCAFE_0002, 40'h10_0000, 52'h0_0000_0000_0200));
    write_descriptor(handles[3], window(1'b1, 1'b1, 32'hCAFE_0003, 40'd5000, 52'hF_FFFF_FFFF_FFFF));
    write_descriptor(handles[4], window(1'b1, 1'b1, 32'hFFFF_FFFF, 40'hFF_FFFF_FFFF, 52'h8_0000_0000_0000));
    off = window(1'b1, 1'b1, 32'hCAFE_0005, 40'h10_0000, 52'h0_0000_0000_0500);
    off.valid = 1'b0;
    write_descriptor(handles[5], off);
  endtask

  // One random request against the loaded windows
  task automatic random_request(input logic allow_flaws);
    int          pick;
    int          handle;
    descriptor_t entry;
    logic        get;
    logic [31:0] key;
    logic [39:0] offset;
    int          length;
    int          flaw;
    int          shape;

    pick = $urandom_range(99);
    handle = (pick < 60) ? handles[0] : handles[$urandom_range(5)];
    entry = table_model[handle];
    get = ($urandom_range(99) < 30);
    key = ($urandom_range(99) < 5) ? entry.key ^ 32'h10 : entry.key;
    shape = $urandom_range(9);
    case (shape)
      0: length = 64;
      1, 2: length = $urandom_range(1, 64);
      3, 4: length = $urandom_range(65, 600);
      5: length = $urandom_range(600, 4096);
      6: length = 4096;
      7: length = ($urandom_range(1) == 0) ? 0 : $urandom_range(4097, 4200);
      default: length = $urandom_range(1, 300);
    endcase
    if ($urandom_range(3) == 0) begin
      offset = 40'(4096 * $urandom_range(0, 200) + 4096 - $urandom_range(1, 256));
    end else begin
      offset = 40'($urandom_range(0, 900000));
    end
    if (handle == handles[3] && $urandom_range(1) == 0) begin
      offset = 40'($urandom_range(0, 5000));
    end
    flaw = FLAW_NONE;
    if (allow_flaws && !get && length > 64 && length <= 4096 && $urandom_range(99) < 5) begin
      flaw = ($urandom_range(1) == 0) ? FLAW_TLAST : FLAW_FIRST;
    end
    request(get, handle, key, offset, length, $urandom_range(511), $urandom_range(9) == 0,
            $urandom_range(1) == 0, flaw);
    if (allow_flaws && $urandom_range(99) < 3) begin
      stray($urandom_range(1, 3));
    end
  endtask

  initial begin
    int start_cycle;
    int start_accepted;
    int latency;
    int edges;

    $display("request_path test");

    // Reset and clearing
    $display("reset and descriptor clearing");
    wait_cycles(4);
    rst = 1'b0;
    start_cycle = cycle;
    while (!init_done) begin
      if (req_tready) begin
        fail("req_tready high before init_done");
      end
      @(negedge clk);
    end
    $display("  init_done after %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle < 256) begin
      fail("clearing shorter than 256 cycles");
    end
    @(negedge clk);
    if (!req_tready) begin
      fail("req_tready low after init_done");
    end
    read_descriptor(7);
    read_descriptor(1023);

    // Descriptor writes and reads
    $display("descriptor write and read");
    load_windows();
    foreach (handles[i]) begin
      read_descriptor(handles[i]);
    end

    // Isolated aligned put from an idle gate
    $display("latency");
    wait_cycles(20);
    request(1'b0, handles[0], 32'h1234_5678, 40'h1000, 64, 3, 1'b0, 1'b0, FLAW_NONE);
    drain(100);
    latency = beat_cycle - handshake_cycle;
    $display("  port handshake to beat taken: %0d cycles from idle", latency);
    if (latency != 7) begin
      fail("latency from idle is not 7 cycles");
    end

    // Back-to-back aligned puts
    $display("back-to-back aligned 64-byte puts");
    for (int i = 0; i < 1200; i++) begin
      request(1'b0, handles[0], 32'h1234_5678, 40'(64 * $urandom_range(0, 16000)), 64,
              $urandom_range(511), 1'b0, 1'b0, FLAW_NONE);
    end
    wait_cycles(100);
    start_accepted = accepted;
    wait_cycles(1000);
    $display("  %0d requests accepted in 1000 cycles", accepted - start_accepted);
    if (accepted - start_accepted < 998) begin
      fail("aligned put throughput below 998 per 1000 cycles");
    end
    drain(2000);

    // Directed shapes
    $display("unaligned, multi-beat and split puts");
    request(1'b0, handles[0], 32'h1234_5678, 40'h2020, 64, 1, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h2001, 1, 2, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h203F, 2, 2, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h3000, 4096, 4, 1'b1, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h4005, 4096, 5, 1'b1, 1'b1, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h5FE0, 64, 6, 1'b1, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h6FC0, 128, 7, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h7F00, 700, 8, 1'b0, 1'b1, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h8013, 190, 9, 1'b0, 1'b1, FLAW_NONE);
    request(1'b0, handles[3], 32'hCAFE_0003, 40'h0FF0, 300, 10, 1'b0, 1'b0, FLAW_NONE);
    drain(2000);

    $display("gets");
    request(1'b1, handles[0], 32'h1234_5678, 40'h9000, 64, 11, 1'b0, 1'b0, FLAW_NONE);
    request(1'b1, handles[1], 32'hCAFE_0001, 40'h9021, 100, 12, 1'b1, 1'b0, FLAW_NONE);
    request(1'b1, handles[0], 32'h1234_5678, 40'hAF80, 4096, 13, 1'b1, 1'b0, FLAW_NONE);
    request(1'b1, handles[0], 32'h1234_5678, 40'hBFFF, 2, 14, 1'b0, 1'b0, FLAW_NONE);
    drain(200);

    $display("failed checks");
    request(1'b0, handles[5], 32'hCAFE_0005, 40'h0, 64, 20, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_0000, 40'h0, 300, 21, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[1], 32'hCAFE_0001, 40'h0, 64, 22, 1'b0, 1'b0, FLAW_NONE);
    request(1'b1, handles[2], 32'hCAFE_0002, 40'h0, 64, 23, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h0, 0, 24, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[0], 32'h1234_5678, 40'h0, 5000, 25, 1'b0, 1'b0, FLAW_NONE);
    request(1'b1, handles[0], 32'h1234_5678, 40'h0, 4097, 26, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[3], 32'hCAFE_0003, 40'd4937, 64, 27, 1'b0, 1'b0, FLAW_NONE);
    request(1'b0, handles[3], 32'hCAFE_0003, 40'd4936, 64, 28, 1'b0, 1'b0, FLAW_NONE);
    request(1'b1, handles[4], 32'hFFFF_FFFF, 40'hFF_FFFF_FFFF, 1, 29, 1'b0, 1'b0, FLAW_NONE);
    request(1'b1, handles[4], 32'hFFFF_FFFF, 40'hFF_FFFF_FFFE, 1, 30, 1'b0, 1'b0, FLAW_NONE);
    drain(500);
    $display("  %0d check errors and %0d failed get replies", checks_seen, fails_seen);

    $display("framing errors");
    stray(3);
    request(1'b0, handles[0], 32'h1234_5678, 40'hC010, 200, 31, 1'b0, 1'b0, FLAW_TLAST);
    request(1'b0, handles[0], 32'h1234_5678, 40'hD000, 256, 32, 1'b0, 1'b0, FLAW_FIRST);
    stray(1);
    request(1'b1, handles[0], 32'h1234_5678, 40'hE000, 64, 33, 1'b0, 1'b0, FLAW_NONE);
    drain(500);
    $display("  %0d framing errors", frames_seen);

    // Hold keeps headers out of the check
    $display("request hold and descriptor write");
    gap_percent = 70;
    request(1'b0, handles[0], 32'h1234_5678, 40'hF000, 1000, 34, 1'b0, 1'b0, FLAW_NONE);
    while (checked_empty) begin
      @(negedge clk);
    end
    @(negedge clk);
    request_hold = 1'b1;
    request(1'b0, handles[2], 32'hCAFE_0002, 40'h100, 64, 35, 1'b0, 1'b0, FLAW_NONE);
    while (!checked_empty) begin
      @(negedge clk);
    end
    if (send_queue.size() > 1 || expected_beats.size() != 1) begin
      fail("checked_empty before the open put finished");
    end
    wait_cycles(20);
    if (expected_beats.size() != 1 || !checked_empty) begin
      fail("a header entered the check under request_hold");
    end

    // Change the key under the waiting header
    write_descriptor(handles[2], window(1'b0, 1'b1, 32'hCAFE_0022, 40'h10_0000, 52'h0_0000_0000_0200));
    void'(expected_beats.pop_back());
    expected_checks.push_back({CAUSE_KEY, HANDLE_BITS'(handles[2]), COUNTER_BITS'(35)});
    gap_percent = 0;
    drain(200);
    read_descriptor(handles[2]);

    // Random traffic with backpressure and descriptor reads
    $display("random traffic with backpressure");
    gap_percent = 20;
    stall_percent = 40;
    fail_stall_percent = 50;
    start_cycle = cycle;
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          random_request(1'b1);
          if (send_queue.size() > 64) begin
            wait (send_queue.size() < 16);
          end
        end
      end
      begin
        for (int i = 0; i < 40; i++) begin
          wait_cycles($urandom_range(20, 120));
          read_descriptor(handles[$urandom_range(5)]);
        end
      end
    join
    drain(50000);
    $display("  %0d beats, %0d check errors, %0d failed gets, %0d framing errors in %0d cycles",
             beats_seen, checks_seen, fails_seen, frames_seen, cycle - start_cycle);

    // Full stall then release
    $display("long stall");
    stall_percent = 100;
    fail_stall_percent = 100;
    gap_percent = 0;
    for (int i = 0; i < 20; i++) begin
      random_request(1'b0);
    end
    wait_cycles(200);
    if (req_tready) begin
      fail("req_tready high under a long stall");
    end
    stall_percent = 0;
    fail_stall_percent = 0;
    drain(5000);

    // Reset in the middle of a packet
    $display("reset during a packet");
    gap_percent = 50;
    request(1'b0, handles[0], 32'h1234_5678, 40'h1_0000, 2000, 40, 1'b0, 1'b0, FLAW_NONE);
    while (send_queue.size() > 24) begin
      @(negedge clk);
    end
    rst = 1'b1;
    wait_cycles(3);
    expected_beats.delete();
    expected_checks.delete();
    for (int i = 0; i < 1024; i++) begin
      table_model[i] = '0;
    end
    rst = 1'b0;
    while (!init_done) begin
      if (req_tready) begin
        fail("req_tready high while clearing");
      end
      @(negedge clk);
    end
    $display("  %0d beats of the packet left for after the reset", send_queue.size());
    frames_expected = frames_seen + send_queue.size();
    read_descriptor(handles[0]);
    load_windows();
    stray(2);
    request(1'b0, handles[0], 32'h1234_5678, 40'h2_0010, 100, 41, 1'b0, 1'b0, FLAW_NONE);
    gap_percent = 0;
    drain(500);

    // Gate closes when idle
    $display("idle gating");
    wait_cycles(10);
    edges = gated_edges;
    wait_cycles(50);
    if (gated_edges != edges) begin
      fail($sformatf("gated clock ran %0d edges while idle", gated_edges - edges));
    end
    if (busy || incoming || !checked_empty) begin
      fail("not idle at the end");
    end

    if (errors == 0) begin
      $display("PASS request_path");
    end else begin
      $display("FAIL request_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL request_path: timeout");
    $finish;
  end

endmodule
