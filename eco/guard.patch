--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -116,30 +116,54 @@
 
   // write channel control and mute
   logic [6:0] programmed_threshold;
+  logic [3:0] guard;
+  logic [7:0] guarded_sum;
+  logic [6:0] threshold_next;
 
   // Keep the written field apart from the level that the sequencer reads. The read-back and the
   // change compare then load none of the level's nets, and an ECO of this register leaves them alone.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       programmed_threshold <= 7'd64;
+      guard <= 4'd0;
     end else if (write_channel) begin
       programmed_threshold <= access_wdata[6:0];
+      guard <= access_wdata[11:8];
     end
   end
 
+  // The sequencer's ready compares take the guarded sum from this register, so the
+  // add stays out of the issue loop. A fill never exceeds 126, so 127 is as far as
+  // the sum needs to go.
+  assign guarded_sum = {1'b0, access_wdata[6:0]} + {4'd0, access_wdata[11:8]};
+  assign threshold_next = guarded_sum[7] ? 7'd127 : guarded_sum[6:0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold <= 7'd64;
     end else if (write_channel) begin
-      threshold <= access_wdata[6:0];
+      threshold <= threshold_next;
+    end
+  end
+
+  // Compare the new sum with a copy of the level held beside this block, so that the change
+  // loads none of the level's nets either.
+  logic [6:0] threshold_copy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      threshold_copy <= 7'd64;
+    end else if (write_channel) begin
+      threshold_copy <= threshold_next;
     end
   end
 
+  // pulse when the guarded sum changes
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold_changed <= 1'b0;
     end else begin
-      threshold_changed <= write_channel & (access_wdata[6:0] != programmed_threshold);
+      threshold_changed <= write_channel & (threshold_next != threshold_copy);
     end
   end
 
@@ -253,7 +277,7 @@
         ADDR_STEP1: access_rdata = {8'd0, step[2*STEP_W-1:STEP_W]};
         ADDR_FRAME0: access_rdata = {24'd0, frame_tag[7:0]};
         ADDR_FRAME1: access_rdata = {24'd0, frame_tag[15:8]};
-        ADDR_CHANNEL_CONTROL: access_rdata = {25'd0, programmed_threshold};
+        ADDR_CHANNEL_CONTROL: access_rdata = {20'd0, guard, 1'b0, programmed_threshold};
         ADDR_MUTE: access_rdata = mute;
         default: access_rdata = 32'd0;
       endcase
--- a/tb/afs_tb.sv
+++ b/tb/afs_tb.sv
@@ -2003,6 +2003,7 @@
   endtask
 
 `include "afs_tb_review.sv"
+`include "afs_tb_guard.sv"
 
   // main sequence
 
@@ -2069,6 +2070,8 @@
       "review_reset": run_review_reset();
       "frames": run_frames();
       "frame_clamp": run_frame_clamp();
+      "guard": run_guard();
+      "guard_reset": run_guard_reset();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if ($test$plusargs("split_short")) begin
--- /dev/null
+++ b/tb/afs_tb_guard.sv
@@ -0,0 +1,375 @@
+// Guard cases of the testbench
+
+  // ready level common to every start, above the target so that each first issue waits
+  localparam int GUARD_TARGET = 72;
+  localparam int GUARD_LEVEL = GUARD_TARGET + 4;
+
+  // CHANNEL_CONTROL as the reference model performs its writes, and the levels derived from it
+  int level_now = 64;
+  int level_before = 64;
+  int threshold_now = 64;
+  int threshold_before = 64;
+  bit level_check = 0;
+  int ready_checked = 0;
+
+  // first issue of each channel after a start
+  longint first_issue [32];
+  int first_fill [32];
+  int first_deficit [32];
+  bit held_back [32];
+
+  // frame-store writes of each channel
+  int stored_words [32];
+
+  // The channel loops and the cases run to variable bounds, so that the simulator keeps one copy of
+  // each body in the main process instead of unrolling it.
+  int channel_count = 32;
+  int guard_cases = 6;
+  int case_guard [6] = '{1, 7, 15, 1, 7, 15};
+  int case_rate [6] = '{50, 50, 50, 5994, 5994, 5994};
+
+  initial begin
+    for (int c = 0; c < 32; c++) begin
+      first_issue[c] = -1;
+      stored_words[c] = 0;
+    end
+  end
+
+  function automatic int ready_level(logic [31:0] word);
+    int sum;
+    sum = int'(word[6:0]) + int'(word[11:8]);
+    return sum > 127 ? 127 : sum;
+  endfunction
+
+  function automatic logic [31:0] channel_word(int threshold, int guard);
+    return 32'(threshold) | 32'(guard) << 8;
+  endfunction
+
+  // Check every channel's ready bit in the model against fill >= L, with L as registered one cycle
+  // before, and note each channel's first issue.
+  always @(negedge clk) begin
+    int fill;
+    if (level_check) begin
+      for (int c = 0; c < channel_count; c++) begin
+        fill = int'($signed(16'(model.write_count[c] - model.position[c][36:21])));
+        if (model.ready[c] !== (fill >= level_before)) begin
+          error($sformatf("channel %0d: ready %b at fill %0d against level %0d", c, model.ready[c], fill,
+                          level_before));
+        end
+        if (first_issue[c] < 0) begin
+          if (model.issue_valid && model.issue_channel == 5'(c)) begin
+            first_issue[c] = cycle;
+            first_fill[c] = fill;
+            first_deficit[c] = int'(model.deficit[c]);
+          end else if (model.deficit[c] != 0 && fill >= threshold_before && fill < level_before) begin
+            held_back[c] = 1;
+          end
+        end
+      end
+      ready_checked++;
+    end
+    level_before = level_now;
+    threshold_before = threshold_now;
+    if (!rst_n) begin
+      level_now = 64;
+      threshold_now = 64;
+    end else if (model.access_write_done && model.access_addr == REG_CHANNEL) begin
+      level_now = ready_level(model.access_wdata);
+      threshold_now = int'(model.access_wdata[6:0]);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (fs_wr_valid && fs_wr_ready) begin
+      stored_words[16 * fs_wr_data[63] + fs_wr_data[43:40]]++;
+    end
+  end
+
+  // output count of each channel when its first issue was armed
+  int start_words [32];
+
+  // Samples of a channel so far, at the output of a direct input or in the store of a stored one.
+  function automatic int channel_words(int c);
+    return c < 16 || control[2] ? sink.count[c] : stored_words[c];
+  endfunction
+
+  // Wait for the next first issue of every channel.
+  function automatic void arm_first_issues();
+    for (int c = 0; c < channel_count; c++) begin
+      first_issue[c] = -1;
+      held_back[c] = 0;
+      start_words[c] = channel_words(c);
+    end
+  endfunction
+
+  // Check that the first issue of every channel since it was armed waited for threshold + guard.
+  task automatic expect_first_issues(int threshold, int guard, string what);
+    int level;
+    int low_fill;
+    int high_fill;
+    int low_deficit;
+    int high_deficit;
+    level = threshold + guard;
+    for (int c = 0; c < channel_count; c++) begin
+      `AFS_TB_WITHIN(first_issue[c] >= 0, 12 * TICK_PAIR, $sformatf("the first issue of channel %0d", c))
+    end
+    wait_cycles(200);
+
+    // fill at the first issue, and the wait at the threshold alone
+    low_fill = 1000;
+    high_fill = 0;
+    low_deficit = 1000;
+    high_deficit = 0;
+    for (int c = 0; c < channel_count; c++) begin
+      if (first_fill[c] < level) begin
+        error($sformatf("guard %0d: channel %0d first issued at a fill of %0d, below %0d", guard, c, first_fill[c],
+                        level));
+      end
+      if (!held_back[c]) begin
+        error($sformatf("guard %0d: channel %0d never had credit at a fill from %0d to %0d before its first issue",
+                        guard, c, threshold, level - 1));
+      end
+      if (channel_words(c) == start_words[c]) begin
+        error($sformatf("guard %0d: channel %0d gave no sample after its start", guard, c));
+      end
+      low_fill = first_fill[c] < low_fill ? first_fill[c] : low_fill;
+      high_fill = first_fill[c] > high_fill ? first_fill[c] : high_fill;
+      low_deficit = first_deficit[c] < low_deficit ? first_deficit[c] : low_deficit;
+      high_deficit = first_deficit[c] > high_deficit ? first_deficit[c] : high_deficit;
+    end
+    $display("%0.3f ns: %0s, threshold %0d, guard %0d: first issues at fills %0d to %0d with %0d to %0d ticks of credit",
+             $realtime, what, threshold, guard, low_fill, high_fill, low_deficit, high_deficit);
+  endtask
+
+  // Restart both inputs on a new CHANNEL_CONTROL word, refill them to exactly the target and check
+  // that the first issue of every channel waited for threshold + guard.
+  task automatic guard_start(int guard, int rate);
+    int threshold;
+    threshold = GUARD_LEVEL - guard;
+
+    // Stop the audio and every issue first, so that no sample is in flight when the inputs stop.
+    sdi0.audio = 0;
+    sdi1.audio = 0;
+    regs.write(REG_CHANNEL, channel_word(127, 0));
+    wait_cycles(200);
+    write_control(control_word(1, 1, 0, 0, 0, 0));
+    `AFS_TB_UNTIL(sdi0.words.size() == 0 && sdi1.words.size() == 0)
+    wait_cycles(200);
+
+    // 59.94 Hz frames of 6.8 samples, five of them holding 34, against 50 Hz frames of 6
+    if (rate == 5994 && !sdi0.single) begin
+      regs.write(REG_FRAMES, 32'd6 | 32'h0F << 16);
+      sdi0.single = 1;
+      sdi1.single = 1;
+      sdi0.start(0);
+      sdi1.start(200);
+      sdi0.frame_timer(11475);
+      sdi1.frame_timer(11475);
+    end
+    regs.write(REG_CHANNEL, channel_word(threshold, guard));
+    expect_reg(REG_CHANNEL, channel_word(threshold, guard), "CHANNEL_CONTROL");
+    arm_first_issues();
+    write_control(control_word(1, 1, 0, 0));
+    sdi0.burst_left = GUARD_TARGET;
+    sdi1.burst_left = GUARD_TARGET;
+    wait_running(2'b11);
+    sdi0.audio = 1;
+    sdi1.audio = 1;
+    expect_first_issues(threshold, guard, rate == 5994 ? "59.94 Hz" : "50 Hz");
+  endtask
+
+  // Write CHANNEL_CONTROL on running inputs and check the count of resynchronised live channels.
+  task automatic guard_change(int threshold, int guard, int stalls, string what);
+    logic [31:0] live;
+    live = model.channel_live;
+    if (stalls > 0 && live != 32'hFFFF_FFFF) begin
+      error($sformatf("%0s: channels %h were not live before the write", what, ~live));
+    end
+    regs.write(REG_STALLS, 32'd0);
+    regs.write(REG_CHANNEL, channel_word(threshold, guard));
+    expect_reg(REG_CHANNEL, channel_word(threshold, guard), "CHANNEL_CONTROL");
+    wait_cycles(64);
+    expect_counter(REG_STALLS, stalls, $sformatf("STALLS after %0s", what));
+  endtask
+
+  // case: ready level with the guard at every start, on changes while running, and at saturation
+
+  task automatic run_guard();
+    int direct_before;
+    int stored_before;
+    int delta;
+    bring_up(1, 0, GUARD_TARGET, 8, 2, 0);
+    level_check = 1;
+    start_inputs(0, 200, 0);
+
+    // input 0 direct and input 1 stored, at 50 Hz and then at 59.94 Hz
+    for (int k = 0; k < guard_cases; k++) begin
+      guard_start(case_guard[k], case_rate[k]);
+    end
+
+    // changes of the fields while both inputs run
+    wait_ticks(2);
+    guard_change(61, 6, 32, "a guard change alone");
+    wait_ticks(2);
+    guard_change(68, 2, 32, "a threshold and guard change in one write");
+    wait_ticks(2);
+    guard_change(66, 4, 0, "a change of both fields that keeps the level");
+
+    // Threshold + guard past 127: no channel issues, and the resynchronisations every 17th tick
+    // find no live channel.
+    wait_ticks(2);
+    guard_change(120, 8, 32, "a level of 127");
+    guard_change(120, 15, 0, "a guard change at a level of 127");
+    wait_ticks(1);
+    direct_before = sink.count[0];
+    stored_before = stored_words[16];
+    for (int c = 1; c < 16; c++) begin
+      direct_before += sink.count[c];
+      stored_before += stored_words[16 + c];
+    end
+    wait_ticks(18);
+    delta = -direct_before;
+    for (int c = 0; c < 16; c++) begin
+      delta += sink.count[c];
+    end
+    if (delta != 0) begin
+      error($sformatf("input 0 gave %0d samples at a level of 127", delta));
+    end
+    delta = -stored_before;
+    for (int c = 16; c < 32; c++) begin
+      delta += stored_words[c];
+    end
+    if (delta != 0) begin
+      error($sformatf("input 1 wrote %0d samples to the store at a level of 127", delta));
+    end
+    $display("%0.3f ns: no sample issued for 18 ticks at a level of 127", $realtime);
+    expect_counter(REG_STALLS, 0, "STALLS after 18 ticks at a level of 127");
+    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS live and running at a level of 127");
+    expect_counter(REG_DROPPED, 0, "DROPPED0");
+    expect_counter(REG_DROPPED + 1, 0, "DROPPED1");
+
+    // back below the fill, where no channel was live to count
+    guard_change(64, 3, 0, "a level of 67 after 127");
+    wait_ticks(2);
+    for (int c = 0; c < channel_count; c++) begin
+      if (!model.channel_live[c]) begin
+        error($sformatf("channel %0d did not issue again after the level of 127", c));
+      end
+    end
+    $display("%0.3f ns: every channel issued again, %0d cycles of ready bits checked", $realtime, ready_checked);
+  endtask
+
+  // case: core reset alone in traffic with a guard set, and an access in the first cycle after it
+
+  // Register-port cycles after the end of a core reset, counted at the falling edge of reg_clk as
+  // the reference model sees them: the first in which both synchronizers of rst_n have released,
+  // and the one whose edge takes a request.
+  int port_cycle = -1;
+  int port_open_cycle = -1;
+  int port_take_cycle = -1;
+
+  always @(negedge reg_clk) begin
+    if (!rst_n) begin
+      port_cycle = 0;
+      port_open_cycle = -1;
+      port_take_cycle = -1;
+    end else if (port_cycle >= 0) begin
+      port_cycle++;
+      if (port_open_cycle < 0 && model.core_view && model.link_rst_n && model.number_rst_n) begin
+        port_open_cycle = port_cycle;
+      end
+      if (port_take_cycle < 0 && model.port_take) begin
+        port_take_cycle = port_cycle;
+      end
+    end
+  end
+
+  // Assert rst_n alone as a sample issues, so that earlier samples are still in the engine, hold it
+  // for 20 cycles and release it at a falling edge of clk. reg_rst_n stays high.
+  task automatic core_reset_in_traffic(string what);
+    `AFS_TB_WITHIN(model.issue_valid, TICK_PAIR, "an issue")
+    rst_n = 1'b0;
+    $display("%0.3f ns: rst_n low alone %0s, issue of channel %0d, %0d outputs so far", $realtime, what,
+             model.issue_channel, sink.count.sum());
+    control = CONTROL_RESET;
+    wait_cycles(20);
+    rst_n = 1'b1;
+  endtask
+
+  // Access CHANNEL_CONTROL with reg_req raised at the first falling edge of reg_clk after rst_n
+  // rises. The request must wait for both synchronizers of rst_n and be taken at the edge ending
+  // the first cycle in which they have both released.
+  task automatic first_channel_access(bit write, logic [31:0] wdata, output logic [31:0] rdata);
+    bit acked;
+    regs.access(write, REG_CHANNEL, wdata, 400, acked, rdata);
+    if (!acked || regs.last_acks != 1) begin
+      error($sformatf("%0s of CHANNEL_CONTROL in the first cycle after rst_n: %0s, %0d acknowledges",
+                      write ? "write" : "read", acked ? "acknowledged" : "never acknowledged", regs.last_acks));
+    end
+    if (port_open_cycle <= 1 || port_take_cycle != port_open_cycle) begin
+      error($sformatf("request after rst_n taken in port cycle %0d, both synchronizers released in cycle %0d",
+                      port_take_cycle, port_open_cycle));
+    end
+    $display("%0.3f ns: %0s of CHANNEL_CONTROL raised in port cycle 1 after rst_n, taken in cycle %0d, %0d port cycles",
+             $realtime, write ? "write" : "read", port_take_cycle, regs.last_latency);
+  endtask
+
+  // Settings that the core reset cleared, with the table kept in the SRAMs and its word below tap 0
+  // loaded again, then both inputs refilled to exactly the target. The modes are written with
+  // enable low, where they take effect at once and without a fade.
+  task automatic restart_after_core_reset();
+    sdi0.audio = 0;
+    sdi1.audio = 0;
+    regs.write(REG_COEF_ADDR, 32'd0);
+    regs.write(REG_COEF_DATA, coefficients[0]);
+    regs.write(REG_RATE, rate_word(GUARD_TARGET, 8, 20, 2));
+    regs.write(REG_FRAMES, 32'(frame_samples));
+    write_control(control_word(0, 1, 1, 0));
+    `AFS_TB_UNTIL(sdi0.words.size() == 0 && sdi1.words.size() == 0)
+    write_control(control_word(1, 1, 1, 0));
+    sdi0.burst_left = GUARD_TARGET;
+    sdi1.burst_left = GUARD_TARGET;
+    wait_running(2'b11);
+    sdi0.audio = 1;
+    sdi1.audio = 1;
+  endtask
+
+  task automatic run_guard_reset();
+    logic [31:0] rdata;
+    bring_up(1, 1, GUARD_TARGET, 8, 2, 0);
+    level_check = 1;
+
+    // traffic on both direct inputs at a level of 69
+    regs.write(REG_CHANNEL, channel_word(60, 9));
+    expect_reg(REG_CHANNEL, channel_word(60, 9), "CHANNEL_CONTROL before rst_n");
+    start_inputs(0, 200, GUARD_TARGET);
+    wait_running(2'b11);
+    wait_ticks(4);
+
+    // read in the first cycle after a core reset: threshold 64 and guard 0
+    core_reset_in_traffic("with threshold 60 and guard 9");
+    first_channel_access(1'b0, 32'd0, rdata);
+    if (rdata != CHANNEL_RESET) begin
+      error($sformatf("CHANNEL_CONTROL read in the first cycle after rst_n is %h, expected %h", rdata,
+                      CHANNEL_RESET));
+    end else begin
+      $display("%0.3f ns: CHANNEL_CONTROL reads %h, threshold and guard at their reset values", $realtime, rdata);
+    end
+
+    // traffic again at a level of 67
+    regs.write(REG_CHANNEL, channel_word(62, 5));
+    restart_after_core_reset();
+    wait_ticks(4);
+
+    // write in the first cycle after a second core reset, at a level above the target
+    core_reset_in_traffic("with threshold 62 and guard 5");
+    first_channel_access(1'b1, channel_word(GUARD_LEVEL - 11, 11), rdata);
+    expect_reg(REG_CHANNEL, channel_word(GUARD_LEVEL - 11, 11), "CHANNEL_CONTROL written in the first cycle after rst_n");
+
+    // the refilled channels wait for the written threshold + guard
+    arm_first_issues();
+    restart_after_core_reset();
+    expect_first_issues(GUARD_LEVEL - 11, 11, "after rst_n");
+    wait_ticks(2);
+    $display("%0.3f ns: %0d cycles of ready bits checked", $realtime, ready_checked);
+  endtask
