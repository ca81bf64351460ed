// Delay-line write queues
module dline_write
  import afs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [1:0]               offer_valid,
  input  logic [7:0]               offer_channel,
  input  logic [47:0]              offer_sample,
  input  logic [15:0]              offer_tag,
  input  logic [5:0]               offer_align,
  input  logic [1:0]               flush,
  input  logic [1:0]               restart,

  input  logic [CHANNELS-1:0]      full,
  input  logic [CHANNELS*7-1:0]    write_slot,

  output logic                     wr_valid,
  output logic [4:0]               wr_channel,
  output logic [2:0]               wr_align,
  output logic [DLINE_SRAMS-1:0]   sram_csb,
  output logic [8:0]               sram_addr,
  output logic [31:0]              sram_din,
  output logic [1:0]               dropped_event,
  output logic [1:0]               input_drop
);

  localparam int DEPTH = 12;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = $clog2(CHANNELS_PER_GROUP);

  // queue heads, entries {alignment, tag, sample, channel}
  logic [38:0] head [2];
  logic [38:0] incoming [2];
  logic [1:0]  head_valid;
  logic [1:0]  take;
  logic [1:0]  lost;

  for (genvar i = 0; i < 2; i++) begin : g_incoming
    assign incoming[i] = {offer_align[3*i +: 3], offer_tag[8*i +: 8], offer_sample[24*i +: 24], offer_channel[4*i +: 4]};
  end

  // take input 0 first
  assign take[0] = head_valid[0];
  assign take[1] = head_valid[1] & ~head_valid[0];

  // Input 0 is written in the cycle after its offer, so its queue never holds
  // more than the head.
  assign lost[0] = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head[0] <= '0;
      head_valid[0] <= 1'b0;
    end else begin
      head[0] <= incoming[0];
      head_valid[0] <= offer_valid[0] & ~flush[0];
    end
  end

  // queue input 1 behind its head register
  logic [38:0] entry [DEPTH-1];
  logic [38:0] entry_out;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] stored;
  logic        head_free;
  logic        accept;
  logic        from_store;
  logic        push;

  assign head_free = take[1] | ~head_valid[1];
  assign from_store = head_free & (stored != '0);

  // An offer to a full queue enters only if the head leaves in the same cycle.
  // A flush discards the offer of its cycle with the queue, uncounted.
  assign accept = offer_valid[1] & (~head_valid[1] | (stored != POINTER_BITS'(DEPTH - 1)) | take[1]);
  assign lost[1] = offer_valid[1] & ~accept & ~flush[1];
  assign push = accept & ~(head_free & ~from_store);

  always_comb begin
    entry_out = '0;
    for (int e = 0; e < DEPTH - 1; e++) begin
      entry_out = entry_out | (entry[e] & {39{read_pointer == POINTER_BITS'(e)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head[1] <= '0;
      head_valid[1] <= 1'b0;
    end else if (flush[1]) begin
      head_valid[1] <= 1'b0;
    end else if (head_free) begin
      head[1] <= from_store ? entry_out : incoming[1];
      head_valid[1] <= from_store | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH - 1; e++) begin
        entry[e] <= '0;
      end
    end else if (push) begin
      entry[write_pointer] <= incoming[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else if (flush[1]) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      read_pointer <= from_store ? (read_pointer == POINTER_BITS'(DEPTH - 2) ? '0 : read_pointer + 1'b1) : read_pointer;
      write_pointer <= push ? (write_pointer == POINTER_BITS'(DEPTH - 2) ? '0 : write_pointer + 1'b1) : write_pointer;
      stored <= stored + POINTER_BITS'(push) - POINTER_BITS'(from_store);
    end
  end

  // report a lost offer or a dropped head, never both in one cycle
  for (genvar i = 0; i < 2; i++) begin : g_dropped
    assign dropped_event[i] = lost[i] | (take[i] & full[{1'(i), head[i][3:0]}]);
  end

  // Restart the input one edge after a drop. The event is registered because
  // the live bits sit with the extractors in the west strip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_drop <= 2'b00;
    end else begin
      input_drop <= dropped_event;
    end
  end

  // write the head through port 0 unless its channel is full
  logic [38:0] chosen;
  logic [4:0]  channel;
  logic [6:0]  slot;
  logic [2:0]  sram_index;
  logic        write;

  assign chosen = take[0] ? head[0] : head[1];
  assign channel = {take[1], chosen[3:0]};
  assign slot = write_slot[7*channel +: 7];
  assign write = (|take) & ~full[channel];
  assign sram_index = 3'({slot[LANE_BITS-1:0], channel[4:GROUP_BITS]});

  // Tag sample n of every channel of an input with one frame. A frame start can fall between the
  // packets of one sample period, so a sample that carries the new tag but lies before the boundary
  // (the input's highest written slot when that tag first came) takes the tag before it.
  logic [7:0] carried_tag;
  logic [7:0] tag_written;
  logic [7:0] newest_tag [2];
  logic [7:0] previous_tag [2];
  logic [6:0] mark [2];
  logic [6:0] boundary [2];
  logic [1:0] boundary_open;
  logic       tag_changes;
  logic [6:0] base;
  logic [6:0] from_base;
  logic       before_base;

  assign carried_tag = chosen[35:28];
  assign tag_changes = carried_tag != newest_tag[take[1]];
  assign base = tag_changes ? mark[take[1]] : boundary[take[1]];
  assign from_base = slot - base;
  assign before_base = from_base[6] & (tag_changes | boundary_open[take[1]]);
  assign tag_written = !before_base ? carried_tag
                     : tag_changes ? newest_tag[take[1]] : previous_tag[take[1]];

  for (genvar i = 0; i < 2; i++) begin : g_boundary
    logic       writing;
    logic [6:0] slot_after;
    logic [6:0] rise;
    logic [6:0] mark_next;
    logic [6:0] boundary_next;
    logic [6:0] span;

    assign writing = write & (take[1] == 1'(i));
    assign slot_after = slot + 7'd1;
    assign rise = slot_after - mark[i];
    assign mark_next = (writing && !rise[6] && rise != 7'd0) ? slot_after : mark[i];
    assign boundary_next = (writing && tag_changes) ? mark[i] : boundary[i];
    assign span = mark_next - boundary_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        newest_tag[i] <= 8'd0;
        previous_tag[i] <= 8'd0;
      end else if (writing && tag_changes) begin
        newest_tag[i] <= carried_tag;
        previous_tag[i] <= newest_tag[i];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mark[i] <= 7'd0;
        boundary[i] <= 7'd0;
        boundary_open[i] <= 1'b0;
      end else if (restart[i]) begin
        mark[i] <= 7'd0;
        boundary[i] <= 7'd0;
        boundary_open[i] <= 1'b0;
      end else begin
        mark[i] <= mark_next;
        boundary[i] <= boundary_next;
        boundary_open[i] <= ((writing & tag_changes) | boundary_open[i]) & (span < 7'd32);
      end
    end
  end

  assign wr_valid = write;
  assign wr_channel = channel;
  assign wr_align = chosen[38:36];
  assign sram_addr = {channel[GROUP_BITS-1:0], slot[6:LANE_BITS]};
  assign sram_din = {tag_written, chosen[27:4]};

  always_comb begin
    sram_csb = '1;
    sram_csb[sram_index] = ~write;
  end

endmodule
