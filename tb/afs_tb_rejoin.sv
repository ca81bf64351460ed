// Group rejoin case of the testbench

  // Direct inputs with frames of six samples and the groups a quarter sample period apart. Each
  // sample is due 400 cycles after a genlocked tick, so a group-2 write falls near the middle of a
  // tick's interval and a group-3 write comes before the next tick.
  localparam int REJOIN_FRAME = 6;
  localparam int REJOIN_SPREAD = 422;
  localparam int REJOIN_PHASE = 400;

  // Starved case: input 1 restarts at a target of 1 and is then paused four times for eight
  // sample periods, which keeps each gap between group-1 packets below the loss time of 16,384
  // cycles. Channel 24's fill lies between the input's fill and 15 above it, so an input fill of
  // -24 keeps it below 0 through the warm-up.
  localparam int REJOIN_LOW_TARGET = 1;
  localparam int REJOIN_PAUSES = 4;
  localparam int REJOIN_PAUSE_PERIODS = 8;
  localparam int REJOIN_STARVED_FILL = -24;

  // moves in the model: cycle, channel, fill before the move, and the input's stall and the
  // channel's deficit in the cycle after it
  longint rejoin_at [$];
  int rejoin_channel [$];
  int rejoin_fill [$];
  bit rejoin_stalled [$];
  int rejoin_deficit [$];
  bit rejoin_pending = 0;

  always @(negedge clk) begin
    while (rejoin_stalled.size() < rejoin_channel.size()) begin
      rejoin_stalled.push_back(model.input_stalled[rejoin_channel[rejoin_stalled.size()] / 16]);
      rejoin_deficit.push_back(int'(model.deficit[rejoin_channel[rejoin_deficit.size()]]));
    end
    rejoin_pending = 0;
    for (int ch = 0; ch < 32; ch++) begin
      if (model.moving[ch]) begin
        rejoin_at.push_back(cycle);
        rejoin_channel.push_back(ch);
        rejoin_fill.push_back(rejoin_fill_of(ch));
        rejoin_pending = 1;
      end
    end
  end

  // outputs of a range of channels while counted
  int rejoin_low = 0;
  int rejoin_high = -1;
  int rejoin_outputs = 0;

  always @(posedge clk) begin
    if (emb_valid && emb_ready && int'(emb_channel) >= rejoin_low && int'(emb_channel) <= rejoin_high) begin
      rejoin_outputs++;
    end
  end

  function automatic void rejoin_count(int low, int high);
    rejoin_low = low;
    rejoin_high = high;
    rejoin_outputs = 0;
  endfunction

  function automatic void rejoin_clear();
    rejoin_at.delete();
    rejoin_channel.delete();
    rejoin_fill.delete();
    rejoin_stalled.delete();
    rejoin_deficit.delete();
    rejoin_pending = 0;
    rejoin_count(0, -1);
  endfunction

  // index of a channel's first move, or -1
  function automatic int rejoin_find(int channel);
    foreach (rejoin_channel[k]) begin
      if (rejoin_channel[k] == channel) begin
        return k;
      end
    end
    return -1;
  endfunction

  // fill W - I of a channel in the model, read as signed
  function automatic int rejoin_fill_of(int ch);
    return int'($signed(model.write_count[ch] - model.position[ch][36:21]));
  endfunction

  // fill W_0 - I_t of an input against the tracked position
  function automatic int rejoin_tracked_fill(int i);
    return int'($signed(model.write_count[16 * i] - model.track_position[i][36:21]));
  endfunction

  // least deficit of the present channels of an input in the model
  function automatic int rejoin_least(int i);
    int least;
    least = 32;
    for (int ch = 16 * i; ch < 16 * i + 16; ch++) begin
      if (model.present[ch] && int'(model.deficit[ch]) < least) begin
        least = int'(model.deficit[ch]);
      end
    end
    return least;
  endfunction

  // Deficit of a channel that is not present after a number of credit ticks: one more a tick, and
  // 1 at the tick that finds it at 16.
  function automatic int rejoin_absent_deficit(int deficit, int ticks);
    for (int k = 0; k < ticks; k++) begin
      deficit = deficit >= 16 ? 1 : deficit + 1;
    end
    return deficit;
  endfunction

  function automatic longint rejoin_tick_after(longint from, int n);
    longint at;
    at = from;
    for (int k = 0; k < n; k++) begin
      at = play.next_tick(at);
    end
    return at;
  endfunction

  // case stalled: channel 6 moves while every present channel of input 0 stands at d = 16 or more
  // and the input waits for the credit tick that resynchronises it. After that resynchronisation
  // at a tick, channels 4 to 7 stand a sample ahead of the others, so only stalled_in_step compares
  // their rounds with the others'.
  task automatic rejoin_stalled_case(string name, bit in_step);
    longint held_at;
    longint quiet_from;
    longint ticked_at;
    longint stall_tick;
    longint resync_tick;
    int least;
    int ahead;
    int channel_6;
    int attempts;
    int outputs;
    int k;

    step_clear();
    rejoin_clear();
    step_bring_up(1, 1, 1, 0, 72, REJOIN_FRAME);
    for (int c = 0; c < 16; c++) begin
      step_signal[c] = 1;
      step_group_of[c] = (c / 4 != 1 || in_step) ? 0 : -1;
    end
    step_spread[0] = REJOIN_SPREAD;
    step_groups[0] = 4'b1101;
    step_timed[0] = 1;
    step_next_due[0] = (play.next_tick(cycle + 8000) + REJOIN_PHASE) * 256;
    step_start_source(0, 72);
    wait_running(2'b01);
    wait_ticks(20);

    // hold emb_ready low until a credit tick passes with no issue after it
    attempts = 0;
    do begin
      attempts++;
      if (attempts > 4) begin
        fail("channel 6 stood at d = 16 at every stall tried");
      end
      `AFS_TB_WITHIN(model.credit_tick[0], TICK_PAIR, "a credit tick of input 0")
      wait_cycles(300);
      sink.hold = 1;
      held_at = cycle;
      quiet_from = cycle;
      ticked_at = -1;
      while (ticked_at < quiet_from || cycle - ticked_at < 300) begin
        @(negedge clk);
        if (model.issue_valid) begin
          quiet_from = cycle;
        end
        if (model.credit_tick[0]) begin
          ticked_at = cycle;
        end
        if (cycle - held_at > 4 * TICK_PAIR) begin
          fail("input 0 still issued two ticks after emb_ready fell");
        end
      end

      // The present channels stand at the least deficit D or one above, so all of them are at 16
      // or more from the (16 - D)th tick on. Channel 6 must then stand below 16, or its presence
      // would leave the stall as it is.
      least = rejoin_least(0);
      ahead = 16 - least;
      stall_tick = rejoin_tick_after(cycle, ahead);
      channel_6 = rejoin_absent_deficit(int'(model.deficit[6]), ahead);
      $display("%0.3f ns: emb_ready low from cycle %0d, input 0 issues nothing from cycle %0d, least deficit %0d, channel 6 at d = %0d; stall due after the tick in cycle %0d with channel 6 at d = %0d",
               $realtime, held_at, quiet_from, least, model.deficit[6], stall_tick, channel_6);
      if (channel_6 >= 16) begin
        sink.hold = 0;
        wait_ticks(3);
      end
    end while (channel_6 >= 16);
    resync_tick = play.next_tick(stall_tick);

    // send group 2 again from the sample due inside the stall
    `AFS_TB_WITHIN(step_next_due[0] > stall_tick * 256, 20 * TICK_PAIR, "the sample planned after the stall tick")
    if (step_next_due[0] > (resync_tick - 900) * 256) begin
      fail($sformatf("the next sample is due in cycle %0d, too late for the stall from cycle %0d to %0d",
                     step_next_due[0] / 256, stall_tick + 1, resync_tick));
    end
    step_groups[0] = 4'b1111;
    $display("%0.3f ns: source 0 sends group 2 again from sample %0d, due in cycle %0d", $realtime,
             step_next_sample[0], step_next_due[0] / 256);

    // release emb_ready once the input stalls
    `AFS_TB_UNTIL(cycle > stall_tick)
    if (!model.input_stalled[0]) begin
      fail($sformatf("input 0 does not stall after the tick in cycle %0d", stall_tick));
    end
    sink.hold = 0;
    $display("%0.3f ns: cycle %0d: input 0 stalls, emb_ready high again", $realtime, cycle);

    `AFS_TB_WITHIN(rejoin_find(6) >= 0 && !rejoin_pending, 2 * TICK_PAIR, "the move of channel 6")
    k = rejoin_find(6);
    $display("%0.3f ns: cycle %0d: channel 6 moves at a fill of %0d, input 0 %0s in the cycle after, channel 6 at d = %0d; resynchronisation due at the tick in cycle %0d",
             $realtime, rejoin_at[k], rejoin_fill[k], rejoin_stalled[k] ? "stalled" : "not stalled", rejoin_deficit[k],
             resync_tick);
    if (!rejoin_stalled[k] || rejoin_fill[k] >= 0 || rejoin_deficit[k] >= 16) begin
      fail("the move of channel 6 missed the stall");
    end

    // channel 6 warms up, issues and fades in
    outputs = sink.count[6];
    `AFS_TB_WITHIN(sink.count[6] >= outputs + 40, 200 * TICK_PAIR / 2, "40 outputs of channel 6")
    $display("%0.3f ns: channel 6 gave 40 outputs, from cycle %0d on", $realtime, cycle);

    // equal rounds, and an output of each of channels 4 to 7 at every tick
    rejoin_count(4, 7);
    step_compare = 1;
    wait_ticks(8);
    step_compare = 0;
    rejoin_high = -1;
    $display("%0.3f ns: channels 4 to 7 gave %0d outputs over 8 genlocked ticks", $realtime, rejoin_outputs);
    if (rejoin_outputs < 4 * 7) begin
      step_error($sformatf("channels 4 to 7 gave %0d outputs over 8 genlocked ticks", rejoin_outputs));
    end

    // the stall's resynchronisation, counted once for each of the 12 live channels
    expect_counter(REG_STALLS, 12, "STALLS");
    expect_counter(REG_DROPPED, 0, "DROPPED0");
    expect_counter(REG_MISSING, 0, "MISSING0");
    regs.expect_value(REG_STATUS, 32'h11, 32'h11, "STATUS, input 0 live and running");
    step_verdict($sformatf("group_rejoin %0s", name), 0, 6);
  endtask

  // Delay a source's next sample by a number of sample periods.
  task automatic rejoin_pause(int i, int periods);
    int planned;
    planned = step_next_sample[i];
    `AFS_TB_WITHIN(step_next_sample[i] != planned, 2 * TICK_PAIR, $sformatf("the next sample of source %0d", i))
    step_next_due[i] += longint'(periods) * STEP_PERIOD;
    planned = step_next_sample[i];
    `AFS_TB_WITHIN(step_next_sample[i] >= planned + 2, (periods + 4) * TICK_PAIR / 2,
                   $sformatf("two samples of source %0d after a pause", i))
  endtask

  // case starved: channel 24 moves while input 1 reads ahead of its writes, so that its fill
  // stays below 0 until the warm-up ends at S = 127. Its group then carries a phase of its own and
  // comes with doubled packets until its fill reaches 0, where a ready level of 0 makes it ready.
  // A doubled packet that matches a group-1 write moves the channel back to the input's number,
  // so only a phase that matches none raises its count by two.
  task automatic rejoin_starved_case(string name);
    longint moved_at;
    longint warm_until;
    longint crossed_at;
    int fill;
    int highest;
    int doubled;
    int k;

    step_clear();
    rejoin_clear();
    step_bring_up(1, 1, 0, 1, 96, REJOIN_FRAME);
    step_spread[1] = REJOIN_SPREAD;
    step_timed[1] = 1;
    step_next_due[1] = (play.next_tick(cycle + 8000) + REJOIN_PHASE) * 256;
    step_start_source(1, 96);
    wait_running(2'b10);

    // A level of 0 reads slots ahead of the writes, so every slot is written first.
    `AFS_TB_WITHIN(model.write_count[31] >= 16'd136, 60 * TICK_PAIR, "136 samples on every channel of input 1")

    // restart input 1 at a target of 1 and a ready level of 0, without group 3
    write_control(control_word(1, 1, 1, 0, 1, 0));
    regs.write(REG_RATE, rate_word(REJOIN_LOW_TARGET, 8, 20, 9));
    regs.write(REG_CHANNEL, 32'd0);
    step_groups[1] = 4'b1011;
    write_control(control_word(1, 1, 1, 0, 1, 1));
    wait_running(2'b10);
    $display("%0.3f ns: input 1 restarted at target %0d and ready level 0, source 1 without group 3, fill %0d against the tracked position",
             $realtime, REJOIN_LOW_TARGET, rejoin_tracked_fill(1));

    // pause the source until the input's fill stays below 0
    for (int p = 0; p < REJOIN_PAUSES; p++) begin
      rejoin_pause(1, REJOIN_PAUSE_PERIODS);
      $display("%0.3f ns: source 1 paused %0d sample periods, fill %0d against the tracked position", $realtime,
               REJOIN_PAUSE_PERIODS, rejoin_tracked_fill(1));
    end
    if (rejoin_tracked_fill(1) > REJOIN_STARVED_FILL) begin
      fail($sformatf("input 1 stands at a fill of %0d against the tracked position, above %0d",
                     rejoin_tracked_fill(1), REJOIN_STARVED_FILL));
    end

    // group 3 again, and its warm-up to S = 127 with the fill below 0 throughout
    step_groups[1] = 4'b1111;
    `AFS_TB_WITHIN(rejoin_find(24) >= 0 && !rejoin_pending, 2 * TICK_PAIR, "the move of channel 24")
    k = rejoin_find(24);
    moved_at = rejoin_at[k];
    $display("%0.3f ns: cycle %0d: channel 24 moves at a fill of %0d", $realtime, moved_at, rejoin_fill[k]);
    rejoin_count(24, 27);
    highest = rejoin_fill[k];
    warm_until = moved_at + 130 * TICK_PAIR / 2;
    while (model.warming[24]) begin
      @(negedge clk);
      fill = rejoin_fill_of(24);
      highest = fill > highest ? fill : highest;
      if (fill >= 0) begin
        fail($sformatf("channel 24 reached a fill of %0d during its warm-up, at S = %0d", fill,
                       model.writes_since_move[24]));
      end
      if (cycle > warm_until) begin
        fail("channel 24 still warms up 130 sample periods after it moved");
      end
    end
    $display("%0.3f ns: cycle %0d: channel 24 ends its warm-up at S = %0d with a fill of %0d, at most %0d since it moved",
             $realtime, cycle, model.writes_since_move[24], rejoin_fill_of(24), highest);
    if (model.writes_since_move[24] != 7'd127 || rejoin_outputs != 0) begin
      error($sformatf("channel 24 ended its warm-up at S = %0d, and channels 24 to 27 gave %0d outputs during it",
                      model.writes_since_move[24], rejoin_outputs));
    end
    rejoin_high = -1;

    // Give group 3 a phase of its own, then skip a block number of group 3, so that its packet is
    // doubled, while channel 24's fill is -2 or below at channel 16's write. No credit tick falls
    // between that write and group 3's, so the fill is still the one that group 3's write finds.
    step_clk_offset[1][2] = 16'h8000;
    $display("%0.3f ns: group 3 of source 1 carries CLK 0x8000 above its sample number", $realtime);
    doubled = 0;
    crossed_at = -1;
    while (crossed_at < 0) begin
      @(negedge clk);
      if (model.wr_valid && model.wr_channel == 5'd16 && rejoin_fill_of(24) <= -2) begin
        step_dbn[1][2] = step_dbn[1][2] == 8'd255 ? 8'd1 : step_dbn[1][2] + 8'd1;
        doubled++;
      end
      if (model.wr_valid && model.wr_channel == 5'd24 && rejoin_fill_of(24) == -1) begin
        crossed_at = cycle;
      end
      if (cycle > warm_until + 80 * TICK_PAIR) begin
        fail("channel 24's fill did not reach 0 within 160 sample periods of its warm-up");
      end
    end

    // Channel 24 is ready from the cycle after that write, and nothing else is, so it issues there.
    @(negedge clk);
    $display("%0.3f ns: cycle %0d: channel 24's fill reaches 0 after %0d doubled packets of group 3, %0s",
             $realtime, crossed_at, doubled, model.issue_valid ? $sformatf("channel %0d issues in the cycle after",
             model.issue_channel) : "nothing issues in the cycle after");
    if (!model.issue_valid || model.issue_channel != 5'd24) begin
      fail("channel 24 does not issue in the cycle after its fill reached 0");
    end

    // channel 24 plays on
    rejoin_count(24, 24);
    wait_ticks(4);
    rejoin_high = -1;
    $display("%0.3f ns: channel 24 gave %0d outputs over 4 genlocked ticks", $realtime, rejoin_outputs);
    if (rejoin_outputs == 0) begin
      step_error("channel 24 gave no output after its fill reached 0");
    end
    expect_counter(REG_DROPPED + 1, 0, "DROPPED1");
    expect_counter(REG_MISSING + 1, doubled, "MISSING1");
    regs.expect_value(REG_STATUS, 32'h22, 32'h22, "STATUS, input 1 live and running");
    step_verdict($sformatf("group_rejoin %0s", name), 0, 0);
  endtask

  // run: a moving channel at the edges of the presence and warm-up rules. Without a case
  // named, stalled and starved run one after the other with a core reset between them.
  task automatic run_group_rejoin();
    string name;
    watchdog_limit = 16ms;
    if (!$value$plusargs("rejoin_case=%s", name)) begin
      rejoin_stalled_case("stalled", 0);
      step_core_reset();
      rejoin_starved_case("starved");
      return;
    end
    case (name)
      "stalled": rejoin_stalled_case(name, 0);
      "stalled_in_step": rejoin_stalled_case(name, 1);
      "starved": rejoin_starved_case(name);
      default: fail("+rejoin_case must be stalled, stalled_in_step or starved");
    endcase
  endtask
