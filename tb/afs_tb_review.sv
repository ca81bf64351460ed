// Review cases of the testbench

  // +review_break=NAME puts a fault into one expectation, to see that check fail.
  string review_break = "";

  initial begin
    void'($value$plusargs("review_break=%s", review_break));
    if (review_break != "") begin
      $display("afs_tb: expectation %0s broken on purpose", review_break);
    end
  end

  function automatic bit broken(string name);
    return review_break == name;
  endfunction

  // Blend one sample of a fade as the crossfader does.
  function automatic logic signed [23:0] blend(logic signed [23:0] old_sample, logic signed [23:0] new_sample, int k,
                                               int shift);
    longint difference;
    difference = longint'(new_sample) - longint'(old_sample);
    return 24'(longint'(old_sample) + ((difference * (k + 1)) >>> shift));
  endfunction

  // frame-store reads of one stored input, grouped into the sets that each channel plays

  typedef struct {
    logic [7:0]         frame;
    int                 index;
    logic signed [23:0] sample;
    bit                 old_read;
    logic [7:0]         old_frame;
    int                 old_index;
    logic signed [23:0] old_sample;
    longint             requested_at;
  } review_set_t;

  int follow_input = 0;
  review_set_t follow_sets [int];
  int follow_count = 0;
  int follow_channel [16][$];
  int tag_set [16];
  bit tag_old [16];
  bit tag_busy [16];
  bit old_part [2];
  longint last_request [2];
  int last_channel [2];

  // crossfade under check: 1 read old stream, 2 held old stream (0 here), 3 fade-in after a playback start
  int fade_check = 0;
  logic [7:0] fade_new;
  logic [7:0] fade_old;
  int fade_old_length = 4096;
  bit fade_any_frame = 0;
  longint fade_from = 0;
  int fade_shift = 8;
  int fade_limit = 8;
  int fade_checked = 0;
  longint fade_counted_from = -1;
  int fade_step [16];

  // ticks seen as the first request after a quiet time, against the grid of the aligning pulse
  bit tick_check = 0;
  longint grid_pulse = -1;
  int ticks_checked = 0;
  int ticks_off = 0;
  longint sequence_cycles [$];

  // stored words and frame lengths of input 0
  bit written [logic [23:0]];
  int stored_count [logic [7:0]];
  bit unwritten_check = 0;
  int unwritten_reads = 0;
  int reads_checked = 0;

  // 59.94 Hz shrunk to N = 34, just above the shortest fade: a frame lasts 34.8 ticks on both
  // sides, and five frames hold 174 samples
  localparam int FRAMES_BASE = 34;
  localparam longint FRAMES_PERIOD = 58725;

  // new-stream sets of channel 0 of input 0, each taken as the set of the last tick before its request
  bit position_check = 0;
  bit position_seen = 0;
  logic [7:0] position_frame;
  int position_index;
  longint last_tick_at = -1;
  bit event_due = 0;
  logic [1:0] event_kind_due;
  logic [7:0] event_frame_due;
  longint event_at = 0;
  longint input1_event_at = 0;
  int breaks = 0;
  int plays_on = 0;
  int plays_on_behind = 0;
  int plays_on_ahead = 0;
  int offset_most = 0;
  int offsets_off = 0;

  initial begin
    for (int t = 0; t < 16; t++) begin
      tag_busy[t] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      old_part[i] = 0;
      last_request[i] = -100000;
      last_channel[i] = 0;
    end
  end

  function automatic void check_set_output(int channel, review_set_t set, logic signed [23:0] value);
    logic signed [23:0] expected;
    logic signed [23:0] old_sample;
    int mode;
    int step;
    mode = broken("held_source") && fade_check == 1 ? 2 : fade_check;
    if (mode == 0 || set.requested_at <= fade_from) begin
      return;
    end

    // count the sets of each channel from the start of the fade
    if (fade_counted_from != fade_from) begin
      for (int c = 0; c < 16; c++) begin
        fade_step[c] = 0;
      end
      fade_counted_from = fade_from;
    end
    step = fade_step[channel];
    fade_step[channel]++;
    if (step >= fade_limit) begin
      return;
    end

    // The new stream runs on into the next frame within the fade when its frame is short.
    if (!fade_any_frame && set.frame != fade_new && !(mode == 1 && set.frame == fade_new + 8'd1)) begin
      return;
    end

    // The old stream is silent past the end of its frame.
    if (mode == 1 && step >= fade_old_length) begin
      if (set.old_read) begin
        error($sformatf("channel %0d set %0d: old stream read frame %0d index %0d, past the end of its %0d samples",
                        16 * follow_input + channel, step, set.old_frame, set.old_index, fade_old_length));
        return;
      end
      old_sample = 24'sd0;
    end else if (mode == 1) begin
      if (!set.old_read || set.old_frame != fade_old + (broken("old_frame") ? 8'd1 : 8'd0) ||
          set.old_index != step) begin
        error($sformatf("channel %0d set %0d of frame %0d: old stream read %0s, where frame %0d index %0d was due",
                        16 * follow_input + channel, step, set.frame,
                        set.old_read ? $sformatf("frame %0d index %0d", set.old_frame, set.old_index) : "nothing",
                        fade_old, step));
        return;
      end
      old_sample = broken("old_stream") ? set.sample : set.old_sample;
    end else begin
      if (set.old_read) begin
        error($sformatf("channel %0d set %0d: old stream read from frame %0d where the held value was due",
                        16 * follow_input + channel, set.index, set.old_frame));
        return;
      end
      old_sample = (broken("held") && mode == 2) || (broken("answers") && mode == 3) ? 24'sd4096 : 24'sd0;
    end
    expected = blend(old_sample, set.sample, step, fade_shift);
    if (value !== expected) begin
      error($sformatf("channel %0d set %0d: output %0d, expected %0d from old %0d and new %0d (frame %0d)",
                      16 * follow_input + channel, step, value, expected, old_sample, set.sample, set.frame));
    end
    fade_checked++;
  endfunction

  function automatic void tick_seen(longint request_cycle);
    longint phase;
    if (!tick_check || grid_pulse < 0 || request_cycle <= grid_pulse + 2) begin
      return;
    end
    phase = (request_cycle - grid_pulse - 2 + (broken("phase") ? 9 : 0)) % TICK_PAIR;
    if (!(phase < 8 || (phase >= TICK_FIRST && phase < TICK_FIRST + 8))) begin
      ticks_off++;
      if (ticks_off <= 3) begin
        error($sformatf("set requested in cycle %0d, %0d cycles into a tick pair of the grid that the pulse in cycle %0d aligns",
                        request_cycle, phase, grid_pulse));
      end
    end
    ticks_checked++;
  endfunction

  always @(posedge clk) begin
    int i;
    int channel;
    int number;
    review_set_t set;
    if (slip_sequence) begin
      sequence_cycles.push_back(cycle);
    end
    if (!rst_n) begin
      for (int t = 0; t < 16; t++) begin
        tag_busy[t] = 0;
      end
      for (int c = 0; c < 16; c++) begin
        follow_channel[c].delete();
      end
      old_part[0] = 0;
      old_part[1] = 0;
    end else begin
      if (fs_wr_valid && fs_wr_ready && !fs_wr_data[63]) begin
        written[fs_wr_data[63:40]] = 1;
        if (fs_wr_data[43:40] == 4'd0) begin
          stored_count[fs_wr_data[62:55]] = stored_count.exists(fs_wr_data[62:55]) ?
                                            stored_count[fs_wr_data[62:55]] + 1 : 1;
        end
      end

      // A request that goes back in channel order within a few cycles of the one before starts the
      // old stream of the set. Silent requests do not reach the port, so the last channel of a
      // stream need not be 15.
      if (fs_rq_valid && fs_rq_ready) begin
        i = fs_rq_addr[23];
        channel = fs_rq_addr[3:0];
        if (i == 0 && cycle - last_request[0] > 1000) begin
          tick_seen(cycle);
        end
        if (channel <= last_channel[i]) begin
          old_part[i] = cycle - last_request[i] < 100 && !old_part[i];
        end
        last_request[i] = cycle;
        last_channel[i] = channel;
        if (i == 0 && channel == 0 && !old_part[i] && position_check) begin
          frames_set(fs_rq_addr[22:15], fs_rq_addr[14:4]);
        end
        if (i == 0 && unwritten_check) begin
          reads_checked++;
          if (!written.exists(fs_rq_addr)) begin
            unwritten_reads++;
            if (unwritten_reads <= 6) begin
              error($sformatf("read of frame %0d index %0d channel %0d, which was never written (the frame holds %0d samples)",
                              fs_rq_addr[22:15], fs_rq_addr[14:4], channel,
                              stored_count.exists(fs_rq_addr[22:15]) ? stored_count[fs_rq_addr[22:15]] : 0));
            end
          end
        end
        if (i == follow_input) begin
          if (!old_part[i]) begin
            set.frame = fs_rq_addr[22:15];
            set.index = fs_rq_addr[14:4];
            set.sample = '0;
            set.old_read = 0;
            set.old_frame = '0;
            set.old_index = 0;
            set.old_sample = '0;
            set.requested_at = cycle;
            follow_sets[follow_count] = set;
            follow_channel[channel].push_back(follow_count);
            tag_set[fs_rq_tag] = follow_count;
            tag_old[fs_rq_tag] = 0;
            follow_count++;
          end else if (follow_channel[channel].size() > 0) begin
            number = follow_channel[channel][$];
            follow_sets[number].old_read = 1;
            follow_sets[number].old_frame = fs_rq_addr[22:15];
            follow_sets[number].old_index = fs_rq_addr[14:4];
            tag_set[fs_rq_tag] = number;
            tag_old[fs_rq_tag] = 1;
          end
          tag_busy[fs_rq_tag] = 1;
        end
      end

      // responses to requests made since the last core reset
      if (fs_rd_valid && fs_rd_ready) begin
        if (tag_busy[fs_rd_tag]) begin
          if (tag_old[fs_rd_tag]) begin
            follow_sets[tag_set[fs_rd_tag]].old_sample = fs_rd_data[23:0];
          end else begin
            follow_sets[tag_set[fs_rd_tag]].sample = fs_rd_data[23:0];
          end
          tag_busy[fs_rd_tag] = 0;
        end
      end

      // ticks and events, for the sets that follow them
      if (play.is_tick(cycle)) begin
        last_tick_at = cycle;
      end
      if (slip_valid && slip_input) begin
        input1_event_at = cycle;
      end
      if (slip_valid && !slip_input) begin
        event_due = 1;
        event_kind_due = slip_kind;
        event_frame_due = slip_frame;
        event_at = cycle;
      end

      // outputs of the followed input, one set a channel in order
      if (emb_valid && emb_ready && emb_channel[4] == 1'(follow_input)) begin
        channel = emb_channel[3:0];
        if (follow_channel[channel].size() > 0) begin
          number = follow_channel[channel].pop_front();
          check_set_output(channel, follow_sets[number], emb_data[31:8]);
          follow_sets.delete(number);
        end
      end
    end
  end

  // ramp channels of input 1 around a long stall, and of the four groups of an input

  bit direct_record = 0;
  logic signed [23:0] direct_before [32];
  logic signed [23:0] direct_after [32][$];
  bit compare_groups = 0;
  int compare_input = 0;
  int group_compares = 0;
  int group_faults = 0;
  logic signed [23:0] group_value [4];
  longint group_cycle [4];

  initial begin
    for (int g = 0; g < 4; g++) begin
      group_cycle[g] = -100000;
    end
  end

  always @(posedge clk) begin
    int channel;
    int group;
    int difference;
    logic signed [23:0] value;
    if (rst_n && emb_valid && emb_ready) begin
      channel = emb_channel;
      value = emb_data[31:8];
      if (channel >= 16) begin
        if (direct_record) begin
          direct_after[channel].push_back(value);
        end else begin
          direct_before[channel] = value;
        end
      end

      // Rounds issue channels in order, so a ramp channel of group 4 closes the round of groups 1 to 4.
      if (channel / 16 == compare_input && channel % 4 == 1) begin
        group = channel % 16 / 4;
        group_value[group] = value;
        group_cycle[group] = cycle;
        if (group == 3 && compare_groups && cycle - group_cycle[0] < 700) begin
          for (int g = 1; g < 4; g++) begin
            difference = int'(group_value[g]) - int'(group_value[0]) + (broken("groups") && g == 1 ? 256 : 0);
            if (difference > 32 || difference < -32) begin
              group_faults++;
              if (group_faults <= 6) begin
                error($sformatf("channel %0d (group %0d) output %0d where channel %0d (group 1) output %0d in the same round",
                                16 * compare_input + 4 * g + 1, g + 1, group_value[g], 16 * compare_input + 1,
                                group_value[0]));
              end
            end
          end
          group_compares++;
        end
      end
    end
  end

  // Compare the ramps of the four groups of an input for a number of ticks.
  task automatic compare_rounds(int input_index, int ticks, string after);
    int first_compare;
    first_compare = group_compares;
    compare_input = input_index;
    for (int g = 0; g < 4; g++) begin
      group_cycle[g] = -100000;
    end
    group_faults = 0;
    compare_groups = 1;
    wait_ticks(ticks);
    compare_groups = 0;
    if (group_compares - first_compare < (broken("counts") ? 10 * ticks : ticks - 1)) begin
      error($sformatf("only %0d rounds of input %0d compared after %0s", group_compares - first_compare, input_index,
                      after));
    end else if (group_faults == 0) begin
      $display("%0.3f ns: groups 1 to 4 of input %0d output the same sample time in %0d rounds after %0s", $realtime,
               input_index, group_compares - first_compare, after);
    end
  endtask

  // Wait until a source has sent its queued faults, and the next line, whose packets show the gap.
  task automatic sdi_drained(int input_index);
    if (input_index == 0) begin
      `AFS_TB_WITHIN(sdi0.fault_group.size() == 0 && sdi0.burst_left == 0 && sdi0.words.size() < 40, 40 * TICK_PAIR,
                     "the faults of sdi0")
    end else begin
      `AFS_TB_WITHIN(sdi1.fault_group.size() == 0 && sdi1.burst_left == 0 && sdi1.words.size() < 40, 40 * TICK_PAIR,
                     "the faults of sdi1")
    end
    wait_ticks(3);
  endtask

  task automatic wait_stopped(int input_index);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        error($sformatf("input %0d did not restart, STATUS %h", input_index, status));
        return;
      end
    end while (status[4 + input_index]);
    $display("%0.3f ns: input %0d restarted", $realtime, input_index);
  endtask

  // case: crossfade sources at a slip, and the five-frame pulse at 59.94 Hz

  task automatic run_review();
    logic [7:0] newest;
    logic [7:0] moved;
    longint at;
    logic [31:0] status;
    int jump;
    int found;
    logic signed [23:0] held;
    longint estimate [8];
    int slope;
    slope = broken("ramp") ? 2 * RAMP_SLOPE : RAMP_SLOPE;
    bring_up(0, 1, 72, 8, 2, 0);
    start_inputs(0, 300, 72);
    wait_running(2'b10);
    wait_ticks(2);
    gap_of_one();

    // 59.94 Hz output frames shrunk to 6.8 ticks, so that five hold 34
    sync.period = 11475;
    sync.lag = 3;
    sync.sequence_first = 2;
    follow_input = 0;
    start_sync();
    wait_running(2'b11);
    `AFS_TB_WITHIN(sequence_cycles.size() > 0, 6 * sync.period, "the first slip_sequence pulse")
    grid_pulse = sequence_cycles[0];
    $display("%0.3f ns: slip_sequence at output frame %0d, cycle %0d; ticks are checked against it", $realtime,
             sync.number, grid_pulse);
    tick_check = 1;
    `AFS_TB_WITHIN(int'(play.state[0]) == 2, 6 * sync.period, "playback of input 0")

    // A fade that a channel is in keeps its starting value as the held value, so input 1 must be past
    // its fade-in before the fade is lengthened.
    `AFS_TB_UNTIL(sink.count[17] > 34 && sink.count[29] > 34)
    write_control(control_word(1, 0, 1, 3));

    // Drop to the newest whole frame and repeat it at once. Its next frame is unwritten, so the old
    // stream is the held value, which is 0 while every set so far was in a fade. The case starts
    // just after a frame of input 0 begins, so that no frame ends before the repeat acts.
    sync.skip[0] = 8;
    newest = play.newest[0];
    `AFS_TB_WITHIN(play.newest[0] != newest, 2 * sync.period, "the next frame of input 0")
    wait_cycles(TICK_PAIR);
    at = play.next_tick(cycle + 200) + 400;
    newest = play.newest[0];
    moved = newest - 8'd1;
    $display("%0.3f ns: input 0 drops to frame %0d, the newest whole one, and repeats it (fade 256)", $realtime,
             moved);
    sync.send_extra(0, DROP, moved, at);
    sync.send_extra(0, REPEAT, moved, at + 1);
    fade_check = 2;
    fade_new = moved;
    fade_from = at + 2;
    fade_limit = 6;
    fade_checked = 0;
    `AFS_TB_UNTIL(cycle > at + 2)
    if (play.newest[0] != newest || play.in_window(0, moved + 8'd1) || broken("setup")) begin
      error($sformatf("frame %0d was written before the repeat acted, so the held case was not set up", moved + 8'd1));
    end
    wait_ticks(7);
    if (fade_checked < 16 * (broken("counts") ? 50 : 5)) begin
      error($sformatf("only %0d outputs checked in the crossfade from the held value", fade_checked));
    end else begin
      $display("%0.3f ns: %0d outputs of the crossfade from the held value checked", $realtime, fade_checked);
    end

    // frame moved has played; once moved+2 is written, a drop to it reads moved+1 as the old stream
    `AFS_TB_WITHIN(play.in_window(0, moved + 8'd2), 4 * sync.period, "two more frames written")
    at = play.next_tick(cycle + 200) + 400;
    $display("%0.3f ns: input 0 drops to frame %0d; frame %0d is the old stream", $realtime, moved + 8'd2,
             moved + 8'd1);
    sync.send_extra(0, DROP, moved + 8'd2, at);
    fade_check = 1;
    fade_new = moved + 8'd2;
    fade_old = moved + 8'd1;
    if (!play.length_of(0, fade_old, fade_old_length)) begin
      error($sformatf("frame %0d, the old stream of the drop, is not in the window", fade_old));
    end
    fade_from = at + 1;
    fade_limit = 8;
    fade_checked = 0;
    wait_ticks(9);
    fade_check = 0;
    if (fade_checked < 16 * (broken("counts") ? 70 : 7)) begin
      error($sformatf("only %0d outputs checked in the crossfade from frame %0d", fade_checked, moved + 8'd1));
    end else begin
      $display("%0.3f ns: %0d outputs of the crossfade from frame %0d, fade step 0 on, checked", $realtime, fade_checked,
               moved + 8'd1);
    end

    // the groups of input 1 once the delay lines have moved past the stand-in packet
    `AFS_TB_UNTIL(cycle >= gap_sent + 54 * TICK_PAIR / 2)
    compare_rounds(1, 4, "a gap of one");

    // direct input 1: a stall past the credit limit resynchronises its channels, faded from the held sample
    regs.write(REG_STALLS, 32'd0);
    tick_check = 0;
    play.stall_limit = 24 * TICK_PAIR;
    $display("%0.3f ns: emb_ready low for 19 ticks", $realtime);
    sink.hold = 1;
    wait_cycles(40);
    direct_record = 1;
    wait_ticks(19);
    sink.hold = 0;
    wait_ticks(10);
    expect_counter(REG_STALLS, 16, "STALLS after a stall past the limit on input 1");
    for (int c = 17; c < 32; c += 4) begin
      found = -1;
      for (int j = 0; j < direct_after[c].size() && j < (broken("no_crossfade") ? 0 : 5) && found < 0; j++) begin
        held = j == 0 ? direct_before[c] : direct_after[c][j - 1];
        if (int'(direct_after[c][j]) - int'(held) < 128) begin
          found = j;
        end
      end
      if (found < 0 || direct_after[c].size() < found + 8) begin
        error($sformatf("channel %0d: no crossfade start among its first outputs after the stall", c));
        continue;
      end
      held = found == 0 ? direct_before[c] : direct_after[c][found - 1];
      jump = int'(direct_after[c][found]) - int'(held);
      if (broken("direct_held")) begin
        jump -= 64;
      end

      // From the held sample, the first faded output moves by 1/256 of the jump, about 16 ticks of ramp.
      if (jump < 8 || jump > 40) begin
        error($sformatf("channel %0d: first faded output %0d moves %0d from the held %0d, not 1/256 of a resync",
                        c, direct_after[c][found], jump, held));
        continue;
      end
      for (int k = 0; k < 8; k++) begin
        estimate[k] = longint'(held) + (longint'(direct_after[c][found + k]) - longint'(held)) * 256 / (k + 1);
      end
      if (estimate[7] - estimate[0] < 7 * slope - 600 || estimate[7] - estimate[0] > 7 * slope + 600) begin
        error($sformatf("channel %0d: the new stream under the fade rises %0d over 7 samples, a ramp gives %0d", c,
                        estimate[7] - estimate[0], 7 * slope));
      end
      $display("%0.3f ns: channel %0d fades from held %0d, jump %0d, new stream from %0d", $realtime, c, held,
               estimate[0] - held, estimate[0]);
    end
    direct_record = 0;
    play.stall_limit = 2 * TICK_PAIR;

    // later pulses on the five-frame grid keep the timer quiet, a misplaced one is counted
    tick_check = 1;
    `AFS_TB_WITHIN(sequence_cycles.size() >= 2, 8 * sync.period, "the second slip_sequence pulse")
    wait_cycles(100);
    regs.expect_value(REG_STATUS, 32'h0, 32'h4, "STATUS timing_error after pulses five frames apart");
    expect_counter(REG_TIMING, 0, "TIMING after pulses five frames apart");
    at = cycle + sync.period / 2;
    at += (1000 - (at - grid_pulse) % TICK_PAIR + TICK_PAIR) % TICK_PAIR;
    sync.sequence_extra_at = at;
    `AFS_TB_UNTIL(cycle > sync.sequence_extra_at + 10)
    $display("%0.3f ns: misplaced slip_sequence pulse in cycle %0d", $realtime, sync.sequence_extra_at);
    regs.expect_value(REG_STATUS, broken("timing") ? 32'h0 : 32'h4, 32'h4, "STATUS timing_error after a misplaced pulse");
    expect_counter(REG_TIMING, 1, "TIMING after a misplaced pulse");
    wait_ticks(1);
    if (ticks_checked < (broken("counts") ? 400 : 4) || ticks_off > 0) begin
      error($sformatf("%0d of %0d ticks off the grid of the aligning pulse", ticks_off, ticks_checked));
    end else begin
      $display("%0.3f ns: %0d ticks on the grid of the pulse at cycle %0d", $realtime, ticks_checked, grid_pulse);
    end
  endtask

  // case: stored frames of N or N+1 samples against output frames of N+1 or N ticks

  // Place a set against the events of input 0. Outside a drop or repeat, each set must read the
  // sample after the one before it, and the first set after an advance must lie within two
  // samples of the start of the frame that the advance names.
  function automatic void frames_set(logic [7:0] frame, int index);
    bit after_event;
    bit follows;
    int length;
    int offset;
    after_event = event_due && last_tick_at >= event_at + 2;
    length = stored_count.exists(position_frame) ? stored_count[position_frame] : -1;
    follows = (frame == position_frame && index == position_index + 1) ||
              (frame == position_frame + 8'd1 && index == 0 && position_index + 1 == length);
    if (broken("continuity") && after_event) begin
      follows = 0;
    end
    if (position_seen && !follows &&
        !(after_event && event_kind_due != ADVANCE && frame == event_frame_due && index == 0)) begin
      breaks++;
      if (breaks <= 4) begin
        error($sformatf("input 0 read frame %0d index %0d after frame %0d index %0d (%0d samples)%0s", frame, index,
                        position_frame, position_index, length,
                        after_event ? $sformatf(" at the %0s to frame %0d", event_kind_due == ADVANCE ? "advance" :
                                                event_kind_due == DROP ? "drop" : "repeat", event_frame_due) : ""));
      end
    end
    if (after_event) begin
      event_due = 0;
      if (event_kind_due == ADVANCE) begin
        if (frame == event_frame_due) begin
          offset = index;
        end else if (frame == event_frame_due - 8'd1) begin
          offset = index - (stored_count.exists(frame) ? stored_count[frame] : 0);
        end else if (frame == event_frame_due + 8'd1) begin
          offset = index + (stored_count.exists(event_frame_due) ? stored_count[event_frame_due] : 0);
        end else begin
          offset = 1000;
        end
        if (broken("drift")) begin
          offset += 5;
        end
        if (offset > 2 || offset < -2) begin
          offsets_off++;
          if (offsets_off <= 4) begin
            error($sformatf("input 0 read frame %0d index %0d at the advance to frame %0d, %0d samples from its start",
                            frame, index, event_frame_due, offset));
          end
        end
        offset_most = offset > offset_most ? offset : -offset > offset_most ? -offset : offset_most;
        if (follows) begin
          plays_on++;
          if (frame == event_frame_due) begin
            plays_on_ahead++;
          end else begin
            plays_on_behind++;
          end
        end
        $display("%0.3f ns: input 0 reads frame %0d index %0d after the advance to frame %0d%0s", $realtime, frame,
                 index, event_frame_due, follows ? ", played on" : "");
      end
    end
    position_seen = 1;
    position_frame = frame;
    position_index = index;
  endfunction

  task automatic run_frames();
    int events;
    int length;
    logic [7:0] repeated;
    frame_samples = FRAMES_BASE;
    bring_up(0, 0, 72, 8, 4, 0);
    regs.write(REG_FRAMES, 32'(FRAMES_BASE) | 32'h0F << 16);
    sdi0.single = 1;
    sdi1.single = 1;
    start_inputs(0, 0, 72);
    sdi0.frame_timer(FRAMES_PERIOD);
    sdi1.frame_timer(FRAMES_PERIOD);
    sync.period = FRAMES_PERIOD;
    sync.lag = 1;
    follow_input = 1;
    play.arm(0);
    play.arm(1);

    // Start the events a quarter of a frame after the second written frame of each input begins, so
    // that the frame after the one shown has ended well before the next event.
    for (int i = 0; i < 2; i++) begin
      `AFS_TB_WITHIN(written_span[i] > sync.lag, 4 * sync.period, $sformatf("two frames written by input %0d", i))
    end
    wait_cycles(sync.period / 4);
    sync.start(100);
    wait_running(2'b11);
    `AFS_TB_WITHIN(int'(play.state[0]) == 2 && int'(play.state[1]) == 2, 2 * sync.period, "playback of both inputs")
    $display("%0.3f ns: playback started, every read of input 0 checked against the words written", $realtime);
    unwritten_check = 1;
    position_check = 1;

    // Lengthen the fade between the end of both fade-ins and the next event. Input 1 then repeats
    // its frame with a fade longer than the frame, so that its new stream runs on into the next
    // frame while the old stream goes on at the fade step. Its event after that is left out.
    `AFS_TB_WITHIN(!play.fading[0] && !play.fading[1], sync.period, "the end of both fade-ins")
    write_control(control_word(1, 0, 0, 1));
    repeated = sync.shown[1];
    sync.plan(sync.number, 1, REPEAT);
    events = sync.sent_frame[1].size();
    `AFS_TB_WITHIN(sync.sent_frame[1].size() > events, sync.period, "the repeat of input 1")
    sync.pause[1] = 1;
    @(negedge clk);
    if (!play.length_of(1, repeated, length) || length < 33) begin
      error($sformatf("input 1 repeats frame %0d, whose length %0d is unknown or not above a fade of 32", repeated,
                      length));
    end
    fade_check = 1;
    fade_new = repeated;
    fade_old = repeated + 8'd1;
    if (!play.length_of(1, fade_old, fade_old_length)) begin
      error($sformatf("frame %0d, the old stream of the repeat, is not in the window", fade_old));
    end
    fade_from = play.is_tick(input1_event_at + 1) ? input1_event_at + 200 : input1_event_at + 1;
    fade_shift = 6;
    fade_limit = length + 2;
    fade_checked = 0;

    // input 0 advances once more meanwhile
    wait_ticks(length + 4);
    fade_check = 0;
    position_check = 0;
    unwritten_check = 0;
    if (fade_checked < 16 * (broken("counts") ? 1000 : length + 2)) begin
      error($sformatf("only %0d outputs checked in the crossfade from frame %0d", fade_checked, repeated + 8'd1));
    end else begin
      $display("%0.3f ns: %0d outputs of input 1 repeating frame %0d of %0d samples checked past its end", $realtime,
               fade_checked, repeated, length);
    end

    if (broken("unwritten")) begin
      unwritten_reads++;
    end
    if (reads_checked < (broken("counts") ? 100000 : 1) || unwritten_reads > 0) begin
      error($sformatf("%0d of %0d reads of input 0 named an index that the write side never wrote for that frame",
                      unwritten_reads, reads_checked));
    end else begin
      $display("%0.3f ns: %0d reads of input 0, every one of a written word", $realtime, reads_checked);
    end
    if (plays_on < (broken("counts") ? 100 : 2) || breaks > 0 || offsets_off > 0) begin
      error($sformatf("%0d advances of input 0 played on, %0d breaks in its stream, %0d advances more than 2 samples off",
                      plays_on, breaks, offsets_off));
    end else begin
      $display("%0.3f ns: %0d advances of input 0 played on (%0d from the frame before, %0d in the named frame), at most %0d samples from the frame start",
               $realtime, plays_on, plays_on_behind, plays_on_ahead, offset_most);
    end
    expect_playback_counters(0);
    runaway_frame_loop();
  endtask

  // case: a frame loop far off its count drives the fill error and integral to their limits

  // With KF 0 and a nominal count of 2047, every frame start of 200 cycles raises the increment by
  // 2^23, so credit ticks soon come every few cycles and the tracked position runs far ahead of
  // the written samples. The step must then stay at its lower clamp while the integral saturates.
  task automatic runaway_frame_loop();
    logic [31:0] value;
    int reads;
    sync.running = 0;
    play.armed[0] = 0;
    play.armed[1] = 0;
    $display("%0.3f ns: frame starts every 200 cycles against a nominal 2047 samples, KF 0", $realtime);
    regs.write(REG_RATE, rate_word(72, 8, 20, 0));
    regs.write(REG_FRAMES, 32'd2047);
    sdi0.frame_timer(200);
    sdi1.frame_timer(200);
    wait_cycles(12000);
    reads = 0;
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 2; i++) begin
        read_reg(REG_STEP + 12'(i), value);
        if (value != 32'h001F_8000 || (broken("clamp") && k == 0)) begin
          error($sformatf("STEP%0d reads %h with the fill far below its target, the lower clamp is 001F8000", i,
                          value));
        end
        reads++;
      end
      wait_cycles(500);
    end
    $display("%0.3f ns: STEP0 and STEP1 held at the lower clamp in %0d reads", $realtime, reads);
  endtask

  // case: register accesses across each reset alone

  int acks_seen = 0;
  int acks_in_core_reset = 0;
  bit count_acks = 0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (count_acks && reg_ack && !ack_before) begin
      acks_seen++;
      acks_in_core_reset += rst_n ? 0 : 1;
    end
    ack_before = reg_ack;
  end

  // An acknowledge that rises while rst_n is low stands, and the reset then clears what the write
  // left in MUTE. Any other acknowledge comes from the write taken again after the resets.
  task automatic write_across_reset(bit core, int after, logic [31:0] value, string when);
    bit acked;
    logic [31:0] rdata;
    logic [31:0] expected;
    acks_seen = 0;
    acks_in_core_reset = 0;
    count_acks = 1;
    fork
      begin
        regs.through_reset = 1;
        regs.access(1'b1, REG_MUTE, value, 600, acked, rdata);
        regs.through_reset = 0;
      end
      begin
        @(posedge reg_req);
        repeat (after) @(posedge reg_clk);
        @(negedge reg_clk);
        if (core) begin
          rst_n = 1'b0;
          wait_cycles(20);
          rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b0;
          repeat (6) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      end
    join
    repeat (8) @(negedge reg_clk);
    count_acks = 0;
    if (core) begin
      control = CONTROL_RESET;
    end
    if (!acked || acks_seen != (broken("acks") ? 2 : 1)) begin
      error($sformatf("write held across %0s %0s: %0s, %0d acknowledges", core ? "rst_n" : "reg_rst_n", when,
                      acked ? "acknowledged" : "never acknowledged", acks_seen));
    end else if (acks_in_core_reset > 0) begin
      $display("%0.3f ns: write held across rst_n %0s acknowledged once, before the register side saw the reset",
               $realtime, when);
    end else begin
      $display("%0.3f ns: write held across %0s %0s acknowledged once", $realtime, core ? "rst_n" : "reg_rst_n", when);
    end
    expected = acks_in_core_reset > 0 ? 32'd0 : value;
    expect_reg(REG_MUTE, broken("register") ? ~expected : expected,
               $sformatf("MUTE after a write across %0s %0s", core ? "rst_n" : "reg_rst_n", when));
  endtask

  task automatic access_after_reset(bit core, logic [31:0] value);
    bit acked;
    logic [31:0] rdata;
    @(negedge reg_clk);
    if (core) begin
      rst_n = 1'b0;
      wait_cycles(20);
      rst_n = 1'b1;
      control = CONTROL_RESET;
    end else begin
      reg_rst_n = 1'b0;
      repeat (6) @(negedge reg_clk);
      reg_rst_n = 1'b1;
    end
    regs.access(1'b1, REG_MUTE, value, 600, acked, rdata);
    if (!acked) begin
      error($sformatf("no acknowledge for a write in the first cycle after %0s", core ? "rst_n" : "reg_rst_n"));
    end
    expect_reg(REG_MUTE, broken("first_cycle") ? ~value : value,
               $sformatf("MUTE written in the first cycle after %0s", core ? "rst_n" : "reg_rst_n"));
    $display("%0.3f ns: write in the first cycle after %0s performed", $realtime, core ? "rst_n" : "reg_rst_n");
  endtask

  // Hold an access through a reg_rst_n pulse that starts 20 ns after the core's access edge, while
  // the acknowledge is still in its synchronizer. The request keeps its number, so the core only
  // acknowledges it again.
  bit late_reset_slip = 0;
  int late_reset_slips = 0;

  task automatic access_across_late_port_reset(bit write, logic [11:0] address, logic [31:0] wdata,
                                               output logic [31:0] rdata);
    bit acked;
    bit ack_early;
    int slips_before;
    acks_seen = 0;
    count_acks = 1;
    ack_early = 0;
    fork
      begin
        regs.through_reset = 1;
        regs.access(write, address, wdata, 600, acked, rdata);
        regs.through_reset = 0;
      end
      begin
        @(posedge reg_req);
        `AFS_TB_UNTIL(model.access_done)
        slips_before = play.slips[0] + play.slips[1];
        if (late_reset_slip) begin
          sync.send_extra(1, REPEAT, play.named_last[1], cycle + 3);
        end
        @(posedge clk);
        #20;
        ack_early = reg_ack || acks_seen != 0;
        reg_rst_n = 1'b0;
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge reg_clk);
    count_acks = 0;
    late_reset_slips = play.slips[0] + play.slips[1] - slips_before;
    if (ack_early || broken("late_setup")) begin
      error($sformatf("%s of %h acknowledged before the reg_rst_n pulse", write ? "write" : "read", address));
    end
    if (!acked || acks_seen != 1) begin
      error($sformatf("%s of %h held across reg_rst_n after the access edge: %0s, %0d acknowledges",
                      write ? "write" : "read", address, acked ? "acknowledged" : "never acknowledged", acks_seen));
    end
  endtask

  // A COEF_DATA write at entry 0x064 is performed once, so COEF_ADDR moves on by one.
  task automatic coefficient_write_across_port_reset();
    logic [31:0] rdata;
    regs.write(REG_COEF_ADDR, 32'h064);
    access_across_late_port_reset(1'b1, REG_COEF_DATA, coefficients[12'h064], rdata);
    regs.expect_value(REG_COEF_ADDR, broken("coef_once") ? 32'h066 : 32'h065, 32'h3FF,
                      "COEF_ADDR after a load held across reg_rst_n");
    $display("%0.3f ns: coefficient write at entry 064 held across reg_rst_n after its access edge performed once",
             $realtime);
    regs.write(REG_COEF_ADDR, 32'd0);
  endtask

  // A read returns the count before its access edge. A write clears SLIPS once, so a slip counted
  // between the access edge and the pulse's end is still counted.
  task automatic counter_access_across_port_reset();
    logic [31:0] rdata;
    int count;
    count = sdi0.uncorrectable;
    access_across_late_port_reset(1'b0, REG_UNCORRECTABLE, 32'd0, rdata);
    if (count == 0 || rdata[15:0] != 16'(broken("read_once") ? 0 : count)) begin
      error($sformatf("UNCORRECTABLE0 read across reg_rst_n returned %0d, expected %0d", rdata[15:0], count));
    end else begin
      $display("%0.3f ns: read of UNCORRECTABLE0 held across reg_rst_n after its access edge returned %0d", $realtime,
               count);
    end
    `AFS_TB_WITHIN(int'(play.state[1]) == 2, 12 * sync.period, "playback of input 1")
    late_reset_slip = 1;
    access_across_late_port_reset(1'b1, REG_SLIPS, 32'd0, rdata);
    late_reset_slip = 0;
    if (late_reset_slips == 0) begin
      error("no slip counted between the access edge of the SLIPS write and the end of its retry");
    end
    expect_counter(REG_SLIPS, broken("write_once") ? 0 : late_reset_slips,
                   "SLIPS after a write held across reg_rst_n, counting the slips after its access edge");
  endtask

  task automatic register_resets();
    int latency;
    coefficient_write_across_port_reset();
    regs.write(REG_MUTE, 32'h0000_0011);
    latency = regs.last_latency;
    write_across_reset(1, 0, 32'h0000_A5A5, "before the request reached the core");
    write_across_reset(1, latency - 2, 32'h0000_5A5A, "after the request reached the core");
    write_across_reset(0, 0, 32'h0001_2345, "before the request reached the core");
    write_across_reset(0, latency - 2, 32'h0005_4321, "after the request reached the core");
    access_after_reset(1, 32'h00C0_FFEE);
    access_after_reset(0, 32'h0000_BEEF);
    regs.write(REG_MUTE, 32'd0);
  endtask

  // case: lost packets and dropped samples keep the groups of an input together

  longint gap_sent = 0;

  // A gap of one: the next packet stands in, which shows once the delay lines have moved past it.
  task automatic gap_of_one();
    $display("%0.3f ns: one group-2 packet of input 1 uncorrectable", $realtime);
    expect_counter(REG_MISSING + 1, 0, "MISSING1 before the fault");
    sdi1.inject(2, FAULT_DOUBLE);
    sdi_drained(1);
    gap_sent = cycle;
    expect_counter(REG_UNCORRECTABLE + 1, 1, "UNCORRECTABLE1");
    expect_counter(REG_MISSING + 1, broken("missing") ? 2 : 1, "MISSING1 after a gap of one");
  endtask

  task automatic gap_of_two();
    $display("%0.3f ns: two group-2 packets of input 0 uncorrectable", $realtime);
    regs.write(REG_MISSING, 32'd0);
    sdi0.inject(2, FAULT_DOUBLE);
    sdi0.inject(2, FAULT_DOUBLE);
    sdi_drained(0);
    expect_counter(REG_MISSING, 1, "MISSING0 after a gap of two");
    wait_stopped(0);
    sdi0.burst_left = 72;
    wait_running(2'b01);
    compare_rounds(0, 3, "a gap of two");
  endtask

  // Overwrite protection restarts the input on the first dropped sample.
  task automatic dropped_sample();
    $display("%0.3f ns: burst of 70 samples into the running delay lines of input 0", $realtime);
    regs.write(REG_DROPPED, 32'd0);
    sdi0.burst_left = 70;
    sdi_drained(0);
    expect_counter_range(REG_DROPPED, 1, 2, "DROPPED0 after a burst");
    wait_stopped(0);
    sdi0.burst_left = 60;
    wait_running(2'b01);
    compare_rounds(0, 3, "a dropped sample");
  endtask

  // case: a core reset with reads 0 to 3 outstanding, answered after it

  bit cut_armed = 0;
  bit cut_now = 0;

  always @(posedge clk) begin
    if (cut_armed && fs_rq_valid && fs_rq_ready && fs_rq_tag == 4'd3) begin
      cut_now = 1;
      cut_armed = 0;
    end
  end

  task automatic stale_reads();
    int stale;
    `AFS_TB_WITHIN(int'(play.state[1]) == 2, 12 * sync.period, "playback of input 1")
    wait_ticks(2);
    `AFS_TB_UNTIL(store.pending_count() == 0 && cycle - last_request[1] > 200)
    store.delay_min = 3000;
    store.delay_max = 3500;
    cut_now = 0;
    cut_armed = 1;
    `AFS_TB_WITHIN(cut_now, 2 * TICK_PAIR, "the read with tag 3")
    stale = store.pending_count();
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n low with %0d reads outstanding, tags %p", $realtime, stale, store.pending_tag);
    if (stale != (broken("counts") ? 5 : 4)) begin
      error($sformatf("%0d reads outstanding at the reset, tags 0 to 3 were wanted", stale));
    end
    sync.running = 0;
    control = CONTROL_RESET;
    wait_cycles(20);
    rst_n = 1'b1;
    store.delay_min = 2;
    store.delay_max = 24;

    // the table stays in the SRAMs, and only the word below tap 0 is a register
    regs.write(REG_COEF_ADDR, 32'd0);
    regs.write(REG_COEF_DATA, coefficients[0]);
    regs.write(REG_RATE, rate_word(72, 8, 20, 2));
    regs.write(REG_FRAMES, 32'(frame_samples));

    // Change the mode of input 0 with enable low, where it takes effect at once and without a fade.
    write_control(control_word(0, 1, 0, 0));
    write_control(control_word(1, 1, 0, 0));
    `AFS_TB_WITHIN(store.stale_delivered == stale, DRAIN_CYCLES + 200, "the answers to the reads cut by the reset")
    $display("%0.3f ns: %0d stale answers returned, the last %0d cycles after the reset", $realtime, stale,
             store.last_stale_at - store.reset_end);
    `AFS_TB_UNTIL(cycle >= store.reset_end + DRAIN_CYCLES + 8)
    expect_counter(REG_DISCARDED, broken("discarded") ? stale + 1 : stale, "DISCARDED after the drain time");

    // new reads reuse tags 0 to 3, and the fade-in must use their own answers
    fade_check = 3;
    fade_any_frame = 1;
    fade_from = cycle;
    fade_shift = 5;
    fade_limit = 4;
    fade_checked = 0;
    sdi0.burst_left = 72;
    sdi1.burst_left = 72;
    wait_running(2'b11);
    start_sync();
    `AFS_TB_WITHIN(fade_checked >= 64, 12 * sync.period, "the first four sets of input 1 after the reset")
    fade_check = 0;
    fade_any_frame = 0;
    $display("%0.3f ns: %0d outputs of the first sets after the reset match their own answers", $realtime,
             fade_checked);
    expect_counter(REG_DISCARDED, stale, "DISCARDED after the new reads");
  endtask

  task automatic run_review_reset();
    $display("%0.3f ns: register writes across each reset alone", $realtime);
    register_resets();
    bring_up(1, 0, 72, 8, 2, 0);
    start_inputs(0, 200, 72);
    sync.lag = 2;
    follow_input = 1;
    start_sync();
    wait_running(2'b11);
    wait_ticks(2);
    gap_of_two();
    counter_access_across_port_reset();
    stale_reads();
    dropped_sample();
    scan_mode_access();
  endtask

  // case: scan_mode puts the register port on clk

  // The model has no scan mode, so the comparison stops here for the rest of the run. The mode
  // is changed while both clocks are low, so that the clock multiplexer gives no extra edge.
  task automatic scan_mode_access();
    bit acked;
    logic [31:0] rdata;
    comparing = 0;
    @(negedge reg_clk);
    `AFS_TB_UNTIL(!clk && !reg_clk)
    scan_mode = 1'b1;
    $display("%0.3f ns: scan_mode high, register port on clk", $realtime);
    repeat (4) @(negedge reg_clk);
    regs.access(1'b0, REG_ID, 32'd0, 200, acked, rdata);
    if (!acked || rdata != ID_VALUE || broken("scan")) begin
      error($sformatf("read of ID with scan_mode high: acked %b, data %h", acked, rdata));
    end
    regs.access(1'b1, REG_MUTE, 32'h0000_3C3C, 200, acked, rdata);
    regs.access(1'b0, REG_MUTE, 32'd0, 200, acked, rdata);
    if (!acked || rdata != 32'h0000_3C3C) begin
      error($sformatf("MUTE written and read with scan_mode high: acked %b, data %h", acked, rdata));
    end else begin
      $display("%0.3f ns: register port served on clk with scan_mode high", $realtime);
    end
    @(negedge reg_clk);
    `AFS_TB_UNTIL(!clk && !reg_clk)
    scan_mode = 1'b0;
  endtask
