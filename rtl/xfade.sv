// Crossfader and output
module xfade
  import afs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,
  input  logic [1:0]          fade_select,
  input  logic [1:0]          mode_request,
  output logic [1:0]          mode_effective,
  output logic [1:0]          mode_switch,
  input  logic [1:0]          restart,
  input  logic [CHANNELS-1:0] mute,
  input  logic                gen_tick,

  input  logic                out_valid,
  input  logic [4:0]          out_channel,
  input  logic [23:0]         out_sample,
  input  logic                out_slip,
  output logic [2:0]          direct_occupancy_next,

  input  logic                play_valid,
  output logic                play_ready,
  input  logic [4:0]          play_channel,
  input  logic [23:0]         play_new,
  input  logic [23:0]         play_old,
  input  logic [1:0]          play_kind,
  input  logic [7:0]          play_step,

  output logic [31:0]         emb_data,
  output logic [4:0]          emb_channel,
  output logic                emb_valid,
  input  logic                emb_ready
);

  localparam int DIRECT_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 4;

  logic [8:0] fade_length;

  assign fade_length = 9'd32 << fade_select;

  // Change the mode of each input at the L-th tick after the request, or at
  // once while enable is low, when no ticks come.
  logic [1:0] fading_out;
  logic [1:0] switch_now;
  logic [1:0] fading_in;
  logic [7:0] out_count [2];
  logic [7:0] in_count [2];

  for (genvar i = 0; i < 2; i++) begin : g_mode
    logic [8:0] out_next;
    logic [8:0] in_next;

    assign fading_out[i] = mode_request[i] ^ mode_effective[i];
    assign out_next = {1'b0, out_count[i]} + 9'd1;
    assign in_next = {1'b0, in_count[i]} + 9'd1;
    assign switch_now[i] = fading_out[i] & (~enable | (gen_tick & (out_next >= fade_length)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode_effective[i] <= 1'b0;
        mode_switch[i] <= 1'b0;
        out_count[i] <= 8'd0;
        fading_in[i] <= 1'b0;
        in_count[i] <= 8'd0;
      end else begin
        mode_switch[i] <= switch_now[i];

        // a request written back to the effective mode ends the fade-out
        if (switch_now[i] || !fading_out[i]) begin
          out_count[i] <= 8'd0;
        end else if (gen_tick) begin
          out_count[i] <= out_next[7:0];
        end

        // count the ticks of the direct fade-in
        if (switch_now[i]) begin
          mode_effective[i] <= mode_request[i];
          fading_in[i] <= mode_request[i] & enable;
          in_count[i] <= 8'd0;
        end else if (fading_in[i] && gen_tick) begin
          in_count[i] <= in_next[7:0];
          fading_in[i] <= (in_next < fade_length);
        end
      end
    end
  end

  // buffer the direct path, head in entry 0
  logic [29:0] direct_entry [DIRECT_DEPTH];
  logic [2:0]  direct_count;
  logic        direct_pop;
  logic [2:0]  direct_slot;

  assign direct_slot = direct_count - {2'd0, direct_pop};
  assign direct_occupancy_next = direct_count + {2'd0, out_valid} - {2'd0, direct_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DIRECT_DEPTH; e++) begin
        direct_entry[e] <= 30'd0;
      end
      direct_count <= 3'd0;
    end else begin
      for (int e = 0; e < DIRECT_DEPTH; e++) begin
        if (out_valid && direct_slot == 3'(e)) begin
          direct_entry[e] <= {out_slip, out_channel, out_sample};
        end else if (direct_pop && e < DIRECT_DEPTH - 1) begin
          direct_entry[e] <= direct_entry[e + 1];
        end
      end
      direct_count <= direct_occupancy_next;
    end
  end

  // buffer the output, head in entry 0
  logic [28:0] output_entry [OUTPUT_DEPTH];
  logic [2:0]  output_count;
  logic        output_push;
  logic        output_pop;
  logic [2:0]  output_slot;
  logic [28:0] output_word;

  assign output_pop = emb_valid & emb_ready;
  assign output_slot = output_count - {2'd0, output_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < OUTPUT_DEPTH; e++) begin
        output_entry[e] <= 29'd0;
      end
      output_count <= 3'd0;
    end else begin
      for (int e = 0; e < OUTPUT_DEPTH; e++) begin
        if (output_push && output_slot == 3'(e)) begin
          output_entry[e] <= output_word;
        end else if (output_pop && e < OUTPUT_DEPTH - 1) begin
          output_entry[e] <= output_entry[e + 1];
        end
      end
      output_count <= output_count + {2'd0, output_push} - {2'd0, output_pop};
    end
  end

  assign emb_valid = (output_count != 3'd0);
  assign emb_channel = output_entry[0][28:24];
  assign emb_data = {output_entry[0][23:0], 8'd0};

  // Take one sample at a time, the direct path first. The unit is busy for
  // five cycles, so per-channel state never has two samples in flight.
  logic [5:1] phase;
  logic       unit_idle;
  logic       output_room;
  logic       direct_present;
  logic       direct_keep;
  logic       direct_discard;
  logic       take_direct;
  logic       take_play;
  logic       accept;
  logic [4:0] entry_channel;
  logic       entry_input;

  assign unit_idle = (phase == 5'd0);
  assign output_room = (output_count != 3'(OUTPUT_DEPTH));
  assign direct_present = (direct_count != 3'd0);

  // drop at once the samples of the path that their input has left
  assign direct_keep = direct_present & mode_effective[direct_entry[0][28]];
  assign direct_discard = direct_present & ~mode_effective[direct_entry[0][28]];
  assign take_direct = unit_idle & output_room & direct_keep;
  assign play_ready = mode_effective[play_channel[4]] | (unit_idle & output_room & ~direct_keep);
  assign take_play = play_valid & play_ready & ~mode_effective[play_channel[4]];
  assign accept = take_direct | take_play;
  assign direct_pop = take_direct | direct_discard;

  assign entry_channel = take_direct ? direct_entry[0][28:24] : play_channel;
  assign entry_input = entry_channel[4];

  // look up the channel's fade
  logic [23:0] held [CHANNELS];
  // A packed vector, because a reader that packs a one-bit unpacked array
  // numbers its bits from the other end, and register names then pair wrongly.
  logic [CHANNELS-1:0] fade_active;
  logic [7:0]  fade_position [CHANNELS];

  logic        direct_slip;
  logic [23:0] direct_sample;
  logic [23:0] channel_held;
  logic        channel_fading;
  logic [7:0]  channel_position;
  logic [8:0]  direct_factor;
  logic        direct_blend;
  logic        active_after;

  assign direct_slip = direct_entry[0][29];
  assign direct_sample = direct_entry[0][23:0];
  assign channel_held = held[entry_channel];
  assign channel_fading = fade_active[entry_channel];
  assign channel_position = fade_position[entry_channel];

  // blend sample k of a fade with k + 1
  assign direct_blend = direct_slip | channel_fading;
  assign direct_factor = direct_slip ? 9'd1 : {1'b0, channel_position} + 9'd1;
  assign active_after = direct_blend & (direct_factor < fade_length);

  // select the blend from old to new
  logic [23:0] entry_new;
  logic [23:0] entry_old;
  logic [8:0]  entry_factor;

  always_comb begin
    if (take_direct) begin
      entry_new = direct_sample;
      entry_old = direct_blend ? channel_held : direct_sample;
      entry_factor = direct_factor;
    end else begin
      entry_new = play_new;
      entry_factor = {1'b0, play_step} + 9'd1;
      case (play_kind)
        2'd1: entry_old = play_old;
        2'd2: entry_old = 24'd0;
        2'd3: entry_old = channel_held;
        default: entry_old = play_new;
      endcase
    end
  end

  // select the mode fade
  logic [8:0] entry_mode_factor;
  logic       entry_fade_in;

  always_comb begin
    if (fading_out[entry_input]) begin
      entry_mode_factor = {1'b0, out_count[entry_input]};
      entry_fade_in = 1'b0;
    end else if (fading_in[entry_input]) begin
      entry_mode_factor = {1'b0, in_count[entry_input]};
      entry_fade_in = 1'b1;
    end else begin
      entry_mode_factor = 9'd0;
      entry_fade_in = 1'b0;
    end
  end

  // hold the sample in the unit
  logic [4:0]  work_channel;
  logic        work_keep;
  logic        work_mute;
  logic        work_fade_in;
  logic [1:0]  work_shift;
  logic [8:0]  work_factor;
  logic [8:0]  work_mode_factor;
  logic [23:0] work_new;
  logic [23:0] work_old;
  logic [31:0] work;

  // compute one step a phase
  logic signed [24:0] multiplicand;
  logic        [8:0]  multiplier;
  logic        [31:0] product;
  logic        [23:0] shifted;
  logic        [23:0] blended;
  logic        [23:0] result;

  assign multiplicand = work[24:0];
  assign multiplier = phase[2] ? work_factor : work_mode_factor;
  assign product = 32'(multiplicand * $signed({1'b0, multiplier}));

  // Every result lies between two 24-bit values, so the low 24 bits of the
  // shifted product and of the sums are exact and no sign bits are kept.
  always_comb begin
    case (work_shift)
      2'd0: shifted = work[28:5];
      2'd1: shifted = work[29:6];
      2'd2: shifted = work[30:7];
      default: shifted = work[31:8];
    endcase
  end

  assign blended = work_old + shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else begin
      phase <= {phase[4:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      work_channel <= entry_channel;
      work_mute <= mute[entry_channel];
      work_fade_in <= entry_fade_in;
      work_shift <= fade_select;
      work_factor <= entry_factor;
      work_mode_factor <= entry_mode_factor;
      work_new <= entry_new;
      work_old <= entry_old;
    end else if (phase[3]) begin
      work_old <= blended;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      work <= {{8{work_new[23]}}, work_new} - {{8{work_old[23]}}, work_old};
    end else if (phase[2] || phase[4]) begin
      work <= product;
    end else if (phase[3]) begin
      work <= {{8{blended[23]}}, blended};
    end
  end

  always_comb begin
    if (work_mute) begin
      result = 24'd0;
    end else if (work_fade_in) begin
      result = shifted;
    end else begin
      result = work_old - shifted;
    end
  end

  // A restart of the input while the sample is in the unit cancels its held
  // update, because the restart has already cleared the held value.
  always_ff @(posedge clk) begin
    if (accept) begin
      work_keep <= (take_direct ? ~direct_blend : (play_kind == 2'd0)) & ~restart[entry_input];
    end else if (restart[work_channel[4]]) begin
      work_keep <= 1'b0;
    end
  end

  assign output_push = phase[5];
  assign output_word = {work_channel, result};

  // update the channel's fade and held value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        held[ch] <= 24'd0;
        fade_active[ch] <= 1'b1;
        fade_position[ch] <= 8'd0;
      end
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (restart[ch / 16]) begin
          held[ch] <= 24'd0;
          fade_active[ch] <= 1'b1;
          fade_position[ch] <= 8'd0;
        end else begin
          if (take_direct && entry_channel == 5'(ch)) begin
            fade_active[ch] <= active_after;
            fade_position[ch] <= direct_factor[7:0];
          end
          // Keep the blend of a sample outside a fade, ahead of the mode fade and
          // mute. The fade's last sample leaves the starting value in place too.
          if (output_push && work_keep && work_channel == 5'(ch)) begin
            held[ch] <= work_old;
          end
        end
      end
    end
  end

endmodule
