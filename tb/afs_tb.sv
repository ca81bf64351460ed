// Toulonet-AFS top-level testbench

// Poll a condition once a cycle.
`define AFS_TB_UNTIL(condition) while (!(condition)) @(negedge clk);

// Poll a condition once a cycle for at most a number of cycles, and fail the run past them.
`define AFS_TB_WITHIN(condition, limit, what) \
  for (longint waited = 0; !(condition); waited++) begin \
    if (waited >= (limit)) fail($sformatf("%0s did not happen within %0d cycles", what, limit)); \
    @(negedge clk); \
  end

module afs_tb;

  import afs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 12.345;
  real reg_period_ns = 20.0;
  real reg_offset_ns;
  real load_reg_period_ns = 20.0;
  string test = "workload";

  // inputs, common to the design and the model
  logic [39:0] sdi0_data;
  logic        sdi0_valid;
  logic [39:0] sdi1_data;
  logic        sdi1_valid;
  logic        fs_wr_ready;
  logic        fs_rq_ready;
  logic [63:0] fs_rd_data;
  logic [3:0]  fs_rd_tag;
  logic        fs_rd_valid;
  logic        slip_valid;
  logic        slip_input;
  logic [1:0]  slip_kind;
  logic [7:0]  slip_frame;
  logic        slip_sequence;
  logic        emb_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_mode = 1'b0;

  // design outputs
  logic [63:0] fs_wr_data;
  logic        fs_wr_valid;
  logic [23:0] fs_rq_addr;
  logic [3:0]  fs_rq_tag;
  logic        fs_rq_valid;
  logic        fs_rd_ready;
  logic [31:0] emb_data;
  logic [4:0]  emb_channel;
  logic        emb_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  // model outputs
  logic [63:0] model_fs_wr_data;
  logic        model_fs_wr_valid;
  logic [23:0] model_fs_rq_addr;
  logic [3:0]  model_fs_rq_tag;
  logic        model_fs_rq_valid;
  logic        model_fs_rd_ready;
  logic [31:0] model_emb_data;
  logic [4:0]  model_emb_channel;
  logic        model_emb_valid;
  logic        model_reg_ack;
  logic [31:0] model_reg_rdata;

  afs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sdi0_data   (sdi0_data),
    .sdi0_valid  (sdi0_valid),
    .sdi1_data   (sdi1_data),
    .sdi1_valid  (sdi1_valid),
    .fs_wr_data  (fs_wr_data),
    .fs_wr_valid (fs_wr_valid),
    .fs_wr_ready (fs_wr_ready),
    .fs_rq_addr  (fs_rq_addr),
    .fs_rq_tag   (fs_rq_tag),
    .fs_rq_valid (fs_rq_valid),
    .fs_rq_ready (fs_rq_ready),
    .fs_rd_data  (fs_rd_data),
    .fs_rd_tag   (fs_rd_tag),
    .fs_rd_valid (fs_rd_valid),
    .fs_rd_ready (fs_rd_ready),
    .slip_valid  (slip_valid),
    .slip_input  (slip_input),
    .slip_kind   (slip_kind),
    .slip_frame  (slip_frame),
    .slip_sequence (slip_sequence),
    .emb_data    (emb_data),
    .emb_channel (emb_channel),
    .emb_valid   (emb_valid),
    .emb_ready   (emb_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  afs_model model (
    .clk         (clk),
    .rst_n       (rst_n),
    .sdi0_data   (sdi0_data),
    .sdi0_valid  (sdi0_valid),
    .sdi1_data   (sdi1_data),
    .sdi1_valid  (sdi1_valid),
    .fs_wr_data  (model_fs_wr_data),
    .fs_wr_valid (model_fs_wr_valid),
    .fs_wr_ready (fs_wr_ready),
    .fs_rq_addr  (model_fs_rq_addr),
    .fs_rq_tag   (model_fs_rq_tag),
    .fs_rq_valid (model_fs_rq_valid),
    .fs_rq_ready (fs_rq_ready),
    .fs_rd_data  (fs_rd_data),
    .fs_rd_tag   (fs_rd_tag),
    .fs_rd_valid (fs_rd_valid),
    .fs_rd_ready (model_fs_rd_ready),
    .slip_valid  (slip_valid),
    .slip_input  (slip_input),
    .slip_kind   (slip_kind),
    .slip_frame  (slip_frame),
    .slip_sequence (slip_sequence),
    .emb_data    (model_emb_data),
    .emb_channel (model_emb_channel),
    .emb_valid   (model_emb_valid),
    .emb_ready   (emb_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (model_reg_ack),
    .reg_rdata   (model_reg_rdata)
  );

  // neighbours
  int input_frames [2];

  afs_tb_sdi #(.INPUT(0)) sdi0 (
    .clk   (clk),
    .rst_n (rst_n),
    .data  (sdi0_data),
    .valid (sdi0_valid)
  );

  afs_tb_sdi #(.INPUT(1)) sdi1 (
    .clk   (clk),
    .rst_n (rst_n),
    .data  (sdi1_data),
    .valid (sdi1_valid)
  );

  assign input_frames[0] = sdi0.frames_sent;
  assign input_frames[1] = sdi1.frames_sent;

  afs_tb_store store (
    .clk         (clk),
    .rst_n       (rst_n),
    .input_frames (input_frames),
    .fs_wr_data  (fs_wr_data),
    .fs_wr_valid (fs_wr_valid),
    .fs_wr_ready (fs_wr_ready),
    .fs_rq_addr  (fs_rq_addr),
    .fs_rq_tag   (fs_rq_tag),
    .fs_rq_valid (fs_rq_valid),
    .fs_rq_ready (fs_rq_ready),
    .fs_rd_data  (fs_rd_data),
    .fs_rd_tag   (fs_rd_tag),
    .fs_rd_valid (fs_rd_valid),
    .fs_rd_ready (fs_rd_ready)
  );

  logic [7:0] written_newest [2];
  int written_span [2];
  logic [1:0] written_wanted;

  afs_tb_sync sync (
    .clk            (clk),
    .input_frames   (input_frames),
    .written_newest (written_newest),
    .written_span   (written_span),
    .written_wanted (written_wanted),
    .slip_valid   (slip_valid),
    .slip_input   (slip_input),
    .slip_kind    (slip_kind),
    .slip_frame   (slip_frame),
    .slip_sequence (slip_sequence)
  );

  afs_tb_sink sink (
    .clk         (clk),
    .rst_n       (rst_n),
    .emb_data    (emb_data),
    .emb_channel (emb_channel),
    .emb_valid   (emb_valid),
    .emb_ready   (emb_ready)
  );

  afs_tb_play play (
    .clk         (clk),
    .rst_n       (rst_n),
    .fs_wr_data  (fs_wr_data),
    .fs_wr_valid (fs_wr_valid),
    .fs_wr_ready (fs_wr_ready),
    .fs_rq_addr  (fs_rq_addr),
    .fs_rq_valid (fs_rq_valid),
    .fs_rq_ready (fs_rq_ready),
    .slip_valid  (slip_valid),
    .slip_input  (slip_input),
    .slip_kind   (slip_kind),
    .slip_frame  (slip_frame),
    .slip_sequence (slip_sequence),
    .input_lost  (model.input_lost),
    .frame_tag   ({model.frame_tag[1], model.frame_tag[0]})
  );

  assign written_newest[0] = play.newest[0];
  assign written_newest[1] = play.newest[1];
  assign written_span[0] = play.have[0] ? int'(8'(play.newest[0] - play.first[0])) : 0;
  assign written_span[1] = play.have[1] ? int'(8'(play.newest[1] - play.first[1])) : 0;
  assign written_wanted[0] = !play.effective_direct[0];
  assign written_wanted[1] = !play.effective_direct[1];

  afs_tb_regs regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Generate both clocks; reg_clk is placed so that no edge meets a clk edge at 1 ps.
  initial begin
    longint period_ps;
    longint high_ps;
    longint offset_ps;
    bit hit [10000];
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    for (int r = 0; r < 10000; r++) begin
      hit[r] = 0;
    end
    for (longint k = 0; k < 10000; k++) begin
      hit[(k * period_ps) % 10000] = 1;
      hit[(k * period_ps + period_ps - high_ps) % 10000] = 1;
    end
    offset_ps = 5001;
    while (hit[offset_ps % 10000] && offset_ps < 15001) begin
      offset_ps++;
    end
    if (hit[offset_ps % 10000]) begin
      $display("afs_tb: note: every reg_clk phase meets a clk edge at this period");
    end
    high_ns = real'(high_ps) / 1000.0;
    low_ns = real'(period_ps - high_ps) / 1000.0;
    reg_offset_ns = real'(offset_ps) / 1000.0;

    // A 10 ns reg_clk keeps its edges on the two phases offset and offset + 5 ns, so the table
    // loads run at that rate wherever neither phase meets a clk edge.
    if (!hit[offset_ps % 10000] && !hit[(offset_ps + 5000) % 10000]) begin
      load_reg_period_ns = 10.0;
    end
    $display("afs_tb: clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns", real'(period_ps) / 1000.0, reg_period_ns,
             reg_offset_ns);
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(reg_offset_ns);
        forever begin
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0) reg_clk = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // comparison with the model

  bit comparing = 0;

  // +keep_going lists mismatches without stopping, to diagnose a difference.
  bit keep_going = 0;

  int mismatches = 0;
  int port_mismatches [string];

  // With +keep_going, show the first mismatch of each port and count the rest.
  function automatic void mismatch(string port, logic [63:0] design_value, logic [63:0] model_value);
    string name;
    if (keep_going) begin
      mismatches++;
      if (mismatches == 1) begin
        errors++;
      end
      name = port;
      if (!port_mismatches.exists(name)) begin
        port_mismatches[name] = 0;
        $display("%0.3f ns: cycle %0d: first MISMATCH on %s: design %h, model %h", $realtime, cycle, port,
                 design_value, model_value);
      end
      port_mismatches[name]++;
    end else begin
      fail($sformatf("mismatch on %s: design %h, model %h", port, design_value, model_value));
    end
  endfunction

  always @(posedge clk) begin
    if (comparing) begin
      if ($isunknown({emb_valid, fs_wr_valid, fs_rq_valid, fs_rd_ready}) ||
          (emb_valid && $isunknown({emb_data, emb_channel})) || (fs_wr_valid && $isunknown(fs_wr_data)) ||
          (fs_rq_valid && $isunknown({fs_rq_addr, fs_rq_tag}))) begin
        fail($sformatf("unknown output: emb_ %b %h %h, fs_wr_ %b %h, fs_rq_ %b %h %h, fs_rd_ready %b", emb_valid,
                       emb_data, emb_channel, fs_wr_valid, fs_wr_data, fs_rq_valid, fs_rq_addr, fs_rq_tag,
                       fs_rd_ready));
      end
      if (emb_valid !== model_emb_valid) begin
        mismatch("emb_valid", 64'(emb_valid), 64'(model_emb_valid));
      end else if (emb_valid && emb_data !== model_emb_data) begin
        mismatch("emb_data", 64'(emb_data), 64'(model_emb_data));
      end else if (emb_valid && emb_channel !== model_emb_channel) begin
        mismatch("emb_channel", 64'(emb_channel), 64'(model_emb_channel));
      end
      if (fs_wr_valid !== model_fs_wr_valid) begin
        mismatch("fs_wr_valid", 64'(fs_wr_valid), 64'(model_fs_wr_valid));
      end else if (fs_wr_valid && fs_wr_data !== model_fs_wr_data) begin
        mismatch("fs_wr_data", fs_wr_data, model_fs_wr_data);
      end
      if (fs_rq_valid !== model_fs_rq_valid) begin
        mismatch("fs_rq_valid", 64'(fs_rq_valid), 64'(model_fs_rq_valid));
      end else if (fs_rq_valid && fs_rq_addr !== model_fs_rq_addr) begin
        mismatch("fs_rq_addr", 64'(fs_rq_addr), 64'(model_fs_rq_addr));
      end else if (fs_rq_valid && fs_rq_tag !== model_fs_rq_tag) begin
        mismatch("fs_rq_tag", 64'(fs_rq_tag), 64'(model_fs_rq_tag));
      end
      if (fs_rd_ready !== model_fs_rd_ready) begin
        mismatch("fs_rd_ready", 64'(fs_rd_ready), 64'(model_fs_rd_ready));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (comparing) begin
      if ($isunknown(reg_ack) || (reg_ack && !reg_write && $isunknown(reg_rdata))) begin
        fail($sformatf("unknown output: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
      end
      if (reg_ack !== model_reg_ack) begin
        mismatch("reg_ack", 64'(reg_ack), 64'(model_reg_ack));
      end else if (reg_ack && !reg_write && reg_rdata !== model_reg_rdata) begin
        mismatch($sformatf("reg_rdata, reading %h", reg_addr), 64'(reg_rdata), 64'(model_reg_rdata));
      end
    end
  end

  // frame length and fade length of the run
  int frame_samples = 6;
  int fade_sets = 64;

  // store backlog at each event
  bit backlog_check [2];
  int backlog_low = 1;
  int backlog_high = 5;

  initial begin
    backlog_check[0] = 0;
    backlog_check[1] = 0;
  end

  always @(posedge clk) begin
    int backlog;
    if (slip_valid && backlog_check[slip_input]) begin
      backlog = int'($signed(8'(play.newest[slip_input] - slip_frame)));
      if (backlog < backlog_low || backlog > backlog_high) begin
        error($sformatf("input %0d: store backlog of %0d frames at the event for frame %0d (newest written %0d)",
                       slip_input, backlog, slip_frame, play.newest[slip_input]));
      end
    end
  end

  // stored-mode requests and outputs of each input, for the bound on taken table entries
  int stored_requests [2];
  int stored_outputs [2];

  initial begin
    for (int i = 0; i < 2; i++) begin
      stored_requests[i] = 0;
      stored_outputs[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (fs_rq_valid && fs_rq_ready) begin
      stored_requests[fs_rq_addr[23]]++;
    end
    if (emb_valid && emb_ready && play.plays_stored(emb_channel[4])) begin
      stored_outputs[emb_channel[4]]++;
    end
  end

  // Coefficient loads that wait on a read of their word, as the reference model sees them, and the
  // waits of two cycles or more, which only a word read in two cycles in a row gives.
  int load_waits = 0;
  int long_load_waits = 0;
  int load_wait_cycles = 0;

  always @(posedge clk) begin
    if (model.coef_load_valid && !model.coef_load_done) begin
      load_wait_cycles++;
      load_waits += load_wait_cycles == 1 ? 1 : 0;
      long_load_waits += load_wait_cycles == 2 ? 1 : 0;
    end else begin
      load_wait_cycles = 0;
    end
  end

  // Fullest write queue of input 1 and its lost offers, as the reference model sees them.
  bit queue_watch = 0;
  int queue_most = 0;
  int queue_lost = 0;
  int queue_wraps = 0;

  always @(posedge clk) begin
    if (queue_watch) begin
      queue_most = int'(model.queue_count[1]) > queue_most ? int'(model.queue_count[1]) : queue_most;
      queue_lost += model.offer_lost[1] ? 1 : 0;
      queue_wraps += model.writer_pop[1] && model.queue_head[1] == 4'(11) ? 1 : 0;
    end
  end

  // Channels still queued behind the head of input 1's write queue at a restart after a gap of two.
  bit restart_watch = 0;
  int restart_discarded = -1;
  logic [15:0] restart_channels = '0;

  always @(posedge clk) begin
    int from;
    if (restart_watch && model.gap_restart[1]) begin
      from = model.writer_pop[1] ? 1 : 0;
      restart_discarded = int'(model.queue_count[1]) - from;
      restart_channels = '0;
      for (int k = from; k < int'(model.queue_count[1]); k++) begin
        restart_channels[model.queue_channel[1][(int'(model.queue_head[1]) + k) % 12]] = 1'b1;
      end
    end
  end

  // Frames of input 0 named by requests while its audio is away and after it returns.
  bit gap_watch = 0;
  logic [7:0] gap_first_after = '0;
  bit gap_returned = 0;
  int gap_requests [256];

  always @(posedge clk) begin
    if (gap_watch) begin
      if (fs_rq_valid && fs_rq_ready && !fs_rq_addr[23]) begin
        gap_requests[fs_rq_addr[22:15]]++;
      end
      if (!gap_returned && sdi0.audio && fs_wr_valid && fs_wr_ready && !fs_wr_data[63]) begin
        gap_returned = 1;
        gap_first_after = fs_wr_data[62:55];
      end
    end
  end

  // procedures

  logic [31:0] coefficients [0:1023];
  string table_file;
  int table_gain = 1000;
  logic [31:0] control = CONTROL_RESET;

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ticks(int ticks);
    wait_cycles(longint'(ticks) * TICK_PAIR / 2);
  endtask

  function automatic logic [31:0] control_word(bit enable, bit direct0, bit direct1, int fade, bit enabled0 = 1,
                                               bit enabled1 = 1);
    return 32'(enable) | 32'(direct0) << 1 | 32'(direct1) << 2 | 32'(fade) << 4 | 32'(enabled0) << 8 |
           32'(enabled1) << 9;
  endfunction

  function automatic logic [31:0] rate_word(int target, int kp, int ki, int kf);
    return 32'(target) | 32'(kp) << 8 | 32'(ki) << 12 | 32'(kf) << 20;
  endfunction

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    regs.read(address, value);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string name);
    regs.expect_value(address, expected, 32'hFFFF_FFFF, name);
  endtask

  // Write CONTROL away from any tick, so that the playback reference knows where a mode fade starts.
  task automatic write_control(logic [31:0] word);
    longint next;
    next = play.next_tick(cycle);
    while (next >= 0 && next - cycle < 120) begin
      @(negedge clk);
      next = play.next_tick(cycle);
    end
    regs.write(REG_CONTROL, word);
    play.control_written(word, regs.request_cycle, regs.ack_cycle);
    control = word;
  endtask

  // Assert both resets from time 0 and release them on their own clocks.
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Compare from the second edge. Registers that start unknown take the reset only at the
    // first edge, since a reset that is low from time 0 has no falling edge.
    @(posedge clk);
    @(negedge clk);
    comparing = 1;
    wait_cycles(20);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic check_reset_values();
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, CONTROL_RESET, "CONTROL");
    regs.expect_value(REG_STATUS, 32'd0, 32'h3F, "STATUS");
    expect_reg(REG_RATE, RATE_RESET, "RATE");
    expect_reg(REG_FRAMES, FRAMES_RESET, "FRAMES");
    expect_reg(REG_COEF_ADDR, 32'd0, "COEF_ADDR");
    expect_reg(REG_COEF_DATA, 32'd0, "COEF_DATA");
    for (int a = 'h010; a <= 'h01E; a++) begin
      expect_reg(12'(a), 32'd0, "counter");
    end
    expect_reg(REG_STEP, STEP_ONE, "STEP0");
    expect_reg(REG_STEP + 1, STEP_ONE, "STEP1");
    expect_reg(REG_FRAME, 32'd0, "FRAME0");
    expect_reg(REG_FRAME + 1, 32'd0, "FRAME1");
    expect_reg(REG_CHANNEL, CHANNEL_RESET, "CHANNEL_CONTROL");
    expect_reg(REG_MUTE, 32'd0, "MUTE");
    expect_reg(12'h030, 32'd0, "unlisted address 030");
    expect_reg(12'h042, 32'd0, "unlisted address 042");
    expect_reg(12'h05F, 32'd0, "unlisted address 05F");
    expect_reg(12'hFFF, 32'd0, "unlisted address FFF");
    $display("%0.3f ns: reset values and ID checked", $realtime);
  endtask

  // Load the table, or its negative, through the register port.
  task automatic load_coefficients(bit negate);
    logic [31:0] word;
    logic [17:0] c;
    logic [13:0] d;
    real period_before;
    period_before = reg_period_ns;
    reg_period_ns = load_reg_period_ns;
    regs.write(REG_COEF_ADDR, 32'd0);
    for (int i = 0; i < 1024; i++) begin
      word = coefficients[i];
      if (negate) begin
        c = -word[31:14];
        d = -word[13:0];
        word = {c, d};
      end
      regs.write(REG_COEF_DATA, word);
      if (i == 36) begin
        regs.expect_value(REG_COEF_ADDR, 32'h25, 32'h3FF, "COEF_ADDR after 37 loads");
      end
    end
    regs.expect_value(REG_COEF_ADDR, 32'd0, 32'h3FF, "COEF_ADDR after a full table");
    reg_period_ns = period_before;
    $display("%0.3f ns: %0s coefficient table loaded with reg_clk at %0.1f ns", $realtime,
             negate ? "negated" : "plain", load_reg_period_ns);
  endtask

  longint enabled_at;

  // Reset values, settings and coefficients with enable low, where a mode write takes effect at
  // once, then enable. The whole table is loaded first, because the gate-level runs start the
  // SRAMs with random contents, which a table half loaded would let into the output.
  task automatic bring_up(bit direct0, bit direct1, int target, int kp, int kf, int fade);
    check_reset_values();
    write_control(control_word(0, direct0, direct1, fade));
    expect_reg(REG_CONTROL, control_word(0, direct0, direct1, fade), "CONTROL with enable low");
    regs.write(REG_RATE, rate_word(target, kp, 20, kf));
    regs.write(REG_FRAMES, 32'(frame_samples));
    load_coefficients(0);
    write_control(control_word(1, direct0, direct1, fade));
    enabled_at = cycle;
    fade_sets = 32 << fade;
    sink.fade_length = fade_sets;
    store.frame_samples = frame_samples;
    sync.period = longint'(frame_samples) * TICK_PAIR / 2;
    sdi0.frame_samples = frame_samples;
    sdi1.frame_samples = frame_samples;
    $display("%0.3f ns: enabled, input 0 %s, input 1 %s, target %0d, fade %0d", $realtime,
             direct0 ? "direct" : "stored", direct1 ? "direct" : "stored", target, fade_sets);
  endtask


  // Start both links with a burst that fills the delay lines to the target.
  task automatic start_inputs(int ppm0, int ppm1, int prefill);
    sdi0.start(ppm0);
    sdi1.start(ppm1);
    sdi0.burst_left = prefill;
    sdi1.burst_left = prefill;
  endtask

  // Start the frame synchronizer once the prefill bursts are out. Once the tick grid is aligned,
  // events keep to it, so that the five-frame check passes.
  task automatic start_sync();
    longint first;
    longint phase;
    `AFS_TB_UNTIL(sdi0.burst_left == 0 && sdi1.burst_left == 0 && sdi0.words.size() < 64 && sdi1.words.size() < 64)
    for (int i = 0; i < 2; i++) begin
      `AFS_TB_WITHIN(play.effective_direct[i] || written_span[i] > sync.lag, 12 * sync.period,
                     $sformatf("%0d frames written by input %0d", sync.lag + 1, i))
    end
    first = 100;
    if (play.aligned && play.enabled) begin
      phase = (cycle + first - (play.align_cycle - 1)) % sync.period;
      first += phase == 0 ? 0 : sync.period - phase;
    end
    sync.start(first);
  endtask

  task automatic wait_running(logic [1:0] inputs);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("inputs %b never ran, STATUS %h", inputs, status));
      end
    end while ((status[5:4] & inputs) != inputs);
    $display("%0.3f ns: inputs %b running", $realtime, inputs);
  endtask

  // Check the constant channels and ramps of the given inputs, expecting gain sign.
  function automatic void watch_signals(bit input0, bit input1, int sign);
    for (int c = 0; c < 32; c++) begin
      if ((c < 16 && input0) || (c >= 16 && input1)) begin
        sink.check_dc[c] = is_constant(c);
        sink.expect_dc[c] = sign * int'(sample_value(c, 0));
        sink.check_ramp[c] = is_ramp(c);
        sink.expect_slope[c] = sign * RAMP_SLOPE;
        sink.have_last[c] = 0;
      end
    end
  endfunction

  // Check the samples of the constant channels of an input as written to the store, expecting gain sign.
  function automatic void watch_writes(int input_index, int sign);
    for (int c = 16 * input_index; c < 16 * input_index + 16; c++) begin
      store.check_dc[c] = sign != 0 && is_constant(c);
      store.expect_dc[c] = sign * int'(sample_value(c, 0));
    end
  endfunction

  task automatic expect_counter(logic [11:0] address, int expected, string name);
    logic [31:0] value;
    read_reg(address, value);
    if (value[15:0] != 16'(expected)) begin
      error($sformatf("%s reads %0d, expected %0d", name, value[15:0], expected));
    end else begin
      $display("%0.3f ns: %s = %0d, correct", $realtime, name, expected);
    end
  endtask

  task automatic expect_counter_range(logic [11:0] address, int low, int high, string name);
    logic [31:0] value;
    read_reg(address, value);
    if (int'(value) < low || int'(value) > high) begin
      error($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end else begin
      $display("%0.3f ns: %s = %0d, within %0d to %0d", $realtime, name, value, low, high);
    end
  endtask

  task automatic check_step(int input_index, int ppm);
    logic [31:0] value;
    longint expected;
    longint deviation;
    read_reg(REG_STEP + 12'(input_index), value);
    expected = 2097152 + longint'(2097152) * ppm / 1000000;
    deviation = longint'(value[23:0]) - expected;
    if (deviation > 6291 || deviation < -6291) begin
      error($sformatf("STEP%0d is %h, expected %h within 0.3%% for %0d ppm", input_index, value, expected, ppm));
    end
  endtask

  // Compare the SLIPS and OVERRUNS counters with the playback reference.
  task automatic expect_playback_counters(int slips_before);
    expect_counter(REG_SLIPS, play.slips[0] + play.slips[1] - slips_before, "SLIPS");
    expect_counter_range(REG_OVERRUNS, play.overruns_sure, play.overruns_sure + play.overruns_maybe, "OVERRUNS");
  endtask

  // Wait until the window of an input has its first frame ended, and name that partial frame in an
  // event of input 1 outside the grid, which the input must ignore.
  task automatic name_partial_frame(int input_index);
    logic [7:0] partial;
    int ignored;
    `AFS_TB_WITHIN(play.have[input_index] && play.newest[input_index] != play.first[input_index],
                   40 * TICK_PAIR, $sformatf("the end of the first frame written by input %0d", input_index))
    partial = play.first[input_index];
    ignored = play.ignored[input_index];
    $display("%0.3f ns: input %0d has written frame %0d partly and begun frame %0d; naming frame %0d", $realtime,
             input_index, partial, play.newest[input_index], partial);
    sync.send_extra(input_index, ADVANCE, partial);
    wait_cycles(4);
    if (play.ignored[input_index] != ignored + 1) begin
      error($sformatf("input %0d: the event naming partial frame %0d was not ignored by the reference", input_index,
                      partial));
    end
  endtask

  // runs

  // Sustained direct-mode traffic on all 32 channels, and the engine's throughput while every
  // channel is backlogged.
  task automatic run_workload();
    int earlier [32];
    longint start_cycle;
    int delta;
    int expected;
    int first;
    longint span;
    bit seen [32];
    real per_sample;
    bring_up(1, 1, 72, 8, 2, 0);

    // every channel fades in over its first L samples, which the ramp checks divide out
    for (int c = 1; c < 32; c += 4) begin
      sink.check_fade_ramp[c] = 1;
    end
    start_inputs(200, -300, 72);
    wait_running(2'b11);
    wait_ticks(2);

    // build credit on every channel, then measure while they drain
    for (int c = 0; c < 32; c++) begin
      earlier[c] = sink.count[c];
    end
    start_cycle = cycle;
    $display("%0.3f ns: emb_ready held low for 8 ticks", $realtime);
    sink.hold = 1;
    wait_ticks(8);
    sink.record = 1;
    sink.hold = 0;
    first = 8;
    `AFS_TB_WITHIN(sink.recorded_cycle.size() > first + 128, 20 * TICK_PAIR, "output of 136 samples")
    span = sink.recorded_cycle[first + 128] - sink.recorded_cycle[first];
    for (int c = 0; c < 32; c++) begin
      seen[c] = 0;
    end
    for (int k = first; k < first + 128; k++) begin
      seen[sink.recorded_channel[k]] = 1;
    end
    for (int c = 0; c < 32; c++) begin
      if (!seen[c]) begin
        error($sformatf("channel %0d missing from the backlogged window", c));
      end
    end
    per_sample = real'(span) / 128.0;
    $display("FIGURE cycles_per_output %0.1f", per_sample);
    if (per_sample > 32.5 || per_sample < 31.5) begin
      error($sformatf("%0.2f cycles an output sample while backlogged, the engine issues every 32", per_sample));
    end
    sink.record = 0;

    // once drained, every tick has given its sample
    wait_ticks(12);
    expected = int'((cycle - start_cycle) * 2 / TICK_PAIR);
    for (int c = 0; c < 32; c++) begin
      delta = sink.count[c] - earlier[c];
      if (delta < expected - 1 || delta > expected + 1) begin
        error($sformatf("channel %0d gave %0d samples over %0d ticks around a stall", c, delta, expected));
      end
    end
    $display("%0.3f ns: one sample a genlocked tick on every channel over %0d ticks", $realtime, expected);

    // levels and slopes once every fade-in is over
    `AFS_TB_UNTIL(sink.count[0] > fade_sets && sink.count[31] > fade_sets)
    for (int c = 1; c < 32; c += 4) begin
      sink.check_fade_ramp[c] = 0;
    end
    watch_signals(1, 1, 1);
    check_step(0, 200);
    check_step(1, -300);
    wait_ticks(8);
    if (sink.dc_checked < 16 * 6 || sink.ramp_checked < 8 * 30) begin
      error($sformatf("only %0d constant and %0d ramp samples checked", sink.dc_checked, sink.ramp_checked));
    end
    expect_counter(REG_STALLS, 0, "STALLS");
    expect_counter(REG_DROPPED, 0, "DROPPED0");
    expect_counter(REG_DROPPED + 1, 0, "DROPPED1");
    expect_counter(REG_TIMING, 0, "TIMING");
    load_against_reads();
  endtask

  // Reload one coefficient word while the engine reads it. Both inputs restart 12 samples above a
  // target of 60 with proportional and integral shifts of 15 and 31, so that the step stays just
  // above 1.0 and every channel stays at phase 0, where it reads tap 30, phase 31 in tap cycles 15
  // and 16 of each sample. A load that meets the first of these reads waits two cycles, and the
  // output shows whether the read in the second cycle saw the old word.
  task automatic load_against_reads();
    localparam int WORD = 30 * 32 + 31;
    logic [31:0] word;
    int attempts;
    int waits_before;
    for (int c = 0; c < 32; c++) begin
      sink.check_dc[c] = 0;
      sink.check_ramp[c] = 0;
    end
    regs.write(REG_RATE, rate_word(60, 15, 31, 2));
    write_control(control_word(1, 1, 1, 0, 0, 0));
    `AFS_TB_UNTIL(sdi0.words.size() == 0 && sdi1.words.size() == 0)
    write_control(control_word(1, 1, 1, 0));
    sdi0.burst_left = 72;
    sdi1.burst_left = 72;
    wait_running(2'b11);
    wait_ticks(1);
    if (model.position[0][20:16] != 5'd0 || model.position[16][20:16] != 5'd0) begin
      error($sformatf("channels 0 and 16 are at phases %0d and %0d, not 0", model.position[0][20:16],
                      model.position[16][20:16]));
    end
    reg_period_ns = load_reg_period_ns;
    waits_before = long_load_waits;
    attempts = 0;
    while (long_load_waits - waits_before < 3 && attempts < 1500) begin
      word = coefficients[WORD];
      word[31:14] = word[31:14] + (attempts[0] ? 18'd0 : 18'd16);
      regs.write(REG_COEF_ADDR, 32'(WORD));
      regs.write(REG_COEF_DATA, word);
      attempts++;
    end
    regs.write(REG_COEF_ADDR, 32'(WORD));
    regs.write(REG_COEF_DATA, coefficients[WORD]);
    reg_period_ns = 20.0;
    if (long_load_waits - waits_before < 3) begin
      error($sformatf("only %0d of %0d loads of tap 30, phase 31 met its read in two cycles in a row",
                      long_load_waits - waits_before, attempts));
    end
    $display("%0.3f ns: %0d of %0d loads of tap 30, phase 31 waited two cycles on its reads", $realtime,
             long_load_waits - waits_before, attempts);
    wait_ticks(2);
  endtask

  // Cut an access by reg_rst_n a number of reg_clk cycles after reg_req rises.
  task automatic port_reset_during(bit write, logic [11:0] address, logic [31:0] wdata, int after);
    bit acked;
    logic [31:0] rdata;
    fork
      regs.access(write, address, wdata, 200, acked, rdata);
      begin
        @(posedge reg_req);
        repeat (after) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
      end
    join
    if (acked) begin
      error($sformatf("%s of %h acknowledged across reg_rst_n", write ? "write" : "read", address));
    end
    repeat (6) @(negedge reg_clk);
  endtask

  // Register-port resets alone, with the core running.
  task automatic port_resets();
    bit acked;
    logic [31:0] rdata;
    int latency;

    // Early in a write. It is performed whole if the core saw the request level before reg_rst_n
    // made it fall, and not at all otherwise. The model decides which, through the read-back.
    $display("%0.3f ns: reg_rst_n during a write", $realtime);
    port_reset_during(1'b1, REG_COEF_ADDR, 32'h155, 1);
    reg_rst_n = 1'b1;
    regs.access(1'b0, REG_COEF_ADDR, 32'd0, 200, acked, rdata);
    if (!acked || regs.last_acks != 1 || (rdata != 32'd0 && rdata != 32'h155)) begin
      error($sformatf("COEF_ADDR after a write of 155 cut by reg_rst_n: acked %b, %0d acknowledges, data %h",
                      acked, regs.last_acks, rdata));
    end else begin
      $display("%0.3f ns: write cut by reg_rst_n %s", $realtime, rdata == 32'd0 ? "not performed" : "performed");
    end

    // early in a read, then a request already high when the reset ends
    $display("%0.3f ns: reg_rst_n during a read", $realtime);
    port_reset_during(1'b0, REG_STATUS, 32'd0, 1);
    fork
      begin
        regs.through_reset = 1;
        regs.access(1'b0, REG_ID, 32'd0, 200, acked, rdata);
        regs.through_reset = 0;
        if (!acked || rdata != ID_VALUE) begin
          error($sformatf("request held across reg_rst_n: acked %b, data %h", acked, rdata));
        end
      end
      begin
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    $display("%0.3f ns: request held across reg_rst_n served", $realtime);

    // late in a write: the outcome is the model's to judge
    regs.write(REG_COEF_ADDR, 32'h0AA);
    latency = regs.last_latency;
    $display("%0.3f ns: reg_rst_n %0d cycles into a write", $realtime, latency - 2);
    port_reset_during(1'b1, REG_COEF_ADDR, 32'h133, latency - 2);

    // an access in the first cycle after the reset ends
    reg_rst_n = 1'b1;
    regs.access(1'b0, REG_COEF_ADDR, 32'd0, 200, acked, rdata);
    if (!acked) begin
      error("no acknowledge for an access in the first cycle after reg_rst_n");
    end
    $display("%0.3f ns: access in the first cycle after reg_rst_n reads COEF_ADDR %h", $realtime, rdata);
    regs.write(REG_COEF_ADDR, 32'd0);
  endtask

  // Core reset alone with frame-store reads outstanding, then playback again from a whole frame.
  task automatic core_reset();
    bit acked;
    logic [31:0] rdata;
    int stale;
    int polls;
    start_sync();
    store.delay_min = 200;
    store.delay_max = 400;
    polls = 0;
    while (store.pending_count() < 6 && polls < 100000) begin
      @(negedge clk);
      polls++;
    end
    if (store.pending_count() < 6) begin
      fail("no frame-store reads outstanding to cut with rst_n");
    end

    // Core reset with reads outstanding and a register read in flight. The read is held through
    // the reset, taken again once it ends, and acknowledged exactly once.
    fork
      begin
        regs.access(1'b0, REG_STATUS, 32'd0, 600, acked, rdata);
        if (!acked || regs.last_acks != 1 || (rdata & 32'h3F) != 32'd0) begin
          error($sformatf("read held through rst_n: acked %b, %0d acknowledges, STATUS %h", acked,
                          regs.last_acks, rdata));
        end
      end
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        @(negedge clk);
        stale = store.pending_count();
        rst_n = 1'b0;
        $display("%0.3f ns: rst_n low with %0d frame-store reads outstanding", $realtime, stale);
        sync.running = 0;
        control = CONTROL_RESET;
        store.delay_min = 2;
        store.delay_max = 24;
        wait_cycles(150);
        rst_n = 1'b1;
      end
    join
    $display("%0.3f ns: read held through rst_n served once after it", $realtime);
    expect_reg(REG_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    expect_counter(REG_DROPPED, 0, "DROPPED0 after rst_n");

    // The table stays in the SRAMs; only the word below tap 0 is a register, so load tap 0, phase 0.
    regs.write(REG_COEF_ADDR, 32'd0);
    regs.write(REG_COEF_DATA, coefficients[0]);
    regs.write(REG_RATE, rate_word(72, 8, 20, 2));
    regs.write(REG_FRAMES, 32'(frame_samples));
    write_control(control_word(1, 0, 0, 0));

    // the stale responses come back out of order, the last one near the end of the drain time
    `AFS_TB_WITHIN(store.stale_delivered == stale, DRAIN_CYCLES + 200, "return of every stale response")
    $display("%0.3f ns: %0d stale responses returned, the last %0d cycles after the reset", $realtime, stale,
             store.last_stale_at - store.reset_end);
    `AFS_TB_UNTIL(cycle >= store.reset_end + DRAIN_CYCLES + 8)
    if (store.drain_responses != stale) begin
      error($sformatf("%0d responses in the drain time, %0d requests were cut by the reset", store.drain_responses,
                      stale));
    end
    expect_counter(REG_DISCARDED, stale, "DISCARDED");

    // back to playback; the first frame written after the reset is partial and is named first
    play.arm(0);
    play.arm(1);
    sdi0.burst_left = 72;
    sdi1.burst_left = 72;
    wait_running(2'b11);
    name_partial_frame(1);
    sync.lag = 1;
    start_sync();
    `AFS_TB_WITHIN(play.sets_checked[0] >= 8 && play.sets_checked[1] >= 8, 60 * TICK_PAIR,
                   "eight read sets of each input after rst_n")
    expect_counter(REG_DISCARDED, stale, "DISCARDED after playback resumed");

    // an access in the first cycle after a short core reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    control = CONTROL_RESET;
    regs.access(1'b0, REG_ID, 32'd0, 400, acked, rdata);
    if (!acked || rdata != ID_VALUE) begin
      error($sformatf("access in the first cycle after rst_n: acked %b, data %h", acked, rdata));
    end
    expect_reg(REG_CONTROL, CONTROL_RESET, "CONTROL after the second rst_n");
    $display("%0.3f ns: access in the first cycle after rst_n served", $realtime);
  endtask

  localparam int CORRECTED_WORDS [12] = '{4, 6, 7, 8, 12, 20, 24, 25, 26, 27, 28, 29};

  // Packet errors, input loss, delay-line overflow and each reset alone, both inputs stored.
  task automatic run_faults();
    longint lost_at;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int cleared;
    int crossfading_before;
    int crossfading;
    int response;
    bring_up(0, 0, 72, 8, 2, 0);
    start_inputs(300, -200, 72);
    sync.lag = 2;
    play.arm(0);
    play.arm(1);
    start_sync();
    wait_running(2'b11);

    // Answer every read at the response-time budget of 400 cycles while both inputs crossfade at
    // every event. A tick of both inputs crossfading gives 64 requests, four turns of the 16-entry
    // table of a little over R cycles each, about 1600 cycles at R = 400 against a tick of 1687.
    // Every set must therefore have issued before the next tick, and OVERRUNS stays at 0.
    // +response_cycles=N answers later, past the budget, to see the checks fail.
    response = RESPONSE_BUDGET;
    void'($value$plusargs("response_cycles=%d", response));
    store.delay_min = response;
    store.delay_max = response;
    crossfading_before = play.both_crossfading;
    play.budget_watch = 1;
    $display("%0.3f ns: store answers every read after %0d cycles", $realtime, response);
    wait_ticks(2);

    // Faults on input 0. Each group's faults fall on its consecutive packets, and a correct packet
    // follows every lost one, so that each loss is a gap of one block number.
    sdi0.inject(1, FAULT_COVERED);
    sdi0.inject(2, FAULT_COVERED);
    sdi0.inject(3, FAULT_COVERED);
    sdi0.inject(4, FAULT_ECC);
    sdi0.inject(1, FAULT_DOUBLE_AND_CS);
    sdi0.inject(2, FAULT_CHECKSUM);
    sdi0.inject(3, FAULT_DOUBLE);
    sdi0.inject(4, FAULT_DOUBLE);
    sdi0.inject(1, FAULT_BIT9);
    sdi0.inject(2, FAULT_TWO_LANES);
    sdi0.inject(3, FAULT_NONE);
    sdi0.inject(4, FAULT_NONE);
    sdi0.inject(1, FAULT_ECC);
    sdi0.inject(2, FAULT_CS_BIT9);
    sdi0.inject(3, FAULT_BIT8);
    sdi0.inject(4, FAULT_COVERED_AND_CS);
    sdi0.inject(3, FAULT_NONE);
    sdi0.inject(4, FAULT_NONE);
    sdi0.inject(3, FAULT_NOT_AUDIO);
    sdi0.inject(4, FAULT_MISSING);

    // faults on input 1
    sdi1.inject(1, FAULT_COVERED);
    sdi1.inject(2, FAULT_ECC);
    sdi1.inject(3, FAULT_DOUBLE);
    sdi1.inject(4, FAULT_CHECKSUM);
    sdi1.inject(1, FAULT_MISSING);
    sdi1.inject(2, FAULT_NOT_AUDIO);
    sdi1.inject(3, FAULT_NONE);
    sdi1.inject(3, FAULT_COVERED_AND_CS);

    // Every lane corrected in the block number, clock and check words, whose stored copies the
    // checksum correction reads, and in the first word of three samples, 16 words from the block
    // number and two check words. Groups 1 and 2 start on opposite halves of a beat.
    foreach (CORRECTED_WORDS[w]) begin
      for (int g = 1; g <= 2; g++) begin
        sdi0.inject_word(g, CORRECTED_WORDS[w]);
        sdi1.inject_word(g, CORRECTED_WORDS[w]);
      end
    end
    `AFS_TB_UNTIL(sdi0.fault_group.size() == 0 && sdi1.fault_group.size() == 0)

    // Word 17 corrected in groups 1 and 4 of one sample, which start on opposite halves of a beat,
    // with the packet before each left whole. Word 17 is 0 in every packet, so a stored copy kept
    // from the packet before shows only through the checksum correction.
    $display("%0.3f ns: word 17 corrected in groups 1 and 4 of both inputs", $realtime);
    sdi0.inject_word(1, 17);
    sdi0.inject_word(4, 17);
    sdi1.inject_word(1, 17);
    sdi1.inject_word(4, 17);
    `AFS_TB_UNTIL(sdi0.fault_group.size() == 0 && sdi1.fault_group.size() == 0)

    // Lose a group-1 packet of input 1 in the line that ends with the frame start. Packets are 31
    // words long, so that SAV then starts in the second half of a beat.
    `AFS_TB_UNTIL(sdi1.line == 1)
    $display("%0.3f ns: input 1 loses a packet in the line of a frame start", $realtime);
    sdi1.inject(1, FAULT_MISSING);
    `AFS_TB_UNTIL(sdi1.fault_group.size() == 0)
    wait_ticks(3);

    // A sample lost in every group of both inputs: the next four packets of each input are doubled
    // in a row, which the write queues must hold without a drop.
    for (int g = 1; g <= 4; g++) begin
      sdi0.inject(g, FAULT_MISSING);
      sdi1.inject(g, FAULT_MISSING);
    end
    `AFS_TB_UNTIL(sdi0.fault_group.size() == 0 && sdi1.fault_group.size() == 0)
    wait_ticks(3);
    $display("%0.3f ns: faults sent", $realtime);
    expect_counter(REG_CORRECTED, sdi0.corrected, "CORRECTED0");
    expect_counter(REG_UNCORRECTABLE, sdi0.uncorrectable, "UNCORRECTABLE0");
    expect_counter(REG_CHECKSUM, sdi0.checksum_bad, "CHECKSUM0");
    expect_counter(REG_CORRECTED + 1, sdi1.corrected, "CORRECTED1");
    expect_counter(REG_UNCORRECTABLE + 1, sdi1.uncorrectable, "UNCORRECTABLE1");
    expect_counter(REG_CHECKSUM + 1, sdi1.checksum_bad, "CHECKSUM1");
    expect_counter(REG_MISSING, sdi0.missing, "MISSING0");
    expect_counter(REG_MISSING + 1, sdi1.missing, "MISSING1");
    expect_counter(REG_DROPPED, 0, "DROPPED0 after doubled packets");
    expect_counter(REG_DROPPED + 1, 0, "DROPPED1 after doubled packets");
    if (sdi0.missing != 12 || sdi1.missing != 10 || sdi0.restarts + sdi1.restarts != 0) begin
      error($sformatf("the sources counted %0d and %0d gaps and %0d restarts, the plan is 12, 10 and none",
                      sdi0.missing, sdi1.missing, sdi0.restarts + sdi1.restarts));
    end
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS after gaps of one packet");

    // a packet lost among packets with DBN 0 is neither filled in nor counted
    $display("%0.3f ns: input 0 sends DBN 0 and loses a group-3 packet", $realtime);
    sdi0.count_blocks = 0;
    sdi0.inject(3, FAULT_MISSING);
    `AFS_TB_UNTIL(sdi0.fault_group.size() == 0)
    wait_ticks(3);
    sdi0.count_blocks = 1;
    wait_ticks(3);
    expect_counter(REG_MISSING, sdi0.missing, "MISSING0 after packets with DBN 0");

    // two packets lost in a row restart the input
    $display("%0.3f ns: input 1 loses two group-2 packets in a row", $realtime);
    sdi1.inject(2, FAULT_MISSING);
    sdi1.inject(2, FAULT_NOT_AUDIO);
    `AFS_TB_UNTIL(sdi1.restarts == 1)
    wait_ticks(2);
    regs.expect_value(REG_STATUS, 32'h13, 32'h33, "STATUS after a gap of two packets on input 1");
    expect_counter(REG_MISSING + 1, sdi1.missing, "MISSING1 after a gap of two packets");
    sdi1.burst_left = 72;
    wait_running(2'b11);

    // end of the answers at the response-time budget
    store.delay_min = 2;
    store.delay_max = 24;
    play.budget_watch = 0;
    crossfading = play.both_crossfading - crossfading_before;
    expect_counter(REG_OVERRUNS, 0, "OVERRUNS with the store at its response-time budget");
    if (play.late_ticks > 0) begin
      error($sformatf("%0d of %0d ticks found read sets of an earlier tick pending, up to %0d, the first in cycle %0d",
                      play.late_ticks, play.watched_ticks, play.late_sets_most, play.first_late_tick));
    end else begin
      $display("%0.3f ns: no read set of an earlier tick pending at any of %0d ticks", $realtime, play.watched_ticks);
    end
    if (crossfading < 24) begin
      error($sformatf("both inputs read two streams at only %0d ticks with the store at its response-time budget",
                      crossfading));
    end
    $display("%0.3f ns: both inputs read two streams at %0d ticks with the store at its response-time budget",
             $realtime, crossfading);

    // Counters clear on a write. An event may count again between the write and the read, and
    // CHECKSUM0 is left to show that writes elsewhere keep it.
    cleared = 0;
    for (int a = 'h010; a <= 'h01E; a++) begin
      if (12'(a) == REG_CHECKSUM) begin
        continue;
      end
      read_reg(12'(a), count_before);
      regs.write(12'(a), a[0] ? 32'hFFFF_FFFF : 32'd0);
      read_reg(12'(a), count_after);
      if (count_after > 1) begin
        error($sformatf("counter %h reads %0d after a write, %0d before it", a, count_after, count_before));
      end
      cleared += count_before > 1 ? 1 : 0;
    end
    if (cleared < 6) begin
      error($sformatf("only %0d counters held a count to clear", cleared));
    end
    $display("%0.3f ns: %0d counters with a count cleared on a write", $realtime, cleared);
    expect_counter(REG_CHECKSUM, sdi0.checksum_bad, "CHECKSUM0 after writes elsewhere");
    if (play.sets_checked[0] == 0 || play.sets_checked[1] == 0) begin
      error($sformatf("no read sets checked before the faults: %0d and %0d", play.sets_checked[0],
                      play.sets_checked[1]));
    end

    audio_gap();

    // The frame synchronizer here keeps naming new frames while the link is down, so that the
    // events soon name frames that were never written. The playback checks stop here.
    play.armed[0] = 0;
    play.armed[1] = 0;
    $display("%0.3f ns: input 1 link down", $realtime);
    sdi1.active = 0;
    wait_cycles(400);
    lost_at = sdi1.last_group1;
    `AFS_TB_UNTIL(cycle >= lost_at + 15900)
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS before the loss time-out");
    `AFS_TB_UNTIL(cycle >= lost_at + 16700)
    regs.expect_value(REG_STATUS, 32'h11, 32'h33, "STATUS after the loss time-out");
    $display("%0.3f ns: input 1 lost after 16384 cycles without group 1", $realtime);
    sdi1.start(-200);
    sdi1.burst_left = 72;
    wait_running(2'b11);
    regs.expect_value(REG_STATUS, 32'h33, 32'h33, "STATUS after the return");

    // Fill without running. The first sample taken at a fill of 126 is dropped, and so is the next
    // channel's if the writer takes it in the next cycle, before the input restarts.
    $display("%0.3f ns: bursts into stopped delay lines", $realtime);
    sdi0.audio = 0;
    sdi1.audio = 0;
    regs.write(REG_RATE, rate_word(255, 8, 20, 2));
    write_control(control_word(1, 0, 0, 0, 0, 0));
    regs.write(REG_DROPPED, 32'd0);
    regs.write(REG_DROPPED + 1, 32'd0);
    `AFS_TB_UNTIL(sdi0.words.size() == 0 && sdi1.words.size() == 0)
    write_control(control_word(1, 0, 0, 0));
    sdi0.burst_left = 150;
    sdi1.burst_left = 140;
    `AFS_TB_UNTIL(sdi0.burst_left == 0 && sdi1.burst_left == 0 && sdi0.words.size() == 0 && sdi1.words.size() == 0)
    wait_cycles(200);
    expect_counter(REG_DROPPED, 2, "DROPPED0");
    expect_counter_range(REG_DROPPED + 1, 1, 2, "DROPPED1");
    regs.expect_value(REG_STATUS, 32'h03, 32'h33, "STATUS, live and not running");

    // run again, then overflow input 1 while it runs
    write_control(control_word(1, 0, 0, 0, 0, 0));
    regs.write(REG_RATE, rate_word(72, 8, 20, 2));
    write_control(control_word(1, 0, 0, 0));
    regs.write(REG_DROPPED, 32'd0);
    regs.write(REG_DROPPED + 1, 32'd0);
    sdi0.audio = 1;
    sdi1.audio = 1;
    sdi0.burst_left = 72;
    sdi1.burst_left = 72;
    wait_running(2'b11);
    wait_ticks(2);
    $display("%0.3f ns: bursts of 30 and 70 samples into running delay lines", $realtime);
    sdi0.burst_left = 30;
    sdi1.burst_left = 70;
    `AFS_TB_UNTIL(sdi0.burst_left == 0 && sdi1.burst_left == 0)
    wait_cycles(2000);
    expect_counter(REG_DROPPED, 0, "DROPPED0");
    expect_counter_range(REG_DROPPED + 1, 1, 2, "DROPPED1");
    regs.expect_value(REG_STATUS, 32'h13, 32'h33, "STATUS, input 1 restarted by the drop");
    sdi1.forget_blocks();
    sdi1.burst_left = 72;
    wait_running(2'b11);
    queue_full();
    queue_restart();

    port_resets();
    core_reset();
    expect_counter(REG_TIMING, 0, "TIMING");
  endtask

  // Send doubled packets back to back on both inputs, every other packet of each group being lost.
  // Input 0 takes 8 of every 15.5 cycles, so input 1's queue gains half an entry a packet, wraps
  // around and fills, and an offer to the full queue is dropped.
  task automatic queue_full();
    $display("%0.3f ns: doubled packets back to back on both inputs", $realtime);
    regs.write(REG_DROPPED, 32'd0);
    regs.write(REG_DROPPED + 1, 32'd0);
    for (int k = 0; k < 12; k++) begin
      for (int g = 1; g <= 4; g++) begin
        sdi0.inject(g, FAULT_MISSING);
        sdi0.inject(g, FAULT_NONE);
        sdi1.inject(g, FAULT_MISSING);
        sdi1.inject(g, FAULT_NONE);
      end
    end
    sdi0.gaps = 0;
    sdi1.gaps = 0;
    sdi0.dense = 1;
    sdi1.dense = 1;
    sdi0.burst_left = 24;
    sdi1.burst_left = 24;
    queue_watch = 1;
    `AFS_TB_UNTIL(sdi0.burst_left == 0 && sdi1.burst_left == 0 && sdi0.words.size() == 0 && sdi1.words.size() == 0)
    wait_cycles(20);
    queue_watch = 0;
    $display("%0.3f ns: input 1's queue held up to %0d entries, wrapped %0d times and lost %0d offers", $realtime,
             queue_most, queue_wraps, queue_lost);
    if (queue_most != 12 || queue_lost == 0 || queue_wraps == 0) begin
      error("input 1's write queue was not driven full and round");
    end
    sdi0.dense = 0;
    sdi1.dense = 0;
    sdi0.gaps = 1;
    sdi1.gaps = 1;
    wait_cycles(200);
    expect_counter(REG_DROPPED, 0, "DROPPED0 after doubled packets back to back");
    expect_counter(REG_DROPPED + 1, queue_lost, "DROPPED1 after doubled packets back to back");
    sdi0.forget_blocks();
    sdi1.forget_blocks();
    sdi0.burst_left = 72;
    sdi1.burst_left = 72;
    wait_running(2'b11);
  endtask

  // A restart of one cycle. Both inputs send four doubled packets back to back, except that input
  // 1's group-1 packet among them is uncorrectable after a lost one, so that its next group-1
  // packet, 62 cycles after the first, has a gap of two. Input 1's queue then still holds the
  // second round of channels 14 and 15, which the restart must discard.
  task automatic queue_restart();
    $display("%0.3f ns: doubled packets on both inputs, then a gap of two in input 1's group 1", $realtime);
    sdi0.gaps = 0;
    sdi1.gaps = 0;
    sdi0.dense = 1;
    sdi1.dense = 1;
    restart_discarded = -1;
    restart_watch = 1;

    // Queue the faults only once no line is due on either link until the bursts have gone. A line
    // sent in between would take them, and where lines fall depends on the random beat gaps.
    `AFS_TB_UNTIL(sdi0.words.size() == 0 && sdi1.words.size() == 0 && sdi0.next_line - sdi0.now > 256 * 200
                  && sdi1.next_line - sdi1.now > 256 * 200)
    @(posedge clk);
    if (sdi0.fault_group.size() != 0 || sdi1.fault_group.size() != 0) begin
      error($sformatf("%0d and %0d faults still queued before the restart case", sdi0.fault_group.size(),
                      sdi1.fault_group.size()));
    end
    for (int g = 1; g <= 4; g++) begin
      sdi0.inject(g, FAULT_MISSING);
      sdi0.inject(g, FAULT_NONE);
    end
    sdi1.inject(1, FAULT_MISSING);
    sdi1.inject(1, FAULT_DOUBLE);
    for (int g = 2; g <= 4; g++) begin
      sdi1.inject(g, FAULT_MISSING);
      sdi1.inject(g, FAULT_NONE);
    end

    // start both bursts in one cycle, between the falling edges that drive the links
    sdi0.burst_left = 3;
    sdi1.burst_left = 3;
    `AFS_TB_UNTIL(sdi0.burst_left == 0 && sdi1.burst_left == 0 && sdi0.words.size() == 0 && sdi1.words.size() == 0)
    wait_cycles(20);
    restart_watch = 0;
    sdi0.dense = 0;
    sdi1.dense = 0;
    sdi0.gaps = 1;
    sdi1.gaps = 1;
    if (restart_discarded < 2 || !restart_channels[14] || !restart_channels[15] || broken("queue_setup")) begin
      error($sformatf("input 1 restarted with %0d entries behind its queue head (channels %b), not channels 14 and 15",
                      restart_discarded, restart_channels));
    end else begin
      $display("%0.3f ns: input 1 restarted for one cycle with %0d queued samples discarded (channels %b)", $realtime,
               restart_discarded, restart_channels);
    end

    // every channel of input 1 must then follow the model
    sdi1.forget_blocks();
    sdi1.burst_left = 72;
    wait_running(2'b11);
    wait_ticks(8);
    $display("%0.3f ns: input 1 follows the model on all 16 channels after the restart", $realtime);
  endtask

  // Input 0's audio stops at a frame start for two frames while its video runs on, so that the input
  // is lost and the length table emptied. No request may name a frame from the newest one written
  // before the loss to the first one written after the return: those were never written whole,
  // never written at all, or written first after the table was emptied.
  task automatic audio_gap();
    int frames;
    logic [7:0] last_before;
    logic [7:0] span;
    int named;
    frames = sdi0.frames_sent;
    `AFS_TB_UNTIL(sdi0.frames_sent != frames)
    frames = sdi0.frames_sent;
    sdi0.audio = 0;
    foreach (gap_requests[t]) begin
      gap_requests[t] = 0;
    end
    gap_returned = 0;
    gap_watch = 1;
    $display("%0.3f ns: input 0 audio away from a frame start, video running on", $realtime);
    regs.expect_value(REG_STATUS, 32'h10, 32'h10, "STATUS, input 0 running after its audio stopped");
    `AFS_TB_WITHIN(!model.live[0], 30000, "the loss of input 0")
    last_before = play.newest[0];
    $display("%0.3f ns: input 0 lost, newest frame written %0d", $realtime, last_before);
    `AFS_TB_UNTIL(sdi0.frames_sent >= frames + 2)
    sdi0.audio = 1;
    sdi0.burst_left = 72;
    wait_running(2'b01);
    `AFS_TB_WITHIN(gap_returned, 4 * sync.period, "the first word of input 0 after its return")
    $display("%0.3f ns: input 0 back, first frame written %0d", $realtime, gap_first_after);

    // the frame synchronizer times input 0 afresh from the frames now written
    sync.started[0] = 0;
    `AFS_TB_WITHIN(int'(play.state[0]) == 2 && !play.new_silent[0], 6 * sync.period,
                   "playback of input 0 after its return")
    wait_cycles(sync.period);
    gap_watch = 0;
    span = gap_first_after - last_before;
    named = 0;
    for (int k = 0; k <= int'(span); k++) begin
      named += gap_requests[8'(last_before + 8'(k))];
    end
    if (broken("audio_gap")) begin
      named++;
    end
    if (named != 0) begin
      error($sformatf("%0d requests named frames %0d to %0d of input 0, which were never written whole", named,
                      last_before, gap_first_after));
    end else begin
      $display("%0.3f ns: no request named frames %0d to %0d of input 0, and playback started again at frame %0d",
               $realtime, last_before, gap_first_after, play.frame[0]);
    end
  endtask

  // Drops, repeats and slips during crossfades on both inputs, with input rates 1% off.
  task automatic run_slips();
    longint tick_at;
    int overruns;
    logic [7:0] newest;
    int held;
    int on_tick;
    bring_up(0, 0, 72, 8, 2, 0);
    start_inputs(10000, -10000, 72);
    sync.lag = 3;
    backlog_low = 1;
    backlog_high = 6;
    sync.plan(2, 0, DROP);
    sync.plan(2, 1, REPEAT);
    sync.plan(3, 0, DROP);
    sync.plan(4, 0, REPEAT);
    sync.plan(4, 1, REPEAT);
    sync.plan(5, 0, REPEAT);
    sync.plan(5, 1, DROP);
    sync.plan(7, 0, DROP);
    sync.plan(7, 1, DROP);
    sync.displace_at = 5;
    sync.displace_by = 1;
    play.arm(0);
    play.arm(1);
    start_sync();
    wait_running(2'b11);
    `AFS_TB_WITHIN(play.starts[0] > 0 && play.starts[1] > 0, 12 * TICK_PAIR, "playback start of both inputs")
    if (sync.number >= 2) begin
      error("playback started after the first planned slip");
    end

    // slow responses in reverse order, so that the table fills in the crossfade after the drop
    `AFS_TB_UNTIL(sync.number >= 2)
    $display("%0.3f ns: slow responses in reverse order around the drop", $realtime);
    store.delay_min = 150;
    store.delay_max = 260;
    store.reverse = 1;
    wait_ticks(4);
    store.delay_min = 2;
    store.delay_max = 24;
    store.reverse = 0;
    `AFS_TB_UNTIL(sync.number >= 3)

    // The fill loop settles in the first frames after the prefill, so the frame length and the
    // backlog are checked from here on.
    $display("%0.3f ns: stored frame and backlog checks on", $realtime);
    store.check_frames[0] = 1;
    store.check_frames[1] = 1;
    backlog_check[0] = 1;
    backlog_check[1] = 1;

    // requests held for three ticks either side of the drops of event 7
    `AFS_TB_UNTIL(sync.number >= 6)
    wait_cycles(sync.period - 3 * TICK_PAIR / 2 - 200);
    $display("%0.3f ns: fs_rq_ready low for six ticks around the drops", $realtime);
    play.stall_limit = 4 * TICK_PAIR;
    store.rq_hold = 1;
    wait_ticks(6);
    store.rq_hold = 0;
    wait_ticks(2);
    play.stall_limit = 2 * TICK_PAIR;
    `AFS_TB_UNTIL(sync.number >= 8)
    wait_ticks(2);

    // a drop of input 1 in the cycle before a tick, so that it acts with the tick
    tick_at = play.next_tick(cycle + 400);
    on_tick = play.event_on_tick[1];
    newest = play.newest[1];
    sync.send_extra(1, DROP, newest - 8'd2, tick_at - 1);
    `AFS_TB_UNTIL(cycle > tick_at + 2)
    if (play.event_on_tick[1] != on_tick + 1) begin
      error("the drop of input 1 did not act in a tick cycle");
    end

    // A drop to the newest whole frame and a repeat of it in the next cycle: the old stream of the
    // second crossfade is the frame still being written, so each channel holds its last sample.
    backlog_check[1] = 0;
    store.check_frames[1] = 0;
    wait_ticks(3);
    held = play.held_fades[1];
    newest = play.newest[1];
    $display("%0.3f ns: input 1 drops to frame %0d, the newest whole one, and repeats it", $realtime, newest - 8'd1);
    sync.send_extra(1, DROP, newest - 8'd1);
    sync.send_extra(1, REPEAT, newest - 8'd1);
    wait_cycles(10);
    if (play.held_fades[1] != held + 1 || play.newest[1] != newest) begin
      error($sformatf("no crossfade from held samples after the repeat of the newest frame (%0d held, newest %0d)",
                      play.held_fades[1] - held, play.newest[1]));
    end
    sync.shown[1] = newest - 8'd1;
    wait_ticks(frame_samples);

    // Both inputs against the last free slot: with 15 sets pending, input 0's set of a tick takes
    // it and input 1's is skipped. Sets come two a tick, so input 0's oldest set is let through
    // first. Holding from an empty queue makes it the head, and leaves the free slot among the
    // lower eight.
    overruns = play.overruns_sure;
    play.stall_limit = 40 * TICK_PAIR;
    `AFS_TB_WITHIN(play.queued_sets(1) == 0, 2 * TICK_PAIR, "an empty read queue")
    store.rq_hold = 1;
    `AFS_TB_WITHIN(play.queued_sets(1) >= 14, 20 * TICK_PAIR, "14 pending read sets")
    if (play.pending[0].size() == 0 || play.pending[0][0].tick_cycle > play.pending[1][0].tick_cycle) begin
      error($sformatf("the oldest pending set is not input 0's: %0s / %0s", play.describe(0), play.describe(1)));
    end
    store.rq_budget = play.head_left(0);
    `AFS_TB_WITHIN(play.queued_sets(1) == 13, 2000, "the requests of the head set")
    `AFS_TB_WITHIN(play.queued_sets(1) == 15, 2 * TICK_PAIR, "15 pending read sets")
    $display("%0.3f ns: 15 read sets pending at a tick of both inputs", $realtime);
    tick_at = play.next_tick(cycle);
    `AFS_TB_UNTIL(cycle > tick_at + 2)
    if (play.overruns_sure != overruns + 1 || play.queued_sets(1) != 16) begin
      error($sformatf("the reference skipped %0d sets at the tick in cycle %0d and holds %0d, one and 16 were wanted",
                      play.overruns_sure - overruns, tick_at, play.queued_sets(1)));
    end
    store.rq_hold = 0;
    wait_ticks(2);
    play.stall_limit = 2 * TICK_PAIR;

    expect_counter(REG_TIMING, 1, "TIMING");
    regs.expect_value(REG_STATUS, 32'h04, 32'h04, "STATUS timing_error");
    regs.write(REG_STATUS, 32'h04);
    regs.expect_value(REG_STATUS, 32'h00, 32'h04, "STATUS timing_error after W1C");
    expect_playback_counters(0);
    expect_counter(REG_DISCARDED, 0, "DISCARDED");
    if (play.slips[0] + play.slips[1] < 11 || play.old_sets_checked[0] == 0 || store.frames_checked[0] == 0 ||
        play.event_on_tick[0] == 0) begin
      error($sformatf("playback checks saw %0d and %0d slips, %0d crossfade sets, %0d frames, %0d events on ticks",
                      play.slips[0], play.slips[1], play.old_sets_checked[0], store.frames_checked[0],
                      play.event_on_tick[0]));
    end
    $display("%0.3f ns: %0d and %0d read sets checked, %0d and %0d with an old stream, %0d and %0d stored frames",
             $realtime, play.sets_checked[0], play.sets_checked[1], play.old_sets_checked[0],
             play.old_sets_checked[1], store.frames_checked[0], store.frames_checked[1]);
  endtask

  // Backpressure on every link, coefficient loads while running, and threshold changes.
  task automatic run_backpressure();
    logic [31:0] stalls;
    logic [31:0] value;
    int earlier [32];
    longint start_cycle;
    longint tick_at;
    int delta;
    int expected;
    int low;
    int high;
    int checked;
    int overruns;
    int base;
    int most;
    logic [7:0] newest;
    int events;
    bring_up(1, 0, 72, 1, 2, 0);
    store.wr_ready_pct = 70;
    store.rq_ready_pct = 70;
    store.delay_max = 40;
    sink.ready_pct = 80;
    start_inputs(0, 300, 72);

    // The negated table replaces the plain one while the engine runs.
    load_coefficients(1);
    sync.lag = 2;
    play.arm(1);
    start_sync();
    wait_running(2'b11);

    // constants reach the store scaled by the negated table
    wait_ticks(1);
    checked = store.dc_checked;
    watch_writes(1, -1);
    wait_ticks(2);
    watch_writes(1, 0);
    if (store.dc_checked == checked) begin
      error("constant samples written to the store were not checked");
    end

    // with a proportional shift of 1 the step leaves 1.0, so every phase and fraction is read
    low = 1 << 30;
    high = 0;
    for (int k = 0; k < 6; k++) begin
      read_reg(REG_STEP, value);
      low = int'(value) < low ? int'(value) : low;
      high = int'(value) > high ? int'(value) : high;
      wait_cycles(400);
    end
    if (high - 2097152 < 30000 && 2097152 - low < 30000) begin
      error($sformatf("STEP0 stayed within %h to %h, too near 1.0 to sweep the phases", low, high));
    end
    $display("%0.3f ns: STEP0 from %h to %h", $realtime, low, high);

    // Set the proportional shift back to 8 once the phases have been swept. With a shift of 1 the
    // step stays at its clamp, 1.5625% below 1.0, and one stored frame in about ten holds N+1.
    regs.write(REG_RATE, rate_word(72, 8, 20, 2));
    `AFS_TB_WITHIN(play.sets_checked[1] > 0, 20 * TICK_PAIR, "playback of input 1")

    // stalls inside the credit limit: nothing lost, and no table entry taken before its sample is passed on
    regs.write(REG_STALLS, 32'd0);
    for (int c = 0; c < 32; c++) begin
      earlier[c] = sink.count[c];
    end
    start_cycle = cycle;
    $display("%0.3f ns: emb_ready and fs_wr_ready low for 6 ticks", $realtime);
    most = 0;
    play.stall_limit = 8 * TICK_PAIR;
    sink.hold = 1;
    store.wr_hold = 1;
    store.reverse = 1;
    for (int k = 0; k < 6 * TICK_PAIR / 2; k++) begin
      @(negedge clk);
      if (play.new_requests[1] - stored_outputs[1] > most) begin
        most = play.new_requests[1] - stored_outputs[1];
      end
    end
    sink.hold = 0;
    store.wr_hold = 0;
    store.reverse = 0;
    wait_ticks(2);
    play.stall_limit = 2 * TICK_PAIR;
    if (most > 40) begin
      error($sformatf("%0d input 1 new-stream requests ahead of its outputs with emb_ready low; the table, the holding buffer, two registers and the output path allow 40",
                      most));
    end
    $display("%0.3f ns: at most %0d input 1 requests ahead of its outputs while emb_ready was low", $realtime, most);

    // The frame loop settles in the first frames after the prefill, so stored frame lengths are
    // checked from here on.
    store.check_frames[1] = 1;
    wait_ticks(10);
    expect_counter(REG_STALLS, 0, "STALLS after short stalls");
    expected = int'((cycle - start_cycle) * 2 / TICK_PAIR);
    for (int c = 0; c < 16; c++) begin
      delta = sink.count[c] - earlier[c];
      if (delta < expected - 2 || delta > expected + 1) begin
        error($sformatf("channel %0d gave %0d samples over %0d ticks around a short stall", c, delta, expected));
      end
    end

    // stalls past the limit: one stall a live channel, and playback overruns
    $display("%0.3f ns: emb_ready and fs_wr_ready low for 19 ticks", $realtime);
    store.check_frames[1] = 0;
    play.stall_limit = 21 * TICK_PAIR;
    sink.hold = 1;
    store.wr_hold = 1;
    wait_ticks(19);
    sink.hold = 0;
    store.wr_hold = 0;
    wait_ticks(3);
    play.stall_limit = 2 * TICK_PAIR;
    read_reg(REG_STALLS, stalls);
    if (stalls != 32) begin
      error($sformatf("STALLS read %0d after stalls past the credit limit, 32 channels were live", stalls));
    end else begin
      $display("%0.3f ns: STALLS = 32 after the long stalls, correct", $realtime);
    end
    expect_counter_range(REG_OVERRUNS, play.overruns_sure, play.overruns_sure + play.overruns_maybe, "OVERRUNS");
    if (play.overruns_sure + play.overruns_maybe == 0) begin
      error("the playback reference expected no overrun in the long stall");
    end

    // Playback restarts two frames behind the writer after the long stall, and 17 ticks of held
    // requests then outlast the table entry of the head set's frame, whose requests may go silent.
    // Just after a frame event, drop input 1 to the newest frame written whole, so that the held
    // sets read frames that stay in the window until the tick that finds 16 of them.
    `AFS_TB_WITHIN(play.plays_written(1), 40 * TICK_PAIR, "playback of a written frame of input 1")
    events = sync.sent_frame[1].size();
    `AFS_TB_WITHIN(sync.sent_frame[1].size() != events, 8 * TICK_PAIR, "a frame event of input 1")
    newest = play.newest[1];
    $display("%0.3f ns: input 1 drops to frame %0d, the newest whole one", $realtime, newest - 8'd1);
    sync.send_extra(1, DROP, newest - 8'd1);
    sync.shown[1] = newest - 8'd1;
    wait_cycles(10);

    // Let the sets of the older frames go first, since their table entries leave the window
    // during the hold.
    `AFS_TB_WITHIN(play.queued_sets(1) == 0, 2 * TICK_PAIR, "an empty read queue")

    // A tick that finds 16 sets pending is skipped even though the head set completes in its cycle.
    regs.write(REG_OVERRUNS, 32'd0);
    base = play.overruns_sure;
    $display("%0.3f ns: fs_rq_ready low until 16 read sets are pending", $realtime);
    play.stall_limit = 40 * TICK_PAIR;
    store.rq_hold = 1;
    `AFS_TB_WITHIN(play.queued_sets(1) >= 16, 40 * TICK_PAIR, "16 pending read sets")
    overruns = play.overruns_sure;
    store.rq_budget = play.head_left(1) - 1;
    `AFS_TB_WITHIN(store.rq_budget == 0 && play.head_left(1) == 1, 2000, "all but the last request of the head set")
    tick_at = play.next_tick(cycle + 8);
    store.rq_window_from = tick_at;
    store.rq_window_to = tick_at;
    `AFS_TB_UNTIL(cycle > tick_at + 2)
    if (play.pending[1].size() != 15 || play.overruns_sure == overruns) begin
      error($sformatf("the reference did not skip the set of the tick in cycle %0d: %0d sets pending (%0s), %0d overruns",
                      tick_at, play.pending[1].size(), play.describe(1), play.overruns_sure - overruns));
    end
    overruns = play.overruns_sure;
    store.rq_hold = 0;
    wait_ticks(2);
    play.stall_limit = 2 * TICK_PAIR;
    expect_counter(REG_OVERRUNS, play.overruns_sure - base, "OVERRUNS after a tick in the cycle a set completed");

    // Input 1 ticks alone, so its sets fill the lowest slots. With four sets pending from an empty
    // queue, the head set completes in the cycle before a tick, and that tick's set must be queued.
    $display("%0.3f ns: 4 read sets pending, the head set completing in the cycle before a tick", $realtime);
    play.stall_limit = 40 * TICK_PAIR;
    `AFS_TB_WITHIN(play.queued_sets(1) == 0, 4 * TICK_PAIR, "an empty read queue")
    store.rq_hold = 1;
    `AFS_TB_WITHIN(play.queued_sets(1) >= 4, 8 * TICK_PAIR, "4 pending read sets")
    overruns = play.overruns_sure;
    store.rq_budget = play.head_left(1) - 1;
    `AFS_TB_WITHIN(store.rq_budget == 0 && play.head_left(1) == 1, 2000, "all but the last request of the head set")
    tick_at = play.next_tick(cycle + 8);
    store.rq_window_from = tick_at - 1;
    store.rq_window_to = tick_at - 1;
    `AFS_TB_UNTIL(cycle > tick_at + 2)
    if (play.pending[1].size() != 4 || play.overruns_sure != overruns) begin
      error($sformatf("the tick in cycle %0d after the head set completed left %0d sets pending (%0s) and %0d overruns, 4 and none were wanted",
                      tick_at, play.pending[1].size(), play.describe(1), play.overruns_sure - overruns));
    end
    store.rq_hold = 0;
    wait_ticks(2);
    play.stall_limit = 2 * TICK_PAIR;
    expect_counter(REG_OVERRUNS, play.overruns_sure - base, "OVERRUNS after the head set completed before a tick");

    // slow responses after the request stall
    regs.write(REG_OVERRUNS, 32'd0);
    base = play.overruns_sure;
    $display("%0.3f ns: slow responses for 3 ticks", $realtime);
    store.delay_min = 100;
    store.delay_max = 300;
    wait_ticks(3);
    store.delay_min = 2;
    store.delay_max = 40;
    expect_counter(REG_OVERRUNS, play.overruns_sure - base, "OVERRUNS after slow responses");
    expect_counter(REG_DISCARDED, 0, "DISCARDED");

    // A threshold change resynchronises every channel of both running inputs; they are counted
    // one a cycle, so a read soon after the write may see part of the count.
    regs.write(REG_STALLS, 32'd0);
    regs.write(REG_CHANNEL, 32'd66);
    read_reg(REG_STALLS, stalls);
    $display("%0.3f ns: STALLS reads %0d soon after a threshold change", $realtime, stalls[15:0]);
    if (stalls > 32) begin
      error($sformatf("STALLS read %0d right after a threshold change, at most 32 channels", stalls));
    end
    wait_cycles(64);
    expect_counter(REG_STALLS, 32, "STALLS after a threshold change");

    // In the ECO revision the bits are the guard, and threshold 51 with guard 15 keeps the ready
    // level at 66.
    if (ECO_REVISION) begin
      regs.write(REG_CHANNEL, 32'd51 | 32'hF00);
      expect_reg(REG_CHANNEL, 32'hF33, "CHANNEL_CONTROL with the guard written");
    end else begin
      regs.write(REG_CHANNEL, 32'd66 | 32'hF00);
      expect_reg(REG_CHANNEL, 32'd66, "CHANNEL_CONTROL with guard bits written");
    end
    wait_cycles(64);
    expect_counter(REG_STALLS, 32, "STALLS after a write of the same threshold");

    // above the fill, every channel stops
    wait_ticks(2);
    regs.write(REG_CHANNEL, 32'd100);
    wait_cycles(64);
    expect_counter(REG_STALLS, 64, "STALLS after a threshold above the fill");
    wait_ticks(1);
    delta = 0;
    for (int c = 0; c < 16; c++) begin
      earlier[c] = sink.count[c];
    end
    wait_ticks(3);
    for (int c = 0; c < 16; c++) begin
      delta += sink.count[c] - earlier[c];
    end
    if (delta != 0) begin
      error($sformatf("input 0 gave %0d samples with the threshold above the fill", delta));
    end
    regs.write(REG_CHANNEL, 32'd64);
    wait_ticks(3);
    if (sink.count[8] == earlier[8]) begin
      error("channel 8 did not resume after the threshold came back");
    end
    expect_counter(REG_STALLS, 64, "STALLS after the threshold came back to channels that were not live");

    // mute one channel
    regs.write(REG_MUTE, 32'h10);
    expect_reg(REG_MUTE, 32'h10, "MUTE");
    wait_ticks(1);
    sink.check_zero[4] = 1;
    wait_ticks(3);
    sink.check_zero[4] = 0;
    regs.write(REG_MUTE, 32'd0);

    // with input 1 stopped, a change resynchronises the 16 channels of input 0 alone
    play.armed[1] = 0;
    write_control(control_word(1, 1, 0, 0, 1, 0));
    wait_ticks(2);
    regs.write(REG_STALLS, 32'd0);
    regs.write(REG_CHANNEL, 32'd70);
    wait_cycles(64);
    expect_counter(REG_STALLS, 16, "STALLS after a change with input 1 stopped");
    regs.write(REG_CHANNEL, 32'd64);
    write_control(control_word(1, 1, 0, 0));

    // Restart input 0 with exactly the target in its delay lines and hold its audio back, so that it
    // starts at phase 0 and its step falls below 1.0 at once. Its ramps, negated by the table, must
    // move smoothly through the first fade as the phase wraps.
    sdi0.audio = 0;
    write_control(control_word(1, 1, 0, 0, 0, 1));
    `AFS_TB_UNTIL(sdi0.words.size() == 0)
    wait_cycles(200);
    for (int c = 1; c < 16; c += 4) begin
      sink.since_start[c] = 0;
      sink.check_fade_ramp[c] = 1;
      sink.expect_slope[c] = -RAMP_SLOPE;
    end
    earlier[0] = sink.ramp_checked;
    write_control(control_word(1, 1, 0, 0));
    sdi0.burst_left = 72;
    wait_running(2'b01);
    wait_ticks(3);
    sdi0.audio = 1;
    wait_ticks(5);
    if (sink.ramp_checked - earlier[0] < 16) begin
      error($sformatf("only %0d ramp samples checked after the restart", sink.ramp_checked - earlier[0]));
    end
  endtask

`include "afs_tb_stale.sv"
`include "afs_tb_mutants.sv"
`include "afs_tb_split.sv"
`include "afs_tb_power.sv"
`include "afs_tb_reads.sv"
`include "afs_tb_step.sv"
`include "afs_tb_stopped.sv"
`include "afs_tb_frames.sv"
`include "afs_tb_level.sv"
`include "afs_tb_return.sv"
`include "afs_tb_rejoin.sv"
`include "afs_tb_order.sv"
`include "afs_tb_clamp.sv"
`include "afs_tb_numbering.sv"

  // Mode changes while both inputs play with crossfades, and playback starts after a switch.
  task automatic run_mode();
    int earlier [16];
    int delta;
    int expected;
    int silent;
    int starts;
    longint start_cycle;
    logic [7:0] old;
    bring_up(0, 0, 72, 8, 2, 0);
    start_inputs(300, -300, 72);
    sync.lag = 2;
    sync.second_offset = 1;
    sync.plan(2, 1, REPEAT);
    sync.plan(4, 1, DROP);
    sync.plan(8, 0, REPEAT);
    sync.plan(9, 1, DROP);
    play.arm(0);
    play.arm(1);
    start_sync();
    wait_running(2'b11);
    `AFS_TB_WITHIN(play.starts[0] > 0 && play.starts[1] > 0, 12 * TICK_PAIR, "playback start of both inputs")

    // An event during a crossfade starts another, and a frame is shorter than a fade, so input 0's
    // events pause until its fade-in has ended. Its next advances then play without a crossfade.
    sync.pause[0] = 5;
    `AFS_TB_UNTIL(sync.number >= 3)
    for (int c = 0; c < 16; c++) begin
      earlier[c] = sink.count[c];
    end
    start_cycle = cycle;

    // input 1 to direct and, once switched, straight back to stored
    $display("%0.3f ns: input 1 to direct", $realtime);
    write_control(control_word(1, 0, 1, 0));
    expect_reg(REG_CONTROL, control_word(1, 0, 1, 0), "CONTROL after the mode write");

    // responses slow down near the switch, so that input 1 still has entries taken when it switches
    play.stall_limit = 4 * TICK_PAIR;
    `AFS_TB_UNTIL(play.switch_ticks[1] <= 2)
    store.delay_min = 1000;
    store.delay_max = 4000;
    `AFS_TB_WITHIN(play.effective_direct[1], 4 * TICK_PAIR, "switch of input 1 to direct")
    $display("%0.3f ns: input 1 switched to direct with %0d reads outstanding", $realtime, store.pending_count());
    store.delay_min = 2;
    store.delay_max = 24;
    wait_ticks(2);
    store.no_writes[1] = 1;
    $display("%0.3f ns: input 1 back to stored", $realtime);
    old = play.newest[1] - 8'd3;
    sync.lag = 1;
    sync.started[1] = 0;
    write_control(control_word(1, 0, 0, 0));
    `AFS_TB_WITHIN(!play.effective_direct[1], (fade_sets + 2) * TICK_PAIR / 2, "switch of input 1 to stored")
    store.no_writes[1] = 0;

    // Restore the limit only now. The set that input 1 kept at the switch can wait behind an
    // answer of up to 4000 cycles, since the table retires in request order.
    play.stall_limit = 2 * TICK_PAIR;

    // the frame in progress at the switch is partial, and playback starts with the next one
    starts = play.starts[1];
    name_partial_frame(1);
    `AFS_TB_WITHIN(play.starts[1] > starts, 8 * sync.period, "playback of input 1 after the switch")

    // A repeat of a frame written before the switch fades to silence. The fade is longer than a
    // frame, so the next events of input 1 are left out until it waits, and it then fades in.
    wait_ticks(3);
    silent = play.silent_fades[1];
    starts = play.starts[1];
    $display("%0.3f ns: input 1 repeats frame %0d, written before the switch", $realtime, old);
    sync.skip[1] = int'((cycle + longint'(fade_sets) * TICK_PAIR / 2 + 8 - sync.frame_start) / sync.period) + 1;
    sync.send_extra(1, REPEAT, old);
    wait_cycles(10);
    if (play.silent_fades[1] != silent + 1) begin
      error("the reference did not fade input 1 to silence after an event for a frame written before the switch");
    end
    `AFS_TB_WITHIN(play.state[1] == 1, (fade_sets + 2) * TICK_PAIR / 2, "wait of input 1 after the fade to silence")
    $display("%0.3f ns: input 1 waits after the fade to silence", $realtime);
    `AFS_TB_WITHIN(play.starts[1] > starts, 3 * sync.period, "fade-in of input 1 after the fade to silence")

    // input 0 played on without a gap
    expected = int'((cycle - start_cycle) * 2 / TICK_PAIR);
    for (int c = 0; c < 16; c++) begin
      delta = sink.count[c] - earlier[c];
      if (delta < expected - 2 || delta > expected + 2) begin
        error($sformatf("channel %0d gave %0d samples over %0d ticks while input 1 changed mode", c, delta, expected));
      end
    end
    $display("%0.3f ns: input 0 gave a sample a tick on every channel while input 1 changed mode", $realtime);

    expect_counter(REG_STALLS, 0, "STALLS");
    expect_playback_counters(0);
    $display("%0.3f ns: %0d and %0d read sets checked, %0d and %0d slips", $realtime, play.sets_checked[0],
             play.sets_checked[1], play.slips[0], play.slips[1]);
  endtask

`include "afs_tb_review.sv"

  // main sequence

  initial begin
    string file;
    logic [17:0] c;
    logic [13:0] d;
    void'($value$plusargs("test=%s", test));
    keep_going = $test$plusargs("keep_going");
    table_file = "tests/cases/coefficients.hex";
    if ($value$plusargs("coefficients=%s", file)) begin
      table_file = {"tests/cases/", file};
    end
    for (int i = 0; i < 1024; i++) begin
      coefficients[i] = 32'hDEAD_BEEF;
    end
    $readmemh(table_file, coefficients);
    if (coefficients[1023] == 32'hDEAD_BEEF || coefficients[0] == 32'hDEAD_BEEF) begin
      fail($sformatf("%0s was not read", table_file));
    end

    // +table_gain=N scales the table by N/1000, an input that the gain checks must reject
    if ($value$plusargs("table_gain=%d", table_gain)) begin
      for (int i = 0; i < 1024; i++) begin
        c = 18'(longint'($signed(coefficients[i][31:14])) * table_gain / 1000);
        d = 14'(longint'($signed(coefficients[i][13:0])) * table_gain / 1000);
        coefficients[i] = {c, d};
      end
      $display("afs_tb: coefficient table scaled by %0d/1000", table_gain);
    end
    $display("afs_tb: run %s", test);
    power_on_reset();
    case (test)
      "workload": run_workload();
      "power": run_power();
      "faults": run_faults();
      "slips": run_slips();
      "backpressure": run_backpressure();
      "stale_table": run_stale_table();
      "restarts": run_restarts();
      "split_restart": run_split_restart();
      "split_short": run_split_short();
      "aging": run_aging();
      "step_level": run_step_level();
      "step_stall": run_step_stall();
      "step_emb_stall": run_step_emb_stall();
      "step_one_issued": run_step_one_issued();
      "step_switch": run_step_switch();
      "step_switch_stored": run_step_switch_stored();
      "step_skew": run_step_skew();
      "step_lost": run_step_lost();
      "step_groups": run_step_groups();
      "step_below_tap": run_step_below_tap();
      "step_return": run_step_return();
      "step_all": run_step_all();
      "stopped_groups": run_stopped_groups();
      "level_change": run_level_change();
      "group_return": run_group_return();
      "group_rejoin": run_group_rejoin();
      "group_order": run_group_order();
      "group_numbering": run_group_numbering();
      "mode": run_mode();
      "review": run_review();
      "review_reset": run_review_reset();
      "frames": run_frames();
      "frame_clamp": run_frame_clamp();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if ($test$plusargs("split_short")) begin
      split_short_after_reset();
    end

    // Follow a run with the step cases that catch mutants of the issue and group logic, for a
    // bench list that has no room for step_all.
    if ($test$plusargs("step_followon")) begin
      step_core_reset();
      run_step_one_issued();
      step_core_reset();
      run_step_return();
    end
    $display("%0.3f ns: %0s done after %0d cycles, %0d register accesses and %0d requests checked", $realtime, test,
             cycle, regs.accesses, play.requests_checked);
    $display("%0.3f ns: %0d reads of words never written, answered with the address pattern", $realtime,
             store.unwritten_reads);
    if (reads_check[0] || reads_check[1]) begin
      $display("%0.3f ns: %0d frame-store reads judged against channel 16i's words, %0d of words never written",
               $realtime, reads_judged, reads_unwritten);
    end
    foreach (port_mismatches[name]) begin
      $display("%0d mismatches on %0s", port_mismatches[name], name);
    end
    if (errors > 0) begin
      $display("%0d checks failed, %0d mismatches with the model", errors, mismatches);
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs. A run may raise the limit before it is reached.
  realtime watchdog_limit = 8ms;

  initial begin
    while ($realtime < watchdog_limit) begin
      #(watchdog_limit - $realtime);
    end
    fail($sformatf("watchdog: run did not finish within %0.0f ms of simulated time", watchdog_limit / 1ms));
  end

endmodule
