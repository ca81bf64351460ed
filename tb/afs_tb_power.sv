// Power-up case of the testbench

  // The power run (+test=power) keeps reg_rst_n high from time 0 and holds rst_n low for 200 to
  // 2000 ns, drawn from the seed. Run it with the register port starting from random two-state
  // values, so that the core reset alone must bring the register side to idle. The model's register
  // side starts unknown and reaches idle through its view of rst_n, so the comparison starts once
  // the resets have ended.
  localparam int POWER_QUIET_CYCLES = 100;

  realtime power_reset_end;

  initial begin
    string name;
    realtime hold;
    if ($value$plusargs("test=%s", name) && name == "power") begin
      force reg_rst_n = 1'b1;
      force comparing = 1'b0;
      force rst_n = 1'b0;
      hold = real'($urandom_range(2000, 200)) * 1ns;
      #(hold);
      force rst_n = 1'b1;
      power_reset_end = $realtime;
    end
  end

  task automatic run_power();
    logic [31:0] rdata;
    int acks_before;

    // wait for the end of the core reset and its synchronizers
    wait (rst_n === 1'b1);
    repeat (4) @(negedge clk);
    release comparing;
    comparing = 1;
    $display("%0.3f ns: rst_n released at %0.3f ns, reg_rst_n high throughout, comparing with the model", $realtime,
             power_reset_end);

    // no acknowledge while no request is made
    acks_before = regs.acks;
    for (int c = 0; c < POWER_QUIET_CYCLES; c++) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) begin
        error($sformatf("reg_ack %b with reg_req low, in reg_clk cycle %0d after the resets", reg_ack, c));
        break;
      end
    end
    $display("%0.3f ns: %0d reg_clk cycles checked with reg_req low", $realtime, POWER_QUIET_CYCLES);

    // first accesses, each acknowledged once and performed once
    regs.read(REG_ID, rdata);
    if (rdata !== ID_VALUE || regs.last_acks != 1) begin
      error($sformatf("first read after power-up: ID %h with %0d acknowledges", rdata, regs.last_acks));
    end
    regs.write(REG_COEF_ADDR, 32'h123);
    expect_reg(REG_COEF_ADDR, 32'h123, "COEF_ADDR after power-up");
    regs.write(REG_COEF_DATA, 32'h0001_0002);
    expect_reg(REG_COEF_ADDR, 32'h124, "COEF_ADDR after one coefficient write");
    if (regs.acks - acks_before != 5) begin
      error($sformatf("%0d acknowledges for 5 accesses after power-up", regs.acks - acks_before));
    end
    $display("%0.3f ns: 5 accesses after power-up acknowledged once each", $realtime);
  endtask
