// Restarts with the channels of an input split

  // Frames hold more samples than the delay line, so that a restart can fall inside the frame that
  // channel 0 writes and be followed by more words of that same frame.
  localparam int SPLIT_FRAME_SAMPLES = 128;
  localparam int SPLIT_TARGET = 96;
  localparam int SPLIT_GAPS [3] = '{2, 3, 4};
  localparam int SPLIT_CASES = 48;
  localparam int SPLIT_EARLY = 0;
  localparam int SPLIT_MIDDLE = 1;
  localparam int SPLIT_LATE = 2;
  localparam int SPLIT_BEFORE = 3;
  localparam int SPLIT_AFTER = 4;

  // case plan and findings
  int split_gap [SPLIT_CASES];
  int split_at [SPLIT_CASES];
  int split_place [SPLIT_CASES];
  logic [7:0] split_frame [SPLIT_CASES];
  int split_index [SPLIT_CASES];
  logic [7:0] split_next_frame [SPLIT_CASES];
  int split_next_index [SPLIT_CASES];
  longint split_restart_cycle [SPLIT_CASES];
  int split_unwritten [SPLIT_CASES];
  int split_outputs [SPLIT_CASES];
  string split_first_read [SPLIT_CASES];
  string split_setup [SPLIT_CASES];

  // issues of input 0 per channel, the counts at the last restart, and the frame tags of the
  // sample that channel 0 issued last and of the one that it will issue next
  int split_issued [16];
  int split_at_restart [16];
  logic [7:0] split_tag_now;
  logic [7:0] split_tag_next;
  bit split_armed = 0;
  longint split_restart_at = -1;
  int split_round_start = -1;

  // words written per frame and channel of input 0, the highest index read per frame, and the case
  // whose restart fell in each frame
  int split_written [256][16];
  int split_read_most [256];
  int split_case_of [256];

  // reads of words never written, checked from the playback start on
  bit split_watch = 0;
  bit split_read_seen = 0;
  logic [23:0] split_read_address;
  longint split_read_cycle;
  int split_outside = 0;
  int split_run_on = 0;
  int split_run_on_outputs = 0;
  int split_stray_outputs = 0;
  int split_marked [$];
  bit split_trace = $test$plusargs("split_trace");

  // samples sent at once after each restart, so that the input refills in a few hundred cycles
  int split_refill = 0;

  initial begin
    foreach (split_issued[c]) begin
      split_issued[c] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      split_read_most[t] = -1;
      split_case_of[t] = -1;
      for (int c = 0; c < 16; c++) begin
        split_written[t][c] = 0;
      end
    end
  end

  function automatic string split_place_name(int place);
    case (place)
      SPLIT_EARLY: return "early in the frame";
      SPLIT_MIDDLE: return "in the middle of the frame";
      SPLIT_LATE: return "late in the frame";
      SPLIT_BEFORE: return "just before a frame boundary";
      default: return "just after a frame boundary";
    endcase
  endfunction

  function automatic string split_name(int c);
    return $sformatf("case %0d (gap of %0d packets, split at channel %0d, %0s)", c, split_gap[c], split_at[c],
                     split_place_name(split_place[c]));
  endfunction

  // Read the frame tag of the middle tap (tap 32) of channel 0 at a position from the model's delay
  // line, so that a case knows the frame of a sample at its issue, before the sample is written.
  function automatic logic [7:0] split_middle_tag(logic [36:0] position);
    int n;
    n = int'(position[36:21]) + 32;
    return model.dline_memory[(8 / afs_pkg::LANES) * (n % afs_pkg::LANES)][(n % 128) / afs_pkg::LANES][31:24];
  endfunction

  always @(posedge clk) begin
    if (model.issue_valid && model.issue_channel < 5'd16) begin
      split_issued[model.issue_channel[3:0]]++;
    end
    if (model.issue_valid && model.issue_channel == 5'd0) begin
      split_tag_now = split_middle_tag(model.position[0]);
      split_tag_next = split_middle_tag(model.position[0] + 37'(model.issue_step[0]));
    end

    // The restart takes effect at the end of the cycle in which the input is not live, and an
    // issue in that cycle still gives its sample.
    if (split_armed && model.restart[0]) begin
      split_armed = 0;
      split_restart_at = cycle;
      split_at_restart = split_issued;
      split_round_start = -1;
    end

    // note the channel that begins input 0's first round after the restart
    if (split_restart_at >= 0 && split_round_start < 0 && !model.restart[0] && model.issue_valid
        && model.issue_channel < 5'd16) begin
      split_round_start = int'(model.issue_channel);
    end

    if (fs_wr_valid && fs_wr_ready && !fs_wr_data[63]) begin
      split_written[fs_wr_data[62:55]][fs_wr_data[43:40]]++;
    end
    split_read_seen = 0;
    if (fs_rq_valid && fs_rq_ready && !fs_rq_addr[23]) begin
      if (int'(fs_rq_addr[14:4]) > split_read_most[fs_rq_addr[22:15]]) begin
        split_read_most[fs_rq_addr[22:15]] = int'(fs_rq_addr[14:4]);
      end
      split_read_seen = split_watch;
      split_read_address = fs_rq_addr;
      split_read_cycle = cycle;
    end

    // an output of input 0 far below every test signal is the store's answer for an unwritten word
    if (split_watch && emb_valid && emb_ready && !emb_channel[4] && $signed(emb_data[31:8]) < -24'sd3000000) begin
      if (split_marked.size() > 0 && split_marked[0] == -2) begin
        split_run_on_outputs++;
      end else if (split_marked.size() > 0 && split_marked[0] >= 0) begin
        split_outputs[split_marked[0]]++;
        error($sformatf("%0s: channel %0d output %0d, the store's answer for a word never written",
                        split_name(split_marked[0]), emb_channel, $signed(emb_data[31:8])));
      end else begin
        split_stray_outputs++;
        error($sformatf("channel %0d output %0d, the store's answer for a word never written", emb_channel,
                        $signed(emb_data[31:8])));
      end
      if (split_marked.size() > 0) begin
        void'(split_marked.pop_front());
      end
    end
  end

  // Judge a read after the store has taken the writes of the same edge. A read of a word never
  // written fails, counted apart when it lies at or past channel 0's count of its frame, where
  // playback runs on past the frame's end in silence.
  always @(negedge clk) begin
    logic [7:0] frame;
    int c;
    string read;
    if (split_read_seen && !store.memory.exists(split_read_address)) begin
      split_read_seen = 0;
      frame = split_read_address[22:15];
      c = split_case_of[frame];
      read = $sformatf("cycle %0d: read of frame %0d index %0d channel %0d, never written (channel 0 wrote %0d words of that frame, channel %0d wrote %0d)",
                       split_read_cycle, frame, split_read_address[14:4], split_read_address[3:0],
                       split_written[frame][0], split_read_address[3:0], split_written[frame][split_read_address[3:0]]);
      if (split_trace) begin
        $display("%0.3f ns: case %0d, %0s, playing frame %0d", $realtime, c, read, play.frame[0]);
      end
      if (int'(split_read_address[14:4]) >= split_written[frame][0]) begin
        split_run_on++;
        split_marked.push_back(-2);
        error($sformatf("past the end of the frame: %0s", read));
      end else if (c >= 0) begin
        split_marked.push_back(c);
        split_unwritten[c]++;
        if (split_unwritten[c] == 1) begin
          split_first_read[c] = read;
        end
        error($sformatf("%0s: %0s", split_name(c), read));
      end else begin
        split_marked.push_back(-1);
        split_outside++;
        error($sformatf("outside the cases: %0s", read));
      end
    end
  end

  // Wait until one issue of a channel of input 0 follows a count.
  task automatic split_wait_issue(int channel, int count, string what);
    `AFS_TB_WITHIN(split_issued[channel] > count, 12 * TICK_PAIR, what)
  endtask

  // Note a case whose setup missed its plan. The bench prints only its first 20 errors, so the
  // judgement of each case repeats it.
  function automatic void split_setup_error(int c, string message);
    split_setup[c] = message;
    error($sformatf("%0s: %0s", split_name(c), message));
  endfunction

  function automatic bit split_aimed(int place, int index, int aimed, logic [7:0] frame);
    case (place)
      SPLIT_BEFORE: return split_tag_now == frame && split_tag_next != frame;
      SPLIT_AFTER: return split_tag_now != frame;
      default: return index == aimed;
    endcase
  endfunction

  // case: a gap of two or more packets with channels 0 to split-1 of a sample issued and the rest not

  task automatic split_case(int c, ref logic [7:0] fresh);
    logic [7:0] frame;
    int base;
    int aimed;
    int start_counts [16];
    int behind;
    int ahead;
    int split;
    int place;
    int reference;

    // start from channel 0's first word of a frame that no restart has touched
    `AFS_TB_WITHIN(store.last_index[0] == 0 && $signed(8'(store.last_tag[0] - fresh)) >= 0,
                   3 * frame_samples * TICK_PAIR / 2, $sformatf("%0s: a new frame of channel 0", split_name(c)))
    frame = store.last_tag[0];
    base = split_issued[0];
    case (split_place[c])
      SPLIT_EARLY: aimed = 12;
      SPLIT_MIDDLE: aimed = frame_samples / 2;
      SPLIT_LATE: aimed = frame_samples - 28;
      SPLIT_BEFORE: aimed = frame_samples - 1;
      default: aimed = frame_samples;
    endcase

    // Open the hole a few samples ahead and hold its restarting packet at the head of the link.
    // The link goes without a group-1 packet for the gap and the hold, which must stay well under
    // the loss time of 16384 cycles (a gap of 6 with the hold reached it).
    `AFS_TB_UNTIL(split_issued[0] - base >= aimed - split_gap[c] - 3)
    split_wait_issue(15, split_issued[15], $sformatf("%0s: a whole sample of input 0", split_name(c)));
    start_counts = split_issued;
    sdi0.hole_from = sdi0.sample_number;
    sdi0.hole_length = split_gap[c];
    sdi0.hold_sample = sdi0.sample_number + split_gap[c];
    `AFS_TB_WITHIN(sdi0.held, (split_gap[c] + 4) * TICK_PAIR / 2, $sformatf("%0s: the restarting packet", split_name(c)))

    // Release it after channel 0 issues the aimed sample and channels up to split-1 follow. Just
    // before a boundary the aimed sample is the last of the frame, and just after it the first of
    // the next, whatever the frame's length.
    do begin
      split_wait_issue(0, split_issued[0], $sformatf("%0s: the aimed sample of channel 0", split_name(c)));
      if (split_issued[0] - base > aimed + 4) begin
        split_setup_error(c, $sformatf("channel 0 issued index %0d of frame %0d without the aimed sample",
                                       split_issued[0] - base, frame));
        break;
      end
    end while (!split_aimed(split_place[c], split_issued[0] - base, aimed, frame));
    reference = split_issued[(split_at[c] + 15) % 16];
    if (split_at[c] != 1) begin
      split_wait_issue((split_at[c] + 15) % 16, reference, $sformatf("%0s: the issue of channel %0d", split_name(c),
                       (split_at[c] + 15) % 16));
    end
    split_restart_at = -1;
    split_armed = 1;
    sdi0.hold_sample = -1;
    `AFS_TB_WITHIN(split_restart_at >= 0, 200, $sformatf("%0s: the restart of input 0", split_name(c)))
    split_restart_cycle[c] = split_restart_at;
    sdi0.hole_from = -1;
    if (split_refill > 0) begin
      sdi0.burst_left = split_refill;
    end

    // check which channels stood behind channel 0 at the restart
    behind = 0;
    ahead = 0;
    split = 0;
    for (int ch = 1; ch < 16; ch++) begin
      if (split_at_restart[ch] - start_counts[ch] < split_at_restart[0] - start_counts[0]) begin
        behind++;
        split = split == 0 ? ch : split;
      end else if (split_at_restart[ch] - start_counts[ch] > split_at_restart[0] - start_counts[0]) begin
        ahead++;
      end
    end
    if (ahead > 0 || (behind > 0 && behind != 16 - split) || split != split_at[c] || broken("split_at")) begin
      split_setup_error(c, $sformatf("at the restart %0d channels stood behind channel 0 from channel %0d and %0d ahead",
                                     behind, split, ahead));
    end

    // channel 0's last word before the restart and its first after it
    wait_cycles(400);
    split_frame[c] = store.last_tag[0];
    split_index[c] = store.last_index[0];
    `AFS_TB_WITHIN(store.last_tag[0] != split_frame[c] || store.last_index[0] != split_index[c],
                   (SPLIT_TARGET + 8) * TICK_PAIR / 2, $sformatf("%0s: channel 0 writing again", split_name(c)))
    split_next_frame[c] = store.last_tag[0];
    split_next_index[c] = store.last_index[0];
    split_case_of[split_frame[c]] = c;

    // +review_break=split_store makes the store lose channel 0's word at index 3 of the first case
    if (broken("split_store") && c == 0) begin
      store.memory.delete({1'b0, split_frame[c], 11'd3, 4'd0});
    end
    fresh = split_next_frame[c] + 8'd1;

    // the place that the restart found
    if (split_frame[c] != frame && split_index[c] <= 2) begin
      place = SPLIT_AFTER;
    end else if (split_frame[c] != frame) begin
      place = -1;
    end else if (split_index[c] < frame_samples / 3) begin
      place = SPLIT_EARLY;
    end else if (split_index[c] < 2 * frame_samples / 3) begin
      place = SPLIT_MIDDLE;
    end else if (split_index[c] < frame_samples - 3) begin
      place = SPLIT_LATE;
    end else begin
      place = SPLIT_BEFORE;
    end
    if (place != split_place[c] || broken("split_place")) begin
      split_setup_error(c, $sformatf("the restart came after index %0d of frame %0d, the case's frame being %0d",
                                     split_index[c], split_frame[c], frame));
    end
    $display("%0.3f ns: %0s: restart in cycle %0d after index %0d of frame %0d, channel 0 went on at index %0d of frame %0d, the next round began at channel %0d",
             $realtime, split_name(c), split_restart_cycle[c], split_index[c], split_frame[c], split_next_index[c],
             split_next_frame[c], split_round_start);
  endtask

  // Judge a case once playback has read past its frame.
  function automatic void split_judge(int c);
    logic [7:0] frame;
    int first;
    int least;
    int short;
    frame = split_frame[c];
    first = split_written[frame][0];
    least = first;
    short = 0;
    for (int ch = 1; ch < 16; ch++) begin
      least = split_written[frame][ch] < least ? split_written[frame][ch] : least;
      short += split_written[frame][ch] < first ? 1 : 0;
    end
    if (split_read_most[frame] < least - 1 || broken("split_reads")) begin
      split_setup_error(c, $sformatf("playback read frame %0d only up to index %0d, which holds %0d to %0d words a channel, so the case was not exercised",
                                     frame, split_read_most[frame], least, first));
    end
    if (split_setup[c] != "") begin
      $display("%0.3f ns: %0s SETUP FAILED: %0s", $realtime, split_name(c), split_setup[c]);
    end
    if (split_unwritten[c] > 0) begin
      $display("%0.3f ns: %0s FAILED: frame %0d holds %0d words of channel 0 and %0d channels hold fewer (least %0d); %0d reads and %0d outputs of unwritten words, first %0s",
               $realtime, split_name(c), frame, first, short, least, split_unwritten[c], split_outputs[c],
               split_first_read[c]);
    end else begin
      $display("%0.3f ns: %0s passed: frame %0d holds %0d words of channel 0 and %0d channels hold fewer (least %0d), read up to index %0d",
               $realtime, split_name(c), frame, first, short, least, split_read_most[frame]);
    end
  endfunction

  // Plan every split position with each gap length, the places in the frame taken in turn.
  function automatic void split_plan();
    for (int c = 0; c < SPLIT_CASES; c++) begin
      split_gap[c] = SPLIT_GAPS[c / 16];
      split_at[c] = c % 16;
      split_place[c] = c % 5;
      split_unwritten[c] = 0;
      split_outputs[c] = 0;
      split_first_read[c] = "";
      split_setup[c] = "";
    end
  endfunction

  task automatic run_split_restart();
    logic [7:0] fresh;
    logic [7:0] last;
    int failed;
    int missed;
    int cases;
    cases = SPLIT_CASES;
    void'($value$plusargs("split_cases=%d", cases));
    frame_samples = SPLIT_FRAME_SAMPLES;
    watchdog_limit = 400ms;
    bring_up(0, 1, SPLIT_TARGET, 8, 5, 0);
    sdi0.gaps = 0;
    start_inputs(0, 300, SPLIT_TARGET);
    sync.lag = 3;
    play.arm(0);
    start_sync();
    wait_running(2'b11);
    `AFS_TB_WITHIN(int'(play.state[0]) == 2 && !play.fading[0], 6 * sync.period, "playback of input 0")
    split_watch = 1;
    $display("%0.3f ns: input 0 plays frame %0d, every read of it checked against the words written", $realtime,
             play.frame[0]);

    // +split_alone disables input 1, so that nothing issues between the rounds of input 0 and
    // the round robin resumes after a restart at the channel after the last one issued
    if ($test$plusargs("split_alone")) begin
      write_control(control_word(1, 0, 1, 0, 1, 0));
      wait_ticks(2);
      $display("%0.3f ns: input 1 disabled, input 0 issues alone", $realtime);
    end

    split_plan();
    fresh = store.last_tag[0] + 8'd1;
    for (int c = 0; c < cases; c++) begin
      split_case(c, fresh);
    end

    // let playback read past the last case's frame
    last = split_next_frame[cases - 1];
    `AFS_TB_WITHIN(split_read_most[last + 8'd1] >= 0, 6 * sync.period, $sformatf("a read of frame %0d", last + 8'd1))
    wait_ticks(4);
    split_watch = 0;
    failed = 0;
    missed = 0;
    for (int c = 0; c < cases; c++) begin
      split_judge(c);
      failed += split_unwritten[c] > 0 ? 1 : 0;
      missed += split_setup[c] != "" ? 1 : 0;
    end
    if (play.sets_checked[0] < 200 * cases) begin
      error($sformatf("only %0d read sets of input 0 were checked", play.sets_checked[0]));
    end
    $display("%0.3f ns: %0d read sets and %0d requests of input 0 matched the playback reference", $realtime,
             play.sets_checked[0], play.requests_checked);
    $display("%0.3f ns: %0d reads past the end of a frame (%0d outputs), %0d other outputs of unwritten words",
             $realtime, split_run_on, split_run_on_outputs, split_stray_outputs);
    $display("%0.3f ns: %0d of %0d cases read words never written within their frame, %0d such reads outside the cases, %0d cases missed their setup",
             $realtime, failed, cases, split_outside, missed);
  endtask

  // Judge a case whose frame went on after the restart by the words that each channel wrote of it.
  // The dropped first samples must leave all 16 channels at channel 0's count.
  function automatic int split_judge_counts(int c);
    logic [7:0] frame;
    int first;
    int differ;
    frame = split_frame[c];
    first = split_written[frame][0];
    differ = 0;
    if (split_next_frame[c] != frame) begin
      split_setup_error(c, $sformatf("channel 0 went on at frame %0d after the restart in frame %0d", split_next_frame[c],
                                     frame));
    end
    for (int ch = 1; ch < 16; ch++) begin
      if (split_written[frame][ch] != first || (broken("split_count") && ch == split_at[c])) begin
        differ++;
        error($sformatf("%0s: channel %0d wrote %0d words of frame %0d, channel 0 wrote %0d", split_name(c), ch,
                        split_written[frame][ch], frame, first));
      end
    end
    if (split_setup[c] != "") begin
      $display("%0.3f ns: %0s SETUP FAILED: %0s", $realtime, split_name(c), split_setup[c]);
    end else if (differ > 0) begin
      $display("%0.3f ns: %0s FAILED: %0d channels wrote another count of frame %0d than channel 0 (%0d words)",
               $realtime, split_name(c), differ, frame, first);
    end else begin
      $display("%0.3f ns: %0s passed: all 16 channels wrote %0d words of frame %0d", $realtime, split_name(c), first,
               frame);
    end
    return differ;
  endfunction

  // run: split_restart cases early in the frame, without playback, for the sign-off's bench list

  // Each case is judged by the words written, and the model comparison checks every write. The
  // cases run in list order, and input 1 is disabled from list position split_alone_from on.
  localparam int SPLIT_SHORT [2] = '{20, 5};
  localparam int SPLIT_SHORT_ALONE_FROM = 1;
  localparam int SPLIT_SHORT_FRAME_SAMPLES = 124;

  task automatic run_split_short();
    split_short_cases();
  endtask

  // +split_short follows another run with these cases, after a core reset
  task automatic split_short_after_reset();
    sync.running = 0;
    sdi0.audio = 0;
    sdi1.audio = 0;
    @(negedge clk);
    rst_n = 1'b0;
    control = CONTROL_RESET;
    $display("%0.3f ns: rst_n low, split_restart cases follow", $realtime);
    wait_cycles(20);
    rst_n = 1'b1;
    `AFS_TB_UNTIL(sdi0.words.size() == 0 && sdi1.words.size() == 0)
    sdi0.audio = 1;
    sdi1.audio = 1;
    for (int t = 0; t < 256; t++) begin
      for (int c = 0; c < 16; c++) begin
        split_written[t][c] = 0;
      end
    end
    split_short_cases();
  endtask

  task automatic split_alone();
    write_control(control_word(1, 0, 1, 0, 1, 0));
    $display("%0.3f ns: input 1 disabled, input 0 issues alone", $realtime);
  endtask

  task automatic split_short_cases();
    int picked [$];
    string list;
    int alone_from;
    int value;
    int failed;
    logic [7:0] fresh;

    // read the case list, for example +split_pick=20,5
    foreach (SPLIT_SHORT[k]) begin
      picked.push_back(SPLIT_SHORT[k]);
    end
    if ($value$plusargs("split_pick=%s", list)) begin
      picked.delete();
      value = 0;
      for (int k = 0; k <= list.len(); k++) begin
        if (k == list.len() || list[k] == ",") begin
          picked.push_back(value);
          value = 0;
        end else begin
          value = 10 * value + int'(list[k] - "0");
        end
      end
    end
    alone_from = SPLIT_SHORT_ALONE_FROM;
    void'($value$plusargs("split_alone_from=%d", alone_from));
    split_plan();
    foreach (picked[k]) begin
      if (picked[k] < 0 || picked[k] >= SPLIT_CASES || !(picked[k] % 5 inside {SPLIT_EARLY, SPLIT_AFTER})) begin
        fail($sformatf("case %0d is not a case of a frame that goes on after the restart", picked[k]));
      end
    end

    // bring up as split_restart does, with no frame synchronizer
    frame_samples = SPLIT_SHORT_FRAME_SAMPLES;
    bring_up(0, 1, SPLIT_TARGET, 8, 5, 0);
    sdi0.gaps = 0;

    // The first sample that input 0 stores is about 28 samples into the link's first frame. Start
    // that frame 40 samples later, so that the first whole stored frame begins within 12 samples.
    sdi0.line = frame_samples / 2 - 20;
    start_inputs(0, 300, SPLIT_TARGET);
    wait_running(2'b11);
    split_refill = SPLIT_TARGET;

    // begin with the first whole frame
    `AFS_TB_WITHIN(store.seen[0], 4 * TICK_PAIR, "the first stored word of input 0")
    fresh = store.last_tag[0] + 8'd1;

    // Disable input 1 once the case before has restarted, so that the next case can begin with
    // the first word of the next frame.
    failed = 0;
    foreach (picked[k]) begin
      if (k == 0 && alone_from == 0) begin
        split_alone();
      end
      split_case(picked[k], fresh);
      if (k + 1 == alone_from) begin
        split_alone();
      end

      // every channel of input 0 has moved on to a later frame
      `AFS_TB_WITHIN(store.last_tag[15] != split_frame[picked[k]], frame_samples * TICK_PAIR / 2,
                     $sformatf("%0s: the end of frame %0d", split_name(picked[k]), split_frame[picked[k]]))
      failed += split_judge_counts(picked[k]) > 0 || split_setup[picked[k]] != "" ? 1 : 0;
    end
    split_refill = 0;
    $display("%0.3f ns: %0d of %0d cases failed", $realtime, failed, picked.size());
  endtask
