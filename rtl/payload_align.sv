// Payload alignment and burst split

module payload_align
  import rma_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      item_valid,
  input  logic                      item_head,
  input  logic                      item_last,
  input  logic [DATA_BITS-1:0]      item_data,
  input  logic [STROBE_BITS-1:0]    item_keep,
  input  logic                      item_get,
  input  logic                      item_fence,
  input  logic [OFFSET_BITS-1:0]    item_offset,
  input  logic [LENGTH_BITS-1:0]    item_length,
  input  logic [COUNTER_BITS-1:0]   item_counter,
  input  logic [REPLY_TAG_BITS-1:0] item_reply_tag,
  input  logic                      verdict_pass,
  input  logic [63:0]               verdict_address,
  output logic                      advance,
  output logic                      beat_valid,
  output beat_t                     beat,
  input  logic                      beat_ready,
  output logic                      fail_valid,
  output reply_t                    fail_reply,
  input  logic                      fail_ready,
  output logic                      empty
);

  localparam int SLICES = DATA_BITS / 64;

  // Bursts of one request
  typedef struct packed {
    logic                      get;
    logic                      fence;
    logic [COUNTER_BITS-1:0]   counter;
    logic [REPLY_TAG_BITS-1:0] reply_tag;
    logic [OFFSET_BITS-1:0]    offset;
    logic [OFFSET_BITS-1:0]    second_offset;
    logic [LENGTH_BITS-1:0]    first_bytes;
    logic [LENGTH_BITS-1:0]    second_bytes;
    logic [5:0]                first_beats;
    logic [5:0]                second_beats;
  } plan_t;

  // Beat in a delay stage
  typedef struct packed {
    logic                   head;
    logic                   need;
    logic [STROBE_BITS-1:0] keep;
    logic [DATA_BITS-1:0]   data;
  } slot_t;

  // Stall control
  logic run_q;
  logic hold_q;
  logic second_q;
  logic advance_q;
  logic run_next;
  logic hold_next;
  logic out_room;
  logic fail_room;

  // Request shape at the port register
  logic [LENGTH_BITS-1:0] page_room;
  logic                   split_now;
  logic [5:0]             tail_now;
  logic                   extra_now;
  logic                   extra_q;
  logic                   need_now;

  // Stage B
  logic                      b_valid_q;
  slot_t                     b_slot_q;
  logic                      b_get_q;
  logic                      b_fence_q;
  logic [OFFSET_BITS-1:0]    b_offset_q;
  logic [LENGTH_BITS-1:0]    b_length_q;
  logic [COUNTER_BITS-1:0]   b_counter_q;
  logic [REPLY_TAG_BITS-1:0] b_reply_tag_q;
  logic [LENGTH_BITS-1:0]    b_first_bytes_q;
  logic [LENGTH_BITS-1:0]    second_bytes;
  plan_t                     plan;

  // Stage C
  logic                      c_valid_q;
  slot_t                     c_slot_q;
  plan_t                     c_plan_q;
  logic [STROBE_BITS-1:0]    lane_fits;

  // Stage D, beat meets its verdict
  logic                      d_valid_q;
  logic                      d_head_q;
  logic [DATA_BITS-1:0]      d_data_q;
  logic [STROBE_BITS-1:0]    d_keep_q;
  logic [DATA_BITS-1:0]      prev_data_q;
  logic [STROBE_BITS-1:0]    prev_keep_q;
  plan_t                     d_plan_q;
  logic [SLICES-1:0][2:0]    d_low_shift_q;
  logic [SLICES-1:0][2:0]    d_high_shift_q;
  logic [STROBE_BITS-1:0]    take_current_q;
  logic [STROBE_BITS-1:0]    take_previous_q;
  logic                      burst_q;
  logic [5:0]                burst_beat_q;

  logic                      emit_beat;
  logic                      emit_fail;
  logic                      current_burst;
  logic                      burst_end;
  logic [STROBE_BITS-1:0]    keep_current;
  logic [STROBE_BITS-1:0]    keep_previous;
  logic [DATA_BITS-1:0]      merged_data;
  logic [STROBE_BITS-1:0]    merged_keep;
  logic [DATA_BITS-1:0]      low_data;
  logic [STROBE_BITS-1:0]    low_keep;
  beat_t                     e_next;

  // Stage E, first rotator half
  logic                      e_valid_q;
  beat_t                     e_beat_q;
  logic [SLICES-1:0][2:0]    e_high_shift_q;
  beat_t                     out_beat;
  reply_t                    fail_next;

  // Run while both output queues can take one more
  assign run_next = out_room && fail_room;
  assign hold_next = run_q ? (!hold_q && c_valid_q && c_slot_q.need) : hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      hold_q <= 1'b0;
      second_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      run_q <= run_next;
      hold_q <= hold_next;
      advance_q <= run_next && !hold_next;
      if (run_q) begin
        second_q <= hold_q;
      end
    end
  end

  assign advance = advance_q;

  // Find the 4 KiB split and the extra W beat
  assign page_room = 13'd4096 - {1'b0, item_offset[11:0]};
  assign split_now = (item_length > page_room);
  assign tail_now = 6'(item_length - 13'd1);
  assign extra_now = (7'(item_offset[5:0]) + 7'(tail_now)) > 7'd63;

  always_comb begin
    if (item_get) begin
      need_now = split_now;
    end else begin
      need_now = item_last && (item_head ? extra_now : extra_q);
    end
  end

  // Stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
    end else if (advance_q) begin
      b_valid_q <= item_valid;
    end
  end

  // Load on every advance, so the wide enable starts at a register
  always_ff @(posedge clk) begin
    if (advance_q) begin
      b_slot_q <= {item_head, need_now, item_keep, item_data};
      b_get_q <= item_get;
      b_fence_q <= item_fence;
      b_offset_q <= item_offset;
      b_length_q <= item_length;
      b_counter_q <= item_counter;
      b_reply_tag_q <= item_reply_tag;
      b_first_bytes_q <= split_now ? page_room : item_length;
    end
    if (item_valid && item_head) begin
      extra_q <= extra_now;
    end
  end

  // Size both bursts
  assign second_bytes = b_length_q - b_first_bytes_q;
  assign plan.get = b_get_q;
  assign plan.fence = b_fence_q;
  assign plan.counter = b_counter_q;
  assign plan.reply_tag = b_reply_tag_q;
  assign plan.offset = b_offset_q;
  assign plan.second_offset = b_offset_q + OFFSET_BITS'(b_first_bytes_q);
  assign plan.first_bytes = b_first_bytes_q;
  assign plan.second_bytes = second_bytes;
  assign plan.first_beats = 6'(({7'd0, b_offset_q[5:0]} + b_first_bytes_q - 13'd1) >> 6);
  assign plan.second_beats = 6'((second_bytes - 13'd1) >> 6);

  // Stage C
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
    end else if (advance_q) begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_q && b_valid_q) begin
      c_slot_q <= b_slot_q;
    end
    if (advance_q && b_valid_q && b_slot_q.head) begin
      c_plan_q <= plan;
    end
  end

  // Lanes that the current beat fills before rotation
  always_comb begin
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      lane_fits[lane] = (7'(lane) + {1'b0, c_plan_q.offset[5:0]}) < 7'd64;
    end
  end

  // Stage D
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid_q <= 1'b0;
    end else if (advance_q) begin
      d_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_q && c_valid_q) begin
      d_head_q <= c_slot_q.head;
      d_data_q <= c_slot_q.data;
      d_keep_q <= c_slot_q.keep;
    end
    if (advance_q && c_valid_q && c_slot_q.head) begin
      d_plan_q <= c_plan_q;
      d_low_shift_q <= {SLICES{c_plan_q.offset[2:0]}};
      d_high_shift_q <= {SLICES{c_plan_q.offset[5:3]}};
      take_current_q <= c_plan_q.get ? '0 : lane_fits;
      take_previous_q <= c_plan_q.get ? '0 : ~lane_fits;
    end
    if (run_q && d_valid_q && !second_q) begin
      prev_data_q <= d_data_q;
      prev_keep_q <= d_keep_q;
    end
  end

  // Decide what the beat at D produces
  assign emit_beat = d_valid_q && verdict_pass;
  assign emit_fail = d_valid_q && !verdict_pass && d_plan_q.get && !second_q;

  // Count W beats within the burst
  assign current_burst = d_plan_q.get ? second_q : burst_q;
  assign burst_end = (burst_beat_q == (current_burst ? d_plan_q.second_beats : d_plan_q.first_beats));

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_q <= 1'b0;
      burst_beat_q <= 6'd0;
    end else if (advance_q && c_valid_q && c_slot_q.head) begin
      burst_q <= 1'b0;
      burst_beat_q <= 6'd0;
    end else if (run_q && emit_beat && !d_plan_q.get) begin
      if (burst_end) begin
        burst_q <= 1'b1;
        burst_beat_q <= 6'd0;
      end else begin
        burst_beat_q <= burst_beat_q + 6'd1;
      end
    end
  end

  // Merge the held beat and rotate by the low lane bits
  // The extra W beat of an unaligned put takes no current bytes, and the first W beat takes no held bytes.
  assign keep_current = d_keep_q & {STROBE_BITS{!second_q}};
  assign keep_previous = prev_keep_q & {STROBE_BITS{second_q || !d_head_q}};

  always_comb begin
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      merged_data[lane*8 +: 8] = ({8{take_current_q[lane]}} & d_data_q[lane*8 +: 8])
                                 | ({8{take_previous_q[lane]}} & prev_data_q[lane*8 +: 8]);
      merged_keep[lane] = (take_current_q[lane] && keep_current[lane])
                          || (take_previous_q[lane] && keep_previous[lane]);
    end
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      automatic logic [5:0] source = 6'(lane) - {3'd0, d_low_shift_q[lane / 8]};
      low_data[lane*8 +: 8] = merged_data[source*8 +: 8];
      low_keep[lane] = merged_keep[source];
    end
  end

  // Burst fields of the beat
  always_comb begin
    e_next.get = d_plan_q.get;
    e_next.fence = d_plan_q.fence && !current_burst;
    e_next.first = d_plan_q.get || (burst_beat_q == 6'd0);
    e_next.last = d_plan_q.get || burst_end;
    e_next.counter = d_plan_q.counter;
    e_next.address = current_burst ? {verdict_address[63:12] + 52'd1, 12'd0} : verdict_address;
    e_next.beats = {2'd0, current_burst ? d_plan_q.second_beats : d_plan_q.first_beats};
    e_next.bytes = current_burst ? d_plan_q.second_bytes : d_plan_q.first_bytes;
    e_next.reply_tag = d_plan_q.reply_tag;
    e_next.offset = current_burst ? d_plan_q.second_offset : d_plan_q.offset;
    e_next.strobe = low_keep;
    e_next.data = low_data;
  end

  // Stage E
  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid_q <= 1'b0;
    end else if (run_q) begin
      e_valid_q <= emit_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (run_q && emit_beat) begin
      e_beat_q <= e_next;
      e_high_shift_q <= d_high_shift_q;
    end
  end

  // Rotate by the high lane bits
  always_comb begin
    out_beat = e_beat_q;
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      automatic logic [5:0] source = 6'(lane) - {e_high_shift_q[lane / 8], 3'd0};
      out_beat.data[lane*8 +: 8] = e_beat_q.data[source*8 +: 8];
      out_beat.strobe[lane] = e_beat_q.strobe[source];
    end
  end

  // Output queue to the memory master
  pair_queue #(
    .WIDTH ($bits(beat_t))
  ) u_beat_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (run_q && e_valid_q),
    .push_data (out_beat),
    .pop       (beat_valid && beat_ready),
    .out_valid (beat_valid),
    .out_data  (beat),
    .room      (out_room)
  );

  // Failed gets to the reply stream
  assign fail_next.status = STATUS_ACCESS;
  assign fail_next.offset = d_plan_q.offset;
  assign fail_next.reply_tag = d_plan_q.reply_tag;

  pair_queue #(
    .WIDTH ($bits(reply_t))
  ) u_fail_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (run_q && emit_fail),
    .push_data (fail_next),
    .pop       (fail_valid && fail_ready),
    .out_valid (fail_valid),
    .out_data  (fail_reply),
    .room      (fail_room)
  );

  assign empty = !b_valid_q && !c_valid_q && !d_valid_q && !e_valid_q && !beat_valid && !fail_valid;

endmodule
