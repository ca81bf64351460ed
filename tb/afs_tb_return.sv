// Group return case of the testbench

  // Frames of eight samples against output frames of eight ticks, the four groups a quarter sample
  // period apart, on both inputs. Groups 3 and 4 come back in the middle of a frame, at the fifth
  // sample, after a lead-in of at least 250,000 cycles: in the absent case they were never sent,
  // in the stopped case they stopped the same way and return 100 sample periods later.
  localparam int RETURN_FRAME = 8;
  localparam int RETURN_SPREAD = 422;
  localparam int RETURN_PREFILL = 96;
  localparam int RETURN_AT_SAMPLE = 4;
  localparam longint RETURN_EARLIEST = 250000;
  localparam longint RETURN_LATEST = 350000;
  localparam longint RETURN_GAP = 168750;
  localparam int RETURN_CHECKED_FRAMES = 4;

  // A returning channel issues once its delay line holds only samples written since its return,
  // at most 127 of them, one a sample period. A stored channel then writes the frame in progress
  // in part, so its frames are whole from the next frame start, at most 8 periods on. A direct
  // channel fades in over 64 samples. Both bounds keep two periods spare.
  localparam int RETURN_HELD = 128;
  localparam int RETURN_WRITE_PERIODS = RETURN_HELD + RETURN_FRAME + 2;
  localparam int RETURN_OUTPUT_PERIODS = RETURN_HELD + 64 + 2;

  // Ramp channels of groups 2 to 4 of input 1 against channel 17's output of the same round
  bit return_align [32];
  logic signed [23:0] return_ramp [32];
  int return_aligned = 0;
  int return_misaligned = 0;

  // outputs and nonzero outputs of input 1's channels since the output bound
  bit return_counting = 0;
  int return_outputs [32];
  int return_nonzero [32];

  always @(posedge clk) begin
    int channel;
    int difference;
    if (emb_valid && emb_ready && emb_channel[4]) begin
      channel = int'(emb_channel);
      if (channel == 17) begin
        return_ramp[17] = $signed(emb_data[31:8]);
      end
      if (return_align[channel]) begin
        difference = int'($signed(emb_data[31:8])) - int'(return_ramp[17]);
        return_aligned++;
        if (difference > 64 || difference < -64) begin
          return_misaligned++;
          frames_error(return_misaligned, $sformatf("channel %0d output %0d is %0.2f samples from channel 17's %0d",
                                                    channel, $signed(emb_data[31:8]), real'(difference) / 256.0,
                                                    return_ramp[17]));
        end
      end
      if (return_counting) begin
        return_outputs[channel]++;
        return_nonzero[channel] += emb_data[31:8] != 24'd0 ? 1 : 0;
      end
    end
  end

  // Check the constant and ramp channels of a range at the output from here on.
  function automatic void return_watch(int low, int high);
    for (int c = low; c <= high; c++) begin
      sink.check_dc[c] = is_constant(c);
      sink.expect_dc[c] = int'(sample_value(c, 0));
      sink.check_ramp[c] = is_ramp(c);
      sink.expect_slope[c] = RAMP_SLOPE;
      sink.have_last[c] = 0;
    end
  endfunction

  function automatic void return_groups(logic [3:0] groups);
    step_groups[0] = groups;
    step_groups[1] = groups;
  endfunction

  // Wait until the next sample that source 0 plans is a given sample of its frame.
  task automatic return_at_sample(int sample);
    `AFS_TB_UNTIL(step_next_sample[0] % RETURN_FRAME == sample)
  endtask

  // case: groups 3 and 4 of both inputs start or come back while the inputs run
  task automatic run_group_return();
    string name;
    bit absent;
    longint stopped_at;
    longint returned_at;
    longint write_bound;
    longint output_bound;
    longint counted_from;
    logic [7:0] first;
    logic [7:0] whole;
    int compared;
    int returned;
    int periods;
    int quiet;
    int long_frames;

    if (!$value$plusargs("return_case=%s", name) || (name != "absent" && name != "stopped")) begin
      fail("group_return needs +return_case=absent or +return_case=stopped");
    end
    absent = name == "absent";
    watchdog_limit = 16ms;
    frames_bring_up(RETURN_FRAME);
    step_clear();
    frames_clear();
    frames_watch = 1;
    frames_part_plays = 0;
    for (int i = 0; i < 2; i++) begin
      step_frame[i] = RETURN_FRAME;
      step_spread[i] = RETURN_SPREAD;
    end
    return_groups(absent ? 4'b0011 : 4'b1111);
    play.arm(0);
    step_start_source(0, RETURN_PREFILL);
    step_start_source(1, RETURN_PREFILL);
    wait_running(2'b11);
    frames_start_events();
    first = frames_tags[0];

    // channels of groups 1 and 2 checked at the output once input 1's fade-in is over
    while (cycle < RETURN_EARLIEST) begin
      frames_wait(4);
    end
    return_watch(0, 7);
    return_watch(16, 23);
    return_align[21] = 1;

    // stop groups 3 and 4 in the middle of a frame, and send them again 100 periods later
    if (!absent) begin
      return_at_sample(RETURN_AT_SAMPLE);
      return_groups(4'b0011);
      stopped_at = cycle;
      $display("%0.3f ns: cycle %0d: sources 0 and 1 send groups 1 and 2 alone from sample %0d", $realtime, stopped_at,
               step_next_sample[0]);
      if (stopped_at > RETURN_LATEST) begin
        error($sformatf("groups 3 and 4 stopped in cycle %0d, after cycle %0d", stopped_at, RETURN_LATEST));
      end
      while (cycle < stopped_at + RETURN_GAP) begin
        frames_wait(1);
      end
    end

    // groups 3 and 4 from the fifth sample of a frame, each block number going on from the last
    return_at_sample(RETURN_AT_SAMPLE);
    return_groups(4'b1111);
    returned_at = cycle;
    $display("%0.3f ns: cycle %0d: sources 0 and 1 send groups 3 and 4 again from sample %0d, block numbers from %0d and %0d",
             $realtime, returned_at, step_next_sample[0], step_dbn[0][2], step_dbn[0][3]);
    if (absent && returned_at > RETURN_LATEST) begin
      error($sformatf("groups 3 and 4 first sent in cycle %0d, after cycle %0d", returned_at, RETURN_LATEST));
    end
    if (!absent && (returned_at - stopped_at < 20000 || returned_at - stopped_at > 200000)) begin
      error($sformatf("groups 3 and 4 sent again %0d cycles after they stopped, outside 20,000 to 200,000",
                      returned_at - stopped_at));
    end

    // first frame whole on the returning channels of input 0
    write_bound = returned_at + longint'(RETURN_WRITE_PERIODS) * TICK_PAIR / 2;
    output_bound = returned_at + longint'(RETURN_OUTPUT_PERIODS) * TICK_PAIR / 2;
    $display("%0.3f ns: returning channels judged on frames begun after cycle %0d and at the output after cycle %0d",
             $realtime, write_bound, output_bound);
    while (cycle < write_bound) begin
      frames_wait(1);
    end
    `AFS_TB_WITHIN(frames_boundary >= write_bound, 2 * sync.period, "a frame begun after the write bound")
    whole = frames_boundary_tag;
    frames_due_on = 1;
    frames_due_from = whole;
    frames_due_low = 8;
    $display("%0.3f ns: channels 8 to 15 must write frame %0d and the ones after it whole and play them", $realtime,
             whole);

    // direct channels from the output bound on
    `AFS_TB_UNTIL(cycle >= output_bound)
    return_watch(24, 31);
    for (int c = 25; c < 32; c += 4) begin
      return_align[c] = 1;
    end
    for (int c = 0; c < 32; c++) begin
      return_outputs[c] = 0;
      return_nonzero[c] = 0;
    end
    return_counting = 1;
    counted_from = cycle;
    $display("%0.3f ns: channels 24 to 31 checked at the output from here on", $realtime);

    // stored channels once playback has passed the first whole frame
    step_play_past(0, whole);
    wait_ticks(1);
    return_watch(8, 15);
    $display("%0.3f ns: channels 8 to 15 checked at the output from here on", $realtime);
    frames_wait(RETURN_CHECKED_FRAMES);
    return_counting = 0;
    frames_watch = 0;
    sink.clear_checks();
    for (int c = 0; c < 32; c++) begin
      return_align[c] = 0;
    end

    // frames of input 0: channels 0 to 7 throughout, channels 8 to 15 from the first whole frame
    compared = frames_compare(first, 1, 7, "channels 1 to 7");
    returned = frames_compare(whole, 8, 15, "returning channels");
    frames_compare_ramps(first);
    long_frames = frames_longer(first, RETURN_FRAME + 1);
    $display("%0.3f ns: frames of input 0 with their words of channel 0:%0s", $realtime, frames_lengths(first));
    if (returned < RETURN_CHECKED_FRAMES) begin
      error($sformatf("only %0d frames ended from frame %0d on, %0d wanted", returned, whole, RETURN_CHECKED_FRAMES));
    end
    if (frames_due_read + frames_due_missed < 8 * RETURN_FRAME * (RETURN_CHECKED_FRAMES - 1)) begin
      error($sformatf("only %0d outputs of channels 8 to 15 judged from frame %0d on", frames_due_read + frames_due_missed,
                      whole));
    end

    // outputs of input 1's returning channels
    periods = int'((cycle - counted_from) * 2 / TICK_PAIR);
    quiet = 0;
    for (int c = 24; c < 32; c++) begin
      if (return_outputs[c] < periods - 2 || return_nonzero[c] == 0) begin
        quiet++;
        frames_error(quiet, $sformatf("channel %0d gave %0d outputs, %0d of them nonzero, over %0d genlocked ticks", c,
                                      return_outputs[c], return_nonzero[c], periods));
      end
    end
    $display("%0.3f ns: channels 24 to 31 gave%0s outputs over %0d ticks", $realtime, return_output_counts(), periods);
    if (sink.dc_checked == 0 || sink.ramp_checked == 0 || return_aligned == 0) begin
      error($sformatf("no output checked: %0d constant, %0d ramp, %0d against channel 17", sink.dc_checked,
                      sink.ramp_checked, return_aligned));
    end

    // both inputs ran on with groups 1 and 2
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS, both inputs live and running");
    expect_counter(REG_MISSING, 0, "MISSING0");
    expect_counter(REG_MISSING + 1, 0, "MISSING1");
    expect_counter(REG_DROPPED, 0, "DROPPED0");
    expect_counter(REG_DROPPED + 1, 0, "DROPPED1");
    $display("%0.3f ns: %0d outputs of words read, %0d silent for words never written, %0d for frames written in part, %0d wrong, %0d events off the newest whole frame",
             $realtime, frames_read, frames_silent_unwritten, frames_silent_part, frames_wrong, frames_event_faults);
    $display("%0.3f ns: group_return %0s case %0s: %0d frames compared, %0d from frame %0d on, %0d channel counts off channel 0's, %0d frames longer than %0d words, %0d ramp words off channel 1's, %0d of %0d outputs of channels 8 to 15 silent for words written, %0d of channels 24 to 31 short of outputs, %0d outputs off channel 17's",
             $realtime, name, errors == 0 ? "passed" : "FAILED", compared, returned, whole, frames_uneven,
             long_frames, RETURN_FRAME + 1, frames_misplaced, frames_due_missed, frames_due_read + frames_due_missed, quiet, return_misaligned);
  endtask

  function automatic string return_output_counts();
    string text;
    text = "";
    for (int c = 24; c < 32; c++) begin
      text = {text, $sformatf(" %0d", return_outputs[c])};
    end
    return text;
  endfunction
