// Stale frame-table cases of the testbench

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

  // case: table entries that leave the window at an age of 128 frames

  // Requests of input 0 for each frame, counted while aging_watch is set
  bit aging_watch = 0;
  int aging_requests [256];
  int aging_total = 0;

  always @(posedge clk) begin
    if (aging_watch && fs_rq_valid && fs_rq_ready && !fs_rq_addr[23]) begin
      aging_requests[fs_rq_addr[22:15]]++;
      aging_total++;
    end
  end

  function automatic void clear_aging_requests();
    foreach (aging_requests[t]) begin
      aging_requests[t] = 0;
    end
    aging_total = 0;
  endfunction

  // Send quick frames on input 0 until its frame tag reads a given value. They hold no samples, and
  // FRAMES is 0 while they pass, because at a nominal count above 0 the frame loop would give a
  // credit tick at each of them and the stall would move the read positions.
  task automatic advance_tag(logic [7:0] target);
    logic [31:0] value;
    regs.write(REG_FRAMES, 32'd0);
    sdi0.quick_frames = int'(8'(target - 8'(sdi0.frames_sent)));
    `AFS_TB_WITHIN(sdi0.quick_frames == 0 && 8'(sdi0.frames_sent) == target, 4000, $sformatf("frame tag %0d", target))
    wait_cycles(8);
    regs.write(REG_FRAMES, 32'(frame_samples));
    read_reg(REG_FRAME, value);
    if (value[7:0] != target) begin
      error($sformatf("FRAME0 reads %0d after the quick frames, %0d were sent", value[7:0], target));
    end
  endtask

  // Send an event for input 0 at least 300 cycles after a tick, so that the sets given before it have
  // issued, and count the requests that follow it over two ticks.
  task automatic aging_event(logic [1:0] kind, logic [7:0] frame, logic [7:0] tag);
    `AFS_TB_UNTIL(cycle > play.next_tick(cycle) - TICK_FIRST + 300)
    clear_aging_requests();
    sync.send_extra(0, kind, frame);
    $display("%0.3f ns: event for frame %0d at frame tag %0d, an age of %0d", $realtime, frame, tag, 8'(tag - frame));
    wait_ticks(2);
  endtask

  // A stored input waits without events while it writes. Its frame tag is first taken to P+128
  // right after channel 0 writes the first word of a frame P, so that this word is forgotten and
  // P+1 never enters the window, and an event naming P+1 is ignored. The input then holds frames
  // W-3 to W-1 in its table, W being the frame that it writes, and writes nothing more. Quick
  // frames take the tag to W+125, where W-3 is 128 frames behind and has left the window while
  // W-2 and W-1 stay. An event naming W-3 is ignored, and one naming W-2 starts playback. One more
  // frame takes W-2 out while it plays, so that the ticks run on past its end instead of moving on
  // to W-1, and its requests go silent. A repeat of it then crossfades to silence from W-1.
  task automatic run_aging();
    logic [7:0] previous;
    logic [7:0] writing;
    logic [7:0] received;
    int ignored;
    int starts;
    int silent;
    int errors_before;
    frame_samples = STALE_FRAME_SAMPLES;
    bring_up(0, 1, 72, 8, 2, 0);
    play.arm(0);
    start_inputs(0, 300, 72);

    // align the tick grid without the frame synchronizer's events
    sync.sequence_extra_at = cycle + 4;
    `AFS_TB_WITHIN(play.aligned, 100, "the tick grid")
    wait_running(2'b11);
    errors_before = errors;

    // forget the word of frame P
    `AFS_TB_WITHIN(play.have[0] && store.last_index[0] == 0 && store.last_tag[0] != play.first[0], 12 * TICK_PAIR,
                   "the first word of a frame of input 0")
    previous = store.last_tag[0];
    sdi0.hold_frames = 1;
    advance_tag(previous + (broken("aging_word") ? 8'd127 : 8'd128));
    if (store.last_tag[0] != previous || store.last_index[0] != 0) begin
      error($sformatf("channel 0 wrote frame %0d index %0d before frame %0d was 128 frames behind the tag",
                      store.last_tag[0], store.last_index[0], previous));
    end

    // an event for P+1, after P+2 has begun, is ignored
    `AFS_TB_WITHIN(store.last_tag[0] == previous + 8'd2, 12 * TICK_PAIR, "the first word of the second frame after it")
    wait_cycles(4);
    aging_watch = 1;
    ignored = play.ignored[0];
    aging_event(ADVANCE, previous + 8'd1, previous + 8'd128);
    if (aging_total != 0 || play.ignored[0] != ignored + 1) begin
      error($sformatf("input 0 made %0d requests after an event for frame %0d, which followed a forgotten word",
                      aging_total, previous + 8'd1));
    end

    // fill the table of the waiting input, then stop its writes
    `AFS_TB_WITHIN(store.last_tag[0] == previous + 8'd6, 40 * TICK_PAIR, "four more frames written by input 0")
    regs.write(REG_CHANNEL, 32'd127);
    wait_ticks(2);
    writing = store.last_tag[0];
    for (int k = 1; k <= 3; k++) begin
      if (!play.in_window(0, writing - 8'(k))) begin
        error($sformatf("frame %0d is not in input 0's window, which should hold frames %0d to %0d", writing - 8'(k),
                        writing - 8'd3, writing - 8'd1));
      end
    end
    if (int'(play.state[0]) != 1) begin
      error("input 0 does not wait for an event");
    end
    received = 8'(sdi0.frames_sent);
    $display("%0.3f ns: input 0 writes frame %0d at frame tag %0d, its table holds frames %0d to %0d", $realtime,
             writing, received, writing - 8'd3, writing - 8'd1);
    if (8'(received - writing) >= 8'd125) begin
      error($sformatf("frame tag %0d is already 125 or more frames past frame %0d", received, writing));
    end

    // take the tag to W+125
    received = writing + (broken("aging_tag") ? 8'd124 : 8'd125);
    advance_tag(received);

    // an event for W-3, 128 frames behind, is ignored
    ignored = play.ignored[0];
    aging_event(ADVANCE, writing - 8'd3, received);
    if (aging_total != 0 || play.ignored[0] != ignored + 1) begin
      error($sformatf("input 0 made %0d requests after an event for a frame 128 frames behind its tag", aging_total));
    end

    // an event for W-2, 127 frames behind, starts playback there
    starts = play.starts[0];
    aging_event(ADVANCE, writing - 8'd2, received);
    if (aging_requests[writing - 8'd2] < 32 || play.starts[0] != starts + 1) begin
      error($sformatf("input 0 made %0d requests of frame %0d after an event for it 127 frames behind its tag",
                      aging_requests[writing - 8'd2], writing - 8'd2));
    end

    // one more frame: playback runs on in W-2 without a request
    received++;
    advance_tag(received);
    clear_aging_requests();
    wait_ticks(4);
    if (aging_requests[writing - 8'd1] != 0 || aging_requests[writing - 8'd2] != 0 || play.frame[0] != writing - 8'd2) begin
      error($sformatf("input 0 made %0d requests of frame %0d and %0d of frame %0d after frame %0d left the window, playing frame %0d",
                      aging_requests[writing - 8'd1], writing - 8'd1, aging_requests[writing - 8'd2], writing - 8'd2,
                      writing - 8'd2, play.frame[0]));
    end else begin
      $display("%0.3f ns: frame %0d left the window and played on silently to index %0d", $realtime, writing - 8'd2,
               play.index[0]);
    end

    // a repeat of W-2 fades to silence from W-1
    silent = play.silent_fades[0];
    aging_event(REPEAT, writing - 8'd2, received);
    if (aging_requests[writing - 8'd2] != 0 || aging_requests[writing - 8'd1] < 32 ||
        play.silent_fades[0] != silent + 1) begin
      error($sformatf("after a repeat of frame %0d, 128 frames behind, input 0 made %0d requests of it and %0d of frame %0d",
                      writing - 8'd2, aging_requests[writing - 8'd2], aging_requests[writing - 8'd1], writing - 8'd1));
    end
    aging_watch = 0;
    if (errors == errors_before) begin
      $display("%0.3f ns: a forgotten word and frames 128 behind the tag left the window, frames 127 behind stayed",
               $realtime);
    end
  endtask
