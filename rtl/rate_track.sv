// Input rate tracking
module rate_track
  import afs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic              live,
  input  logic              direct,
  input  logic              frame_start,
  input  logic              gen_tick,
  input  logic [15:0]       write_count,
  input  logic [7:0]        target,
  input  logic [3:0]        kp,
  input  logic [4:0]        ki,
  input  logic [3:0]        kf,
  input  logic [10:0]       frame_base,
  input  logic [4:0]        frame_pattern,
  output logic              restart,
  output logic              running,
  output logic              credit_tick,
  output logic [STEP_W-1:0] step,
  output logic [STEP_W-1:0] issue_step,
  output logic [POS_W-1:0]  track_position
);

  localparam logic signed [33:0] STEP_LOW = $signed(34'(STEP_ONE)) - 34'sd32768;
  localparam logic signed [33:0] STEP_HIGH = $signed(34'(STEP_ONE)) + 34'sd32768;

  logic signed [31:0] integral;
  logic [31:0]        phase;
  logic [31:0]        increment;
  logic [11:0]        count;
  logic [2:0]         sequence_index;

  assign restart = ~(enable & live);

  // fill error, clamped to 8 bits
  logic [15:0]       fill_difference;
  logic              error_high;
  logic              error_low;
  logic signed [7:0] fill_error_now;
  logic signed [7:0] fill_error;

  assign fill_difference = write_count - track_position[POS_W-1:21] - {8'd0, target};
  assign error_high = ~fill_difference[15] & (fill_difference[14:7] != 8'h00);
  assign error_low = fill_difference[15] & (fill_difference[14:7] != 8'hFF);
  assign fill_error_now = error_high ? 8'sd127 : (error_low ? -8'sd128 : $signed(fill_difference[7:0]));

  // Register the fill error every cycle, so that a tick uses the error of the cycle before it. The
  // whole error, integral and clamp in one cycle missed the clock by 0.1 ns after routing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_error <= 8'sd0;
    end else begin
      fill_error <= fill_error_now;
    end
  end

  // Proportional and integral terms. The integral is shifted apart from the
  // fill error, which keeps its path short:
  //   (integral + (e << 16)) >>> ki = (integral >>> ki) + ((e << 16) >>> ki) + carry
  // The carry is 1 when ki > 16 and the low ki - 16 bits of e and of
  // integral[31:16] overflow together.
  logic signed [23:0] error_scaled;
  logic signed [33:0] integral_base;
  logic [3:0]         low_bits;
  logic [15:0]        low_mask;
  logic [16:0]        low_sum;
  logic               low_carry;
  logic signed [33:0] integral_term;

  assign error_scaled = {fill_error, 16'd0};
  assign integral_base = $signed(34'(STEP_ONE)) + 34'(integral >>> ki);

  assign low_bits = 4'(ki - 5'd16);
  assign low_mask = (ki > 5'd16) ? ~(16'hFFFF << low_bits) : 16'h0000;
  assign low_sum = {1'b0, integral[31:16] & low_mask} + {1'b0, 16'(fill_error) & low_mask};
  assign low_carry = |(low_sum & ~{1'b0, low_mask});

  // saturate the integral at 32 bits
  logic signed [16:0] top_sum;
  logic               saturate_high;
  logic               saturate_low;
  logic signed [31:0] integral_next;
  logic signed [31:0] limit_shifted;

  assign top_sum = $signed({integral[31], integral[31:16]}) + 17'(fill_error);
  assign saturate_high = (top_sum > 17'sd32767);
  assign saturate_low = (top_sum < -17'sd32768);

  always_comb begin
    if (saturate_high) begin
      integral_next = 32'sh7FFF_FFFF;
    end else if (saturate_low) begin
      integral_next = 32'sh8000_0000;
    end else begin
      integral_next = {top_sum[15:0], integral[15:0]};
    end
  end

  // A saturated integral contributes its limit, shifted, in place of the sum.
  logic               saturated;
  logic               carry_in;
  logic signed [33:0] term_base;
  logic signed [33:0] term_added;

  assign saturated = saturate_high | saturate_low;
  assign limit_shifted = saturate_high ? (32'sh7FFF_FFFF >>> ki) : (32'sh8000_0000 >>> ki);
  assign term_base = saturated ? $signed(34'(STEP_ONE)) : integral_base;
  assign term_added = saturated ? 34'(limit_shifted) : 34'(error_scaled >>> ki);
  assign carry_in = low_carry & ~saturated;
  assign integral_term = term_base + term_added + 34'(carry_in);

  logic signed [33:0] step_sum;
  logic [STEP_W-1:0]  step_next;

  assign step_sum = integral_term + 34'(error_scaled >>> kp);

  // clamp the ratio to 1 +- 2^-6
  always_comb begin
    if (step_sum < STEP_LOW) begin
      step_next = STEP_LOW[STEP_W-1:0];
    end else if (step_sum > STEP_HIGH) begin
      step_next = STEP_HIGH[STEP_W-1:0];
    end else begin
      step_next = step_sum[STEP_W-1:0];
    end
  end

  // frame-locked oscillator, stepping only in stored mode
  logic [32:0] phase_sum;
  logic        carry;
  logic        oscillate;
  logic        correct;

  assign phase_sum = {1'b0, phase} + {1'b0, increment};
  assign oscillate = running & ~direct;
  assign correct = oscillate & frame_start;
  assign carry = phase_sum[32];
  assign credit_tick = running & (direct ? gen_tick : carry);

  // pick the pattern bit of this frame
  logic pattern_bit;

  always_comb begin
    case (sequence_index)
      3'd0: pattern_bit = frame_pattern[0];
      3'd1: pattern_bit = frame_pattern[1];
      3'd2: pattern_bit = frame_pattern[2];
      3'd3: pattern_bit = frame_pattern[3];
      3'd4: pattern_bit = frame_pattern[4];
      default: pattern_bit = 1'b0;
    endcase
  end

  // Phase error at the frame start: the carries against the nominal count,
  // with the top 12 phase bits less one half as the fraction of a carry. The
  // half moves into the upper part, which is then only a 13-bit difference.
  logic               half_below;
  logic signed [12:0] upper_error;
  logic [11:0]        lower_error;
  logic               clamp_high;
  logic               clamp_low;

  assign half_below = ~phase[31];
  assign upper_error = $signed({1'b0, count}) - $signed({2'b00, frame_base})
                     - 13'(pattern_bit) - 13'(half_below);
  assign lower_error = {half_below, phase[30:20]};

  // clamp to +-2^15
  assign clamp_high = (upper_error > 13'sd8) | ((upper_error == 13'sd8) & (lower_error != 12'd0));
  assign clamp_low = (upper_error < -13'sd8);

  // Scale the error before the clamp and the clamp limits alike, which gives
  // the same result because the shifts keep the order, and keeps the clamp
  // off the path to the increment. A clamped error has no fraction bits.
  logic signed [31:0] error_shifted;
  logic signed [31:0] correction;
  logic [11:0]        phase_error;

  assign error_shifted = 32'((33'($signed({upper_error, lower_error})) <<< 8) >>> kf);

  always_comb begin
    if (clamp_high) begin
      correction = 32'sh0080_0000 >>> kf;
    end else if (clamp_low) begin
      correction = -32'sh0080_0000 >>> kf;
    end else begin
      correction = error_shifted;
    end
  end

  assign phase_error = (clamp_high | clamp_low) ? 12'd0 : lower_error;

  // oscillator state
  // At a frame start the add of the cycle is kept, and its carry is the
  // first credit tick of the new frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      increment <= NCO_START;
      count <= 12'd0;
      sequence_index <= 3'd0;
    end else if (restart) begin
      phase <= 32'd0;
      increment <= NCO_START;
      count <= 12'd0;
      sequence_index <= 3'd0;
    end else if (correct) begin
      phase <= phase + increment - {phase_error, 20'd0};
      increment <= increment - correction;
      count <= {11'd0, carry};
      sequence_index <= (sequence_index == 3'd4) ? 3'd0 : sequence_index + 3'd1;
    end else if (oscillate) begin
      phase <= phase_sum[31:0];
      count <= count + {11'd0, carry};
    end
  end

  // start and fill loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      track_position <= '0;
      step <= STEP_ONE;
      issue_step <= STEP_ONE;
      integral <= 32'sd0;
    end else if (restart) begin
      running <= 1'b0;
      track_position <= '0;
      step <= STEP_ONE;
      issue_step <= STEP_ONE;
      integral <= 32'sd0;
    end else begin
      if (write_count >= {8'd0, target}) begin
        running <= 1'b1;
      end
      if (credit_tick) begin
        track_position <= track_position + POS_W'(step);
        // The channels advance by the step that the tracker has just added, so a channel that
        // keeps up stands exactly at the tracked position at every tick.
        issue_step <= step;
        step <= step_next;
        integral <= integral_next;
      end
    end
  end

endmodule
