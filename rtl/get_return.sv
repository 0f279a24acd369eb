// Get return

module get_return
  import rma_pkg::*;
#(
  parameter int GET_CONTEXTS = 64,
  localparam int CONTEXT_BITS = $clog2(GET_CONTEXTS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  output logic                      context_valid,
  output logic [CONTEXT_BITS-1:0]   context_id,
  input  logic                      context_take,
  input  logic [REPLY_TAG_BITS-1:0] context_reply_tag,
  input  logic [OFFSET_BITS-1:0]    context_offset,
  input  logic [LENGTH_BITS-1:0]    context_bytes,
  input  logic                      fail_valid,
  input  reply_t                    fail_reply,
  output logic                      fail_ready,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic [CONTEXT_BITS-1:0]   m_axi_rid,
  input  logic [DATA_BITS-1:0]      m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,
  output logic                      rsp_tvalid,
  input  logic                      rsp_tready,
  output logic [DATA_BITS-1:0]      rsp_tdata,
  output logic [STROBE_BITS-1:0]    rsp_tkeep,
  output logic [RSP_USER_BITS-1:0]  rsp_tuser,
  output logic                      host_read_error,
  output logic [CONTEXT_BITS-1:0]   host_read_error_context,
  output logic                      busy,
  output logic                      contexts_idle,
  output logic                      init_done
);

  localparam int CONTEXTS = GET_CONTEXTS;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = CONTEXTS / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS = $clog2(STROBE_BITS);
  localparam int REPLY_BITS = DATA_BITS + STROBE_BITS + RSP_USER_BITS;

  // Context entry, 64 bits. The last byte is counted from the first
  // host lane of the burst, so it fits 12 bits within one 4 KiB page.
  typedef struct packed {
    logic [REPLY_TAG_BITS-1:0] reply_tag;
    logic [OFFSET_BITS-1:0]    offset;
    logic [11:0]               last_byte;
  } context_t;

  // Free list and offer
  logic [CONTEXTS-1:0]     free_q;
  logic                    offer_valid_q;
  logic [CONTEXT_BITS-1:0] offer_id_q;
  logic                    offer_load;
  logic                    pick_found;
  logic [CONTEXTS-1:0]     pick_onehot;
  logic [CONTEXT_BITS-1:0] pick_id;
  logic [CONTEXT_BITS:0]   outstanding_q;
  logic                    init_done_q;

  // Context write
  logic                    store_valid_q;
  logic [CONTEXT_BITS-1:0] store_id_q;
  context_t                store_entry_q;
  logic [11:0]             last_byte;
  logic [63:0]             context_read;

  // R port stage
  logic                    rready_q;
  logic                    port_valid_q;
  logic [CONTEXT_BITS-1:0] port_id_q;
  logic                    port_clk;
  logic [DATA_BITS-1:0]    port_data_q;
  logic                    port_error_q;
  logic                    port_last_q;
  logic [5:0]              beat_count_q [CONTEXTS];
  logic [5:0]              port_index;
  logic                    port_move;
  logic                    release_context;

  // Context read stage
  logic                    read_valid_q;
  logic                    read_clk;
  logic [DATA_BITS-1:0]    read_data_q;
  logic                    read_error_q;
  logic [5:0]              read_index_q;
  logic                    read_move;
  logic                    read_advance;

  // Reply build stage
  logic                    build_valid_q;
  logic                    build_clk;
  logic [DATA_BITS-1:0]    build_data_q;
  logic                    build_error_q;
  logic [5:0]              build_index_q;
  context_t                build_entry_q;
  logic                    build_advance;
  logic                    build_first;
  logic                    build_last;
  logic [LANE_BITS-1:0]    lane_low;
  logic [LANE_BITS-1:0]    lane_high;
  logic [STROBE_BITS-1:0]  build_keep;
  reply_t                  build_reply;

  // Failed gets
  logic                    fail_valid_q;
  reply_t                  fail_reply_q;
  logic                    fail_take;

  // Reply output
  logic                    reply_in_valid;
  logic [REPLY_BITS-1:0]   reply_in_data;
  logic                    reply_in_ready;
  logic [REPLY_BITS-1:0]   reply_out;
  logic                    skid_full_next;
  logic                    port_busy_next;
  logic                    read_valid_next;
  logic                    build_valid_next;
  logic                    error_q;
  logic [CONTEXT_BITS-1:0] error_context_q;
  logic                    occupied;

  // Pick the lowest free context for the next offer
  // Up to 64 contexts a carry finds it. A longer carry would not fit the cycle, so a larger list is searched
  // in groups of 16 like the tag free list.
  assign pick_found = |free_q;

  if (CONTEXTS > 64) begin : g_group_pick
    logic [GROUPS-1:0]     group_free;
    logic [GROUPS-1:0]     group_seen;
    logic [GROUPS-1:0]     group_pick;
    logic [GROUP_BITS-1:0] group_id;
    logic [3:0]            member_id;

    // Find the first group with a free context
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_free[g] = |free_q[g*GROUP_SIZE +: GROUP_SIZE];
      end
      group_seen = group_free;
      for (int shift = 1; shift < GROUPS; shift = shift * 2) begin
        group_seen = group_seen | (group_seen << shift);
      end
      group_pick = group_free & ~(group_seen << 1);
    end

    // Pick the lowest member of that group
    always_comb begin
      group_id = '0;
      member_id = '0;
      for (int g = 0; g < GROUPS; g++) begin
        pick_onehot[g*GROUP_SIZE +: GROUP_SIZE] = group_pick[g] ? lowest_one(free_q[g*GROUP_SIZE +: GROUP_SIZE])
                                                                : '0;
        group_id = group_id | (group_pick[g] ? GROUP_BITS'(g) : GROUP_BITS'(0));
        member_id = member_id | one_hot_index(pick_onehot[g*GROUP_SIZE +: GROUP_SIZE]);
      end
    end

    assign pick_id = {group_id, member_id};
  end else begin : g_carry_pick
    assign pick_onehot = free_q & (~free_q + CONTEXTS'(1));

    always_comb begin
      pick_id = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        pick_id = pick_id | (pick_onehot[i] ? CONTEXT_BITS'(i) : '0);
      end
    end
  end

  // Hold one context in the offer register, out of the free list
  assign offer_load = !offer_valid_q || context_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
      offer_valid_q <= 1'b0;
      offer_id_q <= '0;
      outstanding_q <= '0;
      init_done_q <= 1'b0;
    end else begin
      if (offer_load) begin
        offer_valid_q <= pick_found;
        offer_id_q <= pick_id;
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        if (offer_load && pick_onehot[i]) begin
          free_q[i] <= 1'b0;
        end else if (release_context && port_id_q == CONTEXT_BITS'(i)) begin
          free_q[i] <= 1'b1;
        end
      end
      outstanding_q <= outstanding_q + (CONTEXT_BITS + 1)'(context_take)
                                     - (CONTEXT_BITS + 1)'(release_context);
      init_done_q <= 1'b1;
    end
  end

  assign context_valid = offer_valid_q;
  assign context_id = offer_id_q;
  assign init_done = init_done_q;

  // Register the context write a cycle after the take
  assign last_byte = 12'(context_offset[LANE_BITS-1:0]) + 12'(context_bytes) - 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid_q <= 1'b0;
    end else begin
      store_valid_q <= context_take;
    end
  end

  always_ff @(posedge clk) begin
    if (context_take) begin
      store_id_q <= offer_id_q;
      store_entry_q.reply_tag <= context_reply_tag;
      store_entry_q.offset <= context_offset;
      store_entry_q.last_byte <= last_byte;
    end
  end

  // Context table
  // The engine's 64 contexts sit in one 64x64 register file, placed as u_contexts.u_macro. Above 64 contexts
  // the table takes one 64x64 register file per 64 contexts, and the read data is picked by the upper context
  // bits of the beat that the macros read, which error_context_q holds from the same edge.
  if (CONTEXTS > 64) begin : u_contexts
    localparam int BANKS = CONTEXTS / 64;
    logic [63:0] bank_read [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (port_move && port_id_q[CONTEXT_BITS-1:6] == (CONTEXT_BITS - 6)'(bank)),
        .raddr_in  (port_id_q[5:0]),
        .rdata_out (bank_read[bank]),
        .wclk      (clk),
        .wen_in    (store_valid_q && store_id_q[CONTEXT_BITS-1:6] == (CONTEXT_BITS - 6)'(bank)),
        .waddr_in  (store_id_q[5:0]),
        .wdata_in  (store_entry_q),
        .wmask_in  ({64{1'b1}})
      );
    end

    assign context_read = bank_read[error_context_q[CONTEXT_BITS-1:6]];
  end else begin : u_contexts
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (port_move),
      .raddr_in  (port_id_q),
      .rdata_out (context_read),
      .wclk      (clk),
      .wen_in    (store_valid_q),
      .waddr_in  (store_id_q),
      .wdata_in  (store_entry_q),
      .wmask_in  ({64{1'b1}})
    );
  end

  // Stall chain, driven by registers only
  assign build_advance = !build_valid_q || reply_in_ready;
  assign read_advance = !read_valid_q || build_advance;
  assign port_move = port_valid_q && read_advance;
  assign read_move = read_valid_q && build_advance;

  // R port register. rready promises room, so a beat never waits here
  // behind a full pipeline (see the rready equation below).
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
    end else if (rready_q) begin
      port_valid_q <= m_axi_rvalid;
    end else if (port_move) begin
      port_valid_q <= 1'b0;
    end
  end

  // Clock the port stage only for a beat that it takes
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rready_q && m_axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_id_q <= m_axi_rid;
    port_data_q <= m_axi_rdata;
    port_error_q <= m_axi_rresp == 2'b10 || m_axi_rresp == 2'b11;
    port_last_q <= m_axi_rlast;
  end

  // Count beats per context, and free it on rlast
  assign port_index = beat_count_q[port_id_q];
  assign release_context = port_move && port_last_q;

  if (CONTEXTS > 64) begin : g_beat_gates
    // Clock each group of 16 counters only when one of them loads
    // The gate stays open through the core reset, which clears the counters on their gated clock.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic       group_clk;
      logic [5:0] count_q [GROUP_SIZE];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || (port_move && port_id_q[CONTEXT_BITS-1:4] == GROUP_BITS'(group))),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int member = 0; member < GROUP_SIZE; member++) begin
          if (rst) begin
            count_q[member] <= '0;
          end else if (port_id_q[3:0] == 4'(member)) begin
            count_q[member] <= port_last_q ? 6'd0 : port_index + 6'd1;
          end
        end
      end

      for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_member
        assign beat_count_q[group*GROUP_SIZE + member] = count_q[member];
      end
    end
  end else begin : g_beat_counts
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < CONTEXTS; i++) begin
          beat_count_q[i] <= '0;
        end
      end else begin
        for (int i = 0; i < CONTEXTS; i++) begin
          if (port_move && port_id_q == CONTEXT_BITS'(i)) begin
            beat_count_q[i] <= port_last_q ? 6'd0 : port_index + 6'd1;
          end
        end
      end
    end
  end

  // Report read errors as one pulse per beat
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else begin
      error_q <= port_move && port_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (port_move) begin
      error_context_q <= port_id_q;
    end
  end

  assign host_read_error = error_q;
  assign host_read_error_context = error_context_q;

  // Context read stage, the macro output appears here
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid_next;
    end
  end

  assign read_valid_next = port_move || (read_valid_q && !read_move);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_move),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= port_data_q;
    read_error_q <= port_error_q;
    read_index_q <= port_index;
  end

  // Reply build stage, with the context registered after the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid_q <= 1'b0;
    end else begin
      build_valid_q <= build_valid_next;
    end
  end

  assign build_valid_next = read_move || (build_valid_q && !reply_in_ready);

  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (read_move),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_data_q <= read_data_q;
    build_error_q <= read_error_q;
    build_index_q <= read_index_q;
    build_entry_q <= context_read;
  end

  // Mark the requested lanes of this beat
  assign build_first = build_index_q == '0;
  assign build_last = build_index_q == build_entry_q.last_byte[11:LANE_BITS];
  assign lane_low = build_first ? build_entry_q.offset[LANE_BITS-1:0] : '0;
  assign lane_high = build_last ? build_entry_q.last_byte[LANE_BITS-1:0] : '1;

  always_comb begin
    for (int i = 0; i < STROBE_BITS; i++) begin
      build_keep[i] = LANE_BITS'(i) >= lane_low && LANE_BITS'(i) <= lane_high;
    end
  end

  // Window offset of the first requested byte in this beat
  always_comb begin
    build_reply.status = build_error_q ? STATUS_HOSTERR : STATUS_OK;
    build_reply.reply_tag = build_entry_q.reply_tag;
    if (build_first) begin
      build_reply.offset = build_entry_q.offset;
    end else begin
      build_reply.offset = {build_entry_q.offset[OFFSET_BITS-1:LANE_BITS]
                              + (OFFSET_BITS - LANE_BITS)'(build_index_q),
                            LANE_BITS'(0)};
    end
  end

  // Hold one failed-get reply
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid_q <= 1'b0;
    end else if (fail_valid && fail_ready) begin
      fail_valid_q <= 1'b1;
    end else if (fail_take) begin
      fail_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fail_valid && fail_ready) begin
      fail_reply_q <= fail_reply;
    end
  end

  assign fail_ready = init_done_q && !fail_valid_q;

  // Merge failed-get replies into gaps of the R stream
  assign fail_take = fail_valid_q && !build_valid_q && reply_in_ready;
  assign reply_in_valid = build_valid_q || fail_valid_q;
  assign reply_in_data = build_valid_q ? {build_data_q, build_keep, build_reply}
                                       : {DATA_BITS'(0), STROBE_BITS'(0), fail_reply_q};

  skid_buffer #(
    .WIDTH (REPLY_BITS)
  ) u_reply (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (reply_in_valid),
    .in_data   (reply_in_data),
    .in_ready  (reply_in_ready),
    .out_valid (rsp_tvalid),
    .out_ready (rsp_tready),
    .out_data  (reply_out)
  );

  assign {rsp_tdata, rsp_tkeep, rsp_tuser} = reply_out;

  // Raise rready only while the port, read and build stages and the skid
  // cannot all be full next cycle, so every beat taken finds a free stage.
  // The port stage counts as full whenever rready is high. A waiting
  // failed-get reply also lowers rready, so the R stream drains and
  // leaves it a gap.
  assign port_busy_next = rready_q || (port_valid_q && !port_move);
  assign skid_full_next = rsp_tvalid && !rsp_tready && (!reply_in_ready || reply_in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= !(port_busy_next && read_valid_next && build_valid_next && skid_full_next)
                  && !fail_valid_q;
    end
  end

  assign m_axi_rready = rready_q;

  // Activity
  assign occupied = port_valid_q || read_valid_q || build_valid_q
               || rsp_tvalid || !reply_in_ready || fail_valid_q;

  assign contexts_idle = outstanding_q == '0 && !occupied;

  assign busy = occupied || outstanding_q != '0 || store_valid_q || error_q
             || !init_done_q || !rready_q;

endmodule
