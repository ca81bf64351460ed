// Register port unit testbench
module reg_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        reg_clk;
  logic        clk;
  logic        reg_rst_n;
  logic        rst_n;
  logic        core_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_wait;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (1'b0),
    .rst_n_out  (core_rst_n),
    .rst_n_copy ()
  );

  reg_port dut (
    .port_clk     (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_wait  (access_wait)
  );

  // Release one of the port's two synchronizers of rst_n a port edge late
  // (+reset_lag=number or +reset_lag=link). Both see the same rst_n edge, so
  // arrival skew or a metastable first stage can part them by one edge.
  string      reset_lag;
  logic [2:0] number_lag_stages;
  logic [2:0] link_lag_stages;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      number_lag_stages <= 3'b000;
    end else begin
      number_lag_stages <= {number_lag_stages[1:0], 1'b1};
    end
  end

  always_ff @(posedge reg_clk or negedge dut.link_rst_n_in) begin
    if (!dut.link_rst_n_in) begin
      link_lag_stages <= 3'b000;
    end else begin
      link_lag_stages <= {link_lag_stages[1:0], 1'b1};
    end
  end

  initial begin
    if (!$value$plusargs("reset_lag=%s", reset_lag)) begin
      reset_lag = "none";
    end
    case (reset_lag)
      "none": ;
      "number": force dut.number_rst_n = number_lag_stages[2];
      "link": force dut.link_rst_n = link_lag_stages[2];
      default: $fatal(1, "unknown reset_lag %s", reset_lag);
    endcase
    $display("reset lag: %s", reset_lag);
  end

  // 50 MHz register clock and 81 MHz core clock
  initial reg_clk = 1'b0;
  always #10 reg_clk = ~reg_clk;

  initial clk = 1'b0;
  always #6.1725 clk = ~clk;

  // Core-side registers: the access is performed at one edge, as in the CSR block
  logic [31:0] registers [16];
  int          performed;
  int          acks;
  int          errors;

  assign access_rdata = registers[access_addr[3:0]];

  always @(posedge clk) begin
    if (core_rst_n && access_valid && !access_wait) begin
      performed <= performed + 1;
      if (access_write) begin
        registers[access_addr[3:0]] <= access_wdata;
      end
    end
  end

  // count acknowledge rises, and catch one without a request
  always @(posedge reg_ack) begin
    acks++;
    if (!reg_req) begin
      $display("ERROR: %0.3f ns: reg_ack rose without reg_req", $realtime);
      errors++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic port_cycles(input int count);
    repeat (count) @(posedge reg_clk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Raise a request and hold it
  task automatic request(input logic write, input logic [11:0] addr, input logic [31:0] data);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // Wait for the acknowledge of the held request, then finish the handshake
  task automatic complete(input string name, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      port_cycles(1);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("%s: no reg_ack within 200 cycles", name));
    end
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      port_cycles(1);
      waited++;
    end
    if (reg_ack) begin
      fail($sformatf("%s: reg_ack stays high", name));
    end
    port_cycles(4);
  endtask

  // One whole access, checking that it is performed and acknowledged once
  task automatic access(input string name, input logic write, input logic [11:0] addr,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    int acks_before;
    int performed_before;
    acks_before = acks;
    performed_before = performed;
    request(write, addr, wdata);
    complete(name, rdata);
    check_once(name, acks_before, performed_before, 1);
  endtask

  task automatic check_once(input string name, input int acks_before, input int performed_before,
                            input int expect_performed);
    if (acks - acks_before != 1) begin
      fail($sformatf("%s: %0d acknowledges, expected 1", name, acks - acks_before));
    end
    if (performed - performed_before != expect_performed) begin
      fail($sformatf("%s: performed %0d times, expected %0d", name, performed - performed_before,
                     expect_performed));
    end
  endtask

  task automatic check_read(input string name, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access({name, ", read back"}, 1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", name, addr, value, expected));
    end
  endtask

  logic [31:0] value;
  int          acks_before;
  int          performed_before;

  initial begin
    errors = 0;
    acks = 0;
    performed = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    access_wait = 1'b0;
    for (int r = 0; r < 16; r++) begin
      registers[r] = 32'(r);
    end
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    port_cycles(4);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    port_cycles(6);

    // plain write and read
    $display("plain access");
    access("write", 1'b1, 12'd3, 32'hCAFE_0003, value);
    check_read("write", 12'd3, 32'hCAFE_0003);

    // core reset before the access edge, with the request held through it
    $display("core reset while the request waits");
    access_wait = 1'b1;
    acks_before = acks;
    request(1'b1, 12'd4, 32'hBEEF_0004);
    port_cycles(8);
    if (acks != acks_before) begin
      fail("core reset while waiting: acknowledged before the access");
    end
    performed_before = performed;
    rst_n = 1'b0;
    core_cycles(5);
    rst_n = 1'b1;
    core_cycles(1);
    access_wait = 1'b0;
    complete("core reset while waiting", value);
    check_once("core reset while waiting", acks_before, performed_before, 1);
    check_read("core reset while waiting", 12'd4, 32'hBEEF_0004);

    // core reset after the access edge, before the acknowledge crosses back
    $display("core reset after the access edge");
    acks_before = acks;
    performed_before = performed;
    request(1'b1, 12'd5, 32'hBEEF_0005);
    while (performed == performed_before) begin
      core_cycles(1);
    end
    rst_n = 1'b0;
    core_cycles(3);
    rst_n = 1'b1;
    complete("core reset after the access edge", value);
    check_once("core reset after the access edge", acks_before, performed_before, 2);
    check_read("core reset after the access edge", 12'd5, 32'hBEEF_0005);

    // core reset while the master holds an acknowledged request
    $display("core reset after the acknowledge");
    acks_before = acks;
    performed_before = performed;
    request(1'b0, 12'd5, 32'd0);
    while (!reg_ack) begin
      port_cycles(1);
    end
    rst_n = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    port_cycles(10);
    if (!reg_ack) begin
      fail("core reset after the acknowledge: reg_ack fell before reg_req");
    end
    complete("core reset after the acknowledge", value);
    check_once("core reset after the acknowledge", acks_before, performed_before, 1);

    // register-port reset alone while the request waits
    $display("register-port reset while the request waits");
    access_wait = 1'b1;
    acks_before = acks;
    request(1'b1, 12'd6, 32'hBEEF_0006);
    port_cycles(6);
    performed_before = performed;
    reg_rst_n = 1'b0;
    port_cycles(3);
    reg_rst_n = 1'b1;
    port_cycles(1);
    access_wait = 1'b0;
    complete("register-port reset while waiting", value);
    check_once("register-port reset while waiting", acks_before, performed_before, 1);
    check_read("register-port reset while waiting", 12'd6, 32'hBEEF_0006);

    // register-port reset alone after the access edge, before the acknowledge
    // crosses back: the held write is acknowledged and not performed again
    $display("register-port reset after the access edge");
    acks_before = acks;
    performed_before = performed;
    request(1'b1, 12'd10, 32'hBEEF_000A);
    while (performed == performed_before) begin
      core_cycles(1);
    end
    registers[10] = 32'h0000_000A;
    reg_rst_n = 1'b0;
    port_cycles(3);
    reg_rst_n = 1'b1;
    complete("register-port reset after the access edge", value);
    check_once("register-port reset after the access edge", acks_before, performed_before, 1);
    check_read("register-port reset after the access edge", 12'd10, 32'h0000_000A);

    // register-port reset alone after the acknowledge: the held read is
    // acknowledged again with the data of its first performance
    $display("register-port reset after the acknowledge");
    request(1'b0, 12'd6, 32'd0);
    while (!reg_ack) begin
      port_cycles(1);
    end
    acks_before = acks;
    performed_before = performed;
    reg_rst_n = 1'b0;
    port_cycles(1);
    if (reg_ack) begin
      fail("register-port reset: reg_ack high in reset");
    end
    port_cycles(2);
    reg_rst_n = 1'b1;
    complete("register-port reset after the acknowledge", value);
    check_once("register-port reset after the acknowledge", acks_before, performed_before, 0);
    if (value !== 32'hBEEF_0006) begin
      fail($sformatf("register-port reset after the acknowledge: read %h", value));
    end

    // a request raised in the first cycle after each reset ends
    $display("access in the first cycle after each reset");
    rst_n = 1'b0;
    core_cycles(4);
    @(posedge reg_clk);
    rst_n = 1'b1;
    #1;
    access("first cycle after the core reset", 1'b1, 12'd7, 32'hBEEF_0007, value);
    check_read("first cycle after the core reset", 12'd7, 32'hBEEF_0007);
    reg_rst_n = 1'b0;
    port_cycles(3);
    @(posedge reg_clk);
    reg_rst_n = 1'b1;
    #1;
    access("first cycle after the register-port reset", 1'b1, 12'd8, 32'hBEEF_0008, value);
    check_read("first cycle after the register-port reset", 12'd8, 32'hBEEF_0008);

    // both resets at once with the request held
    $display("both resets while the request waits");
    access_wait = 1'b1;
    acks_before = acks;
    request(1'b1, 12'd9, 32'hBEEF_0009);
    port_cycles(6);
    performed_before = performed;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    port_cycles(3);
    reg_rst_n = 1'b1;
    port_cycles(5);
    rst_n = 1'b1;
    access_wait = 1'b0;
    complete("both resets", value);
    check_once("both resets", acks_before, performed_before, 1);

    port_cycles(10);
    if (errors == 0) begin
      $display("%0d accesses performed, %0d acknowledges", performed, acks);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // end a run that hangs
  initial begin
    #2000000;
    $display("ERROR: time limit reached");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
