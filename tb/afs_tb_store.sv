// Frame store with random latency
module afs_tb_store (
  input  logic        clk,
  input  logic        rst_n,
  input  int          input_frames [2],
  input  logic [63:0] fs_wr_data,
  input  logic        fs_wr_valid,
  output logic        fs_wr_ready,
  input  logic [23:0] fs_rq_addr,
  input  logic [3:0]  fs_rq_tag,
  input  logic        fs_rq_valid,
  output logic        fs_rq_ready,
  output logic [63:0] fs_rd_data,
  output logic [3:0]  fs_rd_tag,
  output logic        fs_rd_valid,
  input  logic        fs_rd_ready
);

  import afs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // settings
  int wr_ready_pct = 100;
  int rq_ready_pct = 100;
  int delay_min = 2;
  int delay_max = 24;
  bit wr_hold = 0;
  bit rq_hold = 0;
  bit reverse = 0;
  int rq_budget = 0;
  longint rq_window_from = -1;
  longint rq_window_to = -1;
  int frame_samples = 8;
  bit check_frames [2];
  bit no_writes [2];
  bit check_dc [32];
  int expect_dc [32];
  int dc_checked = 0;
  int age_limit = 0;

  // contents and outstanding requests
  logic [63:0] memory [logic [23:0]];
  logic [3:0]  pending_tag [$];
  logic [63:0] pending_data [$];
  longint      pending_due [$];
  longint      pending_sent [$];
  bit          pending_stale [$];
  bit [15:0]   outstanding = '0;
  bit          presenting = 0;
  int          stale_delivered = 0;
  int          writes [2];
  int          requests [2];
  int          unwritten_reads = 0;

  // input frame received at each word's last write, and reads of words older than age_limit
  int          written_frame [logic [23:0]];
  int          stale_reads = 0;
  int          oldest_read = 0;

  // core reset and drain time
  bit          in_reset = 1;
  longint      reset_end = -1;
  int          drain_responses = 0;
  int          drain_checked = 0;
  longint      last_stale_at = 0;

  // words offered on the request and write links, for the valid rule
  bit          wr_offered = 0;
  logic [63:0] wr_offer;
  bit          rq_offered = 0;
  logic [27:0] rq_offer;

  // write-side state per channel
  bit          seen [32];
  bit          armed [32];
  logic [7:0]  last_tag [32];
  int          last_index [32];
  int          frame_count [32];
  logic [7:0]  newest_tag [2];
  int          frames_checked [2];
  bit          trace_frames = 0;

  initial begin
    fs_wr_ready = 1'b0;
    fs_rq_ready = 1'b0;
    fs_rd_valid = 1'b0;
    fs_rd_data = '0;
    fs_rd_tag = '0;
    for (int i = 0; i < 2; i++) begin
      check_frames[i] = 0;
      no_writes[i] = 0;
      writes[i] = 0;
      requests[i] = 0;
      frames_checked[i] = 0;
      newest_tag[i] = '0;
    end
    trace_frames = $test$plusargs("trace_frames");
    for (int c = 0; c < 32; c++) begin
      seen[c] = 0;
      armed[c] = 0;
      check_dc[c] = 0;
      expect_dc[c] = 0;
    end
  end

  // A word never written reads as a loud negative sample made from its address, so that a stale
  // read is heard at the output and told apart from silence. A word written long ago keeps its value.
  function automatic logic [63:0] unwritten_word(logic [23:0] address);
    return {address, 16'd0, 4'hA, address[19:0]};
  endfunction

  function automatic int pending_count();
    return pending_tag.size();
  endfunction

  // Check the write-side address rules and the frame length.
  function automatic void check_write(logic [63:0] word);
    logic [23:0] address;
    int input_index;
    int channel;
    logic [7:0] tag;
    int index;
    int expected;
    int tolerance;
    logic signed [23:0] sample;
    address = word[63:40];
    input_index = address[23];
    tag = address[22:15];
    index = address[14:4];
    channel = 16 * input_index + address[3:0];
    if (word[39:24] != 16'd0) begin
      error($sformatf("fs_wr_data %h has a nonzero pad field", word));
    end
    if (no_writes[input_index]) begin
      error($sformatf("frame-store write for input %0d, which is in direct mode: %h", input_index, word));
    end
    writes[input_index]++;
    if (check_dc[channel]) begin
      sample = word[23:0];
      tolerance = (expect_dc[channel] < 0 ? -expect_dc[channel] : expect_dc[channel]) / 1024 + 8;
      if (int'(sample) > expect_dc[channel] + tolerance || int'(sample) < expect_dc[channel] - tolerance) begin
        error($sformatf("channel %0d wrote %0d to the store for a constant input of %0d", channel, sample,
                        expect_dc[channel]));
      end
      dc_checked++;
    end
    if (seen[channel] && tag == last_tag[channel]) begin
      expected = last_index[channel] == 2047 ? 2047 : last_index[channel] + 1;
      if (index != expected) begin
        error($sformatf("channel %0d frame %0d: index %0d follows %0d", channel, tag, index, last_index[channel]));
      end
      frame_count[channel]++;
    end else begin
      if (seen[channel] && index != 0) begin
        error($sformatf("channel %0d: first sample of frame %0d has index %0d", channel, tag, index));
      end
      if (trace_frames && seen[channel] && channel % 16 == 0) begin
        $display("%0.3f ns: channel %0d wrote %0d samples of frame %0d", $realtime, channel, frame_count[channel],
                 last_tag[channel]);
      end
      if (seen[channel] && check_frames[input_index] && armed[channel]) begin
        if (tag != last_tag[channel] + 8'd1) begin
          error($sformatf("channel %0d: frame %0d follows frame %0d", channel, tag, last_tag[channel]));
        end
        if (frame_count[channel] != frame_samples) begin
          error($sformatf("channel %0d: stored frame %0d holds %0d samples, nominal %0d", channel,
                         last_tag[channel], frame_count[channel], frame_samples));
        end
        frames_checked[input_index]++;
      end
      frame_count[channel] = 1;
      armed[channel] = check_frames[input_index];
    end
    seen[channel] = 1;
    last_tag[channel] = tag;
    last_index[channel] = index;
    newest_tag[input_index] = tag;
    memory[address] = word;
    written_frame[address] = input_frames[input_index];
  endfunction

  // Check that a read names a word written at most age_limit input frames ago. The age is counted
  // in frames received on the link, which run on while the input writes nothing.
  function automatic void check_age(logic [23:0] address);
    int input_index;
    int age;
    input_index = address[23];
    if (age_limit <= 0 || !written_frame.exists(address)) begin
      return;
    end
    age = input_frames[input_index] - written_frame[address];
    oldest_read = age > oldest_read ? age : oldest_read;
    if (age > age_limit) begin
      stale_reads++;
      if (stale_reads == 1) begin
        error($sformatf("input %0d read frame %0d index %0d channel %0d, written %0d received frames ago (limit %0d)",
                        input_index, address[22:15], address[14:4], address[3:0], age, age_limit));
      end
    end
  endfunction

  // Record transfers at the edge.
  always @(posedge clk) begin
    if (fs_wr_valid && fs_wr_ready) begin
      check_write(fs_wr_data);
    end
    if (fs_rq_valid && reset_end >= 0 && cycle < reset_end + DRAIN_CYCLES) begin
      error($sformatf("fs_rq_valid %0d cycles after the core reset, inside the drain time", cycle - reset_end));
    end
    if (fs_rq_valid && fs_rq_ready) begin
      if (outstanding[fs_rq_tag]) begin
        fail($sformatf("fs_rq_tag %0d reused while outstanding", fs_rq_tag));
      end
      outstanding[fs_rq_tag] = 1'b1;
      requests[fs_rq_addr[23]]++;
      check_age(fs_rq_addr);
      if (rq_budget > 0) begin
        rq_budget--;
      end
      pending_tag.push_back(fs_rq_tag);
      pending_data.push_back(memory.exists(fs_rq_addr) ? memory[fs_rq_addr] : unwritten_word(fs_rq_addr));
      unwritten_reads += memory.exists(fs_rq_addr) ? 0 : 1;
      pending_due.push_back(cycle + longint'($urandom_range(delay_max, delay_min)));
      pending_sent.push_back(cycle);
      pending_stale.push_back(1'b0);
    end
    if (fs_rd_valid && fs_rd_ready) begin
      if (reset_end >= 0 && cycle < reset_end + DRAIN_CYCLES) begin
        drain_responses++;
      end
      if (pending_stale[0]) begin
        stale_delivered++;
      end else begin
        outstanding[pending_tag[0]] = 1'b0;
      end
      pending_tag.pop_front();
      pending_data.pop_front();
      pending_due.pop_front();
      pending_sent.pop_front();
      pending_stale.pop_front();
      presenting = 0;
    end

    // valid rules: no valid in reset, and a valid stays with its word until the transfer
    if (!rst_n) begin
      if (fs_wr_valid || fs_rq_valid || fs_rd_ready) begin
        error($sformatf("fs_wr_valid %b, fs_rq_valid %b, fs_rd_ready %b during rst_n", fs_wr_valid, fs_rq_valid,
                        fs_rd_ready));
      end
      wr_offered = 0;
      rq_offered = 0;
    end else begin
      if (wr_offered && (!fs_wr_valid || fs_wr_data != wr_offer)) begin
        error($sformatf("fs_wr_ word %h withdrawn or changed before its transfer", wr_offer));
      end
      if (rq_offered && (!fs_rq_valid || {fs_rq_addr, fs_rq_tag} != rq_offer)) begin
        error($sformatf("fs_rq_ request %h withdrawn or changed before its transfer", rq_offer));
      end
      wr_offered = fs_wr_valid && !fs_wr_ready;
      wr_offer = fs_wr_data;
      rq_offered = fs_rq_valid && !fs_rq_ready;
      rq_offer = {fs_rq_addr, fs_rq_tag};
      if (!in_reset && reset_end >= 0 && cycle > reset_end + 2 && !fs_rd_ready) begin
        error("fs_rd_ready low out of reset");
      end
    end
  end

  // Drive readies and responses; the response on the port is kept at the head of the queues.
  always @(negedge clk) begin
    int pick;
    int due [$];
    longint spread;
    if (!rst_n) begin
      outstanding = '0;
      for (int i = 0; i < pending_stale.size(); i++) begin
        pending_stale[i] = 1'b1;
      end
      for (int c = 0; c < 32; c++) begin
        seen[c] = 0;
      end
      in_reset = 1;
    end else if (in_reset) begin

      // Answer the requests cut by the reset out of order once it ends, the last one just within
      // the store's limit of 4096 cycles from its transfer, and so near the end of the drain time.
      in_reset = 0;
      reset_end = cycle;
      last_stale_at = 0;
      for (int i = 0; i < pending_stale.size(); i++) begin
        if (pending_stale[i]) begin
          spread = pending_sent[i] + 3000 - cycle;
          pending_due[i] = cycle + 1 + (spread > 0 ? longint'($urandom_range(int'(spread))) : 0);
        end
      end
      for (int i = pending_stale.size() - 1; i >= 0; i--) begin
        if (pending_stale[i]) begin
          pending_due[i] = pending_sent[i] + DRAIN_CYCLES - 8;
          last_stale_at = pending_due[i];
          break;
        end
      end
    end
    fs_wr_ready <= !wr_hold && $urandom_range(99) < wr_ready_pct;
    if ((cycle >= rq_window_from && cycle <= rq_window_to) || (rq_budget > 0 && fs_rq_valid)) begin
      fs_rq_ready <= 1'b1;
    end else begin
      fs_rq_ready <= !rq_hold && $urandom_range(99) < rq_ready_pct;
    end
    if (!presenting) begin
      due.delete();
      for (int i = 0; i < pending_due.size(); i++) begin
        if (pending_due[i] <= cycle) begin
          due.push_back(i);
        end
      end
      if (due.size() > 0) begin
        pick = reverse ? due[due.size() - 1] : due[$urandom_range(due.size() - 1)];
        pending_tag.push_front(pending_tag[pick]);
        pending_data.push_front(pending_data[pick]);
        pending_due.push_front(pending_due[pick]);
        pending_sent.push_front(pending_sent[pick]);
        pending_stale.push_front(pending_stale[pick]);
        pending_tag.delete(pick + 1);
        pending_data.delete(pick + 1);
        pending_due.delete(pick + 1);
        pending_sent.delete(pick + 1);
        pending_stale.delete(pick + 1);
        presenting = 1;
      end
    end
    fs_rd_valid <= presenting;
    if (presenting) begin
      fs_rd_tag <= pending_tag[0];
      fs_rd_data <= pending_data[0];
    end
  end

endmodule
