// Frame clamp case of the testbench

  // Both inputs stored, frames of 15 samples at the nominal rate. Once the frame-locked oscillators
  // have settled, one frame of each input is split by a second frame start 7.5 sample periods after
  // its own, so that each half is 7.5 periods short. The oscillator then meets a phase error of
  // about -30720 (whole ticks of -8 and a fraction of one half), which lies within a tick of the
  // clamp at -32768 and must be taken unclamped.
  localparam int CLAMP_FRAME = 15;
  localparam int CLAMP_TARGET = 72;
  localparam int CLAMP_PREFILL = 72;
  localparam int CLAMP_SPLIT [2] = '{120, 150};
  localparam int CLAMP_AFTER = 2 * CLAMP_FRAME;
  localparam int CLAMP_LIMIT = -32768;
  localparam int CLAMP_NEAR = -28672;

  // phase error of every frame start of a running stored input, as the model computes it
  bit clamp_watch = 0;
  int clamp_starts [2];
  int clamp_near [2][$];

  always @(posedge clk) begin
    int value;
    bit in_window;
    for (int i = 0; i < 2; i++) begin
      if (clamp_watch && model.frame_start[i] && !model.restart[i] && model.running_bit[i]
          && !model.mode_effective[i]) begin
        value = int'(model.nco_error[i]);
        in_window = value > CLAMP_LIMIT && value < CLAMP_NEAR;
        clamp_starts[i]++;
        if (in_window) begin
          clamp_near[i].push_back(value);
        end
        $display("%0.3f ns: cycle %0d: input %0d frame start with %0d credit ticks, phase error %0d (%0d ticks and %0d/4096)%0s",
                 $realtime, cycle, i, model.nco_count[i], value, value >>> 12, value & 4095,
                 in_window ? ", within a tick of the clamp" : "");
      end
    end
  end

  // Add a frame start 7.5 sample periods after the one before sample first, once sample first + 7
  // is planned and its packets are still queued.
  task automatic clamp_split(int i, int first);
    longint limit;
    longint due;
    limit = longint'(first + 8 - step_next_sample[i] + 4) * TICK_PAIR / 2;
    `AFS_TB_WITHIN(step_next_sample[i] == first + 8 && step_items[i].size() > 0, limit,
                   $sformatf("the plan of sample %0d of source %0d", first + 7, i))
    due = step_next_due[i] - STEP_PERIOD / 2 - 64 * 256;
    if (step_items[i][$].due >= due) begin
      fail($sformatf("source %0d: a packet of sample %0d is due after the added frame start", i, first + 7));
    end
    step_add(i, due, 1, 0, first + 7);
    $display("%0.3f ns: source %0d: frame from sample %0d split by a frame start in cycle %0d, 7.5 sample periods into it",
             $realtime, i, first, due / 256);
  endtask

  task automatic clamp_until_sample(int i, int n);
    longint limit;
    limit = longint'(n - step_next_sample[i] + 4) * TICK_PAIR / 2;
    `AFS_TB_WITHIN(step_next_sample[i] > n, limit, $sformatf("sample %0d of source %0d", n, i))
  endtask

  // words of every channel written on fs_wr_
  function automatic int clamp_words();
    int total;
    total = 0;
    for (int c = 0; c < 32; c++) begin
      total += step_words[c];
    end
    return total;
  endfunction

  // run: frames of both inputs split near the clamp of the frame-locked oscillator
  task automatic run_frame_clamp();
    int total;
    string values;
    step_clear();
    for (int i = 0; i < 2; i++) begin
      clamp_starts[i] = 0;
      clamp_near[i].delete();
    end
    step_bring_up(0, 0, 1, 1, CLAMP_TARGET, CLAMP_FRAME);
    clamp_watch = 1;
    step_start_source(0, CLAMP_PREFILL);
    step_start_source(1, CLAMP_PREFILL);
    wait_running(2'b11);

    // one split frame on each input, then two whole frames for a moved tick to reach the ports
    clamp_split(0, CLAMP_SPLIT[0]);
    clamp_split(1, CLAMP_SPLIT[1]);
    clamp_until_sample(1, CLAMP_SPLIT[1] + CLAMP_FRAME + CLAMP_AFTER);
    clamp_watch = 0;

    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS, both inputs live and running");
    for (int i = 0; i < 2; i++) begin
      expect_counter(REG_MISSING + 12'(i), 0, $sformatf("MISSING%0d", i));
      expect_counter(REG_DROPPED + 12'(i), 0, $sformatf("DROPPED%0d", i));
    end

    // Fail a run that had no frame start near the clamp, since it could not have judged it.
    total = 0;
    for (int i = 0; i < 2; i++) begin
      values = "";
      foreach (clamp_near[i][k]) begin
        values = {values, $sformatf(" %0d", clamp_near[i][k])};
      end
      $display("%0.3f ns: input %0d: %0d of %0d frame starts with a phase error between %0d and %0d:%0s", $realtime, i,
               clamp_near[i].size(), clamp_starts[i], CLAMP_LIMIT, CLAMP_NEAR, values == "" ? " none" : values);
      total += clamp_near[i].size();
    end
    if (total == 0) begin
      error($sformatf("no frame start had a phase error between %0d and %0d, so the clamp went unjudged", CLAMP_LIMIT,
                      CLAMP_NEAR));
    end
    $display("%0.3f ns: frame_clamp %0s after %0d cycles: %0d frame starts within a tick of the clamp, %0d words written on fs_wr_",
             $realtime, errors == 0 ? "passed" : "FAILED", cycle - step_case_start, total, clamp_words());
  endtask
