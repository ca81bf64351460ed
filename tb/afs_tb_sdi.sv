// SDI source with embedded audio
module afs_tb_sdi #(
  parameter int INPUT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [39:0] data,
  output logic        valid
);

  import afs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // settings
  bit active = 0;
  bit audio = 1;
  bit gaps = 1;
  bit count_blocks = 1;
  int ppm = 0;
  int frame_samples = 8;
  longint frame_period = 0;
  bit single = 0;
  bit dense = 0;
  bit hold_frames = 0;
  int quick_frames = 0;

  // samples whose packets are not sent, and a sample whose group-1 packet waits at the head of the
  // link until hold_sample is set back to -1
  int hole_from = -1;
  int hole_length = 0;
  int hold_sample = -1;
  bit held = 0;

  // line timing in 1/256 cycle
  longint now = 0;
  longint next_line = 0;
  longint line_period = 0;
  int line = 0;
  longint next_frame = 0;

  // stream state, with the first word of the held packet marked in bit 12
  logic [12:0] words [$];
  int sample_number = 0;
  int burst_left = 0;
  logic [7:0] block_number [4];

  // Block numbers as the extractor keeps them: packets lost since the last accepted one of each
  // group, and whether it has a number to judge the next one against.
  int lost [4];
  bit judged [4];

  // faults waiting for a packet of their group
  int fault_group [$];
  fault_t fault_kind [$];
  int fault_word [$];

  // what a correct extractor must count and accept
  int frames_sent = 0;
  int corrected = 0;
  int uncorrectable = 0;
  int checksum_bad = 0;
  int missing = 0;
  int restarts = 0;
  int accepted [16];
  longint last_group1 = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    for (int g = 0; g < 4; g++) begin
      block_number[g] = 8'd1;
      lost[g] = 0;
      judged[g] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      accepted[c] = 0;
    end
  end

  // Start the link with lines at the nominal rate plus ppm.
  task automatic start(int offset_ppm);
    ppm = offset_ppm;
    line_period = (longint'(TICK_PAIR) * 256 * 1000000) / (1000000 + ppm) / (single ? 2 : 1);
    next_line = now + 256;
    forget_blocks();
    active = 1;
    $display("%0.3f ns: sdi%0d: link up, %0d ppm, %0d samples a frame", $realtime, INPUT, ppm, frame_samples);
  endtask

  // Start frames every so many cycles at the link's rate, apart from the lines.
  task automatic frame_timer(longint cycles);
    frame_period = (cycles * 256 * 1000000) / (1000000 + ppm);
    next_frame = now + frame_period;
  endtask

  // Queue a flipped bit in every lane of one word of the next packet of a group.
  task automatic inject_word(int group, int word);
    fault_group.push_back(group);
    fault_kind.push_back(FAULT_WORD);
    fault_word.push_back(word);
  endtask

  // Queue a fault for the next packet of a group.
  task automatic inject(int group, fault_t kind);
    fault_group.push_back(group);
    fault_kind.push_back(kind);
    fault_word.push_back(-1);
  endtask

  // The extractor keeps no block number while the input is not live. A restart also leaves the
  // next group-1 packet unkept unless a group-1 packet made it, since that packet arrives before
  // the input is live again.
  bit group1_unkept = 0;

  function automatic void forget_blocks(bit by_group1 = 0);
    for (int g = 0; g < 4; g++) begin
      lost[g] = 0;
      judged[g] = 0;
    end
    group1_unkept = !by_group1;
  endfunction

  // Count what the extractor makes of a packet of a group, lost or accepted.
  function automatic void judge_blocks(int group, bit good);
    int g;
    int copies;
    g = group - 1;
    if (!good) begin
      lost[g]++;
      return;
    end
    copies = 1;
    if (count_blocks && judged[g] && lost[g] == 1) begin
      copies = 2;
      missing++;
    end
    for (int c = 0; c < 4; c++) begin
      accepted[4 * g + c] += copies;
    end
    if (count_blocks && judged[g] && lost[g] >= 2) begin
      missing++;
      restarts++;
      forget_blocks(g == 0);
      return;
    end
    lost[g] = 0;
    if (g == 0 && group1_unkept) begin
      group1_unkept = 0;
      judged[g] = 0;
    end else begin
      judged[g] = count_blocks;
    end
  endfunction

  function automatic void push_trs(bit blank, bit eav, bit frame_start);
    logic [9:0] xyz;
    xyz = {1'b1, 1'b0, blank, eav, blank ^ eav, eav, blank, blank ^ eav, 2'b00};
    words.push_back({2'b00, 10'h3FF});
    words.push_back({2'b00, 10'h000});
    words.push_back({2'b00, 10'h000});
    words.push_back({1'b0, frame_start, xyz});
  endfunction

  function automatic void push_packet(int group, int n);
    logic [30:0][9:0] w;
    logic signed [23:0] value;
    logic [5:0][7:0] ecc;
    int index;
    int lane;
    int other;
    int kind;
    int word;
    bit sent;
    bit good;
    bit fixed;
    bit in_hole;

    // header
    w[0] = 10'h000;
    w[1] = 10'h3FF;
    w[2] = 10'h3FF;
    w[3] = group_did(group);
    w[4] = udw(count_blocks ? block_number[group-1] : 8'd0);
    if (count_blocks) begin
      block_number[group-1] = block_number[group-1] == 8'd255 ? 8'd1 : block_number[group-1] + 8'd1;
    end
    w[5] = 10'h218;
    w[6] = udw(8'(n));
    w[7] = udw(8'(n >> 8));

    // four channel samples
    for (int c = 0; c < 4; c++) begin
      value = sample_value(16 * INPUT + 4 * (group - 1) + c, n);
      w[8 + 4*c] = udw({value[3:0], n % 192 == 0, 3'b000});
      w[9 + 4*c] = udw(value[11:4]);
      w[10 + 4*c] = udw(value[19:12]);
      w[11 + 4*c] = udw({^value, 3'b000, value[23:20]});
    end

    // check words
    ecc = bch_ecc(w[23:0]);
    for (int k = 0; k < 6; k++) begin
      w[24 + k] = udw(ecc[k]);
    end
    w[30] = checksum(w);

    // apply a queued fault
    kind = -1;
    in_hole = hole_from >= 0 && n >= hole_from && n < hole_from + hole_length;
    for (int f = 0; f < fault_group.size() && !in_hole; f++) begin
      if (fault_group[f] == group) begin
        kind = int'(fault_kind[f]);
        word = fault_word[f];
        fault_group.delete(f);
        fault_kind.delete(f);
        fault_word.delete(f);
        break;
      end
    end
    sent = 1;
    good = 1;
    fixed = 0;
    lane = $urandom_range(7);
    index = $urandom_range(6, 23);
    case (kind)
      FAULT_WORD: begin
        w[word][7:0] = ~w[word][7:0];
        fixed = 1;
      end
      FAULT_COVERED: begin
        index = $urandom_range(0, 18);
        index = index == 0 ? 4 : index + 5;
        w[index][lane] = ~w[index][lane];
        fixed = 1;
      end
      FAULT_ECC: begin
        index = 24 + $urandom_range(5);
        w[index][lane] ^= 1'b1;
        fixed = 1;
      end
      FAULT_TWO_LANES: begin
        other = (lane + 1 + $urandom_range(6)) % 8;
        w[index][lane] ^= 1'b1;
        index = $urandom_range(6, 29);
        w[index][other] ^= 1'b1;
        fixed = 1;
      end
      FAULT_DOUBLE, FAULT_DOUBLE_AND_CS: begin
        other = $urandom_range(6, 29);
        if (other == index) begin
          other = 29;
        end
        w[index][lane] ^= 1'b1;
        w[other][lane] ^= 1'b1;
        if (kind == FAULT_DOUBLE_AND_CS) begin
          w[30][3] ^= 1'b1;
        end
        uncorrectable++;
        good = 0;
      end
      FAULT_CHECKSUM: begin
        w[30][0] ^= 1'b1;
        checksum_bad++;
        good = 0;
      end
      FAULT_BIT8: begin
        w[9][8] ^= 1'b1;
        checksum_bad++;
        good = 0;
      end
      FAULT_COVERED_AND_CS: begin
        w[index][lane] ^= 1'b1;
        w[30][1] ^= 1'b1;
        checksum_bad++;
        good = 0;
      end
      FAULT_BIT9: w[10][9] ^= 1'b1;
      FAULT_CS_BIT9: w[30][9] ^= 1'b1;
      FAULT_NOT_AUDIO: begin
        w[5] = 10'h217;
        good = 0;
      end
      FAULT_MISSING: begin
        sent = 0;
        good = 0;
      end
      default: ;
    endcase
    if (in_hole) begin
      sent = 0;
      good = 0;
    end
    if (fixed) begin
      corrected++;
    end
    judge_blocks(group, good);

    // queue the words, marking the CS of a good group-1 packet
    if (sent) begin
      for (int i = 0; i < 31; i++) begin
        words.push_back({i == 0 && group == 1 && n == hold_sample, i == 30 && good && group == 1, 1'b0, w[i]});
      end
    end
  endfunction

  function automatic void push_sample();
    for (int g = 1; g <= 4; g++) begin
      push_packet(g, sample_number);
    end
    sample_number++;
  endfunction

  // One line: EAV, two samples of audio in the blanking, SAV. While frames are held every line is
  // a blanking line, so that no SAV of a line starts a frame.
  function automatic void push_line(bit with_audio);
    bit blank;
    blank = hold_frames || (frame_period == 0 && line == 0);
    push_trs(blank, 1'b1, 1'b0);
    if (with_audio) begin
      push_sample();
      if (!single) begin
        push_sample();
      end
    end

    // Leave four beats of blanking before the SAV, so that a frame start never falls among the
    // offers of the packet before it.
    for (int i = 0; i < 8; i++) begin
      words.push_back({2'b00, 10'h200});
    end
    push_trs(blank, 1'b0, frame_period == 0 && !hold_frames && line == 1);
    line = (line + 1) % (frame_samples / 2);
  endfunction

  function automatic bit at_hold(int position);
    return hold_sample >= 0 && words.size() > position && words[position][12];
  endfunction

  function automatic logic [9:0] next_word();
    logic [12:0] word;
    if (words.size() == 0) begin
      return 10'h200;
    end
    word = words.pop_front();
    if (word[10]) begin
      frames_sent++;
    end
    if (word[11]) begin
      last_group1 = cycle;
    end
    return word[9:0];
  endfunction

  // Drive one beat a cycle.
  always @(negedge clk) begin
    logic [9:0] first;
    logic [9:0] second;
    now += 256;
    // With a frame timer, a blanking SAV and an active SAV mark each frame start between the lines.
    if (active && frame_period > 0 && now >= next_frame) begin
      push_trs(1'b1, 1'b0, 1'b0);
      push_trs(1'b0, 1'b0, 1'b1);
      next_frame += frame_period;
    end
    // quick frames of two SAVs, between the lines
    if (active && quick_frames > 0 && words.size() < 64) begin
      push_trs(1'b1, 1'b0, 1'b0);
      push_trs(1'b0, 1'b0, 1'b1);
      quick_frames--;
    end
    if (active && now >= next_line) begin
      push_line(audio);
      next_line += line_period;
    end

    // A burst sends whole lines at once, so the frame tags advance with the audio. A dense burst
    // sends packets alone, with no timing reference between them.
    if (active && burst_left > 0 && words.size() < 64 && dense) begin
      push_sample();
      burst_left--;
    end else if (active && burst_left > 0 && words.size() < 64) begin
      push_line(1'b1);
      burst_left -= single ? 1 : 2;
      next_frame -= frame_period > 0 ? line_period : 0;
    end
    if (!active) begin
      words.delete();
      burst_left = 0;
    end else if (burst_left < 0) begin
      burst_left = 0;
    end
    held = active && at_hold(0);
    if (active && !held && !(gaps && $urandom_range(15) == 0)) begin
      first = next_word();
      second = at_hold(0) ? 10'h200 : next_word();
      data <= {10'h040, second, 10'h040, first};
      valid <= 1'b1;
    end else begin
      valid <= 1'b0;
    end
    if (!rst_n) begin
      frames_sent = 0;
    end
  end

endmodule
