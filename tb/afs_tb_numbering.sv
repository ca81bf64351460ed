// Group numbering cases of the testbench

  // Both inputs send groups 1 to 4 once a sample period, a quarter period apart, with input 1's
  // packets 50 cycles after input 0's. Channels q and q+8 of an input carry one tone, so once the
  // groups are numbered in step with group 1 they give the same output in every round.
  localparam int NUMBERING_FRAME = 8;
  localparam int NUMBERING_STORED_FRAME = 4;
  localparam int NUMBERING_SPREAD = 422;
  localparam int NUMBERING_PREFILL = 100;
  localparam int NUMBERING_LAG = 50;
  localparam int NUMBERING_BEFORE = 20;

  // enable_between: the inputs stay disabled for 10,000 cycles, and the enable reaches the core
  // about 280 cycles before input 0's group-3 packet of the sample period
  localparam longint NUMBERING_DISABLED = 10000;
  localparam int NUMBERING_AHEAD = 280;
  localparam int NUMBERING_ENABLE_ROUNDS = 300;

  // group1_away: group 1 away for 39 sample periods, past the loss time of 16,384 cycles
  localparam int NUMBERING_AWAY = 39;
  localparam int NUMBERING_AWAY_ROUNDS = 200;

  // An input runs again TARGET (96) periods after its restart. A channel that rejoined at the
  // restart warms up for at most 127 periods, 31 past that, and then fades in over 32 samples, so
  // rounds are judged from 80 ticks after the start.
  localparam int NUMBERING_SETTLE = 80;

  // interleaved_start: the first 100 samples one every 90 cycles, each group at its own offset
  // from group 1. Input 0's group 4 and input 1's groups 3 and 4 come after group 1's packet of
  // the next sample.
  localparam int NUMBERING_QUICK = 90;
  localparam int NUMBERING_QUICK_SAMPLES = 100;
  localparam int NUMBERING_OFFSET [2][4] = '{'{0, 30, 75, 106}, '{0, 30, 100, 118}};
  localparam string NUMBERING_QUICK_ORDER [2] = '{"1 2 3 1 4 2 3 1 4", "1 2 1 3 4 2 1 3 4"};
  localparam int NUMBERING_PLAYED_ROUNDS = 160;

  // first offer after the inputs are enabled, as group number, and its cycle
  int numbering_first_group [2];
  longint numbering_first_at [2];
  longint numbering_enable_change = -1;
  logic [1:0] numbering_enable_before = 2'b00;

  // groups of the first packets offered since the case began
  bit numbering_order_watch = 0;
  string numbering_order [2];
  int numbering_order_count [2];

  always @(posedge clk) begin
    if (model.extract_enable != numbering_enable_before) begin
      numbering_enable_change = cycle;
    end
    numbering_enable_before = model.extract_enable;
    for (int i = 0; i < 2; i++) begin
      if (!model.extract_enable[i]) begin
        numbering_first_group[i] = 0;
      end else if (model.offer_valid[i] && numbering_first_group[i] == 0) begin
        numbering_first_group[i] = int'(model.offer_channel[i][3:2]) + 1;
        numbering_first_at[i] = cycle;
      end
      if (numbering_order_watch && model.offer_valid[i] && model.offer_channel[i][1:0] == 2'd0
          && numbering_order_count[i] < 9) begin
        numbering_order[i] = {numbering_order[i], numbering_order_count[i] == 0 ? "" : " ",
                              $sformatf("%0d", int'(model.offer_channel[i][3:2]) + 1)};
        numbering_order_count[i]++;
      end
    end
  end

  // words on fs_wr_: every word by address, the count of each frame and channel, the frames that
  // channel 16i began at index 0, and the first word of each channel
  bit numbering_words_on = 0;
  bit numbering_written [logic [23:0]];
  int numbering_words [logic [12:0]];
  logic [7:0] numbering_tags [2][$];
  int numbering_first_word [32];

  always @(posedge clk) begin
    logic [23:0] address;
    int channel;
    if (numbering_words_on && fs_wr_valid && fs_wr_ready) begin
      address = fs_wr_data[63:40];
      channel = 16 * int'(address[23]) + int'(address[3:0]);
      numbering_written[address] = 1;
      numbering_words[{address[23:15], address[3:0]}] = numbering_count(address[23], address[22:15],
                                                                         address[3:0]) + 1;
      if (address[3:0] == 4'd0 && address[14:4] == 11'd0) begin
        numbering_tags[address[23]].push_back(address[22:15]);
      end
      if (numbering_first_word[channel] < 0) begin
        numbering_first_word[channel] = int'(address[22:4]);
      end
    end
  end

  function automatic int numbering_count(bit i, logic [7:0] tag, logic [3:0] channel);
    logic [12:0] key;
    key = {i, tag, channel};
    return numbering_words.exists(key) ? numbering_words[key] : 0;
  endfunction

  // Channels that warm up, read from the reference model. The design's own flags are not read,
  // because the same testbench is compiled against the netlists.
  bit numbering_warm_watch = 0;
  bit numbering_warmed [32];

  always @(posedge clk) begin
    if (numbering_warm_watch) begin
      for (int c = 0; c < 32; c++) begin
        numbering_warmed[c] = numbering_warmed[c] || model.warming[c];
      end
    end
  end

  // figures of the verdict
  int numbering_before_rounds = 0;
  int numbering_before_unequal = 0;
  int numbering_after_rounds = 0;
  int numbering_after_unequal = 0;
  int numbering_frames = 0;
  int numbering_short = 0;
  int numbering_late = 0;

  // Show the first four failures of a check, whatever the round comparison has shown.
  function automatic void numbering_error(int count, string message);
    errors++;
    if (count <= 4) begin
      $display("%0.3f ns: ERROR %0s", $realtime, message);
    end
  endfunction

  function automatic void numbering_clear();
    for (int i = 0; i < 2; i++) begin
      numbering_first_group[i] = 0;
      numbering_first_at[i] = -1;
      numbering_order[i] = "";
      numbering_order_count[i] = 0;
      numbering_tags[i].delete();
    end
    for (int c = 0; c < 32; c++) begin
      numbering_first_word[c] = -1;
      numbering_warmed[c] = 0;
    end
    numbering_written.delete();
    numbering_words.delete();
    numbering_order_watch = 0;
    numbering_words_on = 0;
    numbering_warm_watch = 0;
    numbering_before_rounds = 0;
    numbering_before_unequal = 0;
    numbering_after_rounds = 0;
    numbering_after_unequal = 0;
    numbering_frames = 0;
    numbering_short = 0;
    numbering_late = 0;
  endfunction

  // Compare the rounds of channels q and q+8 up to the tick after a number of rounds.
  task automatic numbering_judge(int rounds, string what, output int compared, output int unequal);
    int compared_before;
    int unequal_before;
    compared_before = step_rounds_compared;
    unequal_before = step_rounds_unequal;
    step_compare = 1;
    wait_ticks(rounds + 1);
    step_compare = 0;
    compared = step_rounds_compared - compared_before;
    unequal = step_rounds_unequal - unequal_before;
    $display("%0.3f ns: %0s: %0d rounds compared, %0d unequal", $realtime, what, compared, unequal);
    if (compared < rounds - 1) begin
      step_error($sformatf("%0s: only %0d rounds compared, %0d wanted", what, compared, rounds - 1));
    end
  endtask

  // set-up common to the cases

  task automatic numbering_bring_up(bit direct, int frame);
    step_clear();
    numbering_clear();
    for (int c = 0; c < 32; c++) begin
      step_signal[c] = STEP_TONE + c % 8 + c / 16;
      step_group_of[c] = 8 * (c / 16) + c % 8;
    end
    step_bring_up(direct, direct, 1, 1, 96, frame);
    expect_reg(REG_RATE, RATE_RESET, "RATE");
    expect_reg(REG_CHANNEL, CHANNEL_RESET, "CHANNEL_CONTROL");
    for (int i = 0; i < 2; i++) begin
      step_spread[i] = NUMBERING_SPREAD;
    end
  endtask

  // Send the prefill of both sources at once, then one sample a period, input 1 behind input 0.
  task automatic numbering_start();
    for (int i = 0; i < 2; i++) begin
      step_hold[i] = 1;
      step_start_source(i, NUMBERING_PREFILL);
    end
    `AFS_TB_WITHIN(step_prefill[0] == 0 && step_prefill[1] == 0 && step_items[0].size() == 0
                   && step_items[1].size() == 0 && step_queued(0) == 0 && step_queued(1) == 0, 40000,
                   "the prefill of both sources")
    step_next_due[0] = (cycle + 200) * 256;
    step_next_due[1] = step_next_due[0] + longint'(NUMBERING_LAG) * 256;
    step_timed[0] = 1;
    step_timed[1] = 1;
    $display("%0.3f ns: sources 0 and 1 send one sample a period from cycle %0d, source 1 %0d cycles after source 0",
             $realtime, step_next_due[0] / 256, NUMBERING_LAG);
    wait_running(2'b11);
  endtask

  // Start both direct inputs and see channels q and q+8 in step before the event.
  task automatic numbering_direct_start();
    numbering_bring_up(1, NUMBERING_FRAME);
    numbering_start();
    wait_ticks(4);
    numbering_judge(NUMBERING_BEFORE, "before the event", numbering_before_rounds, numbering_before_unequal);
    if (numbering_before_unequal > 0) begin
      step_error("channels q and q+8 differ before the event");
    end
  endtask

  // Wait for both inputs to run again, then for warm-up and fade, and judge a window of rounds.
  task automatic numbering_after_restart(int rounds);
    `AFS_TB_WITHIN(model.running == 2'b11, 140 * TICK_PAIR / 2, "the start of both inputs")
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS, both inputs live and running");
    $display("%0.3f ns: both inputs run again, rounds judged from %0d ticks on", $realtime, NUMBERING_SETTLE);
    wait_ticks(NUMBERING_SETTLE);
    numbering_judge(rounds, "after the event", numbering_after_rounds, numbering_after_unequal);
  endtask

  // Close a case with the counts it judged. Under +keep_going a mismatch with the reference
  // model adds one error of the bench's own, which the case leaves out of its verdict.
  function automatic void numbering_verdict(string name);
    int failed;
    failed = errors - step_errors_before - (mismatches > 0 ? 1 : 0);
    if (step_shown > 10) begin
      $display("%0.3f ns: %0d more failed checks not shown", $realtime, step_shown - 10);
    end
    $display("%0.3f ns: group_numbering %0s %0s after %0d cycles: %0d rounds compared before the event, %0d unequal, %0d after it, %0d unequal, %0d frames judged, %0d channel frames not whole, %0d channels late, %0d reads judged, %0d of words never written, %0d mismatches with the model",
             $realtime, name, failed == 0 ? "passed" : "FAILED", cycle - step_case_start, numbering_before_rounds,
             numbering_before_unequal, numbering_after_rounds, numbering_after_unequal, numbering_frames,
             numbering_short, numbering_late, reads_judged, reads_unwritten, mismatches);
  endfunction

  // case enable_between: both inputs enabled again between groups 2 and 3 of a sample period
  task automatic numbering_enable_between(string name);
    longint latency;
    longint group3_due;
    numbering_direct_start();

    // disable both inputs, timing the write into the core
    write_control(control_word(1, 1, 1, 0, 0, 0));
    latency = numbering_enable_change - regs.request_cycle;
    $display("%0.3f ns: both inputs disabled, %0d cycles from the start of the write to the core", $realtime,
             latency);
    wait_cycles(NUMBERING_DISABLED);

    // enable them once source 0 has sent group 2's packet of a period
    `AFS_TB_WITHIN(step_items[0].size() > 0 && !step_items[0][0].frame_start && step_items[0][0].group == 3
                   && step_items[0][0].due > (cycle + 300) * 256, 2 * TICK_PAIR, "group 2's packet of source 0")
    group3_due = step_items[0][0].due / 256;
    wait_cycles(group3_due - NUMBERING_AHEAD - latency - cycle);
    write_control(control_word(1, 1, 1, 0, 1, 1));
    `AFS_TB_WITHIN(numbering_first_group[0] > 0 && numbering_first_group[1] > 0, 2 * TICK_PAIR,
                   "the first offers after the enable")
    $display("%0.3f ns: both inputs enabled in cycle %0d, %0d cycles before group 3's packet of sample %0d on source 0 is due",
             $realtime, numbering_enable_change, group3_due - numbering_enable_change, step_next_sample[0] - 1);
    for (int i = 0; i < 2; i++) begin
      $display("%0.3f ns: input %0d: first offer after the enable from group %0d, %0d cycles after it", $realtime, i,
               numbering_first_group[i], numbering_first_at[i] - numbering_enable_change);
      if (numbering_first_group[i] != 3) begin
        step_error($sformatf("input %0d was enabled before group %0d's packet, not between groups 2 and 3", i,
                             numbering_first_group[i]));
      end
    end

    numbering_after_restart(NUMBERING_ENABLE_ROUNDS);
    numbering_verdict(name);
  endtask

  // case group1_away: group 1 sends nothing past the loss time while groups 2 to 4 go on
  task automatic numbering_group1_away(string name);
    logic [31:0] status;
    int first;
    numbering_direct_start();

    // skip group 1's packets of both sources, their block numbers going on
    first = (step_next_sample[0] > step_next_sample[1] ? step_next_sample[0] : step_next_sample[1]) + 2;
    for (int i = 0; i < 2; i++) begin
      for (int n = first; n < first + NUMBERING_AWAY; n++) begin
        step_faults[i][4 * n] = STEP_SKIPPED;
      end
    end
    $display("%0.3f ns: group 1 of both sources sends nothing for samples %0d to %0d, groups 2 to 4 go on", $realtime,
             first, first + NUMBERING_AWAY - 1);

    // both inputs lost while group 1 is away
    order_until_sample(0, first + NUMBERING_AWAY - 8);
    read_reg(REG_STATUS, status);
    $display("%0.3f ns: STATUS %h at sample %0d, live bits %b", $realtime, status, first + NUMBERING_AWAY - 8,
             status[1:0]);
    if (status[1:0] != 2'b00) begin
      step_error($sformatf("STATUS live bits read %b %0d periods into the absence of group 1, not lost", status[1:0],
                           NUMBERING_AWAY - 8));
    end
    order_until_sample(0, first + NUMBERING_AWAY);
    order_until_sample(1, first + NUMBERING_AWAY);
    $display("%0.3f ns: group 1 sends again from sample %0d, first in its period", $realtime, first + NUMBERING_AWAY);

    numbering_after_restart(NUMBERING_AWAY_ROUNDS);
    numbering_verdict(name);
  endtask

  // Plan the quick start of a source, in order of time, then one sample a period.
  task automatic numbering_quick_start(int i, longint start);
    step_item_t plan [longint];
    step_item_t item;
    longint at;
    for (int n = 0; n < NUMBERING_QUICK_SAMPLES; n++) begin
      at = (start + longint'(NUMBERING_QUICK) * n) * 256;
      if (n % step_frame[i] == 0) begin
        item.due = at - 8 * 256;
        item.frame_start = 1;
        item.group = 0;
        item.sample = n;
        plan[item.due] = item;
      end
      for (int g = 1; g <= 4; g++) begin
        item.due = at + longint'(NUMBERING_OFFSET[i][g-1]) * 256;
        item.frame_start = 0;
        item.group = g;
        item.sample = n;
        plan[item.due] = item;
      end
    end
    foreach (plan[due]) begin
      step_add(i, due, plan[due].frame_start, plan[due].group, plan[due].sample);
    end
    step_next_sample[i] = NUMBERING_QUICK_SAMPLES;
    step_next_due[i] = (start + longint'(NUMBERING_QUICK) * (NUMBERING_QUICK_SAMPLES - 1)) * 256 + STEP_PERIOD;
    step_timed[i] = 1;
    step_start_source(i, 0);
    $display("%0.3f ns: source %0d sends samples 0 to %0d one every %0d cycles, groups 2, 3 and 4 at %0d, %0d and %0d cycles after group 1",
             $realtime, i, NUMBERING_QUICK_SAMPLES - 1, NUMBERING_QUICK, NUMBERING_OFFSET[i][1], NUMBERING_OFFSET[i][2],
             NUMBERING_OFFSET[i][3]);
  endtask

  // Judge the frames of an input that channel 16i began at index 0 and has ended: every channel
  // writes each index that channel 16i writes, and no other.
  task automatic numbering_judge_frames(int i);
    logic [7:0] tag;
    int words;
    int missing;
    for (int k = 0; k + 1 < numbering_tags[i].size(); k++) begin
      tag = numbering_tags[i][k];
      words = numbering_count(i, tag, 4'd0);
      numbering_frames++;
      for (int c = 1; c < 16; c++) begin
        missing = -1;
        for (int x = 0; x < words && missing < 0; x++) begin
          missing = numbering_written.exists({1'(i), tag, 11'(x), 4'(c)}) ? -1 : x;
        end
        if (missing >= 0 || numbering_count(i, tag, 4'(c)) != words) begin
          numbering_short++;
          numbering_error(numbering_short, $sformatf("frame %0d of input %0d holds %0d words of channel %0d and %0d of channel %0d%0s",
                                                     tag, i, numbering_count(i, tag, 4'(c)), 16 * i + c, words,
                                                     16 * i, missing >= 0 ? $sformatf(", without its word %0d", missing) : ""));
        end
      end
    end
  endtask

  // Every channel's first word carries the frame and index of channel 16i's first word.
  function automatic void numbering_judge_first_words(int i);
    int reference;
    reference = numbering_first_word[16 * i];
    if (reference < 0) begin
      step_error($sformatf("channel %0d wrote no word", 16 * i));
      return;
    end
    $display("%0.3f ns: channel %0d's first word is frame %0d index %0d", $realtime, 16 * i, reference >> 11,
             reference & 2047);
    for (int c = 16 * i + 1; c < 16 * i + 16; c++) begin
      if (numbering_first_word[c] != reference) begin
        numbering_late++;
        numbering_error(numbering_late, $sformatf("channel %0d's first word is %0s, not in channel %0d's first round", c,
                                                  numbering_first_word[c] < 0 ? "not written" :
                                                  $sformatf("frame %0d index %0d", numbering_first_word[c] >> 11,
                                                            numbering_first_word[c] & 2047), 16 * i));
      end
    end
  endfunction

  // case interleaved_start: packets of different groups interleaved in a quick start of two stored
  // inputs
  task automatic numbering_interleaved_start(string name);
    longint start;
    string warmed;
    numbering_bring_up(0, NUMBERING_STORED_FRAME);
    numbering_order_watch = 1;
    numbering_words_on = 1;
    numbering_warm_watch = 1;
    start = cycle + 100;
    numbering_quick_start(0, start);
    numbering_quick_start(1, start);
    wait_running(2'b11);

    // the order in which the first packets were offered
    for (int i = 0; i < 2; i++) begin
      $display("%0.3f ns: input %0d offered its first packets from groups %0s", $realtime, i, numbering_order[i]);
      if (numbering_order[i] != NUMBERING_QUICK_ORDER[i]) begin
        step_error($sformatf("input %0d offered its first packets from groups %0s, not %0s", i, numbering_order[i],
                             NUMBERING_QUICK_ORDER[i]));
      end
    end

    // playback of both inputs, rounds of channels q and q+8 compared
    step_play(0);
    `AFS_TB_WITHIN(int'(play.state[1]) == 2, 12 * sync.period, "playback of input 1")
    reads_check[0] = 1;
    reads_check[1] = 1;
    numbering_judge(NUMBERING_PLAYED_ROUNDS, "stored playback", numbering_after_rounds, numbering_after_unequal);
    if (reads_judged < 16 * NUMBERING_PLAYED_ROUNDS) begin
      step_error($sformatf("only %0d frame-store reads judged, %0d wanted", reads_judged, 16 * NUMBERING_PLAYED_ROUNDS));
    end

    // words of the frames written whole, and the first round of each channel
    for (int i = 0; i < 2; i++) begin
      numbering_judge_frames(i);
      numbering_judge_first_words(i);
    end
    $display("%0.3f ns: %0d frames of both inputs judged word by word, %0d channel frames not whole", $realtime,
             numbering_frames, numbering_short);
    if (numbering_frames < 2 * (NUMBERING_PLAYED_ROUNDS / NUMBERING_STORED_FRAME - 2)) begin
      step_error($sformatf("only %0d frames judged, %0d wanted", numbering_frames,
                           2 * (NUMBERING_PLAYED_ROUNDS / NUMBERING_STORED_FRAME - 2)));
    end

    // warm-up in the reference model
    warmed = "";
    for (int c = 0; c < 32; c++) begin
      warmed = numbering_warmed[c] ? {warmed, $sformatf(" %0d", c)} : warmed;
    end
    $display("%0.3f ns: channels that warmed up in the model:%0s", $realtime, warmed == "" ? " none" : warmed);
    if (warmed != "") begin
      step_error($sformatf("channels%0s warmed up, though no group left", warmed));
    end
    numbering_verdict(name);
  endtask

  // faults_bursts: single faulted packets by sample period from the first, and three bursts of six
  // periods, while both stored inputs play. No group misses two packets in a row, and a burst's first
  // three periods and the one before it carry no fault, so that its first packets are offered in the
  // order of NUMBERING_QUICK_ORDER. Each row is a period, a group and its fault.
  localparam int NUMBERING_BURST_PERIODS = 6;
  localparam int NUMBERING_BURST_AT [3] = '{14, 34, 52};
  localparam int NUMBERING_FAULT_COUNT = 32;
  localparam int NUMBERING_FAULTS [NUMBERING_FAULT_COUNT][3] = '{
    '{0, 2, STEP_LOST}, '{3, 1, STEP_SKIPPED}, '{4, 3, STEP_LOST}, '{6, 1, STEP_CHECKSUM},
    '{7, 4, STEP_CHECKSUM}, '{9, 1, STEP_LOST}, '{9, 2, STEP_SKIPPED}, '{11, 3, STEP_CORRECTED},
    '{17, 1, STEP_LOST}, '{18, 4, STEP_SKIPPED}, '{19, 3, STEP_CHECKSUM},
    '{22, 4, STEP_LOST}, '{24, 1, STEP_CHECKSUM}, '{25, 2, STEP_CHECKSUM}, '{27, 1, STEP_CORRECTED},
    '{28, 3, STEP_SKIPPED}, '{30, 1, STEP_SKIPPED}, '{31, 4, STEP_LOST},
    '{37, 1, STEP_SKIPPED}, '{38, 2, STEP_LOST}, '{39, 4, STEP_CHECKSUM},
    '{42, 3, STEP_LOST}, '{43, 1, STEP_LOST}, '{45, 2, STEP_SKIPPED}, '{47, 4, STEP_CORRECTED},
    '{48, 1, STEP_CHECKSUM}, '{49, 3, STEP_CHECKSUM},
    '{55, 3, STEP_LOST}, '{56, 1, STEP_CHECKSUM}, '{57, 2, STEP_SKIPPED}, '{57, 4, STEP_LOST},
    '{59, 1, STEP_LOST}};

  // The last faulted sample plays about TARGET periods after it is sent, so rounds are judged from
  // the start of playback to well past that.
  localparam int NUMBERING_FAULT_ROUNDS = 200;

  // +numbering_break=order sends the bursts in group order, and +numbering_break=record keeps the
  // words on fs_wr_ out of the record, so that the order check and the frame count can be seen to
  // fail.
  string numbering_break = "";

  initial begin
    void'($value$plusargs("numbering_break=%s", numbering_break));
  end

  // Plan a burst of a source once sample first - 1 is planned: samples first on one every
  // NUMBERING_QUICK cycles, each group at its offset from group 1, the last one on time. Returns the
  // burst's first due time.
  function automatic longint numbering_plan_burst(int i, int first, int periods);
    step_item_t plan [longint];
    step_item_t item;
    longint due;
    longint start;
    longint at;
    int offset;
    due = step_next_due[i];
    start = due + longint'(periods - 1) * (STEP_PERIOD - longint'(NUMBERING_QUICK) * 256);
    for (int n = first; n < first + periods; n++) begin
      at = start + longint'(NUMBERING_QUICK) * (n - first) * 256;
      if (n % step_frame[i] == 0) begin
        item.due = at - 8 * 256;
        item.frame_start = 1;
        item.group = 0;
        item.sample = n;
        plan[item.due] = item;
      end
      for (int g = 1; g <= 4; g++) begin
        offset = numbering_break == "order" ? 20 * (g - 1) : NUMBERING_OFFSET[i][g-1];
        item.due = at + longint'(offset) * 256;
        item.frame_start = 0;
        item.group = g;
        item.sample = n;
        plan[item.due] = item;
      end
    end
    foreach (plan[key]) begin
      step_add(i, key, plan[key].frame_start, plan[key].group, plan[key].sample);
    end
    step_next_sample[i] = first + periods;
    step_next_due[i] = due + longint'(periods) * STEP_PERIOD;
    return start;
  endfunction

  // Send the bursts of both sources, and check the order of each burst's first offers.
  task automatic numbering_bursts(int p);
    longint start [2];
    int first;
    for (int b = 0; b < 3; b++) begin
      first = p + NUMBERING_BURST_AT[b];
      fork
        begin
          `AFS_TB_WITHIN(step_next_sample[0] == first, longint'(first - p + 2) * TICK_PAIR, "the plan of a burst")
          start[0] = numbering_plan_burst(0, first, NUMBERING_BURST_PERIODS);
        end
        begin
          `AFS_TB_WITHIN(step_next_sample[1] == first, longint'(first - p + 2) * TICK_PAIR, "the plan of a burst")
          start[1] = numbering_plan_burst(1, first, NUMBERING_BURST_PERIODS);
        end
      join

      // watch the offers from just before the burst
      `AFS_TB_UNTIL(cycle * 256 >= start[0] - 100 * 256)
      for (int i = 0; i < 2; i++) begin
        numbering_order[i] = "";
        numbering_order_count[i] = 0;
      end
      numbering_order_watch = 1;
      $display("%0.3f ns: sources 0 and 1 send samples %0d to %0d in a burst, one every %0d cycles, from cycles %0d and %0d",
               $realtime, first, first + NUMBERING_BURST_PERIODS - 1, NUMBERING_QUICK, start[0] / 256,
               start[1] / 256);
      order_until_sample(0, first + NUMBERING_BURST_PERIODS);
      order_until_sample(1, first + NUMBERING_BURST_PERIODS);
      numbering_order_watch = 0;
      for (int i = 0; i < 2; i++) begin
        $display("%0.3f ns: input %0d offered the burst's first packets from groups %0s", $realtime, i,
                 numbering_order[i]);
        if (numbering_order[i] != NUMBERING_QUICK_ORDER[i]) begin
          step_error($sformatf("input %0d offered the first packets of the burst from sample %0d from groups %0s, not %0s",
                               i, first, numbering_order[i], NUMBERING_QUICK_ORDER[i]));
        end
      end
    end
  endtask

  // case faults_bursts: packet faults, gaps of one and bursts with groups interleaved while both
  // stored inputs play, no group leaving
  task automatic numbering_faults_bursts(string name);
    int p;
    int lost;
    int missing;
    int corrected;
    int checksum;
    int moves;
    string warmed;
    numbering_bring_up(0, NUMBERING_STORED_FRAME);
    numbering_words_on = numbering_break != "record";
    numbering_warm_watch = 1;
    order_clear_moves();
    numbering_start();

    // playback of both inputs
    step_play(0);
    `AFS_TB_WITHIN(int'(play.state[1]) == 2, 12 * sync.period, "playback of input 1")
    reads_check[0] = 1;
    reads_check[1] = 1;

    // faults from sample p on both sources
    p = (step_next_sample[0] > step_next_sample[1] ? step_next_sample[0] : step_next_sample[1]) + 4;
    lost = 0;
    missing = 0;
    corrected = 0;
    checksum = 0;
    for (int k = 0; k < NUMBERING_FAULT_COUNT; k++) begin
      for (int i = 0; i < 2; i++) begin
        order_fault(i, p + NUMBERING_FAULTS[k][0], NUMBERING_FAULTS[k][1], step_fault_t'(NUMBERING_FAULTS[k][2]));
      end
      lost += NUMBERING_FAULTS[k][2] == STEP_LOST ? 1 : 0;
      missing += NUMBERING_FAULTS[k][2] == STEP_CORRECTED ? 0 : 1;
      corrected += NUMBERING_FAULTS[k][2] == STEP_CORRECTED ? 1 : 0;
      checksum += NUMBERING_FAULTS[k][2] == STEP_CHECKSUM ? 1 : 0;
    end
    $display("%0.3f ns: faults on both sources from sample %0d: %0d uncorrectable, %0d skipped block numbers, %0d checksum faults, %0d corrected",
             $realtime, p, lost, missing - lost - checksum, checksum, corrected);

    // rounds of q and q+8 through the faults and bursts
    fork
      numbering_judge(NUMBERING_FAULT_ROUNDS, "stored playback", numbering_after_rounds, numbering_after_unequal);
      numbering_bursts(p);
    join
    if (reads_judged < 16 * NUMBERING_FAULT_ROUNDS) begin
      step_error($sformatf("only %0d frame-store reads judged, %0d wanted", reads_judged, 16 * NUMBERING_FAULT_ROUNDS));
    end

    // counters and status
    for (int i = 0; i < 2; i++) begin
      order_expect_counters(i, lost, missing, corrected, checksum);
    end
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS, both inputs live and running");

    // words of the frames written whole, and the first round of each channel
    for (int i = 0; i < 2; i++) begin
      numbering_judge_frames(i);
      numbering_judge_first_words(i);
    end
    $display("%0.3f ns: %0d frames of both inputs judged word by word, %0d channel frames not whole", $realtime,
             numbering_frames, numbering_short);
    if (numbering_frames < 2 * (NUMBERING_FAULT_ROUNDS / NUMBERING_STORED_FRAME)) begin
      step_error($sformatf("only %0d frames judged, %0d wanted", numbering_frames,
                           2 * (NUMBERING_FAULT_ROUNDS / NUMBERING_STORED_FRAME)));
    end

    // moves and warm-up in the reference model
    moves = order_moved(0, 31);
    warmed = "";
    for (int c = 0; c < 32; c++) begin
      warmed = numbering_warmed[c] ? {warmed, $sformatf(" %0d", c)} : warmed;
    end
    $display("%0.3f ns: %0d moves in the model, channels that warmed up:%0s", $realtime, moves,
             warmed == "" ? " none" : warmed);
    if (moves != 0 || warmed != "") begin
      step_error($sformatf("%0d moves, and channels%0s warmed up, though no group left",
                           moves, warmed == "" ? " none" : warmed));
    end
    numbering_verdict(name);
  endtask

  // run: one case named with +numbering_case
  task automatic run_group_numbering();
    string name;
    watchdog_limit = 24ms;
    if (!$value$plusargs("numbering_case=%s", name)) begin
      fail("+numbering_case must name a case");
    end
    case (name)
      "enable_between": numbering_enable_between(name);
      "group1_away": numbering_group1_away(name);
      "interleaved_start": numbering_interleaved_start(name);
      "faults_bursts": numbering_faults_bursts(name);
      default: fail($sformatf("unknown +numbering_case %0s", name));
    endcase
  endtask
