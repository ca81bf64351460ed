// Stopped groups case of the testbench

  // Frames of eight samples against output frames of eight ticks. The source stops groups 3 and 4
  // at the fifth sample of a frame, after a lead-in of at least 250,000 cycles. A fade of 64 sets
  // outlasts an output frame, so every event comes during a crossfade and starts another one. Its
  // old stream reads the named frame at the same index as the new stream, so that a channel that
  // wrote the frame whole still plays its words unchanged.
  localparam int STOPPED_FRAME = 8;
  localparam int STOPPED_SPREAD = 40;
  localparam int STOPPED_PREFILL = 96;
  localparam int STOPPED_AT_SAMPLE = 4;
  localparam longint STOPPED_EARLIEST = 250000;
  localparam longint STOPPED_LATEST = 350000;
  localparam int STOPPED_CHECKED_FRAMES = 3;
  localparam int STOPPED_FADE_SHIFT = 6;

  // A channel issues while its fill is at the ready level of 64 or above, and a delay line holds
  // at most 127 samples, so a channel writes at most 64 words after its source stops.
  localparam int STOPPED_DRAIN_TICKS = 64;

  bit stopped_watch = 0;

  // words of input 0 written on fs_wr_, and their count by frame and channel
  bit stopped_written [logic [23:0]];
  int stopped_words [logic [11:0]];
  int stopped_unwritten = 0;

  // latest first word of a frame of channel 0, and last word of channels 8 to 15
  longint stopped_boundary = -1;
  longint stopped_group_cycle = -1;
  logic [7:0] stopped_group_tag;

  // Read set of each tick of input 0, from the playback reference as it stood before the tick.
  // Every set passes one output of each of the 16 channels, in set order.
  typedef struct packed {
    logic [7:0]  frame;
    logic [10:0] index;
    logic        silent;
    logic        fading;
    logic [1:0]  old_source;
    logic [7:0]  old_frame;
    logic [7:0]  step;
  } stopped_set_t;

  stopped_set_t stopped_sets [$];
  stopped_set_t stopped_state;
  bit stopped_playing = 0;
  int stopped_outputs [16];

  // outputs judged: from words read, silent for words never written or for frames written in part,
  // and wrong
  longint stopped_after = -1;
  int stopped_read = 0;
  int stopped_read_after = 0;
  int stopped_silent_unwritten = 0;
  int stopped_silent_part = 0;
  int stopped_wrong = 0;
  int stopped_event_faults = 0;

  // Show the first three failures of each check, whatever the count of the others.
  function automatic void stopped_error(int count, string message);
    errors++;
    if (count <= 3) begin
      $display("%0.3f ns: ERROR %0s", $realtime, message);
    end
  endfunction

  function automatic int stopped_count(logic [7:0] tag, int channel);
    logic [11:0] key;
    key = {tag, 4'(channel)};
    return stopped_words.exists(key) ? stopped_words[key] : 0;
  endfunction

  // The sample that a channel plays for a word: the word as written, or silence for a word that it
  // never wrote (STOPPED_UNWRITTEN) or of a frame that it wrote in part (STOPPED_PART).
  localparam int STOPPED_READ = 0;
  localparam int STOPPED_UNWRITTEN = 1;
  localparam int STOPPED_PART = 2;

  function automatic int stopped_word(logic [7:0] frame, int index, int channel, output logic signed [23:0] sample);
    logic [23:0] address;
    address = {1'b0, frame, 11'(index), 4'(channel)};
    sample = 24'sd0;
    if (!stopped_written.exists(address)) begin
      return STOPPED_UNWRITTEN;
    end
    if (stopped_count(frame, channel) != stopped_count(frame, 0)) begin
      return STOPPED_PART;
    end
    sample = store.memory[address][23:0];
    return STOPPED_READ;
  endfunction

  // old streams of the playback reference
  localparam int STOPPED_OLD_READ = 1;
  localparam int STOPPED_OLD_HELD = 2;

  // Judge the next output of a channel of input 0 against the words that its set reads.
  function automatic void stopped_judge(int channel, logic signed [23:0] value);
    stopped_set_t set;
    logic signed [23:0] new_sample;
    logic signed [23:0] old_sample;
    logic signed [23:0] expected;
    int outcome;
    int n;
    n = stopped_outputs[channel];
    stopped_outputs[channel]++;
    if (n >= stopped_sets.size()) begin
      stopped_wrong++;
      stopped_error(stopped_wrong, $sformatf("channel %0d output %0d with no read set of input 0 given", channel, value));
      return;
    end
    set = stopped_sets[n];
    new_sample = 24'sd0;
    outcome = set.silent ? STOPPED_UNWRITTEN : stopped_word(set.frame, set.index, channel, new_sample);
    old_sample = 24'sd0;
    if (set.fading && set.old_source == STOPPED_OLD_READ) begin
      void'(stopped_word(set.old_frame, set.step, channel, old_sample));
    end else if (set.fading && set.old_source == STOPPED_OLD_HELD) begin
      return;
    end
    expected = set.fading ? blend(old_sample, new_sample, set.step, STOPPED_FADE_SHIFT) : new_sample;
    stopped_read += outcome == STOPPED_READ ? 1 : 0;
    stopped_read_after += outcome == STOPPED_READ && stopped_after >= 0 && channel < 8 ? 1 : 0;
    stopped_silent_unwritten += outcome == STOPPED_UNWRITTEN ? 1 : 0;
    stopped_silent_part += outcome == STOPPED_PART ? 1 : 0;
    if (value != expected) begin
      stopped_wrong++;
      stopped_error(stopped_wrong, $sformatf("channel %0d output %0d, expected %0d from frame %0d index %0d%0s", channel,
                                             value, expected, set.frame, set.index, set.fading ?
                                             $sformatf(" faded from frame %0d step %0d", set.old_frame, set.step) : ""));
    end
  endfunction

  always @(negedge clk) begin
    if (stopped_watch) begin
      stopped_playing = int'(play.state[0]) == 2 && !play.effective_direct[0];
      stopped_state.frame = play.frame[0];
      stopped_state.index = 11'(play.index[0]);
      stopped_state.silent = play.new_silent[0];
      stopped_state.fading = play.fading[0];
      stopped_state.old_source = 2'(play.old_source[0]);
      stopped_state.old_frame = play.old_frame[0];
      stopped_state.step = 8'(play.fade_step[0]);
    end
  end

  always @(posedge clk) begin
    logic [23:0] address;
    if (stopped_watch) begin
      if (play.is_tick(cycle) && stopped_playing) begin
        stopped_sets.push_back(stopped_state);
      end

      // Take the writes of an edge before its request, as the store does.
      if (fs_wr_valid && fs_wr_ready && !fs_wr_data[63]) begin
        address = fs_wr_data[63:40];
        stopped_written[address] = 1;
        stopped_words[{address[22:15], address[3:0]}] = stopped_count(address[22:15], address[3:0]) + 1;
        if (address[3]) begin
          stopped_group_cycle = cycle;
          stopped_group_tag = address[22:15];
        end
        if (address[3:0] == 4'd0 && address[14:4] == 11'd0) begin
          stopped_boundary = cycle;
        end
      end
      if (fs_rq_valid && fs_rq_ready && !stopped_written.exists(fs_rq_addr)) begin
        stopped_unwritten++;
        stopped_error(stopped_unwritten, $sformatf("request for frame %0d index %0d channel %0d of input %0d, which was never written",
                                                   fs_rq_addr[22:15], fs_rq_addr[14:4], fs_rq_addr[3:0], fs_rq_addr[23]));
      end
      if (emb_valid && emb_ready && !emb_channel[4]) begin
        stopped_judge(int'(emb_channel), $signed(emb_data[31:8]));
      end

      // each event names the newest frame written whole
      if (slip_valid && !slip_input && slip_frame != play.newest[0] - 8'd1) begin
        stopped_event_faults++;
        stopped_error(stopped_event_faults, $sformatf("event for frame %0d while input 0 writes frame %0d", slip_frame,
                                                      play.newest[0]));
      end
    end
  end

  function automatic void stopped_report();
    $display("%0.3f ns: input 0 plays frame %0d, outputs of %0d words read, %0d silent for words never written and %0d for frames written in part",
             $realtime, play.frame[0], stopped_read, stopped_silent_unwritten, stopped_silent_part);
  endfunction

  // Wait a number of output frames and report the outputs judged.
  task automatic stopped_frames(int frames);
    for (int k = 0; k < frames; k++) begin
      wait_cycles(sync.period);
      stopped_report();
    end
  endtask

  // case: groups 3 and 4 of a stored input stop while it plays
  task automatic run_stopped_groups();
    longint boundary;
    longint first_event;
    longint stopped_at;
    longint report_at;
    int stop_sample;
    int part;
    logic [7:0] partial;

    // settings with enable low, RATE left at its reset value
    check_reset_values();
    frame_samples = STOPPED_FRAME;
    write_control(control_word(0, 0, 1, 1));
    regs.write(REG_FRAMES, 32'(STOPPED_FRAME));
    load_coefficients(0);
    write_control(control_word(1, 0, 1, 1));
    expect_reg(REG_RATE, RATE_RESET, "RATE");
    expect_reg(REG_CHANNEL, 32'h040, "CHANNEL_CONTROL");
    fade_sets = 64;
    sink.fade_length = 64;
    store.frame_samples = STOPPED_FRAME;
    sync.period = longint'(STOPPED_FRAME) * TICK_PAIR / 2;
    sync.lag = 1;
    sync.sequence_first = 1 << 30;
    sync.sequence_extra_at = cycle + 4;
    `AFS_TB_WITHIN(play.aligned, 100, "the alignment of the tick grid")
    $display("%0.3f ns: enabled, input 0 stored, input 1 direct, fade 64, frames of %0d, tick grid aligned", $realtime,
             STOPPED_FRAME);

    // source of all four groups, each group's packet a spread after the one before
    step_clear();
    stopped_watch = 1;
    for (int c = 0; c < 16; c++) begin
      stopped_outputs[c] = 0;
    end
    step_frame[0] = STOPPED_FRAME;
    step_spread[0] = STOPPED_SPREAD;
    play.arm(0);
    step_start_source(0, STOPPED_PREFILL);
    wait_running(2'b01);

    // Put each event a cycle before the first tick after channel 0's first word of a frame, so that
    // the next frame is whole before the last sample of the named one plays.
    `AFS_TB_WITHIN(written_span[0] > sync.lag, 4 * sync.period, "two frames begun by input 0")
    boundary = stopped_boundary;
    first_event = play.next_tick(boundary) - 1;
    while (first_event < cycle + 100) begin
      first_event += sync.period;
    end
    sync.start(first_event - cycle);
    `AFS_TB_WITHIN(int'(play.state[0]) == 2, 3 * sync.period, "playback of input 0")
    reads_check[0] = 1;
    $display("%0.3f ns: input 0 plays frame %0d, events a tick after each frame starts, channel 0 wrote it in cycle %0d",
             $realtime, play.frame[0], boundary);

    // lead-in with all four groups
    while (cycle < STOPPED_EARLIEST) begin
      stopped_frames(4);
    end

    // The next sample that the source plans is the first without groups 3 and 4.
    `AFS_TB_UNTIL(step_next_sample[0] % STOPPED_FRAME == STOPPED_AT_SAMPLE)
    step_groups[0] = 4'b0011;
    stopped_at = cycle;
    stop_sample = step_next_sample[0];
    stopped_after = cycle;
    if (stopped_at > STOPPED_LATEST) begin
      error($sformatf("groups 3 and 4 stopped in cycle %0d, after cycle %0d", stopped_at, STOPPED_LATEST));
    end
    $display("%0.3f ns: cycle %0d: source 0 sends groups 1 and 2 alone from sample %0d, sample %0d of its frame",
             $realtime, stopped_at, stop_sample, STOPPED_AT_SAMPLE);

    // channels 8 to 15 write on from their delay lines, then stop
    report_at = cycle + sync.period;
    while (cycle - stopped_group_cycle < 2 * sync.period) begin
      if (cycle - stopped_at > longint'(STOPPED_DRAIN_TICKS + 16) * TICK_PAIR / 2) begin
        fail($sformatf("channels 8 to 15 still wrote %0d cycles after their source stopped", cycle - stopped_at));
      end
      if (cycle >= report_at) begin
        stopped_report();
        report_at += sync.period;
      end
      @(negedge clk);
    end
    partial = stopped_group_tag;
    part = stopped_count(partial, 8);
    $display("%0.3f ns: channels 8 to 15 wrote their last word in cycle %0d, %0d of the %0d words of frame %0d",
             $realtime, stopped_group_cycle, part, stopped_count(partial, 0), partial);
    if (stopped_group_cycle - stopped_at > longint'(STOPPED_DRAIN_TICKS + 1) * TICK_PAIR / 2) begin
      error($sformatf("channels 8 to 15 wrote until %0d cycles after their source stopped", stopped_group_cycle - stopped_at));
    end
    if (part == 0 || part >= stopped_count(partial, 0)) begin
      error($sformatf("channels 8 to 15 stopped at the end of frame %0d, not within it", partial));
    end

    // Every output of channels 8 to 15 is silent once their last frame plays, from two output
    // frames after their last word.
    for (int c = 8; c < 16; c++) begin
      step_silent[c] = 1;
    end
    $display("%0.3f ns: channels 8 to 15 must be silent from here on", $realtime);
    stopped_frames(STOPPED_CHECKED_FRAMES);
    for (int c = 8; c < 16; c++) begin
      step_silent[c] = 0;
    end
    stopped_watch = 0;

    // the input stayed live and running with groups 1 and 2
    regs.expect_value(REG_STATUS, 32'h11, 32'h11, "STATUS, input 0 live and running");
    expect_counter(REG_MISSING, 0, "MISSING0");
    expect_counter(REG_DROPPED, 0, "DROPPED0");
    expect_playback_counters(0);

    if (step_silent_checked < 8 * STOPPED_FRAME * STOPPED_CHECKED_FRAMES || step_loud > 0) begin
      error($sformatf("%0d outputs of channels 8 to 15 checked in the last %0d output frames, %0d of them loud",
                      step_silent_checked, STOPPED_CHECKED_FRAMES, step_loud));
    end
    if (stopped_read_after < 8 * STOPPED_FRAME * (STOPPED_CHECKED_FRAMES + 2) || stopped_silent_part < 8 * part
        || stopped_silent_unwritten < 8 * STOPPED_FRAME * STOPPED_CHECKED_FRAMES) begin
      error($sformatf("too few outputs judged: %0d of channels 0 to 7 after the stop, %0d silent for a frame written in part, %0d for words never written",
                      stopped_read_after, stopped_silent_part, stopped_silent_unwritten));
    end
    $display("%0.3f ns: %0d outputs of words read (%0d of channels 0 to 7 after the stop), %0d silent for words never written, %0d for frames written in part, %0d wrong",
             $realtime, stopped_read, stopped_read_after, stopped_silent_unwritten, stopped_silent_part, stopped_wrong);
    $display("%0.3f ns: %0d requests of words never written, %0d events off the newest whole frame, %0d reads judged against the words written",
             $realtime, stopped_unwritten, stopped_event_faults, reads_judged);
  endtask
