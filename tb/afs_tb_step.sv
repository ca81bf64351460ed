// Channels of an input kept in step

  // One sample period of 48 kHz, in 1/256 cycle
  localparam longint STEP_PERIOD = 64'd432000;

  // +step_quiet leaves out the event of each case, so that its checks must pass on any design.
  // +step_break=NAME puts a fault into one expectation (signal, silence, output, rejoin), to see it
  // fail.
  bit step_quiet = 0;
  string step_break = "";

  initial begin
    step_quiet = $test$plusargs("step_quiet");
    void'($value$plusargs("step_break=%s", step_break));
  end

  // failed checks shown per case
  int step_shown = 0;

  function automatic void step_error(string message);
    errors++;
    if (step_shown < 10) begin
      $display("%0.3f ns: ERROR %0s", $realtime, message);
    end
    step_shown++;
  endfunction

  // test source

  // A source sends each sample as one packet for every group that it embeds, the packets a spread
  // apart in group order from its first group (group 1 unless the case sets another, after 4 comes
  // 1), and a frame start before the first sample of each frame.
  // The prefill goes at once, and the other samples follow one a sample period from the end of the
  // prefill, or from a time that the case sets.
  typedef struct {
    longint due;
    bit     frame_start;
    int     group;
    int     sample;
  } step_item_t;

  bit step_source_on [2];
  int step_next_sample [2];
  longint step_next_due [2];
  bit step_timed [2];
  bit step_hold [2];
  int step_prefill [2];
  int step_frame [2];
  int step_spread [2];
  int step_first_group [2];
  logic [3:0] step_groups [2];
  int step_signal [32];
  int step_early_start [2];
  int step_early_frame [2];
  int step_lost_sample [2];
  int step_lost_group [2];
  int step_starts [2];
  bit step_gate [2];
  logic [7:0] step_dbn [2][4];
  step_item_t step_items [2][$];

  // CLK of a packet: its sample number plus the group's offset, 0 unless the case sets one, so
  // that a group with an offset carries a phase of its own
  logic [15:0] step_clk_offset [2][4];

  // sample periods by which a group's packets follow group 1's, 0 unless the case sets them: the
  // group sends its packet of sample n - trail after group 1's packet of sample n
  int step_trail [2][4];

  // Faults of single packets, by source and by sample * 4 + group - 1. A skipped packet is not sent
  // and uses up its block number, a paused one is not sent and leaves it to the next packet.
  typedef enum int {
    STEP_LOST,
    STEP_SKIPPED,
    STEP_PAUSED,
    STEP_CORRECTED,
    STEP_CHECKSUM
  } step_fault_t;

  step_fault_t step_faults [2][int];

  // Signals from STEP_TONE on are sines of 3,000,000 LSB, 700 Hz and 100 Hz more for each. A tone
  // holds its value from sample n to n + 1 where step_flat marks n, so that the stand-in for a
  // lost packet n carries the samples that the packet would have carried.
  localparam int STEP_TONE = 1000;

  bit step_flat [2][int];

  function automatic logic signed [23:0] step_value(int i, int signal, int n);
    real hertz;
    int held;
    if (signal < STEP_TONE) begin
      return sample_value(signal, n);
    end
    held = 0;
    foreach (step_flat[i][k]) begin
      held += k < n ? 1 : 0;
    end
    hertz = 700.0 + 100.0 * real'(signal - STEP_TONE);
    return 24'(longint'($floor(3000000.0 * $sin(2.0 * 3.141592653589793 * hertz * real'(n - held) / 48000.0) + 0.5)));
  endfunction

  // Reset a source to whole frames of all four groups, each channel carrying its own signal.
  function automatic void step_source_reset(int i);
    step_source_on[i] = 0;
    step_items[i].delete();
    step_next_sample[i] = 0;
    step_next_due[i] = 0;
    step_timed[i] = 0;
    step_hold[i] = 0;
    step_prefill[i] = 0;
    step_frame[i] = 6;
    step_spread[i] = 0;
    step_first_group[i] = 1;
    step_groups[i] = 4'hF;
    step_early_start[i] = -1;
    step_early_frame[i] = -1;
    step_lost_sample[i] = -1;
    step_lost_group[i] = 0;
    step_starts[i] = 0;
    step_gate[i] = 0;
    step_faults[i].delete();
    step_flat[i].delete();
    for (int g = 0; g < 4; g++) begin
      step_dbn[i][g] = 8'd1;
      step_clk_offset[i][g] = 16'd0;
      step_trail[i][g] = 0;
    end
    for (int c = 16 * i; c < 16 * i + 16; c++) begin
      step_signal[c] = c;
    end
  endfunction

  function automatic void step_push(int i, logic [12:0] word);
    if (i == 0) begin
      sdi0.words.push_back(word);
    end else begin
      sdi1.words.push_back(word);
    end
  endfunction

  function automatic int step_queued(int i);
    return i == 0 ? sdi0.words.size() : sdi1.words.size();
  endfunction

  // Send a blanking SAV, then an active one marking the frame start.
  function automatic void step_push_frame_start(int i);
    if (i == 0) begin
      sdi0.push_trs(1'b1, 1'b0, 1'b0);
      sdi0.push_trs(1'b0, 1'b0, 1'b1);
    end else begin
      sdi1.push_trs(1'b1, 1'b0, 1'b0);
      sdi1.push_trs(1'b0, 1'b0, 1'b1);
    end
    step_starts[i]++;
  endfunction

  // Send one packet; a lost one has two bits of one BCH lane inverted, which no receiver corrects.
  // A corrected one has one bit inverted, and a checksum fault a wrong CS bit 0.
  function automatic void step_push_packet(int i, int group, int n, bit lost, bit corrected = 0,
                                           bit checksum_bad = 0);
    logic [30:0][9:0] w;
    logic signed [23:0] value;
    logic [5:0][7:0] ecc;
    logic [15:0] phase;
    w[0] = 10'h000;
    w[1] = 10'h3FF;
    w[2] = 10'h3FF;
    w[3] = group_did(group);
    w[4] = udw(step_dbn[i][group-1]);
    step_dbn[i][group-1] = step_dbn[i][group-1] == 8'd255 ? 8'd1 : step_dbn[i][group-1] + 8'd1;
    w[5] = 10'h218;
    phase = 16'(n) + step_clk_offset[i][group-1];
    w[6] = udw(phase[7:0]);
    w[7] = udw(phase[15:8]);
    for (int c = 0; c < 4; c++) begin
      value = step_value(i, step_signal[16 * i + 4 * (group - 1) + c], n);
      w[8 + 4*c] = udw({value[3:0], n % 192 == 0, 3'b000});
      w[9 + 4*c] = udw(value[11:4]);
      w[10 + 4*c] = udw(value[19:12]);
      w[11 + 4*c] = udw({^value, 3'b000, value[23:20]});
    end
    ecc = bch_ecc(w[23:0]);
    for (int k = 0; k < 6; k++) begin
      w[24 + k] = udw(ecc[k]);
    end
    w[30] = checksum(w);
    if (lost) begin
      w[9][0] ^= 1'b1;
      w[13][0] ^= 1'b1;
    end
    if (corrected) begin
      w[10][3] ^= 1'b1;
    end
    if (checksum_bad) begin
      w[30][0] ^= 1'b1;
    end
    for (int k = 0; k < 31; k++) begin
      step_push(i, {1'b0, k == 30 && group == 1 && !lost, 1'b0, w[k]});
    end
  endfunction

  // Send a packet with its fault, if the case gave one.
  function automatic void step_send(int i, int group, int n);
    int key;
    bit lost;
    key = 4 * n + group - 1;
    lost = n == step_lost_sample[i] && group == step_lost_group[i];
    if (!step_faults[i].exists(key)) begin
      step_push_packet(i, group, n, lost);
      return;
    end
    case (step_faults[i][key])
      STEP_LOST: step_push_packet(i, group, n, 1);
      STEP_SKIPPED: step_dbn[i][group-1] = step_dbn[i][group-1] == 8'd255 ? 8'd1 : step_dbn[i][group-1] + 8'd1;
      STEP_PAUSED: begin
      end
      STEP_CORRECTED: step_push_packet(i, group, n, lost, 1);
      default: step_push_packet(i, group, n, lost, 0, 1);
    endcase
  endfunction

  function automatic void step_add(int i, longint due, bit frame_start, int group, int n);
    step_item_t item;
    item.due = due;
    item.frame_start = frame_start;
    item.group = group;
    item.sample = n;
    step_items[i].push_back(item);
  endfunction

  // Plan the next sample of a source, with its frame start.
  function automatic void step_plan(int i);
    longint at;
    int n;
    n = step_next_sample[i];
    if (step_prefill[i] > 0) begin
      at = 0;
      step_prefill[i]--;
    end else begin
      at = step_next_due[i];
      step_next_due[i] += STEP_PERIOD;
    end
    if (n % step_frame[i] == 0 && n != step_early_start[i]) begin
      step_add(i, at > 64 * 256 ? at - 64 * 256 : 0, 1, 0, n);
    end
    for (int k = 0; k < 4; k++) begin
      int g;
      g = (step_first_group[i] + k - 1) % 4 + 1;
      if (g == 4 && n + 1 == step_early_start[i]) begin
        step_add(i, at + longint'(5 * step_spread[i]) * 128, 1, 0, n);
      end
      if (step_groups[i][g-1] && n >= step_trail[i][g-1]) begin
        step_add(i, at + longint'(k * step_spread[i]) * 256, 0, g, n - step_trail[i][g-1]);
      end
    end
    step_next_sample[i]++;
  endfunction

  always @(negedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (step_source_on[i]) begin

        // time the samples after the prefill from its end, unless the case gave a time
        if (step_items[i].size() == 0 && step_prefill[i] == 0 && !step_timed[i] && !step_hold[i]
            && step_queued(i) == 0) begin
          step_timed[i] = 1;
          step_next_due[i] = (cycle + 64) * 256;
        end
        if (step_items[i].size() == 0 && (step_prefill[i] > 0 || step_timed[i])) begin
          step_plan(i);
        end
        while (step_items[i].size() > 0 && step_items[i][0].due <= cycle * 256 && step_queued(i) < 64
               && !step_gate[i]) begin
          if (step_items[i][0].frame_start) begin
            if (step_items[i][0].sample + 1 == step_early_start[i]) begin
              step_early_frame[i] = step_starts[i];
            end
            step_push_frame_start(i);
          end else begin
            step_send(i, step_items[i][0].group, step_items[i][0].sample);
          end
          void'(step_items[i].pop_front());
          if (step_items[i].size() == 0 && step_prefill[i] > 0) begin
            step_plan(i);
          end
        end
      end
    end
  end

  // Start a source on a link of its own: the link model's lines are held off.
  task automatic step_start_source(int i, int prefill);
    step_prefill[i] = prefill;
    if (i == 0) begin
      sdi0.frame_samples = step_frame[i];
      sdi0.next_line = 64'h3FFF_FFFF_FFFF_FFFF;
      sdi0.active = 1;
    end else begin
      sdi1.frame_samples = step_frame[i];
      sdi1.next_line = 64'h3FFF_FFFF_FFFF_FFFF;
      sdi1.active = 1;
    end
    step_source_on[i] = 1;
    $display("%0.3f ns: source %0d on: %0d samples at once, frames of %0d, groups %b from group %0d, %0d cycles between groups",
             $realtime, i, prefill, step_frame[i], step_groups[i], step_first_group[i], step_spread[i]);
  endtask

  // round starts and outputs

  // last transfer of each input's first channel on fs_wr_, and its last output on emb_
  longint step_first_word_at [2];
  logic [7:0] step_first_tag [2];
  longint step_first_output_at [2];
  int step_words [32];

  // channel of the last output, and of each output while recorded
  int step_last_channel = -1;
  bit step_order_record = 0;
  int step_order [$];

  always @(posedge clk) begin
    if (fs_wr_valid && fs_wr_ready) begin
      step_words[16 * fs_wr_data[63] + int'(fs_wr_data[43:40])]++;
      if (fs_wr_data[43:40] == 4'd0) begin
        step_first_word_at[fs_wr_data[63]] = cycle;
        step_first_tag[fs_wr_data[63]] = fs_wr_data[62:55];
      end
    end
    if (emb_valid && emb_ready && emb_channel[3:0] == 4'd0) begin
      step_first_output_at[emb_channel[4]] = cycle;
    end
    if (emb_valid && emb_ready) begin
      step_last_channel = int'(emb_channel);
      if (step_order_record) begin
        step_order.push_back(int'(emb_channel));
      end
    end
  end

  // Wait for the first channel of an input to start a round, seen at its word or its output.
  task automatic step_round_start(int i, bit stored);
    longint last;
    last = stored ? step_first_word_at[i] : step_first_output_at[i];
    `AFS_TB_WITHIN((stored ? step_first_word_at[i] : step_first_output_at[i]) != last, 4 * TICK_PAIR,
                   $sformatf("a round of input %0d", i))
  endtask

  // equal outputs of channels fed one signal

  // Channels of one group carry the same signal. Between two genlocked ticks each gives the same
  // outputs as the first channel of its group, in the same order. Only rounds that began and ended
  // with the comparison on are judged. While step_join is set, ticks do not end a round, so that a
  // round that an output stall holds back is judged whole.
  int step_group_of [32];
  bit step_compare = 0;
  bit step_join = 0;
  bit step_round_whole = 0;
  logic signed [23:0] step_round [32][$];
  int step_rounds_compared = 0;
  int step_rounds_unequal = 0;

  function automatic string step_values(int c);
    string text;
    text = "";
    foreach (step_round[c][k]) begin
      text = {text, $sformatf(" %0d", step_round[c][k])};
    end
    return step_round[c].size() == 0 ? " none" : text;
  endfunction

  function automatic bit step_same(int a, int b);
    if (step_round[a].size() != step_round[b].size()) begin
      return 0;
    end
    foreach (step_round[a][k]) begin
      if (step_round[a][k] != step_round[b][k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void step_compare_round();
    int first;
    bit unequal;
    bit any;
    unequal = 0;
    any = 0;
    for (int g = 0; g < 32; g++) begin
      first = -1;
      for (int c = 0; c < 32; c++) begin
        if (step_group_of[c] != g) begin
          continue;
        end
        any = any || step_round[c].size() > 0;
        if (first < 0) begin
          first = c;
        end else if (!step_same(first, c)) begin
          if (!unequal) begin
            step_error($sformatf("channels %0d and %0d carry one signal and output%0s against%0s in the round before the tick in cycle %0d",
                                 first, c, step_values(first), step_values(c), cycle));
          end
          unequal = 1;
        end
      end
    end
    step_rounds_compared += any ? 1 : 0;
    step_rounds_unequal += unequal ? 1 : 0;
  endfunction

  always @(posedge clk) begin
    if (emb_valid && emb_ready && step_group_of[emb_channel] >= 0) begin
      step_round[emb_channel].push_back($signed(emb_data[31:8]));
    end
    if (play.is_tick(cycle) && !step_join) begin
      if (step_compare && step_round_whole) begin
        step_compare_round();
      end
      for (int c = 0; c < 32; c++) begin
        step_round[c].delete();
      end
      step_round_whole = step_compare;
    end
    if (!step_compare) begin
      step_round_whole = 0;
    end
  end

  // silent channels

  bit step_silent [32];
  int step_silent_checked = 0;
  int step_loud = 0;

  always @(posedge clk) begin
    if (emb_valid && emb_ready && step_silent[emb_channel]) begin
      step_silent_checked++;
      if (emb_data[31:8] != 24'd0) begin
        step_loud++;
        if (step_loud <= 3) begin
          step_error($sformatf("channel %0d, which wrote no audio, output %0d in stored mode", emb_channel,
                               $signed(emb_data[31:8])));
        end else begin
          errors++;
        end
      end
    end
  end

  // bring-up and case frame

  bit step_table_loaded = 0;
  int step_errors_before = 0;
  longint step_case_start = 0;

  // Clear the bench's own state of a case.
  function automatic void step_clear();
    for (int i = 0; i < 2; i++) begin
      step_source_reset(i);
      reads_check[i] = 0;
      step_first_word_at[i] = -1;
      step_first_tag[i] = '0;
      step_first_output_at[i] = -1;
    end
    for (int c = 0; c < 32; c++) begin
      step_group_of[c] = -1;
      step_silent[c] = 0;
      step_words[c] = 0;
    end
    step_compare = 0;
    step_join = 0;
    step_last_channel = -1;
    step_order_record = 0;
    step_order.delete();
    step_rounds_compared = 0;
    step_rounds_unequal = 0;
    step_silent_checked = 0;
    step_loud = 0;
    reads_judged = 0;
    reads_before_writes = 0;
    reads_unwritten = 0;
    reads_shown = 0;
    reads_record = 1;
    step_shown = 0;
    step_errors_before = errors;
    step_case_start = cycle;
  endfunction

  // Both initial blocks give the read check its setting, in either order.
  initial begin
    step_clear();
    reads_record = $test$plusargs("reads_check");
    reads_check[0] = reads_record;
    reads_check[1] = reads_record;
  end

  // Reset the core between the cases of one run, with the links and events stopped.
  task automatic step_core_reset();
    sync.running = 0;
    sync.started[0] = 0;
    sync.started[1] = 0;
    sync.sequence_extra_at = -1;
    step_source_on[0] = 0;
    step_source_on[1] = 0;
    sdi0.active = 0;
    sdi1.active = 0;
    store.wr_hold = 0;
    sink.hold = 0;
    @(negedge clk);
    rst_n = 1'b0;
    control = CONTROL_RESET;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(4);
    $display("%0.3f ns: rst_n pulsed before the next case", $realtime);
  endtask

  // Settings with enable low, the table or its first word, then enable and align the tick grid.
  task automatic step_bring_up(bit direct0, bit direct1, bit enabled0, bit enabled1, int target, int frame,
                               int kp = 8, int ki = 20, int kf = 9);
    frame_samples = frame;
    write_control(control_word(0, direct0, direct1, 0, enabled0, enabled1));
    regs.write(REG_RATE, rate_word(target, kp, ki, kf));
    regs.write(REG_FRAMES, 32'(frame));

    // The table stays in the SRAMs across a core reset, but the word below tap 0 is a register.
    if (!step_table_loaded) begin
      load_coefficients(0);
      step_table_loaded = 1;
    end else begin
      regs.write(REG_COEF_ADDR, 32'd0);
      regs.write(REG_COEF_DATA, coefficients[0]);
    end
    write_control(control_word(1, direct0, direct1, 0, enabled0, enabled1));
    fade_sets = 32;
    sink.fade_length = 32;
    store.frame_samples = frame;
    sync.period = longint'(frame) * TICK_PAIR / 2;
    sync.lag = 2;
    for (int i = 0; i < 2; i++) begin
      step_frame[i] = frame;
    end
    sync.sequence_extra_at = cycle + 4;
    `AFS_TB_WITHIN(play.aligned, 100, "the alignment of the tick grid")
    $display("%0.3f ns: enabled, input 0 %0s%0s, input 1 %0s%0s, target %0d, frames of %0d, fade 32, tick grid aligned",
             $realtime, direct0 ? "direct" : "stored", enabled0 ? "" : " (disabled)", direct1 ? "direct" : "stored",
             enabled1 ? "" : " (disabled)", target, frame);
  endtask

  // Start the frame synchronizer's events and wait for playback of a stored input.
  task automatic step_play(int i);
    start_sync();
    `AFS_TB_WITHIN(int'(play.state[i]) == 2, 12 * sync.period, $sformatf("playback of input %0d", i))
    $display("%0.3f ns: input %0d plays frame %0d, newest written %0d", $realtime, i, play.frame[i], play.newest[i]);
  endtask

  // Write counts of an input's channels, between two rounds.
  function automatic string step_counts(int i);
    string text;
    text = "";
    for (int c = 16 * i; c < 16 * i + 16; c++) begin
      text = {text, $sformatf(" %0d", step_words[c])};
    end
    return text;
  endfunction

  // Close a case with its verdict line.
  function automatic void step_verdict(string name, int reads_wanted, int rounds_wanted);
    int failed;
    if (reads_judged < reads_wanted) begin
      step_error($sformatf("%0s: only %0d frame-store reads judged, %0d wanted", name, reads_judged, reads_wanted));
    end
    if (step_rounds_compared < rounds_wanted) begin
      step_error($sformatf("%0s: only %0d rounds compared, %0d wanted", name, step_rounds_compared, rounds_wanted));
    end
    failed = errors - step_errors_before;
    if (step_shown > 10) begin
      $display("%0.3f ns: %0s: %0d more failed checks not shown", $realtime, name, step_shown - 10);
    end
    $display("%0.3f ns: %0s %0s after %0d cycles: %0d reads judged, %0d of words never written, %0d rounds compared, %0d unequal, %0d silent outputs checked, %0d loud",
             $realtime, name, failed == 0 ? "passed" : "FAILED", cycle - step_case_start, reads_judged, reads_unwritten,
             step_rounds_compared, step_rounds_unequal, step_silent_checked, step_loud);
  endfunction

  // case 1a: a ready-level change inside a round of a stored input

  task automatic run_step_level();
    int frame;
    step_clear();
    step_bring_up(0, 1, 1, 0, 72, 4);
    step_start_source(0, 72);
    step_play(0);
    reads_check[0] = 1;

    // Write the level three times, each a round later and further into input 0's round, so that an
    // access edge falls between two issues of a round.
    for (int k = 0; k < (step_quiet ? 0 : 3); k++) begin
      step_round_start(0, 1);
      wait_cycles(60 + 120 * k);
      regs.write(REG_CHANNEL, k % 2 == 0 ? 32'd65 : 32'd64);
      $display("%0.3f ns: ready level %0d written from %0d cycles after channel 0's word", $realtime,
               k % 2 == 0 ? 65 : 64, 60 + 120 * k);
    end
    step_round_start(0, 1);
    frame = step_first_tag[0];
    wait_cycles(800);
    $display("%0.3f ns: words of input 0 so far, by channel, between two rounds:%0s", $realtime, step_counts(0));

    // playback reads the frames written around the writes
    step_play_past(0, frame);
    step_verdict("step_level", 200, 0);
  endtask

  // case 1b: a write-buffer stall that reaches a deficit of 16 inside a round of a stored input

  task automatic run_step_stall();
    longint held_from;
    int frame;
    step_clear();
    step_bring_up(1, 0, 0, 1, 72, 4);
    step_start_source(1, 72);
    step_play(1);
    reads_check[1] = 1;

    // Hold fs_wr_ready low for 16.5 credit ticks of input 1 from just after its channel 16 has
    // written the sample of a round, so that the 16th tick falls in the stall and the 17th after it.
    step_round_start(1, 1);
    store.wr_hold = !step_quiet;
    held_from = cycle;
    wait_cycles(longint'(33) * TICK_PAIR / 4);
    store.wr_hold = 0;
    if (!step_quiet) begin
      $display("%0.3f ns: fs_wr_ready held low for %0d cycles from channel 16's word", $realtime, cycle - held_from);
    end
    wait_ticks(3);
    step_round_start(1, 1);
    frame = step_first_tag[1];
    wait_cycles(800);
    $display("%0.3f ns: words of input 1 so far, by channel, between two rounds:%0s", $realtime, step_counts(1));

    // playback reads the frames written after the stall
    step_play_past(1, frame);
    step_verdict("step_stall", 200, 0);
  endtask

  // case 1b: an emb_ready stall that reaches a deficit of 16 inside a round of a direct input

  task automatic run_step_emb_stall();
    longint held_from;
    step_clear();
    step_bring_up(1, 1, 1, 0, 72, 6);
    for (int c = 0; c < 16; c++) begin
      step_signal[c] = 1;
      step_group_of[c] = 0;
    end
    step_signal[9] = step_break == "signal" ? 2 : 1;
    step_start_source(0, 72);
    wait_running(2'b01);

    // every channel gives the same ramp before the stall
    wait_ticks(2);
    step_compare = 1;
    wait_ticks(4);
    step_compare = 0;

    // Hold emb_ready low for 16.5 ticks from just after channel 0's output of a round, so that the
    // 16th tick falls in the stall and the 17th after it.
    step_round_start(0, 0);
    sink.hold = !step_quiet;
    held_from = cycle;
    wait_cycles(longint'(33) * TICK_PAIR / 4);
    sink.hold = 0;
    if (!step_quiet) begin
      $display("%0.3f ns: emb_ready held low for %0d cycles from channel 0's output", $realtime, cycle - held_from);
    end

    // once the backlog has drained, the channels give equal rounds again
    wait_ticks(12);
    step_compare = 1;
    wait_ticks(6);
    step_compare = 0;
    step_verdict("step_emb_stall", 0, 8);
  endtask

  // case: a ready-level change after the first issue of a round that channel 8 opens

  // From a raised level, channels 8 to 15 get ahead of channels 0 to 7, because their groups come
  // first, and channel 8, the first of them after channel 15, opens the round. A stall of emb_ready
  // leaves room for exactly that one sample. The level is raised by 4 between two rounds and changed
  // back after six credit ticks, when channel 8 alone has issued the round (d = 5 against 6 for
  // every other channel).
  localparam int STEP_RAISED_LEVEL = 76;

  task automatic run_step_one_issued();
    string text;
    bit in_order;
    step_clear();
    step_bring_up(1, 1, 1, 0, 72, 6);
    for (int c = 0; c < 16; c++) begin
      step_signal[c] = 1;
      step_group_of[c] = 0;
    end
    step_signal[9] = step_break == "signal" ? 2 : 1;
    step_start_source(0, 72);
    wait_running(2'b01);

    // Send groups 3 and 4 first from here on. Until group 1 has made the input live, a group-3
    // sample is taken in restart and goes to slot 0, which would put channels 8 to 11 a sample ahead.
    step_first_group[0] = 3;
    step_spread[0] = 200;
    $display("%0.3f ns: source 0 sends groups 3, 4, 1 and 2, 200 cycles apart", $realtime);

    // every channel gives the same ramp before the stall
    wait_ticks(2);
    step_compare = 1;
    wait_ticks(4);

    // Hold emb_ready low from channel 8's output of a round, and judge that round whole. Channels
    // 9 to 15 complete it and fill seven of the eight places of the direct-path and output buffers.
    step_last_channel = -1;
    `AFS_TB_WITHIN(step_last_channel == 8, 2 * TICK_PAIR, "an output of channel 8")
    sink.hold = 1;
    step_join = 1;
    $display("%0.3f ns: emb_ready held low from channel 8's output", $realtime);
    wait_cycles(300);

    // raise the level between two rounds
    if (!step_quiet) begin
      regs.write(REG_CHANNEL, 32'(STEP_RAISED_LEVEL));
      $display("%0.3f ns: ready level %0d written after the round", $realtime, STEP_RAISED_LEVEL);
    end

    // change the level back halfway between the sixth and seventh credit ticks after the raise
    for (int k = 0; k < 6; k++) begin
      `AFS_TB_WITHIN(play.is_tick(cycle), TICK_PAIR, "a genlocked tick")
      @(negedge clk);
    end
    wait_cycles(800);
    if (!step_quiet) begin
      regs.write(REG_CHANNEL, 32'd64);
      $display("%0.3f ns: ready level 64 written six ticks after the raise", $realtime);
    end

    // release the output, and see channel 8's sample follow the seven held ones
    step_order_record = 1;
    sink.hold = 0;
    `AFS_TB_WITHIN(step_order.size() >= 8, 400, "eight outputs after the stall")
    text = "";
    in_order = 1;
    for (int k = 0; k < 8; k++) begin
      text = {text, $sformatf(" %0d", step_order[k])};
      in_order = in_order && step_order[k] == (k < 7 ? 9 + k : 8);
    end
    $display("%0.3f ns: first outputs after the stall from channels%0s", $realtime, text);
    if (!step_quiet && !in_order) begin
      step_error($sformatf("the outputs after the stall come from channels%0s, not 9 to 15 and then 8", text));
    end

    // End the held round at the next tick. Without the level changes the channels first spend the
    // credit of the stall, over about three ticks.
    if (step_quiet) begin
      wait_ticks(4);
    end
    step_join = 0;
    wait_ticks(6);
    step_compare = 0;
    step_verdict("step_one_issued", 0, 8);
  endtask

  // case 1c: a direct input switched to stored mode and back, each switch at a genlocked tick

  task automatic run_step_switch();
    step_clear();
    step_bring_up(1, 1, 1, 0, 72, 6);
    for (int c = 0; c < 16; c++) begin
      step_signal[c] = 1;
      step_group_of[c] = 0;
    end
    step_start_source(0, 72);
    wait_running(2'b01);
    wait_ticks(2);
    step_compare = 1;
    if (step_quiet) begin
      wait_ticks(6);
      step_compare = 0;
      step_verdict("step_switch", 0, 5);
      return;
    end

    // to stored mode, comparing the fade-out up to the tick before the switch
    write_control(control_word(1, 0, 1, 0, 1, 0));
    $display("%0.3f ns: input 0 to stored mode", $realtime);
    `AFS_TB_WITHIN(play.switch_ticks[0] <= 1, 34 * TICK_PAIR / 2, "the last tick before the switch of input 0")
    step_compare = 0;
    `AFS_TB_WITHIN(!play.effective_direct[0], TICK_PAIR, "the switch of input 0 to stored mode")
    $display("%0.3f ns: input 0 switched to stored mode", $realtime);

    // back to direct mode 36 ticks after the first write
    wait_ticks(4);
    write_control(control_word(1, 1, 1, 0, 1, 0));
    $display("%0.3f ns: input 0 to direct mode", $realtime);
    `AFS_TB_WITHIN(play.effective_direct[0], 34 * TICK_PAIR / 2, "the switch of input 0 to direct mode")
    $display("%0.3f ns: input 0 switched to direct mode", $realtime);

    // rounds from the first tick after the switch, the fade-in included
    wait_ticks(1);
    step_compare = 1;
    wait_ticks(6);
    step_compare = 0;
    step_verdict("step_switch", 0, 30);
  endtask

  // case 1c: a stored input switched to direct mode inside one of its rounds

  // Cycles from a credit tick of input 1 to the next genlocked tick. Channel 16 issues in the cycle
  // after the tick, and its word is transferred 40 cycles after the issue.
  task automatic step_round_phase(output longint ahead);
    longint credit_at;
    step_round_start(1, 1);
    credit_at = step_first_word_at[1] - 41;
    ahead = play.next_tick(credit_at) - credit_at;
  endtask

  task automatic run_step_switch_stored();
    longint ahead;
    int lead;
    step_clear();
    step_bring_up(1, 0, 0, 1, 72, 6);
    for (int c = 16; c < 32; c++) begin
      step_signal[c] = 17;
      step_group_of[c] = 0;
    end

    // The frame-locked oscillator puts each frame start half a tick (844 cycles) after a credit
    // tick. With a frame start 64 cycles before a sample, samples sent 908 - lead cycles after the
    // genlocked ticks make each round of input 1 begin lead cycles before a genlocked tick. A lead
    // of 256 leaves the round half issued at the tick. With +step_quiet a lead of 956 ends the round
    // 444 cycles before the tick, so that the switch falls between two rounds.
    lead = step_quiet ? 956 : 256;
    step_timed[1] = 1;
    step_next_due[1] = (play.next_tick(cycle + 8000) + TICK_PAIR / 2 + 908 - lead) * 256;
    step_start_source(1, 72);
    wait_running(2'b10);
    wait_ticks(2 * frame_samples);
    for (int k = 0; k < 3; k++) begin
      step_round_phase(ahead);
      $display("%0.3f ns: a round of input 1 begins %0d cycles before a genlocked tick", $realtime, ahead);
    end
    if (ahead < lead - 160 || ahead > lead + 160) begin
      step_error($sformatf("the rounds of input 1 begin %0d cycles before a genlocked tick, not %0d to %0d", ahead,
                           lead - 160, lead + 160));
    end

    // to direct mode, then compare from the first tick after the switch
    write_control(control_word(1, 1, 1, 0, 0, 1));
    $display("%0.3f ns: input 1 to direct mode", $realtime);
    `AFS_TB_WITHIN(play.effective_direct[1], 34 * TICK_PAIR / 2, "the switch of input 1 to direct mode")
    $display("%0.3f ns: input 1 switched to direct mode", $realtime);
    wait_ticks(1);
    step_compare = 1;
    wait_ticks(6);
    step_compare = 0;
    step_verdict("step_switch_stored", 0, 5);
  endtask

  // Wait until playback of a stored input has moved two frames past a frame.
  task automatic step_play_past(int i, int frame);
    `AFS_TB_WITHIN(int'($signed(8'(play.frame[i] - 8'(frame)))) >= 2, 12 * sync.period,
                   $sformatf("playback of input %0d past frame %0d", i, frame))
    $display("%0.3f ns: input %0d plays frame %0d", $realtime, i, play.frame[i]);
  endtask

  // case 1d: a frame start between the packets of groups 3 and 4 of one sample period

  task automatic run_step_skew();
    step_clear();
    step_bring_up(0, 1, 1, 0, 72, 4);

    // Each group's packet comes a quarter of a sample period after the one before. Once, the frame
    // start that is due before sample 48 comes between groups 3 and 4 of sample 47, so that group
    // 4 carries the next frame's tag one sample early.
    step_spread[0] = 422;
    step_early_start[0] = step_quiet ? -1 : 48;
    step_start_source(0, 72);
    step_play(0);
    reads_check[0] = 1;
    if (!step_quiet) begin
      `AFS_TB_WITHIN(step_early_frame[0] >= 0, 4 * TICK_PAIR, "the early frame start")
      $display("%0.3f ns: frame start between groups 3 and 4 of sample 47, in frame %0d", $realtime,
               step_early_frame[0]);
    end
    step_play_past(0, 48 / 4);
    step_verdict("step_skew", 200, 0);
  endtask

  // case 1e: a lost packet in the last sample period before a frame start

  task automatic run_step_lost();
    step_clear();
    step_bring_up(0, 1, 1, 0, 72, 4);

    // Group 3's packet of sample 47 is uncorrectable. The next one, sample 48's, comes after the
    // frame start and is doubled as its stand-in, so that both carry the next frame's tag.
    step_lost_sample[0] = step_quiet ? -1 : 47;
    step_lost_group[0] = 3;
    step_start_source(0, 72);
    step_play(0);
    reads_check[0] = 1;
    $display("%0.3f ns: group 3's packet of sample 47 lost, the last before frame start %0d", $realtime, 48 / 4 + 1);
    step_play_past(0, 48 / 4);
    expect_counter(REG_UNCORRECTABLE, step_quiet ? 0 : 1, "UNCORRECTABLE0");
    expect_counter(REG_MISSING, step_quiet ? 0 : 1, "MISSING0");
    step_verdict("step_lost", 200, 0);
  endtask

  // case 2: a stored input whose source embeds groups 1 and 2 only

  task automatic run_step_groups();
    int frame;
    step_clear();
    step_bring_up(0, 1, 1, 0, 72, 4);
    step_groups[0] = step_quiet ? 4'b1111 : 4'b0011;
    for (int c = 8; c < 16; c++) begin
      step_silent[c] = !step_quiet;
    end
    for (int c = 4; c < 8; c++) begin
      step_silent[c] = step_break == "silence";
    end
    step_start_source(0, 72);
    step_play(0);
    reads_check[0] = 1;
    frame = play.frame[0];
    step_play_past(0, frame + 1);
    $display("%0.3f ns: words of input 0 so far, by channel:%0s", $realtime, step_counts(0));
    if (!step_quiet && step_silent_checked < 8 * 2 * frame_samples) begin
      step_error($sformatf("only %0d outputs of channels 8 to 15 checked", step_silent_checked));
    end
    step_verdict("step_groups", 100, 0);
  endtask

  // case 3: the word below stored tap 0 with a tap-0, phase-0 coefficient outside 14 bits

  localparam int STEP_BELOW_C = 110000;
  localparam int STEP_BELOW_QUIET_C = 5000;
  localparam int STEP_BELOW_OUTPUTS = 40;

  bit step_below_check = 0;
  int step_below_count [16];
  int step_below_checked = 0;
  int step_below_wrong = 0;
  int step_below_as_14_bits = 0;

  function automatic longint step_signed(logic [31:0] value, int bits);
    return longint'($signed(value << (32 - bits))) >>> (32 - bits);
  endfunction

  // Coefficient of tap k at the complemented phase and fraction (Coefficients). whole picks the
  // whole 18-bit c of tap 0, phase 0 for the word below tap 0, or else its low 14 bits.
  function automatic longint step_coef(int k, int phase, int fraction, bit whole);
    logic [31:0] word;
    longint c;
    longint d;
    if (k < 32) begin
      word = coefficients[32 * k + phase];
      c = step_signed(32'(word[31:14]), 18);
      d = step_signed(32'(word[13:0]), 14);
      return c + ((d * longint'(fraction)) >>> 16);
    end
    if (phase <= 30) begin
      word = coefficients[32 * (63 - k) + 30 - phase];
    end else if (k < 63) begin
      word = coefficients[32 * (62 - k) + 31];
    end
    if (phase == 31 && k == 63) begin
      c = 0;
      d = whole ? step_signed(32'(coefficients[0][31:14]), 18) : step_signed(32'(coefficients[0][27:14]), 14);
    end else begin
      c = step_signed(32'(word[31:14]), 18);
      d = step_signed(32'(word[13:0]), 14);
    end
    return c + d - ((d * longint'(fraction)) >>> 16);
  endfunction

  // Output of a channel at position I, phase p, fraction f (Filter and tap schedule, Arithmetic),
  // faded in over its first 32 samples (Blend).
  function automatic logic signed [23:0] step_output(int channel, int position, int phase, int fraction, int number,
                                                     bit whole);
    longint sum;
    longint y;
    sum = 0;
    for (int k = 0; k < 64; k++) begin
      sum += step_coef(k, 31 - phase, 65535 - fraction, whole) * longint'(sample_value(channel, position + k));
    end
    y = ((sum + 65536) >>> 17) + (step_break == "output" ? 1 : 0);
    y = y > 8388607 ? 8388607 : y < -8388608 ? -8388608 : y;
    if (number < 32) begin
      y = (y * longint'(number + 1)) >>> 5;
    end
    return 24'(y);
  endfunction

  // The step stays at 1.0 and the positions at 0, 1, 2 and so on, so that every output is at phase
  // 0 and fraction 0 and reads the word below tap 0 for tap 63.
  always @(posedge clk) begin
    int channel;
    int number;
    logic signed [23:0] expected;
    logic signed [23:0] low_bits;
    if (step_below_check && emb_valid && emb_ready && !emb_channel[4]) begin
      channel = emb_channel[3:0];
      number = step_below_count[channel];
      step_below_count[channel]++;
      if (number < STEP_BELOW_OUTPUTS) begin
        step_below_checked++;
        expected = step_output(channel, number, 0, 0, number, 1);
        if ($signed(emb_data[31:8]) != expected) begin
          low_bits = step_output(channel, number, 0, 0, number, 0);
          step_below_wrong++;
          step_below_as_14_bits += $signed(emb_data[31:8]) == low_bits ? 1 : 0;
          if (step_below_wrong <= 3) begin
            step_error($sformatf("channel %0d output %0d at position %0d, phase 0: %0d, where the whole c gives %0d (%0d with its low 14 bits)",
                                 channel, number, number, $signed(emb_data[31:8]), expected, low_bits));
          end else begin
            errors++;
          end
        end
      end
    end
  end

  task automatic run_step_below_tap();
    logic [31:0] word_zero;
    logic [31:0] step;
    step_clear();
    step_below_checked = 0;
    step_below_wrong = 0;
    step_below_as_14_bits = 0;
    foreach (step_below_count[c]) begin
      step_below_count[c] = 0;
    end

    // tap 0, phase 0 with c = 110000, outside -8192 to 8191, loaded with enable low
    word_zero = coefficients[0];
    coefficients[0] = {18'(step_quiet ? STEP_BELOW_QUIET_C : STEP_BELOW_C), word_zero[13:0]};
    step_bring_up(1, 1, 1, 0, 72, 6, 15, 31);
    $display("%0.3f ns: tap 0, phase 0 loaded with c = %0d", $realtime, step_signed(32'(coefficients[0][31:14]), 18));

    // Send 71 samples at once, then one a tick from halfway between two ticks. The 72nd sample
    // starts the input, and the fill error is 0 at every credit tick after, so the step stays 1.0.
    step_hold[0] = 1;
    step_start_source(0, 71);
    `AFS_TB_UNTIL(step_prefill[0] == 0 && step_items[0].size() == 0 && sdi0.words.size() == 0)
    wait_cycles(20);
    step_next_due[0] = (play.next_tick(cycle) + 844) * 256;
    step_timed[0] = 1;
    step_below_check = 1;
    wait_running(2'b01);
    `AFS_TB_WITHIN(step_below_count[0] >= STEP_BELOW_OUTPUTS && step_below_count[15] >= STEP_BELOW_OUTPUTS,
                   (STEP_BELOW_OUTPUTS + 4) * TICK_PAIR / 2, "the outputs of every channel of input 0")
    step_below_check = 0;
    read_reg(REG_STEP, step);
    if (step != STEP_ONE) begin
      step_error($sformatf("STEP0 reads %h, so the positions left phase 0", step));
    end
    coefficients[0] = word_zero;
    $display("%0.3f ns: %0d outputs at phase 0 checked, %0d differ from the whole c, %0d of them as with its low 14 bits",
             $realtime, step_below_checked, step_below_wrong, step_below_as_14_bits);
    step_verdict("step_below_tap", 0, 0);
  endtask

  // case: a group away for six sample periods, and a gap of two behind groups that come first

  // Both events fall in the prefill, so that the inputs start soon after. Group 2 of source 0
  // misses samples 8 to 13, so its packet of sample 14 matches group 1's newest write and moves
  // channels 4 to 7 by six samples at their write. Source 1 sends groups 3 and 4 ahead of group 1
  // and skips group 4's block numbers of samples 8 and 9, so that group 4's packet of sample 10
  // restarts input 1 until group 1's packet. Group 4, written in that restart, counts 1, which
  // group 1's hit confirms. Group 3, written before it, keeps W = 0, writes sample 11 as 0 and is
  // moved by the hit of group 1's packet of sample 11.
  localparam int STEP_AWAY_FROM = 8;
  localparam int STEP_AWAY_PERIODS = 6;

  task automatic run_step_return();
    int moves_wanted;
    step_clear();
    order_clear_moves();
    step_bring_up(1, 1, 1, 1, 72, 6);
    step_first_group[1] = 3;
    for (int n = STEP_AWAY_FROM; n < STEP_AWAY_FROM + STEP_AWAY_PERIODS && !step_quiet; n++) begin
      step_faults[0][4 * n + 1] = STEP_PAUSED;
    end
    for (int n = STEP_AWAY_FROM; n < STEP_AWAY_FROM + 2 && !step_quiet; n++) begin
      step_faults[1][4 * n + 3] = STEP_SKIPPED;
    end
    $display("%0.3f ns: group 2 of source 0 away for samples %0d to %0d, group 4 of source 1 two block numbers on at sample %0d",
             $realtime, STEP_AWAY_FROM, STEP_AWAY_FROM + STEP_AWAY_PERIODS - 1, STEP_AWAY_FROM + 2);

    // refill input 1 after its restart from the prefill
    step_start_source(0, 72);
    step_start_source(1, 72 + STEP_AWAY_FROM + 4);
    wait_running(2'b11);
    wait_ticks(4);

    // see each group move, or keep its count, in the model, whose ports the design must follow
    moves_wanted = step_break == "rejoin" ? 5 : 4;
    $display("%0.3f ns: moves of channels 4 to 7: %0d (%0d by a hit), of channels 24 to 27: %0d (%0d by a hit), of channels 28 to 31: %0d",
             $realtime, order_moved(4, 7), order_hit_moved(4, 7), order_moved(24, 27), order_hit_moved(24, 27),
             order_moved(28, 31));
    if (!step_quiet && (order_moved(4, 7) != moves_wanted || order_hit_moved(4, 7) != 0)) begin
      step_error($sformatf("%0d moves of channels 4 to 7, %0d by a hit, %0d at their writes expected", order_moved(4, 7),
                           order_hit_moved(4, 7), moves_wanted));
    end
    if (!step_quiet && (order_moved(24, 27) != moves_wanted || order_hit_moved(24, 27) != moves_wanted)) begin
      step_error($sformatf("%0d moves of channels 24 to 27, %0d by a hit, %0d by a hit expected", order_moved(24, 27),
                           order_hit_moved(24, 27), moves_wanted));
    end
    if (!step_quiet && order_moved(28, 31) != 0) begin
      step_error($sformatf("%0d moves of channels 28 to 31, which counted their write in the restart", order_moved(28, 31)));
    end
    step_verdict("step_return", 0, 0);
  endtask

  // every case in one run, a core reset before each but the first

  task automatic run_step_all();
    watchdog_limit = 16ms;
    run_step_level();
    step_core_reset();
    run_step_stall();
    step_core_reset();
    run_step_emb_stall();
    step_core_reset();
    run_step_one_issued();
    step_core_reset();
    run_step_switch();
    step_core_reset();
    run_step_switch_stored();
    step_core_reset();
    run_step_skew();
    step_core_reset();
    run_step_lost();
    step_core_reset();
    run_step_groups();
    step_core_reset();
    run_step_below_tap();
    step_core_reset();
    run_step_return();
  endtask
