// Interpolation engine
module engine
  import afs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,

  input  logic                      tap_valid,
  input  logic                      tap_first,
  input  logic                      tap_last,
  input  logic [1:0]                tap_bank,
  input  logic [1:0]                tap_parity,
  input  logic                      tap_mirror,
  input  logic                      tap_swap,
  input  logic                      tap_below,
  input  logic [15:0]               tap_fraction,
  input  logic [4:0]                tap_channel,
  input  logic                      tap_slip,
  input  logic                      tap_direct,

  input  logic [DLINE_SRAMS*32-1:0] dline_dout1,
  input  logic [63:0]               coef_dout1,
  input  logic [17:0]               coef_below,

  output logic                      out_valid,
  output logic [4:0]                out_channel,
  output logic [23:0]               out_sample,
  output logic [7:0]                out_tag,
  output logic                      out_slip,
  output logic                      out_direct
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANK_BITS = $clog2(DLINE_SRAMS / LANES);

  // The coefficient crossbar below serves exactly two lanes.
  if (LANES != 2) begin : g_lanes_check
    $error("engine: the coefficient crossbar supports LANES = 2 only");
  end

  // gate the lane clock while any tap or stage is active
  logic       lane_clk;
  logic [5:1] stage_valid;
  logic       lane_active;

  assign lane_active = tap_valid | (|stage_valid);

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lane_active),
    .test_enable (scan_mode),
    .gclk        (lane_clk)
  );

  // delay the tap controls, one stage a cycle
  logic [5:1]           stage_first;
  logic [5:1]           stage_last;
  logic [BANK_BITS-1:0] bank_q;
  logic [LANE_BITS-1:0] parity_q;
  logic                 swap_q;
  logic                 below_q;
  logic                 mirror_q;
  logic [15:0]          fraction_q;
  logic                 mirror_hold;
  logic [16:0]          weight_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      bank_q <= '0;
      parity_q <= '0;
      swap_q <= 1'b0;
      below_q <= 1'b0;
      mirror_q <= 1'b0;
      fraction_q <= '0;
      mirror_hold <= 1'b0;
      weight_q <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], tap_valid};
      stage_first <= {stage_first[4:1], tap_first};
      stage_last <= {stage_last[4:1], tap_last};
      bank_q <= tap_bank[BANK_BITS-1:0];
      parity_q <= tap_parity[LANE_BITS-1:0];
      swap_q <= tap_swap;
      below_q <= tap_below;
      mirror_q <= tap_mirror;
      fraction_q <= tap_fraction;
      mirror_hold <= mirror_q;
      weight_q <= mirror_q ? 17'h1_0000 - {1'b0, fraction_q} : {1'b0, fraction_q};
    end
  end

  // split the memory buses
  logic [31:0] dline_word [DLINE_SRAMS];
  logic [31:0] coef_word [2];

  for (genvar m = 0; m < DLINE_SRAMS; m++) begin : g_dline_word
    assign dline_word[m] = dline_dout1[32*m +: 32];
  end

  assign coef_word[0] = coef_dout1[31:0];
  assign coef_word[1] = coef_dout1[63:32];

  // run the lanes
  logic [31:0]             lane_sample_word [LANES];
  logic signed [ACC_W-1:0] lane_acc [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANE_BITS-1:0] offset;

    // take sample I + l from the bank's SRAM (I + l) mod LANES
    assign offset = parity_q + LANE_BITS'(l);
    assign lane_sample_word[l] = dline_word[{offset, bank_q}];

    // The word below tap 0 takes the whole c of tap 0, phase 0 as its difference, so the last
    // lane carries an 18-bit difference and widens each stored word's to match.
    localparam int SLOPE_W = (l == LANES - 1) ? 18 : 14;

    logic [31:0]          stored_word;
    logic [18+SLOPE_W-1:0] lane_coef_word;

    assign stored_word = coef_word[1'(l % 2) ^ swap_q];

    if (l == LANES - 1) begin : g_below
      assign lane_coef_word = below_q ? {18'd0, coef_below}
                                      : {stored_word[31:14], {4{stored_word[13]}}, stored_word[13:0]};
    end else begin : g_stored
      assign lane_coef_word = stored_word;
    end

    mac_lane #(.SLOPE_W(SLOPE_W)) u_mac_lane (
      .clk       (lane_clk),
      .rst_n     (rst_n),
      .load      (stage_valid[1]),
      .sample_in (lane_sample_word[l][23:0]),
      .word_in   (lane_coef_word),
      .weight    (weight_q),
      .mirrored  (mirror_hold),
      .first     (stage_first[5]),
      .acc       (lane_acc[l])
    );
  end

  // capture the frame tag of tap 32, which lane 0 reads first in the mirrored half
  logic [7:0] tag_q;
  logic       tag_take;

  assign tag_take = stage_valid[1] & mirror_q & ~mirror_hold;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else if (tag_take) begin
      tag_q <= lane_sample_word[0][31:24];
    end
  end

  // hold the sample fields from the last tap cycle
  logic [4:0] channel_q;
  logic       slip_q;
  logic       direct_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= '0;
      slip_q <= 1'b0;
      direct_q <= 1'b0;
    end else if (tap_last) begin
      channel_q <= tap_channel;
      slip_q <= tap_slip;
      direct_q <= tap_direct;
    end
  end

  // sum the lanes, round and saturate
  logic signed [ACC_W-1:0] lane_sum;
  logic signed [ACC_W-1:0] rounded;
  logic signed [ACC_W-18:0] scaled;
  logic [23:0]             saturated;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + lane_acc[l];
    end
  end

  assign rounded = lane_sum + ACC_W'(65536);
  assign scaled = (ACC_W-17)'(rounded >>> 17);

  always_comb begin
    if (scaled[ACC_W-18] && !(&scaled[ACC_W-19:23])) begin
      saturated = 24'h80_0000;
    end else if (!scaled[ACC_W-18] && (|scaled[ACC_W-19:23])) begin
      saturated = 24'h7F_FFFF;
    end else begin
      saturated = scaled[23:0];
    end
  end

  // register the result in the cycle after the last accumulate, and assert
  // out_valid one cycle later
  // The fields are loaded one edge ahead of out_valid. They hold until the
  // next sample's result, at least a tap period later, and the destinations
  // read them only with out_valid.
  logic sum_ready;
  logic output_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ready <= 1'b0;
      output_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sum_ready <= stage_last[5];
      output_ready <= sum_ready;
      out_valid <= output_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_channel <= '0;
      out_sample <= '0;
      out_tag <= '0;
      out_slip <= 1'b0;
      out_direct <= 1'b0;
    end else if (sum_ready) begin
      out_channel <= channel_q;
      out_sample <= saturated;
      out_tag <= tag_q;
      out_slip <= slip_q;
      out_direct <= direct_q;
    end
  end

endmodule
