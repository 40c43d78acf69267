// Chirp tracker

module chirp_tracker #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                rx_reset_n,
  output logic                read_ready,
  input  logic                read_valid,
  input  logic [2:0]          read_kind,
  input  logic [63:0]         read_data,
  input  logic                merge_ready,
  input  logic [3:0]          merge_space,
  input  logic                relay_start,
  input  logic [15:0]         relay_number,
  input  logic                announce_in_valid,
  input  logic [15:0]         announce_in_chirp,
  input  logic [15:0]         announce_in_frame,
  input  logic                control_enable,
  input  logic [15:0]         control_chirps,
  input  logic [15:0]         control_interval,
  input  logic [15:0]         control_timeout,
  output logic                frame_start_out,
  output logic [15:0]         frame_number_out,
  output logic                frame_pending_out,
  output logic                announce_out_valid,
  output logic [15:0]         announce_out_chirp,
  output logic [15:0]         announce_out_frame,
  output logic [3:0]          slot_enable,
  output logic [3:0]          slot_write,
  output logic [3:0][7:0]     slot_address,
  output logic [3:0][63:0]    slot_write_data,
  input  logic [3:0][63:0]    slot_read_data,
  output logic                predict_valid,
  output logic [32*LANES-1:0] predict_prev,
  output logic [32*LANES-1:0] predict_prev2,
  output logic [32*LANES-1:0] predict_next,
  output logic                predict_prev_ok,
  output logic                predict_phase_ok,
  output logic                predict_next_ok,
  input  logic                predicted_valid,
  input  logic [32*LANES-1:0] predicted_sample,
  output logic                push_valid,
  output logic [63:0]         push_data,
  output logic                push_last,
  output logic [15:0]         push_chirp,
  output logic                push_rebuilt,
  input  logic                push_ready,
  output logic                sending,
  output logic                count_crc_error,
  output logic                count_header_corrected,
  output logic                count_header_uncorrectable,
  output logic [3:0]          count_missing,
  output logic                count_rebuilt,
  output logic                count_dropped
);

  import chirp_pkg::*;

  // Cycles that an own Line Start waits for its frame to be relayed
  localparam logic [5:0] RELAY_WAIT = 6'd63;

  // Cycles that a frame opened by an early Line Start waits for its relay.
  // A relayed Frame Start comes within the links' lag of the early one, and
  // the link's next Line Start comes at least 1,850 cycles after it.
  localparam logic [9:0] EARLY_WAIT = 10'd1023;

  // Age of a relayed announcement when it becomes the reference
  localparam logic [7:0] ANNOUNCE_AGE = 8'd3;

  // Cycles that a Line Start waits for its long packet with no entry held.
  // This is 16 rx_clk cycles, twice the longest gap that the link may leave
  // between a Line Start and its long packet.
  localparam logic [6:0] LONG_WAIT = 7'd115;

  // FIFO entry
  logic        entry_valid;
  logic [2:0]  entry_kind;
  logic [63:0] entry_data;
  logic        entry_done;
  logic        is_frame_start;
  logic        is_line_start;
  logic        is_long_start;
  logic        is_payload;
  logic        is_long_end;
  logic        is_header_error;
  logic        is_long_error;
  logic        is_header_corrected;

  // Link state
  logic        link_valid;
  logic [15:0] link_frame;
  logic [5:0]  link_frame_age;
  logic        expect_long;
  logic [1:0]  expect_slot;
  logic        follow_line;
  logic        link_known;
  logic        storing;
  logic [1:0]  store_slot;
  logic [6:0]  wait_count;
  logic        wait_over;
  logic        wait_end;
  logic [8:0]  word_count;

  // Frame state
  logic        listening;
  logic        open_valid;
  logic [15:0] open_number;
  logic [15:0] open_base;
  logic [15:0] open_chirps;
  logic        pending_valid;
  logic        pending_enable;
  logic [15:0] pending_number;
  logic [15:0] pending_base;
  logic        last_valid;
  logic [15:0] last_number;
  logic        link_listening;

  // Early frame, pending before its relay
  logic        early;
  logic [15:0] early_number;
  logic [9:0]  early_age;
  logic [2:0]  position_early;
  logic        early_first;
  logic        early_reported;
  logic        early_report;

  // Frame relayed with enable low, whose lagging Line Starts a link with no
  // frame may still deliver
  logic [15:0] disabled_wait;
  logic        disabled_recent;

  // Frames that the lanes numbered, with no number from a transceiver
  logic        made_up;
  logic        renumber;
  logic [15:0] renumber_step;
  logic        link_renumber;
  logic        high_renumber;

  // Window
  logic [15:0] head_count;
  logic [15:0] head_index;
  logic [15:0] remaining;
  logic [15:0] end_count;
  logic [1:0]  head_slot;
  logic [2:0]  position_open;
  logic [2:0]  position_pending;
  logic [2:0]  position_window;
  logic [3:0]  slot_active;
  logic        head_last;

  // Slot states
  logic [3:0]  settled;
  logic [3:0]  good;
  logic [3:0]  announced;
  logic [3:0]  slot_clear;
  logic [3:0]  expired;

  // Window changes
  logic        advance_request;
  logic        relay_request;
  logic [15:0] relay_request_number;
  logic [7:0]  relay_request_age;
  logic        relay_checked;
  logic        relay_copy;
  logic        forget_request;
  logic        open_request;
  logic        change_request;
  logic        change_free;
  logic        advance_pick;
  logic        open_pick;
  logic        relay_pick;
  logic        forget_pick;
  logic        advance_apply;
  logic        open_apply;
  logic        relay_apply;
  logic        forget_apply;
  logic        advance_grant;
  logic        open_grant;
  logic        relay_grant;
  logic        forget_grant;
  logic        early_relay;
  logic        early_drop;
  logic        advance_entered;
  logic [2:0]  pending_entered;
  logic [1:0]  hold;
  logic        hold_ending;
  logic [2:0]  rule_hold;
  logic        rule_restart;
  logic        control_free;

  // Derived comparisons
  logic        link_open_equal;
  logic        link_pending_equal;
  logic        link_high_equal;
  logic [15:0] link_open_difference;
  logic [15:0] link_pending_difference;
  logic [15:0] link_high_difference;
  logic        link_is_open;
  logic        link_is_pending;
  logic        link_after_open;
  logic        link_after_pending;
  logic        link_is_high;
  logic        link_after_high;
  logic        link_before_open;
  logic        link_before_pending;
  logic        link_unknown;
  logic [15:0] link_following;

  // Highest Line Start seen on the link
  logic        high_valid;
  logic [15:0] high_frame;
  logic [15:0] high_index;
  logic        high_open_equal;
  logic        high_pending_equal;
  logic [15:0] high_open_difference;
  logic [15:0] high_pending_difference;
  logic [15:0] high_open_count;
  logic [15:0] high_pending_count;
  logic        mark_open;
  logic        mark_pending;
  logic        mark_after_open;
  logic        mark_after_pending;
  logic [15:0] mark_count;
  logic        offset_open;
  logic        offset_pending;
  logic        offset_after_open;
  logic        offset_after_pending;
  logic [15:0] mark_offset;
  logic [2:0]  below_high;
  logic [3:0]  at_once;

  // Line Start stages
  logic [15:0] orphan_index;
  logic        orphan_long;
  logic        orphan_act;
  logic [15:0] line_index;
  logic        line_classify;
  logic        line_act;
  logic        line_busy;
  logic        line_start_go;
  logic [15:0] line_open_offset;
  logic [15:0] line_pending_offset;
  logic        line_index_valid;
  logic        line_above_high;
  logic        line_below_high;
  logic        line_restart;
  logic [15:0] restart_number;
  logic        restart_report;
  logic        restart_early;
  logic        restart_first;
  logic        line_early;
  logic        classify_early;
  logic        classify_ignore;
  logic        unknown_open;
  logic        unknown_next;
  logic        restart_wait;
  logic [2:0]  settled_position;
  logic [3:0]  line_target_slots;
  logic [3:0]  line_settle_slots;
  logic        line_raise_high;
  logic        line_wait;
  logic [2:0]  classify_target;
  logic [2:0]  classify_settle;
  logic        classify_raise;
  logic        classify_restart;

  // Entry actions
  logic        long_start_go;
  logic [1:0]  long_position;
  logic        long_target_ok;
  logic        long_conflict;
  logic        payload_go;
  logic        payload_push;
  logic        long_end_go;
  logic        long_end_settle;
  logic        long_end_good;
  logic        store_abort;
  logic        writer_flush;
  logic        writer_full;
  logic        writer_empty;
  logic [3:0]  line_settle_slot;
  logic [3:0]  line_announce_slot;
  logic [3:0]  long_drop_slot;
  logic [3:0]  long_end_slot;
  logic [3:0]  long_error_slot;
  logic [3:0]  reset_slot;
  logic [3:0]  wait_slot;
  logic [3:0]  missing_now;
  logic        drop_now;

  // Announcement pipeline
  logic        announce_valid;
  logic        announce_open;
  logic        announce_pending;
  logic [15:0] announce_open_count;
  logic [15:0] announce_pending_count;
  logic        announce_busy;
  logic        reference_open_load;
  logic        reference_pending_load;
  logic [15:0] reference_count;
  logic [7:0]  reference_age;
  logic        pending_to_open;

  // Sender
  logic        sender_busy;
  logic        sender_rebuilding;
  logic        sender_done;
  logic [8:0]  read_count;
  logic        read_request;
  logic [3:0]  read_slots;
  logic        stream_request;
  logic [7:0]  request_address;
  logic        writeback_request;
  logic [7:0]  writeback_address;
  logic [63:0] writeback_data;
  logic        start_allowed;
  logic        start_stream;
  logic        start_rebuild;
  logic        head_good;
  logic        head_flagged;
  logic        head_sent;
  logic        prev_ok;
  logic        phase_ok;
  logic        next_ok;
  logic        sent_holds;
  logic        previous_holds;

  // Turn a position vector into a slot vector
  function automatic logic [3:0] to_slots(input logic [2:0] positions, input logic [1:0] head);
    logic [3:0] slots;
    slots = 4'd0;
    for (int k = 0; k < 3; k++) begin
      slots[2'(head + 2'(k))] = positions[k];
    end
    return slots;
  endfunction

  // Compare frame numbers that count up and wrap
  function automatic logic is_later(input logic [15:0] difference);
    return ~difference[15] & (difference != 16'd0);
  endfunction

  // FIFO entry

  // Take one entry at a time
  assign read_ready = ~entry_valid & rx_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n || !rx_reset_n) begin
      entry_valid <= 1'b0;
    end else if (read_valid && read_ready) begin
      entry_valid <= 1'b1;
    end else if (entry_done) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      entry_kind <= read_kind;
      entry_data <= read_data;
    end
  end

  // Decode the entry kind
  assign is_frame_start = entry_valid & (entry_kind == KIND_FRAME_START);
  assign is_line_start = entry_valid & (entry_kind == KIND_LINE_START);
  assign is_long_start = entry_valid & (entry_kind == KIND_LONG_START);
  assign is_payload = entry_valid & (entry_kind == KIND_PAYLOAD);
  assign is_long_end = entry_valid & (entry_kind == KIND_LONG_END);
  assign is_header_error = entry_valid & (entry_kind == KIND_HEADER_ERROR);
  assign is_header_corrected = entry_valid & (entry_kind == KIND_HEADER_CORRECTED);

  // Tell a long packet's header error from a short packet's
  assign is_long_error = is_header_error & entry_data[0];

  // Window positions

  // Place positions n to n + 2 in the open or pending frame. A pending frame
  // with enable low takes no position, so the lane stores none of its chirps.
  assign position_open[0] = open_valid & (remaining != 16'd0);
  assign position_open[1] = open_valid & (remaining[15:1] != 15'd0);
  assign position_open[2] = open_valid & ((remaining[15:2] != 14'd0) | (remaining[1:0] == 2'd3));
  assign position_pending = {3{pending_valid & pending_enable}} & ~position_open;
  assign position_window = position_open | position_pending;
  assign position_early = {3{early}} & position_pending;
  assign head_slot = head_count[1:0];
  assign slot_active = to_slots(position_window, head_slot);
  assign head_last = remaining == 16'd1;

  // Find the state of the head chirp
  assign head_good = settled[head_slot] & good[head_slot];
  assign head_flagged = position_window[0] & settled[head_slot] & ~good[head_slot];
  assign head_sent = sender_done | advance_request;

  // Derived comparisons, two cycles behind their inputs

  // Compare the link's frame with the window's frames
  always_ff @(posedge clk) begin
    link_open_equal <= link_frame == open_number;
    link_pending_equal <= link_frame == pending_number;
    link_high_equal <= link_frame == high_frame;
    link_open_difference <= link_frame - open_number;
    link_pending_difference <= link_frame - pending_number;
    link_high_difference <= link_frame - high_frame;
    link_following <= link_frame + ((link_frame == 16'hFFFF) ? 16'd2 : 16'd1);
  end

  always_ff @(posedge clk) begin
    link_is_open <= link_valid & open_valid & link_open_equal;
    link_is_pending <= link_valid & pending_valid & link_pending_equal;
    link_after_open <= link_valid & open_valid & is_later(link_open_difference);
    link_after_pending <= link_valid & pending_valid & is_later(link_pending_difference);
    link_is_high <= link_valid & high_valid & link_high_equal;
    link_after_high <= link_valid & (~high_valid | is_later(link_high_difference));
    link_before_open <= link_valid & open_valid & link_open_difference[15];
    link_before_pending <= link_valid & pending_valid & link_pending_difference[15];
    link_unknown <= ~link_valid;
  end

  // Place the highest Line Start against the window, four cycles behind
  always_ff @(posedge clk) begin
    high_open_equal <= high_frame == open_number;
    high_pending_equal <= high_frame == pending_number;
    high_open_difference <= high_frame - open_number;
    high_pending_difference <= high_frame - pending_number;
    high_open_count <= open_base + high_index;
    high_pending_count <= pending_base + high_index;
  end

  always_ff @(posedge clk) begin
    mark_open <= high_valid & open_valid & high_open_equal;
    mark_pending <= high_valid & pending_valid & high_pending_equal;
    mark_after_open <= high_valid & open_valid & is_later(high_open_difference);
    mark_after_pending <= high_valid & pending_valid & is_later(high_pending_difference);
    mark_count <= high_open_equal ? high_open_count : high_pending_count;
  end

  always_ff @(posedge clk) begin
    offset_open <= mark_open;
    offset_pending <= mark_pending;
    offset_after_open <= mark_after_open;
    offset_after_pending <= mark_after_pending;
    mark_offset <= mark_count - head_count;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      logic reached;
      reached = ~mark_offset[15] & (mark_offset >= 16'(k));
      below_high[k] <= (position_open[k] & (offset_after_open | (offset_open & reached))) | (position_pending[k] & ~position_early[k] & (offset_after_pending | (offset_pending & reached)));
    end
  end

  // Settle at once a chirp entering at or below the highest Line Start
  always_ff @(posedge clk) begin
    if (!reset_n || rule_restart || (rule_hold != 3'd0)) begin
      at_once <= 4'd0;
    end else begin
      at_once <= to_slots(below_high, head_slot) & ~announced;
    end
  end

  // Window changes

  // Latch the relayed Frame Start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      relay_request <= 1'b0;
      relay_checked <= 1'b0;
    end else if (relay_start) begin
      relay_request <= 1'b1;
      relay_checked <= 1'b0;
    end else if (relay_grant) begin
      relay_request <= 1'b0;
      relay_checked <= 1'b0;
    end else if (advance_grant || open_grant) begin
      relay_checked <= 1'b0;
    end else begin
      relay_checked <= relay_request;
    end
  end

  always_ff @(posedge clk) begin
    if (relay_start) begin
      relay_request_number <= relay_number;
      relay_request_age <= 8'd1;
    end else if (relay_request_age != 8'hFF) begin
      relay_request_age <= relay_request_age + 8'd1;
    end
    relay_copy <= (last_valid & (relay_request_number == last_number)) | (open_valid & (relay_request_number == open_number));
  end

  // Report an early frame that began at chirp 0 once its relay is overdue,
  // since every link then lost the frame's Frame Start. The lane numbers it.
  assign early_report = early & early_first & ~early_reported & (early_age == EARLY_WAIT) & ~is_frame_start & ~line_restart;

  // Give up any other early frame whose relay has not come, once no packet is
  // stored or awaited for it. A core reset that ends inside a frame leaves
  // such a frame, whose first Line Start is above chirp 0.
  assign forget_request = early & (~early_first | early_reported) & (early_age == EARLY_WAIT) & ~storing & ~expect_long;

  // Pick one change a cycle: advance, open, a relayed Frame Start, then forget.
  // A relayed Frame Start may meet an early frame, which it numbers.
  assign open_request = pending_valid & ~early & ~open_valid;
  assign change_request = advance_request | open_request | relay_request | forget_request;
  assign change_free = ~line_busy & ~announce_busy & (hold == 2'd0) & ~advance_apply & ~open_apply & ~relay_apply & ~forget_apply;
  assign advance_pick = advance_request & change_free;
  assign open_pick = open_request & change_free & ~advance_request;
  assign relay_pick = relay_request & relay_checked & (~pending_valid | early) & change_free & ~advance_request & ~open_request;
  assign forget_pick = forget_request & change_free & ~advance_request & ~open_request & ~relay_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance_apply <= 1'b0;
      open_apply <= 1'b0;
      relay_apply <= 1'b0;
      forget_apply <= 1'b0;
    end else begin
      advance_apply <= advance_pick;
      open_apply <= open_pick;
      relay_apply <= relay_pick;
      forget_apply <= forget_pick;
    end
  end

  // Apply the change a cycle later, giving up a frame change that meets a
  // new announcement, whose frame match would otherwise go stale
  assign advance_grant = advance_apply;
  assign open_grant = open_apply & ~announce_in_valid;
  assign relay_grant = relay_apply & ~announce_in_valid;
  assign forget_grant = forget_apply & ~announce_in_valid;

  // Number an early frame with the relayed Frame Start, or drop its chirps
  // when the relay brings enable low
  assign early_relay = relay_grant & ~relay_copy & early;
  assign early_drop = early_relay & ~control_enable;

  // Shift the numbers that the lanes made up onto a transceiver's numbering.
  // A relayed number other than the one after the last frame came from a
  // transceiver, and the last frame takes the number before it.
  always_ff @(posedge clk) begin
    renumber_step <= relay_request_number - early_number;
    link_renumber <= link_frame != relay_request_number;
    high_renumber <= high_frame != relay_request_number;
  end

  assign renumber = relay_grant & ~relay_copy & made_up & (renumber_step != 16'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      made_up <= 1'b0;
    end else if (relay_grant && !relay_copy) begin
      made_up <= (relay_request_number == 16'd0) | (made_up & (renumber_step == 16'd0));
    end
  end

  // Hold entry actions while derived comparisons catch up
  assign rule_restart = advance_grant | open_grant | relay_grant | forget_grant | is_frame_start | line_act | line_restart;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 2'd3;
      hold_ending <= 1'b0;
      rule_hold <= 3'd7;
    end else begin
      if (rule_restart) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      hold_ending <= (hold == 2'd1) & ~rule_restart;
      if (rule_restart) begin
        rule_hold <= 3'd7;
      end else if (rule_hold != 3'd0) begin
        rule_hold <= rule_hold - 3'd1;
      end
    end
  end

  // Note the end of each chirp sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance_request <= 1'b0;
    end else if (sender_done) begin
      advance_request <= 1'b1;
    end else if (advance_grant) begin
      advance_request <= 1'b0;
    end
  end

  // Move the window and the frames
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_count <= 16'd0;
      head_index <= 16'd0;
      remaining <= 16'd0;
      open_valid <= 1'b0;
      pending_valid <= 1'b0;
      pending_enable <= 1'b0;
      last_valid <= 1'b0;
      listening <= 1'b0;
    end else if (advance_grant) begin
      head_count <= head_count + 16'd1;
      head_index <= head_index + 16'd1;
      remaining <= remaining - 16'd1;
      if (head_last) begin
        open_valid <= 1'b0;
      end
    end else if (open_grant) begin
      pending_valid <= 1'b0;
      last_valid <= 1'b1;
      last_number <= pending_number;
      listening <= control_enable;
      if (control_enable) begin
        open_valid <= 1'b1;
        open_number <= pending_number;
        open_base <= pending_base;
        open_chirps <= control_chirps;
        remaining <= control_chirps;
        head_index <= 16'd0;
      end
    end else if (relay_grant && !relay_copy) begin
      pending_valid <= 1'b1;
      pending_enable <= control_enable;
      pending_number <= relay_request_number;
      pending_base <= end_count;
      if (renumber) begin
        last_number <= last_number + renumber_step;
        open_number <= open_number + renumber_step;
      end
    end else if (forget_grant) begin
      pending_valid <= 1'b0;
      listening <= open_valid;
    end else if (line_early) begin
      pending_valid <= 1'b1;
      pending_enable <= control_enable;
      pending_number <= early_number;
      pending_base <= end_count;
      listening <= control_enable;
    end
  end

  // Keep an early frame until its relay, at most EARLY_WAIT cycles before
  // its report and as long again after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early <= 1'b0;
    end else if (line_early) begin
      early <= 1'b1;
    end else if ((relay_grant && !relay_copy) || forget_grant) begin
      early <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_early || early_report) begin
      early_age <= 10'd0;
    end else if (early_age != EARLY_WAIT) begin
      early_age <= early_age + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || line_early) begin
      early_reported <= 1'b0;
    end else if (early_report) begin
      early_reported <= 1'b1;
    end
    if (line_early) begin
      early_first <= restart_first;
    end
  end

  // Number an early frame as the frame after the last one that the lane took,
  // opened or with enable low. With none taken since the core reset it takes
  // 0, which no transceiver sends.
  always_ff @(posedge clk) begin
    if (last_valid) begin
      early_number <= last_number + ((last_number == 16'hFFFF) ? 16'd2 : 16'd1);
    end else begin
      early_number <= 16'd0;
    end
  end

  // Time the timeout from the relay of a frame with enable low
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disabled_wait <= 16'd0;
    end else if (relay_grant && !relay_copy && !control_enable) begin
      disabled_wait <= control_timeout;
    end else if (disabled_wait != 16'd0) begin
      disabled_wait <= disabled_wait - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disabled_recent <= 1'b0;
    end else begin
      disabled_recent <= (disabled_wait > 16'd1) | (relay_grant & ~relay_copy & ~control_enable);
    end
  end

  // Track the running count of the open frame's end
  always_ff @(posedge clk) begin
    end_count <= head_count + remaining;
  end

  // Clear slots that leave or enter the window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_clear <= 4'hF;
      advance_entered <= 1'b0;
      pending_entered <= 3'd0;
    end else begin
      slot_clear <= 4'd0;
      advance_entered <= advance_grant;
      pending_entered <= 3'd0;
      if (advance_grant) begin
        slot_clear[head_slot] <= 1'b1;
        slot_clear[2'(head_slot + 2'd3)] <= 1'b1;
      end
      if (open_grant && !control_enable) begin
        slot_clear <= 4'hF;
      end
      if (relay_grant && !relay_copy && !early) begin
        slot_clear <= to_slots(~position_window, head_slot);
        pending_entered <= ~position_window;
      end
      if (early_drop || forget_grant) begin
        slot_clear <= to_slots(position_pending, head_slot);
      end
      if (line_early) begin
        slot_clear <= to_slots(~position_window, head_slot);
      end
    end
  end

  // Report a relayed Frame Start that is not yet opened
  assign frame_pending_out = pending_valid;

  // Frame references

  // Match each relayed announcement to the open or pending frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      announce_valid <= 1'b0;
    end else begin
      announce_valid <= announce_in_valid;
    end
    announce_open <= open_valid & (announce_in_frame == open_number);
    announce_pending <= pending_valid & ~early & (announce_in_frame == pending_number);
    announce_open_count <= open_base + announce_in_chirp;
    announce_pending_count <= pending_base + announce_in_chirp;
  end

  assign announce_busy = announce_in_valid | announce_valid;

  // Load the new reference into the timer
  assign reference_open_load = announce_valid & announce_open;
  assign reference_pending_load = (announce_valid & announce_pending) | (relay_grant & ~relay_copy);
  assign reference_count = announce_valid ? (announce_open ? announce_open_count : announce_pending_count) : end_count;
  assign reference_age = announce_valid ? ANNOUNCE_AGE : relay_request_age;
  assign pending_to_open = open_grant & control_enable;

  deadline_timer u_deadlines (
    .clk(clk),
    .reset_n(reset_n),
    .head_count(head_count),
    .position_open(position_open),
    .position_pending(position_pending),
    .enter({advance_entered & position_window[2] & ~position_early[2], 2'd0} | (pending_entered & position_pending)),
    .open_load(reference_open_load),
    .pending_load(reference_pending_load),
    .pending_to_open(pending_to_open),
    .load_count(reference_count),
    .load_age(reference_age),
    .interval(control_interval),
    .timeout(control_timeout),
    .slot_clear(slot_clear),
    .expired(expired)
  );

  // Line Start

  // Start only with the window and comparisons steady
  assign control_free = (hold == 2'd0) & ~change_request & ~line_busy;
  assign line_busy = line_classify | line_act | line_restart;
  assign line_start_go = (is_line_start | orphan_long) & control_free;

  // Find the chirp after the highest Line Start in the link's frame
  always_ff @(posedge clk) begin
    if (high_valid && link_valid && (high_frame == link_frame)) begin
      orphan_index <= high_index + {15'd0, high_index != 16'hFFFF};
    end else begin
      orphan_index <= 16'd0;
    end
  end

  // Take a long packet that follows no good Line Start as a Line Start of
  // that chirp, since links deliver in order. After an rx reset the packet may
  // belong to the Line Start before it, so the rule waits for a new header.
  assign orphan_long = is_long_start & ~follow_line & link_known;

  // Select the index by kind bit 0 alone, which tells LONG_START from
  // LINE_START, the only kinds that use it
  assign line_index = entry_kind[0] ? orphan_index : entry_data[15:0];

  // Compare both indexes with the window and the highest Line Start, and
  // select after the adders, which keeps the entry's kind off the carry chains
  always_ff @(posedge clk) begin
    if (entry_kind[0]) begin
      line_open_offset <= orphan_index - head_index;
      line_pending_offset <= orphan_index + remaining;
      line_index_valid <= orphan_index < open_chirps;
      line_above_high <= orphan_index > high_index;
      line_below_high <= 1'b0;
    end else begin
      line_open_offset <= entry_data[15:0] - head_index;
      line_pending_offset <= entry_data[15:0] + remaining;
      line_index_valid <= entry_data[15:0] < open_chirps;
      line_above_high <= entry_data[15:0] > high_index;
      line_below_high <= entry_data[15:0] < high_index;
    end
  end

  // Classify the Line Start against the window
  always_comb begin
    logic        open_behind;
    logic [2:0]  open_hit;
    logic        open_beyond;
    logic [2:0]  pending_hit;
    logic        pending_beyond;

    open_behind = line_open_offset[15];
    open_beyond = ~open_behind & (line_open_offset > 16'd2) & line_index_valid;
    pending_beyond = line_pending_offset > 16'd2;
    for (int k = 0; k < 3; k++) begin
      open_hit[k] = (line_open_offset == 16'(k)) & line_index_valid & position_open[k];
      pending_hit[k] = (line_pending_offset == 16'(k)) & position_pending[k];
    end

    // Place the first Line Start of a link with no frame. It belongs to the
    // open frame while that chirp is unsettled there or still to come. A chirp
    // behind the window, or settled, which for such a link means past its
    // deadline, places it in the next frame: the pending one, or else an early
    // frame that the Line Start opens ahead of its relay.
    for (int k = 0; k < 3; k++) begin
      settled_position[k] = settled[2'(head_slot + 2'(k))];
    end
    unknown_next = ~open_valid | open_behind | ((open_hit & settled_position) != 3'd0);
    unknown_open = open_valid & ~unknown_next;
    classify_early = ~unknown_open & ~pending_valid;

    // Ignore that Line Start while the lane holds no pending frame and a
    // frame relayed with enable low is within the timeout of its relay. It is
    // then a lagging Line Start of that frame, which the lane took without
    // opening, and the next frame's first Line Start cannot come before
    // the timeout has passed (Deadlines).
    classify_ignore = classify_early & disabled_recent;

    // Open an early frame also for a link that leaves a frame the lanes
    // numbered, when the lane holds no later frame. A transceiver's Frame
    // Start from a lagging link may still come, and its relay then numbers
    // the frame, where a number reported at once would open a second frame.
    restart_wait = made_up & ~link_before_open & ~link_before_pending & ~pending_valid;

    // Take a Line Start below the highest index in the link's frame as the
    // first of the link's next frame, and classify it again once the link
    // has moved on. A link that has had no Frame Start since the core reset
    // lost its first one, and its first Line Start moves it the same way.
    // An early frame beyond the window with an open frame settles the open
    // frame's chirps once classified again. With no open frame it would
    // begin above chirp 0 and be given up, so that Line Start is dropped.
    classify_restart = ~entry_kind[0] & ((listening & link_is_high & line_below_high) | (link_unknown & ~classify_ignore & (~classify_early | ~pending_beyond | open_valid)));

    classify_target = 3'd0;
    classify_settle = 3'd0;
    line_wait = 1'b0;
    if (classify_restart) begin
      line_wait = 1'b1;
    end else if (link_is_open) begin
      classify_target = open_hit;
      classify_settle = (open_hit[2] ? 3'b011 : 3'b000) | (open_hit[1] ? 3'b001 : 3'b000);
      if (open_beyond) begin
        classify_settle = position_window;
      end
    end else if (link_is_pending) begin
      classify_target = pending_hit;
      classify_settle = position_open | (pending_hit[2] ? 3'b011 : 3'b000) | (pending_hit[1] ? 3'b001 : 3'b000);
      if (pending_beyond) begin
        classify_settle = position_window;
      end
      classify_settle = classify_settle & position_window;
    end else if (link_frame_age != RELAY_WAIT) begin
      line_wait = 1'b1;
    end else begin
      classify_settle = (position_open & {3{link_after_open}}) | (position_pending & {3{link_after_pending}});
    end

    // Raise the highest Line Start
    classify_raise = link_after_high | (link_is_high & line_above_high);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !rx_reset_n) begin
      line_classify <= 1'b0;
      line_act <= 1'b0;
      line_restart <= 1'b0;
    end else begin
      line_classify <= line_start_go;
      line_act <= line_classify & ~line_wait;
      line_restart <= line_classify & classify_restart;
    end
  end

  // Open an early frame with the restart
  assign line_early = line_restart & restart_early;

  // Move the link to the lane's first frame after its own, or to the number
  // after its own when the lane holds none, which is reported for relay. A
  // link with no frame takes the frame placed above.
  always_ff @(posedge clk) begin
    if (line_classify) begin
      if (link_unknown) begin
        restart_number <= unknown_open ? open_number : (pending_valid ? pending_number : early_number);
        restart_report <= 1'b0;
        restart_early <= classify_early;
        restart_first <= line_index == 16'd0;
      end else begin
        restart_number <= link_before_open ? open_number : (link_before_pending ? pending_number : (restart_wait ? early_number : link_following));
        restart_report <= ~link_before_open & ~link_before_pending & ~restart_wait;
        restart_early <= restart_wait;
        restart_first <= 1'b1;
      end
    end
  end

  // Hold the result in slot order, the window being still until the act
  always_ff @(posedge clk) begin
    if (line_classify) begin
      line_target_slots <= to_slots(classify_target & position_window, head_slot);
      line_settle_slots <= to_slots(classify_settle, head_slot);
      line_raise_high <= classify_raise;
    end
  end

  // Act on the Line Start, settling the chirp of a long packet without one
  assign orphan_act = line_act & is_long_start;
  assign line_settle_slot = line_act & listening ? line_settle_slots | (orphan_act ? line_target_slots : 4'd0) : 4'd0;
  assign line_announce_slot = line_act & listening & ~orphan_act ? line_target_slots & ~settled : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high_valid <= 1'b0;
    end else if (line_act && listening && line_raise_high) begin
      high_valid <= 1'b1;
      high_frame <= link_frame;
      high_index <= line_index;
    end else if (early_relay && high_pending_equal) begin
      high_frame <= relay_request_number;
    end else if (renumber && high_renumber) begin
      high_frame <= high_frame + renumber_step;
    end else if (forget_grant && high_pending_equal) begin
      high_valid <= 1'b0;
    end
  end

  // Announce every Line Start on the own link
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      announce_out_valid <= 1'b0;
    end else begin
      announce_out_valid <= line_act & listening & ~orphan_act;
    end
    if (line_act) begin
      announce_out_chirp <= entry_data[15:0];
      announce_out_frame <= link_frame;
    end
  end

  // Long packets

  // Check the target of a long packet
  // Take a LONG_START no earlier than a cycle after the hold, so that a rebuild
  // of n waiting only for the hold has started when the n + 2 rule looks
  assign long_start_go = is_long_start & ~orphan_long & control_free & ~hold_ending;
  assign long_position = expect_slot - head_slot;
  assign long_target_ok = expect_long & slot_active[expect_slot] & ~settled[expect_slot] & announced[expect_slot];
  assign long_conflict = (long_position == 2'd2) & head_flagged & ~sender_rebuilding & ~head_sent;
  assign long_drop_slot = (long_start_go && listening && long_target_ok && long_conflict) ? (4'd1 << expect_slot) : 4'd0;

  // Stop storing a packet whose chirp was settled meanwhile
  assign store_abort = storing & settled[store_slot];

  // Store payload words in order
  assign payload_go = is_payload;
  assign payload_push = payload_go & storing & ~store_abort & ~word_count[8] & ~writer_full;

  // End the packet once its words are written
  assign long_end_go = is_long_end & (~storing | store_abort | writer_empty);
  assign long_end_settle = long_end_go & storing & ~store_abort;
  assign long_end_good = entry_data[0] & word_count[8];
  assign long_end_slot = long_end_settle ? (4'd1 << store_slot) : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || !rx_reset_n) begin
      storing <= 1'b0;
    end else if (long_start_go) begin
      storing <= listening & long_target_ok & ~long_conflict;
    end else if (long_end_go || store_abort || early_drop) begin
      storing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (long_start_go) begin
      store_slot <= expect_slot;
      word_count <= 9'd0;
    end else if (payload_push) begin
      word_count <= word_count + 9'd1;
    end
  end

  // Flush the writer when a stored packet is given up
  assign writer_flush = ~rx_reset_n | store_abort | early_drop | (long_start_go & storing);

  // Count the cycles that a Line Start waits for its long packet. Only cycles
  // without an entry held count, so a tracker held up never ends the wait.
  always_ff @(posedge clk) begin
    if (!reset_n || !expect_long || line_act) begin
      wait_count <= 7'd0;
      wait_over <= 1'b0;
    end else begin
      if (!entry_valid && (wait_count != LONG_WAIT)) begin
        wait_count <= wait_count + 7'd1;
      end
      wait_over <= wait_count == LONG_WAIT;
    end
  end

  // End the wait between entries, so that a later long packet is an orphan
  assign wait_end = wait_over & expect_long & ~entry_valid;

  // Follow the link's frame and the Line Start that a long packet needs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_frame <= 16'd0;
      link_frame_age <= RELAY_WAIT;
      expect_long <= 1'b0;
      follow_line <= 1'b0;
      link_known <= 1'b0;
    end else if (!rx_reset_n) begin
      expect_long <= 1'b0;
      follow_line <= 1'b0;
      link_known <= 1'b0;
    end else begin
      if (is_frame_start) begin
        link_valid <= 1'b1;
        link_frame <= entry_data[15:0];
        link_frame_age <= 6'd0;
      end else if (line_restart) begin
        link_valid <= 1'b1;
        link_frame <= restart_number;
        link_frame_age <= 6'd0;
      end else if (early_relay && link_pending_equal) begin
        link_frame <= relay_request_number;
      end else if (renumber && link_renumber) begin
        link_frame <= link_frame + renumber_step;
      end else if (forget_grant && link_pending_equal) begin
        link_valid <= 1'b0;
      end else if (link_frame_age != RELAY_WAIT) begin
        link_frame_age <= link_frame_age + 6'd1;
      end
      if (line_act) begin
        expect_long <= listening & ~orphan_act & (line_target_slots != 4'd0) & ((line_target_slots & settled) == 4'd0);
        expect_slot <= {line_target_slots[3] | line_target_slots[2], line_target_slots[3] | line_target_slots[1]};
      end else if (is_frame_start || is_long_error || long_start_go || wait_end) begin
        expect_long <= 1'b0;
      end
      if (line_act) begin
        follow_line <= 1'b1;
      end else if (is_frame_start || is_long_error || long_start_go || wait_end) begin
        follow_line <= 1'b0;
      end
      if (is_frame_start || (line_act && !orphan_act)) begin
        link_known <= 1'b1;
      end
    end
  end

  // Retire the entry
  always_comb begin
    entry_done = 1'b0;
    if (is_line_start) begin
      entry_done = line_act;
    end else if (is_long_start) begin
      entry_done = long_start_go;
    end else if (is_payload) begin
      entry_done = payload_go & (payload_push | ~storing | store_abort | word_count[8]);
    end else if (is_long_end) begin
      entry_done = long_end_go;
    end else begin
      entry_done = entry_valid;
    end
  end

  // Report the own link's Frame Start, or the frame that a Line Start found
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start_out <= 1'b0;
    end else begin
      frame_start_out <= is_frame_start | (line_restart & restart_report & rx_reset_n) | early_report;
    end
    if (is_frame_start) begin
      frame_number_out <= entry_data[15:0];
    end else if (line_restart && restart_report) begin
      frame_number_out <= restart_number;
    end else if (early_report) begin
      frame_number_out <= pending_number;
    end
  end

  // Slot states

  // Settle the chirp of a waiting Line Start when a long packet's header is
  // uncorrectable. A short packet's header error leaves the Line Start waiting.
  assign long_error_slot = (is_long_error && listening && expect_long) ? (4'd1 << expect_slot) : 4'd0;

  // Settle the chirp of a waiting Line Start or a packet in progress when an
  // rx reset ends them, since no later packet is taken for that chirp
  assign reset_slot = rx_reset_n ? 4'd0 : announced;

  // Settle the chirp of a Line Start whose long packet has not come in time
  assign wait_slot = wait_end ? (4'd1 << expect_slot) : 4'd0;

  // Settle chirps and note those missing. A LONG_END that settles a chirp
  // wins over every other cause in its cycle, so the chirp is settled once.
  assign missing_now = slot_active & ~settled & ~long_end_slot & (line_settle_slot | long_drop_slot | long_error_slot | reset_slot | wait_slot | expired | at_once);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n || slot_clear[s]) begin
        settled[s] <= 1'b0;
        good[s] <= 1'b0;
        announced[s] <= 1'b0;
      end else begin
        if (missing_now[s] || long_end_slot[s]) begin
          settled[s] <= 1'b1;
        end
        if (long_end_slot[s] && !settled[s] && long_end_good) begin
          good[s] <= 1'b1;
        end
        if (line_announce_slot[s]) begin
          announced[s] <= 1'b1;
        end
      end
    end
  end

  // Stream or rebuild

  // Start the head chirp when its quarter is free
  assign start_allowed = ~sender_busy & ~sender_done & ~advance_request & (hold == 2'd0) & position_open[0] & settled[head_slot] & merge_space[head_slot] & merge_ready;
  assign start_stream = start_allowed & good[head_slot];
  assign start_rebuild = start_allowed & ~good[head_slot] & (head_last | settled[2'(head_slot + 2'd1)]);

  // Note whether the chirp being sent holds a chirp, that is, whether it was
  // received good or rebuilt from at least one neighbour
  always_ff @(posedge clk) begin
    if (start_stream || start_rebuild) begin
      sent_holds <= start_stream | prev_ok | next_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_holds <= 1'b0;
    end else if (advance_grant) begin
      previous_holds <= sent_holds;
    end
  end

  // Set the predictor flags
  assign prev_ok = (head_index != 16'd0) & previous_holds;
  assign phase_ok = head_index[15:1] != 15'd0;
  assign next_ok = ~head_last & settled[2'(head_slot + 2'd1)] & good[2'(head_slot + 2'd1)];

  chirp_sender #(
    .LANES(LANES)
  ) u_sender (
    .clk(clk),
    .reset_n(reset_n),
    .start_stream(start_stream),
    .start_rebuild(start_rebuild),
    .head_slot(head_slot),
    .head_index(head_index),
    .prev_ok(prev_ok),
    .phase_ok(phase_ok),
    .next_ok(next_ok),
    .busy(sender_busy),
    .rebuilding(sender_rebuilding),
    .done(sender_done),
    .read_count(read_count),
    .read_request(read_request),
    .read_slots(read_slots),
    .stream_request(stream_request),
    .request_address(request_address),
    .writeback_request(writeback_request),
    .writeback_address(writeback_address),
    .writeback_data(writeback_data),
    .slot_read_data(slot_read_data),
    .predict_valid(predict_valid),
    .predict_prev(predict_prev),
    .predict_prev2(predict_prev2),
    .predict_next(predict_next),
    .predict_prev_ok(predict_prev_ok),
    .predict_phase_ok(predict_phase_ok),
    .predict_next_ok(predict_next_ok),
    .predicted_valid(predicted_valid),
    .predicted_sample(predicted_sample),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_last(push_last),
    .push_chirp(push_chirp),
    .push_rebuilt(push_rebuilt)
  );

  assign sending = sender_busy;

  // Slot ports

  slot_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .head_slot(head_slot),
    .head_good(head_good),
    .head_sent(head_sent),
    .read_count(read_count),
    .read_request(read_request),
    .read_slots(read_slots),
    .stream_request(stream_request),
    .request_address(request_address),
    .writeback_request(writeback_request),
    .writeback_address(writeback_address),
    .writeback_data(writeback_data),
    .writer_load(is_payload),
    .writer_push(payload_push),
    .writer_slot(store_slot),
    .writer_address(word_count[7:0]),
    .writer_data(entry_data),
    .writer_flush(writer_flush),
    .writer_full(writer_full),
    .writer_empty(writer_empty),
    .slot_enable(slot_enable),
    .slot_write(slot_write),
    .slot_address(slot_address),
    .slot_write_data(slot_write_data)
  );

  // Counters

  // Count nothing of the link while it is in a pending frame with enable low
  // or in an early frame
  assign link_listening = listening & ~(link_is_pending & (~pending_enable | early));

  // Count dropped long packets
  assign drop_now = (long_start_go & link_listening & ~(long_target_ok & ~long_conflict)) | (store_abort & ~long_start_go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_crc_error <= 1'b0;
      count_header_corrected <= 1'b0;
      count_header_uncorrectable <= 1'b0;
      count_missing <= 4'd0;
      count_rebuilt <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      count_crc_error <= long_end_settle & ~long_end_good;
      count_header_corrected <= link_listening & entry_done & (is_header_corrected | ((is_frame_start | is_line_start | is_long_start) & entry_data[16]));
      count_header_uncorrectable <= is_header_error & link_listening;
      count_missing <= missing_now & ~to_slots(position_early, head_slot);
      count_rebuilt <= start_rebuild;
      count_dropped <= drop_now;
    end
  end

  // Checks

  // Check that the window never changes under an entry action and that pushes are taken
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(advance_grant && (line_busy || long_start_go)));
      assert (!(open_grant && (line_busy || long_start_go)));
      assert (!(relay_grant && (line_busy || long_start_go)));
      assert (!(forget_grant && (line_busy || long_start_go || storing)));
      assert (!(open_grant && early));
      assert (!early || pending_valid);
      assert (!(push_valid && !push_ready));
      assert (!(payload_push && (slot_active[store_slot] == 1'b0)));
      if (open_grant) begin
        assert (head_count == pending_base);
      end
      assert (((missing_now | long_end_slot) & settled) == 4'd0);
      assert ((missing_now & long_end_slot) == 4'd0);
      if (line_restart && rx_reset_n) begin
        assert (!link_valid || (restart_number != link_frame));
        assert (!line_act && is_line_start && (listening || !link_valid));
        assert (!restart_early || !pending_valid);
      end
    end
  end

endmodule
