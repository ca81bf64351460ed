// Stale frame-table case of the testbench

  // Frames of four samples are the shortest that the SDI source marks with its lines. The tags of
  // input 0 then come round in about 1.8 M cycles, past the 8 ms watchdog of the other runs.
  localparam int STALE_FRAME_SAMPLES = 4;
  localparam int STALE_AGE_LIMIT = 8;
  localparam int STALE_FRAMES = 264;

  // case: a stored input held below its ready level while its frame tags come round

  task automatic run_stale_table();
    int level_frame;
    int received;
    int reported;
    int writes_stopped;
    frame_samples = STALE_FRAME_SAMPLES;
    watchdog_limit = 32ms;
    bring_up(0, 1, 72, 8, 2, 0);
    start_inputs(0, 300, 72);
    sync.lag = 2;
    play.arm(0);
    start_sync();
    wait_running(2'b11);

    // check the age of every read of input 0 from its first played frames on
    `AFS_TB_WITHIN(int'(play.state[0]) == 2, 12 * sync.period, "playback of input 0")
    store.age_limit = STALE_AGE_LIMIT;
    wait_ticks(4 * frame_samples);
    $display("%0.3f ns: input 0 plays frame %0d, newest written %0d, oldest read %0d frames", $realtime,
             play.frame[0], play.newest[0], store.oldest_read);

    // Raise the ready level to 127 on the running stored input. No fill reaches it, so input 0
    // stays live and running and writes nothing more, while its frame tags run on.
    regs.write(REG_CHANNEL, 32'd127);
    expect_reg(REG_CHANNEL, 32'd127, "CHANNEL_CONTROL at the unreachable level");
    level_frame = sdi0.frames_sent;
    $display("%0.3f ns: ready level 127 at received frame %0d of input 0, newest frame written %0d", $realtime,
             level_frame, play.newest[0]);

    // let the queued words drain
    wait_ticks(2 * frame_samples);
    writes_stopped = store.writes[0];

    // follow the tags round, with events on every frame
    reported = 0;
    do begin
      wait_ticks(frame_samples);
      received = sdi0.frames_sent - level_frame;
      if (received - reported >= 32) begin
        reported = received;
        $display("%0.3f ns: %0d frames since the level write, events name frame %0d, %0d stale reads", $realtime,
                 received, sync.shown[0], store.stale_reads);
      end
    end while (received < STALE_FRAMES);

    // check that input 0 stayed live and running without writing
    if (store.writes[0] != writes_stopped) begin
      error($sformatf("input 0 wrote %0d words at the unreachable level", store.writes[0] - writes_stopped));
    end
    regs.expect_value(REG_STATUS, 32'h11, 32'h11, "STATUS, input 0 live and running at the unreachable level");

    $display("%0.3f ns: %0d reads of input 0 older than %0d frames, the oldest %0d frames, over %0d frames", $realtime,
             store.stale_reads, STALE_AGE_LIMIT, store.oldest_read, received);
  endtask
