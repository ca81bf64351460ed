// Level change case of the testbench

  // Frames of eight samples against output frames of eight ticks, the four groups a quarter sample
  // period apart. After a lead-in of 200,000 cycles the ready level goes to 127 inside a round of
  // input 0, just after channel 0's issue, and back to 64 some 3,000 cycles later.
  localparam int LEVEL_FRAME = 8;
  localparam int LEVEL_SPREAD = 422;
  localparam int LEVEL_PREFILL = 96;
  localparam longint LEVEL_AT = 200000;
  localparam int LEVEL_HELD = 3000;
  localparam int LEVEL_CHECKED_FRAMES = 6;
  localparam int LEVEL_MIN_FRAMES = 3;

  // whole-input resynchronisations by a level change: cycle, and channels 1 to 15 behind and
  // marked in that cycle
  bit level_watch = 0;
  longint level_resync_at [$];
  int level_behind [$];
  int level_marked [$];

  always @(posedge clk) begin
    int behind;
    int marked;
    if (level_watch && model.input_resync[0] && model.threshold_changed) begin
      behind = 0;
      marked = 0;
      for (int c = 1; c < 16; c++) begin
        behind += model.behind[c] ? 1 : 0;
        marked += model.round_mark[c] ? 1 : 0;
      end
      level_resync_at.push_back(cycle);
      level_behind.push_back(behind);
      level_marked.push_back(marked);
    end
  end

  // Wait for channel 0's first issue after a credit tick of input 0, then raise a write of
  // CHANNEL_CONTROL in the next cycle.
  task automatic level_write_in_round(logic [31:0] word);
    longint issued_at;
    `AFS_TB_WITHIN(model.credit_tick[0], 2 * TICK_PAIR, "a credit tick of input 0")
    @(negedge clk);
    `AFS_TB_WITHIN(model.issue_valid && model.issue_channel == 5'd0, 400, "channel 0's issue after a credit tick")
    issued_at = cycle;
    @(negedge clk);
    regs.write(REG_CHANNEL, word);
    $display("%0.3f ns: CHANNEL_CONTROL = %h raised in the cycle after channel 0's issue in cycle %0d", $realtime,
             word, issued_at);
  endtask

  // case: the ready level raised to 127 inside a round of a stored input and set back
  task automatic run_level_change();
    logic [7:0] changed;
    int compared;
    int resyncs;

    frames_bring_up(LEVEL_FRAME);
    step_clear();
    frames_clear();
    frames_watch = 1;
    frames_part_plays = 1;
    step_frame[0] = LEVEL_FRAME;
    step_spread[0] = LEVEL_SPREAD;
    play.arm(0);
    step_start_source(0, LEVEL_PREFILL);
    wait_running(2'b01);
    frames_start_events();

    // lead-in
    while (cycle < LEVEL_AT) begin
      frames_wait(4);
    end

    // level to 127 while channels 1 to 15 have not yet issued the round's sample
    level_watch = 1;
    level_write_in_round(32'h07F);
    changed = frames_tags[$];
    frames_due_on = 1;
    frames_due_from = changed;
    frames_due_low = 1;
    `AFS_TB_WITHIN(level_resync_at.size() >= 1, 100, "the resynchronisation by the level change")
    $display("%0.3f ns: cycle %0d: input 0 resynchronised with %0d of channels 1 to 15 behind, channel 0 writing frame %0d",
             $realtime, level_resync_at[0], level_behind[0], changed);
    if (level_behind[0] != 15) begin
      fail($sformatf("the level change met %0d of channels 1 to 15 behind, the case needs all 15", level_behind[0]));
    end

    // level back to 64 after one to three credit ticks
    wait_cycles(LEVEL_HELD);
    regs.write(REG_CHANNEL, 32'h040);
    `AFS_TB_WITHIN(level_resync_at.size() >= 2, 100, "the resynchronisation by the level written back")
    $display("%0.3f ns: cycle %0d: level 64 written back, input 0 resynchronised with %0d of channels 1 to 15 behind, %0d of them marked",
             $realtime, level_resync_at[1], level_behind[1], level_marked[1]);
    level_watch = 0;

    // frames written since the change, played
    frames_wait(LEVEL_CHECKED_FRAMES);
    frames_watch = 0;
    compared = frames_compare(changed, 1, 15, "after the level change");
    $display("%0.3f ns: frames of input 0 from frame %0d with their words of channel 0:%0s", $realtime, changed,
             frames_lengths(changed));
    if (compared < LEVEL_MIN_FRAMES) begin
      error($sformatf("only %0d frames ended after the level change, %0d wanted", compared, LEVEL_MIN_FRAMES));
    end
    if (frames_due_read + frames_due_missed < 15 * LEVEL_FRAME * LEVEL_MIN_FRAMES) begin
      error($sformatf("only %0d outputs of channels 1 to 15 judged from frame %0d on", frames_due_read + frames_due_missed,
                      changed));
    end

    // the input ran on throughout
    regs.expect_value(REG_STATUS, 32'h11, 32'h11, "STATUS, input 0 live and running");
    expect_counter(REG_MISSING, 0, "MISSING0");
    expect_counter(REG_DROPPED, 0, "DROPPED0");
    $display("%0.3f ns: %0d outputs of words read, %0d silent for words never written, %0d for frames written in part, %0d wrong, %0d events off the newest whole frame",
             $realtime, frames_read, frames_silent_unwritten, frames_silent_part, frames_wrong, frames_event_faults);
    $display("%0.3f ns: level_change %0s: %0d frames compared, %0d channel counts off channel 0's, %0d of %0d outputs of channels 1 to 15 silent for words written, %0d requests of words never written",
             $realtime, errors == 0 ? "passed" : "FAILED", compared, frames_uneven, frames_due_missed,
             frames_due_read + frames_due_missed, frames_unwritten);
  endtask
