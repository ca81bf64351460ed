// Frame words of input 0

  bit frames_watch = 0;

  // A word of a frame that its channel wrote in part is silent on the Read side. With
  // frames_part_plays set, the run expects such a word to play as written instead, and every output
  // that goes silent for it counts as a fault.
  bit frames_part_plays = 0;
  int frames_fade_shift = 6;

  // words of input 0 written on fs_wr_, their count by frame and channel, and the tags of
  // channel 0 in the order of their first words
  bit frames_written [logic [23:0]];
  int frames_words [logic [11:0]];
  logic [7:0] frames_tags [$];
  longint frames_boundary = -1;
  logic [7:0] frames_boundary_tag;
  int frames_unwritten = 0;
  int frames_event_faults = 0;

  // read set of each tick of input 0, from the playback reference as it stood before the tick
  typedef struct packed {
    logic [7:0]  frame;
    logic [10:0] index;
    logic        silent;
    logic        fading;
    logic [1:0]  old_source;
    logic [7:0]  old_frame;
    logic [7:0]  step;
  } frames_set_t;

  frames_set_t frames_sets [$];
  frames_set_t frames_state;
  bit frames_playing = 0;
  int frames_outputs [16];

  // Outputs of channels frames_due_low to 15 from frame frames_due_from on must play the words
  // that channel 0 wrote.
  bit frames_due_on = 0;
  logic [7:0] frames_due_from;
  int frames_due_low = 1;
  int frames_due_read = 0;
  int frames_due_missed = 0;

  // outputs judged, by outcome
  int frames_read = 0;
  int frames_silent_unwritten = 0;
  int frames_silent_part = 0;
  int frames_wrong = 0;

  localparam int FRAMES_READ = 0;
  localparam int FRAMES_UNWRITTEN = 1;
  localparam int FRAMES_PART = 2;
  localparam int FRAMES_OLD_READ = 1;
  localparam int FRAMES_OLD_HELD = 2;

  // Show the first three failures of each check.
  function automatic void frames_error(int count, string message);
    errors++;
    if (count <= 3) begin
      $display("%0.3f ns: ERROR %0s", $realtime, message);
    end
  endfunction

  function automatic int frames_count(logic [7:0] tag, int channel);
    logic [11:0] key;
    key = {tag, 4'(channel)};
    return frames_words.exists(key) ? frames_words[key] : 0;
  endfunction

  function automatic bit frames_after(logic [7:0] tag, logic [7:0] from);
    return !(8'(tag - from) & 8'h80);
  endfunction

  function automatic void frames_clear();
    frames_written.delete();
    frames_words.delete();
    frames_tags.delete();
    frames_sets.delete();
    frames_boundary = -1;
    frames_unwritten = 0;
    frames_event_faults = 0;
    frames_due_on = 0;
    frames_due_read = 0;
    frames_due_missed = 0;
    frames_read = 0;
    frames_silent_unwritten = 0;
    frames_silent_part = 0;
    frames_wrong = 0;
    for (int c = 0; c < 16; c++) begin
      frames_outputs[c] = 0;
    end
  endfunction

  // The word that a channel plays: as written, or silence for a word that it never wrote or of a
  // frame that it wrote in part.
  function automatic int frames_word(logic [7:0] frame, int index, int channel, output logic signed [23:0] sample);
    logic [23:0] address;
    address = {1'b0, frame, 11'(index), 4'(channel)};
    sample = 24'sd0;
    if (!frames_written.exists(address)) begin
      return FRAMES_UNWRITTEN;
    end
    if (frames_count(frame, channel) != frames_count(frame, 0)) begin
      sample = frames_part_plays ? store.memory[address][23:0] : 24'sd0;
      return FRAMES_PART;
    end
    sample = store.memory[address][23:0];
    return FRAMES_READ;
  endfunction

  // Judge the next output of a channel of input 0 against the words that its set reads.
  function automatic void frames_judge(int channel, logic signed [23:0] value);
    frames_set_t set;
    logic signed [23:0] new_sample;
    logic signed [23:0] old_sample;
    logic signed [23:0] expected;
    int outcome;
    int n;
    n = frames_outputs[channel];
    frames_outputs[channel]++;
    if (n >= frames_sets.size()) begin
      frames_wrong++;
      frames_error(frames_wrong, $sformatf("channel %0d output %0d with no read set of input 0 given", channel, value));
      return;
    end
    set = frames_sets[n];
    new_sample = 24'sd0;
    outcome = set.silent ? FRAMES_UNWRITTEN : frames_word(set.frame, set.index, channel, new_sample);
    old_sample = 24'sd0;
    if (set.fading && set.old_source == FRAMES_OLD_READ) begin
      void'(frames_word(set.old_frame, set.step, channel, old_sample));
    end else if (set.fading && set.old_source == FRAMES_OLD_HELD) begin
      return;
    end
    expected = set.fading ? blend(old_sample, new_sample, set.step, frames_fade_shift) : new_sample;
    frames_read += outcome == FRAMES_READ ? 1 : 0;
    frames_silent_unwritten += outcome == FRAMES_UNWRITTEN ? 1 : 0;
    frames_silent_part += outcome == FRAMES_PART ? 1 : 0;

    // A word that channel 0 wrote is due on the channel, in a frame of the window.
    if (frames_due_on && channel >= frames_due_low && !set.silent && frames_after(set.frame, frames_due_from)
        && frames_written.exists({1'b0, set.frame, set.index, 4'd0})) begin
      if (outcome == FRAMES_READ) begin
        frames_due_read++;
      end else begin
        frames_due_missed++;
        frames_error(frames_due_missed, $sformatf("channel %0d plays silence for frame %0d index %0d, %0s", channel,
                                                  set.frame, set.index, outcome == FRAMES_PART ?
                                                  $sformatf("one of its %0d words of the frame's %0d",
                                                  frames_count(set.frame, channel), frames_count(set.frame, 0)) :
                                                  "a word that it never wrote"));
      end
    end
    if (value != expected) begin
      frames_wrong++;
      frames_error(frames_wrong, $sformatf("channel %0d output %0d, expected %0d from frame %0d index %0d%0s%0s", channel,
                                           value, expected, set.frame, set.index, set.fading ?
                                           $sformatf(" faded from frame %0d step %0d", set.old_frame, set.step) : "",
                                           outcome == FRAMES_PART ? $sformatf(" (it wrote %0d of the frame's %0d words)",
                                           frames_count(set.frame, channel), frames_count(set.frame, 0)) : ""));
    end
  endfunction

  always @(negedge clk) begin
    if (frames_watch) begin
      frames_playing = int'(play.state[0]) == 2 && !play.effective_direct[0];
      frames_state.frame = play.frame[0];
      frames_state.index = 11'(play.index[0]);
      frames_state.silent = play.new_silent[0];
      frames_state.fading = play.fading[0];
      frames_state.old_source = 2'(play.old_source[0]);
      frames_state.old_frame = play.old_frame[0];
      frames_state.step = 8'(play.fade_step[0]);
    end
  end

  always @(posedge clk) begin
    logic [23:0] address;
    if (frames_watch) begin
      if (play.is_tick(cycle) && frames_playing) begin
        frames_sets.push_back(frames_state);
      end

      // Take the writes of an edge before its request, as the store does.
      if (fs_wr_valid && fs_wr_ready && !fs_wr_data[63]) begin
        address = fs_wr_data[63:40];
        frames_written[address] = 1;
        frames_words[{address[22:15], address[3:0]}] = frames_count(address[22:15], address[3:0]) + 1;
        if (address[3:0] == 4'd0 && address[14:4] == 11'd0) begin
          frames_boundary = cycle;
          frames_boundary_tag = address[22:15];
          frames_tags.push_back(address[22:15]);
        end
      end
      if (fs_rq_valid && fs_rq_ready && !fs_rq_addr[23] && !frames_written.exists(fs_rq_addr)) begin
        frames_unwritten++;
        frames_error(frames_unwritten, $sformatf("request for frame %0d index %0d channel %0d of input 0, which was never written",
                                                 fs_rq_addr[22:15], fs_rq_addr[14:4], fs_rq_addr[3:0]));
      end
      if (emb_valid && emb_ready && !emb_channel[4]) begin
        frames_judge(int'(emb_channel), $signed(emb_data[31:8]));
      end

      // each event names the newest frame written whole
      if (slip_valid && !slip_input && slip_frame != play.newest[0] - 8'd1) begin
        frames_event_faults++;
        frames_error(frames_event_faults, $sformatf("event for frame %0d while input 0 writes frame %0d", slip_frame,
                                                    play.newest[0]));
      end
    end
  end

  // Compare every channel's words of each frame that channel 0 has ended, from a frame on, with
  // channel 0's count, which the length table records. Returns the frames compared.
  int frames_uneven = 0;

  function automatic int frames_compare(logic [7:0] from, int low, int high, string what);
    int compared;
    int words;
    compared = 0;
    for (int k = 0; k + 1 < frames_tags.size(); k++) begin
      if (!frames_after(frames_tags[k], from)) begin
        continue;
      end
      words = frames_count(frames_tags[k], 0);
      for (int c = low; c <= high; c++) begin
        if (frames_count(frames_tags[k], c) != words) begin
          frames_uneven++;
          frames_error(frames_uneven, $sformatf("%0s: frame %0d of input 0 holds %0d words of channel %0d and %0d of channel 0",
                                                what, frames_tags[k], frames_count(frames_tags[k], c), c, words));
        end
      end
      compared++;
    end
    return compared;
  endfunction

  // Words of ramp channels carry the sample number, 256 a sample, so that the words of one address
  // on channels 5, 9 and 13 lie within a quarter sample of channel 1's. Only frames that the channel
  // wrote whole are compared, from a frame on.
  int frames_misplaced = 0;
  int frames_placed = 0;

  function automatic void frames_compare_ramps(logic [7:0] from);
    logic [23:0] address;
    logic [23:0] reference;
    int difference;
    for (int k = 0; k + 1 < frames_tags.size(); k++) begin
      if (!frames_after(frames_tags[k], from)) begin
        continue;
      end
      for (int c = 5; c < 16; c += 4) begin
        if (frames_count(frames_tags[k], c) != frames_count(frames_tags[k], 0)) begin
          continue;
        end
        for (int x = 0; x < frames_count(frames_tags[k], 0); x++) begin
          address = {1'b0, frames_tags[k], 11'(x), 4'(c)};
          reference = {1'b0, frames_tags[k], 11'(x), 4'd1};
          if (!frames_written.exists(address) || !frames_written.exists(reference)) begin
            continue;
          end
          difference = int'($signed(store.memory[address][23:0])) - int'($signed(store.memory[reference][23:0]));
          frames_placed++;
          if (difference > 64 || difference < -64) begin
            frames_misplaced++;
            frames_error(frames_misplaced, $sformatf("frame %0d index %0d of input 0: channel %0d's ramp word is %0.2f samples from channel 1's",
                                                     frames_tags[k], x, c, real'(difference) / 256.0));
          end
        end
      end
    end
  endfunction

  // In lock a frame of N sample periods gets N credit ticks and N words of channel 0. One more is
  // let through for a settling step, and a count above N + 1 means that samples of two frames took
  // one tag.
  function automatic int frames_longer(logic [7:0] from, int limit);
    int found;
    found = 0;
    for (int k = 0; k + 1 < frames_tags.size(); k++) begin
      if (frames_after(frames_tags[k], from) && frames_count(frames_tags[k], 0) > limit) begin
        found++;
        frames_error(found, $sformatf("frame %0d of input 0 holds %0d words of channel 0, more than %0d", frames_tags[k],
                                      frames_count(frames_tags[k], 0), limit));
      end
    end
    return found;
  endfunction

  function automatic string frames_lengths(logic [7:0] from);
    string text;
    text = "";
    for (int k = 0; k + 1 < frames_tags.size(); k++) begin
      if (frames_after(frames_tags[k], from)) begin
        text = {text, $sformatf(" %0d:%0d", frames_tags[k], frames_count(frames_tags[k], 0))};
      end
    end
    return text;
  endfunction

  function automatic void frames_report();
    $display("%0.3f ns: input 0 plays frame %0d, outputs of %0d words read, %0d silent for words never written and %0d for frames written in part",
             $realtime, play.frame[0], frames_read, frames_silent_unwritten, frames_silent_part);
  endfunction

  // Wait a number of output frames and report the outputs judged.
  task automatic frames_wait(int frames);
    for (int k = 0; k < frames; k++) begin
      wait_cycles(sync.period);
      frames_report();
    end
  endtask

  // Settings of both frame cases with enable low and RATE at its reset value, then the tick grid.
  task automatic frames_bring_up(int frame);
    check_reset_values();
    frame_samples = frame;
    write_control(control_word(0, 0, 1, 1));
    regs.write(REG_FRAMES, 32'(frame));
    load_coefficients(0);
    write_control(control_word(1, 0, 1, 1));
    expect_reg(REG_RATE, RATE_RESET, "RATE");
    expect_reg(REG_CHANNEL, 32'h040, "CHANNEL_CONTROL");
    fade_sets = 64;
    sink.fade_length = 64;
    store.frame_samples = frame;
    sync.period = longint'(frame) * TICK_PAIR / 2;
    sync.lag = 1;
    sync.sequence_first = 1 << 30;
    sync.sequence_extra_at = cycle + 4;
    `AFS_TB_WITHIN(play.aligned, 100, "the alignment of the tick grid")
    $display("%0.3f ns: enabled, input 0 stored, input 1 direct, fade 64, frames of %0d, tick grid aligned", $realtime,
             frame);
  endtask

  // Put each event a cycle before the first tick after channel 0's first word of a frame, so that
  // the next frame is whole before the last sample of the named one plays.
  task automatic frames_start_events();
    longint first_event;
    `AFS_TB_WITHIN(written_span[0] > sync.lag, 4 * sync.period, "two frames begun by input 0")
    first_event = play.next_tick(frames_boundary) - 1;
    while (first_event < cycle + 100) begin
      first_event += sync.period;
    end
    sync.start(first_event - cycle);
    `AFS_TB_WITHIN(int'(play.state[0]) == 2, 3 * sync.period, "playback of input 0")
    reads_check[0] = 1;
    $display("%0.3f ns: input 0 plays frame %0d, events a tick after each frame starts", $realtime, play.frame[0]);
  endtask
