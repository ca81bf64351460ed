// Group order cases of the testbench

  // Both inputs direct, frames of eight samples, the four groups 22 cycles apart, and the first
  // 100 samples of each group sent at once. Channels 8 to 15 of an input carry the tones of
  // channels 0 to 7, so each of them must give the same output as its partner eight below in
  // every round once it is in step. A channel resynchronised alone takes the tracked position,
  // which its partner also holds if it issued once between each two ticks. A partner that caught
  // up after a stall issued several samples with one issue step and can stand a few hundred units
  // of 2^-21 away (258 in stall_return), so outputs are judged within ORDER_TOLERANCE. A sample
  // apart, the tones differ by more than that in all but a few rounds in a thousand.
  localparam int ORDER_FRAME = 8;
  localparam int ORDER_SPREAD = 22;
  localparam int ORDER_PREFILL = 100;
  localparam int ORDER_TOLERANCE = 1024;
  localparam int ORDER_ROUNDS = 16;

  // A stand-in's slot passes the 64 taps of the filter window from about 32 to 96 sample periods
  // after it is written, at the tracked fill of 96.
  localparam int ORDER_WINDOW_ROUNDS = 100;

  // A returning channel warms up for at most 127 sample periods and then fades in from its held
  // value over the 32 samples of the fade length, so rounds are judged 40 ticks after the warm-up.
  localparam int ORDER_FADE_TICKS = 40;

  // +order_break=signal gives channel 9 another tone, +order_break=fill asks for a fill of L + 40
  // at every issue, and +order_break=offer_edge times loss_at_offer's packet a cycle late, so that
  // each check can be seen to fail.
  string order_break = "";

  initial begin
    void'($value$plusargs("order_break=%s", order_break));
  end

  // round comparison of each channel of 8 to 15 of an input with the channel eight below

  bit order_compare = 0;
  bit order_round_whole = 0;
  bit order_skip [32];
  logic signed [23:0] order_round [32][$];
  int order_rounds = 0;
  int order_unequal = 0;
  int order_largest = 0;
  int order_shown = 0;

  function automatic string order_values(int c);
    string text;
    text = "";
    foreach (order_round[c][k]) begin
      text = {text, $sformatf(" %0d", order_round[c][k])};
    end
    return order_round[c].size() == 0 ? " none" : text;
  endfunction

  // Compare the round that a genlocked tick ends.
  function automatic void order_compare_round();
    bit unequal;
    int difference;
    unequal = 0;
    for (int c = 0; c < 32; c++) begin
      if (c % 16 >= 8 || order_skip[c] || order_skip[c + 8]) begin
        continue;
      end
      if (order_round[c].size() != order_round[c + 8].size()) begin
        unequal = 1;
      end else begin
        foreach (order_round[c][k]) begin
          difference = int'(order_round[c][k]) - int'(order_round[c + 8][k]);
          difference = difference < 0 ? -difference : difference;
          if (difference > ORDER_TOLERANCE) begin
            unequal = 1;
          end else if (difference > order_largest) begin
            order_largest = difference;
          end
        end
      end
      if (unequal && order_shown < 6) begin
        step_error($sformatf("channels %0d and %0d output%0s against%0s in the round before the tick in cycle %0d",
                             c, c + 8, order_values(c), order_values(c + 8), cycle));
        order_shown++;
        break;
      end
    end
    order_rounds++;
    if (unequal) begin
      order_unequal++;
      errors += order_shown >= 6 ? 1 : 0;
    end
  endfunction

  always @(posedge clk) begin
    if (emb_valid && emb_ready) begin
      order_round[emb_channel].push_back($signed(emb_data[31:8]));
    end
    if (play.is_tick(cycle)) begin
      if (order_compare && order_round_whole) begin
        order_compare_round();
      end
      for (int c = 0; c < 32; c++) begin
        order_round[c].delete();
      end
      order_round_whole = order_compare;
    end
    if (!order_compare) begin
      order_round_whole = 0;
    end
  end

  // Judge a number of rounds from the next tick.
  task automatic order_judge(int rounds, string what);
    int earlier;
    int unequal;
    earlier = order_rounds;
    unequal = order_unequal;
    order_compare = 1;
    wait_ticks(rounds + 1);
    order_compare = 0;
    $display("%0.3f ns: %0s: %0d rounds judged, %0d unequal, largest difference within tolerance %0d LSB", $realtime,
             what, order_rounds - earlier, order_unequal - unequal, order_largest);
    order_show_positions();
  endtask

  // Show how far the positions of channels 8 and 24 stand from those of channels 0 and 16 in the
  // model, in units of 2^-21 of a sample, once each pair stands at one deficit.
  task automatic order_show_positions();
    longint difference [2];
    `AFS_TB_WITHIN(model.deficit[0] == model.deficit[8] && model.deficit[16] == model.deficit[24], TICK_PAIR,
                   "channels 0 and 8, and 16 and 24, at one deficit")
    for (int i = 0; i < 2; i++) begin
      difference[i] = longint'(model.position[16 * i + 8]) - longint'(model.position[16 * i]);
    end
    $display("%0.3f ns: positions of channels 8 and 24 less those of channels 0 and 16: %0d and %0d units of 2^-21",
             $realtime, difference[0], difference[1]);
  endtask

  // moves and fill at every issue, in the model

  bit order_fill_check = 0;
  int order_moves [32];
  int order_hits [32];
  int order_matches [4];
  int order_issues = 0;
  int order_low_issues = 0;
  int order_tick_resyncs [2];
  int order_moved_ready = 0;

  always @(negedge clk) begin
    int ch;
    int fill;
    int level;
    for (int c = 0; c < 32; c++) begin
      order_moves[c] += model.moving[c] ? 1 : 0;
      order_hits[c] += model.hit_moves[c] ? 1 : 0;
    end
    if (model.matched_write) begin
      order_matches[model.writer_align.match]++;
    end
    for (int i = 0; i < 2; i++) begin
      order_tick_resyncs[i] += model.input_resync[i] && model.credit_tick[i] ? 1 : 0;
    end

    // channels that the old position still shows ready, with credit, in the cycle after their move
    for (int c = 0; c < 32; c++) begin
      if (model.moved[c] && model.ready[c] && model.deficit[c] != 5'd0) begin
        order_moved_ready++;
      end
    end
    if (order_fill_check && model.issue_valid) begin
      ch = int'(model.issue_channel);
      fill = int'($signed(model.write_count[ch] - model.position[ch][36:21]));
      level = int'(model.threshold_before) + (order_break == "fill" ? 40 : 0);
      order_issues++;
      if (fill < level) begin
        order_low_issues++;
        if (order_low_issues <= 3) begin
          step_error($sformatf("channel %0d issued at a fill of %0d, below the ready level %0d", ch, fill, level));
        end else begin
          errors++;
        end
      end
    end
  end

  function automatic void order_clear_moves();
    for (int c = 0; c < 32; c++) begin
      order_moves[c] = 0;
      order_hits[c] = 0;
    end
  endfunction

  function automatic int order_moved(int low, int high);
    int count;
    count = 0;
    for (int c = low; c <= high; c++) begin
      count += order_moves[c];
    end
    return count;
  endfunction

  // moves of a range of channels by a hit of group 1's packet
  function automatic int order_hit_moved(int low, int high);
    int count;
    count = 0;
    for (int c = low; c <= high; c++) begin
      count += order_hits[c];
    end
    return count;
  endfunction

  function automatic bit order_warming(int low, int high);
    for (int c = low; c <= high; c++) begin
      if (model.warming[c]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // set-up common to the cases

  task automatic order_bring_up(bit direct1, int first_group);
    step_clear();
    order_compare = 0;
    order_rounds = 0;
    order_unequal = 0;
    order_largest = 0;
    order_shown = 0;
    order_issues = 0;
    order_low_issues = 0;
    order_moved_ready = 0;
    for (int c = 0; c < 32; c++) begin
      order_skip[c] = 0;
      order_moves[c] = 0;
      order_hits[c] = 0;
      step_signal[c] = STEP_TONE + c % 8 + c / 16;
    end
    for (int j = 0; j < 4; j++) begin
      order_matches[j] = 0;
    end
    if (order_break == "signal") begin
      step_signal[9] = STEP_TONE + 8;
    end
    for (int i = 0; i < 2; i++) begin
      order_tick_resyncs[i] = 0;
    end
    step_bring_up(1, direct1, 1, 1, 96, ORDER_FRAME);
    for (int i = 0; i < 2; i++) begin
      step_spread[i] = ORDER_SPREAD;
      step_first_group[i] = first_group;
    end
    order_fill_check = 1;
  endtask

  task automatic order_start();
    step_start_source(0, ORDER_PREFILL);
    step_start_source(1, ORDER_PREFILL);
    wait_running(2'b11);
  endtask

  // Mark a packet with a fault. A packet whose group sees a gap of one gets a stand-in, and the
  // tones hold over that sample.
  function automatic void order_fault(int i, int n, int group, step_fault_t fault);
    step_faults[i][4 * n + group - 1] = fault;
    if (fault == STEP_LOST || fault == STEP_SKIPPED || fault == STEP_CHECKSUM) begin
      step_flat[i][n] = 1;
    end
  endfunction

  // Mark a packet of both sources, a number of samples after the next one planned.
  function automatic int order_fault_ahead(int ahead, int group, step_fault_t fault);
    int n;
    for (int i = 0; i < 2; i++) begin
      n = step_next_sample[i] + ahead;
      order_fault(i, n, group, fault);
    end
    return n;
  endfunction

  task automatic order_until_sample(int i, int n);
    longint limit;
    limit = longint'(n - step_next_sample[i] + 4) * TICK_PAIR;
    `AFS_TB_WITHIN(step_next_sample[i] > n, limit, $sformatf("sample %0d of source %0d", n, i))
  endtask

  // Wait for the warm-up of a range of channels that moved.
  task automatic order_warm_up(int low, int high, string what);
    `AFS_TB_WITHIN(order_moved(low, high) >= high - low + 1, 8 * TICK_PAIR, $sformatf("the moves of %0s", what))
    `AFS_TB_WITHIN(!order_warming(low, high), 140 * TICK_PAIR / 2, $sformatf("the end of the warm-up of %0s", what))
    $display("%0.3f ns: %0s warmed up", $realtime, what);
  endtask

  // Wait for the warm-up of channels 8 to 15 of each input, or of one range, and their fade-in.
  task automatic order_after_warm_up(int low, int high);
    for (int i = 0; i < 2; i++) begin
      order_warm_up(16 * i + low, 16 * i + high, $sformatf("channels %0d to %0d", 16 * i + low, 16 * i + high));
    end
    wait_ticks(ORDER_FADE_TICKS);
  endtask

  // Wait for an input to restart and then run again.
  task automatic order_wait_restart(int i);
    `AFS_TB_WITHIN(!model.running[i], 20 * TICK_PAIR, $sformatf("the restart of input %0d", i))
    `AFS_TB_WITHIN(model.running[i], 140 * TICK_PAIR / 2, $sformatf("the start of input %0d", i))
    $display("%0.3f ns: input %0d restarted and runs again", $realtime, i);
  endtask

  function automatic void order_skip_range(int low, int high, bit skip);
    for (int c = low; c <= high; c++) begin
      order_skip[c] = skip;
    end
  endfunction

  task automatic order_expect_counters(int i, int uncorrectable, int missing, int corrected = 0, int checksum = 0);
    expect_counter(REG_UNCORRECTABLE + 12'(i), uncorrectable, $sformatf("UNCORRECTABLE%0d", i));
    expect_counter(REG_MISSING + 12'(i), missing, $sformatf("MISSING%0d", i));
    expect_counter(REG_CORRECTED + 12'(i), corrected, $sformatf("CORRECTED%0d", i));
    expect_counter(REG_CHECKSUM + 12'(i), checksum, $sformatf("CHECKSUM%0d", i));
    expect_counter(REG_DROPPED + 12'(i), 0, $sformatf("DROPPED%0d", i));
  endtask

  function automatic void order_expect_moves(int expected, string what);
    int count;
    count = order_moved(0, 31);
    $display("%0.3f ns: %0d moves %0s", $realtime, count, what);
    if (count != expected) begin
      step_error($sformatf("%0d moves %0s, %0d expected", count, what, expected));
    end
  endfunction

  function automatic void order_verdict(string name, int rounds_wanted);
    if (order_rounds < rounds_wanted) begin
      step_error($sformatf("only %0d rounds judged, %0d wanted", order_rounds, rounds_wanted));
    end
    $display("%0.3f ns: %0d issues judged against the ready level, %0d below it, %0d moved channels still ready",
             $realtime, order_issues, order_low_issues, order_moved_ready);
    step_verdict($sformatf("group_order %0s", name), 0, 0);
  endfunction

  // case lost_pair: group 1's packet lost in one period and group 3's in the next
  task automatic order_lost_pair(string name);
    int p;
    order_bring_up(1, 1);
    order_start();
    wait_ticks(20);
    order_judge(8, "before the losses");
    order_compare = 1;
    p = order_fault_ahead(3, 1, STEP_LOST);
    void'(order_fault_ahead(4, 3, STEP_LOST));
    $display("%0.3f ns: sample %0d of group 1 and sample %0d of group 3 lost on both inputs", $realtime, p, p + 1);
    order_until_sample(0, p + 2);
    order_until_sample(1, p + 2);
    order_compare = 0;
    order_judge(ORDER_WINDOW_ROUNDS, "after the losses");
    order_expect_moves(0, "on either input");
    for (int i = 0; i < 2; i++) begin
      order_expect_counters(i, 2, 2);
    end
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS, both inputs live and running");
    order_verdict(name, 8 + ORDER_WINDOW_ROUNDS - 4);
  endtask

  // case catch_up_loss: the same pair of losses in the quick catch-up of input 1
  task automatic order_catch_up_loss(string name);
    order_bring_up(1, 1);
    order_fault(1, 11, 1, STEP_LOST);
    order_fault(1, 12, 3, STEP_LOST);
    $display("%0.3f ns: source 1 loses group 1's sample 11 and group 3's sample 12 in its catch-up", $realtime);
    order_start();
    order_judge(40, "after the catch-up");
    order_expect_moves(0, "on either input");
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 2, 2);
    order_verdict(name, 36);
  endtask

  // Hold a source's packets for some sample periods, so that they follow in a quick run. The hold
  // starts between two sample periods.
  task automatic order_burst(int i, int periods);
    `AFS_TB_WITHIN(step_items[i].size() > 0 && (step_items[i][0].frame_start || step_items[i][0].group == step_first_group[i])
                   && step_items[i][0].due > (cycle + 200) * 256, 2 * TICK_PAIR, "a hold between two periods")
    step_gate[i] = 1;
    wait_cycles(longint'(periods) * TICK_PAIR / 2);
    step_gate[i] = 0;
  endtask

  // case errors_no_stop: packet faults, gaps of one block number and late bursts, no group stopping
  task automatic order_errors_no_stop(string name);
    int p;
    int lost [2];
    int missing [2];
    int corrected [2];
    int checksum [2];
    order_bring_up(1, 1);
    order_start();
    wait_ticks(12);
    order_compare = 1;

    // faults by sample period from p; a group-1 fault followed by one of another group is the
    // pattern that the old absent count took for a group that left
    p = step_next_sample[0] + 4;
    for (int i = 0; i < 2; i++) begin
      int q;
      q = step_next_sample[i] + 4 - p;
      order_fault(i, p + q + 0, 2, STEP_LOST);
      order_fault(i, p + q + 3, 1, STEP_SKIPPED);
      order_fault(i, p + q + 4, 2, STEP_LOST);
      order_fault(i, p + q + 8, 4, STEP_SKIPPED);
      order_fault(i, p + q + 10, 3, STEP_CORRECTED);
      order_fault(i, p + q + 12, 1, STEP_CHECKSUM);
      order_fault(i, p + q + 13, 4, STEP_LOST);
      order_fault(i, p + q + 16, 2, STEP_LOST);
      order_fault(i, p + q + 16, 3, STEP_CHECKSUM);
      order_fault(i, p + q + 20, 1, STEP_CORRECTED);
      order_fault(i, p + q + 22, 3, STEP_SKIPPED);
      order_fault(i, p + q + 26, 1, STEP_LOST);
      order_fault(i, p + q + 28, 1, STEP_LOST);
      order_fault(i, p + q + 29, 4, STEP_CHECKSUM);
      lost[i] = 6;
      missing[i] = 12;
      corrected[i] = 2;
      checksum[i] = 3;
    end
    $display("%0.3f ns: 16 packet faults on each input from sample %0d", $realtime, p);

    // bursts: both sources held four periods, then source 1 alone five, each over some faults
    order_until_sample(0, p + 2);
    fork
      order_burst(0, 4);
      order_burst(1, 4);
    join
    $display("%0.3f ns: both sources sent four sample periods late in a quick run", $realtime);
    order_until_sample(1, p + 24);
    order_burst(1, 5);
    $display("%0.3f ns: source 1 sent five sample periods late in a quick run", $realtime);
    order_until_sample(0, p + 32);
    order_until_sample(1, p + 32);
    order_compare = 0;
    order_judge(ORDER_WINDOW_ROUNDS, "after the faults");
    order_expect_moves(0, "on either input");
    for (int i = 0; i < 2; i++) begin
      order_expect_counters(i, lost[i], missing[i], corrected[i], checksum[i]);
    end
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS, both inputs live and running");
    order_verdict(name, 30 + ORDER_WINDOW_ROUNDS);
  endtask

  // case order: groups 3 and 4 ahead of group 1 in every sample period from power-up. Their
  // packets of the first period are written while the input waits for group 1 and count 1, and on
  // their return group 1's next packet hits them and moves them.
  task automatic order_leading(string name);
    order_bring_up(1, 3);
    order_start();
    order_judge(20, "from the start with groups 3 and 4 first");
    order_expect_moves(0, "from the start");

    // groups 3 and 4 stop for ten periods and return
    step_groups[0] = 4'b0011;
    step_groups[1] = 4'b0011;
    $display("%0.3f ns: groups 3 and 4 stop on both inputs", $realtime);
    wait_ticks(10);
    step_groups[0] = 4'b1111;
    step_groups[1] = 4'b1111;
    $display("%0.3f ns: groups 3 and 4 return", $realtime);
    order_after_warm_up(8, 15);
    order_judge(ORDER_ROUNDS, "after the return");
    order_expect_moves(16, "after the return");
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 0);
    order_verdict(name, 20 + ORDER_ROUNDS - 4);
  endtask

  // case order_change: groups 3 and 4 come after group 1 from power-up and move ahead of it while
  // the inputs run, then stop for ten periods and return ahead of group 1. An order learned at the
  // start would take the returning groups for a period behind; the audio clock keeps them in step,
  // and group 1's next packet moves them on their return.
  task automatic order_change(string name);
    order_bring_up(1, 1);
    order_start();
    order_judge(10, "with group 1 first");
    for (int i = 0; i < 2; i++) begin
      step_first_group[i] = 3;
    end
    $display("%0.3f ns: groups 3 and 4 ahead of group 1 from sample %0d of source 0 and %0d of source 1", $realtime,
             step_next_sample[0], step_next_sample[1]);
    order_judge(10, "after the change of order");
    order_expect_moves(0, "after the change of order");

    // groups 3 and 4 stop for ten periods and return
    return_groups(4'b0011);
    $display("%0.3f ns: groups 3 and 4 stop on both inputs", $realtime);
    wait_ticks(10);
    return_groups(4'b1111);
    $display("%0.3f ns: groups 3 and 4 return", $realtime);
    order_after_warm_up(8, 15);
    order_judge(ORDER_ROUNDS, "after the return");
    order_expect_moves(16, "after the return");
    if (order_hit_moved(0, 31) != 16) begin
      step_error($sformatf("%0d of the moves by a hit of group 1's packet, 16 expected", order_hit_moved(0, 31)));
    end
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 0);
    order_verdict(name, 10 + 10 + ORDER_ROUNDS - 6);
  endtask

  // case order_late: groups 2, 3 and 4 send each sample one, two and three periods after group
  // 1's, so that their packets match the older entries of the phase history. Groups 3 and 4 stop
  // for ten periods and return, and each is moved at its first write by a match two or three
  // group-1 writes back.
  task automatic order_late(string name);
    order_bring_up(1, 1);
    for (int i = 0; i < 2; i++) begin
      for (int g = 1; g < 4; g++) begin
        step_trail[i][g] = g;
      end
    end
    order_start();
    order_judge(10, "with groups 2 to 4 one to three periods late");
    order_expect_moves(0, "from the start");

    // groups 3 and 4 stop for ten periods and return
    return_groups(4'b0011);
    $display("%0.3f ns: groups 3 and 4 stop on both inputs", $realtime);
    wait_ticks(10);
    return_groups(4'b1111);
    $display("%0.3f ns: groups 3 and 4 return", $realtime);
    order_after_warm_up(8, 15);
    order_judge(ORDER_ROUNDS, "after the return");
    order_expect_moves(16, "after the return");
    $display("%0.3f ns: writes matched to group-1 writes 0 to 3 back: %0d, %0d, %0d and %0d, %0d moves by a hit", $realtime,
             order_matches[0], order_matches[1], order_matches[2], order_matches[3], order_hit_moved(0, 31));
    if (order_matches[1] == 0 || order_matches[2] == 0 || order_matches[3] == 0 || order_hit_moved(0, 31) != 0) begin
      step_error("the late groups did not match entries 1 to 3 of the history, or a hit moved a channel");
    end
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 0);
    order_verdict(name, 10 + ORDER_ROUNDS - 4);
  endtask

  // case order_restart: groups 3 and 4 first, then a gap of two in group 1 of input 1 with a quick
  // catch-up, so that input 1 restarts between a period's group 3 and 4 packets and its group 1.
  // Groups 3 and 4 wrote that period before the restart, so they count 0 through it and group 1's
  // next packet moves them.
  task automatic order_restart(string name);
    order_bring_up(1, 3);
    order_start();
    order_judge(10, "from the start with groups 3 and 4 first");

    // skip two block numbers of group 1 over a held run of four periods
    fork
      order_burst(1, 4);
      begin
        `AFS_TB_UNTIL(step_gate[1])
        step_dbn[1][0] = 8'(int'(step_dbn[1][0]) % 255 + 1);
        step_dbn[1][0] = 8'(int'(step_dbn[1][0]) % 255 + 1);
      end
    join
    $display("%0.3f ns: source 1 sent four periods late in a quick run, group 1 two block numbers on", $realtime);
    order_wait_restart(1);
    order_warm_up(24, 31, "channels 24 to 31");
    wait_ticks(ORDER_FADE_TICKS);
    order_judge(ORDER_ROUNDS, "after the restart");
    order_expect_moves(8, "after the restart");
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 1);
    order_verdict(name, 10 + ORDER_ROUNDS - 4);
  endtask

  // case single_pause: group 3 leaves out one sample period and its block numbers run on, so its
  // next packet matches group 1's newest write and moves it by one sample
  task automatic order_single_pause(string name);
    int p;
    order_bring_up(1, 1);
    order_start();
    wait_ticks(10);
    order_judge(8, "before the pause");
    p = order_fault_ahead(3, 3, STEP_PAUSED);
    $display("%0.3f ns: group 3 pauses for sample %0d on both inputs", $realtime, p);

    // the other pairs stay in step through the warm-up
    order_skip_range(0, 3, 1);
    order_skip_range(16, 19, 1);
    order_compare = 1;
    order_after_warm_up(8, 11);
    order_compare = 0;
    order_skip_range(0, 31, 0);
    order_judge(ORDER_ROUNDS, "after the warm-up");
    order_expect_moves(8, "after the pause");
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 0);
    order_verdict(name, 8 + ORDER_FADE_TICKS + ORDER_ROUNDS - 6);
  endtask

  // case stall_return: groups 3 and 4 stop, a stall of emb_ready resynchronises each input at a
  // credit tick, and the groups come back after it
  localparam longint ORDER_STALL_AFTER = 15000;
  localparam int ORDER_STALL_TICKS = 19;
  localparam int ORDER_AWAY_PERIODS = 75;

  task automatic order_stall_return(string name);
    longint stopped_at;
    order_bring_up(1, 1);
    order_start();
    wait_ticks(10);
    order_judge(8, "before the stop");

    step_groups[0] = 4'b0011;
    step_groups[1] = 4'b0011;
    stopped_at = cycle;
    $display("%0.3f ns: groups 3 and 4 stop on both inputs", $realtime);
    wait_cycles(ORDER_STALL_AFTER);
    sink.hold = 1;
    wait_cycles(longint'(ORDER_STALL_TICKS) * TICK_PAIR / 2);
    sink.hold = 0;
    $display("%0.3f ns: emb_ready low for %0d ticks from cycle %0d, %0d and %0d resynchronisations of inputs 0 and 1 at a credit tick",
             $realtime, ORDER_STALL_TICKS, cycle - longint'(ORDER_STALL_TICKS) * TICK_PAIR / 2, order_tick_resyncs[0],
             order_tick_resyncs[1]);
    if (order_tick_resyncs[0] == 0 || order_tick_resyncs[1] == 0) begin
      fail("the stall did not resynchronise both inputs at a credit tick");
    end
    `AFS_TB_UNTIL(cycle >= stopped_at + longint'(ORDER_AWAY_PERIODS) * TICK_PAIR / 2)
    step_groups[0] = 4'b1111;
    step_groups[1] = 4'b1111;
    $display("%0.3f ns: groups 3 and 4 return after %0d sample periods", $realtime, ORDER_AWAY_PERIODS);
    order_after_warm_up(8, 15);
    order_judge(ORDER_ROUNDS, "after the return");
    order_expect_moves(16, "after the return");
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 0);
    order_verdict(name, 8 + ORDER_ROUNDS - 4);
  endtask

  // case ready_after_resync: input 1 stored at a target of 56, with group 1 alone, so that its
  // channels issue only once their fill reaches the level of 64 and fall 8 samples behind the
  // tracked position. A stall of the frame-store write link takes them to d = 16. The four
  // channels fill the write buffer together, so none is behind at the resynchronisation of the
  // next credit tick, where the old position still gives a fill of 64 or more and the tracked one
  // about 56. Then source 1 stops until the loss time-out and sends on, and one more stall follows.
  localparam int ORDER_LOW_TARGET = 56;
  localparam int ORDER_STALLS = 3;
  localparam int ORDER_LOSS_PERIODS = 11;

  // Hold fs_wr_ready low until every present channel of input 1 stands at d >= 16, then wait for
  // the resynchronisation.
  task automatic order_write_stall();
    int resyncs;
    int moved;
    resyncs = order_tick_resyncs[1];
    moved = order_moved_ready;
    `AFS_TB_WITHIN(model.credit_tick[1], 2 * TICK_PAIR, "a credit tick of input 1")
    store.wr_hold = 1;
    `AFS_TB_WITHIN(model.input_stalled[1], 20 * TICK_PAIR / 2, "d >= 16 on every present channel of input 1")
    wait_cycles(200);
    store.wr_hold = 0;
    `AFS_TB_WITHIN(order_tick_resyncs[1] > resyncs, 2 * TICK_PAIR, "the resynchronisation of input 1")
    wait_cycles(4);
    $display("%0.3f ns: cycle %0d: input 1 resynchronised at a credit tick after a write stall, %0d of its channels still ready at the old position",
             $realtime, cycle - 4, order_moved_ready - moved);
    wait_ticks(6);
  endtask

  task automatic order_ready_after_resync(string name);
    int moved_earlier;
    order_bring_up(0, 1);
    step_groups[1] = 4'b0001;
    order_start();
    wait_ticks(8);

    // a lower target, and a restart of input 1 by a gap of two in group 1
    regs.write(REG_RATE, rate_word(ORDER_LOW_TARGET, 8, 20, 9));
    step_dbn[1][0] = 8'(int'(step_dbn[1][0]) % 255 + 1);
    step_dbn[1][0] = 8'(int'(step_dbn[1][0]) % 255 + 1);
    $display("%0.3f ns: RATE target %0d, group 1 of source 1 two block numbers on", $realtime, ORDER_LOW_TARGET);
    order_wait_restart(1);
    wait_ticks(20);
    moved_earlier = order_moved_ready;
    for (int k = 0; k < ORDER_STALLS; k++) begin
      order_write_stall();
    end

    // loss time-out of input 1, then one more stall
    `AFS_TB_WITHIN(step_items[1].size() > 0 && (step_items[1][0].frame_start || step_items[1][0].group == 1)
                   && step_items[1][0].due > (cycle + 200) * 256, 2 * TICK_PAIR, "a hold between two periods")
    step_gate[1] = 1;
    wait_ticks(ORDER_LOSS_PERIODS);
    step_gate[1] = 0;
    $display("%0.3f ns: source 1 held for %0d sample periods, input 1 %0s", $realtime, ORDER_LOSS_PERIODS,
             model.live[1] ? "live" : "lost");
    `AFS_TB_WITHIN(model.running[1], 140 * TICK_PAIR / 2, "the start of input 1 after the loss")
    wait_ticks(20);
    order_write_stall();
    if (order_moved_ready == moved_earlier) begin
      step_error("no channel of input 1 was still ready at its old position after a resynchronisation");
    end
    order_expect_moves(0, "on either input");
    order_verdict(name, 0);
  endtask

  // case loss_at_offer: group 4 comes first in each period, and group 1 stays away until the loss
  // time-out clears the live bit at the edge of group 4's CH1 offer. Group 1 returns with its packet
  // of that period, which carries the phase of group 4's packet. The offer at the clearing edge is
  // discarded, so the clear of the kept phases wins and group 1's packet hits nothing. Channel 16i+12,
  // whose sample was discarded, counts 0 through the restart and is moved by the hit of group 1's
  // packet of the next period. The restart and the warm-up hide from the ports which of the two
  // packets moved it, so the hits of group 1's returning packet are read from the model.
  localparam longint ORDER_LOSS_CYCLES = 16384;

  longint order_group1_offer [2];
  longint order_group4_offer [2];
  longint order_lost_at [2] = '{-1, -1};
  logic [15:0] order_lost_phase [2];
  logic [15:0] order_return_phase [2];
  logic [3:1] order_return_hits [2];
  bit order_lost_offer [2];

  // Take group 1's first offers, group 4's CH1 offers and the loss time-outs from the model.
  always @(negedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (model.first_offer[i]) begin
        order_group1_offer[i] = cycle;
        if (order_lost_at[i] >= 0 && order_return_phase[i] === 16'hxxxx) begin
          order_return_phase[i] = model.pending_packet[i].phase;
          order_return_hits[i] = model.offer_align[i].hits;
        end
      end
      if (model.phase_offer[i] && model.pending_packet[i].group == 2'd3 && !model.offer_stand_in[i]) begin
        order_group4_offer[i] = cycle;
      end
      if (model.lost[i] && order_lost_at[i] < 0) begin
        order_lost_at[i] = cycle;
        order_lost_offer[i] = model.phase_offer[i] && model.pending_packet[i].group == 2'd3;
        order_lost_phase[i] = model.pending_packet[i].phase;
      end
    end
  end

  // position in the plan of a source's packet of a group and sample, or -1
  function automatic int order_planned(int i, int group, int n);
    foreach (step_items[i][k]) begin
      if (!step_items[i][k].frame_start && step_items[i][k].group == group && step_items[i][k].sample == n) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Stop group 1 of a source after sample n - 1 and time a later period so that group 4's CH1 offer
  // falls in the cycle whose edge the loss time-out clears. Returns the sample of that period.
  task automatic order_time_loss(int i, int n, output int meet);
    longint due;
    longint latency;
    longint loss_at;
    longint target;
    longint shift;
    int periods;
    `AFS_TB_WITHIN(order_planned(i, 4, n) >= 0, 2 * TICK_PAIR, $sformatf("the plan of sample %0d of source %0d", n, i))
    due = step_items[i][order_planned(i, 4, n)].due;
    for (int k = n; k < n + 40; k++) begin
      step_faults[i][4 * k] = STEP_PAUSED;
    end

    // measure the cycles from a packet's due time to its CH1 offer
    order_group4_offer[i] = -1;
    `AFS_TB_WITHIN(order_group4_offer[i] >= 0, TICK_PAIR, $sformatf("group 4's offer of sample %0d on input %0d", n, i))
    latency = order_group4_offer[i] - (due + 255) / 256;
    loss_at = order_group1_offer[i] + ORDER_LOSS_CYCLES;
    target = (loss_at - latency + (order_break == "offer_edge" ? 1 : 0)) * 256;

    // shift the periods from n + 1 on, by at most half a period
    periods = int'((target - due + STEP_PERIOD / 2) / STEP_PERIOD);
    shift = target - due - longint'(periods) * STEP_PERIOD;
    if (order_planned(i, 4, n + 1) >= 0) begin
      fail($sformatf("sample %0d of source %0d was planned before its time could be shifted", n + 1, i));
    end
    step_next_due[i] += shift;
    meet = n + periods;
    for (int k = meet; k < n + 40; k++) begin
      step_faults[i].delete(4 * k);
    end
    $display("%0.3f ns: source %0d: group 1 sends nothing from sample %0d to %0d, group 4's packet of sample %0d due in cycle %0d, %0d cycles before the loss time-out in cycle %0d",
             $realtime, i, n, meet - 1, meet, target / 256, latency, loss_at);
  endtask

  task automatic order_loss_at_offer(string name);
    int meet [2];
    for (int i = 0; i < 2; i++) begin
      order_lost_at[i] = -1;
      order_return_phase[i] = 'x;
    end

    // Beats come in every cycle, so that an offer follows its packet's due time by a fixed latency.
    sdi0.gaps = 0;
    sdi1.gaps = 0;
    order_bring_up(1, 4);
    order_start();
    order_judge(10, "from the start with group 4 first");
    order_expect_moves(0, "from the start");

    // group 1 away until the loss time-out meets group 4's CH1 offer
    fork
      order_time_loss(0, step_next_sample[0] + 1, meet[0]);
      order_time_loss(1, step_next_sample[1] + 1, meet[1]);
    join
    for (int i = 0; i < 2; i++) begin
      `AFS_TB_WITHIN(order_lost_at[i] >= 0 && order_return_phase[i] !== 16'hxxxx, 14 * TICK_PAIR,
                     $sformatf("the loss of input %0d and group 1's return", i))
      $display("%0.3f ns: input %0d lost in cycle %0d, %0s group 4's CH1 offer of phase %0d; group 1 returns with phase %0d, hits %b",
               $realtime, i, order_lost_at[i], order_lost_offer[i] ? "at" : "not at", order_lost_phase[i],
               order_return_phase[i], order_return_hits[i]);
      if (!order_lost_offer[i] || order_lost_phase[i] != 16'(meet[i])) begin
        step_error($sformatf("the loss of input %0d in cycle %0d missed group 4's CH1 offer of sample %0d", i,
                             order_lost_at[i], meet[i]));
      end
      if (order_return_phase[i] != 16'(meet[i])) begin
        step_error($sformatf("group 1 of input %0d returned with phase %0d, not %0d", i, order_return_phase[i],
                             meet[i]));
      end
      if (order_return_hits[i] != 3'b000) begin
        step_error($sformatf("group 1's returning packet on input %0d hit groups %b of the model, though the loss cleared the kept phases",
                             i, order_return_hits[i]));
      end
    end

    // channel 16i+12 moved by a hit of group 1's second packet, then in step
    fork
      order_wait_restart(0);
      order_wait_restart(1);
    join
    for (int i = 0; i < 2; i++) begin
      order_warm_up(16 * i + 12, 16 * i + 12, $sformatf("channel %0d", 16 * i + 12));
    end
    wait_ticks(ORDER_FADE_TICKS);
    order_judge(ORDER_ROUNDS, "after the loss");
    order_expect_moves(2, "after the loss");
    if (order_hit_moved(0, 31) != 2) begin
      step_error($sformatf("%0d of the moves by a hit of group 1's packet, 2 expected", order_hit_moved(0, 31)));
    end
    order_expect_counters(0, 0, 0);
    order_expect_counters(1, 0, 0);
    order_verdict(name, 10 + ORDER_ROUNDS - 4);
  endtask

  // run: one case named with +order_case
  task automatic run_group_order();
    string name;
    watchdog_limit = 16ms;
    if (!$value$plusargs("order_case=%s", name)) begin
      fail("+order_case must name a case");
    end
    case (name)
      "lost_pair": order_lost_pair(name);
      "catch_up_loss": order_catch_up_loss(name);
      "errors_no_stop": order_errors_no_stop(name);
      "order": order_leading(name);
      "order_change": order_change(name);
      "order_late": order_late(name);
      "order_restart": order_restart(name);
      "single_pause": order_single_pause(name);
      "stall_return": order_stall_return(name);
      "ready_after_resync": order_ready_after_resync(name);
      "loss_at_offer": order_loss_at_offer(name);
      default: fail($sformatf("unknown +order_case %0s", name));
    endcase
  endtask
