// State left by resets and restarts

  // Whether the model's direct buffer holds a sample of a channel.
  function automatic bit direct_buffer_holds(int channel);
    for (int k = 0; k < int'(model.direct_count); k++) begin
      if (model.direct_channel[2'(int'(model.direct_head) + k)] == 5'(channel)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // case: a ready-level write while a restarted direct input refills

  // Input 0 restarts with a sample of channel 9 still in the direct buffer. That sample is taken
  // after the restart and starts the channel's fade-in from 0, so the first new sample continues
  // it at step 2. A ready-level write before the input runs again must not resynchronise the
  // channel, or that sample would start the fade again at step 1 from the held value.
  task automatic level_write_in_refill();
    int pops;
    int step;

    // stall the output until a sample of channel 9 waits in the direct buffer
    sink.hold = 1;
    `AFS_TB_WITHIN(model.output_count == 3'd4 && model.blend_idle, 4000, "a full output buffer")
    pops = 0;
    while (!direct_buffer_holds(9)) begin
      if (pops > 64) begin
        fail("no sample of channel 9 reached the stalled direct buffer");
      end
      sink.hold = 0;
      @(negedge clk);
      sink.hold = 1;
      wait_cycles(40);
      pops++;
    end
    $display("%0.3f ns: channel 9 waits in the direct buffer after %0d single transfers", $realtime, pops);

    // restart input 0 by disabling it, and let it go live again
    write_control(control_word(1, 1, 0, 0, 0, 1));
    `AFS_TB_WITHIN(model.restart[0], 200, "restart of input 0")
    write_control(control_word(1, 1, 0, 0));
    `AFS_TB_WITHIN(!model.restart[0], 2 * TICK_PAIR, "input 0 live again")
    if (!direct_buffer_holds(9) || model.running[0]) begin
      fail("input 0 went live again without channel 9 in the direct buffer, or runs already");
    end
    sink.hold = 0;

    // change the ready level while input 0 refills
    regs.write(REG_CHANNEL, 32'd66);
    if (model.running[0] || model.restart[0]) begin
      fail("the ready level was not written while input 0 refilled");
    end
    $display("%0.3f ns: ready level 66 written while input 0 refills after its restart", $realtime);

    // fill input 0 to its target and take the first new sample of channel 9
    sdi0.burst_left = 72;
    `AFS_TB_WITHIN(model.take_direct && model.direct_channel[model.direct_head] == 5'd9, 4 * TICK_PAIR,
                   "first sample of channel 9 after the refill")
    step = int'(model.channel_fade_step[9]) + 1;
    if (model.direct_slip[model.direct_head] || step != 2 || broken("refill_step")) begin
      error($sformatf("first sample of channel 9 after the refill: slip %b, fade step %0d, expected 0 and 2",
                      model.direct_slip[model.direct_head], step));
    end else begin
      $display("%0.3f ns: channel 9 went on with its fade-in at step 2 after the ready-level write", $realtime);
    end
    wait_running(2'b11);
    wait_ticks(2);
  endtask

  // case: rst_n while input 1 passes a read set on

  // The core reset comes as channel 7 of a read set of input 1 leaves the block, with the rest of
  // that set still to pass. Playback then starts afresh, and its first set must again carry
  // channels 0 to 15, which the comparison with the model checks.
  task automatic reset_in_read_set();
    int sets;
    int passed;
    `AFS_TB_WITHIN(play.sets_checked[1] >= 2, 12 * sync.period, "two read sets of input 1")
    passed = sink.count[23];
    `AFS_TB_WITHIN(sink.count[23] > passed, 2 * TICK_PAIR, "channel 7 of input 1 at the output")
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n low as channel 7 of a read set of input 1 leaves the block", $realtime);
    sync.running = 0;
    control = CONTROL_RESET;
    wait_cycles(20);
    rst_n = 1'b1;

    // The table stays in the SRAMs; only the word below tap 0 is a register, so load tap 0, phase 0.
    regs.write(REG_COEF_ADDR, 32'd0);
    regs.write(REG_COEF_DATA, coefficients[0]);
    regs.write(REG_RATE, rate_word(72, 8, 20, 2));
    regs.write(REG_FRAMES, 32'(frame_samples));
    write_control(control_word(0, 1, 0, 0));
    write_control(control_word(1, 1, 0, 0));

    // back to playback, the partial first frame named first
    play.arm(1);
    sdi0.burst_left = 72;
    sdi1.burst_left = 72;
    wait_running(2'b11);
    name_partial_frame(1);
    sync.lag = 1;
    start_sync();
    sets = play.sets_checked[1];
    `AFS_TB_WITHIN(play.sets_checked[1] >= sets + 2, 12 * sync.period, "two read sets of input 1 after rst_n")
    $display("%0.3f ns: input 1 played %0d read sets after rst_n", $realtime, play.sets_checked[1] - sets);
  endtask

  // case: rst_n in the vertical blanking of input 1

  // The core reset comes after the blanking SAV of input 1 and ends before the SAV of the next
  // active line. That SAV is no frame start, because the reset clears what the last SAV was.
  task automatic reset_in_blanking();
    int frames;
    logic [31:0] value;
    sync.running = 0;
    `AFS_TB_WITHIN(!model.scan_state[1].blank, 2 * TICK_PAIR, "an active line of input 1")
    `AFS_TB_WITHIN(model.scan_state[1].blank, 2 * TICK_PAIR, "the blanking SAV of input 1")
    wait_cycles(8);
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n low in the vertical blanking of input 1", $realtime);
    control = CONTROL_RESET;
    wait_cycles(20);
    rst_n = 1'b1;

    // read the frame tag once the SAV of the active line has passed
    `AFS_TB_WITHIN(sdi1.frames_sent > 0, 2 * TICK_PAIR, "the SAV of the next active line of input 1")
    wait_cycles(8);
    read_reg(REG_FRAME + 1, value);
    if (value != 32'd0 || broken("blanking")) begin
      error($sformatf("FRAME1 after rst_n in the vertical blanking reads %0d, expected 0", value));
    end else begin
      $display("%0.3f ns: FRAME1 after rst_n in the vertical blanking = 0, correct", $realtime);
    end
  endtask

  // run: resets and restarts that leave state behind, input 0 direct and input 1 stored
  task automatic run_restarts();
    frame_samples = 4;
    bring_up(1, 0, 72, 8, 2, 0);
    start_inputs(0, 200, 72);
    wait_running(2'b11);
    wait_ticks(2);
    level_write_in_refill();
    sync.lag = 2;
    play.arm(1);
    start_sync();
    reset_in_read_set();
    reset_in_blanking();
  endtask
