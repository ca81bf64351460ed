// Issue sequencer and tap address generator
module sequencer
  import afs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  input  logic [6:0]                  threshold,
  input  logic                        threshold_changed,
  input  logic [1:0]                  mode_effective,
  input  logic [1:0]                  mode_switch,

  input  logic [1:0]                  restart,
  input  logic [1:0]                  running,
  input  logic [1:0]                  credit_tick,
  input  logic [2*STEP_W-1:0]         step,
  input  logic [2*POS_W-1:0]          track_position,

  input  logic                        wr_valid,
  input  logic [4:0]                  wr_channel,
  input  logic [2:0]                  wr_align,
  output logic [CHANNELS-1:0]         full,
  output logic [CHANNELS*7-1:0]       write_slot,
  output logic [31:0]                 first_write_count,

  input  logic [2:0]                  direct_occupancy_next,
  input  logic [2:0]                  store_occupancy_next,

  output logic [DLINE_SRAMS-1:0]      dline_csb1,
  output logic [DLINE_SRAMS*9-1:0]    dline_addr1,
  output logic [1:0]                  coef_csb1,
  output logic [17:0]                 coef_addr1,

  input  logic                        coef_load_valid,
  input  logic [9:0]                  coef_load_index,
  input  logic [31:0]                 coef_load_data,
  output logic                        coef_load_done,
  output logic [1:0]                  coef_csb0,
  output logic [8:0]                  coef_addr0,
  output logic [31:0]                 coef_din0,
  output logic [17:0]                 coef_below,

  output logic                        tap_valid,
  output logic                        tap_first,
  output logic                        tap_last,
  output logic [1:0]                  tap_bank,
  output logic [1:0]                  tap_parity,
  output logic                        tap_mirror,
  output logic                        tap_swap,
  output logic                        tap_below,
  output logic [15:0]                 tap_fraction,
  output logic [4:0]                  tap_channel,
  output logic                        tap_slip,
  output logic                        tap_direct,

  output logic                        stall_event
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int WORD_BITS = 7 - LANE_BITS;
  localparam int GROUP_BITS = $clog2(CHANNELS_PER_GROUP);
  localparam int TAP_BITS = $clog2(TAP_CYCLES);
  localparam int INTEGER_LSB = POS_W - 16;
  localparam int PHASE_LSB = 16;

  // A sample enters its destination buffer 8 edges after its last tap cycle.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // Coefficient addressing below serves exactly two lanes.
  if (LANES != 2) begin : g_lanes_check
    $error("sequencer: coefficient addressing supports LANES = 2 only");
  end

  logic [CHANNELS-1:0] grant;
  logic                issue;
  logic                busy;
  logic                continuing;
  logic                tap_end;

  // per-channel state
  logic [CHANNELS-1:0]                   ready;
  logic [CHANNELS-1:0]                   ready_now;
  logic [CHANNELS-1:0]                   ready_short;
  logic [CHANNELS-1:0]                   full_deficit;
  logic [CHANNELS-1:0]                   present;
  logic [CHANNELS-1:0]                   eligible;
  logic [CHANNELS-1:0]                   behind;
  logic [CHANNELS*5-1:0]                 deficits;
  logic [CHANNELS-1:0]                   has_credit;
  logic [CHANNELS-1:0]                   slip;
  logic [CHANNELS-1:0]                   taken;
  logic [CHANNELS-1:0]                   live;
  logic [CHANNELS-1:0]                   alone_full;
  logic [CHANNELS-1:0]                   old_mode;
  logic [CHANNELS-1:0]                   moved;
  logic [CHANNELS*16-1:0]                integer_part;
  logic [CHANNELS*5-1:0]                 phase;
  logic [CHANNELS*16-1:0]                fraction;
  logic [CHANNELS*LANE_BITS-1:0]         parity;
  logic [CHANNELS*LANES*WORD_BITS-1:0]   first_word;

  // issued channel and its new position
  logic [4:0]           current_channel;
  logic                 issue_pending;
  logic [POS_W-1:0]     issue_position;
  logic [3:0]           issue_increment;

  // select the restart or resynchronisation position
  logic [POS_W-1:0] restart_position [2];

  for (genvar i = 0; i < 2; i++) begin : g_restart_position
    assign restart_position[i] = restart[i] ? '0 : track_position[POS_W*i +: POS_W];
  end

  // Find each input's least deficit among its present channels, and the largest among the channels
  // that are ready after this edge. Whole-input updates keep the one-credit step of a round through
  // the first, and eligibility keeps every ready channel within that step through the second.
  function automatic logic [5:0] lesser(input logic [5:0] a, input logic [5:0] b);
    if (!a[5]) return b;
    if (!b[5]) return a;
    return (b[4:0] < a[4:0]) ? b : a;
  endfunction

  function automatic logic [4:0] greater(input logic [4:0] a, input logic [4:0] b);
    return (b > a) ? b : a;
  endfunction

  logic [1:0] any_present;
  logic [1:0] all_full;
  logic [1:0] whole_resync;
  logic [POS_W-1:0] resync_position [2];
  logic [4:0] least_deficit [2];
  logic [4:0] ready_deficit [2];
  logic [4:0] written_deficit [2];
  logic [1:0] least_15;

  for (genvar i = 0; i < 2; i++) begin : g_input_deficit
    logic [5:0] least_stage [5][16];
    logic [4:0] ready_stage [5][16];

    // compare in a tree of four stages
    always_comb begin
      for (int ch = 0; ch < 16; ch++) begin
        least_stage[0][ch] = {present[16*i + ch], deficits[5*(16*i + ch) +: 5]};
        ready_stage[0][ch] = ready_now[16*i + ch] ? deficits[5*(16*i + ch) +: 5] : 5'd0;
      end
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 16; n++) begin
          if (n < (8 >> s)) begin
            least_stage[s + 1][n] = lesser(least_stage[s][2*n], least_stage[s][2*n + 1]);
            ready_stage[s + 1][n] = greater(ready_stage[s][2*n], ready_stage[s][2*n + 1]);
          end else begin
            least_stage[s + 1][n] = '0;
            ready_stage[s + 1][n] = '0;
          end
        end
      end
    end

    assign least_deficit[i] = least_stage[4][0][4:0];
    assign ready_deficit[i] = ready_stage[4][0];

    // The write of this edge can make one more channel ready. Take its deficit by the late channel
    // number alone, to keep the fill's add off this path.
    assign written_deficit[i] = (wr_valid && wr_channel[4] == 1'(i) && ready_short[{1'(i), wr_channel[3:0]}])
                              ? deficits[5*{1'(i), wr_channel[3:0]} +: 5] : 5'd0;

    // every present channel has d of 16 or 17
    assign any_present[i] = |present[16*i +: 16];
    assign all_full[i] = any_present[i] & (&(~present[16*i +: 16] | full_deficit[16*i +: 16]));

    // Outside a whole-input resynchronisation, a channel at d >= 16 is behind only at d = 16 with a
    // least deficit of 15. Find that case without the compare tree, to keep the tick's
    // resynchronisations and their count short.
    logic [15:0] at_15;
    logic [15:0] from_15;

    for (genvar ch = 0; ch < 16; ch++) begin : g_full_levels
      assign at_15[ch] = present[16*i + ch] & (deficits[5*(16*i + ch) +: 5] == 5'd15);
      assign from_15[ch] = ~present[16*i + ch] | (deficits[5*(16*i + ch) +: 5] >= 5'd15);
    end

    assign least_15[i] = (|at_15) & (&from_15);

    assign whole_resync[i] = running[i] & ~restart[i]
                           & (threshold_changed | (credit_tick[i] & all_full[i]));

    // keep the tracked position of the last whole-input resynchronisation for the behind channels,
    // which take it once they have issued the sample of their round
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resync_position[i] <= '0;
      end else if (whole_resync[i]) begin
        resync_position[i] <= track_position[POS_W*i +: POS_W];
      end
    end
  end

  // count of each input's channel 16i, the input's sample numbering, and its writes
  logic [15:0] leading_count [2];
  logic [1:0]  leading_write;
  logic [1:0]  restart_held;

  for (genvar i = 0; i < 2; i++) begin : g_leading
    assign leading_count[i] = first_write_count[16*i +: 16];
    assign leading_write[i] = wr_valid & (wr_channel == 5'(16 * i));

    // note a restart that went on from the edge before
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_held[i] <= 1'b0;
      end else begin
        restart_held[i] <= restart[i];
      end
    end
  end

  // Number a write that matched group 1's write j back as W[16i] - 1 - j. Only the slot, which
  // addresses the SRAM in the same cycle, is formed in each channel.
  logic [15:0] matched_count;
  logic [15:0] hit_count;

  assign matched_count = leading_count[wr_channel[4]] - 16'd1 - {14'd0, wr_align[1:0]};
  assign hit_count = leading_count[wr_channel[4]] + 16'd1;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    localparam int SOURCE = ch / 16;

    logic [15:0]      write_count;
    logic [POS_W-1:0] position;
    logic [4:0]       deficit;
    logic             live_q;
    logic             slip_q;
    logic             ready_q;
    logic [15:0]      position_integer;
    logic             write_hit;
    logic             tick;
    logic             alone_resync;
    logic             resync;
    logic             eligible_q;
    logic             present_q;
    logic             present_now;
    logic             present_short;
    logic             hold;
    logic             pending_here;
    logic [7:0]       full_limit;
    logic [15:0]      fill;
    logic [6:0]       channel_threshold;
    logic [POS_W-1:0] position_other;
    logic [4:0]       deficit_issue;
    logic [4:0]       deficit_other;
    logic             keeps_round;
    logic             defer_jump_q;
    logic             defer_mode_q;
    logic             moved_q;
    logic             jumps;
    logic             matched;
    logic             moves;
    logic             hit_moves;
    logic [6:0]       matched_slot;
    logic [15:0]      restart_count;
    logic             warming_q;
    logic             held;

    assign position_integer = position[POS_W-1:INTEGER_LSB];
    assign write_hit = wr_valid & (wr_channel == 5'(ch));
    assign tick = credit_tick[SOURCE];
    // A channel is behind when it has not yet issued the sample of the current round.
    assign behind[ch] = present_q & (deficit == least_deficit[SOURCE] + 5'd1);
    assign alone_full[ch] = full_deficit[ch] & ~all_full[SOURCE]
                          & ~(present_q & (deficit == 5'd16) & least_15[SOURCE]);
    assign alone_resync = tick & alone_full[ch];
    assign resync = whole_resync[SOURCE] | alone_resync;
    assign hold = restart[SOURCE] | resync;
    // A behind channel keeps its round through every later update too, even while it cannot issue,
    // so that it never loses the sample of that round against the others.
    assign keeps_round = whole_resync[SOURCE] & behind[ch];
    assign jumps = pending_here & defer_jump_q & ~hold;

    // The grant comes late in the cycle, so it only selects between results
    // prepared without it.
    assign taken[ch] = grant[ch] & ~hold;
    assign pending_here = issue_pending & (current_channel == 5'(ch));

    // compare the fill with the limits
    // In the cycle after an issue the position register still lags by the
    // integer step, so the full limit rises by that step.
    assign fill = write_count - position_integer;
    assign channel_threshold = threshold;
    assign full_limit = pending_here ? 8'd126 + 8'(issue_increment) : 8'd126;
    // A restarting input clears W and I at the end of the cycle, so its stale fill must not drop
    // a sample; the sample goes to slot 0 instead.
    assign full[ch] = ~restart[SOURCE] & ($signed(fill) >= $signed({8'd0, full_limit}));

    // Channels of groups 2 to 4 keep their own count. A write whose phase matched one of group 1's
    // writes, or group 1's write that hits the group, moves the channel to the input's numbering,
    // and the channel is held back until its filter window holds no older sample.
    if (ch % 16 < 4) begin : g_leader
      assign matched = 1'b0;
      assign matched_slot = '0;
      assign moves = 1'b0;
      assign hit_moves = 1'b0;
      assign restart_count = '0;
      assign warming_q = 1'b0;
    end else begin : g_follower
      localparam int GROUP = (ch % 16) / 4;

      logic [6:0] since_move;
      logic       warming;
      logic       fresh;

      assign matched = wr_align[2];
      assign matched_slot = leading_count[SOURCE][6:0] - 7'd1 - {5'd0, wr_align[1:0]};
      assign moves = write_hit & matched & (matched_count != write_count) & ~restart[SOURCE];
      assign hit_moves = leading_write[SOURCE] & wr_align[GROUP - 1] & (hit_count != write_count)
                       & ~restart[SOURCE];

      // A sample written in a restart is sample 0.
      assign restart_count = {15'd0, write_hit | (restart_held[SOURCE] & write_count[0])};

      // Hold the channel while its fill reaches back past its first sample after moving.
      assign fresh = (since_move == 7'd127)
                   | (fill[15:7] == '0 && fill[6:0] <= since_move);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          warming <= 1'b0;
          since_move <= '0;
        end else if (restart[SOURCE]) begin
          warming <= 1'b0;
          since_move <= '0;
        end else if (moves) begin
          warming <= 1'b1;
          since_move <= 7'd1;
        end else if (hit_moves) begin
          warming <= 1'b1;
          since_move <= 7'd0;
        end else begin
          warming <= warming & ~fresh;
          if (write_hit && since_move != 7'd127) begin
            since_move <= since_move + 7'd1;
          end
        end
      end

      assign warming_q = warming;
    end

    assign held = warming_q;

    // count written samples
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_count <= '0;
      end else if (restart[SOURCE]) begin
        write_count <= restart_count;
      end else if (moves) begin
        write_count <= matched_count + 16'd1;
      end else if (hit_moves) begin
        write_count <= hit_count;
      end else begin
        write_count <= write_count + 16'(write_hit);
      end
    end

    // update position and credit
    // A behind channel keeps its position through a whole-input resynchronisation, issues the
    // sample of its round from there, and takes the resynchronised position with that issue.
    always_comb begin
      if (hold && !keeps_round) begin
        position_other = restart_position[SOURCE];
      end else begin
        position_other = position;
      end
    end

    // A behind channel keeps the credit of its round through a whole-input update, and every
    // channel keeps the credit of a tick at the same edge. At a tick the channels that keep up
    // stand at P_t, so a channel resynchronised alone takes the tick's credit and issues the
    // round's sample with them.
    always_comb begin
      if (restart[SOURCE]) begin
        deficit_other = '0;
      end else if (alone_resync) begin
        deficit_other = 5'd1;
      end else if (mode_switch[SOURCE]) begin
        deficit_other = 5'(behind[ch]) + 5'(tick);
      end else if (whole_resync[SOURCE]) begin
        deficit_other = 5'(keeps_round) + 5'(tick);
      end else if (tick) begin
        deficit_other = deficit + 5'd1;
      end else begin
        deficit_other = deficit;
      end
    end

    assign deficit_issue = deficit - 5'd1 + 5'(tick);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        deficit <= '0;
        live_q <= 1'b0;
        slip_q <= 1'b1;
      end else begin
        position <= jumps ? resync_position[SOURCE] : pending_here && !hold ? issue_position : position_other;
        deficit <= taken[ch] ? deficit_issue : deficit_other;
        live_q <= taken[ch] | (live_q & ~hold);
        // Only a resynchronisation sets slip, for a behind channel once it has taken the new
        // position. The crossfader starts its own fade from 0 at a restart, and a flag set by the
        // restart would start that fade again on the sample after one that issued at the restart
        // edge.
        slip_q <= ~taken[ch] & (slip_q | (resync & ~restart[SOURCE] & ~keeps_round) | jumps);
      end
    end

    // Mark a behind channel's round through whole-input updates: its jump to the resynchronised
    // position after a resynchronisation, and its old destination after a mode switch.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        defer_jump_q <= 1'b0;
        defer_mode_q <= 1'b0;
      end else if (restart[SOURCE] || alone_resync) begin
        defer_jump_q <= 1'b0;
        defer_mode_q <= 1'b0;
      end else begin
        if (whole_resync[SOURCE]) begin
          defer_jump_q <= keeps_round;
        end else if (jumps) begin
          defer_jump_q <= 1'b0;
        end
        if (mode_switch[SOURCE]) begin
          defer_mode_q <= behind[ch];
        end else if (taken[ch]) begin
          defer_mode_q <= 1'b0;
        end
      end
    end

    assign old_mode[ch] = defer_mode_q;

    // Readiness, presence and first-tap words follow the position one edge late after a
    // resynchronisation and two edges late after an issue. The sequencer is busy for the whole
    // sample after an issue, and a channel that a resynchronisation moved is kept from issue in
    // the next cycle, since it can hold the tick's credit.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        moved_q <= 1'b0;
      end else begin
        moved_q <= resync & ~restart[SOURCE] & ~keeps_round;
      end
    end

    assign moved[ch] = moved_q;

    // Split readiness after the edge into the fill before it and this edge's write, which comes late.
    // A warming channel is neither ready nor present, nor is one at an edge that moves it.
    assign ready_now[ch] = ~held & ($signed(fill) >= $signed({9'd0, channel_threshold}));
    assign ready_short[ch] = ~held & ($signed(fill) == $signed({9'd0, channel_threshold}) - 16'sd1);
    assign present_now = ~held & ($signed(fill) > 16'sd0);
    assign present_short = ~held & (fill == 16'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        present_q <= 1'b0;
        eligible_q <= 1'b0;
      end else begin
        ready_q <= ~moves & ~hit_moves & (ready_now[ch] | (write_hit & ready_short[ch]));
        present_q <= ~moves & ~hit_moves & (present_now | (write_hit & present_short));
        eligible_q <= (deficit >= ready_deficit[SOURCE]) & (deficit >= written_deficit[SOURCE]);
      end
    end

    // precompute the first-tap word of each bank SRAM
    for (genvar b = 0; b < LANES - 1; b++) begin : g_word
      logic [WORD_BITS-1:0] word_q;
      logic [6:0]           rounded_up;

      assign rounded_up = position_integer[6:0] + 7'(LANES - 1 - b);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= '0;
        end else begin
          word_q <= WORD_BITS'(rounded_up >> LANE_BITS);
        end
      end

      assign first_word[(ch*LANES+b)*WORD_BITS +: WORD_BITS] = word_q;
    end

    assign first_word[(ch*LANES+LANES-1)*WORD_BITS +: WORD_BITS] = position_integer[6:LANE_BITS];

    // export to the shared logic
    assign ready[ch] = ready_q;
    assign present[ch] = present_q;
    assign eligible[ch] = eligible_q;
    assign deficits[5*ch +: 5] = deficit;
    assign full_deficit[ch] = deficit >= 5'(DEFICIT_MAX);
    assign has_credit[ch] = |deficit;
    assign slip[ch] = slip_q;
    assign live[ch] = live_q;
    assign integer_part[16*ch +: 16] = position_integer;
    assign phase[5*ch +: 5] = position[PHASE_LSB +: 5];
    assign fraction[16*ch +: 16] = position[15:0];
    assign parity[LANE_BITS*ch +: LANE_BITS] = position_integer[LANE_BITS-1:0];
    assign write_slot[7*ch +: 7] = restart[SOURCE] ? 7'd0
                                 : matched ? matched_slot : write_count[6:0];

    if (ch % 16 == 0) begin : g_first_count
      assign first_write_count[16*SOURCE +: 16] = write_count;
    end
  end

  // count samples in flight to each destination
  logic [TAP_BITS-1:0]  tap_index;
  logic [4:0]           current_phase;
  logic [15:0]          current_fraction;
  logic [LANE_BITS-1:0] current_parity;
  logic                 current_slip;
  logic                 current_direct;
  logic                 tail_valid;
  logic                 tail_direct;
  logic [2:0]           tail_count;
  logic                 tail_valid_next;
  logic                 tail_direct_next;
  logic                 room_direct;
  logic                 room_store;

  assign tail_valid_next = tap_end | (tail_valid & (tail_count != 3'd0));
  assign tail_direct_next = tap_end ? current_direct : tail_direct;

  // Register the room of each destination from next-state values, to keep
  // the buffer counts out of the issue loop. Room is read only in cycles
  // without a sample in its taps, where the tail holds the one sample in
  // flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_direct <= 1'b1;
      room_store <= 1'b1;
    end else begin
      room_direct <= ({1'b0, direct_occupancy_next} + {3'd0, tail_valid_next & tail_direct_next}) < 4'd4;
      room_store <= ({1'b0, store_occupancy_next} + {3'd0, tail_valid_next & ~tail_direct_next}) < 4'd4;
    end
  end

  // A behind channel's round after a mode switch goes to the old destination.
  logic [CHANNELS-1:0] channel_room;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_room
    assign channel_room[ch] = (mode_effective[ch / 16] ^ old_mode[ch]) ? room_direct : room_store;
  end

  // arbitrate by round robin from the last channel issued
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] request_upper;
  logic [CHANNELS-1:0] upper_mask;

  function automatic logic [CHANNELS-1:0] lower_or(input logic [CHANNELS-1:0] bits);
    logic [CHANNELS-1:0] spread;
    spread = bits << 1;
    for (int s = 1; s < CHANNELS; s = s * 2) begin
      spread = spread | (spread << s);
    end
    return spread;
  endfunction

  // An input issues nothing at the edge of a whole-input update, nor while all its present channels
  // wait for the tick that resynchronises them.
  logic [1:0] input_open;

  for (genvar i = 0; i < 2; i++) begin : g_open
    assign input_open[i] = ~(threshold_changed & running[i]) & ~mode_switch[i] & ~all_full[i];
  end

  assign request = ready & eligible & ~moved & has_credit & channel_room & {{16{input_open[1]}}, {16{input_open[0]}}}
                 & {CHANNELS{enable & ~busy}};
  assign request_upper = request & upper_mask;
  assign grant = (|request_upper) ? request_upper & ~lower_or(request_upper) : request & ~lower_or(request);
  assign issue = |grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '0;
    end else if (issue) begin
      upper_mask <= lower_or(grant);
    end
  end

  // select the granted channel's fields
  logic [4:0]           select_channel;
  logic [15:0]          select_integer;
  logic [4:0]           select_phase;
  logic [15:0]          select_fraction;
  logic [LANE_BITS-1:0] select_parity;
  logic                 select_slip;
  logic                 select_direct;

  always_comb begin
    select_channel = '0;
    select_integer = '0;
    select_phase = '0;
    select_fraction = '0;
    select_parity = '0;
    select_slip = 1'b0;
    select_direct = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      select_channel = select_channel | (5'(ch) & {5{grant[ch]}});
      select_integer = select_integer | (integer_part[16*ch +: 16] & {16{grant[ch]}});
      select_phase = select_phase | (phase[5*ch +: 5] & {5{grant[ch]}});
      select_fraction = select_fraction | (fraction[16*ch +: 16] & {16{grant[ch]}});
      select_parity = select_parity | (parity[LANE_BITS*ch +: LANE_BITS] & {LANE_BITS{grant[ch]}});
      select_slip = select_slip | (slip[ch] & grant[ch]);
      select_direct = select_direct | ((mode_effective[ch / 16] ^ old_mode[ch]) & grant[ch]);
    end
  end

  // count tap cycles and hold the issued sample
  assign tap_end = busy & (tap_index == TAP_BITS'(TAP_CYCLES - 1));
  assign continuing = busy & ~tap_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tap_index <= '0;
      current_channel <= '0;
      current_phase <= '0;
      current_fraction <= '0;
      current_parity <= '0;
      current_slip <= 1'b0;
      current_direct <= 1'b0;
    end else if (!continuing) begin
      busy <= issue;
      tap_index <= TAP_BITS'(issue);
      current_channel <= select_channel;
      current_phase <= select_phase;
      current_fraction <= select_fraction;
      current_parity <= select_parity;
      current_slip <= select_slip;
      current_direct <= select_direct;
    end else begin
      tap_index <= tap_index + TAP_BITS'(1);
    end
  end

  // follow the sample from its last tap to its destination
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_direct <= 1'b0;
      tail_count <= '0;
    end else begin
      tail_valid <= tail_valid_next;
      tail_direct <= tail_direct_next;
      if (tap_end) begin
        tail_count <= DRAIN_CYCLES;
      end else if (tail_valid) begin
        tail_count <= tail_count - 3'd1;
      end
    end
  end

  // add the step in the cycle after the issue
  logic [15:0]       current_integer;
  logic [STEP_W-1:0] issue_step;
  logic [21:0]       issue_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
      current_integer <= '0;
      issue_step <= '0;
    end else begin
      issue_pending <= |taken;
      if (issue) begin
        current_integer <= select_integer;
        issue_step <= (|grant[CHANNELS-1:16]) ? step[STEP_W +: STEP_W] : step[0 +: STEP_W];
      end
    end
  end

  assign issue_low = {1'b0, current_phase, current_fraction} + {1'b0, issue_step[20:0]};
  assign issue_increment = {1'b0, issue_step[23:21]} + 4'(issue_low[21]);
  assign issue_position = {current_integer + 16'(issue_increment), issue_low[20:0]};

  // drive the tap controls
  // The sample registers are zero in the issue cycle and the selects are zero
  // in every other cycle, so an OR merges them.
  logic [4:0] channel_any;

  assign channel_any = current_channel | select_channel;

  assign tap_valid = busy | issue;
  assign tap_first = issue;
  assign tap_last = tap_end;
  assign tap_bank = 2'(channel_any[4:GROUP_BITS]);
  assign tap_parity = 2'(current_parity | select_parity);
  assign tap_mirror = busy & tap_index[TAP_BITS-1];
  // The coefficients take the complement of the position's fraction, so
  // phase 31 of the coefficients is phase 0 of the position.
  assign tap_swap = tap_mirror & (current_phase != 5'd0);
  assign tap_below = tap_end & (current_phase == 5'd0);
  assign tap_fraction = ~(current_fraction | select_fraction);
  assign tap_channel = channel_any;
  assign tap_slip = current_slip | select_slip;
  assign tap_direct = current_direct | select_direct;

  // address the delay lines
  logic [8:0]                first_address [DLINE_SRAMS];
  logic [DLINE_SRAMS-1:0]    first_read;
  logic [8:0]                read_address [DLINE_SRAMS];
  logic [DLINE_SRAMS-1:0]    reading;

  for (genvar m = 0; m < DLINE_SRAMS; m++) begin : g_dline_read
    localparam int GROUP = m % (DLINE_SRAMS / LANES);
    localparam int BANK_SRAM = m / (DLINE_SRAMS / LANES);

    logic [8:0] base;
    logic       read_next;

    always_comb begin
      first_address[m] = '0;
      for (int c = 0; c < CHANNELS_PER_GROUP; c++) begin
        first_address[m] = first_address[m]
          | ({GROUP_BITS'(c), first_word[((GROUP*CHANNELS_PER_GROUP+c)*LANES+BANK_SRAM)*WORD_BITS +: WORD_BITS]}
             & {9{grant[GROUP*CHANNELS_PER_GROUP+c]}});
      end
    end

    assign first_read[m] = |grant[GROUP*CHANNELS_PER_GROUP +: CHANNELS_PER_GROUP];
    assign base = (continuing & reading[m]) ? read_address[m] : first_address[m];
    assign read_next = (continuing & reading[m]) | first_read[m];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reading[m] <= 1'b0;
        read_address[m] <= '0;
      end else begin
        reading[m] <= read_next;
        read_address[m] <= read_next ? {base[8:WORD_BITS], base[WORD_BITS-1:0] + WORD_BITS'(1)} : 9'd0;
      end
    end

    assign dline_addr1[9*m +: 9] = read_address[m] | first_address[m];
    assign dline_csb1[m] = ~(reading[m] | first_read[m]);
  end

  // address the coefficients for the next tap cycle
  logic [TAP_BITS-1:0] next_index;
  logic       next_busy;
  logic [4:0] next_phase;
  logic       next_mirror;
  logic [3:0] next_pair;
  logic [3:0] next_pair_odd;
  logic [4:0] next_coef_phase;
  logic       next_read_odd;
  logic [8:0] coef_address [2];
  logic [1:0] coef_reading;

  assign next_index = continuing ? tap_index + TAP_BITS'(1) : TAP_BITS'(issue);
  assign next_busy = continuing | issue;
  assign next_phase = continuing ? ~current_phase : ~select_phase;
  assign next_mirror = next_index[TAP_BITS-1];
  assign next_pair = next_mirror ? ~next_index[3:0] : next_index[3:0];

  // Mirrored taps read phase 30-p, or phase 31 of the next lower stored tap at p = 31.
  assign next_coef_phase = next_mirror ? 5'd30 - next_phase : next_phase;
  assign next_pair_odd = (next_mirror && next_phase == 5'd31) ? next_pair - 4'd1 : next_pair;
  assign next_read_odd = next_busy & ~(next_index == TAP_BITS'(TAP_CYCLES - 1) && next_phase == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_reading <= '0;
      coef_address[0] <= '0;
      coef_address[1] <= '0;
    end else begin
      coef_reading <= {next_read_odd, next_busy};
      coef_address[0] <= next_busy ? {next_pair, next_coef_phase} : 9'd0;
      coef_address[1] <= next_read_odd ? {next_pair_odd, next_coef_phase} : 9'd0;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_coef_read
    assign coef_addr1[9*s +: 9] = coef_address[s] | {4'd0, ~select_phase & {5{issue}}};
    assign coef_csb1[s] = ~(coef_reading[s] | issue);
  end

  // load coefficients through port 0
  // A load waits while port 1 reads the same word, whose read data would be
  // undefined.
  logic [8:0] load_address;
  logic       load_odd;
  logic       load_conflict;
  logic       load_now;

  assign load_address = {coef_load_index[9:6], coef_load_index[4:0]};
  assign load_odd = coef_load_index[5];
  assign load_conflict = load_odd ? (!coef_csb1[1] && coef_addr1[17:9] == load_address)
                                  : (!coef_csb1[0] && coef_addr1[8:0] == load_address);
  assign load_now = coef_load_valid & ~load_conflict;

  assign coef_csb0 = {~(load_now & load_odd), ~(load_now & ~load_odd)};
  assign coef_addr0 = load_address;
  assign coef_din0 = coef_load_data;
  assign coef_load_done = load_now;

  // hold the c of tap 0, phase 0 for the word below tap 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_below <= '0;
    end else if (load_now && coef_load_index == 10'd0) begin
      coef_below <= coef_load_data[31:14];
    end
  end

  // One tick can resynchronise up to 32 live channels at once. Count the first
  // in its own cycle and the rest one a cycle after it. The count of a cycle is
  // registered before it joins the backlog, to keep it off the tick's path,
  // so the backlog alone can run one below zero.
  logic [4:0] stall_input [2];
  logic [1:0] stall_now;
  logic [5:0] stall_count;
  logic [5:0] stall_recent;
  logic [5:0] stall_backlog;
  logic [5:0] stall_waiting;

  // A whole-input resynchronisation counts every live channel of the input, a tick otherwise those
  // resynchronised alone. Both counts come from registers, so the late tick only selects.
  for (genvar i = 0; i < 2; i++) begin : g_stall
    logic [4:0]  live_count;
    logic [4:0]  full_count;
    logic [15:0] live_full;

    assign live_full = live[16*i +: 16] & alone_full[16*i +: 16];

    always_comb begin
      live_count = '0;
      full_count = '0;
      for (int ch = 0; ch < 16; ch++) begin
        live_count = live_count + 5'(live[16*i + ch]);
        full_count = full_count + 5'(live_full[ch]);
      end
    end

    // skip restarting inputs
    always_comb begin
      if (restart[i]) begin
        stall_input[i] = '0;
      end else if (whole_resync[i]) begin
        stall_input[i] = live_count;
      end else if (credit_tick[i]) begin
        stall_input[i] = full_count;
      end else begin
        stall_input[i] = '0;
      end
    end

    assign stall_now[i] = (whole_resync[i] & (|live[16*i +: 16])) | (~restart[i] & credit_tick[i] & (|live_full));
  end

  assign stall_count = 6'(stall_input[0]) + 6'(stall_input[1]);
  assign stall_waiting = stall_backlog + stall_recent;
  assign stall_event = (stall_waiting != 6'd0) | (|stall_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_recent <= '0;
      stall_backlog <= '0;
    end else begin
      stall_recent <= stall_count;
      stall_backlog <= stall_waiting - 6'(stall_event);
    end
  end

endmodule
