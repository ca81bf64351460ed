// Testbench register map and packet functions
package afs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_RATE = 12'h003;
  localparam logic [11:0] REG_FRAMES = 12'h004;
  localparam logic [11:0] REG_COEF_ADDR = 12'h005;
  localparam logic [11:0] REG_COEF_DATA = 12'h006;
  localparam logic [11:0] REG_DROPPED = 12'h010;
  localparam logic [11:0] REG_CORRECTED = 12'h012;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_CHECKSUM = 12'h016;
  localparam logic [11:0] REG_SLIPS = 12'h018;
  localparam logic [11:0] REG_STALLS = 12'h019;
  localparam logic [11:0] REG_TIMING = 12'h01A;
  localparam logic [11:0] REG_DISCARDED = 12'h01B;
  localparam logic [11:0] REG_OVERRUNS = 12'h01C;
  localparam logic [11:0] REG_MISSING = 12'h01D;
  localparam logic [11:0] REG_STEP = 12'h020;
  localparam logic [11:0] REG_FRAME = 12'h022;
  localparam logic [11:0] REG_CHANNEL = 12'h040;
  localparam logic [11:0] REG_MUTE = 12'h041;

  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  // reset values
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0310;
  localparam logic [31:0] RATE_RESET = 32'h0091_4860;
  localparam logic [31:0] FRAMES_RESET = 32'h0000_0780;
  localparam logic [31:0] CHANNEL_RESET = 32'h0000_0040;
  localparam logic [31:0] STEP_ONE = 32'h0020_0000;

  // CHANNEL_CONTROL bits 11:8 hold the guard in the ECO revision and are reserved in the base
`ifdef AFS_ECO_REVISION
  localparam bit ECO_REVISION = 1'b1;
`else
  localparam bit ECO_REVISION = 1'b0;
`endif

  // slip event kinds
  localparam logic [1:0] ADVANCE = 2'd0;
  localparam logic [1:0] DROP = 2'd1;
  localparam logic [1:0] REPEAT = 2'd2;

  // packet faults that the SDI source can put into one packet
  typedef enum int {
    FAULT_COVERED,        // one bit of a BCH-covered word
    FAULT_ECC,            // one bit of an ECC word
    FAULT_TWO_LANES,      // one bit in each of two lanes
    FAULT_DOUBLE,         // two bits of one lane
    FAULT_CHECKSUM,       // CS bit 0
    FAULT_BIT8,           // bit 8 of a sample word, outside the BCH code
    FAULT_COVERED_AND_CS, // a correctable bit and a bad CS
    FAULT_DOUBLE_AND_CS,  // an uncorrectable lane and a bad CS
    FAULT_BIT9,           // bit 9 of a sample word, covered by nothing
    FAULT_CS_BIT9,        // CS bit 9, not checked
    FAULT_NOT_AUDIO,      // DC of 217
    FAULT_MISSING,        // packet not sent
    FAULT_NONE,           // a correct packet, to space the faults of a group
    FAULT_WORD            // bits 0 to 7 of a chosen word, one in each BCH lane
  } fault_t;

  // nominal timing in core cycles
  localparam int TICK_PAIR = 3375;
  localparam int TICK_FIRST = 1687;
  localparam int DRAIN_CYCLES = 4096;
  localparam int RESPONSE_BUDGET = 400;

  // core cycle count, kept by the top level
  longint cycle = 0;

  // failed checks so far
  int errors = 0;

  // Report a failed check; the run goes on and ends in BENCH FAIL.
  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns: ERROR %s", $realtime, message);
    end
  endfunction

  // Report a failure that leaves nothing to check, and stop the run. $fatal gives a nonzero exit
  // status in every simulator, where $finish gives 0.
  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns: ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "run stopped after %0d failed checks", errors);
  endfunction

  // Format an 8-bit value as a user data word with even parity.
  function automatic logic [9:0] udw(logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  // Compute the BCH check bits of words 0 to 23, lane by lane.
  function automatic logic [5:0][7:0] bch_ecc(logic [23:0][9:0] words);
    logic [5:0] e;
    logic f;
    logic [5:0][7:0] ecc;
    ecc = '0;
    for (int lane = 0; lane < 8; lane++) begin
      e = '0;
      for (int w = 0; w < 24; w++) begin
        f = e[0] ^ words[w][lane];
        e = {f, e[5] ^ f, e[4] ^ f, e[3] ^ f, e[2], e[1] ^ f};
      end
      for (int k = 0; k < 6; k++) begin
        ecc[k][lane] = e[k];
      end
    end
    return ecc;
  endfunction

  // Compute the CS word over words 3 to 29.
  function automatic logic [9:0] checksum(logic [30:0][9:0] words);
    logic [8:0] sum;
    sum = '0;
    for (int w = 3; w < 30; w++) begin
      sum += words[w][8:0];
    end
    return {~sum[8], sum};
  endfunction

  // DID of an audio group, 1 to 4
  function automatic logic [9:0] group_did(int group);
    case (group)
      1: return 10'h2E7;
      2: return 10'h1E6;
      3: return 10'h1E5;
      default: return 10'h2E4;
    endcase
  endfunction

  // Give each channel a constant, a slow ramp or a triangle tone.
  function automatic logic signed [23:0] sample_value(int channel, int n);
    int phase;
    case (channel % 4)
      0: return 24'(32'sd1200000 + channel * 32'sd61000);
      1: return 24'(-32'sd32768 + n * 256);
      2: begin
        phase = n % 64;
        return 24'(phase < 32 ? phase * 131072 - 2097152 : (64 - phase) * 131072 - 2097152);
      end
      default: return 24'(-32'sd900000 - channel * 32'sd47000);
    endcase
  endfunction

  // channel kinds
  function automatic bit is_constant(int channel);
    return channel % 4 == 0 || channel % 4 == 3;
  endfunction

  function automatic bit is_ramp(int channel);
    return channel % 4 == 1;
  endfunction

  localparam int RAMP_SLOPE = 256;

endpackage
