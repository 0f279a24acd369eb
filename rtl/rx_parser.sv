// Request stream parser

module rx_parser
  import rma_pkg::*;
(
  input  logic                     clk,
  input  logic                     clk_gated,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     req_tvalid,
  output logic                     req_tready,
  input  logic [DATA_BITS-1:0]     req_tdata,
  input  logic [STROBE_BITS-1:0]   req_tkeep,
  input  logic                     req_tlast,
  input  logic [REQ_USER_BITS-1:0] req_tuser,
  input  logic                     engine_ready,
  input  logic                     path_busy,
  input  logic                     advance,
  input  logic                     header_stall,
  output logic                     incoming,
  output logic                     packet_open,
  output logic                     item_valid,
  output logic                     item_head,
  output logic                     item_last,
  output logic [DATA_BITS-1:0]     item_data,
  output logic [STROBE_BITS-1:0]   item_keep,
  output logic [HANDLE_BITS-1:0]    item_handle,
  output logic [KEY_BITS-1:0]       item_key,
  output logic                      item_get,
  output logic                      item_fence,
  output logic [OFFSET_BITS-1:0]    item_offset,
  output logic [LENGTH_BITS-1:0]    item_length,
  output logic [COUNTER_BITS-1:0]   item_counter,
  output logic [REPLY_TAG_BITS-1:0] item_reply_tag,
  output logic                     frame_error
);

  localparam int PORT_BITS = REQ_USER_BITS + 1 + STROBE_BITS + DATA_BITS;

  logic                   held_valid;
  logic [PORT_BITS-1:0]   held;
  logic                   port_room;
  logic                   ready_q;
  logic                   awake_q;
  logic                   pop;
  logic                   take;

  header_t                header;
  logic                   held_last;
  logic [STROBE_BITS-1:0] held_keep;
  logic [DATA_BITS-1:0]   held_data;
  logic                   starts;
  logic                   stray;
  logic [LENGTH_BITS-1:0] length_less;
  logic [6:0]             rest;
  logic                   last;
  logic                   frame_bad;
  logic [5:0]             tail;
  logic [STROBE_BITS-1:0] tail_mask;

  logic                   open_q;
  logic [6:0]             left_q;
  logic [5:0]             tail_q;
  logic                   frame_error_q;

  // Port buffer on the free-running clock
  pair_queue #(
    .WIDTH (PORT_BITS)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (req_tvalid && ready_q),
    .push_data ({req_tuser, req_tlast, req_tkeep, req_tdata}),
    .pop       (pop),
    .out_valid (held_valid),
    .out_data  (held),
    .room      (port_room)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= engine_ready && port_room;
    end
  end

  // Mirror the root gate enable
  // A beat leaves the port buffer only on an edge that is known to reach the gated stages.
  always_ff @(posedge clk) begin
    awake_q <= rst || held_valid || path_busy;
  end

  assign req_tready = ready_q;
  assign incoming = held_valid;

  // Split the held beat
  assign held_data = held[DATA_BITS-1:0];
  assign held_keep = held[DATA_BITS +: STROBE_BITS];
  assign held_last = held[DATA_BITS + STROBE_BITS];
  assign header = header_t'(held[PORT_BITS-1 -: REQ_USER_BITS]);

  // Classify the beat
  assign starts = !open_q && header.first;
  assign stray = !open_q && !header.first;
  assign length_less = header.length - 13'd1;
  assign rest = (header.length == '0) ? 7'd0 : length_less[12:6];

  always_comb begin
    if (open_q) begin
      last = (left_q == 7'd1);
    end else begin
      last = header.get || (rest == 7'd0);
    end
  end

  assign frame_bad = stray || (open_q && header.first) || (held_last != last);

  // Take the beat when the next stage moves, or drop a stray beat at once
  assign pop = held_valid && awake_q && (stray || (advance && !(starts && header_stall)));
  assign take = pop && !stray;

  // Mask bytes past the length on the last beat
  assign tail = starts ? length_less[5:0] : tail_q;

  always_comb begin
    for (int lane = 0; lane < STROBE_BITS; lane++) begin
      tail_mask[lane] = !last || (6'(lane) <= tail);
    end
  end

  // Packet state
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      open_q <= 1'b0;
      left_q <= 7'd0;
    end else if (take) begin
      open_q <= !last;
      left_q <= open_q ? left_q - 7'd1 : rest;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take && starts) begin
      tail_q <= length_less[5:0];
    end
  end

  // Count framing errors
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      frame_error_q <= 1'b0;
    end else begin
      frame_error_q <= pop && frame_bad;
    end
  end

  // Decoded beat to the check and delay stages
  assign packet_open = open_q;
  assign item_valid = take;
  assign item_head = starts;
  assign item_last = last;
  assign item_data = held_data;
  assign item_keep = held_keep & tail_mask;
  assign item_handle = header.handle;
  assign item_key = header.key;
  assign item_get = starts && header.get;
  assign item_fence = header.fence;
  assign item_offset = header.offset;
  assign item_length = header.length;
  assign item_counter = header.counter;
  assign item_reply_tag = header.reply_tag;
  assign frame_error = frame_error_q;

endmodule
