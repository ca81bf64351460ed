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

  // Copy of the port whose resets may fall a few picoseconds after those of dut. A reset that falls
  // inside the capture window of an edge reaches the registers behind it on paths of different
  // lengths, so some take the value of a reset that came before the edge and others the value of
  // one that came after it. The cases below build that state in dut from both copies.
  logic        late_reg_hold;
  logic        late_core_hold;
  logic        late_reg_rst_n;
  logic        late_rst_n;
  logic        late_core_rst_n;
  logic        late_reg_ack;
  logic [31:0] late_reg_rdata;
  logic        late_access_valid;
  logic        late_access_write;
  logic [11:0] late_access_addr;
  logic [31:0] late_access_wdata;
  logic [31:0] late_access_rdata;

  assign late_reg_rst_n = reg_rst_n | late_reg_hold;
  assign late_rst_n = rst_n | late_core_hold;

  reset_sync u_late_core_reset (
    .clk        (clk),
    .rst_n_in   (late_rst_n),
    .scan_mode  (1'b0),
    .rst_n_out  (late_core_rst_n),
    .rst_n_copy ()
  );

  reg_port late (
    .port_clk     (reg_clk),
    .reg_rst_n    (late_reg_rst_n),
    .clk          (clk),
    .rst_n        (late_rst_n),
    .core_rst_n   (late_core_rst_n),
    .scan_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (late_reg_ack),
    .reg_rdata    (late_reg_rdata),
    .access_valid (late_access_valid),
    .access_write (late_access_write),
    .access_addr  (late_access_addr),
    .access_wdata (late_access_wdata),
    .access_rdata (late_access_rdata),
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

  // At the edge of a split reset the registers take the access as the late copy sees it when
  // csr_late is set.
  logic        csr_late;

  assign access_rdata = registers[access_addr[3:0]];
  assign late_access_rdata = registers[late_access_addr[3:0]];

  always @(posedge clk) begin
    if (core_rst_n && (csr_late ? late_access_valid : access_valid) && !access_wait) begin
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

  // Assert both resets, release them, and read once, so that dut and the late copy hold the same
  // state, read data included.
  task automatic align_copies();
    logic [31:0] data;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    port_cycles(4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    port_cycles(6);
    access("alignment read", 1'b0, 12'd1, 32'd0, data);
  endtask

  // Assert reg_rst_n 1 ps before the access edge of a write in dut and 1 ps after it in the late
  // copy, and keep the late copy's outcome in the core-side registers of one group. With
  // number_late the kept number and the acknowledge level come from the late copy and the register
  // write and read data from dut, otherwise the other way round. The master holds the request
  // through the reset. It must be acknowledged once and performed once.
  task automatic split_port_reset(input string name, input bit number_late);
    realtime period;
    realtime edge_before;
    logic [31:0] data;
    int acks_start;
    int performed_start;
    $display("%s", name);
    align_copies();
    acks_start = acks;
    performed_start = performed;
    @(posedge clk);
    edge_before = $realtime;
    @(posedge clk);
    period = $realtime - edge_before;
    request(1'b1, 12'd12, 32'hBEEF_000C);

    // find the cycle before the access edge
    do begin
      @(posedge clk);
      edge_before = $realtime;
      #0.001;
    end while (!(access_valid && !access_wait));

    // cut inside the capture window
    #(edge_before + period - 0.001 - $realtime);
    csr_late = !number_late;
    late_reg_hold = 1'b1;
    reg_rst_n = 1'b0;
    #0.002;
    late_reg_hold = 1'b0;
    csr_late = 1'b0;
    if (number_late) begin
      force dut.performed_number = late.performed_number;
      force dut.ack_level = late.ack_level;
    end else begin
      force dut.read_hold = late.read_hold;
    end
    #0.001;
    release dut.performed_number;
    release dut.ack_level;
    release dut.read_hold;
    $display("%0.3f ns: reg_rst_n in the window of the access edge: written %0d times, kept number %b of request %b",
             $realtime, performed - performed_start, dut.performed_number, dut.request_number);

    // release, serve the held request, and read it back
    port_cycles(3);
    reg_rst_n = 1'b1;
    complete(name, data);
    check_once(name, acks_start, performed_start, 1);
    check_read(name, 12'd12, 32'hBEEF_000C);
  endtask

  // Assert rst_n 1 ps before the port edge at which an acknowledge already synchronised must rise,
  // in dut, and 1 ps after it in the late copy, and keep the late copy's port state (state_late)
  // or its reg_ack and reg_rdata. The read was performed before the reset, so it must be
  // acknowledged once, with its data, and reg_ack must fall after reg_req.
  task automatic split_core_reset(input string name, input bit state_late);
    logic [31:0] data;
    int acks_start;
    int performed_start;
    int waited;
    $display("%s", name);
    align_copies();
    registers[3] = 32'h0000_5A03;
    acks_start = acks;
    performed_start = performed;
    request(1'b0, 12'd3, 32'd0);

    // find the port edge after which the synchronised acknowledge is high
    waited = 0;
    while (!dut.ack_seen && waited < 40) begin
      port_cycles(1);
      waited++;
    end
    if (!dut.ack_seen || reg_ack) begin
      fail($sformatf("%s: acknowledge not synchronised before reg_ack", name));
    end

    // cut inside the capture window of the next port edge
    #(20.0 - 1.0 - 0.001);
    late_core_hold = 1'b1;
    rst_n = 1'b0;
    #0.002;
    late_core_hold = 1'b0;
    if (state_late) begin
      force dut.port_state = type(dut.port_state)'(late.port_state);
    end else begin
      force dut.reg_ack = late.reg_ack;
      force dut.reg_rdata = late.reg_rdata;
    end
    #0.001;
    release dut.port_state;
    release dut.reg_ack;
    release dut.reg_rdata;
    $display("%0.3f ns: rst_n in the window of the acknowledge edge: reg_ack %b in dut, %b in the late copy",
             $realtime, reg_ack, late_reg_ack);

    // the master finishes the handshake while the core is in reset
    complete(name, data);
    check_once(name, acks_start, performed_start, 1);
    if (data !== 32'h0000_5A03) begin
      fail($sformatf("%s: read %h", name, data));
    end
    core_cycles(5);
    rst_n = 1'b1;
    port_cycles(6);
    check_read({name, ", after the reset"}, 12'd3, 32'h0000_5A03);
  endtask

  logic [31:0] value;
  int          acks_before;
  int          performed_before;

  initial begin
    errors = 0;
    late_reg_hold = 1'b0;
    late_core_hold = 1'b0;
    csr_late = 1'b0;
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

    // resets that fall inside the capture window of an edge, with dut and its late copy in step
    if (reset_lag == "none") begin
      split_port_reset("register-port reset in the window of the access edge, kept number late", 1'b1);
      split_port_reset("register-port reset in the window of the access edge, register write late", 1'b0);
      split_core_reset("core reset in the window of the acknowledge edge, port state late", 1'b1);
      split_core_reset("core reset in the window of the acknowledge edge, reg_ack late", 1'b0);
    end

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
