// Scan chain flush testbench
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;

  // clocks, resets and test controls
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  // Start the scan inputs unknown, so that the first known bit out marks the chain length.
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  // functional inputs, held low
  logic [39:0] sdi0_data = '0;
  logic        sdi0_valid = 1'b0;
  logic [39:0] sdi1_data = '0;
  logic        sdi1_valid = 1'b0;
  logic        fs_wr_ready = 1'b0;
  logic        fs_rq_ready = 1'b0;
  logic [63:0] fs_rd_data = '0;
  logic [3:0]  fs_rd_tag = '0;
  logic        fs_rd_valid = 1'b0;
  logic        slip_valid = 1'b0;
  logic        slip_input = 1'b0;
  logic [1:0]  slip_kind = '0;
  logic [7:0]  slip_frame = '0;
  logic        slip_sequence = 1'b0;
  logic        emb_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // functional outputs, not checked here
  logic [63:0] fs_wr_data;
  logic        fs_wr_valid;
  logic [23:0] fs_rq_addr;
  logic [3:0]  fs_rq_tag;
  logic        fs_rq_valid;
  logic        fs_rd_ready;
  logic [31:0] emb_data;
  logic [4:0]  emb_channel;
  logic        emb_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  afs dut (.*);

  // shift clock
  real period_ns = 40.0;
  always #(period_ns / 2.0) clk = ~clk;

  // settings
  int flops;
  int shifts;
  int spread = 1;
  int seed = 1;

  // bits in and out of each chain, one per shift
  logic sent [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];

  int length [CHAINS];
  int expected [CHAINS];
  bit expect_lengths;
  string lengths_text;
  int compared [CHAINS];
  int first_known [CHAINS];
  bit failed [CHAINS];

  // Compare the output stream with the input stream delayed by a length, and
  // give the first shift at which they differ, or -1.
  function automatic int first_mismatch(int chain, int delay);
    for (int shift = delay; shift < shifts; shift++) begin
      if (seen[chain][shift] !== sent[chain][shift - delay]) return shift;
    end
    return -1;
  endfunction

  initial begin
    int total;
    int failures;

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("scan flush: FAIL, no scan flop count (+flops=N)");
      $fatal(1);
    end
    void'($value$plusargs("spread=%d", spread));

    // Take the chain lengths of the netlist where they are given (+lengths=L0,L1,...), as after
    // an ECO that adds flops to one chain, in place of the spread round the mean.
    if ($value$plusargs("lengths=%s", lengths_text)) begin
      int chain;
      int number;
      chain = 0;
      number = 0;
      for (int index = 0; index <= lengths_text.len(); index++) begin
        if (index == lengths_text.len() || lengths_text[index] == ",") begin
          if (chain < CHAINS) expected[chain] = number;
          chain++;
          number = 0;
        end else begin
          number = number * 10 + (lengths_text[index] - "0");
        end
      end
      if (chain != CHAINS) begin
        $display("scan flush: FAIL, +lengths gives %0d chains, not %0d", chain, CHAINS);
        $fatal(1);
      end
      expect_lengths = 1'b1;
      $display("scan flush: chain lengths expected %s", lengths_text);
    end
    void'($value$plusargs("seed=%d", seed));

    // Shift every chain twice over, so that each bit loaded is also seen leaving.
    shifts = 2 * ((flops + CHAINS - 1) / CHAINS) + 200;
    if (shifts > MAX_SHIFTS) begin
      $display("scan flush: FAIL, %0d shifts needed, %0d at most", shifts, MAX_SHIFTS);
      $fatal(1);
    end
    $display("scan flush: %0d scan flops in %0d chains, %0d shifts at %0.1f ns, seed %0d",
             flops, CHAINS, shifts, period_ns, seed);

    // Draw the pattern of each chain.
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < shifts; shift++) sent[chain][shift] = $urandom_range(1);
      first_known[chain] = -1;
    end

    // Sample the outputs and drive the next bits after each falling edge.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
          $display("scan flush: chain %0d gives its first known bit after %0d shifts", chain, shift);
        end
        scan_in[chain] = sent[chain][shift];
      end
      if (shift % 500 == 499) $display("scan flush: %0d of %0d shifts", shift + 1, shifts);
    end

    // Measure each chain as the delay at which every bit out matches a bit in.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int delay = 1; delay < shifts / 2; delay++) begin
        if (first_mismatch(chain, delay) < 0) begin
          length[chain] = delay;
          break;
        end
      end
      if (length[chain] < 0) begin
        string detail;
        int at;
        failed[chain] = 1'b1;
        failures++;
        if (first_known[chain] < 0) begin
          detail = "scan_out never leaves x";
        end else begin
          at = first_mismatch(chain, first_known[chain]);
          detail = at < 0 ? $sformatf("its first known bit comes after %0d shifts", first_known[chain]) :
            $sformatf("taken from its first known bit, a length of %0d gives %b where %b went in, at shift %0d",
                      first_known[chain], seen[chain][at], sent[chain][at - first_known[chain]], at);
        end
        $display("scan flush: chain %0d FAIL, no length up to %0d matches its output; %0s", chain,
                 shifts / 2 - 1, detail);
      end else begin
        compared[chain] = shifts - length[chain];
        total += length[chain];
        $display("scan flush: chain %0d has %0d flops, %0d bits out match", chain, length[chain],
                 compared[chain]);
      end
    end

    // Hold each chain to its given length, or else within the spread of the mean length, and all
    // chains to the flop count.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!failed[chain] && expect_lengths) begin
        if (length[chain] != expected[chain]) begin
          failed[chain] = 1'b1;
          failures++;
          $display("scan flush: chain %0d FAIL, %0d flops where the netlist chains %0d", chain,
                   length[chain], expected[chain]);
        end
      end else if (!failed[chain] && (length[chain] * CHAINS - flops > spread * CHAINS ||
                             flops - length[chain] * CHAINS > spread * CHAINS)) begin
        failed[chain] = 1'b1;
        failures++;
        $display("scan flush: chain %0d FAIL, %0d flops, more than %0d from the mean of %0.2f",
                 chain, length[chain], spread, real'(flops) / CHAINS);
      end
    end
    if (failures == 0 && total != flops) begin
      failures++;
      $display("scan flush: FAIL, the chains hold %0d flops and the netlist %0d", total, flops);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d %0s", chain, failed[chain] ? "FAIL" : "PASS");
    end
    if (failures != 0) begin
      $display("scan flush: FAIL, %0d faults", failures);
      $fatal(1);
    end
    $display("scan flush: PASS, %0d flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
