// Slip controller playback unit testbench
module slip_ctrl_tb;

  localparam int TICK_CYCLES = 100;
  localparam int FADE_SETS = 32;
  localparam int SHORT_FRAME = 40;
  localparam int START_SAMPLES = 170;
  localparam int OUTPUT_FRAMES = 15;

  localparam logic [1:0] ADVANCE = 2'd0;
  localparam logic [1:0] DROP = 2'd1;
  localparam logic [1:0] REPEAT = 2'd2;

  // play_kind of a crossfade whose old stream is read, of a fade-in and of one from the held samples
  localparam logic [1:0] KIND_CROSS = 2'd1;
  localparam logic [1:0] KIND_FADE_IN = 2'd2;
  localparam logic [1:0] KIND_HELD = 2'd3;

  logic        clk;
  logic        rst_n;
  logic        gen_tick;
  logic        out_valid;
  logic [4:0]  out_channel;
  logic [23:0] out_sample;
  logic [7:0]  out_tag;
  logic [2:0]  store_occupancy_next;
  logic [63:0] fs_wr_data;
  logic        fs_wr_valid;
  logic        fs_wr_ready;
  logic [23:0] fs_rq_addr;
  logic [3:0]  fs_rq_tag;
  logic        fs_rq_valid;
  logic        fs_rq_ready;
  logic [63:0] fs_rd_data;
  logic [3:0]  fs_rd_tag;
  logic        fs_rd_valid;
  logic        event_valid;
  logic        event_input;
  logic [1:0]  event_kind;
  logic [7:0]  event_frame;
  logic        play_valid;
  logic        play_ready;
  logic [4:0]  play_channel;
  logic [23:0] play_new;
  logic [23:0] play_old;
  logic [1:0]  play_kind;
  logic [7:0]  play_step;
  logic        slip_event;
  logic        discarded_event;
  logic        overrun_event;

  logic [15:0] received_tag;
  logic [1:0]  restart_pulse = 2'b00;
  logic [1:0]  lost = 2'b00;
  logic [1:0]  mode_request = 2'b10;
  logic [1:0]  mode_effective = 2'b10;
  logic [1:0]  mode_switch = 2'b00;
  bit          port_held = 0;
  int          short_tag = -1;
  bit          scripted = 0;
  int          received = 0;

  // Input 1 stays in direct mode, so only input 0 plays. Input 0 leaves
  // stored mode only in the marks case.
  slip_ctrl dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fade_select          (2'd0),
    .mode_request         (mode_request),
    .mode_effective       (mode_effective),
    .mode_switch          (mode_switch),
    .gen_tick             (gen_tick),
    .input_lost           (lost),
    .restart              (restart_pulse),
    .frame_tag            (received_tag),
    .out_valid            (out_valid),
    .out_channel          (out_channel),
    .out_sample           (out_sample),
    .out_tag              (out_tag),
    .store_occupancy_next (store_occupancy_next),
    .fs_wr_data           (fs_wr_data),
    .fs_wr_valid          (fs_wr_valid),
    .fs_wr_ready          (fs_wr_ready),
    .fs_rq_addr           (fs_rq_addr),
    .fs_rq_tag            (fs_rq_tag),
    .fs_rq_valid          (fs_rq_valid),
    .fs_rq_ready          (fs_rq_ready),
    .fs_rd_data           (fs_rd_data),
    .fs_rd_tag            (fs_rd_tag),
    .fs_rd_valid          (fs_rd_valid),
    .event_valid          (event_valid),
    .event_input          (event_input),
    .event_kind           (event_kind),
    .event_frame          (event_frame),
    .play_valid           (play_valid),
    .play_ready           (play_ready),
    .play_channel         (play_channel),
    .play_new             (play_new),
    .play_old             (play_old),
    .play_kind            (play_kind),
    .play_step            (play_step),
    .slip_event           (slip_event),
    .discarded_event      (discarded_event),
    .overrun_event        (overrun_event)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: cycle %0d: %s", cycle, text);
    end
  endtask

  // Report a failed case check even after the model has reported ten
  // mismatches, so that every case that fails is named in the log.
  task automatic case_fail(input string text);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  // stored frame j holds N samples for even j and N+1 for odd j
  function automatic int stored_length(input int frame);
    return SHORT_FRAME + (frame % 2);
  endfunction

  // output frame k lasts N+1 ticks for even k and N for odd k
  function automatic int output_ticks(input int number);
    return SHORT_FRAME + 1 - (number % 2);
  endfunction

  // Reference model of the read side

  typedef enum int {
    OLD_SILENT,
    OLD_READ,
    OLD_HELD
  } old_source_t;

  bit          playing = 0;
  int          frame = 0;
  int          index = 0;
  int          named = 0;
  bit          fading = 0;
  int          step = 0;
  bit          new_silent = 0;
  old_source_t old_source = OLD_SILENT;
  int          old_frame = 0;

  bit length_known [4];
  int length_tag [4];
  int length_value [4];
  bit first_seen = 0;
  bit first_whole = 0;
  int first_tag = 0;
  int first_index = 0;
  bit written_pending = 0;
  int written_tag = 0;
  int written_index = 0;
  bit taken_pending = 0;
  int taken_channel = 0;
  int taken_tag = 0;
  int taken_index = 0;
  longint silent_requests = 0;

  // Channels marked at each record as having written the frame whole, and the notes of the other
  // channels' words at channel 0's last word (index n of its tag): index n-1, n or n+1 of that tag,
  // or index 0 of the next one.
  logic [15:0] marks [4];
  logic [15:0] noted_before = '0;
  logic [15:0] noted_at = '0;
  logic [15:0] noted_after = '0;
  logic [15:0] noted_next = '0;

  // the table and marks as registered in the cycle that an edge ends
  bit          before_known [4];
  int          before_tag [4];
  int          before_length [4];
  logic [15:0] before_marks [4];

  // requests taken as silent in the last cycles, which the unit may not have reached yet
  logic [23:0] silent_address [$];
  longint      silent_cycle [$];

  logic [23:0] expected [$];
  int          set_left [$];
  logic [63:0] store [logic [23:0]];
  longint      requests = 0;
  longint      unwritten = 0;
  int          sets = 0;
  int          old_sets = 0;
  int          plays_on_current = 0;
  int          plays_on_previous = 0;
  int          jumps = 0;
  int          slips = 0;
  int          frame_ends = 0;
  int          events_on_ticks = 0;
  int          events_at_fade_ends = 0;
  int          ring = 0;
  int          record_wins = 0;

  // a frame is in the window while the length table holds it
  function automatic bit in_window(input int tag);
    return length_known[tag % 4] && length_tag[tag % 4] == tag;
  endfunction

  function automatic bit known(input int tag);
    return in_window(tag);
  endfunction

  // A request reads the store for a frame in the window, a channel marked for it and an index
  // below its length, with the table of the cycle before the request.
  function automatic bit reads(input logic [23:0] address);
    int tag;
    tag = int'(address[22:15]);
    return in_window(tag) && marks[tag % 4][address[3:0]] && int'(address[14:4]) < length_value[tag % 4];
  endfunction

  function automatic bit read_before(input logic [23:0] address);
    int tag;
    int e;
    tag = int'(address[22:15]);
    e = tag % 4;
    return before_known[e] && before_tag[e] == tag && before_marks[e][address[3:0]]
           && int'(address[14:4]) < before_length[e];
  endfunction

  function automatic void forget_notes();
    noted_before = '0;
    noted_at = '0;
    noted_after = '0;
    noted_next = '0;
  endfunction

  function automatic int next_tag(input int tag);
    return (tag + 1) % 256;
  endfunction

  // age of a tag against the input's received tag
  function automatic int age(input int tag);
    return (int'(received_tag[7:0]) - tag + 256) % 256;
  endfunction

  // take the next request of the queued sets, sent or silent
  function automatic logic [23:0] take_request();
    set_left[0]--;
    if (set_left[0] == 0) begin
      void'(set_left.pop_front());
    end
    return expected.pop_front();
  endfunction

  // Step the model at each edge from the values of the cycle that it ends.
  always @(posedge clk) begin
    bit          tick;
    bit          take_event;
    bit          ends;
    bit          follows;
    int          next_frame;
    int          next_index;
    int          event_tag;
    bit          next_playing;
    bit          next_fading;
    int          next_step;
    logic [23:0] address;
    bit          previous_aged;
    int          recorded;
    bit          stored_start;
    int          pushed;
    bit          table_clear;
    bit          waiting;
    bit          word_on;
    bit          tag_on;
    logic [15:0] channel_bit;

    cycle <= cycle + 1;
    if (!rst_n) begin
      playing = 0;
      fading = 0;
      frame = 0;
      index = 0;
      named = 0;
      step = 0;
      new_silent = 0;
      old_source = OLD_SILENT;
      ring = 0;
      first_seen = 0;
      first_whole = 0;
      written_pending = 0;
      taken_pending = 0;
      forget_notes();
      for (int e = 0; e < 4; e++) begin
        length_known[e] = 0;
        marks[e] = '0;
      end
      expected.delete();
      set_left.delete();
      silent_address.delete();
      silent_cycle.delete();
    end else begin
      // A switch ends playback. Events count only in stored mode outside a
      // mode change, and ticks only in stored mode.
      tick = gen_tick && playing && !mode_effective[0];
      take_event = event_valid && event_input == 1'b0 && !mode_effective[0] && mode_request[0] == mode_effective[0]
                 && !mode_switch[0];
      stored_start = mode_switch[0] && !mode_effective[0];
      table_clear = lost[0] || stored_start;
      event_tag = int'(event_frame);
      next_frame = frame;
      next_index = index;
      next_playing = playing;
      next_fading = fading;
      next_step = step;

      // check requests against the sets queued before this edge
      if (fs_rq_valid && fs_rq_ready) begin
        if (fs_rq_tag != 4'(ring)) begin
          fail($sformatf("request tag %0d, expected %0d", fs_rq_tag, ring % 16));
        end
        if (expected.size() == 0) begin
          fail($sformatf("request %h with no read set pending", fs_rq_addr));
        end else begin
          address = take_request();
          if (fs_rq_addr != address) begin
            fail($sformatf("request for frame %0d index %0d channel %0d, expected frame %0d index %0d channel %0d",
                           fs_rq_addr[22:15], fs_rq_addr[14:4], fs_rq_addr[3:0],
                           address[22:15], address[14:4], address[3:0]));
          end
        end
        if (!store.exists(fs_rq_addr)) begin
          unwritten++;
          if (unwritten <= 3) begin
            $display("cycle %0d: read of frame %0d index %0d, never written", cycle, fs_rq_addr[22:15],
                     fs_rq_addr[14:4]);
          end
        end
        requests++;
        ring++;
      end

      // take the set, then step the frame and index
      if (tick) begin
        sets++;
        pushed = 0;
        for (int c = 0; c < 16 && !new_silent; c++) begin
          expected.push_back({1'b0, 8'(frame), 11'(index), 4'(c)});
          pushed++;
        end
        if (fading && old_source == OLD_READ) begin
          old_sets++;
          for (int c = 0; c < 16; c++) begin
            expected.push_back({1'b0, 8'(old_frame), 11'(step), 4'(c)});
            pushed++;
          end
        end
        if (pushed > 0) begin
          set_left.push_back(pushed);
        end
        ends = known(frame) && index + 1 >= length_value[frame % 4] && in_window(next_tag(frame));
        next_frame = ends ? next_tag(frame) : frame;
        next_index = ends ? 0 : index + 1;
        frame_ends += ends;
        if (fading) begin
          next_step = step + 1;
          if (next_step >= FADE_SETS) begin
            next_fading = 0;
            next_playing = !new_silent;
          end
        end
      end

      // The event wins over the tick, but for an advance that plays on. It
      // sees the crossfade state that the tick leaves.
      if (take_event) begin
        events_on_ticks += gen_tick;
        events_at_fade_ends += tick && fading && !next_fading;
        follows = next_playing && !next_fading && (event_kind == ADVANCE || event_kind == 2'd3)
                && event_tag == next_tag(named) && in_window(event_tag);
        if (!next_playing) begin
          if (in_window(event_tag)) begin
            next_playing = 1;
            next_frame = event_tag;
            next_index = 0;
            next_fading = 1;
            next_step = 0;
            new_silent = 0;
            old_source = OLD_SILENT;
          end
        end else if (follows && (frame == event_tag || (frame == named && known(frame)))) begin
          if (frame == event_tag) begin
            plays_on_current++;
          end else begin
            plays_on_previous++;
          end
        end else if (follows) begin
          jumps++;
          next_frame = event_tag;
          next_index = 0;
        end else begin
          slips++;
          next_playing = 1;
          next_frame = event_tag;
          next_index = 0;
          next_fading = 1;
          next_step = 0;
          old_frame = next_tag(named);
          if (next_fading && new_silent) begin
            old_source = OLD_SILENT;
          end else if (in_window(old_frame)) begin
            old_source = OLD_READ;
          end else begin
            old_source = OLD_HELD;
          end
          new_silent = !in_window(event_tag);
        end
        named = event_tag;
      end

      // A switch either way ends playback and drops the sets queued behind
      // the head, whose requests all go out. The model keeps every set, so
      // the cases switch with at most one set queued.
      if (mode_switch[0]) begin
        next_playing = 0;
        next_fading = 0;
        if (set_left.size() > 1) begin
          fail($sformatf("switch with %0d read sets queued, which the model cannot drop", set_left.size()));
        end
      end
      playing = next_playing;
      frame = next_frame;
      index = next_index;
      fading = next_fading;
      step = next_step;

      // Record the length of each frame of channel 0 a cycle after the
      // transfer of the next tag's first word, for a frame that began one tag
      // after the last, and mark the channels noted at its last word. A
      // previous word 128 or more frames behind the received tag counts as
      // none. An input loss or a switch to stored mode empties the table and
      // drops the word taken at the same edge.
      for (int e = 0; e < 4; e++) begin
        before_known[e] = length_known[e];
        before_tag[e] = length_tag[e];
        before_length[e] = length_value[e];
        before_marks[e] = marks[e];
      end
      previous_aged = first_seen && age(first_tag) >= 128;
      recorded = -1;
      if (table_clear) begin
        first_seen = 0;
        first_whole = 0;
        forget_notes();
        for (int e = 0; e < 4; e++) begin
          length_known[e] = 0;
        end
      end else if (written_pending) begin
        if (first_whole && !previous_aged && written_tag == next_tag(first_tag)) begin
          recorded = first_tag % 4;
          record_wins += length_known[recorded] && age(length_tag[recorded]) >= 128;
          length_known[recorded] = 1;
          length_tag[recorded] = first_tag;
          length_value[recorded] = (first_tag == short_tag) ? first_index : first_index + 1;
          marks[recorded] = (first_tag == short_tag ? noted_before | noted_at : noted_at) | 16'd1;
        end
        word_on = first_seen && !previous_aged && written_tag == first_tag && written_index == (first_index + 1) % 2048;
        tag_on = first_seen && !previous_aged && written_tag == next_tag(first_tag) && written_index == 0;
        noted_before = word_on ? noted_at : '0;
        noted_at = word_on ? noted_after : tag_on ? noted_next : '0;
        noted_after = '0;
        noted_next = '0;
        if (previous_aged) begin
          first_whole = 0;
        end else if (written_tag != first_tag) begin
          first_whole = first_seen && written_tag == next_tag(first_tag);
        end
        first_tag = written_tag;
        first_index = written_index;
        first_seen = 1;
      end else if (previous_aged) begin
        first_seen = 0;
        first_whole = 0;
        forget_notes();
      end else if (taken_pending && first_seen) begin
        channel_bit = 16'd1 << taken_channel;
        if (taken_tag == first_tag && taken_index == (first_index + 2047) % 2048) begin
          noted_before |= channel_bit;
        end
        if (taken_tag == first_tag && taken_index == first_index) begin
          noted_at |= channel_bit;
        end
        if (taken_tag == first_tag && taken_index == (first_index + 1) % 2048) begin
          noted_after |= channel_bit;
        end
        if (taken_tag == next_tag(first_tag) && taken_index == 0) begin
          noted_next |= channel_bit;
        end
      end

      // age the other entries against the received tag of the same cycle
      for (int e = 0; e < 4 && !table_clear; e++) begin
        if (e != recorded && length_known[e] && age(length_tag[e]) >= 128) begin
          length_known[e] = 0;
        end
      end
      written_pending = fs_wr_valid && fs_wr_ready && !fs_wr_data[63] && fs_wr_data[43:40] == 4'd0;
      written_tag = int'(fs_wr_data[62:55]);
      written_index = int'(fs_wr_data[54:44]);
      taken_pending = fs_wr_valid && fs_wr_ready && !fs_wr_data[63] && fs_wr_data[43:40] != 4'd0;
      taken_channel = int'(fs_wr_data[43:40]);
      taken_tag = written_tag;
      taken_index = written_index;
      if (fs_wr_valid && fs_wr_ready) begin
        store[fs_wr_data[63:40]] = fs_wr_data;
      end

      // Take the silent requests without the port, each with its tag, with
      // the table of the cycle that this edge ends. A request that waits on
      // the port at this edge is sent whatever the table holds.
      waiting = fs_rq_valid && !fs_rq_ready;
      while (expected.size() > 0 && !read_before(expected[0]) && !waiting) begin
        silent_address.push_back(expected[0]);
        silent_cycle.push_back(cycle);
        void'(take_request());
        ring++;
        silent_requests++;
      end

      // The model takes a silent request as it reaches the head of the queue,
      // and the unit one a cycle, so the window must not change for a
      // request taken silent in the last 64 cycles.
      while (silent_cycle.size() > 0 && cycle - silent_cycle[0] >= 64) begin
        void'(silent_address.pop_front());
        void'(silent_cycle.pop_front());
      end
      for (int e = 0; e < 4; e++) begin
        if (before_known[e] != length_known[e] || before_tag[e] != length_tag[e]
            || before_length[e] != length_value[e] || before_marks[e] != marks[e]) begin
          foreach (silent_address[k]) begin
            if (reads(silent_address[k])) begin
              fail($sformatf("frame %0d channel %0d becomes readable while its silent request may still issue",
                             silent_address[k][22:15], silent_address[k][3:0]));
            end
          end
          break;
        end
      end
    end
  end

  // Frame store: answer each request once, out of order, 2 to 20 cycles later

  logic [3:0]  pending_tag [$];
  logic [23:0] pending_address [$];
  longint      pending_due [$];

  always @(posedge clk) begin
    if (rst_n && fs_rq_valid && fs_rq_ready) begin
      pending_tag.push_back(fs_rq_tag);
      pending_address.push_back(fs_rq_addr);
      pending_due.push_back(cycle + 2 + $urandom_range(0, 18));
    end
  end

  always @(negedge clk) begin
    int chosen;
    fs_rd_valid = 1'b0;
    chosen = -1;
    for (int p = 0; p < pending_due.size(); p++) begin
      if (pending_due[p] <= cycle && (chosen < 0 || $urandom_range(0, 1) == 0)) begin
        chosen = p;
      end
    end
    if (chosen >= 0) begin
      fs_rd_valid = 1'b1;
      fs_rd_tag = pending_tag[chosen];
      fs_rd_data = store.exists(pending_address[chosen]) ? store[pending_address[chosen]]
                                                         : {40'd0, 4'hA, pending_address[chosen][19:0]};
      pending_tag.delete(chosen);
      pending_address.delete(chosen);
      pending_due.delete(chosen);
    end
    fs_rq_ready = ($urandom_range(0, 9) < 8) && !port_held;
    play_ready = ($urandom_range(0, 9) < 9);
  end

  // Ticks and the write side run on the cycle count: a tick in cycle
  // 100n+60, and one sample of each of channels 0 to 15 in cycles 100n+20 on.

  localparam int TICK_PHASE = 60;
  localparam int WRITE_PHASE = 20;

  int written_frame = 0;
  int sample_in_frame = 0;

  // The input receives the frame that it writes, but for the aging cases,
  // which set the received tag and drive the write side themselves.
  assign received_tag = scripted ? {8'd0, 8'(received)} : {2{8'(written_frame)}};

  always @(negedge clk) begin
    int phase;
    phase = int'(cycle % TICK_CYCLES);
    if (!scripted) begin
      gen_tick = rst_n && phase == TICK_PHASE;
      out_valid = rst_n && phase >= WRITE_PHASE && phase < WRITE_PHASE + 16;
      out_channel = 5'(phase - WRITE_PHASE);
      out_tag = 8'(written_frame);
      out_sample = {8'(written_frame), 12'(sample_in_frame), 4'(phase - WRITE_PHASE)};
      if (rst_n && phase == WRITE_PHASE + 16) begin
        sample_in_frame++;
        if (sample_in_frame == stored_length(written_frame)) begin
          written_frame++;
          sample_in_frame = 0;
        end
      end
    end
  end

  // Advance to the given cycle; inputs change after the falling edge.
  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Give one event in the current cycle.
  task automatic send(input logic [1:0] kind, input int tag, input string text);
    event_valid = 1'b1;
    event_input = 1'b0;
    event_kind = kind;
    event_frame = 8'(tag);
    $display("cycle %0d: %s to frame %0d, playing frame %0d index %0d, receiving frame %0d", cycle, text, tag,
             frame, index, scripted ? received : written_frame);
    @(negedge clk);
    event_valid = 1'b0;
  endtask

  // Aging, restart and marks cases: the bench drives the received tag, the
  // words of the 16 channels and ticks itself, and checks the requests and
  // samples of the set after each tick.

  localparam int DRAIN_CYCLES = 4096;

  logic [23:0] requested [$];
  logic [3:0]  requested_tag [$];
  logic [4:0]  played_channel [$];
  logic [23:0] played_sample [$];
  logic [1:0]  played_kind [$];
  int          played = 0;
  int          played_nonzero = 0;
  int          slips_seen = 0;
  longint      reset_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && fs_rq_valid && fs_rq_ready) begin
      requested.push_back(fs_rq_addr);
      requested_tag.push_back(fs_rq_tag);
    end
    if (rst_n && play_valid && play_ready && !play_channel[4]) begin
      played++;
      played_nonzero += (play_new != 24'd0);
      played_channel.push_back(play_channel);
      played_sample.push_back(play_new);
      played_kind.push_back(play_kind);
    end
    slips_seen += rst_n && slip_event;
  end

  // Restart the unit; the model restarts with it.
  task automatic restart(input string text);
    $display("cycle %0d: %s", cycle, text);
    rst_n = 1'b0;
    gen_tick = 1'b0;
    out_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;
  endtask

  // Write one frame of the given channels in channel order, a word every other cycle.
  task automatic write_frame(input int tag, input int samples, input logic [15:0] channels = 16'hFFFF);
    for (int s = 0; s < samples; s++) begin
      for (int c = 0; c < 16; c++) begin
        if (channels[c]) begin
          out_valid = 1'b1;
          out_channel = 5'(c);
          out_tag = 8'(tag);
          out_sample = {8'(tag), 12'(s), 4'(c)};
          @(negedge clk);
          out_valid = 1'b0;
          @(negedge clk);
        end
      end
    end
  endtask

  task automatic write_frames(input int first, input int count, input int samples,
                              input logic [15:0] channels = 16'hFFFF);
    for (int f = 0; f < count; f++) begin
      write_frame((first + f) % 256, samples, channels);
    end
  endtask

  // Give one tick once the sets before it are requested, and leave its set
  // time to issue and pass on.
  task automatic give_tick();
    longint limit;
    limit = cycle + 2000;
    while (expected.size() > 0 && cycle < limit) begin
      @(negedge clk);
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d requests of queued sets not issued in 2000 cycles", expected.size()));
      expected.delete();
      set_left.delete();
    end
    repeat (20) @(negedge clk);
    requested.delete();
    requested_tag.delete();
    played_channel.delete();
    played_sample.delete();
    played_kind.delete();
    played = 0;
    played_nonzero = 0;
    gen_tick = 1'b1;
    @(negedge clk);
    gen_tick = 1'b0;
    repeat (TICK_CYCLES) @(negedge clk);
  endtask

  // check that the next tick's set reads the given frame and index first
  task automatic expect_set(input int tag, input int from, input string text);
    logic [23:0] address;
    address = {1'b0, 8'(tag), 11'(from), 4'd0};
    give_tick();
    if (requested.size() == 0) begin
      case_fail($sformatf("%s: no request, expected frame %0d index %0d", text, tag, from));
    end else if (requested[0] != address) begin
      case_fail($sformatf("%s: request for frame %0d index %0d, expected frame %0d index %0d", text,
                          requested[0][22:15], requested[0][14:4], tag, from));
    end else begin
      $display("cycle %0d: %s: set reads frame %0d index %0d", cycle, text, tag, from);
    end
  endtask

  // check that the input waits: its next tick takes no set
  task automatic expect_waiting(input string text);
    give_tick();
    if (requested.size() > 0 || played > 0) begin
      case_fail($sformatf("%s: %0d requests and %0d samples after the tick, expected none (first frame %0d)", text,
                          requested.size(), played, requested.size() > 0 ? requested[0][22:15] : 0));
    end else begin
      $display("cycle %0d: %s: input waits", cycle, text);
    end
  endtask

  // check that the next tick's set reads nothing and passes 16 silent samples of a kind on
  task automatic expect_silence(input string text, input logic [1:0] kind);
    int other_kinds;
    give_tick();
    other_kinds = 0;
    foreach (played_kind[n]) begin
      other_kinds += played_kind[n] != kind;
    end
    if (requested.size() > 0) begin
      case_fail($sformatf("%s: request for frame %0d index %0d, expected silence", text, requested[0][22:15],
                          requested[0][14:4]));
    end else if (played != 16 || played_nonzero > 0 || other_kinds > 0) begin
      case_fail($sformatf("%s: %0d samples, %0d of them not silent and %0d not of kind %0d, expected 16 silent",
                          text, played, played_nonzero, other_kinds, kind));
    end else begin
      $display("cycle %0d: %s: set is silent", cycle, text);
    end
  endtask

  // Age limit. Frames 20 to 23 enter the window. The unit takes events a
  // cycle after the block's slip_ port and acts on them at the edge ending
  // that cycle, with the table as registered in it. An event in the first
  // cycle that shows an entry 128 frames behind therefore still finds it,
  // and an event a cycle later does not. The frame that such an event finds
  // leaves the window at the same edge, so the set after it is silent, and
  // its kind shows what the event did: a fade-in, a crossfade whose streams
  // were read, or a crossfade to silence from the held samples.
  task automatic age_limit_case();
    int base;
    int slips_before;
    base = 20;
    restart("aging: age limit, frames 19 to 24 written");
    received = base + 4;
    write_frames(base - 1, 6, 3);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);

    // frame 20 a cycle after it is 128 behind, while waiting
    received = base + 128;
    @(negedge clk);
    send(ADVANCE, base, "aging 1, aged a cycle before, waiting");
    expect_waiting("aging 1, aged a cycle before, waiting");

    // frame 21 in the first cycle in which it is 128 behind, while waiting
    received = base + 129;
    send(ADVANCE, base + 1, "aging 1, ages at this edge, waiting");
    expect_silence("aging 1, ages at this edge, waiting", KIND_FADE_IN);

    // frame 22 in the first cycle in which it is 128 behind, while playing
    received = base + 130;
    send(DROP, base + 2, "aging 1, ages at this edge, playing");
    expect_silence("aging 1, ages at this edge, playing", KIND_CROSS);

    // frame 23 a cycle after it is 128 behind, while playing
    slips_before = slips_seen;
    received = base + 131;
    @(negedge clk);
    send(DROP, base + 3, "aging 1, aged a cycle before, playing");
    expect_silence("aging 1, aged a cycle before, playing", KIND_HELD);
    if (slips_seen != slips_before + 1) begin
      case_fail($sformatf("aging 1, aged a cycle before, playing: %0d slips counted, expected 1",
                          slips_seen - slips_before));
    end
  endtask

  // A record into entry 0 (frame 44) at the edge at which its old tag
  // (frame 40) reaches 128 frames behind the received tag.
  task automatic record_case();
    int base;
    base = 40;
    restart("aging: record and aging at one edge, frames 39 to 44 written");
    received = base + 4;
    write_frames(base - 1, 6, 3);
    received = base + 127;
    repeat (4) @(negedge clk);

    // The word in cycle a is transferred in a+1 and recorded at the edge
    // ending a+2, the first cycle that shows the received tag 168.
    out_valid = 1'b1;
    out_channel = 5'd0;
    out_tag = 8'(base + 5);
    out_sample = {8'(base + 5), 12'd0, 4'd0};
    @(negedge clk);
    out_valid = 1'b0;
    @(negedge clk);
    received = base + 128;
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    send(ADVANCE, base + 4, "aging 2, recorded as its entry ages");
    expect_set(base + 4, 0, "aging 2, recorded as its entry ages");
  endtask

  // Previous word 255 ages before frame 0 is written, so frame 0 is taken as
  // having no previous word and only frame 1 enters the window.
  task automatic previous_word_case();
    restart("aging: aged previous word, frames 254 and 255, then 0 to 2 written");
    received = 0;
    write_frames(254, 2, 3);
    received = 127;
    repeat (8) @(negedge clk);
    write_frames(0, 3, 3);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    send(ADVANCE, 0, "aging 3, frame after the aged word");
    expect_waiting("aging 3, frame after the aged word");
    send(ADVANCE, 1, "aging 3, second frame after the aged word");
    expect_set(1, 0, "aging 3, second frame after the aged word");
  endtask

  // Writing stops at frame 64 while 256 frames are received, then resumes at
  // tag 64. The old entries and the resumed frame must stay out of the
  // window, and frame 65 plays with its own length of 3.
  task automatic resume_case();
    restart("aging: resumption after 256 frames, frames 59 to 64 written");
    received = 64;
    write_frames(59, 6, 3);
    for (int k = 1; k <= 256; k++) begin
      received = (64 + k) % 256;
      @(negedge clk);
    end
    write_frame(64, 3);
    received = 65;
    write_frame(65, 3);
    received = 66;
    write_frame(66, 3);
    received = 67;
    write_frame(67, 1);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    send(ADVANCE, 63, "aging 4, old entry");
    expect_waiting("aging 4, old entry");
    send(ADVANCE, 64, "aging 4, resumed frame");
    expect_waiting("aging 4, resumed frame");
    send(ADVANCE, 65, "aging 4, first whole frame");
    expect_set(65, 0, "aging 4, first whole frame");
    expect_set(65, 1, "aging 4, first whole frame");
    expect_set(65, 2, "aging 4, first whole frame");
    expect_set(66, 0, "aging 4, end of the first whole frame");
  endtask

  // Frames 80 and 81 of two samples are in the window. With the received tag
  // at 80, frame 81 is 255 frames behind and ages while frame 80 stays, so
  // the tick at the end of frame 80 must not move on, and playback runs on
  // past its end in silence. Frame 81 is then written and recorded again,
  // and the first tick after that moves on to its index 0, which a stream
  // that had moved on to the aged frame would have passed.
  task automatic next_frame_case();
    restart("aging: tick at the end of a frame whose next frame aged, frames 79 to 82 written");
    received = 82;
    write_frames(79, 3, 2);
    write_frame(82, 1);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    send(ADVANCE, 80, "aging 5, start");
    expect_set(80, 0, "aging 5, start");
    received = 80;
    expect_set(80, 1, "aging 5, last sample of the frame");
    expect_channels(80, 2, 16'h0000, "aging 5, next frame aged, past the end of frame 80");
    received = 82;
    write_frames(80, 2, 2);
    write_frame(82, 1);
    expect_channels(80, 3, 16'h0000, "aging 5, frame 81 back in the window");
    expect_channels(81, 0, 16'hFFFF, "aging 5, moved on to frame 81");
  endtask

  // Restart cases: the bench issues the 16 channels of input 0 itself, a word
  // every other cycle, restarts the input inside a round, and checks the words
  // written and the lengths that playback follows.

  task automatic issue(input int channel, input int tag);
    out_valid = 1'b1;
    out_channel = 5'(channel);
    out_tag = 8'(tag);
    out_sample = {8'(tag), 12'(channel), 4'd1};
    @(negedge clk);
    out_valid = 1'b0;
    @(negedge clk);
  endtask

  // Issue one round of the given tag, from channel first to first-1 in channel order.
  task automatic issue_round(input int tag, input int first);
    for (int c = 0; c < 16; c++) begin
      issue((first + c) % 16, tag);
    end
  endtask

  // Restart input 0 for one cycle and wait until the samples issued before it would have left
  // the engine, with a margin.
  task automatic restart_input();
    restart_pulse = 2'b01;
    @(negedge clk);
    restart_pulse = 2'b00;
    repeat (60) @(negedge clk);
  endtask

  // Restart input 0 in cycle R, and give the sample that issued at the edge ending R in cycle
  // R+T+7, the last cycle in which it can leave the engine.
  task automatic restart_in_flight(input int channel, input int tag);
    longint restart_cycle;
    restart_cycle = cycle;
    restart_pulse = 2'b01;
    @(negedge clk);
    restart_pulse = 2'b00;
    wait_until(restart_cycle + afs_pkg::TAP_CYCLES + 7);
    issue(channel, tag);
    repeat (20) @(negedge clk);
  endtask

  // Check that every channel of input 0 wrote exactly the given number of words of a frame.
  task automatic expect_words(input int tag, input int count, input string text);
    int bad;
    bad = 0;
    for (int c = 0; c < 16; c++) begin
      for (int n = 0; n <= count; n++) begin
        if (store.exists({1'b0, 8'(tag), 11'(n), 4'(c)}) != (n < count)) begin
          bad++;
          if (bad <= 3) begin
            case_fail($sformatf("%s: channel %0d index %0d of frame %0d %s", text, c, n, tag,
                                n < count ? "missing" : "written"));
          end
        end
      end
    end
    if (bad == 0) begin
      $display("cycle %0d: %s: 16 channels wrote %0d words of frame %0d", cycle, text, count, tag);
    end
  endtask

  // Rounds begin at channel 0. The restart comes after channel 0 issued index 2 of frame 142, the
  // last of that frame, which is written as the restart's marks are set. The next round begins at
  // channel 1 with frame 143, as when the other input is silent. Channel 15 writes its new word
  // before channel 0, so frame 142 must still be recorded with the 2 words of channels 1 to 15.
  // Channel 9 leaves out its second round of frame 142, so it is not marked for that short record.
  // Playback starts before frame 143 is whole, so it runs on in silence past the recorded length,
  // at index 2, which channel 0 wrote, and at index 3.
  task automatic restart_short_case();
    logic [15:0] without_9;
    without_9 = 16'hFDFF;
    restart("restart 1: frame 142 ends at a restart after channel 0, next round from channel 1");
    short_tag = 142;
    for (int tag = 140; tag <= 141; tag++) begin
      received = tag;
      repeat (3) issue_round(tag, 0);
    end
    received = 142;
    issue_round(142, 0);
    for (int c = 0; c < 16; c++) begin
      if (c != 9) begin
        issue(c, 142);
      end
    end
    restart_in_flight(0, 142);
    received = 143;
    issue_round(143, 1);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    send(ADVANCE, 142, "restart 1, frame ended by the restart");
    expect_channels(142, 0, without_9, "restart 1, frame ended by the restart, channel 9 a word short");
    expect_channels(142, 1, without_9, "restart 1, last word of channels 1 to 15");
    expect_channels(142, 2, 16'h0000, "restart 1, past the recorded length, where channel 0 wrote a word");
    repeat (2) issue_round(143, 1);
    received = 144;
    repeat (3) issue_round(144, 1);
    received = 145;
    issue_round(145, 1);
    expect_words(143, 3, "restart 1, frame after the restart");
    expect_channels(142, 3, 16'h0000, "restart 1, frame 143 now in the window");
    expect_channels(143, 0, 16'hFFFF, "restart 1, next frame");
    short_tag = -1;
  endtask

  // Rounds begin at channel 5. The restart comes inside a round of frame 171 after channels 5 to
  // 15, 0 and 1 issued index 1, and the next round begins at channel 2 in the same frame. The
  // first sample of channels 5 to 15, 0 and 1 after the restart is dropped, so that every channel
  // writes 4 words of frame 171.
  task automatic restart_drop_case();
    restart("restart 2: restart inside a round from channel 5, next round from channel 2");
    for (int tag = 169; tag <= 170; tag++) begin
      received = tag;
      repeat (4) issue_round(tag, 5);
    end
    received = 171;
    issue_round(171, 5);
    for (int c = 5; c < 18; c++) begin
      issue(c % 16, 171);
    end
    restart_input();
    repeat (3) issue_round(171, 2);
    received = 172;
    repeat (4) issue_round(172, 2);
    received = 173;
    issue_round(173, 2);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    expect_words(171, 4, "restart 2, frame of the restart");
    send(ADVANCE, 171, "restart 2, frame of the restart");
    for (int n = 0; n < 4; n++) begin
      expect_set(171, n, "restart 2, frame of the restart");
    end
    expect_set(172, 0, "restart 2, next frame");
  endtask

  // Check the set of the next tick: a port request for each given channel
  // alone, in channel order, then 16 samples in channel order, the word read
  // for a requested channel and zero for the others. Every set of a
  // scripted case takes 16 tags from a multiple of 16, so a request's tag is
  // its channel whether or not the channels before it were sent.
  task automatic expect_channels(input int tag, input int from, input logic [15:0] channels,
                                 input string text);
    int          port;
    int          bad;
    logic [23:0] address;
    logic [23:0] sample;
    give_tick();
    bad = 0;

    // compare the port requests
    port = 0;
    for (int c = 0; c < 16; c++) begin
      if (channels[c]) begin
        address = {1'b0, 8'(tag), 11'(from), 4'(c)};
        if (port >= requested.size()) begin
          bad++;
          case_fail($sformatf("%s: no request for channel %0d", text, c));
        end else if (requested[port] != address || requested_tag[port] != 4'(c)) begin
          bad++;
          case_fail($sformatf("%s: request for frame %0d index %0d channel %0d with tag %0d, expected channel %0d %s",
                              text, requested[port][22:15], requested[port][14:4], requested[port][3:0],
                              requested_tag[port], c, "with its own number as tag"));
        end
        port++;
      end
    end
    if (requested.size() > port) begin
      bad++;
      case_fail($sformatf("%s: %0d port requests, expected %0d (first extra for channel %0d)", text,
                          requested.size(), port, requested[port][3:0]));
    end

    // compare the samples passed on
    if (played_channel.size() != 16) begin
      bad++;
      case_fail($sformatf("%s: %0d samples passed on, expected 16", text, played_channel.size()));
    end
    for (int n = 0; n < played_channel.size() && n < 16; n++) begin
      address = {1'b0, 8'(tag), 11'(from), 4'(n)};
      sample = !channels[n] ? 24'd0 : store.exists(address) ? store[address][23:0] : {4'hA, address[19:0]};
      if (played_channel[n] != 5'(n) || played_sample[n] != sample) begin
        bad++;
        case_fail($sformatf("%s: sample %0d is %h of channel %0d, expected %h of channel %0d", text, n,
                            played_sample[n], played_channel[n], sample, n));
      end
    end
    if (bad == 0) begin
      $display("cycle %0d: %s: %0d channels requested, %0d silent, tags and samples in order", cycle, text,
               port, 16 - port);
    end
  endtask

  // Switch input 0 to direct mode (1) or back to stored mode (0). The
  // requested mode changes first, and a few cycles stand for the fade-out.
  // mode_switch is high in the first cycle of the new effective mode. With
  // release_writes the write port opens a cycle before that cycle.
  task automatic switch_mode(input logic direct, input bit release_writes = 0);
    $display("cycle %0d: input 0 switches to %s mode", cycle, direct ? "direct" : "stored");
    mode_request[0] = direct;
    repeat (3) @(negedge clk);
    if (release_writes) begin
      fs_wr_ready = 1'b1;
    end
    @(negedge clk);
    mode_effective[0] = direct;
    mode_switch[0] = 1'b1;
    @(negedge clk);
    mode_switch[0] = 1'b0;
  endtask

  // Hold the port from before the next tick, so that the set's first
  // request, for channel 0, waits on it across a switch to direct mode and
  // back to stored mode, which forgets every channel. The request must
  // still go out, alone and with tag 0, while the other 15 requests take
  // their tags without the port. The switch discards the set's samples.
  task automatic expect_waiting_request(input int tag, input int from, input string text);
    logic [23:0] address;
    int          bad;
    address = {1'b0, 8'(tag), 11'(from), 4'd0};
    bad = 0;
    port_held = 1;
    give_tick();
    if (!fs_rq_valid || fs_rq_addr != address || fs_rq_tag != 4'd0) begin
      bad++;
      case_fail($sformatf("%s: no request for frame %0d index %0d channel 0 with tag 0 waits on the port", text,
                          tag, from));
    end
    switch_mode(1'b1);
    switch_mode(1'b0);
    repeat (4) @(negedge clk);

    // open the port and let the set finish
    port_held = 0;
    repeat (200) @(negedge clk);
    if (requested.size() != 1) begin
      bad++;
      case_fail($sformatf("%s: %0d port requests, expected 1", text, requested.size()));
    end
    if (requested.size() > 0 && (requested[0] != address || requested_tag[0] != 4'd0)) begin
      bad++;
      case_fail($sformatf("%s: request for frame %0d index %0d channel %0d with tag %0d, expected channel 0 with tag 0",
                          text, requested[0][22:15], requested[0][14:4], requested[0][3:0], requested_tag[0]));
    end
    if (played_channel.size() != 0) begin
      bad++;
      case_fail($sformatf("%s: %0d samples passed on, expected none", text, played_channel.size()));
    end
    if (bad == 0) begin
      $display("cycle %0d: %s: the waiting request went out alone, no sample passed on", cycle, text);
    end
  endtask

  // Marks. Channel 10 starts after the first sample of frame 195 and channel 5
  // stops a sample before its end, so neither is marked for frame 195 and
  // both play zero there without a request, also for the words that they
  // wrote. Channel 10 writes nothing of frames 193 and 194, and channel 5
  // nothing of frame 196. An input loss empties the table, so the frame being
  // played leaves the window and every channel goes silent.
  task automatic marks_case();
    logic [15:0] without_10;
    logic [15:0] without_5;
    logic [15:0] pair;
    logic [15:0] later;
    without_10 = 16'hFBFF;
    without_5 = 16'hFFDF;
    pair = 16'h8001;
    later = 16'h820A;
    restart("marks: frames 193 to 197, channel 10 starts and channel 5 stops in frame 195");
    received = 197;
    write_frame(193, 1, without_10);
    write_frame(194, 4, without_10);
    write_frame(195, 1, without_10);
    write_frame(195, 2);
    write_frame(195, 1, without_5);
    write_frame(196, 4, without_5);
    write_frame(197, 1, without_5);
    wait_until(reset_cycle + DRAIN_CYCLES + 4);
    send(ADVANCE, 194, "marks 1, start");
    for (int n = 0; n < 4; n++) begin
      expect_channels(194, n, without_10, "marks 1, channel 10 not yet embedded");
    end
    for (int n = 0; n < 4; n++) begin
      expect_channels(195, n, without_10 & without_5, "marks 1, channels 5 and 10 wrote part of the frame");
    end
    expect_channels(196, 0, without_5, "marks 1, channel 5 stopped");
    expect_channels(196, 1, without_5, "marks 1, channel 5 stopped");

    // lose the input for a cycle
    $display("cycle %0d: marks 2, input loss", cycle);
    lost = 2'b01;
    @(negedge clk);
    lost = 2'b00;
    expect_channels(196, 2, 16'h0000, "marks 2, frame out of the window after the loss");

    // Hold a word of channel 0 and one of channel 6 in the write buffer
    // through direct mode. Channel 0's is transferred in the last cycle
    // before the switch to stored mode and taken at the edge that empties the
    // table, so it is not kept as the previous word, and frame 205 does not
    // begin with a step.
    fs_wr_ready = 1'b0;
    write_frame(204, 1, 16'h0041);
    switch_mode(1'b1);
    switch_mode(1'b0, 1);

    // channels 0 and 15 write frames 205 to 207, and playback starts at 206
    received = 207;
    write_frames(205, 3, 4, pair);
    repeat (20) @(negedge clk);
    send(ADVANCE, 205, "marks 3, frame after the held word");
    expect_waiting("marks 3, frame after the held word");
    send(ADVANCE, 206, "marks 3, start after the switch");
    expect_channels(206, 0, pair, "marks 3, channels 0 and 15 wrote the frame");

    // later frames written by more channels leave the marks of frame 206
    received = 208;
    write_frame(208, 1, later);
    expect_channels(206, 1, pair, "marks 4, channels 1, 3 and 9 wrote a later frame");
    received = 209;
    write_frame(209, 1);
    expect_channels(206, 2, pair, "marks 4, every channel wrote a later frame");

    // a request that waits on the port across a switch to stored mode
    expect_waiting_request(206, 3, "marks 5, request waiting across a switch");

    // The next start reads channels 0 and 15 alone, with tags 0 and 15, so
    // the silent requests of the discarded set took their tags.
    received = 212;
    write_frames(210, 3, 4, pair);
    repeat (20) @(negedge clk);
    send(ADVANCE, 211, "marks 6, start after the second switch");
    expect_channels(211, 0, pair, "marks 6, channels 0 and 15 wrote the frame");
  endtask

  // Stop a run that hangs, as a failure.
  initial begin
    wait (cycle == 200000);
    $display("ERROR: cycle %0d: run did not end", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Frame synchronizer: one event per output frame, with a double advance,
  // a repeat and a drop, on ticks and between them.
  initial begin
    longint boundary;
    int     shown;
    int     offsets [4];
    offsets = '{0, 7, -3, 31};
    event_valid = 1'b0;
    event_input = 1'b0;
    event_kind = ADVANCE;
    event_frame = 8'd0;
    fs_wr_ready = 1'b1;
    fs_rd_valid = 1'b0;
    fs_rd_tag = 4'd0;
    fs_rd_data = 64'd0;
    fs_rq_ready = 1'b1;
    play_ready = 1'b1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: reset ends, frames of %0d and %0d samples against output frames of %0d and %0d ticks",
             cycle, SHORT_FRAME, SHORT_FRAME + 1, SHORT_FRAME + 1, SHORT_FRAME);

    // start on frame 1 while frame 4 is written
    boundary = START_SAMPLES;
    shown = 1;
    wait_until(boundary * TICK_CYCLES + TICK_PHASE);
    send(ADVANCE, shown, "start");
    for (int k = 1; k <= OUTPUT_FRAMES; k++) begin
      boundary += output_ticks(k - 1);
      wait_until(boundary * TICK_CYCLES + TICK_PHASE + offsets[k % 4]);
      case (k)
        5: begin
          shown++;
          send(ADVANCE, shown, "advance");
          shown++;
          send(ADVANCE, shown, "second advance");
        end
        8: begin
          send(REPEAT, shown, "repeat");
        end
        11: begin
          shown += 2;
          send(DROP, shown, "drop");

          // advance at the tick that takes the fade's last set
          wait_until((boundary + FADE_SETS) * TICK_CYCLES + TICK_PHASE);
          shown++;
          send(ADVANCE, shown, "advance at the end of the fade");
        end
        default: begin
          shown++;
          send(ADVANCE, shown, "advance");
        end
      endcase
    end
    repeat (5 * TICK_CYCLES) @(negedge clk);

    // every set must be requested and every case reached
    $display("cycle %0d: %0d sets, %0d with an old stream, %0d requests, %0d frame ends at a tick", cycle, sets,
             old_sets, requests, frame_ends);
    $display("cycle %0d: advances playing on in the new frame %0d, in the previous frame %0d, jumps %0d, slips %0d",
             cycle, plays_on_current, plays_on_previous, jumps, slips);
    $display("cycle %0d: events on ticks %0d, at the last tick of a fade %0d", cycle, events_on_ticks,
             events_at_fade_ends);
    if (expected.size() > 0) begin
      fail($sformatf("%0d requests of queued sets never issued", expected.size()));
    end
    if (unwritten > 0) begin
      fail($sformatf("%0d reads of words never written", unwritten));
    end
    if (sets < 500 || old_sets < 2 * FADE_SETS || plays_on_current == 0 || plays_on_previous == 0
        || jumps == 0 || slips < 2 || frame_ends < 10 || events_on_ticks == 0 || events_at_fade_ends == 0) begin
      fail("a case of the plan was not reached");
    end

    // aging cases, each from a reset
    scripted = 1;
    age_limit_case();
    record_case();
    previous_word_case();
    resume_case();
    next_frame_case();
    restart_short_case();
    restart_drop_case();
    marks_case();
    give_tick();
    $display("cycle %0d: %0d records into an entry at the edge at which it aged", cycle, record_wins);
    $display("cycle %0d: %0d silent requests taken without the port", cycle, silent_requests);
    if (record_wins == 0) begin
      fail("no record met the aging of its entry");
    end
    if (unwritten > 0) begin
      fail($sformatf("%0d reads of words never written", unwritten));
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d requests of queued sets never issued", expected.size()));
    end
    if (errors > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
