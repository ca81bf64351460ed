// Configuration and status registers
module csr
  import afs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [11:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,
  output logic                  access_wait,

  output logic                  enable,
  output logic [1:0]            input_enabled,
  output logic [1:0]            mode_request,
  output logic [1:0]            fade_select,
  output logic [7:0]            rate_target,
  output logic [3:0]            rate_kp,
  output logic [4:0]            rate_ki,
  output logic [3:0]            rate_kf,
  output logic [10:0]           frame_base,
  output logic [4:0]            frame_pattern,
  output logic [6:0]            threshold,
  output logic                  threshold_changed,
  output logic [CHANNELS-1:0]   mute,

  output logic                  coef_load_valid,
  output logic [9:0]            coef_load_index,
  output logic [31:0]           coef_load_data,
  input  logic                  coef_load_done,

  input  logic [1:0]            live,
  input  logic [1:0]            running,
  input  logic [2*STEP_W-1:0]   step,
  input  logic [15:0]           frame_tag,
  input  logic [1:0]            dropped_event,
  input  logic [1:0]            corrected_event,
  input  logic [1:0]            uncorrectable_event,
  input  logic [1:0]            checksum_event,
  input  logic [1:0]            missing_event,
  input  logic                  slip_event,
  input  logic                  stall_event,
  input  logic                  timing_event,
  input  logic                  discarded_event,
  input  logic                  overrun_event
);

  localparam int COUNTERS = 15;

  // decode the access
  logic perform;
  logic write_perform;

  assign access_wait = access_write & (access_addr == ADDR_COEF_DATA) & coef_load_valid;
  assign perform = access_valid & ~access_wait;
  assign write_perform = perform & access_write;

  logic write_control;
  logic write_status;
  logic write_rate;
  logic write_frames;
  logic write_coef_addr;
  logic write_coef_data;
  logic write_channel;
  logic write_mute;

  assign write_control = write_perform & (access_addr == ADDR_CONTROL);
  assign write_status = write_perform & (access_addr == ADDR_STATUS);
  assign write_rate = write_perform & (access_addr == ADDR_RATE);
  assign write_frames = write_perform & (access_addr == ADDR_FRAMES);
  assign write_coef_addr = write_perform & (access_addr == ADDR_COEF_ADDR);
  assign write_coef_data = write_perform & (access_addr == ADDR_COEF_DATA);
  assign write_channel = write_perform & (access_addr == ADDR_CHANNEL_CONTROL);
  assign write_mute = write_perform & (access_addr == ADDR_MUTE);

  // write CONTROL, RATE and FRAMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      mode_request <= 2'b00;
      fade_select <= 2'd1;
      input_enabled <= 2'b11;
    end else if (write_control) begin
      enable <= access_wdata[0];
      mode_request <= access_wdata[2:1];
      fade_select <= access_wdata[5:4];
      input_enabled <= access_wdata[9:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_target <= 8'd96;
      rate_kp <= 4'd8;
      rate_ki <= 5'd20;
      rate_kf <= 4'd9;
    end else if (write_rate) begin
      rate_target <= access_wdata[7:0];
      rate_kp <= access_wdata[11:8];
      rate_ki <= access_wdata[16:12];
      rate_kf <= access_wdata[23:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= 11'd1920;
      frame_pattern <= 5'd0;
    end else if (write_frames) begin
      frame_base <= access_wdata[10:0];
      frame_pattern <= access_wdata[20:16];
    end
  end

  // write channel control and mute
  logic [6:0] programmed_threshold;

  // Keep the written field apart from the level that the sequencer reads. The read-back and the
  // change compare then load none of the level's nets, and an ECO of this register leaves them alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      programmed_threshold <= 7'd64;
    end else if (write_channel) begin
      programmed_threshold <= access_wdata[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 7'd64;
    end else if (write_channel) begin
      threshold <= access_wdata[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_changed <= 1'b0;
    end else begin
      threshold_changed <= write_channel & (access_wdata[6:0] != programmed_threshold);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute <= '0;
    end else if (write_mute) begin
      mute <= access_wdata;
    end
  end

  // load coefficients
  logic [9:0] coef_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= 10'd0;
    end else if (write_coef_addr) begin
      coef_addr <= access_wdata[9:0];
    end else if (write_coef_data) begin
      coef_addr <= coef_addr + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load_valid <= 1'b0;
      coef_load_index <= 10'd0;
      coef_load_data <= 32'd0;
    end else if (write_coef_data) begin
      coef_load_valid <= 1'b1;
      coef_load_index <= coef_addr;
      coef_load_data <= access_wdata;
    end else if (coef_load_done) begin
      coef_load_valid <= 1'b0;
    end
  end

  // set and clear the timing error
  logic timing_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_error <= 1'b0;
    end else if (timing_event) begin
      timing_error <= 1'b1;
    end else if (write_status & access_wdata[2]) begin
      timing_error <= 1'b0;
    end
  end

  // count events, in address order
  logic [COUNTERS-1:0] count_event;
  logic [15:0]         counter [COUNTERS];

  assign count_event = {
    missing_event,
    overrun_event,
    discarded_event,
    timing_event,
    stall_event,
    slip_event,
    checksum_event,
    uncorrectable_event,
    corrected_event,
    dropped_event
  };

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic clear;

    assign clear = write_perform & (access_addr == ADDR_DROPPED0 + 12'(n));

    // clear on a write, then count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[n] <= 16'd0;
      end else if (clear) begin
        counter[n] <= {15'd0, count_event[n]};
      end else if (count_event[n] & (counter[n] != 16'hFFFF)) begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // select the read data
  logic [31:0] counter_word;

  always_comb begin
    counter_word = 32'd0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (access_addr[3:0] == 4'(n)) begin
        counter_word = {16'd0, counter[n]};
      end
    end
  end

  always_comb begin
    access_rdata = 32'd0;
    if (access_addr[11:4] == ADDR_DROPPED0[11:4]) begin
      access_rdata = counter_word;
    end else begin
      case (access_addr)
        ADDR_ID: access_rdata = ID_VALUE;
        ADDR_CONTROL: access_rdata = {22'd0, input_enabled, 2'd0, fade_select, 1'b0, mode_request, enable};
        ADDR_STATUS: access_rdata = {26'd0, running, coef_load_valid, timing_error, live};
        ADDR_RATE: access_rdata = {8'd0, rate_kf, 3'd0, rate_ki, rate_kp, rate_target};
        ADDR_FRAMES: access_rdata = {11'd0, frame_pattern, 5'd0, frame_base};
        ADDR_COEF_ADDR: access_rdata = {22'd0, coef_addr};
        ADDR_STEP0: access_rdata = {8'd0, step[STEP_W-1:0]};
        ADDR_STEP1: access_rdata = {8'd0, step[2*STEP_W-1:STEP_W]};
        ADDR_FRAME0: access_rdata = {24'd0, frame_tag[7:0]};
        ADDR_FRAME1: access_rdata = {24'd0, frame_tag[15:8]};
        ADDR_CHANNEL_CONTROL: access_rdata = {25'd0, programmed_threshold};
        ADDR_MUTE: access_rdata = mute;
        default: access_rdata = 32'd0;
      endcase
    end
  end

endmodule
