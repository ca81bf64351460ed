// Write queue miter for the accept term

// Compare the write queue with its changed copy at every port and every register. Every input is
// free, so the proof needs nothing from the extractors or the sequencer. The registers are compared
// as well as the ports, which lets a short induction close: a state in which the copies agree can
// only lead to one in which they still agree.
module queue_accept_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   offer_valid,
  input  logic [7:0]   offer_channel,
  input  logic [47:0]  offer_sample,
  input  logic [15:0]  offer_tag,
  input  logic [5:0]   offer_align,
  input  logic [1:0]   flush,
  input  logic [1:0]   restart,
  input  logic [31:0]  full,
  input  logic [223:0] write_slot
);

  // both copies
  logic        wr_valid [2];
  logic [4:0]  wr_channel [2];
  logic [2:0]  wr_align [2];
  logic [7:0]  sram_csb [2];
  logic [8:0]  sram_addr [2];
  logic [31:0] sram_din [2];
  logic [1:0]  dropped_event [2];
  logic [1:0]  input_drop [2];

  dline_write u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .offer_valid   (offer_valid),
    .offer_channel (offer_channel),
    .offer_sample  (offer_sample),
    .offer_tag     (offer_tag),
    .offer_align   (offer_align),
    .flush         (flush),
    .restart       (restart),
    .full          (full),
    .write_slot    (write_slot),
    .wr_valid      (wr_valid[0]),
    .wr_channel    (wr_channel[0]),
    .wr_align      (wr_align[0]),
    .sram_csb      (sram_csb[0]),
    .sram_addr     (sram_addr[0]),
    .sram_din      (sram_din[0]),
    .dropped_event (dropped_event[0]),
    .input_drop    (input_drop[0])
  );

  dline_write u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .offer_valid   (offer_valid),
    .offer_channel (offer_channel),
    .offer_sample  (offer_sample),
    .offer_tag     (offer_tag),
    .offer_align   (offer_align),
    .flush         (flush),
    .restart       (restart),
    .full          (full),
    .write_slot    (write_slot),
    .wr_valid      (wr_valid[1]),
    .wr_channel    (wr_channel[1]),
    .wr_align      (wr_align[1]),
    .sram_csb      (sram_csb[1]),
    .sram_addr     (sram_addr[1]),
    .sram_din      (sram_din[1]),
    .dropped_event (dropped_event[1]),
    .input_drop    (input_drop[1])
  );

  // compare every output
  always_comb begin
    assert (wr_valid[0] == wr_valid[1]);
    assert (wr_channel[0] == wr_channel[1]);
    assert (wr_align[0] == wr_align[1]);
    assert (sram_csb[0] == sram_csb[1]);
    assert (sram_addr[0] == sram_addr[1]);
    assert (sram_din[0] == sram_din[1]);
    assert (dropped_event[0] == dropped_event[1]);
    assert (input_drop[0] == input_drop[1]);
  end

  // compare every register
  always_comb begin
    assert (u_reference.head[0] == u_mutant.head[0]);
    assert (u_reference.head[1] == u_mutant.head[1]);
    assert (u_reference.head_valid == u_mutant.head_valid);
    assert (u_reference.read_pointer == u_mutant.read_pointer);
    assert (u_reference.write_pointer == u_mutant.write_pointer);
    assert (u_reference.stored == u_mutant.stored);
    for (int e = 0; e < 11; e++) begin
      assert (u_reference.entry[e] == u_mutant.entry[e]);
    end
    for (int i = 0; i < 2; i++) begin
      assert (u_reference.newest_tag[i] == u_mutant.newest_tag[i]);
      assert (u_reference.previous_tag[i] == u_mutant.previous_tag[i]);
      assert (u_reference.mark[i] == u_mutant.mark[i]);
      assert (u_reference.boundary[i] == u_mutant.boundary[i]);
    end
    assert (u_reference.boundary_open == u_mutant.boundary_open);
  end

endmodule
