// Playback reference for the frame-store read side
module afs_tb_play (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] fs_wr_data,
  input  logic        fs_wr_valid,
  input  logic        fs_wr_ready,
  input  logic [23:0] fs_rq_addr,
  input  logic        fs_rq_valid,
  input  logic        fs_rq_ready,
  input  logic        slip_valid,
  input  logic        slip_input,
  input  logic [1:0]  slip_kind,
  input  logic [7:0]  slip_frame,
  input  logic        slip_sequence,
  input  logic [1:0]  input_lost,
  input  logic [15:0] frame_tag
);

  import afs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_SETS = 16;

  typedef enum int {
    IDLE,
    WAITING,
    PLAYING
  } play_state_t;

  typedef enum int {
    OLD_SILENT,
    OLD_READ,
    OLD_HELD
  } old_source_t;

  typedef struct {
    logic [7:0] frame;
    int         index;
    bit         new_read;
    bit         old_read;
    logic [7:0] old_frame;
    int         old_index;
    bit         optional;
    longint     tick_cycle;
  } read_set_t;

  // CONTROL as the core sees it
  bit enabled = 0;
  int fade_sets = 64;
  bit requested_direct [2];
  bit effective_direct [2];
  int switch_ticks [2];

  // genlocked tick grid, known from the aligning event on
  bit aligned = 0;
  longint align_cycle = 0;
  longint ticks = 0;

  // frames written since the playback start, for the event plans
  bit have [2];
  logic [7:0] first [2];
  logic [7:0] newest [2];

  // The window is the length table of the first channel. Each edge takes the channel-16i word
  // transferred in the cycle before; the ticks and events of a cycle see the table as registered.
  bit taken [2];
  logic [7:0] taken_tag [2];
  int taken_index [2];
  bit first_channel_seen [2];
  bit first_channel_whole [2];
  logic [7:0] first_channel_tag [2];
  int first_channel_index [2];
  bit taken_short [2];
  bit length_known [2][4];
  logic [7:0] length_tag [2][4];
  int length_count [2][4];
  bit switch_clear [2];
  bit switch_due [2];

  // Channels marked at each record as having written the frame whole. Words of the other channels
  // are noted at channel 16i's last word (index n of its tag) when they stand at index n-1, n or
  // n+1 of that tag, or at index 0 of the next one.
  logic [15:0] marks [2][4];
  logic [15:0] noted_before [2];
  logic [15:0] noted_at [2];
  logic [15:0] noted_after [2];
  logic [15:0] noted_next [2];

  // The table and marks of each input as they stood before each of their recent changes, with the
  // last cycle that saw them, so that a request that went silent can be judged in its own cycle.
  typedef struct packed {
    logic [3:0]        known;
    logic [3:0][7:0]   tag;
    logic [3:0][11:0]  length;
    logic [3:0][15:0]  marks;
  } window_t;

  window_t window_before [2][$];
  longint window_until [2][$];

  // playback state
  play_state_t state [2];
  logic [7:0] frame [2];
  logic [7:0] frame_before [2];
  logic [7:0] named_last [2];
  int index [2];
  bit fading [2];
  int fade_step [2];
  bit new_silent [2];
  old_source_t old_source [2];
  logic [7:0] old_frame [2];

  // read sets given at ticks and not yet fully requested
  read_set_t pending [2][$];
  int requested [2];
  longint last_request [2];

  // A request reads the store only for a frame in the window, a channel marked for it and an index
  // below its recorded length, with the table of the cycle before. Any other request goes without
  // the port. Each edge takes the word transferred in the cycle before.
  bit word_taken = 0;
  bit word_input;
  logic [3:0] word_channel;
  logic [7:0] word_tag;
  int word_index;
  bit request_waited = 0;
  int silent_skipped = 0;

  // A set whose last requests may all go silent is taken as done at its last request on the port.
  // Should a channel of it be written before its turn, its request still matches here.
  bit gone_valid [2];
  read_set_t gone_set [2];
  int gone_requested [2];
  longint gone_after [2];

  // an input whose sets are not known makes every overrun decision uncertain
  bit unknown [2];

  // sets that read nothing: the read sets queued before each, and when those had all gone
  longint read_sets_added = 0;
  longint read_sets_done = 0;
  longint silent_before [$];
  longint silent_gone [$];

  // events are ignored at the edge of a switch
  bit switch_just_made [2];

  // event at the port, acting one cycle later
  bit held_event = 0;
  bit held_input;
  logic [1:0] held_kind;
  logic [7:0] held_frame;

  // ticks at which both inputs added a set of 32 requests
  int both_crossfading = 0;

  // Read sets of earlier ticks still pending at a tick, counted while budget_watch is set
  bit budget_watch = 0;
  int watched_ticks = 0;
  int late_ticks = 0;
  int late_sets_most = 0;
  longint first_late_tick = -1;

  // reporting
  longint stall_limit = 2 * TICK_PAIR;
  bit armed [2];
  bit trace = 0;
  int slips [2];
  int starts [2];
  int ignored [2];
  int held_fades [2];
  int from_silence [2];
  int silent_fades [2];
  int read_fades [2];
  int sets_checked [2];
  int old_sets_checked [2];
  int requests_checked = 0;
  int new_requests [2];
  int overruns_sure = 0;
  int overruns_maybe = 0;
  int optional_skipped = 0;
  int event_on_tick [2];

  initial begin
    trace = $test$plusargs("trace_playback");
    for (int i = 0; i < 2; i++) begin
      requested_direct[i] = 0;
      effective_direct[i] = 0;
      switch_ticks[i] = 0;
      have[i] = 0;
      taken[i] = 0;
      switch_clear[i] = 0;
      switch_due[i] = 0;
      forget_lengths(i);
      named_last[i] = 0;
      state[i] = IDLE;
      armed[i] = 0;
      unknown[i] = 0;
      requested[i] = 0;
      last_request[i] = 0;
      gone_valid[i] = 0;
      new_requests[i] = 0;
      window_before[i].delete();
      window_until[i].delete();
      for (int e = 0; e < 4; e++) begin
        marks[i][e] = '0;
      end
      clear_counts(i);
    end
  end

  // Channel, frame and index of request number r of a set.
  function automatic int set_channel(read_set_t set, int r);
    return set.new_read && r < 16 ? r : r - (set.new_read ? 16 : 0);
  endfunction

  function automatic logic [7:0] set_frame(read_set_t set, int r);
    return set.new_read && r < 16 ? set.frame : set.old_frame;
  endfunction

  function automatic int set_index(read_set_t set, int r);
    return set.new_read && r < 16 ? set.index : set.old_index;
  endfunction

  function automatic window_t window_now(int i);
    window_t window;
    for (int e = 0; e < 4; e++) begin
      window.known[e] = length_known[i][e];
      window.tag[e] = length_tag[i][e];
      window.length[e] = 12'(length_count[i][e]);
      window.marks[e] = marks[i][e];
    end
    return window;
  endfunction

  function automatic bit reads_in(window_t window, logic [7:0] frame, int index, int channel);
    return window.known[frame[1:0]] && window.tag[frame[1:0]] == frame && window.marks[frame[1:0]][channel]
           && index < int'(window.length[frame[1:0]]);
  endfunction

  // The table and marks as registered in a cycle
  function automatic window_t window_at(int i, longint at);
    foreach (window_until[i][k]) begin
      if (window_until[i][k] >= at) begin
        return window_before[i][k];
      end
    end
    return window_now(i);
  endfunction

  // Whether request number r of a set reads the store with the table of this cycle, which a
  // request in the next cycle sees.
  function automatic bit reads_now(int i, read_set_t set, int r);
    return reads_in(window_now(i), set_frame(set, r), set_index(set, r), set_channel(set, r));
  endfunction

  function automatic bit reads_at(int i, read_set_t set, int r, longint at);
    return reads_in(window_at(i, at), set_frame(set, r), set_index(set, r), set_channel(set, r));
  endfunction

  // Whether request number r of a set may have gone silent in a cycle after a given one, under
  // the table of the cycle before it.
  function automatic bit may_skip(int i, read_set_t set, int r, longint after);
    if (!reads_at(i, set, r, cycle - 1)) begin
      return 1;
    end
    foreach (window_until[i][k]) begin
      if (window_until[i][k] >= after
          && !reads_in(window_before[i][k], set_frame(set, r), set_index(set, r), set_channel(set, r))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Requests of a set from number r on, whether all of them may go without the port.
  function automatic bit all_may_skip(int i, read_set_t set, int r, longint after);
    int total;
    total = (set.new_read ? 16 : 0) + (set.old_read ? 16 : 0);
    for (int k = r; k < total; k++) begin
      if (!may_skip(i, set, k, after)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // First cycle after which the head set's next request can come.
  function automatic longint head_after(int i);
    return pending[i][0].tick_cycle > last_request[i] ? pending[i][0].tick_cycle : last_request[i];
  endfunction

  function automatic void clear_counts(int i);
    slips[i] = 0;
    starts[i] = 0;
    ignored[i] = 0;
    held_fades[i] = 0;
    from_silence[i] = 0;
    silent_fades[i] = 0;
    read_fades[i] = 0;
    sets_checked[i] = 0;
    old_sets_checked[i] = 0;
    event_on_tick[i] = 0;
  endfunction

  function automatic bit in_window(int i, logic [7:0] tag);
    return length_known[i][tag[1:0]] && length_tag[i][tag[1:0]] == tag;
  endfunction

  // Empty the table; the next channel-16i word has no previous word.
  function automatic void forget_lengths(int i);
    for (int e = 0; e < 4; e++) begin
      length_known[i][e] = 0;
    end
    first_channel_seen[i] = 0;
    first_channel_whole[i] = 0;
    forget_notes(i);
  endfunction

  function automatic void forget_notes(int i);
    noted_before[i] = '0;
    noted_at[i] = '0;
    noted_after[i] = '0;
    noted_next[i] = '0;
  endfunction

  // Note a word of another channel against channel 16i's last word.
  function automatic void take_other_channel(int i, int channel, logic [7:0] tag, int word_index);
    logic [15:0] channel_bit;
    logic [10:0] here;
    if (!first_channel_seen[i]) begin
      return;
    end
    channel_bit = 16'd1 << channel;
    here = 11'(first_channel_index[i]);
    if (tag == first_channel_tag[i] && 11'(word_index) == here - 11'd1) begin
      noted_before[i] |= channel_bit;
    end
    if (tag == first_channel_tag[i] && 11'(word_index) == here) begin
      noted_at[i] |= channel_bit;
    end
    if (tag == first_channel_tag[i] && 11'(word_index) == here + 11'd1) begin
      noted_after[i] |= channel_bit;
    end
    if (tag == first_channel_tag[i] + 8'd1 && word_index == 0) begin
      noted_next[i] |= channel_bit;
    end
  endfunction

  // Take one channel-16i word: a tag exactly one on records the frame before, if that frame
  // began with such a step too. A word marked short records one word less, and nothing for a
  // frame of one word.
  function automatic void take_first_channel(int i, logic [7:0] tag, int word_index, bit short);
    bit step_one;
    bit word_on;
    int length;
    step_one = first_channel_seen[i] && tag == first_channel_tag[i] + 8'd1;
    length = first_channel_index[i] + (short ? 0 : 1);
    if (step_one && first_channel_whole[i] && length > 0) begin
      length_known[i][first_channel_tag[i][1:0]] = 1;
      length_tag[i][first_channel_tag[i][1:0]] = first_channel_tag[i];
      length_count[i][first_channel_tag[i][1:0]] = length;
      marks[i][first_channel_tag[i][1:0]] = (short ? noted_before[i] | noted_at[i] : noted_at[i]) | 16'd1;
      if (trace) begin
        $display("%0.3f ns: input %0d frame %0d of %0d samples enters the window, channels %h marked", $realtime, i,
                 first_channel_tag[i], length, marks[i][first_channel_tag[i][1:0]]);
      end
    end

    // the notes follow channel 16i one word or one tag on, and start again after any other word
    word_on = first_channel_seen[i] && tag == first_channel_tag[i]
              && 11'(word_index) == 11'(first_channel_index[i]) + 11'd1;
    if (word_on) begin
      noted_before[i] = noted_at[i];
      noted_at[i] = noted_after[i];
    end else if (step_one && word_index == 0) begin
      noted_before[i] = '0;
      noted_at[i] = noted_next[i];
    end else begin
      noted_before[i] = '0;
      noted_at[i] = '0;
    end
    noted_after[i] = '0;
    noted_next[i] = '0;
    if (!first_channel_seen[i] || tag != first_channel_tag[i]) begin
      first_channel_whole[i] = step_one;
    end
    first_channel_seen[i] = 1;
    first_channel_tag[i] = tag;
    first_channel_index[i] = word_index;
  endfunction

  // Age the table and the previous word against the tag being received; a record at the same
  // edge comes after this and so wins.
  function automatic void age_lengths(int i);
    logic [7:0] received;
    received = frame_tag[8*i +: 8];
    if (first_channel_seen[i] && 8'(received - first_channel_tag[i]) >= 8'd128) begin
      first_channel_seen[i] = 0;
      first_channel_whole[i] = 0;
      forget_notes(i);
    end
    for (int e = 0; e < 4; e++) begin
      if (length_known[i][e] && 8'(received - length_tag[i][e]) >= 8'd128) begin
        length_known[i][e] = 0;
        if (trace) begin
          $display("%0.3f ns: input %0d frame %0d ages out of the window", $realtime, i, length_tag[i][e]);
        end
      end
    end
  endfunction

  function automatic bit length_of(int i, logic [7:0] tag, output int length);
    length = length_count[i][tag[1:0]];
    return length_known[i][tag[1:0]] && length_tag[i][tag[1:0]] == tag;
  endfunction

  function automatic bit is_tick(longint at);
    longint phase;
    if (!enabled || !aligned || at <= align_cycle) begin
      return 0;
    end
    phase = (at - align_cycle) % TICK_PAIR;
    return phase == TICK_FIRST || phase == 0;
  endfunction

  // Cycles to the next tick after a cycle, or -1 before alignment.
  function automatic longint next_tick(longint after);
    if (!enabled || !aligned) begin
      return -1;
    end
    for (longint at = after + 1; at <= after + TICK_PAIR; at++) begin
      if (is_tick(at)) begin
        return at;
      end
    end
    return -1;
  endfunction

  function automatic int queued_sets(bit with_optional);
    int count;
    count = 0;
    for (int i = 0; i < 2; i++) begin
      foreach (pending[i][s]) begin
        if (with_optional || (!pending[i][s].optional && (pending[i][s].new_read || pending[i][s].old_read)
                              && !all_may_skip(i, pending[i][s], s == 0 ? requested[i] : 0,
                                               s == 0 ? head_after(i) : pending[i][s].tick_cycle))) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void complain(int i, string message);
    if (armed[i]) begin
      error($sformatf("input %0d: %0s", i, message));
      armed[i] = 0;
      $display("%0.3f ns: playback checks of input %0d stopped", $realtime, i);
    end
  endfunction

  // Check input i from its next playback start, with the window written since now.
  function automatic void arm(int i);
    armed[i] = 1;
    unknown[i] = 0;
    forget(i);
    requested[i] = 0;
    state[i] = WAITING;
    fading[i] = 0;
    clear_counts(i);
    $display("%0.3f ns: playback checks on input %0d, waiting for a written frame", $realtime, i);
  endfunction

  function automatic void restart_window(int i);
    have[i] = 0;
  endfunction

  // A CONTROL write performed at an edge between two cycles; a tick between them makes the
  // fade count unknown, so the bench keeps its mode writes clear of ticks.
  function automatic void control_written(logic [31:0] word, longint from_cycle, longint to_cycle);
    bit was_enabled;
    bit direct;
    was_enabled = enabled;
    enabled = word[0];
    fade_sets = 32 << word[5:4];
    if (!enabled) begin
      aligned = 0;
    end
    for (int i = 0; i < 2; i++) begin
      direct = word[1 + i];
      if (!was_enabled) begin
        requested_direct[i] = direct;
        if (effective_direct[i] != direct) begin
          effective_direct[i] = direct;
          switch_to(i);
        end
        switch_ticks[i] = 0;
      end else if (direct != requested_direct[i]) begin
        requested_direct[i] = direct;
        if (direct == effective_direct[i]) begin
          switch_ticks[i] = 0;
        end else begin
          switch_ticks[i] = fade_sets;
          for (longint at = from_cycle; at <= to_cycle; at++) begin
            if (is_tick(at)) begin
              unknown[i] = 1;
              complain(i, "a mode write met a tick, so the switch tick is not known");
            end
          end
        end
      end
    end
  endfunction

  // The edge of a mode switch: sets of the input are dropped, except one at the head of the shared
  // queue, which is issued in full. The reference does not keep the order between the inputs, so
  // the input's first set may or may not come.
  function automatic void switch_to(int i);
    read_set_t head;
    bit keep;
    keep = pending[i].size() > 0;
    if (keep) begin
      head = pending[i][0];
      head.optional = requested[i] == 0;
    end
    forget(i);
    if (keep) begin
      if (head.new_read || head.old_read) begin
        read_sets_done--;
      end
      pending[i].push_back(head);
    end
    fading[i] = 0;
    if (effective_direct[i]) begin
      state[i] = IDLE;
    end else begin
      state[i] = WAITING;
      have[i] = 0;
      switch_clear[i] = 1;
    end
    if (trace) begin
      $display("%0.3f ns: input %0d switches to %0s mode", $realtime, i, effective_direct[i] ? "direct" : "stored");
    end
  endfunction

  // One genlocked tick: each playing stored input adds a set, input 0 first.
  function automatic void tick(longint at);
    read_set_t set;
    int sure;
    int maybe;
    int length;
    int full_reads;
    int late;
    ticks++;
    full_reads = 0;
    if (budget_watch) begin
      late = queued_sets(0);
      watched_ticks++;
      if (late > 0) begin
        late_ticks++;
        first_late_tick = first_late_tick < 0 ? at : first_late_tick;
      end
      late_sets_most = late > late_sets_most ? late : late_sets_most;
    end
    for (int i = 0; i < 2; i++) begin
      if (state[i] == PLAYING && !effective_direct[i]) begin
        set.frame = frame[i];
        set.index = index[i];
        set.new_read = !new_silent[i];
        set.old_read = fading[i] && old_source[i] == OLD_READ;
        set.old_frame = old_frame[i];
        set.old_index = fade_step[i];
        set.tick_cycle = at;
        // A set that reads nothing leaves the queue once the read sets before it have gone, at the
        // crossfader's pace, which the reference does not know; while one may be queued, an overrun
        // is possible but not certain.
        foreach (silent_before[s]) begin
          if (silent_gone[s] < 0 && read_sets_done >= silent_before[s]) begin
            silent_gone[s] = at;
          end
        end
        while (silent_before.size() > 0 && silent_gone[0] >= 0 && at - silent_gone[0] > 16 * 8) begin
          void'(silent_before.pop_front());
          void'(silent_gone.pop_front());
        end
        sure = queued_sets(0);
        maybe = queued_sets(1) + silent_before.size();
        set.optional = maybe >= QUEUE_SETS || unknown[0] || unknown[1];
        if (sure >= QUEUE_SETS) begin
          overruns_sure++;
          if (trace) begin
            $display("%0.3f ns: input %0d set frame %0d index %0d skipped, queue full", $realtime, i, frame[i], index[i]);
          end
        end else begin
          if (set.optional) begin
            overruns_maybe++;
          end
          if (!set.new_read && !set.old_read) begin
            silent_before.push_back(read_sets_added);
            silent_gone.push_back(-1);
          end else begin
            read_sets_added++;
          end
          pending[i].push_back(set);
          drop_empty(i);
          full_reads += set.new_read && set.old_read ? 1 : 0;
        end

        // run on into the next frame once every sample of this one has played
        if (length_of(i, frame[i], length) && index[i] + 1 >= length && in_window(i, frame[i] + 8'd1)) begin
          if (trace) begin
            $display("%0.3f ns: input %0d plays on from frame %0d of %0d samples", $realtime, i, frame[i], length);
          end
          frame[i] = frame[i] + 8'd1;
          index[i] = 0;
        end else begin
          index[i] = (index[i] + 1) % 2048;
        end

        if (fading[i]) begin
          fade_step[i]++;
          if (fade_step[i] >= fade_sets) begin
            fading[i] = 0;
            if (new_silent[i]) begin
              state[i] = WAITING;
              if (trace) begin
                $display("%0.3f ns: input %0d faded to silence and waits", $realtime, i);
              end
            end
          end
        end
      end
    end
    if (full_reads == 2) begin
      both_crossfading++;
    end
    for (int i = 0; i < 2; i++) begin
      if (switch_ticks[i] > 0) begin
        switch_ticks[i]--;
        if (switch_ticks[i] == 0) begin
          effective_direct[i] = requested_direct[i];
          switch_to(i);
        end
      end
    end
  endfunction

  function automatic string describe(int i);
    string text;
    text = "";
    foreach (pending[i][s]) begin
      text = {text, $sformatf(" %0d/%0d%0s%0s%0s", pending[i][s].frame, pending[i][s].index,
                              pending[i][s].new_read ? "n" : "", pending[i][s].old_read ? "o" : "",
                              pending[i][s].optional ? "?" : "")};
    end
    return text;
  endfunction

  // Drop the sets of an input, as gone from the queue.
  function automatic void forget(int i);
    foreach (pending[i][s]) begin
      if (pending[i][s].new_read || pending[i][s].old_read) begin
        read_sets_done++;
      end
    end
    pending[i].delete();
    gone_valid[i] = 0;
  endfunction

  function automatic bit plays_stored(int i);
    return !effective_direct[i] && state[i] != IDLE;
  endfunction

  function automatic bit plays_written(int i);
    return !effective_direct[i] && state[i] == PLAYING && !new_silent[i];
  endfunction

  // Requests still due on the port from the head set of an input, for channels written now.
  function automatic int head_left(int i);
    int total;
    int left;
    if (pending[i].size() == 0) begin
      return 0;
    end
    total = (pending[i][0].new_read ? 16 : 0) + (pending[i][0].old_read ? 16 : 0);
    left = 0;
    for (int r = requested[i]; r < total; r++) begin
      left += reads_now(i, pending[i][0], r) ? 1 : 0;
    end
    return left;
  endfunction

  // A set that reads nothing leaves the queue once it is at the head.
  function automatic void drop_empty(int i);
    while (pending[i].size() > 0 && requested[i] == 0 && !pending[i][0].new_read && !pending[i][0].old_read) begin
      void'(pending[i].pop_front());
    end
  endfunction

  // An event at the edge that ends the cycle after its port cycle.
  function automatic void take_event(int i, logic [1:0] kind, logic [7:0] named);
    bit named_in;
    bit base_in;
    bit advance;
    bit known;
    int length;
    logic [7:0] base;
    logic [7:0] previous;
    named_in = in_window(i, named);
    advance = kind == ADVANCE || kind == 2'd3;
    if (effective_direct[i] || requested_direct[i] != effective_direct[i] || unknown[i]) begin
      return;
    end
    if (switch_just_made[i]) begin
      return;
    end
    previous = named_last[i];
    named_last[i] = named;
    case (state[i])
      WAITING: begin
        if (named_in) begin
          state[i] = PLAYING;
          frame[i] = named;
          index[i] = 0;
          fading[i] = 1;
          fade_step[i] = 0;
          new_silent[i] = 0;
          old_source[i] = OLD_SILENT;
          starts[i]++;
          if (trace || armed[i]) begin
            $display("%0.3f ns: input %0d starts playback at frame %0d", $realtime, i, named);
          end
        end else begin
          ignored[i]++;
          if (trace || armed[i]) begin
            $display("%0.3f ns: input %0d ignores the event for frame %0d, outside the window", $realtime, i,
                     named);
          end
        end
      end
      PLAYING: begin
        // the frame played before a tick at this edge decides whether an advance plays on
        known = length_of(i, frame_before[i], length);
        if (!fading[i] && advance && named == previous + 8'd1 && named_in) begin
          if (frame_before[i] != named && !(frame_before[i] == previous && known)) begin
            if (trace || armed[i]) begin
              $display("%0.3f ns: input %0d jumps from frame %0d index %0d to frame %0d", $realtime, i, frame[i],
                       index[i], named);
            end
            frame[i] = named;
            index[i] = 0;
          end else if (trace) begin
            $display("%0.3f ns: input %0d plays on in frame %0d index %0d at the advance to frame %0d", $realtime, i,
                     frame[i], index[i], named);
          end
        end else begin
          base = previous + 8'd1;
          base_in = in_window(i, base);
          if (fading[i] && new_silent[i]) begin
            old_source[i] = OLD_SILENT;
          end else begin
            old_source[i] = base_in ? OLD_READ : OLD_HELD;
          end
          old_frame[i] = base;
          frame[i] = named;
          index[i] = 0;
          fading[i] = 1;
          fade_step[i] = 0;
          new_silent[i] = !named_in;
          slips[i]++;
          if (old_source[i] == OLD_HELD) begin
            held_fades[i]++;
          end else if (old_source[i] == OLD_READ) begin
            read_fades[i]++;
          end else begin
            from_silence[i]++;
          end
          if (new_silent[i]) begin
            silent_fades[i]++;
          end
          if (trace || armed[i]) begin
            $display("%0.3f ns: input %0d crossfades from %0s to %0s", $realtime, i,
                     old_source[i] == OLD_READ ? $sformatf("frame %0d", base) :
                     old_source[i] == OLD_HELD ? "the held samples" : "silence",
                     new_silent[i] ? "silence" : $sformatf("frame %0d", named));
          end
        end
      end
      default: ;
    endcase
  endfunction

  // The last request of the head set of an input has come or gone silent.
  function automatic void finish_set(int i);
    requested[i] = 0;
    if (armed[i]) begin
      sets_checked[i]++;
      if (pending[i][0].old_read) begin
        old_sets_checked[i]++;
      end
    end
    void'(pending[i].pop_front());
    read_sets_done++;
    drop_empty(i);
  endfunction

  // Why a request in this cycle must go silent.
  function automatic string why_silent(int i, logic [7:0] frame, int index, int channel);
    window_t window;
    window = window_at(i, cycle - 1);
    if (!window.known[frame[1:0]] || window.tag[frame[1:0]] != frame) begin
      return "whose frame is not in the window";
    end
    if (!window.marks[frame[1:0]][channel]) begin
      return "whose channel did not write the frame whole";
    end
    return $sformatf("past the frame's recorded length of %0d", window.length[frame[1:0]]);
  endfunction

  // Compare a request with the next one due from the sets of its input. A due request that the
  // table may have made silent at its turn can have gone without the port.
  function automatic void take_request(logic [23:0] address);
    int i;
    logic [7:0] want_frame;
    int want_index;
    int want_channel;
    int total;
    read_set_t head;
    bit matched;
    bit new_part;
    i = address[23];
    if (take_gone(i, address)) begin
      return;
    end
    matched = 0;
    while (!matched) begin
      if (pending[i].size() == 0) begin
        complain(i, $sformatf("request %h with no read set due", address));
        return;
      end
      head = pending[i][0];
      total = (head.new_read ? 16 : 0) + (head.old_read ? 16 : 0);
      new_part = head.new_read && requested[i] < 16;
      want_frame = new_part ? head.frame : head.old_frame;
      want_index = new_part ? head.index : head.old_index;
      want_channel = set_channel(head, requested[i]);
      if (address[22:15] == want_frame && address[14:4] == 11'(want_index) && address[3:0] == 4'(want_channel)) begin
        matched = 1;
      end else if (may_skip(i, head, requested[i], head_after(i))) begin
        silent_skipped++;
        requested[i]++;
        if (requested[i] == total) begin
          finish_set(i);
        end
      end else if (requested[i] == 0 && head.optional) begin
        void'(pending[i].pop_front());
        optional_skipped++;
        read_sets_done++;
        drop_empty(i);
      end else begin
        complain(i, $sformatf("request frame %0d index %0d channel %0d where frame %0d index %0d channel %0d of the %0s stream was due (set of the tick in cycle %0d)",
                              address[22:15], address[14:4], address[3:0], want_frame, want_index, want_channel,
                              new_part ? "new" : "old", head.tick_cycle));
        forget(i);
        requested[i] = 0;
        return;
      end
    end
    if (!reads_at(i, head, requested[i], cycle - 1) && !request_waited) begin
      complain(i, $sformatf("request of frame %0d index %0d channel %0d sent on the port, %0s", want_frame, want_index,
                            want_channel, why_silent(i, want_frame, want_index, want_channel)));
    end
    requests_checked++;
    last_request[i] = cycle;
    if (new_part) begin
      new_requests[i]++;
    end
    requested[i]++;
    if (requested[i] == total) begin
      finish_set(i);
    end else if (all_may_skip(i, head, requested[i], cycle)) begin
      gone_valid[i] = 1;
      gone_set[i] = head;
      gone_requested[i] = requested[i];
      gone_after[i] = cycle;
      finish_set(i);
    end
  endfunction

  // A request of a set taken as done, if its channels before it may have gone silent.
  function automatic bit take_gone(int i, logic [23:0] address);
    int total;
    int channel;
    bit new_part;
    if (!gone_valid[i]) begin
      return 0;
    end
    total = (gone_set[i].new_read ? 16 : 0) + (gone_set[i].old_read ? 16 : 0);
    for (int k = gone_requested[i]; k < total; k++) begin
      channel = set_channel(gone_set[i], k);
      new_part = gone_set[i].new_read && k < 16;
      if (address[22:15] == (new_part ? gone_set[i].frame : gone_set[i].old_frame)
          && address[14:4] == 11'(new_part ? gone_set[i].index : gone_set[i].old_index)
          && address[3:0] == 4'(channel)) begin
        if (!reads_at(i, gone_set[i], k, cycle - 1) && !request_waited) begin
          complain(i, $sformatf("request of frame %0d index %0d channel %0d sent on the port, %0s", address[22:15],
                                address[14:4], channel, why_silent(i, address[22:15], address[14:4], channel)));
        end
        requests_checked++;
        last_request[i] = cycle;
        new_requests[i] += new_part ? 1 : 0;
        gone_requested[i] = k + 1;
        gone_after[i] = cycle;
        return 1;
      end
      if (!may_skip(i, gone_set[i], k, gone_after[i])) begin
        break;
      end
    end
    gone_valid[i] = 0;
    return 0;
  endfunction

  always @(posedge clk) begin
    int i;
    logic [7:0] tag;
    logic [7:0] ahead;
    longint now;
    now = cycle;
    switch_just_made[0] = 0;
    switch_just_made[1] = 0;
    if (!rst_n) begin
      enabled = 0;
      aligned = 0;
      fade_sets = 64;
      held_event = 0;
      word_taken = 0;
      request_waited = 0;
      for (int j = 0; j < 2; j++) begin
        have[j] = 0;
        taken[j] = 0;
        switch_clear[j] = 0;
        switch_due[j] = 0;
        forget_lengths(j);
        named_last[j] = 0;
        forget(j);
        requested[j] = 0;
        last_request[j] = 0;
        gone_valid[j] = 0;
        window_before[j].delete();
        window_until[j].delete();
        requested_direct[j] = 0;
        effective_direct[j] = 0;
        switch_ticks[j] = 0;
        unknown[j] = 0;
        fading[j] = 0;
        state[j] = WAITING;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        frame_before[j] = frame[j];
      end

      // a set left unrequested for too long means the read side has stopped
      for (int j = 0; j < 2; j++) begin
        if (pending[j].size() > 0 && !pending[j][0].optional && now - pending[j][0].tick_cycle > stall_limit
            && !all_may_skip(j, pending[j][0], requested[j], head_after(j))) begin
          complain(j, $sformatf("read set of the tick in cycle %0d not requested after %0d cycles",
                                pending[j][0].tick_cycle, stall_limit));
        end
      end

      // tick of this cycle, from the state before any event
      if (is_tick(now)) begin
        for (int j = 0; j < 2; j++) begin
          switch_just_made[j] = switch_ticks[j] == 1;
        end
        tick(now);
        if (held_event) begin
          event_on_tick[held_input]++;
        end
      end

      // event of the cycle before
      if (held_event) begin
        take_event(held_input, held_kind, held_frame);
        held_event = 0;
      end

      // the first five-frame pulse after enable aligns the tick grid
      if (slip_sequence && enabled && !aligned) begin
        aligned = 1;
        align_cycle = now + 1;
        if (trace) begin
          $display("%0.3f ns: tick grid aligned at cycle %0d", $realtime, align_cycle);
        end
      end

      // event of this cycle, with the writes transferred before it
      if (slip_valid) begin
        held_event = 1;
        held_input = slip_input;
        held_kind = slip_kind;
        held_frame = slip_frame;
      end

      // requests against the sets due, before the table moves
      if (fs_rq_valid && fs_rq_ready) begin
        take_request(fs_rq_addr);
      end
      request_waited = fs_rq_valid && !fs_rq_ready;

      // The table moves at the end of the cycle: the word taken now records or is noted, and a
      // loss, a disabled input, or the first cycle of stored mode empties it instead.
      for (int j = 0; j < 2; j++) begin
        window_t kept;
        kept = window_now(j);
        if (input_lost[j] || switch_due[j]) begin
          if (trace && (length_known[j][0] || length_known[j][1] || length_known[j][2] || length_known[j][3])) begin
            $display("%0.3f ns: input %0d length table emptied", $realtime, j);
          end
          forget_lengths(j);
        end else begin
          age_lengths(j);
          if (taken[j]) begin
            take_first_channel(j, taken_tag[j], taken_index[j], taken_short[j]);
          end else if (word_taken && word_input == 1'(j)) begin
            take_other_channel(j, int'(word_channel), word_tag, word_index);
          end
        end
        if (window_now(j) != kept) begin
          window_before[j].push_back(kept);
          window_until[j].push_back(now);
          if (window_until[j].size() > 8) begin
            void'(window_before[j].pop_front());
            void'(window_until[j].pop_front());
          end
        end
        switch_due[j] = switch_clear[j];
        switch_clear[j] = 0;
        taken[j] = 0;
      end
      word_taken = 0;

      // write transfers move the window
      if (fs_wr_valid && fs_wr_ready) begin
        i = fs_wr_data[63];
        tag = fs_wr_data[62:55];
        word_taken = 1;
        word_input = i;
        word_channel = fs_wr_data[43:40];
        word_tag = tag;
        word_index = fs_wr_data[54:44];

        // A channel-16i word is taken in the next cycle. Whether it ends the frame before one word
        // short depends on the samples that the restart cut, so the mark is the model's.
        if (fs_wr_data[43:40] == 4'd0) begin
          taken[i] = 1;
          taken_tag[i] = tag;
          taken_index[i] = fs_wr_data[54:44];
          taken_short[i] = model.store_short[model.store_head];
        end

        if (!have[i]) begin
          have[i] = 1;
          first[i] = tag;
          newest[i] = tag;
        end else begin
          ahead = tag - newest[i];
          if (ahead != 0 && !ahead[7]) begin
            newest[i] = tag;
          end
        end
      end
    end
  end

endmodule
