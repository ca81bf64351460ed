// Number reset synchronizer without its second-stage reset

// Compare the register port with its changed copy at every port, with the core reset made as the
// block makes it. The core reset must come from rst_n here, because it is what keeps the request
// synchronizer clear while the two numbers differ.
module number_reset_miter (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_wait,
  input  logic        free_core_rst_n
);

  // core reset, or a free one to see the proof fail
  logic core_rst_n;
  logic synced_core_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (1'b0),
    .rst_n_out  (synced_core_rst_n),
    .rst_n_copy ()
  );

`ifdef FREE_CORE_RESET
  assign core_rst_n = free_core_rst_n;
`else
  assign core_rst_n = synced_core_rst_n;
`endif

  // both copies
  logic        ack [2];
  logic [31:0] rdata [2];
  logic        valid [2];
  logic        write [2];
  logic [11:0] addr [2];
  logic [31:0] wdata [2];

  reg_port u_reference (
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
    .reg_ack      (ack[0]),
    .reg_rdata    (rdata[0]),
    .access_valid (valid[0]),
    .access_write (write[0]),
    .access_addr  (addr[0]),
    .access_wdata (wdata[0]),
    .access_rdata (access_rdata),
    .access_wait  (access_wait)
  );

  reg_port u_late (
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
    .reg_ack      (ack[1]),
    .reg_rdata    (rdata[1]),
    .access_valid (valid[1]),
    .access_write (write[1]),
    .access_addr  (addr[1]),
    .access_wdata (wdata[1]),
    .access_rdata (access_rdata),
    .access_wait  (access_wait)
  );

  // compare every output
  always_comb begin
    assert (ack[0] == ack[1]);
    assert (rdata[0] == rdata[1]);
    assert (valid[0] == valid[1]);
    assert (write[0] == write[1]);
    assert (addr[0] == addr[1]);
    assert (wdata[0] == wdata[1]);
  end

endmodule
