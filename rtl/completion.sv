// Completion unit

module completion
  import rma_pkg::*;
#(
  parameter int WRITE_TAGS = 256,
  localparam int TAG_BITS = $clog2(WRITE_TAGS),
  localparam int INFLIGHT_BITS = TAG_BITS + 1
) (
  input  logic                      clk,
  input  logic                      rst,
  output logic                      tag_valid,
  output logic [TAG_BITS-1:0]       tag_id,
  input  logic                      issue_valid,
  input  logic [COUNTER_BITS-1:0]   issue_counter,
  input  logic [LENGTH_BITS-1:0]    issue_bytes,
  output logic                      issue_ready,
  input  logic [COUNTER_BITS-1:0]   fence_counter,
  output logic                      fence_busy,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  input  logic [TAG_BITS-1:0]       m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      counter_request_valid,
  input  logic                      counter_request_clear,
  input  logic [COUNTER_BITS-1:0]   counter_request_index,
  output logic                      counter_request_ready,
  output logic                      counter_response_valid,
  output logic [COMPLETED_BITS-1:0] counter_response_completed,
  output logic [INFLIGHT_BITS-1:0]  counter_response_inflight,
  output logic                      host_write_error,
  output logic [TAG_BITS-1:0]       host_write_error_tag,
  output logic [COUNTER_BITS-1:0]   host_write_error_counter,
  output logic                      busy,
  output logic                      tags_idle,
  output logic                      init_done
);

  localparam int COUNTERS = 1 << COUNTER_BITS;
  localparam int TAGS = WRITE_TAGS;
  localparam int BANKS = 4;
  localparam int ROW_BITS = COUNTER_BITS - 2;
  localparam int ROWS = 1 << ROW_BITS;
  localparam int PENDING = 4;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = TAGS / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WORD_BITS = INFLIGHT_BITS + COMPLETED_BITS;
  localparam int ENTRY_BITS = COUNTER_BITS + LENGTH_BITS;
  localparam int TABLE_WORDS = 128;
  localparam int WORD_LOW = TAG_BITS - 1 - $clog2(TABLE_WORDS);

  typedef struct packed {
    logic [INFLIGHT_BITS-1:0]  inflight;
    logic [COMPLETED_BITS-1:0] completed;
  } word_t;

  // Lowest set bit over the groups, and its index
  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] seen;
    seen = bits;
    for (int shift = 1; shift < GROUPS; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_index(input logic [GROUPS-1:0] bits);
    logic [GROUP_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < GROUPS; i++) begin
      index = index | (bits[i] ? GROUP_BITS'(i) : GROUP_BITS'(0));
    end
    return index;
  endfunction

  // Reset clear
  logic                clearing_q;
  logic [ROW_BITS-1:0] clear_row_q;

  // Tag free list
  logic [TAGS-1:0]       free_q;
  logic [GROUPS-1:0]     group_free;
  logic [GROUPS-1:0]     group_pick;
  logic [TAGS-1:0]       tag_pick;
  logic [3:0]            member_index;
  logic [TAG_BITS-1:0]   pick_id;
  logic                  tag_push;
  logic [TAGS-1:0]       tag_release;
  logic [1:0]            offer_valid_q;
  logic [TAG_BITS-1:0]   offer_q [2];
  logic [COUNTER_BITS:0] outstanding_q;

  // Issue register
  logic                    issue_fire;
  logic                    issue_valid_q;
  logic [COUNTER_BITS-1:0] issue_counter_q;
  logic [LENGTH_BITS-1:0]  issue_bytes_q;
  logic [TAG_BITS-1:0]     issue_tag_q;
  logic                    issue_room;

  // Software access, carried in a bubble of the B port
  logic                    software_ready_q;
  logic                    software_take;
  logic                    software_hold_q;
  logic                    software_clear_q;
  logic [COUNTER_BITS-1:0] software_index_q;
  logic                    software_move;
  logic                    software_active_q;

  // B port register
  logic                    bready_q;
  logic                    b_fire;
  logic                    port_valid_q;
  logic                    port_ok_q;
  logic [TAG_BITS-1:0]     port_tag_q;
  logic                    port_software_q;
  logic                    port_clear_q;
  logic [COUNTER_BITS-1:0] port_index_q;

  // Tag table
  logic [63:0]             tag_write_data;
  logic [63:0]             tag_write_mask;
  logic [63:0]             tag_read_data [2];
  logic                    look_valid_q;
  logic                    look_ok_q;
  logic [TAG_BITS-1:0]     look_tag_q;
  logic                    look_software_q;
  logic                    look_clear_q;
  logic [COUNTER_BITS-1:0] look_index_q;
  logic [ENTRY_BITS-1:0]   tag_entry;
  logic [COUNTER_BITS-1:0] tag_counter;
  logic [LENGTH_BITS-1:0]  tag_bytes;

  // Counter slot from the B pipeline
  logic                    slot_any;
  logic [COUNTER_BITS-1:0] slot_counter;
  logic [LENGTH_BITS-1:0]  slot_bytes;

  // Host write errors
  logic                    host_error_q;
  logic [TAG_BITS-1:0]     host_error_tag_q;
  logic [COUNTER_BITS-1:0] host_error_counter_q;

  // Bank results
  logic [63:0]         counter_read_data [BANKS];
  logic [BANKS-1:0]    bank_zero;
  logic [ROW_BITS-1:0] bank_zero_row [BANKS];
  logic [BANKS-1:0]    bank_answer;
  word_t               bank_word [BANKS];
  logic [BANKS-1:0]    bank_room;
  logic [BANKS-1:0]    bank_busy;
  word_t               answer_word;

  // In-flight-nonzero flags
  logic [COUNTERS-1:0] nonzero_q;
  logic [COUNTERS-1:0] nonzero_set;
  logic [COUNTERS-1:0] nonzero_clear;

  // Clear the counter banks after reset, one row of each bank per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b1;
      clear_row_q <= '0;
    end else if (clearing_q) begin
      clear_row_q <= clear_row_q + 1'b1;
      if (clear_row_q == ROW_BITS'(ROWS - 1)) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // Find the lowest free tag, group first
  // Above 256 tags each group's free flag is a register, so that the group search starts at a flop and not
  // behind a 16-input OR. A group that gives up a tag stays free only if it holds a second free tag.
  if (TAGS > 256) begin : g_group_flags
    logic [GROUPS-1:0] group_free_q;
    logic [GROUPS-1:0] group_spare;
    logic [GROUPS-1:0] group_release;
    logic [GROUPS-1:0] group_any;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_spare[g] = |(free_q[g*GROUP_SIZE +: GROUP_SIZE] & ~lowest_one(free_q[g*GROUP_SIZE +: GROUP_SIZE]));
        group_release[g] = port_valid_q && port_tag_q[TAG_BITS-1:4] == GROUP_BITS'(g);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_free_q <= '1;
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          group_free_q[g] <= (tag_push && group_pick[g] ? group_spare[g] : group_free_q[g]) || group_release[g];
        end
      end
    end

    assign group_free = group_free_q;

    // Hold each flag to the OR of its free bits
    // The check runs from a cycle after a reset or after a match, so the random start of a two-state run is not
    // flagged before its first reset.
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |free_q[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    flags_follow_free: assert property (@(posedge clk) $past(rst) || $past(group_free_q == group_any)
                                                       |-> group_free_q == group_any)
      else $error("completion: group free flags %h, free bits give %h", group_free_q, group_any);
  end else begin : g_group_flags
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_free[g] = |free_q[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  assign group_pick = lowest_group(group_free);

  always_comb begin
    member_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      tag_pick[g*GROUP_SIZE +: GROUP_SIZE] = group_pick[g] ? lowest_one(free_q[g*GROUP_SIZE +: GROUP_SIZE]) : '0;
      member_index = member_index | one_hot_index(tag_pick[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  assign pick_id = {group_index(group_pick), member_index};

  // Move free tags into a two-entry offer queue; a tag is free again once its entry has been read
  // The queue keeps the issue handshake off the free flags.
  assign tag_push = !(&offer_valid_q) && |group_free;
  assign tag_release = port_valid_q ? (TAGS'(1) << port_tag_q) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~(tag_push ? tag_pick : '0)) | tag_release;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid_q <= '0;
    end else if (issue_fire) begin
      offer_valid_q <= {1'b0, offer_valid_q[1] || tag_push};
    end else begin
      offer_valid_q <= {offer_valid_q[0] && (offer_valid_q[1] || tag_push), offer_valid_q[0] || tag_push};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      offer_q[0] <= offer_valid_q[1] ? offer_q[1] : pick_id;
    end else if (!offer_valid_q[0]) begin
      offer_q[0] <= pick_id;
    end
    if (!offer_valid_q[1]) begin
      offer_q[1] <= pick_id;
    end
  end

  // Count writes open at the host from the issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + (COUNTER_BITS + 1)'(issue_valid_q) - (COUNTER_BITS + 1)'(port_valid_q);
    end
  end

  // Accept an issue only when its increment can always be placed next cycle
  assign issue_room = bank_room[issue_counter[1:0]];
  assign issue_ready = !clearing_q && offer_valid_q[0] && issue_room;
  assign issue_fire = issue_valid && issue_ready;

  // Register the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issue_counter_q <= issue_counter;
      issue_bytes_q <= issue_bytes;
      issue_tag_q <= offer_q[0];
    end
  end

  // Take a software access; ready follows a cycle in which valid was seen
  // The extra cycle keeps the handshake on an edge that the root gate has opened for.
  assign software_take = counter_request_valid && software_ready_q;
  assign software_move = software_hold_q && !bready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      software_ready_q <= 1'b0;
      software_hold_q <= 1'b0;
      software_active_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      software_ready_q <= !clearing_q && counter_request_valid && !software_ready_q
                       && !software_hold_q && !software_active_q;
      if (software_take) begin
        software_hold_q <= 1'b1;
      end else if (software_move) begin
        software_hold_q <= 1'b0;
      end
      if (software_move) begin
        software_active_q <= 1'b1;
      end else if (counter_response_valid) begin
        software_active_q <= 1'b0;
      end
      bready_q <= !clearing_q && !(software_hold_q && bready_q);
    end
  end

  always_ff @(posedge clk) begin
    if (software_take) begin
      software_clear_q <= counter_request_clear;
      software_index_q <= counter_request_index;
    end
  end

  // B port register; a software access fills the bubble left by bready
  assign b_fire = m_axi_bvalid && bready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      port_software_q <= 1'b0;
    end else begin
      port_valid_q <= b_fire;
      port_software_q <= software_move;
    end
  end

  always_ff @(posedge clk) begin
    if (b_fire) begin
      port_tag_q <= m_axi_bid;
      port_ok_q <= m_axi_bresp == 2'b00 || m_axi_bresp == 2'b01;
    end
    if (software_move) begin
      port_clear_q <= software_clear_q;
      port_index_q <= software_index_q;
    end
  end

  // Tag table, written from the issue register and read from the B port register
  // The high tag bit selects the macro. Above 256 tags two entries share a word, the low tag bit picks the
  // 32-bit half, and the issue register writes its half alone through the write mask.
  if (WORD_LOW > 0) begin : g_shared_words
    assign tag_write_data = {2{(32 - ENTRY_BITS)'(0), issue_counter_q, issue_bytes_q}};
    assign tag_write_mask = issue_tag_q[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
  end else begin : g_whole_words
    assign tag_write_data = {(64 - ENTRY_BITS)'(0), issue_counter_q, issue_bytes_q};
    assign tag_write_mask = '1;
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_tag_table
    sram_1r1w_128x64 u_tags (
      .clk           (clk),
      .read_enable   (port_valid_q && port_tag_q[TAG_BITS-1] == 1'(macro)),
      .read_address  (port_tag_q[TAG_BITS-2:WORD_LOW]),
      .read_data     (tag_read_data[macro]),
      .write_enable  (issue_valid_q && issue_tag_q[TAG_BITS-1] == 1'(macro)),
      .write_address (issue_tag_q[TAG_BITS-2:WORD_LOW]),
      .write_data    (tag_write_data),
      .write_mask    (tag_write_mask)
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid_q <= 1'b0;
      look_software_q <= 1'b0;
    end else begin
      look_valid_q <= port_valid_q;
      look_software_q <= port_software_q;
    end
  end

  always_ff @(posedge clk) begin
    look_ok_q <= port_ok_q;
    look_tag_q <= port_tag_q;
    look_clear_q <= port_clear_q;
    look_index_q <= port_index_q;
  end

  // Select the entry of the looked-up tag
  if (WORD_LOW > 0) begin : g_shared_entry
    logic [63:0] tag_word;

    assign tag_word = look_tag_q[TAG_BITS-1] ? tag_read_data[1] : tag_read_data[0];
    assign tag_entry = look_tag_q[0] ? tag_word[32 +: ENTRY_BITS] : tag_word[ENTRY_BITS-1:0];
  end else begin : g_whole_entry
    assign tag_entry = look_tag_q[TAG_BITS-1] ? tag_read_data[1][ENTRY_BITS-1:0] : tag_read_data[0][ENTRY_BITS-1:0];
  end

  assign tag_counter = tag_entry[ENTRY_BITS-1:LENGTH_BITS];
  assign tag_bytes = tag_entry[LENGTH_BITS-1:0];

  // Completion or software access for one bank's slot
  assign slot_any = look_valid_q || look_software_q;
  assign slot_counter = look_software_q ? look_index_q : tag_counter;
  assign slot_bytes = look_valid_q && look_ok_q ? tag_bytes : '0;

  // Report a host write error with its tag and counter
  always_ff @(posedge clk) begin
    if (rst) begin
      host_error_q <= 1'b0;
    end else begin
      host_error_q <= look_valid_q && !look_ok_q;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid_q) begin
      host_error_tag_q <= look_tag_q;
      host_error_counter_q <= tag_counter;
    end
  end

  // Counter banks, interleaved by counter bits 1:0
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                     slot_valid;
    logic                     slot_decrement;
    logic [ROW_BITS-1:0]      slot_row;
    logic                     issue_here;
    logic [ROW_BITS-1:0]      issue_row;
    logic                     issue_merge;
    logic                     issue_spill;
    logic [PENDING-1:0]       pending_valid_q;
    logic [ROW_BITS-1:0]      pending_row_q [PENDING];
    logic [INFLIGHT_BITS-1:0] pending_count_q [PENDING];
    logic [PENDING-1:0]       pending_first;
    logic [PENDING-1:0]       pending_empty;
    logic [PENDING-1:0]       pending_match;
    logic [PENDING-1:0]       pending_same;
    logic [PENDING-1:0]       pending_asked;
    logic [2:0]               free_count;
    logic                     issue_allocates;
    logic [ROW_BITS-1:0]      first_row;
    logic                     owner_valid;
    logic [ROW_BITS-1:0]      owner_row;
    logic [INFLIGHT_BITS-1:0] merged;
    logic                     update_valid_q;
    logic [ROW_BITS-1:0]      update_row_q;
    logic [INFLIGHT_BITS-1:0] update_merged_q;
    logic [INFLIGHT_BITS-1:0] update_adjust_q;
    logic [LENGTH_BITS-1:0]   update_bytes_q;
    logic                     update_clear_q;
    logic                     update_answer_q;
    logic                     from_result_q;
    logic                     from_written_q;
    word_t                    old_word;
    word_t                    new_word;
    logic [COMPLETED_BITS-1:0] completed_base;
    logic                     result_valid_q;
    logic                     result_answer_q;
    logic [ROW_BITS-1:0]      result_row_q;
    word_t                    result_word_q;
    word_t                    written_word_q;

    assign slot_valid = slot_any && slot_counter[1:0] == 2'(b);
    assign slot_decrement = slot_valid && look_valid_q;
    assign slot_row = slot_counter[COUNTER_BITS-1:2];
    assign issue_here = issue_valid_q && issue_counter_q[1:0] == 2'(b);
    assign issue_row = issue_counter_q[COUNTER_BITS-1:2];

    // Choose the slot owner: completion or software, then issue, then the first pending register
    assign pending_first = pending_valid_q & (~pending_valid_q + 1'b1);
    assign pending_empty = ~pending_valid_q & (pending_valid_q + 1'b1);

    always_comb begin
      first_row = '0;
      for (int p = 0; p < PENDING; p++) begin
        first_row = first_row | (pending_first[p] ? pending_row_q[p] : '0);
      end
    end

    assign owner_valid = slot_valid || issue_here || |pending_valid_q;
    assign owner_row = slot_valid ? slot_row : issue_here ? issue_row : first_row;

    // Merge every source that names the owner
    assign issue_merge = issue_here && (!slot_valid || issue_row == slot_row);
    assign issue_spill = issue_here && !issue_merge;

    always_comb begin
      merged = '0;
      for (int p = 0; p < PENDING; p++) begin
        if (slot_valid) begin
          pending_match[p] = pending_valid_q[p] && pending_row_q[p] == slot_row;
        end else if (issue_here) begin
          pending_match[p] = pending_valid_q[p] && pending_row_q[p] == issue_row;
        end else begin
          pending_match[p] = pending_first[p];
        end
        pending_same[p] = pending_valid_q[p] && pending_row_q[p] == issue_row;
        merged = merged | (pending_match[p] ? pending_count_q[p] : '0);
      end
    end

    // Keep an increment that lost the slot, keyed by counter
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid_q <= '0;
      end else begin
        for (int p = 0; p < PENDING; p++) begin
          if (pending_match[p]) begin
            pending_valid_q[p] <= 1'b0;
          end else if (issue_spill && !(|pending_same) && pending_empty[p]) begin
            pending_valid_q[p] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < PENDING; p++) begin
        if (issue_spill && pending_same[p]) begin
          pending_count_q[p] <= pending_count_q[p] + 1'b1;
        end else if (issue_spill && !(|pending_same) && pending_empty[p]) begin
          pending_row_q[p] <= issue_row;
          pending_count_q[p] <= INFLIGHT_BITS'(1);
        end
      end
    end

    // Room for a new issue on the asked counter: its own pending register, or a free one
    // that the issue register cannot take first. A register freed this cycle is free next cycle.
    always_comb begin
      free_count = '0;
      for (int p = 0; p < PENDING; p++) begin
        free_count = free_count + 3'(!pending_valid_q[p]);
        pending_asked[p] = pending_valid_q[p] && pending_row_q[p] == issue_counter[COUNTER_BITS-1:2];
      end
    end

    assign issue_allocates = issue_here && !(|pending_same) && issue_row != issue_counter[COUNTER_BITS-1:2];
    assign bank_room[b] = |pending_asked || free_count >= 3'd2 || (free_count == 3'd1 && !issue_allocates);

    // Register the update with its forwarding selects
    always_ff @(posedge clk) begin
      if (rst) begin
        update_valid_q <= 1'b0;
      end else begin
        update_valid_q <= owner_valid;
      end
    end

    always_ff @(posedge clk) begin
      update_row_q <= owner_row;
      update_merged_q <= merged;
      if (issue_merge && !slot_decrement) begin
        update_adjust_q <= INFLIGHT_BITS'(1);
      end else if (!issue_merge && slot_decrement) begin
        update_adjust_q <= '1;
      end else begin
        update_adjust_q <= '0;
      end
      update_bytes_q <= slot_valid ? slot_bytes : '0;
      update_clear_q <= slot_valid && look_software_q && look_clear_q;
      update_answer_q <= slot_valid && look_software_q;
      from_result_q <= update_valid_q && update_row_q == owner_row;
      from_written_q <= result_valid_q && result_row_q == owner_row;
    end

    // Counter words; the reset clear takes the write port
    sram_1r1w_128x64 u_counters (
      .clk           (clk),
      .read_enable   (owner_valid),
      .read_address  (owner_row),
      .read_data     (counter_read_data[b]),
      .write_enable  (clearing_q || result_valid_q),
      .write_address (clearing_q ? clear_row_q : result_row_q),
      .write_data    (clearing_q ? 64'd0 : {(64 - WORD_BITS)'(0), result_word_q}),
      .write_mask    ('1)
    );

    // Read-modify-write: forward the result register or the word being written
    // The macro returns undefined data when a word is read at the edge it is written.
    always_comb begin
      if (from_result_q) begin
        old_word = result_word_q;
      end else if (from_written_q) begin
        old_word = written_word_q;
      end else begin
        old_word = word_t'(counter_read_data[b][WORD_BITS-1:0]);
      end
      completed_base = update_clear_q ? '0 : old_word.completed;
      new_word.completed = completed_base + COMPLETED_BITS'(update_bytes_q);
      new_word.inflight = old_word.inflight + update_merged_q + update_adjust_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        result_valid_q <= 1'b0;
        result_answer_q <= 1'b0;
      end else begin
        result_valid_q <= update_valid_q;
        result_answer_q <= update_valid_q && update_answer_q;
      end
    end

    always_ff @(posedge clk) begin
      result_row_q <= update_row_q;
      result_word_q <= new_word;
      written_word_q <= result_word_q;
    end

    // Every increment of this counter has been merged, so zero clears its flag
    assign bank_zero[b] = update_valid_q && new_word.inflight == '0;
    assign bank_zero_row[b] = update_row_q;
    assign bank_answer[b] = result_answer_q;
    assign bank_word[b] = result_word_q;
    assign bank_busy[b] = |pending_valid_q || update_valid_q || result_valid_q;
  end

  // In-flight-nonzero flags; the issue register sets, a zero count clears, and set wins
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      nonzero_set[c] = issue_valid_q && issue_counter_q == COUNTER_BITS'(c);
      nonzero_clear[c] = bank_zero[c % BANKS] && bank_zero_row[c % BANKS] == ROW_BITS'(c / BANKS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nonzero_q <= '0;
    end else begin
      nonzero_q <= nonzero_set | (nonzero_q & ~nonzero_clear);
    end
  end

  // The issue register covers the cycle before its flag is set
  assign fence_busy = |(nonzero_q & (COUNTERS'(1) << fence_counter))
                   || (issue_valid_q && issue_counter_q == fence_counter);

  // Answer from the bank that served the software access
  always_comb begin
    answer_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      answer_word = answer_word | (bank_answer[b] ? bank_word[b] : '0);
    end
  end

  // Outputs
  assign tag_valid = offer_valid_q[0];
  assign tag_id = offer_q[0];
  assign m_axi_bready = bready_q;
  assign counter_request_ready = software_ready_q;
  assign counter_response_valid = |bank_answer;
  assign counter_response_completed = answer_word.completed;
  assign counter_response_inflight = answer_word.inflight;
  assign host_write_error = host_error_q;
  assign host_write_error_tag = host_error_tag_q;
  assign host_write_error_counter = host_error_counter_q;
  assign tags_idle = outstanding_q == '0 && !issue_valid_q;
  assign init_done = !clearing_q;

  // Wake the root gate for every register that still has to move
  assign busy = clearing_q || !tags_idle || !offer_valid_q[0]
             || port_valid_q || port_software_q || look_valid_q || look_software_q
             || software_ready_q || software_hold_q || software_active_q
             || host_error_q || |bank_busy;

endmodule
