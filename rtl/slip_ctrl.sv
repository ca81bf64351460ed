// Frame-store writes and playback
module slip_ctrl
  import afs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  fade_select,
  input  logic [1:0]  mode_request,
  input  logic [1:0]  mode_effective,
  input  logic [1:0]  mode_switch,
  input  logic        gen_tick,
  input  logic [1:0]  input_lost,
  input  logic [1:0]  restart,
  input  logic [15:0] frame_tag,

  input  logic        out_valid,
  input  logic [4:0]  out_channel,
  input  logic [23:0] out_sample,
  input  logic [7:0]  out_tag,
  output logic [2:0]  store_occupancy_next,

  output logic [63:0] fs_wr_data,
  output logic        fs_wr_valid,
  input  logic        fs_wr_ready,

  output logic [23:0] fs_rq_addr,
  output logic [3:0]  fs_rq_tag,
  output logic        fs_rq_valid,
  input  logic        fs_rq_ready,

  input  logic [63:0] fs_rd_data,
  input  logic [3:0]  fs_rd_tag,
  input  logic        fs_rd_valid,

  input  logic        event_valid,
  input  logic        event_input,
  input  logic [1:0]  event_kind,
  input  logic [7:0]  event_frame,

  output logic        play_valid,
  input  logic        play_ready,
  output logic [4:0]  play_channel,
  output logic [23:0] play_new,
  output logic [23:0] play_old,
  output logic [1:0]  play_kind,
  output logic [7:0]  play_step,

  output logic        slip_event,
  output logic        discarded_event,
  output logic        overrun_event
);

  localparam logic [1:0] KIND_PLAIN = 2'd0;
  localparam logic [1:0] KIND_CROSS = 2'd1;
  localparam logic [1:0] KIND_FADE_IN = 2'd2;
  localparam logic [1:0] KIND_HELD = 2'd3;

  localparam logic [1:0] OLD_READ = 2'd0;
  localparam logic [1:0] OLD_HELD = 2'd1;
  localparam logic [1:0] OLD_SILENT = 2'd2;

  localparam int WRITE_DEPTH = 4;
  localparam int TABLE_SIZE = 16;
  localparam int SET_DEPTH = 16;
  localparam int DRAIN_BITS = 12;

  logic [8:0] fade_length;

  function automatic logic aged(input logic [7:0] received, input logic [7:0] tag);
    logic [7:0] age;
    age = received - tag;
    return age[7];
  endfunction

  assign fade_length = 9'd32 << fade_select;

  // count each channel's samples within its frame
  logic [7:0]  last_tag [CHANNELS];
  logic [10:0] next_index [CHANNELS];
  logic [10:0] write_index;
  logic        same_frame;
  logic        ahead;
  logic        write_drop;
  logic        write_short;
  logic [5:0]  restart_wait [2];
  logic [CHANNELS-1:0] fresh;
  logic [3:0]  behind_channel [2];
  logic [1:0]  behind_tag [2];
  logic [1:0]  behind_next [2];

  assign same_frame = (out_tag == last_tag[out_channel]);
  assign write_index = same_frame ? next_index[out_channel] : 11'd0;

  // Mark every channel of an input once the samples issued up to its restart have come out of
  // the engine, TAP_CYCLES + 7 cycles after the restart edge. Each channel's next word is its
  // first sample after the restart.
  for (genvar i = 0; i < 2; i++) begin : g_restart_wait
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_wait[i] <= 6'd0;
      end else if (restart[i]) begin
        restart_wait[i] <= 6'(TAP_CYCLES + 7);
      end else if (restart_wait[i] != 6'd0) begin
        restart_wait[i] <= restart_wait[i] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      if (out_valid) begin
        fresh[out_channel] <= 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (restart_wait[i] == 6'd1) begin
          fresh[16*i +: 16] <= '1;
        end
      end
    end
  end

  // Track the channel after each input's last stored sample. Within an input the round robin
  // goes in channel order, so that channel holds the input's least count.
  for (genvar i = 0; i < 2; i++) begin : g_behind
    logic [3:0] channel_now;

    assign channel_now = (out_valid && out_channel[4] == 1'(i)) ? out_channel[3:0] + 4'd1
                                                                 : behind_channel[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        behind_channel[i] <= 4'd0;
      end else begin
        behind_channel[i] <= channel_now;
      end
    end

    // Copy that channel's tag and next index at the edge that marks the input. The next round
    // can begin with any channel, so a live comparison would see words written after the
    // restart. The channel is never the one written at this edge. Keep only the low two bits
    // of each, to save two 19-bit multiplexers. The channels of an input stand at most two words
    // apart, so the comparison modulo 4 gives the same outcome as the full one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        behind_tag[i] <= 2'd0;
        behind_next[i] <= 2'd0;
      end else if (restart_wait[i] == 6'd1) begin
        behind_tag[i] <= last_tag[{1'(i), channel_now}][1:0];
        behind_next[i] <= next_index[{1'(i), channel_now}][1:0];
      end
    end
  end

  // Compare a channel's first sample after a restart with the copy. A restart inside a round
  // leaves the channels that issued before it one word ahead, because their sample still
  // completes. Drop that first sample if it continues the frame, and mark channel 16i's if it
  // starts the next one, so that the table records the shorter count.
  assign ahead = fresh[out_channel]
               & (((last_tag[out_channel][1:0] == behind_tag[out_channel[4]])
                   & (next_index[out_channel][1:0] == behind_next[out_channel[4]] + 2'd1))
                  | ((last_tag[out_channel][1:0] == behind_tag[out_channel[4]] + 2'd1)
                     & (next_index[out_channel] == 11'd1)));
  assign write_drop = ahead & same_frame;
  assign write_short = ahead & ~same_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        last_tag[ch] <= 8'd0;
        next_index[ch] <= 11'd0;
      end
    end else if (out_valid && !write_drop) begin
      last_tag[out_channel] <= out_tag;
      next_index[out_channel] <= write_index + 11'd1;
    end
  end

  // buffer the writes, head in entry 0
  logic [48:0] write_entry [WRITE_DEPTH];
  logic [2:0]  write_count;
  logic        write_push;
  logic        write_pop;
  logic [2:0]  write_slot;
  logic [48:0] write_word;

  assign write_push = out_valid & ~write_drop;
  assign write_pop = fs_wr_valid & fs_wr_ready;
  assign write_slot = write_count - {2'd0, write_pop};
  assign write_word = {write_short, out_channel[4], out_tag, write_index, out_channel[3:0], out_sample};
  assign store_occupancy_next = write_count + {2'd0, write_push} - {2'd0, write_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        write_entry[e] <= 49'd0;
      end
      write_count <= 3'd0;
    end else begin
      for (int e = 0; e < WRITE_DEPTH; e++) begin
        if (write_push && write_slot == 3'(e)) begin
          write_entry[e] <= write_word;
        end else if (write_pop && e < WRITE_DEPTH - 1) begin
          write_entry[e] <= write_entry[e + 1];
        end
      end
      write_count <= store_occupancy_next;
    end
  end

  assign fs_wr_valid = (write_count != 3'd0);

  assign fs_wr_data = {write_entry[0][47:24], 16'd0, write_entry[0][23:0]};

  // Record each write a cycle after its transfer, so that an event, which
  // acts a cycle after the port, sees the writes transferred before it.
  logic        written_valid;
  logic        written_input;
  logic        written_first;
  logic        written_short;
  logic [3:0]  written_channel;
  logic [7:0]  written_tag;
  logic [10:0] written_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_input <= 1'b0;
      written_first <= 1'b0;
      written_short <= 1'b0;
      written_channel <= 4'd0;
      written_tag <= 8'd0;
      written_index <= 11'd0;
    end else begin
      written_valid <= write_pop;
      written_input <= write_entry[0][47];
      written_first <= (write_entry[0][27:24] == 4'd0);
      written_short <= write_entry[0][48];
      written_channel <= write_entry[0][27:24];
      written_tag <= write_entry[0][46:39];
      written_index <= write_entry[0][38:28];
    end
  end

  // Mark, for each frame that enters the length table, the channels that wrote it whole: every
  // word up to the frame's recorded length. Only a marked channel of a frame in the window reads
  // the frame, and only below its recorded length; every other request is silent.
  logic [15:0] channel_whole [2][4];
  logic [3:0]  table_valid [2];
  logic [5:0]  table_tag [2][4];
  logic [11:0] table_length [2][4];

  // follow the slip events and ticks of each input
  logic [1:0]  playing;
  logic [7:0]  frame [2];
  logic [7:0]  named [2];
  logic [7:0]  old_frame [2];
  logic [10:0] index [2];
  logic [1:0]  fade_active;
  logic [7:0]  fade_step [2];
  logic [1:0]  new_silent;
  logic [1:0]  old_mode [2];
  logic [1:0]  tick_here;
  logic [1:0]  slipped;
  logic [1:0]  in_window;

  // set descriptor: {input, frame, old frame, index, new read, old read, kind, step}
  localparam int SET_W = 40;

  logic [SET_W-1:0] tick_set [2];

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic        first_word;
    logic        first_seen;
    logic        first_whole;
    logic [7:0]  first_tag;
    logic [10:0] first_index;
    logic        step_one;
    logic        table_clear;
    logic [7:0]  received_tag;
    logic        first_aged;
    logic [3:0]  entry_aged;
    logic        length_record;
    logic [1:0]  record_entry;
    logic [11:0] record_length;
    logic [3:0]  length_valid;
    logic [5:0]  length_tag [4];
    logic [11:0] length_value [4];
    logic        frame_known;
    logic [11:0] frame_length;
    logic [11:0] index_next;
    logic        frame_ends;
    logic        fade_ends;
    logic        fading_after;
    logic        playing_after;
    logic        usable;
    logic        advance;
    logic        starts;
    logic        follows;
    logic        plays_on;
    logic        jumps;
    logic [7:0]  frame_next;
    logic [7:0]  named_next;
    logic        frame_next_in_window;
    logic        named_next_in_window;
    logic [1:0]  kind;
    logic [8:0]  step_next;

    // Record the length of a frame of the input's first channel when the
    // first word of the next tag, exactly one later, has been transferred.
    // The frame itself must have begun with such a step, so that a frame
    // whose start was not written never enters the window.
    assign first_word = written_valid & (written_input == 1'(i)) & written_first;
    assign step_one = (written_tag == first_tag + 8'd1);
    assign table_clear = (mode_switch[i] & ~mode_effective[i]) | input_lost[i];
    assign length_record = first_word & first_whole & step_one & ~first_aged
                         & ~(written_short & (first_index == 11'd0));
    assign record_entry = first_tag[1:0];
    assign record_length = written_short ? {1'b0, first_index} : {1'b0, first_index} + 12'd1;

    // Age the previous word and the table against the tag being received. A tag 128 or more
    // frames behind leaves for good, before the 8-bit tag can come round to it.
    assign received_tag = frame_tag[8*i +: 8];
    assign first_aged = aged(received_tag, first_tag);

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign entry_aged[e] = aged(received_tag, {length_tag[e], 2'(e)});
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_seen <= 1'b0;
        first_whole <= 1'b0;
        first_tag <= 8'd0;
        first_index <= 11'd0;
      end else if (table_clear) begin
        first_seen <= 1'b0;
        first_whole <= 1'b0;
      end else if (first_word) begin
        first_seen <= 1'b1;
        first_tag <= written_tag;
        first_index <= written_index;
        if (first_aged) begin
          first_whole <= 1'b0;
        end else if (written_tag != first_tag) begin
          first_whole <= first_seen & step_one;
        end
      end else if (first_aged) begin
        first_seen <= 1'b0;
        first_whole <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        length_valid <= 4'd0;
        for (int e = 0; e < 4; e++) begin
          length_tag[e] <= 6'd0;
          length_value[e] <= 12'd0;
        end
      end else if (table_clear) begin
        length_valid <= 4'd0;
      end else begin
        for (int e = 0; e < 4; e++) begin
          if (length_record && record_entry == 2'(e)) begin
            length_valid[e] <= 1'b1;
            length_tag[e] <= first_tag[7:2];
            length_value[e] <= record_length;
          end else if (entry_aged[e]) begin
            length_valid[e] <= 1'b0;
          end
        end
      end
    end

    // Follow where the input's other channels stand against channel 16i's last word, at
    // (first_tag, first_index), written as position x: a channel's words of a tag are numbered
    // from 0 without a gap, so a channel that wrote word x of that tag wrote every word before
    // it. Besides x, note x-1 (for a record marked short), and x+1 and the next tag's word 0,
    // which a channel ahead of channel 16i after a restart can write before channel 16i does.
    logic        word_other;
    logic        word_same_tag;
    logic        word_next_tag;
    logic        step_same;
    logic        word_step;
    logic [15:0] other_at;
    logic [15:0] at_before;
    logic [15:0] at_word;
    logic [15:0] at_after;
    logic [15:0] at_next;

    assign word_other = written_valid & (written_input == 1'(i)) & ~written_first;
    assign word_same_tag = (written_tag == first_tag);
    assign word_next_tag = (written_tag == first_tag + 8'd1);
    assign other_at = 16'd1 << written_channel;
    assign step_same = first_seen & ~first_aged & word_same_tag & (written_index == first_index + 11'd1);
    assign word_step = first_seen & ~first_aged & word_next_tag & (written_index == 11'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        at_before <= '0;
        at_word <= '0;
        at_after <= '0;
        at_next <= '0;
      end else if (table_clear) begin
        at_before <= '0;
        at_word <= '0;
        at_after <= '0;
        at_next <= '0;
      end else if (first_word) begin
        // channel 16i moves x on: the notes follow it one word or one tag on, else start again
        at_before <= step_same ? at_word : '0;
        at_word <= step_same ? at_after : word_step ? at_next : '0;
        at_after <= '0;
        at_next <= '0;
      end else if (word_other) begin
        if (word_same_tag && written_index == first_index - 11'd1) begin
          at_before <= at_before | other_at;
        end
        if (word_same_tag && written_index == first_index) begin
          at_word <= at_word | other_at;
        end
        if (word_same_tag && written_index == first_index + 11'd1) begin
          at_after <= at_after | other_at;
        end
        if (word_next_tag && written_index == 11'd0) begin
          at_next <= at_next | other_at;
        end
      end
    end

    // A record of length x+1 needs word x, one of length x (marked short) word x-1. Channel 16i
    // wrote the frame whole by definition.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int e = 0; e < 4; e++) begin
          channel_whole[i][e] <= '0;
        end
      end else if (length_record) begin
        channel_whole[i][record_entry] <= (written_short ? (at_before | at_word) : at_word) | 16'd1;
      end
    end

    assign table_valid[i] = length_valid;
    for (genvar e = 0; e < 4; e++) begin : g_table
      assign table_tag[i][e] = length_tag[e];
      assign table_length[i][e] = length_value[e];
    end

    // look up the frames of the event, of the next tick and of a crossfade's old stream
    assign in_window[i] = length_valid[event_frame[1:0]] & (length_tag[event_frame[1:0]] == event_frame[7:2]);
    assign frame_known = length_valid[frame[i][1:0]] & (length_tag[frame[i][1:0]] == frame[i][7:2]);
    assign frame_length = length_value[frame[i][1:0]];
    assign index_next = {1'b0, index[i]} + 12'd1;
    assign frame_next = frame[i] + 8'd1;
    assign frame_next_in_window = length_valid[frame_next[1:0]] & (length_tag[frame_next[1:0]] == frame_next[7:2]);
    assign frame_ends = frame_known & (index_next >= frame_length) & frame_next_in_window;

    // The old stream of a crossfade is the frame after the one that the
    // previous event named.
    assign named_next = named[i] + 8'd1;
    assign named_next_in_window = length_valid[named_next[1:0]] & (length_tag[named_next[1:0]] == named_next[7:2]);

    // An event sees the crossfade state that a tick at its edge leaves, so an
    // event at the last tick of a fade is taken as one after the fade.
    assign fade_ends = tick_here[i] & fade_active[i] & (step_next >= fade_length);
    assign fading_after = fade_active[i] & ~fade_ends;
    assign playing_after = playing[i] & ~(fade_ends & new_silent[i]);

    // take events only for a stored-mode input outside a mode change
    assign usable = event_valid & (event_input == 1'(i)) & ~mode_effective[i]
                  & ~(mode_request[i] ^ mode_effective[i]) & ~mode_switch[i];
    assign advance = (event_kind == 2'd0) | (event_kind == 2'd3);
    assign starts = usable & ~playing_after & in_window[i];
    assign follows = usable & playing_after & ~fading_after & advance & (event_frame == named_next) & in_window[i];
    assign plays_on = follows & ((frame[i] == event_frame) | ((frame[i] == named[i]) & frame_known));
    assign jumps = follows & ~plays_on;
    assign slipped[i] = usable & playing_after & ~follows;

    // capture the set of a tick from the values before any event
    assign tick_here[i] = gen_tick & playing[i] & ~mode_effective[i];
    assign kind = ~fade_active[i] ? KIND_PLAIN
                : (old_mode[i] == OLD_READ) ? KIND_CROSS
                : (old_mode[i] == OLD_HELD) ? KIND_HELD
                : KIND_FADE_IN;
    assign tick_set[i] = {1'(i), frame[i], old_frame[i], index[i], ~new_silent[i],
                          fade_active[i] & (old_mode[i] == OLD_READ), kind, fade_step[i]};
    assign step_next = {1'b0, fade_step[i]} + 9'd1;

    // frame and index: an event that starts, jumps or slips wins over the tick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame[i] <= 8'd0;
        index[i] <= 11'd0;
        named[i] <= 8'd0;
      end else begin
        if (usable) begin
          named[i] <= event_frame;
        end
        if (starts || jumps || slipped[i]) begin
          frame[i] <= event_frame;
          index[i] <= 11'd0;
        end else if (tick_here[i] && frame_ends) begin
          frame[i] <= frame_next;
          index[i] <= 11'd0;
        end else if (tick_here[i]) begin
          index[i] <= index_next[10:0];
        end
      end
    end

    // crossfade state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        playing[i] <= 1'b0;
        old_frame[i] <= 8'd0;
        fade_active[i] <= 1'b0;
        fade_step[i] <= 8'd0;
        new_silent[i] <= 1'b0;
        old_mode[i] <= OLD_SILENT;
      end else if (mode_switch[i]) begin
        playing[i] <= 1'b0;
        fade_active[i] <= 1'b0;
      end else if (starts) begin
        playing[i] <= 1'b1;
        fade_active[i] <= 1'b1;
        fade_step[i] <= 8'd0;
        new_silent[i] <= 1'b0;
        old_mode[i] <= OLD_SILENT;
      end else if (slipped[i]) begin
        fade_active[i] <= 1'b1;
        fade_step[i] <= 8'd0;
        new_silent[i] <= ~in_window[i];
        old_frame[i] <= named_next;
        if (fade_active[i] && new_silent[i]) begin
          old_mode[i] <= OLD_SILENT;
        end else if (named_next_in_window) begin
          old_mode[i] <= OLD_READ;
        end else begin
          old_mode[i] <= OLD_HELD;
        end
      end else if (tick_here[i] && fade_active[i]) begin
        // end a crossfade to silence in waiting
        fade_step[i] <= step_next[7:0];
        if (step_next >= fade_length) begin
          fade_active[i] <= 1'b0;
          playing[i] <= ~new_silent[i];
        end
      end
    end
  end

  // count each slip a cycle after the event acts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_event <= 1'b0;
    end else begin
      slip_event <= |slipped;
    end
  end

  // Queue the read sets of both inputs in one pool. The age of each pair of
  // slots is kept, so that a switch can drop the sets of one input and leave
  // the others in order.
  logic [SET_DEPTH-1:0] slot_valid;
  logic [SET_DEPTH-1:0] slot_discard;
  logic [SET_W-1:0]     slot_set [SET_DEPTH];
  logic [SET_DEPTH-1:0] slot_valid_kept;
  logic [SET_DEPTH-1:0] slot_valid_next;
  logic [SET_DEPTH-1:0] slot_discard_next;
  logic [SET_W-1:0]     slot_set_next [SET_DEPTH];
  logic [SET_DEPTH-1:0] older_next [SET_DEPTH];
  logic [SET_DEPTH-1:0] valid_popped;
  logic [SET_DEPTH-1:0] head_popped;
  logic [SET_DEPTH-1:0] head_select;
  logic [4:0]           set_count;
  logic [1:0]           set_push;
  logic [1:0]           overrun;
  logic                 set_pop;
  logic [3:0]           low_free;
  logic [3:0]           high_free;
  logic [3:0]           push_slot [2];
  logic [SET_DEPTH-1:0] push_at [2];
  logic [SET_DEPTH-1:0] drop;

  // Count the pending sets in a register, from the slots kept at this edge
  // less a pop, to keep the count off the path of the tick.
  logic [4:0] kept_count;

  always_comb begin
    kept_count = 5'd0;
    for (int s = 0; s < SET_DEPTH; s++) begin
      kept_count = kept_count + 5'(slot_valid_kept[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= 5'd0;
    end else begin
      set_count <= kept_count - 5'(set_pop);
    end
  end

  assign set_push[0] = tick_here[0] & (set_count != 5'(SET_DEPTH));
  assign set_push[1] = tick_here[1] & ((set_count + 5'(set_push[0])) < 5'(SET_DEPTH));
  assign overrun = tick_here & ~set_push;

  // place input 0 in the lowest free slot and input 1 in the highest
  always_comb begin
    low_free = 4'd0;
    high_free = 4'd0;
    for (int s = SET_DEPTH - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        low_free = 4'(s);
      end
    end
    for (int s = 0; s < SET_DEPTH; s++) begin
      if (!slot_valid[s]) begin
        high_free = 4'(s);
      end
    end
  end

  assign push_slot[0] = low_free;
  assign push_slot[1] = set_push[0] ? high_free : low_free;

  for (genvar s = 0; s < SET_DEPTH; s++) begin : g_slot
    logic pushed;

    assign push_at[0][s] = set_push[0] & (push_slot[0] == 4'(s));
    assign push_at[1][s] = set_push[1] & (push_slot[1] == 4'(s));
    assign pushed = push_at[0][s] | push_at[1][s];

    // a switch drops the input's sets, but for the head
    assign drop[s] = mode_switch[slot_set[s][SET_W-1]] & ~head_select[s];
    assign slot_valid_kept[s] = pushed | (slot_valid[s] & ~drop[s]);
    assign slot_valid_next[s] = slot_valid_kept[s] & ~(set_pop & head_select[s]);

    assign slot_set_next[s] = ~pushed ? slot_set[s] : push_at[0][s] ? tick_set[0] : tick_set[1];
    assign slot_discard_next[s] = ~pushed & (slot_discard[s] | mode_switch[slot_set[s][SET_W-1]]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_discard[s] <= 1'b0;
        slot_set[s] <= '0;
      end else begin
        slot_valid[s] <= slot_valid_next[s];
        slot_discard[s] <= slot_discard_next[s];
        slot_set[s] <= slot_set_next[s];
      end
    end

    // Order the slots: a new set is younger than every set waiting, and
    // input 0's set is older than input 1's of the same tick.
    for (genvar t = s + 1; t < SET_DEPTH; t++) begin : g_age
      logic first;
      logic first_next;

      always_comb begin
        if (pushed && (push_at[0][t] || push_at[1][t])) begin
          first_next = push_at[0][s];
        end else if (pushed) begin
          first_next = 1'b0;
        end else if (push_at[0][t] || push_at[1][t]) begin
          first_next = 1'b1;
        end else begin
          first_next = first;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else begin
          first <= first_next;
        end
      end

      assign older_next[s][t] = first_next;
      assign older_next[t][s] = ~first_next;
    end

    assign older_next[s][s] = 1'b1;

    // after a pop, the head is the oldest of the other valid slots
    assign head_popped[s] = valid_popped[s] & (&(older_next[s] | ~valid_popped));
  end

  // Register the head and its set from the next-state values, to keep the
  // search and the selection off fs_rq_addr. Both outcomes of a pop are
  // prepared, so that the late fs_rq_ready only selects between them.
  logic                 head_valid;
  logic [SET_W-1:0]     head_set;
  logic                 head_discard;
  logic [SET_DEPTH-1:0] head_kept;
  logic [SET_W-1:0]     head_kept_set;
  logic                 head_kept_discard;
  logic [SET_W-1:0]     head_popped_set;
  logic                 head_popped_discard;

  assign valid_popped = slot_valid_kept & ~head_select;

  // without a pop the head stays, and an empty queue takes input 0's new set first
  assign head_kept = head_valid ? head_select : set_push[0] ? push_at[0] : push_at[1];
  assign head_kept_set = head_valid ? head_set : set_push[0] ? tick_set[0] : tick_set[1];
  assign head_kept_discard = head_valid & (head_discard | mode_switch[head_set[SET_W-1]]);

  always_comb begin
    head_popped_set = '0;
    head_popped_discard = 1'b0;
    for (int s = 0; s < SET_DEPTH; s++) begin
      head_popped_set = head_popped_set | (slot_set_next[s] & {SET_W{head_popped[s]}});
      head_popped_discard = head_popped_discard | (slot_discard_next[s] & head_popped[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_select <= '0;
      head_set <= '0;
      head_discard <= 1'b0;
    end else if (set_pop) begin
      head_valid <= |valid_popped;
      head_select <= head_popped;
      head_set <= head_popped_set;
      head_discard <= head_popped_discard;
    end else begin
      head_valid <= |slot_valid_kept;
      head_select <= head_kept;
      head_set <= head_kept_set;
      head_discard <= head_kept_discard;
    end
  end

  // read the head set
  logic             head_input;
  logic [7:0]       head_frame;
  logic [7:0]       head_old_frame;
  logic [10:0]      head_index;
  logic             head_new_read;
  logic             head_old_read;
  logic [1:0]       head_kind;
  logic [7:0]       head_step;

  assign {head_input, head_frame, head_old_frame, head_index, head_new_read, head_old_read, head_kind,
          head_step} = head_set;

  // count the skipped sets of both inputs
  logic overrun_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_later <= 1'b0;
    end else begin
      overrun_later <= overrun[1];
    end
  end

  // Delay the overrun of input 1 by a cycle, so that a tick that skips the
  // sets of both inputs is counted twice on the single event line.
  assign overrun_event = overrun[0] | overrun_later;

  // hold off requests for the drain time after a reset
  logic [DRAIN_BITS:0] drain_count;
  logic                draining;

  assign draining = ~drain_count[DRAIN_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (draining) begin
      drain_count <= drain_count + (DRAIN_BITS + 1)'(1);
    end
  end

  // issue the requests of the head set: its new part, then its old part
  logic [4:0] request_number;
  logic       request_old;
  logic       request_last;
  logic       request_done;
  logic       request_valid;
  logic       request_silent;
  logic       request_waiting;
  logic [4:0] alloc_pointer;
  logic [4:0] retire_pointer;
  logic       table_room;

  assign table_room = ~((alloc_pointer[4] != retire_pointer[4]) & (alloc_pointer[3:0] == retire_pointer[3:0]));
  assign request_old = request_number[4] | ~head_new_read;
  assign request_last = (request_number[3:0] == 4'd15) & (request_old | ~head_old_read);
  assign request_valid = head_valid & ~head_fresh & (head_new_read | head_old_read) & ~draining & table_room;

  // A request reads the store only if its frame is in the window, its channel wrote the frame
  // whole and its index is below the frame's recorded length. The outcome for each channel of
  // both parts of the head set is registered, so that only the request count and the part select
  // it on the way to fs_rq_valid, and the head set's first request waits a cycle for it.
  logic [15:0] entry_new [2][4];
  logic [15:0] entry_old [2][4];
  logic [15:0] new_readable;
  logic [15:0] old_readable;
  logic        head_fresh;
  logic        request_written;

  for (genvar i = 0; i < 2; i++) begin : g_readable
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic held_new;
      logic held_old;

      assign held_new = table_valid[i][e] & (table_tag[i][e] == head_frame[7:2])
                      & ({1'b0, head_index} < table_length[i][e]);
      assign held_old = table_valid[i][e] & (table_tag[i][e] == head_old_frame[7:2])
                      & ({4'd0, head_step} < table_length[i][e]);
      assign entry_new[i][e] = {16{held_new}} & channel_whole[i][e];
      assign entry_old[i][e] = {16{held_old}} & channel_whole[i][e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_readable <= '0;
      old_readable <= '0;
      head_fresh <= 1'b1;
    end else begin
      new_readable <= entry_new[head_input][head_frame[1:0]];
      old_readable <= entry_old[head_input][head_old_frame[1:0]];
      head_fresh <= set_pop | ~head_valid;
    end
  end

  assign request_written = request_old ? old_readable[request_number[3:0]] : new_readable[request_number[3:0]];
  assign request_silent = ~request_written & ~request_waiting;
  assign fs_rq_valid = request_valid & ~request_silent;
  assign fs_rq_tag = alloc_pointer[3:0];
  assign fs_rq_addr = request_old ? {head_input, head_old_frame, 3'd0, head_step, request_number[3:0]}
                                   : {head_input, head_frame, head_index, request_number[3:0]};

  // A silent request takes its entry without the port, answered at once with a zero sample.
  assign request_done = request_valid & (fs_rq_ready | request_silent);

  // A request that waits on the port stays there, even if its channel's mark is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
    end else begin
      request_waiting <= fs_rq_valid & ~fs_rq_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_number <= 5'd0;
    end else if (request_done && request_last) begin
      request_number <= 5'd0;
    end else if (request_done) begin
      request_number <= request_number + 5'd1;
    end
  end

  // Keep the sets whose entries are in the table. The table holds at most
  // two of them, because a set that is not passing samples on keeps all of
  // its 16 or more entries.
  logic [13:0] flight_entry [2];
  logic [1:0]  flight_count;
  logic        flight_push;
  logic        flight_pop;
  logic        flight_slot;
  logic [13:0] flight_word;
  logic        retire;
  logic        retire_last;
  logic [4:0]  retire_number;
  logic        set_input;
  logic        set_discard;
  logic        set_new_read;
  logic        set_old_read;
  logic [1:0]  set_kind;
  logic [7:0]  set_step;

  assign flight_push = request_done & (request_number == 5'd0);
  assign flight_pop = retire & retire_last;
  assign flight_slot = flight_count[0] & ~flight_pop;
  assign flight_word = {head_input, head_discard | mode_switch[head_input], head_new_read, head_old_read,
                        head_kind, head_step};
  assign {set_input, set_discard, set_new_read, set_old_read, set_kind, set_step} = flight_entry[0];
  assign retire_last = (retire_number[3:0] == 4'd15) & (retire_number[4] | ~(set_new_read & set_old_read));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_entry[0] <= '0;
      flight_entry[1] <= '0;
      flight_count <= 2'd0;
    end else begin
      if (flight_push && !flight_slot) begin
        flight_entry[0] <= flight_word;
      end else if (flight_pop) begin
        flight_entry[0] <= flight_entry[1];
        flight_entry[0][12] <= flight_entry[1][12] | mode_switch[flight_entry[1][13]];
      end else if (mode_switch[flight_entry[0][13]]) begin
        flight_entry[0][12] <= 1'b1;
      end
      if (flight_push && flight_slot) begin
        flight_entry[1] <= flight_word;
      end else if (mode_switch[flight_entry[1][13]]) begin
        flight_entry[1][12] <= 1'b1;
      end
      flight_count <= flight_count + {1'b0, flight_push} - {1'b0, flight_pop};
    end
  end

  // match the responses by tag; fs_rd_ready is high whenever this unit is out of reset
  logic                  response_match;
  logic [TABLE_SIZE-1:0] outstanding;
  logic [TABLE_SIZE-1:0] arrived;
  logic [23:0]           table_data [TABLE_SIZE];

  assign response_match = fs_rd_valid & ~draining & outstanding[fs_rd_tag];

  // Register the discard count, because the tag arrives late from the north
  // edge and the counter sits in the south band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_event <= 1'b0;
    end else begin
      discarded_event <= fs_rd_valid & ~response_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= 5'd0;
      retire_pointer <= 5'd0;
      outstanding <= '0;
      arrived <= '0;
    end else begin
      if (request_done) begin
        alloc_pointer <= alloc_pointer + 5'd1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 5'd1;
      end
      for (int e = 0; e < TABLE_SIZE; e++) begin
        if (request_done && !request_silent && alloc_pointer[3:0] == 4'(e)) begin
          outstanding[e] <= 1'b1;
        end else if (response_match && fs_rd_tag == 4'(e)) begin
          outstanding[e] <= 1'b0;
        end
        if ((response_match && fs_rd_tag == 4'(e)) || (request_done && request_silent && alloc_pointer[3:0] == 4'(e))) begin
          arrived[e] <= 1'b1;
        end else if (retire && retire_pointer[3:0] == 4'(e)) begin
          arrived[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (response_match && fs_rd_tag == 4'(e)) begin
        table_data[e] <= fs_rd_data[23:0];
      end else if (request_done && request_silent && alloc_pointer[3:0] == 4'(e)) begin
        table_data[e] <= 24'd0;
      end
    end
  end

  // deliver in request order
  logic        head_arrived;
  logic [23:0] head_data;
  logic        holding;
  logic [23:0] hold [16];
  logic        empty_set;
  logic        empty_pass;

  assign head_arrived = arrived[retire_pointer[3:0]];
  assign head_data = table_data[retire_pointer[3:0]];

  // Move the new part of a set that reads both streams into the holding
  // buffer, which frees its entries for the old part.
  assign holding = set_new_read & set_old_read & ~retire_number[4];
  assign retire = head_arrived & (holding | play_ready | set_discard);

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int c = 0; c < 15; c++) begin
        hold[c] <= hold[c + 1];
      end
      hold[15] <= head_data;
    end
  end

  // A set that reads nothing is passed on from the head of the queue once
  // every earlier set is done, and leaves the queue with its last sample.
  assign empty_set = (flight_count == 2'd0) & head_valid & ~(head_new_read | head_old_read);
  assign empty_pass = empty_set & (play_ready | head_discard);
  assign set_pop = (request_done & request_last) | (empty_pass & (retire_number[3:0] == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_number <= 5'd0;
    end else if (flight_pop || set_pop && empty_set) begin
      retire_number <= 5'd0;
    end else if (retire || empty_pass) begin
      retire_number <= retire_number + 5'd1;
    end
  end

  always_comb begin
    if (empty_set) begin
      play_valid = ~head_discard;
      play_channel = {head_input, retire_number[3:0]};
      play_new = 24'd0;
      play_old = 24'd0;
      play_kind = head_kind;
      play_step = head_step;
    end else begin
      play_valid = head_arrived & ~holding & ~set_discard;
      play_channel = {set_input, retire_number[3:0]};
      play_new = ~set_new_read ? 24'd0 : set_old_read ? hold[0] : head_data;
      play_old = set_old_read ? head_data : 24'd0;
      play_kind = set_kind;
      play_step = set_step;
    end
  end

endmodule
