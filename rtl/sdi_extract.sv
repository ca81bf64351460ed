// SDI audio packet extraction
module sdi_extract
  import afs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [39:0] sdi_data,
  input  logic        sdi_valid,
  input  logic        input_drop,
  output logic        offer_valid,
  output logic [3:0]  offer_channel,
  output logic [23:0] offer_sample,
  output logic [7:0]  offer_tag,
  output logic [2:0]  offer_align,
  output logic [7:0]  frame_tag,
  output logic        frame_start,
  output logic        live,
  output logic        live_clear,
  output logic        lost,
  output logic        corrected_event,
  output logic        uncorrectable_event,
  output logic        checksum_event,
  output logic        missing_event
);

  localparam logic [9:0] WORD_ZERO = 10'h000;
  localparam logic [9:0] WORD_ONES = 10'h3FF;
  localparam logic [9:0] AUDIO_COUNT = 10'h218;

  // one step of a lane's BCH encoder
  function automatic logic [5:0] bch_step(input logic [5:0] state, input logic data);
    logic       feedback;
    logic [5:0] next;
    feedback = state[0] ^ data;
    next[0] = state[1] ^ feedback;
    next[1] = state[2];
    next[2] = state[3] ^ feedback;
    next[3] = state[4] ^ feedback;
    next[4] = state[5] ^ feedback;
    next[5] = feedback;
    return next;
  endfunction

  // Syndrome of a single error at each of the 30 positions of a lane. An error
  // in a covered word is run through the encoder; an error in ECCk flips bit k.
  function automatic logic [29:0][5:0] single_error_syndromes();
    logic [29:0][5:0] result;
    logic [5:0]       state;
    for (int position = 0; position < 24; position++) begin
      state = 6'd0;
      for (int word = 0; word < 24; word++) begin
        state = bch_step(state, word == position);
      end
      result[position] = state;
    end
    for (int k = 0; k < 6; k++) begin
      result[24 + k] = 6'(1 << k);
    end
    return result;
  endfunction

  localparam logic [29:0][5:0] SYNDROME = single_error_syndromes();

  // encoder state after the ADF words 000, 3FF, 3FF, equal in every lane
  localparam logic [5:0] ADF_CHECK = bch_step(bch_step(bch_step(6'd0, 1'b0), 1'b1), 1'b1);

  // port register, chroma words only
  logic       beat_valid;
  logic [9:0] chroma [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      chroma[0] <= 10'd0;
      chroma[1] <= 10'd0;
    end else begin
      beat_valid <= sdi_valid;
      chroma[0] <= sdi_data[9:0];
      chroma[1] <= sdi_data[29:20];
    end
  end

  // timing reference 3FF 000 000 XYZ, keeping F, V and H of XYZ
  logic [9:0] history [3];
  logic       xyz_first;
  logic       xyz_second;
  logic [2:0] xyz;
  logic       sav_seen;
  logic       sav_field;
  logic       sav_vertical;

  assign xyz_first = beat_valid & (history[2] == WORD_ONES) & (history[1] == WORD_ZERO)
                   & (history[0] == WORD_ZERO);
  assign xyz_second = beat_valid & (history[1] == WORD_ONES) & (history[0] == WORD_ZERO)
                    & (chroma[0] == WORD_ZERO);
  assign xyz = xyz_first ? chroma[0][8:6] : chroma[1][8:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history[0] <= 10'd0;
      history[1] <= 10'd0;
      history[2] <= 10'd0;
      sav_seen <= 1'b0;
      sav_field <= 1'b0;
      sav_vertical <= 1'b0;
    end else begin
      if (beat_valid) begin
        history[2] <= history[0];
        history[1] <= chroma[0];
        history[0] <= chroma[1];
      end
      sav_seen <= (xyz_first | xyz_second) & ~xyz[0];
      sav_field <= xyz[2];
      sav_vertical <= xyz[1];
    end
  end

  // frame start: an SAV of line F = 0, V = 0 after an SAV with V or F set
  logic       blanking;
  logic       start_now;
  logic [7:0] tag_next;

  assign start_now = sav_seen & ~sav_field & ~sav_vertical & blanking;
  assign tag_next = frame_tag + {7'd0, start_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blanking <= 1'b0;
      frame_tag <= 8'd0;
      frame_start <= 1'b0;
    end else begin
      if (sav_seen) begin
        blanking <= sav_field | sav_vertical;
      end
      frame_tag <= tag_next;
      frame_start <= start_now;
    end
  end

  // packet walk state
  logic [1:0]      adf_seen;
  logic            active;
  logic [4:0]      index;
  logic [1:0]      group;
  logic [7:0][5:0] check;
  logic [7:0][5:0] syndrome;
  logic [8:0]      sum;
  logic [8:0]      cs;
  logic            done;
  logic [7:0]      store [3:29];

  // Walk both words of the beat in order: word index, ADF search and header
  // checks. The ADF search skips packet bodies.
  logic [1:0] adf_next;
  logic       active_next;
  logic [4:0] index_next;
  logic [1:0] taken;
  logic [1:0] adf_done;
  logic [4:0] word_index [2];
  logic       body;
  logic       did_ok;
  logic [9:0] word;

  always_comb begin
    adf_next = adf_seen;
    active_next = active;
    index_next = index;
    taken = 2'b00;
    adf_done = 2'b00;
    for (int k = 0; k < 2; k++) begin
      word = chroma[k];
      word_index[k] = index_next;
      body = active_next & (index_next >= 5'd6);
      did_ok = (word == 10'h2E7) | (word == 10'h1E6) | (word == 10'h1E5) | (word == 10'h2E4);
      if (beat_valid) begin

        // words 3 to 30 of a candidate or a packet
        if (active_next) begin
          taken[k] = 1'b1;
          if (index_next == 5'd3 && !did_ok) begin
            active_next = 1'b0;
          end
          if (index_next == 5'd5 && word != AUDIO_COUNT) begin
            active_next = 1'b0;
          end
          if (index_next == 5'd30) begin
            active_next = 1'b0;
          end
          index_next = index_next + 5'd1;
        end

        // ADF search
        if (body) begin
          adf_next = 2'd0;
        end else if (adf_next == 2'd2 && word == WORD_ONES) begin
          adf_next = 2'd0;
          adf_done[k] = 1'b1;
          active_next = 1'b1;
          index_next = 5'd3;
        end else if (word == WORD_ZERO) begin
          adf_next = 2'd1;
        end else if (adf_next == 2'd1 && word == WORD_ONES) begin
          adf_next = 2'd2;
        end else begin
          adf_next = 2'd0;
        end
      end
    end
  end

  // word roles: DID, encoded (3 to 23), summed (3 to 29), CS
  logic [1:0] first;
  logic [1:0] encoded;
  logic [1:0] summed;
  logic [1:0] closing;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      first[k] = taken[k] & (word_index[k] == 5'd3);
      encoded[k] = taken[k] & (word_index[k] <= 5'd23);
      summed[k] = taken[k] & (word_index[k] <= 5'd29);
      closing[k] = taken[k] & (word_index[k] == 5'd30);
    end
  end

  // Encoder and checksum candidates are formed from registers alone and
  // picked by the word roles, so the adders run beside the walk.
  logic [7:0][5:0] check_one;
  logic [7:0][5:0] check_two;
  logic [7:0][5:0] check_fresh;
  logic [7:0][5:0] check_second;
  logic [7:0][5:0] check_next;
  logic [7:0][5:0] syndrome_next;
  logic [8:0]      sum_one;
  logic [8:0]      sum_two;
  logic [8:0]      sum_pair;
  logic [8:0]      sum_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      check_one[lane] = bch_step(check[lane], chroma[0][lane]);
      check_two[lane] = bch_step(check_one[lane], chroma[1][lane]);
      check_fresh[lane] = bch_step(ADF_CHECK, chroma[1][lane]);
    end
  end

  assign sum_one = sum + chroma[0][8:0];
  assign sum_two = sum_one + chroma[1][8:0];
  assign sum_pair = chroma[0][8:0] + chroma[1][8:0];

  always_comb begin
    if (adf_done[1]) begin
      check_next = {8{ADF_CHECK}};
    end else if (adf_done[0]) begin
      check_next = check_fresh;
    end else if (encoded[1]) begin
      check_next = check_two;
    end else if (encoded[0]) begin
      check_next = check_one;
    end else begin
      check_next = check;
    end
  end

  // syndrome bit j from ECCj
  assign check_second = encoded[0] ? check_one : check;

  always_comb begin
    syndrome_next = syndrome;
    for (int j = 0; j < 6; j++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (taken[0] && word_index[0] == 5'(24 + j)) begin
          syndrome_next[lane][j] = check[lane][j] ^ chroma[0][lane];
        end
        if (taken[1] && word_index[1] == 5'(24 + j)) begin
          syndrome_next[lane][j] = check_second[lane][j] ^ chroma[1][lane];
        end
      end
    end
  end

  always_comb begin
    if (first[1]) begin
      sum_next = chroma[1][8:0];
    end else if (first[0]) begin
      sum_next = sum_pair;
    end else if (summed[1]) begin
      sum_next = sum_two;
    end else if (summed[0]) begin
      sum_next = sum_one;
    end else begin
      sum_next = sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adf_seen <= 2'd0;
      active <= 1'b0;
      index <= 5'd0;
      group <= 2'd0;
      check <= '0;
      syndrome <= '0;
      sum <= 9'd0;
      cs <= 9'd0;
      done <= 1'b0;
      for (int position = 3; position <= 29; position++) begin
        store[position] <= 8'd0;
      end
    end else begin
      adf_seen <= adf_next;
      active <= active_next;
      index <= index_next;
      check <= check_next;
      syndrome <= syndrome_next;
      sum <= sum_next;
      done <= |closing;
      if (first[0]) begin
        group <= ~chroma[0][1:0];
      end else if (first[1]) begin
        group <= ~chroma[1][1:0];
      end
      if (closing[0]) begin
        cs <= chroma[0][8:0];
      end else if (closing[1]) begin
        cs <= chroma[1][8:0];
      end
      for (int position = 3; position <= 29; position++) begin
        if (summed[0] && word_index[0] == 5'(position)) begin
          store[position] <= chroma[0][7:0];
        end else if (summed[1] && word_index[1] == 5'(position)) begin
          store[position] <= chroma[1][7:0];
        end
      end
    end
  end

  // syndrome decode, one flag a lane and position
  logic [7:0][29:0] flip;
  logic [7:0]       lane_fixed;
  logic [7:0]       lane_bad;
  logic [7:0]       raise;
  logic [7:0]       drop;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int position = 0; position < 30; position++) begin
        flip[lane][position] = (syndrome[lane] == SYNDROME[position]);
      end
      lane_fixed[lane] = |flip[lane];
      lane_bad[lane] = (syndrome[lane] != 6'd0) & ~lane_fixed[lane];
    end
  end

  // checksum change of each lane's correction in words 3 to 29
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      raise[lane] = 1'b0;
      drop[lane] = 1'b0;
      for (int position = 3; position <= 29; position++) begin
        raise[lane] = raise[lane] | (flip[lane][position] & ~store[position][lane]);
        drop[lane] = drop[lane] | (flip[lane][position] & store[position][lane]);
      end
    end
  end

  // stage 2: correction summary of a complete packet
  logic       judge;
  logic       any_fixed;
  logic       any_bad;
  logic [7:0] raise_sum;
  logic [7:0] drop_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge <= 1'b0;
      any_fixed <= 1'b0;
      any_bad <= 1'b0;
      raise_sum <= 8'd0;
      drop_sum <= 8'd0;
    end else begin
      judge <= done;
      if (done) begin
        any_fixed <= |lane_fixed;
        any_bad <= |lane_bad;
        raise_sum <= raise;
        drop_sum <= drop;
      end
    end
  end

  // stage 3: checksum after correction and the outcome. The next packet's DID
  // and DBN can rewrite sum, group and word 4 at the edge ending this cycle at
  // the earliest, so all three are read here.
  logic [8:0] corrected_sum;
  logic       sum_good;
  logic       accept;

  assign corrected_sum = sum + {1'b0, raise_sum} - {1'b0, drop_sum};
  assign sum_good = (corrected_sum == cs);
  assign accept = judge & ~any_bad & sum_good;

  // frame tag of the CS cycle, one edge after it
  logic [7:0] cs_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_tag <= 8'd0;
    end else if (|closing) begin
      cs_tag <= frame_tag - {7'd0, frame_start};
    end
  end

  // corrected block number against the one kept for the group
  logic [7:0] block_number;
  logic [7:0] kept [4];
  logic [7:0] kept_number;
  logic [7:0] after_one;
  logic [7:0] after_two;
  logic       judged;
  logic       gap_one;
  logic       gap_long;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      block_number[lane] = store[4][lane] ^ flip[lane][4];
    end
  end

  // audio clock phase, CLK words 6 and 7
  logic [15:0] phase;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      phase[lane] = store[6][lane] ^ flip[lane][6];
      phase[8 + lane] = store[7][lane] ^ flip[lane][7];
    end
  end

  assign kept_number = kept[group];
  assign after_one = (kept_number == 8'd255) ? 8'd1 : kept_number + 8'd1;
  assign after_two = (after_one == 8'd255) ? 8'd1 : after_one + 8'd1;
  assign judged = accept & live & enable & (block_number != 8'd0) & (kept_number != 8'd0);
  assign gap_one = judged & (block_number == after_two);
  assign gap_long = judged & (block_number != after_one) & (block_number != after_two);

  // keep block numbers only while the input is live and enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        kept[g] <= 8'd0;
      end
    end else if (!live || !enable) begin
      for (int g = 0; g < 4; g++) begin
        kept[g] <= 8'd0;
      end
    end else if (accept) begin
      kept[group] <= block_number;
    end
  end

  // corrected samples CH1 to CH4, from W0[7:4], W1, W2 and W3[3:0]
  logic [7:0]  sample_word [4][4];
  logic [23:0] fresh [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        for (int lane = 0; lane < 8; lane++) begin
          sample_word[n][j][lane] = store[8 + 4*n + j][lane] ^ flip[lane][8 + 4*n + j];
        end
      end
      fresh[n] = {sample_word[n][3][3:0], sample_word[n][2], sample_word[n][1], sample_word[n][0][7:4]};
    end
  end

  // events
  logic uncorrectable_pending;
  logic checksum_pending;
  logic corrected_pending;
  logic missing_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncorrectable_pending <= 1'b0;
      checksum_pending <= 1'b0;
      corrected_pending <= 1'b0;
      missing_pending <= 1'b0;
    end else begin
      uncorrectable_pending <= judge & any_bad;
      checksum_pending <= judge & ~any_bad & ~sum_good;
      corrected_pending <= accept & any_fixed;
      missing_pending <= gap_one | gap_long;
    end
  end

  assign uncorrectable_event = uncorrectable_pending & enable;
  assign checksum_event = checksum_pending & enable;
  assign corrected_event = corrected_pending & enable;
  assign missing_event = missing_pending & enable;

  // Offer the four samples, and once more after a one-packet gap. The samples
  // are held, because the next packet overwrites the stored words from the
  // edge ending t+5 on.
  logic        offer_pending;
  logic [1:0]  offer_number;
  logic [1:0]  offer_group;
  logic        offer_again;
  logic        offer_second;
  logic [23:0] held [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_pending <= 1'b0;
      offer_number <= 2'd0;
      offer_group <= 2'd0;
      offer_again <= 1'b0;
      offer_second <= 1'b0;
      offer_tag <= 8'd0;
    end else if (accept) begin
      offer_pending <= 1'b1;
      offer_number <= 2'd0;
      offer_group <= group;
      offer_again <= gap_one;
      offer_second <= 1'b0;
      offer_tag <= cs_tag;
    end else if (offer_pending) begin
      offer_number <= offer_number + 2'd1;
      if (offer_number == 2'd3) begin
        offer_pending <= offer_again;
        offer_again <= 1'b0;
        offer_second <= offer_again;
      end
    end
  end

  // rotate the held samples, so the offer comes straight from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        held[n] <= 24'd0;
      end
    end else if (accept) begin
      for (int n = 0; n < 4; n++) begin
        held[n] <= fresh[n];
      end
    end else if (offer_pending) begin
      for (int n = 0; n < 4; n++) begin
        held[n] <= held[(n + 1) % 4];
      end
    end
  end

  assign offer_valid = offer_pending & enable;
  assign offer_channel = {offer_group, offer_number};
  assign offer_sample = held[0];

  // Live after the first group-1 CH1 offer of a packet, lost after 16384
  // cycles without one. A drop or a long gap clears it, and a clear beats a
  // set at the same edge.
  logic        first_offer;
  logic [13:0] quiet;

  assign first_offer = offer_valid & (offer_group == 2'd0) & (offer_number == 2'd0) & ~offer_second;
  assign lost = live & ~first_offer & (quiet == 14'(LOSS_CYCLES - 1));
  assign live_clear = ~enable | input_drop | gap_long | lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      quiet <= 14'd0;
    end else if (!enable || input_drop || gap_long) begin
      live <= 1'b0;
      quiet <= 14'd0;
    end else if (first_offer) begin
      live <= 1'b1;
      quiet <= 14'd0;
    end else if (live) begin
      live <= ~lost;
      quiet <= quiet + 14'd1;
    end
  end

  // Match the packet's phase against group 1's last four CH1 offers, newest first, and group 1's
  // phase against the latest packet of each other group since group 1's last one.
  logic [3:0][15:0] phases;
  logic [3:0]       phases_valid;
  logic [15:0]      latest [1:3];
  logic [3:1]       latest_valid;
  logic [15:0]      packet_phase;
  logic             match_found;
  logic [1:0]       match_index;
  logic [3:1]       hit;
  logic [2:0]       align;

  always_comb begin
    match_found = 1'b0;
    match_index = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (phases_valid[j] && phases[j] == phase) begin
        match_found = 1'b1;
        match_index = 2'(j);
      end
    end
    for (int g = 1; g <= 3; g++) begin
      hit[g] = latest_valid[g] & (latest[g] == phase);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_phase <= 16'd0;
      align <= 3'd0;
    end else if (accept) begin
      packet_phase <= phase;
      align <= (group == 2'd0) ? hit : {match_found, match_index};
    end
  end

  // A stand-in carries no alignment, and only group 1's CH1 offer carries its hits.
  assign offer_align = (offer_again || (offer_group == 2'd0 && offer_number != 2'd0)) ? 3'd0 : align;

  // Keep the phases of group 1's writes since the input last restarted. A stand-in's own phase is
  // not known, so its entry is invalid.
  logic group1_offer;
  logic other_offer;

  assign group1_offer = offer_valid & (offer_group == 2'd0) & (offer_number == 2'd0);
  assign other_offer = offer_valid & (offer_group != 2'd0) & (offer_number == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phases <= '0;
      phases_valid <= '0;
    end else if (live_clear) begin
      phases_valid <= '0;
    end else if (group1_offer) begin
      phases <= {phases[2:0], packet_phase};
      phases_valid <= {phases_valid[2:0] & {3{live}}, ~offer_again};
    end else if (!live) begin
      phases_valid <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 1; g <= 3; g++) begin
        latest[g] <= 16'd0;
      end
      latest_valid <= '0;
    end else if (live_clear || (group1_offer && !offer_again)) begin
      latest_valid <= '0;
    end else if (other_offer) begin
      latest[offer_group] <= packet_phase;
      latest_valid[offer_group] <= 1'b1;
    end
  end

endmodule
