// Register port and its crossing into the core
module reg_port (
  input  logic        port_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_wait
);

  // synchronize the register-side reset
  logic port_rst_n;

  reset_sync u_port_reset (
    .clk        (port_clk),
    .rst_n_in   (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (port_rst_n),
    .rst_n_copy ()
  );

  // The request level is cleared by either reset, so that a core reset
  // withdraws a request at once and the core never performs it after its own
  // reset ends. Both resets are combined ahead of one synchronizer to keep the
  // release free of pulses.
  logic link_rst_n_in;
  logic link_rst_n;

  assign link_rst_n_in = reg_rst_n & rst_n;

  reset_sync u_link_reset (
    .clk        (port_clk),
    .rst_n_in   (link_rst_n_in),
    .scan_mode  (scan_mode),
    .rst_n_out  (link_rst_n),
    .rst_n_copy ()
  );

  // The request number survives reg_rst_n, so that a request still held
  // across that reset keeps its number and the core does not perform it
  // twice. The core reset, seen here through its own synchronizer, clears it
  // together with the core's copy.
  logic number_rst_n;

  reset_sync u_number_reset (
    .clk        (port_clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (number_rst_n),
    .rst_n_copy ()
  );

  // Decide reg_ack and the state from rst_n sampled through two flops, not
  // from registers that rst_n clears at once, so that a core reset close to a
  // port edge leaves the two in step. The view releases at the same edge as
  // the two reset synchronizers of rst_n, and it sees a reset only if rst_n
  // stays low over a port edge.
  logic core_ready;

  sync_cell u_core_sync (
    .clk   (port_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  // Synchronize the acknowledge. The core reset clears the level in the core,
  // and the synchronizer follows it.
  logic ack_level;
  logic ack_seen;

  sync_cell u_ack_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // sequence the register side
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_DRAIN
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        take;
  logic        acknowledge;
  logic        release_request;
  logic [31:0] read_hold;

  // Take a request only once the view of rst_n and both reset synchronizers
  // have released. They see the same rst_n edge but may release one port edge
  // apart, and a request taken while the number is still held would reuse the
  // core's kept number and be acknowledged without being performed.
  assign take = (port_state == PORT_IDLE) & reg_req & core_ready & link_rst_n & number_rst_n;
  assign acknowledge = (port_state == PORT_WAIT) & core_ready & ack_seen;
  assign release_request = (port_state == PORT_ACK) & ~reg_req;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          // The core reset has withdrawn the request level. Go back to idle
          // once the acknowledge is low, so that a request still held is taken
          // again after the reset and is acknowledged exactly once.
          if (!core_ready) begin
            port_state <= PORT_DRAIN;
          end else if (ack_seen) begin
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            port_state <= PORT_DRAIN;
          end
        end
        PORT_DRAIN: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge port_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_level <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
    end else if (release_request) begin
      request_level <= 1'b0;
    end
  end

  // Hold reg_ack high in PORT_ACK alone. rst_n alone may start the block, so
  // reg_ack must follow the state from whatever value it powers up with.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge | ((port_state == PORT_ACK) & reg_req);
    end
  end

  // Number a request that follows a low reg_req as the complement of the core's kept number,
  // not by counting takes. Two takes with no performance between them, a request cut by
  // reg_rst_n and then dropped, would otherwise bring the count back to the kept number.
  logic request_number;
  logic request_fresh;
  logic performed_seen;

  always_ff @(posedge port_clk or negedge number_rst_n) begin
    if (!number_rst_n) begin
      request_number <= 1'b0;
      request_fresh <= 1'b1;
    end else if (take) begin
      request_number <= request_fresh ? ~performed_seen : request_number;
      request_fresh <= 1'b0;
    end else if (!reg_req) begin
      request_fresh <= 1'b1;
    end
  end

  // hold request and read data
  always_ff @(posedge port_clk) begin
    if (take) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge port_clk) begin
    if (acknowledge) begin
      reg_rdata <= read_hold;
    end
  end

  // Synchronize the request. reg_rst_n does not reach the core. It clears the
  // request level, whose fall reaches the core through this synchronizer at a
  // clk edge, so that every register behind it sees an access performed at
  // that edge or none.
  logic request_seen;
  logic perform;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Perform only a request whose number differs from the last one performed,
  // and acknowledge a repeated one without touching the registers.
  logic performed_number;
  logic request_new;
  logic repeated;

  assign request_new = request_number ^ performed_number;
  assign access_valid = request_seen & ~ack_level & request_new;
  assign perform = access_valid & ~access_wait;
  assign repeated = request_seen & ~ack_level & ~request_new;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      performed_number <= 1'b0;
    end else if (perform) begin
      performed_number <= request_number;
    end
  end

  sync_cell u_performed_sync (
    .clk   (port_clk),
    .rst_n (number_rst_n),
    .d     (performed_number),
    .q     (performed_seen)
  );

  // raise the acknowledge at the access edge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_level <= 1'b0;
    end else if (perform || repeated) begin
      ack_level <= 1'b1;
    end else if (!request_seen) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_hold <= access_rdata;
    end
  end

endmodule
