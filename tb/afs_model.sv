// Toulonet-AFS reference model
module afs_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [39:0] sdi0_data,
  input  logic        sdi0_valid,
  input  logic [39:0] sdi1_data,
  input  logic        sdi1_valid,

  output logic [63:0] fs_wr_data,
  output logic        fs_wr_valid,
  input  logic        fs_wr_ready,

  output logic [23:0] fs_rq_addr,
  output logic [3:0]  fs_rq_tag,
  output logic        fs_rq_valid,
  input  logic        fs_rq_ready,

  input  logic [63:0] fs_rd_data,
  input  logic [3:0]  fs_rd_tag,
  input  logic        fs_rd_valid,
  output logic        fs_rd_ready,

  input  logic        slip_valid,
  input  logic        slip_input,
  input  logic [1:0]  slip_kind,
  input  logic [7:0]  slip_frame,
  input  logic        slip_sequence,

  output logic [31:0] emb_data,
  output logic [4:0]  emb_channel,
  output logic        emb_valid,
  input  logic        emb_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // sizes and register map, from the specification; only the lane count follows the design
  localparam int LANES = afs_pkg::LANES;
  localparam int TAP_CYCLES = 64 / LANES;
  localparam int CHANNELS = 32;
  localparam int DLINE_SLOTS = 128;
  localparam int DLINE_SRAMS = 8;
  localparam int CHANNELS_PER_GROUP = 4 * LANES;
  localparam int DEFICIT_MAX = 16;
  localparam int LOSS_CYCLES = 16384;
  localparam int POS_W = 37;
  localparam int STEP_W = 24;
  localparam logic [STEP_W-1:0] STEP_ONE = 24'h20_0000;
  localparam logic [31:0] NCO_START = 32'd2545166;

  // CHANNEL_CONTROL bits 11:8 hold the guard in the ECO revision and are reserved in the base
`ifdef AFS_ECO_REVISION
  localparam bit GUARD_FIELD = 1'b1;
`else
  localparam bit GUARD_FIELD = 1'b0;
`endif

  localparam logic [31:0] ID_VALUE = 32'h4146_5301;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_RATE = 12'h003;
  localparam logic [11:0] ADDR_FRAMES = 12'h004;
  localparam logic [11:0] ADDR_COEF_ADDR = 12'h005;
  localparam logic [11:0] ADDR_COEF_DATA = 12'h006;
  localparam logic [11:0] ADDR_DROPPED0 = 12'h010;
  localparam logic [11:0] ADDR_MISSING1 = 12'h01E;
  localparam logic [11:0] ADDR_STEP0 = 12'h020;
  localparam logic [11:0] ADDR_STEP1 = 12'h021;
  localparam logic [11:0] ADDR_FRAME0 = 12'h022;
  localparam logic [11:0] ADDR_FRAME1 = 12'h023;
  localparam logic [11:0] ADDR_CHANNEL_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_MUTE = 12'h041;

  localparam int T = TAP_CYCLES;
  localparam longint OUTPUT_DELAY = 64'(TAP_CYCLES + 7);
  localparam int BANK_STRIDE = DLINE_SRAMS / LANES;
  localparam int CHANNEL_WORDS = DLINE_SLOTS / LANES;
  localparam int BUFFER_DEPTH = 4;
  localparam int QUEUE_DEPTH = 12;
  localparam int TABLE_DEPTH = 16;
  localparam int SET_DEPTH = 16;
  localparam int DRAIN_CYCLES = 4096;
  localparam int BLEND_CYCLES = 5;
  localparam int COUNTERS = 15;

  // counter numbers, address minus 0x010
  localparam int CNT_DROPPED = 0;
  localparam int CNT_CORRECTED = 2;
  localparam int CNT_UNCORRECTABLE = 4;
  localparam int CNT_CHECKSUM = 6;
  localparam int CNT_SLIPS = 8;
  localparam int CNT_STALLS = 9;
  localparam int CNT_TIMING = 10;
  localparam int CNT_DISCARDED = 11;
  localparam int CNT_OVERRUNS = 12;
  localparam int CNT_MISSING = 13;

  // play kinds; a playback start is a crossfade from silence
  localparam logic [1:0] PLAY_PLAIN = 2'd0;
  localparam logic [1:0] PLAY_CROSSFADE = 2'd1;

  // what a stream of a read set reads
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_FRAME = 2'd1;
  localparam logic [1:0] SOURCE_HELD = 2'd2;
  localparam logic [1:0] SOURCE_SILENCE = 2'd3;

  // response table roles
  localparam logic [1:0] ROLE_SINGLE = 2'd0;
  localparam logic [1:0] ROLE_NEW = 2'd1;
  localparam logic [1:0] ROLE_OLD = 2'd2;

  // ==========================================================================
  // arithmetic helpers

  function automatic logic [23:0] sat24(input longint value);
    if (value > 64'sd8388607)
      return 24'h7F_FFFF;
    if (value < -64'sd8388608)
      return 24'h80_0000;
    return value[23:0];
  endfunction

  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sd2147483647)
      return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  // clamp(W_0 - I_t - TARGET, -128, 127) from the 16-bit difference
  function automatic logic signed [7:0] clamp_fill_error(input logic [15:0] difference);
    if ($signed(difference) > 16'sd127)
      return 8'sd127;
    if ($signed(difference) < -16'sd128)
      return -8'sd128;
    return difference[7:0];
  endfunction

  // old + (((new - old) * (k + 1)) >>> s), with weight = k + 1
  function automatic logic [23:0] blend(input logic [23:0] old_value,
                                        input logic [23:0] new_value,
                                        input int weight, input int shift);
    longint difference;
    difference = longint'($signed(new_value)) - longint'($signed(old_value));
    return 24'(longint'($signed(old_value)) + ((difference * weight) >>> shift));
  endfunction

  // new - ((new * n) >>> s)
  function automatic logic [23:0] fade_out(input logic [23:0] value,
                                           input int weight, input int shift);
    longint sample;
    sample = longint'($signed(value));
    return 24'(sample - ((sample * weight) >>> shift));
  endfunction

  // (new * n) >>> s
  function automatic logic [23:0] fade_in(input logic [23:0] value,
                                          input int weight, input int shift);
    return 24'((longint'($signed(value)) * weight) >>> shift);
  endfunction

  // ==========================================================================
  // unit connections

  // core reset and cycle number
  logic        core_rst_n;
  longint      now;

  // reg_port to csr
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_wait;
  logic        access_done;

  // csr configuration
  logic        enable;
  logic [1:0]  input_enabled;
  logic [1:0]  mode_request;
  logic [1:0]  fade_select;
  logic [7:0]  rate_target;
  logic [3:0]  rate_kp;
  logic [4:0]  rate_ki;
  logic [3:0]  rate_kf;
  logic [10:0] frame_base;
  logic [4:0]  frame_pattern;
  logic [9:0]  coef_address;
  logic [6:0]  threshold;
  logic [3:0]  guard;
  logic [6:0]  level;
  logic [6:0]  written_level;
  logic        threshold_changed;
  logic [CHANNELS-1:0] mute;
  logic        timing_error;
  logic [15:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  int          fade_length;

  // coefficient loads
  logic        coef_load_valid;
  logic [9:0]  coef_load_index;
  logic [31:0] coef_load_data;
  logic        coef_load_done;
  logic [17:0] coef_below;

  // slip_ port register
  logic        event_valid;
  logic        event_input;
  logic [1:0]  event_kind;
  logic [7:0]  event_frame;
  logic        event_sequence;

  // out_timer
  logic        gen_tick;
  logic        timing_event;

  // sdi_extract
  logic [1:0]  extract_enable;
  logic [1:0]  frame_start;
  logic [7:0]  frame_tag [2];
  logic [1:0]  live;
  logic [1:0]  lost;
  logic [1:0]  live_clear;
  logic [1:0]  offer_valid;
  logic [3:0]  offer_channel [2];
  logic [23:0] offer_sample [2];
  logic [7:0]  offer_tag [2];
  logic [1:0]  offer_stand_in;
  logic [1:0]  corrected_event;
  logic [1:0]  uncorrectable_event;
  logic [1:0]  checksum_event;
  logic [1:0]  missing_event;

  // rate_track
  logic [1:0]  restart;
  logic [1:0]  running;
  logic [1:0]  credit_tick;
  logic [STEP_W-1:0] step [2];
  logic [STEP_W-1:0] issue_step [2];
  logic [POS_W-1:0]  track_position [2];

  // dline_write
  logic        wr_valid;
  logic [4:0]  wr_channel;
  logic [1:0]  dropped_event;

  // sequencer
  logic [15:0]       write_count [CHANNELS];
  logic [POS_W-1:0]  position [CHANNELS];
  logic [4:0]        deficit [CHANNELS];
  logic [CHANNELS-1:0] channel_live;
  logic [CHANNELS-1:0] channel_slip;
  logic [CHANNELS-1:0] ready;
  logic [CHANNELS-1:0] present;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] warming;
  logic [CHANNELS-1:0] warming_before;
  logic [CHANNELS-1:0] full;
  logic        issue_valid;
  logic [4:0]  issue_channel;
  logic        stall_event;

  // engine
  logic        job_active;
  logic [5:0]  job_tap;
  logic [4:0]  job_channel;
  logic [15:0] job_integer;
  logic [4:0]  job_phase;
  logic [15:0] job_fraction;
  logic        job_slip;
  logic        job_direct;
  longint      job_accumulator;
  logic [7:0]  job_tag;
  longint      job_issue_cycle;
  logic        out_valid;
  logic [4:0]  out_channel;
  logic [23:0] out_sample;
  logic [7:0]  out_tag;
  logic        out_slip;
  logic        out_direct;
  logic [2:0]  flight_direct;
  logic [2:0]  flight_store;

  // slip_ctrl
  logic [2:0]  store_count;
  logic        play_valid;
  logic        play_ready;
  logic        play_input;
  logic [4:0]  play_channel;
  logic [23:0] play_new;
  logic [23:0] play_old;
  logic        play_held;
  logic [1:0]  play_kind;
  logic [8:0]  play_step;
  logic        slip_event;
  logic        discarded_event;
  logic        overrun_event;

  // xfade
  logic [1:0]  mode_effective;
  logic [1:0]  mode_switch;
  logic [2:0]  direct_count;

  // memories
  logic [31:0] dline_memory [DLINE_SRAMS][512];
  logic [31:0] coef_memory [2][512];

  initial begin
    for (int sram = 0; sram < DLINE_SRAMS; sram++)
      for (int word = 0; word < 512; word++)
        dline_memory[sram][word] = '0;
    for (int sram = 0; sram < 2; sram++)
      for (int word = 0; word < 512; word++)
        coef_memory[sram][word] = '0;
  end

  // ==========================================================================
  // core reset

  logic [1:0] core_reset_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_reset_stages <= 2'b00;
    else
      core_reset_stages <= {core_reset_stages[0], 1'b1};
  end

  assign core_rst_n = core_reset_stages[1];

  // count cycles to time the fixed pipelines
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      now <= 0;
    else
      now <= now + 1;
  end

  // ==========================================================================
  // reg_port

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic [1:0]  port_reset_stages;
  logic        port_rst_n;
  logic        both_rst_n;
  logic [1:0]  link_reset_stages;
  logic        link_rst_n;
  logic [1:0]  number_reset_stages;
  logic        number_rst_n;
  logic [1:0]  core_view_stages;
  logic        core_view;
  logic [1:0]  ack_stages;
  logic        ack_seen;
  logic        request_level;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [1:0]  request_stages;
  logic        ack_level;
  logic [31:0] read_hold;
  logic        port_take;
  logic        port_answer;
  logic        request_number;
  logic        request_fresh;
  logic        performed_number;
  logic [1:0]  performed_stages;
  logic        request_new;

  // register-side reset, reg_rst_n alone
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      port_reset_stages <= 2'b00;
    else
      port_reset_stages <= {port_reset_stages[0], 1'b1};
  end

  assign port_rst_n = port_reset_stages[1];

  // request-level reset, both resets released together
  assign both_rst_n = reg_rst_n & rst_n;

  always_ff @(posedge reg_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      link_reset_stages <= 2'b00;
    else
      link_reset_stages <= {link_reset_stages[0], 1'b1};
  end

  assign link_rst_n = link_reset_stages[1];

  // request-number reset, rst_n alone
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n)
      number_reset_stages <= 2'b00;
    else
      number_reset_stages <= {number_reset_stages[0], 1'b1};
  end

  assign number_rst_n = number_reset_stages[1];

  // two-flop view of rst_n, not reset
  always_ff @(posedge reg_clk) begin
    core_view_stages <= {core_view_stages[0], rst_n};
  end

  assign core_view = core_view_stages[1];

  // acknowledge synchroniser, cleared by reg_rst_n alone
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n)
      ack_stages <= 2'b00;
    else
      ack_stages <= {ack_stages[0], ack_level};
  end

  assign ack_seen = ack_stages[1];

  // register-side sequence
  // Reading (port-idle): a request is taken at the edge after the side has become idle.
  // Reading (ack-window): the view of rst_n falls at the second reg_clk edge after rst_n falls, and
  // a decision at that edge still sees it high, so a synchronised acknowledge there raises reg_ack.
  assign port_take = port_state == PORT_IDLE && reg_req && core_view && link_rst_n && number_rst_n;
  assign port_answer = port_state == PORT_REQUEST && core_view && ack_seen;

  // request level, cleared at once by either reset
  always_ff @(posedge reg_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      request_level <= 1'b0;
    else if (port_take)
      request_level <= 1'b1;
    else if (port_state == PORT_ACK && !reg_req)
      request_level <= 1'b0;
  end

  // The core reset reaches this sequence only through the view of rst_n, so that an access
  // acknowledged before the view falls keeps reg_ack until reg_req falls. An access not yet
  // acknowledged when it falls goes back to idle, and a reg_req still high is taken again after the
  // reset.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_take)
            port_state <= PORT_REQUEST;
        end
        PORT_REQUEST: begin
          if (!core_view)
            port_state <= PORT_DONE;
          else if (ack_seen)
            port_state <= PORT_ACK;
        end
        PORT_ACK: begin
          if (!reg_req)
            port_state <= PORT_DONE;
        end
        default: begin
          if (!ack_seen)
            port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  assign reg_ack = port_state == PORT_ACK;

  // kept number as the register side sees it
  always_ff @(posedge reg_clk or negedge number_rst_n) begin
    if (!number_rst_n)
      performed_stages <= 2'b00;
    else
      performed_stages <= {performed_stages[0], performed_number};
  end

  // Request numbers survive reg_rst_n, so that a request held through it keeps its number. A request
  // after a low reg_req takes the complement of the kept number seen, not the previous number
  // inverted, so that a request taken and then dropped without an access leaves no trace.
  always_ff @(posedge reg_clk or negedge number_rst_n) begin
    if (!number_rst_n) begin
      request_number <= 1'b0;
      request_fresh <= 1'b1;
    end else if (port_take) begin
      request_number <= request_fresh ? ~performed_stages[1] : request_number;
      request_fresh <= 1'b0;
    end else if (!reg_req) begin
      request_fresh <= 1'b1;
    end
  end

  // held request and read data, never reset
  always_ff @(posedge reg_clk) begin
    if (port_take) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (port_answer)
      reg_rdata <= read_hold;
  end

  // Cleared by the core reset alone. reg_rst_n reaches the core as the fall of the request level,
  // so that every register sees an access performed whole at one edge or not at all.
  // Reading (request-fall): the core sees the level fall at the second clk edge after reg_rst_n
  // falls, never the third.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      request_stages <= 2'b00;
    else
      request_stages <= {request_stages[0], request_level};
  end

  // core side of the handshake; a request with the number last performed is only acknowledged
  assign request_new = request_number ^ performed_number;
  assign access_valid = request_stages[1] & ~ack_level & request_new;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;
  assign access_done = access_valid & ~access_wait;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      performed_number <= 1'b0;
    else if (access_done)
      performed_number <= request_number;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      ack_level <= 1'b0;
    else if (access_done || (request_stages[1] && !ack_level && !request_new))
      ack_level <= 1'b1;
    else if (!request_stages[1])
      ack_level <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && access_done)
      read_hold <= access_rdata;
  end

  // ==========================================================================
  // csr

  logic access_write_done;

  assign access_write_done = access_done & access_write;
  assign access_wait = access_valid & access_write & (access_addr == ADDR_COEF_DATA) & coef_load_valid;
  assign fade_length = 32 << fade_select;

  // ready level min(threshold + guard, 127) of a CHANNEL_CONTROL write
  always_comb begin
    automatic int sum = int'(access_wdata[6:0]) + (GUARD_FIELD ? int'(access_wdata[11:8]) : 0);
    written_level = sum > 127 ? 7'd127 : 7'(sum);
  end

  always_comb begin
    access_rdata = 32'd0;
    if (access_addr == ADDR_ID)
      access_rdata = ID_VALUE;
    else if (access_addr == ADDR_CONTROL)
      access_rdata = {22'd0, input_enabled, 2'd0, fade_select, 1'b0, mode_request, enable};
    else if (access_addr == ADDR_STATUS)
      access_rdata = {26'd0, running, coef_load_valid, timing_error, live};
    else if (access_addr == ADDR_RATE)
      access_rdata = {8'd0, rate_kf, 3'd0, rate_ki, rate_kp, rate_target};
    else if (access_addr == ADDR_FRAMES)
      access_rdata = {11'd0, frame_pattern, 5'd0, frame_base};
    else if (access_addr == ADDR_COEF_ADDR)
      access_rdata = {22'd0, coef_address};
    else if (access_addr >= ADDR_DROPPED0 && access_addr <= ADDR_MISSING1)
      access_rdata = {16'd0, counter[4'(access_addr - ADDR_DROPPED0)]};
    else if (access_addr == ADDR_STEP0 || access_addr == ADDR_STEP1)
      access_rdata = {8'd0, step[access_addr[0]]};
    else if (access_addr == ADDR_FRAME0 || access_addr == ADDR_FRAME1)
      access_rdata = {24'd0, frame_tag[access_addr[0]]};
    else if (access_addr == ADDR_CHANNEL_CONTROL)
      access_rdata = {20'd0, guard, 1'b0, threshold};
    else if (access_addr == ADDR_MUTE)
      access_rdata = mute;
  end

  // collect counter events
  always_comb begin
    counter_event = '0;
    counter_event[CNT_DROPPED + 0] = dropped_event[0];
    counter_event[CNT_DROPPED + 1] = dropped_event[1];
    counter_event[CNT_CORRECTED + 0] = corrected_event[0];
    counter_event[CNT_CORRECTED + 1] = corrected_event[1];
    counter_event[CNT_UNCORRECTABLE + 0] = uncorrectable_event[0];
    counter_event[CNT_UNCORRECTABLE + 1] = uncorrectable_event[1];
    counter_event[CNT_CHECKSUM + 0] = checksum_event[0];
    counter_event[CNT_CHECKSUM + 1] = checksum_event[1];
    counter_event[CNT_SLIPS] = slip_event;
    counter_event[CNT_STALLS] = stall_event;
    counter_event[CNT_TIMING] = timing_event;
    counter_event[CNT_DISCARDED] = discarded_event;
    counter_event[CNT_OVERRUNS] = overrun_event;
    counter_event[CNT_MISSING + 0] = missing_event[0];
    counter_event[CNT_MISSING + 1] = missing_event[1];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      input_enabled <= 2'b11;
      mode_request <= 2'b00;
      fade_select <= 2'd1;
      rate_target <= 8'd96;
      rate_kp <= 4'd8;
      rate_ki <= 5'd20;
      rate_kf <= 4'd9;
      frame_base <= 11'd1920;
      frame_pattern <= 5'd0;
      coef_address <= 10'd0;
      coef_load_valid <= 1'b0;
      coef_load_index <= 10'd0;
      coef_load_data <= 32'd0;
      timing_error <= 1'b0;
      threshold <= 7'd64;
      guard <= 4'd0;
      level <= 7'd64;
      threshold_changed <= 1'b0;
      mute <= '0;
      for (int number = 0; number < COUNTERS; number++)
        counter[number] <= 16'd0;
    end else begin
      // configuration writes
      if (access_write_done) begin
        case (access_addr)
          ADDR_CONTROL: begin
            enable <= access_wdata[0];
            mode_request <= access_wdata[2:1];
            fade_select <= access_wdata[5:4];
            input_enabled <= access_wdata[9:8];
          end
          ADDR_RATE: begin
            rate_target <= access_wdata[7:0];
            rate_kp <= access_wdata[11:8];
            rate_ki <= access_wdata[16:12];
            rate_kf <= access_wdata[23:20];
          end
          ADDR_FRAMES: begin
            frame_base <= access_wdata[10:0];
            frame_pattern <= access_wdata[20:16];
          end
          ADDR_COEF_ADDR: begin
            coef_address <= access_wdata[9:0];
          end
          ADDR_COEF_DATA: begin
            coef_load_index <= coef_address;
            coef_load_data <= access_wdata;
            coef_address <= coef_address + 10'd1;
          end
          ADDR_CHANNEL_CONTROL: begin
            threshold <= access_wdata[6:0];
            if (GUARD_FIELD)
              guard <= access_wdata[11:8];
            level <= written_level;
          end
          ADDR_MUTE: begin
            mute <= access_wdata;
          end
          default: begin
          end
        endcase
      end

      // coefficient load level
      if (access_write_done && access_addr == ADDR_COEF_DATA)
        coef_load_valid <= 1'b1;
      else if (coef_load_done)
        coef_load_valid <= 1'b0;

      // pulse in the first cycle that shows a changed ready level
      threshold_changed <= access_write_done && access_addr == ADDR_CHANNEL_CONTROL
                           && written_level != level;

      // write-one-to-clear, then set by a same-cycle event
      if (timing_event)
        timing_error <= 1'b1;
      else if (access_write_done && access_addr == ADDR_STATUS && access_wdata[2])
        timing_error <= 1'b0;

      // counters: a write clears, then a same-cycle event counts
      for (int number = 0; number < COUNTERS; number++) begin
        if (access_write_done && access_addr == ADDR_DROPPED0 + 12'(number))
          counter[number] <= {15'd0, counter_event[number]};
        else if (counter_event[number] && counter[number] != 16'hFFFF)
          counter[number] <= counter[number] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // slip_ port register

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_valid <= 1'b0;
      event_input <= 1'b0;
      event_kind <= 2'd0;
      event_frame <= 8'd0;
      event_sequence <= 1'b0;
    end else begin
      event_valid <= slip_valid;
      event_input <= slip_input;
      event_kind <= slip_kind;
      event_frame <= slip_frame;
      event_sequence <= slip_sequence;
    end
  end

  // ==========================================================================
  // out_timer

  logic [10:0] timer_count;
  logic        timer_half;
  logic        timer_aligned;
  logic        timer_align;
  logic        timer_wrap;

  assign timer_align = enable & event_sequence & ~timer_aligned;
  assign timer_wrap = enable && timer_count == (timer_half ? 11'd1687 : 11'd1686);
  assign gen_tick = timer_wrap & ~timer_align;

  // every later five-frame pulse must fall on a tick with h = 1
  assign timing_event = enable & timer_aligned & event_sequence & ~(gen_tick & timer_half);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer_count <= 11'd0;
      timer_half <= 1'b0;
      timer_aligned <= 1'b0;
    end else if (!enable) begin
      timer_count <= 11'd0;
      timer_half <= 1'b0;
      timer_aligned <= 1'b0;
    end else if (timer_align) begin
      timer_count <= 11'd0;
      timer_half <= 1'b0;
      timer_aligned <= 1'b1;
    end else if (timer_wrap) begin
      timer_count <= 11'd0;
      timer_half <= ~timer_half;
    end else begin
      timer_count <= timer_count + 11'd1;
    end
  end

  // ==========================================================================
  // sdi_extract

  typedef struct packed {
    logic [4:0][9:0]  history;
    logic             in_packet;
    logic [4:0]       count;
    logic [30:0][9:0] words;
    logic             blank;
    logic             frame_start;
    logic             complete;
  } scan_t;

  typedef struct packed {
    logic             accepted;
    logic             corrected;
    logic             uncorrectable;
    logic             checksum_bad;
    logic [1:0]       group;
    logic [7:0]       block;
    logic [15:0]      phase;
    logic [3:0][23:0] samples;
  } packet_t;

  // what an offer carries to number its group: the history entry that the packet's phase matched,
  // or the groups that group 1's CH1 offer hits
  typedef struct packed {
    logic       matched;
    logic [1:0] match;
    logic [3:1] hits;
  } alignment_t;

  alignment_t  offer_align [2];

  function automatic logic is_did(input logic [9:0] word);
    return word == 10'h2E7 || word == 10'h1E6 || word == 10'h1E5 || word == 10'h2E4;
  endfunction

  function automatic logic [1:0] did_group(input logic [9:0] word);
    case (word)
      10'h2E7: return 2'd0;
      10'h1E6: return 2'd1;
      10'h1E5: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // take one chroma word through the timing-reference and packet detectors
  function automatic scan_t scan_word(input scan_t state, input logic [9:0] word);
    scan_t next;
    next = state;

    // frame start: SAV with F = V = 0 after an SAV with F or V set; the first SAV after reset has
    // no previous SAV
    if (state.history[2] == 10'h3FF && state.history[1] == 10'h000 && state.history[0] == 10'h000
        && !word[6]) begin
      if (!word[8] && !word[7] && state.blank)
        next.frame_start = 1'b1;
      next.blank = word[8] | word[7];
    end

    // audio packet: ADF, DID, DBN, DC = 218, then 25 more words
    // Reading (packet-window): the header search is a sliding window over every chroma word,
    // including the last words of the previous packet.
    if (state.in_packet) begin
      next.words[state.count] = word;
      next.count = state.count + 5'd1;
      if (state.count == 5'd30) begin
        next.in_packet = 1'b0;
        next.complete = 1'b1;
      end
    end else if (state.history[4] == 10'h000 && state.history[3] == 10'h3FF
                 && state.history[2] == 10'h3FF && is_did(state.history[1])
                 && word == 10'h218) begin
      next.in_packet = 1'b1;
      next.words[0] = state.history[4];
      next.words[1] = state.history[3];
      next.words[2] = state.history[2];
      next.words[3] = state.history[1];
      next.words[4] = state.history[0];
      next.words[5] = word;
      next.count = 5'd6;
    end

    next.history = {state.history[3:0], word};
    return next;
  endfunction

  // one step of the lane encoder
  function automatic logic [5:0] bch_step(input logic [5:0] e, input logic b);
    logic f;
    f = e[0] ^ b;
    return {f, e[5] ^ f, e[4] ^ f, e[3] ^ f, e[2], e[1] ^ f};
  endfunction

  // syndromes of a single error at positions 0 to 29 (24 covered words, then ECC0 to ECC5)
  function automatic logic [29:0][5:0] bch_syndromes();
    logic [29:0][5:0] table_value;
    logic [5:0] e;
    for (int error_word = 0; error_word < 24; error_word++) begin
      e = 6'd0;
      for (int word = 0; word < 24; word++)
        e = bch_step(e, word == error_word);
      table_value[error_word] = e;
    end
    for (int k = 0; k < 6; k++)
      table_value[24 + k] = 6'(1 << k);
    return table_value;
  endfunction

  // the encoder is linear, so its result is the sum of the syndromes of the bits set
  localparam logic [29:0][5:0] SYNDROMES = bch_syndromes();

  function automatic packet_t judge_packet(input logic [30:0][9:0] received);
    packet_t result;
    logic [30:0][9:0] words;
    logic [5:0] syndrome;
    logic lane_fixed;
    logic [8:0] sum;

    words = received;
    result = '0;
    result.group = did_group(received[3]);

    // correct each bit lane
    for (int lane = 0; lane < 8; lane++) begin
      syndrome = 6'd0;
      for (int word = 0; word < 30; word++)
        if (received[word][lane])
          syndrome = syndrome ^ SYNDROMES[word];
      if (syndrome != 6'd0) begin
        lane_fixed = 1'b0;
        for (int error_position = 0; error_position < 30; error_position++) begin
          if (!lane_fixed && SYNDROMES[error_position] == syndrome) begin
            words[error_position][lane] = ~received[error_position][lane];
            lane_fixed = 1'b1;
          end
        end
        if (lane_fixed)
          result.corrected = 1'b1;
        else
          result.uncorrectable = 1'b1;
      end
    end

    // checksum over DID to ECC5 after correction
    sum = 9'd0;
    for (int word = 3; word < 30; word++)
      sum = sum + words[word][8:0];
    if (!result.uncorrectable && sum != words[30][8:0])
      result.checksum_bad = 1'b1;
    result.accepted = !result.uncorrectable && !result.checksum_bad;

    // unpack DBN, CLK and CH1 to CH4
    result.block = words[4][7:0];
    result.phase = {words[7][7:0], words[6][7:0]};
    for (int channel = 0; channel < 4; channel++)
      result.samples[channel] = {words[8 + 4 * channel + 3][3:0], words[8 + 4 * channel + 2][7:0],
                                 words[8 + 4 * channel + 1][7:0], words[8 + 4 * channel][7:4]};
    return result;
  endfunction

  scan_t       scan_state [2];
  scan_t       scan_next [2];
  logic [39:0] sdi_data [2];
  logic [1:0]  sdi_valid;
  logic [1:0]  frame_detect;
  logic [1:0]  frame_pipe [2];
  logic [1:0]  pending;
  longint      pending_cycle [2];
  packet_t     pending_packet [2];
  logic [7:0]  pending_tag [2];
  logic [1:0]  pending_twice;
  logic [1:0]  pending_restart;
  logic [13:0] loss_count [2];
  logic [1:0]  first_offer;
  logic [1:0]  gap_restart;
  logic [1:0]  gap_twice;
  logic [1:0]  block_keep;
  logic [1:0]  drop_restart;
  logic [3:0]  kept_valid [2];
  logic [7:0]  kept_block [2][4];
  logic [1:0]  phase_offer;
  logic [15:0] history_phase [2][4];
  logic [3:0]  history_valid [2];
  logic [15:0] kept_phase [2][1:3];
  logic [3:1]  kept_phase_valid [2];
  alignment_t  compared [2];
  alignment_t  pending_align [2];

  assign sdi_data[0] = sdi0_data;
  assign sdi_data[1] = sdi1_data;
  assign sdi_valid = {sdi1_valid, sdi0_valid};
  assign extract_enable = {2{enable}} & input_enabled;

  // scan the beat, chroma word of data[9:0] first
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      scan_next[i] = scan_state[i];
      scan_next[i].frame_start = 1'b0;
      scan_next[i].complete = 1'b0;
      if (sdi_valid[i]) begin
        scan_next[i] = scan_word(scan_next[i], sdi_data[i][9:0]);
        scan_next[i] = scan_word(scan_next[i], sdi_data[i][29:20]);
      end
      frame_detect[i] = scan_next[i].frame_start;
    end
  end

  // offers in cycles t+4 to t+7, again in t+8 to t+11 after a one-packet gap; events in t+4
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      automatic longint offset = now - pending_cycle[i];
      automatic logic active = pending[i] && extract_enable[i];
      automatic longint offers = pending_twice[i] ? 8 : 4;
      offer_valid[i] = active && pending_packet[i].accepted && offset >= 0 && offset < offers;
      offer_channel[i] = {pending_packet[i].group, offset[1:0]};
      offer_sample[i] = pending_packet[i].samples[offset[1:0]];
      offer_tag[i] = pending_tag[i];
      offer_stand_in[i] = pending_twice[i] && offset < 4;
      first_offer[i] = offer_valid[i] && offset == 0 && pending_packet[i].group == 2'd0;
      phase_offer[i] = offer_valid[i] && offset[1:0] == 2'd0;
      corrected_event[i] = active && offset == 0 && pending_packet[i].accepted && pending_packet[i].corrected;
      uncorrectable_event[i] = active && offset == 0 && pending_packet[i].uncorrectable;
      checksum_event[i] = active && offset == 0 && pending_packet[i].checksum_bad;
      // Reading (missing-cycle): MISSING counts in cycle t+4, with the other outcome counters.
      missing_event[i] = active && offset == 0 && (pending_twice[i] || pending_restart[i]);

      // a stand-in carries no alignment, and group 1's offers other than CH1 carry none either
      offer_align[i] = pending_align[i];
      if (offer_stand_in[i] || (pending_packet[i].group == 2'd0 && offset[1:0] != 2'd0))
        offer_align[i] = '0;
    end
  end

  // judge the block number in cycle t+3, against the live bit and kept DBN of that cycle
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      automatic int g = int'(pending_packet[i].group);
      automatic logic [7:0] block = pending_packet[i].block;
      automatic int gap = (int'(block) - int'(kept_block[i][g]) + 254) % 255;
      automatic logic judged;
      block_keep[i] = pending[i] && pending_packet[i].accepted
                      && now == pending_cycle[i] - 1;
      judged = block_keep[i] && block != 8'd0 && kept_valid[i][g] && live[i] && extract_enable[i];
      gap_twice[i] = judged && gap == 1;
      gap_restart[i] = judged && gap >= 2;
    end
  end

  // Compare the packet's phase in cycle t+3: groups 2 to 4 against the history, newest entry
  // first, and group 1 against the kept phase of each other group. The enables do not gate the
  // comparison, only the offers that carry its result.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      automatic logic [15:0] phase = pending_packet[i].phase;
      compared[i] = '0;
      if (pending_packet[i].group == 2'd0) begin
        for (int g = 1; g <= 3; g++)
          compared[i].hits[g] = kept_phase_valid[i][g] && kept_phase[i][g] == phase;
      end else begin
        for (int j = 3; j >= 0; j--) begin
          if (history_valid[i][j] && history_phase[i][j] == phase) begin
            compared[i].matched = 1'b1;
            compared[i].match = 2'(j);
          end
        end
      end
    end
  end

  // edges that clear the live bit, whether or not it is set; loss is the time-out alone
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lost[i] = extract_enable[i] && live[i] && !first_offer[i] && loss_count[i] == 14'(LOSS_CYCLES - 1);
      live_clear[i] = !extract_enable[i] || drop_restart[i] || gap_restart[i] || lost[i];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        scan_state[i] <= '0;
        frame_tag[i] <= 8'd0;
        frame_pipe[i] <= 2'b00;
        pending_cycle[i] <= 0;
        pending_packet[i] <= '0;
        pending_tag[i] <= 8'd0;
        loss_count[i] <= 14'd0;
        kept_valid[i] <= 4'd0;
        for (int g = 0; g < 4; g++)
          kept_block[i][g] <= 8'd0;
      end
      frame_start <= 2'b00;
      pending <= 2'b00;
      pending_twice <= 2'b00;
      pending_restart <= 2'b00;
      drop_restart <= 2'b00;
      live <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        history_valid[i] <= 4'd0;
        kept_phase_valid[i] <= 3'b000;
        pending_align[i] <= '0;
        for (int j = 0; j < 4; j++)
          history_phase[i][j] <= 16'd0;
        for (int g = 1; g <= 3; g++)
          kept_phase[i][g] <= 16'd0;
      end
    end else begin
      drop_restart <= dropped_event;
      for (int i = 0; i < 2; i++) begin
        scan_state[i] <= scan_next[i];

        // frame start of the XYZ beat in cycle t: tag at the edge ending t+2, pulse in t+3
        frame_pipe[i] <= {frame_pipe[i][0], frame_detect[i]};
        frame_start[i] <= frame_pipe[i][1];
        if (frame_pipe[i][1])
          frame_tag[i] <= frame_tag[i] + 8'd1;

        // judge a packet in the cycle of its CS beat; the enables of later cycles gate its judging,
        // offers and counts, those of this cycle nothing
        if (scan_next[i].complete) begin
          pending[i] <= 1'b1;
          pending_cycle[i] <= now + 4;
          pending_packet[i] <= judge_packet(scan_next[i].words);
          pending_tag[i] <= frame_tag[i];
          pending_twice[i] <= 1'b0;
          pending_restart[i] <= 1'b0;
        end else if (pending[i] && now - pending_cycle[i] >= (pending_twice[i] ? 7 : 3)) begin
          pending[i] <= 1'b0;
        end

        // keep the DBN at the edge ending t+3; the clear of an input that is not live, disabled or
        // stopped wins at the same edge
        if (block_keep[i]) begin
          kept_valid[i][pending_packet[i].group] <= pending_packet[i].block != 8'd0;
          kept_block[i][pending_packet[i].group] <= pending_packet[i].block;
          pending_twice[i] <= gap_twice[i];
          pending_restart[i] <= gap_restart[i];
        end
        if (!live[i] || !extract_enable[i])
          kept_valid[i] <= 4'd0;

        // live after a group-1 packet; lost after LOSS_CYCLES without one, at a drop or at a gap
        // of two packets or more, the clear winning over a set
        // Reading (live-disabled): a disabled input is not live, so that it restarts like one
        // with enable low.
        if (!extract_enable[i]) begin
          live[i] <= 1'b0;
          loss_count[i] <= 14'd0;
        end else if (drop_restart[i] || gap_restart[i]) begin
          live[i] <= 1'b0;
          loss_count[i] <= 14'd0;
        end else if (first_offer[i]) begin
          live[i] <= 1'b1;
          loss_count[i] <= 14'd0;
        end else if (live[i]) begin
          if (lost[i])
            live[i] <= 1'b0;
          loss_count[i] <= loss_count[i] + 14'd1;
        end

        // the alignment of an accepted packet, compared in cycle t+3
        if (block_keep[i])
          pending_align[i] <= compared[i];

        // Shift group 1's CH1 phase into the history, a stand-in's entry invalid. An offer at an
        // edge that clears the live bit is discarded, and an input held in restart keeps no older
        // entry. An offer lost to a full queue shifts it like any other, because the live bit is
        // cleared only at the next edge.
        if (live_clear[i]) begin
          history_valid[i] <= 4'd0;
        end else if (phase_offer[i] && pending_packet[i].group == 2'd0) begin
          for (int j = 1; j < 4; j++)
            history_phase[i][j] <= history_phase[i][j - 1];
          history_phase[i][0] <= pending_packet[i].phase;
          history_valid[i] <= {history_valid[i][2:0] & {3{!restart[i]}}, !offer_stand_in[i]};
        end else if (restart[i]) begin
          history_valid[i] <= 4'd0;
        end

        // Keep the phase of each other group's latest packet since group 1's last CH1 offer that
        // is no stand-in, from either round of a doubled packet. The clear at an edge that clears
        // the live bit wins over a set, because the offer of that cycle is discarded.
        if (live_clear[i] || (phase_offer[i] && pending_packet[i].group == 2'd0 && !offer_stand_in[i])) begin
          kept_phase_valid[i] <= 3'b000;
        end else if (phase_offer[i] && pending_packet[i].group != 2'd0) begin
          kept_phase[i][pending_packet[i].group] <= pending_packet[i].phase;
          kept_phase_valid[i][pending_packet[i].group] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // dline_write

  logic [3:0]  queue_channel [2][QUEUE_DEPTH];
  logic [23:0] queue_sample [2][QUEUE_DEPTH];
  logic [7:0]  queue_tag [2][QUEUE_DEPTH];
  alignment_t  queue_align [2][QUEUE_DEPTH];
  logic [3:0]  queue_head [2];
  logic [3:0]  queue_count [2];
  logic        writer_take;
  logic        writer_source;
  logic [23:0] writer_sample;
  logic [7:0]  writer_tag;
  alignment_t  writer_align;
  logic [1:0]  writer_pop;
  logic [1:0]  offer_lost;
  logic [1:0]  writer_drop;
  logic [7:0]  tag_newest [2];
  logic [7:0]  tag_before [2];
  logic [6:0]  tag_boundary [2];
  logic [6:0]  slot_end [2];
  logic [1:0]  boundary_open;
  logic        tag_changes;
  logic [6:0]  writer_slot;
  logic [7:0]  stored_tag;
  logic        matched_write;
  logic [15:0] matched_number;
  logic [15:0] writer_number;
  logic [CHANNELS-1:0] hit_moves;
  logic [CHANNELS-1:0] moving;

  // input 0 first
  always_comb begin
    writer_take = 1'b0;
    writer_source = 1'b0;
    if (queue_count[0] != 4'd0) begin
      writer_take = 1'b1;
      writer_source = 1'b0;
    end else if (queue_count[1] != 4'd0) begin
      writer_take = 1'b1;
      writer_source = 1'b1;
    end
    wr_channel = {writer_source, queue_channel[writer_source][queue_head[writer_source]]};
    writer_sample = queue_sample[writer_source][queue_head[writer_source]];
    writer_tag = queue_tag[writer_source][queue_head[writer_source]];
    writer_align = queue_align[writer_source][queue_head[writer_source]];

    // an input in restart writes slot 0 and never drops
    wr_valid = writer_take && (restart[writer_source] || !full[wr_channel]);
    writer_drop = '0;
    writer_drop[writer_source] = writer_take && !restart[writer_source] && full[wr_channel];

    // A full queue still takes an offer when its head leaves at the same edge. An offer at an edge
    // that empties the queue is discarded without being counted.
    for (int i = 0; i < 2; i++) begin
      writer_pop[i] = writer_take && writer_source == 1'(i);
      offer_lost[i] = offer_valid[i] && queue_count[i] == 4'(QUEUE_DEPTH) && !writer_pop[i] && !live_clear[i];
    end
  end

  // A lost offer needs a full queue that does not pop, and a drop needs a pop, so the two never
  // meet in one cycle.
  assign dropped_event = offer_lost | writer_drop;

  // Number the sample. A sample of groups 2 to 4 that matched history entry j is the input's
  // sample W[16i] - 1 - j, and group 1's CH1 sample sets each group that it hits to W[16i] + 1.
  // Either moves a channel whose own count differs.
  always_comb begin
    automatic logic [15:0] first_count = write_count[{writer_source, 4'd0}];
    matched_number = first_count - 16'd1 - 16'(writer_align.match);
    matched_write = wr_valid && !restart[writer_source] && wr_channel[3:2] != 2'd0 && writer_align.matched;
    if (restart[writer_source])
      writer_number = 16'd0;
    else if (matched_write)
      writer_number = matched_number;
    else
      writer_number = write_count[wr_channel];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      automatic int i = ch / 16;
      hit_moves[ch] = ch % 16 >= 4 && wr_valid && !restart[i] && wr_channel == 5'(16 * i)
                      && writer_align.hits[(ch % 16) / 4] && write_count[16 * i] + 16'd1 != write_count[ch];
      moving[ch] = hit_moves[ch]
                   || (matched_write && wr_channel == 5'(ch) && matched_number != write_count[ch]);
    end
  end

  // A sample that carries a new tag but lies below M belongs to the frame of N, and one that carries
  // N below the open boundary B to the frame of O. Slot differences are signed in 7 bits.
  always_comb begin
    writer_slot = writer_number[6:0];
    tag_changes = writer_tag != tag_newest[writer_source];
    stored_tag = writer_tag;
    if (tag_changes && $signed(writer_slot - slot_end[writer_source]) < 0)
      stored_tag = tag_newest[writer_source];
    else if (!tag_changes && boundary_open[writer_source]
             && $signed(writer_slot - tag_boundary[writer_source]) < 0)
      stored_tag = tag_before[writer_source];
  end

  // Track the newest carried tag, the tag before it, one past the highest slot written and the
  // boundary where the newest tag began. Only written samples move them.
  // Reading (restart-ahead): "ahead of these updates" is read as taking precedence over them, so
  // at every edge of a restart M and B end at 0 and the boundary closed whatever the write of that
  // edge, while N and O still follow a sample written in restart.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        tag_newest[i] <= 8'd0;
        tag_before[i] <= 8'd0;
        tag_boundary[i] <= 7'd0;
        slot_end[i] <= 7'd0;
        boundary_open[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        automatic logic writing = wr_valid && writer_source == 1'(i);
        automatic logic [6:0] end_next = slot_end[i];
        automatic logic [6:0] boundary_next = tag_boundary[i];
        automatic logic open_next = boundary_open[i];
        if (writing && $signed(writer_slot + 7'd1 - slot_end[i]) > 0)
          end_next = writer_slot + 7'd1;
        if (writing && tag_changes) begin
          tag_before[i] <= tag_newest[i];
          tag_newest[i] <= writer_tag;
          boundary_next = slot_end[i];
          open_next = 1'b1;
        end
        // Reading (boundary-span): M - B is not among the signed differences, so it is taken as
        // unsigned in 7 bits, on the values after the edge, the edge that opens the boundary
        // included.
        if (7'(end_next - boundary_next) >= 7'd32)
          open_next = 1'b0;
        if (restart[i]) begin
          end_next = 7'd0;
          boundary_next = 7'd0;
          open_next = 1'b0;
        end
        slot_end[i] <= end_next;
        tag_boundary[i] <= boundary_next;
        boundary_open[i] <= open_next;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        queue_head[i] <= 4'd0;
        queue_count[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        automatic logic push = offer_valid[i] && !offer_lost[i];
        automatic int tail = (int'(queue_head[i]) + int'(queue_count[i])) % QUEUE_DEPTH;
        if (push) begin
          queue_channel[i][tail] <= offer_channel[i];
          queue_sample[i][tail] <= offer_sample[i];
          queue_tag[i][tail] <= offer_tag[i];
          queue_align[i][tail] <= offer_align[i];
        end
        if (writer_pop[i])
          queue_head[i] <= (queue_head[i] == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_head[i] + 4'd1;
        queue_count[i] <= queue_count[i] + 4'(push) - 4'(writer_pop[i]);

        // every edge that clears the live bit empties the queue, after the head taken in its cycle
        if (live_clear[i])
          queue_count[i] <= 4'd0;
      end
    end
  end

  // port 0 of the delay-line SRAMs, slot W mod 128 of the channel
  always @(posedge clk) begin
    if (core_rst_n && wr_valid) begin
      automatic int ch = int'(wr_channel);
      automatic int n = int'(writer_number);
      automatic int sram = ch / CHANNELS_PER_GROUP + BANK_STRIDE * (n % LANES);
      automatic int address = (ch % CHANNELS_PER_GROUP) * CHANNEL_WORDS + (n % DLINE_SLOTS) / LANES;
      dline_memory[sram][address] <= {stored_tag, writer_sample};
    end
  end

  // ==========================================================================
  // rate_track

  logic        running_bit [2];
  logic signed [31:0] integ [2];
  logic signed [7:0] fill_error [2];
  logic [31:0] nco_acc [2];
  logic [31:0] nco_inc [2];
  logic [31:0] nco_sum [2];
  logic [11:0] nco_count [2];
  logic [2:0]  nco_sequence [2];
  logic [1:0]  nco_carry;
  logic signed [31:0] nco_error [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      restart[i] = !(enable && live[i]);
      running[i] = running_bit[i];
      {nco_carry[i], nco_sum[i]} = {1'b0, nco_acc[i]} + {1'b0, nco_inc[i]};
      if (mode_effective[i])
        credit_tick[i] = running[i] && gen_tick;
      else
        credit_tick[i] = running[i] && nco_carry[i];
    end
  end

  // clamped phase error that a frame start in this cycle would give, in 1/4096 of a credit tick
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      automatic longint nominal = longint'(frame_base) + longint'(frame_pattern[nco_sequence[i]]);
      automatic longint frame_error = (longint'(nco_count[i]) - nominal) * 4096 + longint'(nco_acc[i][31:20]) - 2048;
      if (frame_error > 32768)
        frame_error = 32768;
      if (frame_error < -32768)
        frame_error = -32768;
      nco_error[i] = 32'(frame_error);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        running_bit[i] <= 1'b0;
        track_position[i] <= '0;
        step[i] <= STEP_ONE;
        issue_step[i] <= STEP_ONE;
        integ[i] <= 32'sd0;
        fill_error[i] <= 8'sd0;
        nco_acc[i] <= 32'd0;
        nco_inc[i] <= NCO_START;
        nco_count[i] <= 12'd0;
        nco_sequence[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        // Register the fill error in every cycle, restart and stopped input included. Only a core
        // reset clears it, because the start state does not list it.
        fill_error[i] <= clamp_fill_error(write_count[16 * i] - track_position[i][36:21] - {8'd0, rate_target});

        if (restart[i]) begin
          running_bit[i] <= 1'b0;
          track_position[i] <= '0;
          step[i] <= STEP_ONE;
          issue_step[i] <= STEP_ONE;
          integ[i] <= 32'sd0;
          nco_acc[i] <= 32'd0;
          nco_inc[i] <= NCO_START;
          nco_count[i] <= 12'd0;
          nco_sequence[i] <= 3'd0;
        end else begin
          // start once the first channel holds TARGET samples
          if (!running_bit[i] && write_count[16 * i] >= {8'd0, rate_target})
            running_bit[i] <= 1'b1;

          // fill loop on the error of the cycle before the tick
          if (credit_tick[i]) begin
            automatic longint error = longint'(fill_error[i]);
            automatic logic signed [31:0] integ_new;
            automatic longint ratio;
            integ_new = sat32(longint'(integ[i]) + error * 65536);
            ratio = 64'sd2097152 + ((error * 65536) >>> rate_kp) + (longint'(integ_new) >>> rate_ki);
            if (ratio < 64'sd2097152 - 64'sd32768)
              ratio = 64'sd2097152 - 64'sd32768;
            if (ratio > 64'sd2097152 + 64'sd32768)
              ratio = 64'sd2097152 + 64'sd32768;
            integ[i] <= integ_new;
            step[i] <= STEP_W'(ratio);
            issue_step[i] <= step[i];
            track_position[i] <= track_position[i] + POS_W'(step[i]);
          end

          // frame-locked oscillator, held in direct mode
          if (running_bit[i] && !mode_effective[i]) begin
            if (frame_start[i]) begin
              nco_inc[i] <= nco_inc[i] - 32'((longint'(nco_error[i]) * 256) >>> rate_kf);
              nco_acc[i] <= nco_sum[i] - 32'(longint'(nco_error[i]) * 1048576);
              nco_count[i] <= {11'd0, nco_carry[i]};
              nco_sequence[i] <= (nco_sequence[i] == 3'd4) ? 3'd0 : nco_sequence[i] + 3'd1;
            end else begin
              nco_acc[i] <= nco_sum[i];
              nco_count[i] <= nco_count[i] + 12'(nco_carry[i]);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // sequencer

  logic [CHANNELS-1:0] candidate;
  logic [6:0]  threshold_before;
  logic [4:0]  deficit_before [CHANNELS];
  logic [CHANNELS-1:0] behind;
  logic [1:0]  input_stalled;
  logic [1:0]  input_resync;
  logic [1:0]  issue_hold;
  logic [CHANNELS-1:0] resync;
  logic [POS_W-1:0] resync_position [2];
  logic [CHANNELS-1:0] round_mark;
  logic [CHANNELS-1:0] moved;
  logic [15:0] moved_from [CHANNELS];
  logic [CHANNELS-1:0] switch_mark;
  logic [6:0]  writes_since_move [CHANNELS];
  logic [CHANNELS-1:0] written_in_restart;
  logic [CHANNELS-1:0] switch_old_direct;
  logic [CHANNELS-1:0] channel_direct;
  logic [4:0]  last_issued;
  logic        room_direct;
  logic        room_store;
  logic [5:0]  stall_new;
  logic [7:0]  stall_pending;

  assign room_direct = 32'(direct_count) + 32'(flight_direct) < BUFFER_DEPTH;
  assign room_store = 32'(store_count) + 32'(flight_store) < BUFFER_DEPTH;

  // destination of each channel's next sample, the old mode's for a round that a switch interrupted
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++)
      channel_direct[ch] = switch_mark[ch] ? switch_old_direct[ch] : mode_effective[ch / 16];
  end

  // Readiness and presence are registered from the next W and I, readiness against the ready level
  // as registered before the same edge. They are written here from the current values, with the
  // level one cycle late, so that a CHANNEL_CONTROL write reaches ready one cycle after it shows in
  // the register. Eligibility is registered from the deficits before the edge and the readiness
  // after it, so it is written here with the deficits one cycle late.
  // Both are 0 after an edge that ends a cycle of warm-up and after an edge that moves the channel.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold_before <= 7'd64;
      warming_before <= '0;
      for (int ch = 0; ch < CHANNELS; ch++)
        deficit_before[ch] <= 5'd0;
    end else begin
      threshold_before <= level;
      warming_before <= warming;
      for (int ch = 0; ch < CHANNELS; ch++)
        deficit_before[ch] <= deficit[ch];
    end
  end

  // After an edge at which a resynchronisation set the position, readiness and presence still
  // count from the position before that edge.
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      automatic logic [15:0] fill = write_count[ch] - position[ch][36:21];
      automatic logic [15:0] ready_fill = write_count[ch] - (moved[ch] ? moved_from[ch] : position[ch][36:21]);
      ready[ch] = $signed(ready_fill) >= $signed({9'd0, threshold_before}) && !warming_before[ch] && !warming[ch];
      present[ch] = $signed(ready_fill) > 16'sd0 && !warming_before[ch] && !warming[ch];
      full[ch] = $signed(fill) >= 16'sd126;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      eligible[ch] = 1'b1;
      for (int k = 16 * (ch / 16); k < 16 * (ch / 16) + 16; k++)
        if (ready[k] && deficit_before[ch] < deficit_before[k])
          eligible[ch] = 1'b0;
    end
  end

  // least deficit D of the present channels, and the behind channels at D + 1; an input stalls when
  // it has a present channel and all of them stand at 16 or more
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      automatic int least = 32;
      for (int ch = 16 * i; ch < 16 * i + 16; ch++) begin
        if (present[ch] && int'(deficit[ch]) < least)
          least = int'(deficit[ch]);
      end
      input_stalled[i] = least >= DEFICIT_MAX && least < 32;
      for (int ch = 16 * i; ch < 16 * i + 16; ch++)
        behind[ch] = present[ch] && int'(deficit[ch]) == least + 1;
    end
  end

  // An input issues nothing while it stalls, nor in a cycle that ends with an update of the whole
  // input.
  // Reading (hold-restart): the hold of a change of L applies to a running input in restart too, and
  // mode_switch holds whatever else meets it.
  always_comb begin
    for (int i = 0; i < 2; i++)
      issue_hold[i] = input_stalled[i] || mode_switch[i] || (threshold_changed && running[i]);
    for (int ch = 0; ch < CHANNELS; ch++)
      candidate[ch] = ready[ch] && eligible[ch] && !moved[ch] && deficit[ch] != 5'd0 && !issue_hold[ch / 16]
                      && (channel_direct[ch] ? room_direct : room_store);
  end

  // round robin from the channel after the last issued
  always_comb begin
    issue_valid = 1'b0;
    issue_channel = 5'd0;
    if (enable && !job_active) begin
      for (int offset = 1; offset <= CHANNELS; offset++) begin
        automatic logic [4:0] ch = last_issued + 5'(offset);
        if (!issue_valid && candidate[ch]) begin
          issue_valid = 1'b1;
          issue_channel = ch;
        end
      end
    end
  end

  // Resynchronisations at this edge, of a whole input or of a channel alone, counted one a cycle in
  // STALLS. A channel alone stands at 16 or more and is not behind, and a behind channel goes on to
  // 17.
  always_comb begin
    stall_new = 6'd0;
    for (int i = 0; i < 2; i++)
      input_resync[i] = !restart[i] && ((threshold_changed && running[i])
                                        || (credit_tick[i] && input_stalled[i]));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      automatic int i = ch / 16;
      resync[ch] = input_resync[i]
                   || (!restart[i] && credit_tick[i] && deficit[ch] >= 5'(DEFICIT_MAX) && !behind[ch]);
      if (resync[ch] && channel_live[ch])
        stall_new = stall_new + 6'd1;
    end
    stall_event = stall_pending != 8'd0 || stall_new != 6'd0;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        write_count[ch] <= 16'd0;
        position[ch] <= '0;
        deficit[ch] <= 5'd0;
      end
      channel_live <= '0;
      channel_slip <= '0;
      round_mark <= '0;
      moved <= '0;
      switch_mark <= '0;
      switch_old_direct <= '0;
      last_issued <= 5'd31;
      stall_pending <= 8'd0;
      for (int i = 0; i < 2; i++)
        resync_position[i] <= '0;
    end else begin
      if (issue_valid)
        last_issued <= issue_channel;
      stall_pending <= stall_pending + 8'(stall_new) - 8'(stall_event);

      // keep the tracked position of the last whole-input resynchronisation
      for (int i = 0; i < 2; i++)
        if (input_resync[i])
          resync_position[i] <= track_position[i];

      for (int ch = 0; ch < CHANNELS; ch++) begin
        automatic int i = ch / 16;
        automatic logic issued = issue_valid && issue_channel == 5'(ch);

        // position set by a resynchronisation at this edge, and the integer part it had before
        moved[ch] <= !restart[i] && resync[ch] && !(input_resync[i] && behind[ch]);
        moved_from[ch] <= position[ch][36:21];

        // Count the write, from the number that it was written as. In restart a channel of groups
        // 2 to 4 counts the sample that it wrote there.
        if (restart[i])
          write_count[ch] <= 16'(ch % 16 >= 4 && ((wr_valid && wr_channel == 5'(ch)) || written_in_restart[ch]));
        else if (wr_valid && wr_channel == 5'(ch))
          write_count[ch] <= writer_number + 16'd1;
        else if (hit_moves[ch])
          write_count[ch] <= write_count[16 * i] + 16'd1;

        // A restart or a resynchronisation beats the issue. The sample still issues from the
        // values before the edge. A behind channel of a whole input keeps its position, slip and
        // one credit, and is marked, so that it issues the sample of the round from there, also
        // when an earlier resynchronisation marked it already.
        // At a credit tick every channel takes the tick's credit with its resynchronisation, so
        // that the input stands with the tracker as after a restart.
        // Reading (switch-resync): mode_switch does not stop a resynchronisation at its edge, which
        // moves the channels as usual, and every channel that it leaves takes the switch's d.
        // Reading (marked-moved): a whole-input resynchronisation that finds a marked channel not
        // behind moves it with the others and clears its mark, because its next issue must then
        // step on from P_t rather than take P_t a second time.
        if (restart[i]) begin
          position[ch] <= '0;
          deficit[ch] <= 5'd0;
          channel_live[ch] <= 1'b0;
          round_mark[ch] <= 1'b0;
        end else if (resync[ch]) begin
          if (input_resync[i] && behind[ch]) begin
            deficit[ch] <= 5'd1 + 5'(credit_tick[i]);
            round_mark[ch] <= 1'b1;
          end else begin
            position[ch] <= track_position[i];
            deficit[ch] <= input_resync[i] ? 5'(credit_tick[i]) : 5'd1;
            channel_slip[ch] <= 1'b1;
            round_mark[ch] <= 1'b0;
          end
          channel_live[ch] <= 1'b0;
        end else begin
          // Reading (jump-edge): the edge after the issue at which the step would be added is the
          // issue edge itself, so a marked channel takes the kept position there.
          if (issued) begin
            position[ch] <= round_mark[ch] ? resync_position[i] : position[ch] + POS_W'(issue_step[i]);
            channel_live[ch] <= 1'b1;
            channel_slip[ch] <= round_mark[ch];
            round_mark[ch] <= 1'b0;
          end
          if (mode_switch[i])
            deficit[ch] <= 5'(behind[ch]) + 5'(credit_tick[i]);
          else
            deficit[ch] <= deficit[ch] - 5'(issued) + 5'(credit_tick[i]);
        end

        // Mark the round that a mode switch interrupts with the old destination.
        // Reading (switch-mark): the mark of a switch is cleared by the channel's next issue, a
        // restart or a resynchronisation of the channel alone, and a whole-input resynchronisation
        // leaves it, because the next sample goes to the old destination whatever moves it.
        // Reading (switch-again): a later switch marks again from the behind channels alone, and a
        // channel that it leaves unmarked has the current mode, which is the old destination of the
        // earlier switch.
        if (restart[i] || (resync[ch] && !input_resync[i]) || issued)
          switch_mark[ch] <= 1'b0;
        if (!restart[i] && mode_switch[i]) begin
          switch_mark[ch] <= behind[ch];
          switch_old_direct[ch] <= !mode_effective[i];
        end
      end
    end
  end

  // A channel that moves warms up until its filter window holds only samples written since.
  // Reading (warm-window): "the fill lies between 0 and S" is read as 0 <= fill <= S, both ends
  // included, because a fill of S puts I on the sample of the moving write itself.
  // Reading (warm-again): a move in the cycle that would end an earlier warm-up starts a new one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      warming <= '0;
      written_in_restart <= '0;
      for (int ch = 0; ch < CHANNELS; ch++)
        writes_since_move[ch] <= 7'd0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        automatic int i = ch / 16;
        automatic logic written = wr_valid && wr_channel == 5'(ch);
        automatic logic [15:0] fill = write_count[ch] - position[ch][36:21];
        automatic logic window_full = writes_since_move[ch] == 7'd127
                                      || ($signed(fill) >= 16'sd0 && $signed(fill) <= $signed({9'd0, writes_since_move[ch]}));

        written_in_restart[ch] <= restart[i] && (written || written_in_restart[ch]);

        if (restart[i]) begin
          warming[ch] <= 1'b0;
          writes_since_move[ch] <= 7'd0;
        end else if (moving[ch]) begin
          warming[ch] <= 1'b1;
          writes_since_move[ch] <= 7'(written);
        end else begin
          if (written && writes_since_move[ch] != 7'd127)
            writes_since_move[ch] <= writes_since_move[ch] + 7'd1;
          if (warming[ch] && window_full)
            warming[ch] <= 1'b0;
        end
      end
    end
  end

  // coefficient word of tap k at the complemented phase p': SRAM, address, mirrored form, word below tap 0
  function automatic void coef_location(input int k, input int p, output int sram,
                                        output int address, output logic mirrored,
                                        output logic below);
    int stored_tap;
    int stored_phase;
    below = 1'b0;
    mirrored = k >= 32;
    if (k < 32) begin
      stored_tap = k;
      stored_phase = p;
    end else if (p <= 30) begin
      stored_tap = 63 - k;
      stored_phase = 30 - p;
    end else begin
      stored_tap = 62 - k;
      stored_phase = 31;
    end
    if (stored_tap < 0) begin
      below = 1'b1;
      stored_tap = 0;
    end
    sram = stored_tap % 2;
    address = (stored_tap / 2) * 32 + stored_phase;
  endfunction

  // coefficient load waits while port 1 of its SRAM reads the same word
  always_comb begin
    automatic int load_sram = int'(coef_load_index[5]);
    automatic int load_address = int'(coef_load_index[9:6]) * 32 + int'(coef_load_index[4:0]);
    automatic logic conflict = 1'b0;
    automatic logic reading = 1'b0;
    automatic logic [POS_W-1:0] read_position = '0;
    automatic int tap_cycle = 0;
    if (issue_valid) begin
      reading = 1'b1;
      read_position = position[issue_channel];
      tap_cycle = 0;
    end else if (job_active) begin
      reading = 1'b1;
      tap_cycle = int'(job_tap);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int sram;
      automatic int address;
      automatic logic mirrored;
      automatic logic below;
      automatic int phase = issue_valid ? 31 - int'(read_position[20:16]) : int'(job_phase);
      coef_location(LANES * tap_cycle + lane, phase, sram, address, mirrored, below);
      if (reading && !below && sram == load_sram && address == load_address)
        conflict = 1'b1;
    end
    coef_load_done = coef_load_valid && !conflict;
  end

  // port 0 of the coefficient SRAMs and the word below tap 0
  always @(posedge clk) begin
    if (core_rst_n && coef_load_done)
      coef_memory[coef_load_index[5]][{coef_load_index[9:6], coef_load_index[4:0]}] <= coef_load_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      coef_below <= 18'd0;
    else if (coef_load_done && coef_load_index == 10'd0)
      coef_below <= coef_load_data[31:14];
  end

  // ==========================================================================
  // engine

  logic        finish_valid;
  longint      finish_accumulator;
  logic        finish_below;
  logic [23:0] finish_below_sample;
  logic [15:0] finish_fraction;
  logic [4:0]  finish_channel;
  logic [7:0]  finish_tag;
  logic        finish_slip;
  logic        finish_direct;
  longint      finish_issue_cycle;
  logic        result_valid;
  longint      result_due;

  // one tap pair, read through port 1 at the edge ending its tap cycle
  function automatic longint tap_pair(input int ch, input logic [15:0] base, input int phase,
                                      input logic [15:0] fraction, input int tap_cycle);
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int k = LANES * tap_cycle + lane;
      automatic logic [15:0] n = base + 16'(k);
      automatic int sram = ch / CHANNELS_PER_GROUP + BANK_STRIDE * (int'(n) % LANES);
      automatic int address = (ch % CHANNELS_PER_GROUP) * CHANNEL_WORDS + (int'(n) % DLINE_SLOTS) / LANES;
      automatic longint sample = longint'($signed(dline_memory[sram][address][23:0]));
      automatic int coef_sram;
      automatic int coef_word;
      automatic logic mirrored;
      automatic logic below;
      automatic logic [31:0] word;
      automatic longint c;
      automatic longint d;
      automatic longint coef;
      coef_location(k, phase, coef_sram, coef_word, mirrored, below);
      if (!below) begin
        word = coef_memory[coef_sram][coef_word];
        c = longint'($signed(word[31:14]));
        d = longint'($signed(word[13:0]));
        if (mirrored)
          coef = c + d - ((d * longint'(fraction)) >>> 16);
        else
          coef = c + ((d * longint'(fraction)) >>> 16);
        total += sample * coef;
      end
    end
    return total;
  endfunction

  function automatic logic [31:0] tap_word(input int ch, input logic [15:0] base, input int k);
    automatic logic [15:0] n = base + 16'(k);
    automatic int sram = ch / CHANNELS_PER_GROUP + BANK_STRIDE * (int'(n) % LANES);
    automatic int address = (ch % CHANNELS_PER_GROUP) * CHANNEL_WORDS + (int'(n) % DLINE_SLOTS) / LANES;
    return dline_memory[sram][address];
  endfunction

  // output register loaded at the edge ending T+6, seen in T+7
  assign out_valid = result_valid && now == result_due;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_active <= 1'b0;
      job_tap <= 6'd0;
      job_channel <= 5'd0;
      job_integer <= 16'd0;
      job_phase <= 5'd0;
      job_fraction <= 16'd0;
      job_slip <= 1'b0;
      job_direct <= 1'b0;
      job_accumulator <= 0;
      job_tag <= 8'd0;
      job_issue_cycle <= 0;
      finish_valid <= 1'b0;
      result_valid <= 1'b0;
      flight_direct <= 3'd0;
      flight_store <= 3'd0;
    end else begin
      automatic int tap_cycle;
      automatic int ch;
      automatic logic [15:0] base;
      automatic int phase;
      automatic logic [15:0] fraction;
      automatic longint accumulator;
      automatic logic [7:0] tag;
      automatic logic capture;

      // tap pair of this cycle: pair 0 of an issue, or the next pair of the running sample
      capture = 1'b0;
      accumulator = job_accumulator;
      tag = job_tag;
      if (issue_valid) begin
        capture = 1'b1;
        tap_cycle = 0;
        ch = int'(issue_channel);
        base = position[issue_channel][36:21];
        // the coefficients are addressed with the complements p' = 31 - p and f' = 65535 - f
        phase = 31 - int'(position[issue_channel][20:16]);
        fraction = ~position[issue_channel][15:0];
        accumulator = 0;
        job_channel <= issue_channel;
        job_integer <= base;
        job_phase <= 5'(phase);
        job_fraction <= fraction;
        job_slip <= channel_slip[issue_channel];
        job_direct <= channel_direct[issue_channel];
        job_issue_cycle <= now;
        job_active <= 1'b1;
        job_tap <= 6'd1;
      end else if (job_active) begin
        capture = 1'b1;
        tap_cycle = int'(job_tap);
        ch = int'(job_channel);
        base = job_integer;
        phase = int'(job_phase);
        fraction = job_fraction;
        if (job_tap == 6'(T - 1))
          job_active <= 1'b0;
        else
          job_tap <= job_tap + 6'd1;
      end

      if (capture) begin
        accumulator += tap_pair(ch, base, phase, fraction, tap_cycle);
        if (tap_cycle == 32 / LANES) begin
          automatic logic [31:0] middle = tap_word(ch, base, 32);
          tag = middle[31:24];
        end
        job_accumulator <= accumulator;
        job_tag <= tag;
      end

      // last pair captured: hold the sum until the word below tap 0 is taken
      finish_valid <= 1'b0;
      if (capture && tap_cycle == T - 1) begin
        automatic logic [31:0] last_word = tap_word(ch, base, 63);
        finish_valid <= 1'b1;
        finish_accumulator <= accumulator;
        finish_below <= phase == 31;
        finish_below_sample <= last_word[23:0];
        finish_fraction <= fraction;
        finish_tag <= tag;
        if (issue_valid) begin
          finish_channel <= issue_channel;
          finish_slip <= channel_slip[issue_channel];
          finish_direct <= channel_direct[issue_channel];
          finish_issue_cycle <= now;
        end else begin
          finish_channel <= job_channel;
          finish_slip <= job_slip;
          finish_direct <= job_direct;
          finish_issue_cycle <= job_issue_cycle;
        end
      end

      // Reading (coef-below-cycle): the word below tap 0 is taken with the SRAM data, in cycle T
      if (finish_valid) begin
        automatic longint sum = finish_accumulator;
        if (finish_below) begin
          automatic longint d = longint'($signed(coef_below));
          automatic longint coef = d - ((d * longint'(finish_fraction)) >>> 16);
          sum += longint'($signed(finish_below_sample)) * coef;
        end
        result_valid <= 1'b1;
        result_due <= finish_issue_cycle + OUTPUT_DELAY;
        out_channel <= finish_channel;
        out_sample <= sat24((sum + 65536) >>> 17);
        out_tag <= finish_tag;
        out_slip <= finish_slip;
        out_direct <= finish_direct;
      end else if (out_valid) begin
        result_valid <= 1'b0;
      end

      // samples issued and not yet in their destination buffer
      flight_direct <= flight_direct
                       + 3'(issue_valid && channel_direct[issue_channel])
                       - 3'(out_valid && out_direct);
      flight_store <= flight_store
                      + 3'(issue_valid && !channel_direct[issue_channel])
                      - 3'(out_valid && !out_direct);
    end
  end


  // ==========================================================================
  // slip_ctrl

  // write side
  logic [63:0] store_word [BUFFER_DEPTH];
  logic        store_short [BUFFER_DEPTH];
  logic [1:0]  store_head;
  logic [7:0]  index_tag [CHANNELS];
  logic [10:0] index_count [CHANNELS];
  logic [CHANNELS-1:0] index_valid;
  logic        store_pop;
  logic        store_input;
  logic [7:0]  store_tag;
  logic [1:0]  playback_start;

  // frame lengths of each input's first channel, by tag modulo 4
  logic [3:0]  length_known [2];
  logic [7:0]  length_tag [2][4];
  logic [11:0] length_count [2][4];

  // Reading (idle-data): data outputs are 0 while their valid is low
  assign fs_wr_valid = store_count != 3'd0;
  assign fs_wr_data = fs_wr_valid ? store_word[store_head] : 64'd0;
  assign store_pop = fs_wr_valid & fs_wr_ready;
  assign store_input = fs_wr_data[63];
  assign store_tag = fs_wr_data[62:55];

  // the tag of a channel's last word and its next index, both 0 before its first word
  function automatic logic [7:0] word_tag(input logic [4:0] channel);
    return index_valid[channel] ? index_tag[channel] : 8'd0;
  endfunction

  function automatic logic [10:0] word_next(input logic [4:0] channel);
    return index_valid[channel] ? index_count[channel] + 11'd1 : 11'd0;
  endfunction

  // A channel's first sample after a restart of its input, one word ahead of the input's least
  // count as a restart inside a round leaves it, is dropped if it continues the frame. Channel
  // 16i's then marks the frame before as one word short if it starts the next frame. The samples
  // issued up to the restart edge come out in the T+7 cycles after it, so the channels are marked
  // as restarted at the edge T+7 cycles after the last restart cycle. The least count is that of
  // the channel after the input's last stored sample, since the round robin goes in channel order,
  // and it is copied at that edge because the next round may begin with any channel.
  logic [5:0] restart_wait [2];
  logic [CHANNELS-1:0] restarted;
  logic [3:0] last_stored [2];
  logic [7:0] least_tag [2];
  logic [10:0] least_next [2];
  logic store_behind;
  logic store_drop;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_wait[0] <= 6'd0;
      restart_wait[1] <= 6'd0;
      restarted <= '0;
      last_stored[0] <= 4'd15;
      last_stored[1] <= 4'd15;
      least_tag[0] <= 8'd0;
      least_tag[1] <= 8'd0;
      least_next[0] <= 11'd0;
      least_next[1] <= 11'd0;
    end else begin
      if (out_valid && !out_direct) begin
        restarted[out_channel] <= 1'b0;
        last_stored[out_channel[4]] <= out_channel[3:0];
      end
      for (int i = 0; i < 2; i++) begin
        if (restart[i])
          restart_wait[i] <= 6'(OUTPUT_DELAY);
        else if (restart_wait[i] != 6'd0)
          restart_wait[i] <= restart_wait[i] - 6'd1;
        if (restart_wait[i] == 6'd1) begin
          automatic logic [3:0] last = (out_valid && !out_direct && out_channel[4] == 1'(i))
                                       ? out_channel[3:0] : last_stored[i];
          automatic logic [4:0] least = {1'(i), last + 4'd1};
          restarted[16 * i +: 16] <= '1;
          least_tag[i] <= word_tag(least);
          least_next[i] <= word_next(least);
        end
      end
    end
  end

  always_comb begin
    automatic logic i = out_channel[4];
    store_behind = restarted[out_channel]
                   && ((word_tag(out_channel) == least_tag[i]
                        && word_next(out_channel) == least_next[i] + 11'd1)
                       || (word_tag(out_channel) == least_tag[i] + 8'd1 && word_next(out_channel) == 11'd1));
    store_drop = store_behind && out_tag == word_tag(out_channel);
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_head <= 2'd0;
      store_count <= 3'd0;
      index_valid <= '0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        index_tag[ch] <= 8'd0;
        index_count[ch] <= 11'd0;
      end
      for (int i = 0; i < 2; i++) begin
        length_known[i] <= 4'd0;
        for (int entry = 0; entry < 4; entry++) begin
          length_tag[i][entry] <= 8'd0;
          length_count[i][entry] <= 12'd0;
        end
      end
    end else begin
      // engine output of a stored-mode channel
      if (out_valid && !out_direct && !store_drop) begin
        automatic logic [10:0] index;
        if (!index_valid[out_channel] || index_tag[out_channel] != out_tag)
          index = 11'd0;
        else
          index = index_count[out_channel] + 11'd1;
        index_valid[out_channel] <= 1'b1;
        index_tag[out_channel] <= out_tag;
        index_count[out_channel] <= index;
        store_word[store_head + store_count[1:0]] <= {out_channel[4], out_tag, index, out_channel[3:0],
                                                     16'd0, out_sample};
        store_short[store_head + store_count[1:0]] <= store_behind;
      end
      if (store_pop)
        store_head <= store_head + 2'd1;
      store_count <= store_count + 3'(out_valid && !out_direct && !store_drop) - 3'(store_pop);
    end
  end

  // Frame lengths from the channel-16i words transferred on fs_wr_, each taken a cycle after its
  // transfer. A frame is recorded when the next tag follows it by exactly one and it began with
  // such a step itself, so a frame whose start or end was not written never enters the window.
  logic [1:0]  taken_valid;
  logic [1:0]  taken_other;
  logic [1:0]  taken_short;
  logic [7:0]  taken_tag [2];
  logic [10:0] taken_index [2];
  logic [3:0]  taken_channel [2];
  logic [1:0]  previous_valid;
  logic [1:0]  previous_whole;
  logic [7:0]  previous_tag [2];
  logic [10:0] previous_index [2];
  logic [1:0]  table_clear;
  logic [1:0]  input_lost;

  // Channels marked at each record as having written the frame whole, by entry. The marks come
  // from notes of the other channels' words taken at channel 16i's last position (tag t, index n):
  // index n-1, n and n+1 of tag t, and index 0 of tag t+1.
  logic [15:0] frame_marks [2][4];
  logic [15:0] note_before [2];
  logic [15:0] note_at [2];
  logic [15:0] note_after [2];
  logic [15:0] note_next [2];

  // a switch to stored mode starts playback afresh
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      playback_start[i] = mode_switch[i] && !mode_effective[i];
      input_lost[i] = lost[i] || !extract_enable[i];
      table_clear[i] = playback_start[i] || input_lost[i];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken_valid <= 2'b00;
      taken_other <= 2'b00;
      taken_short <= 2'b00;
      previous_valid <= 2'b00;
      previous_whole <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        taken_tag[i] <= 8'd0;
        taken_index[i] <= 11'd0;
        taken_channel[i] <= 4'd0;
        previous_tag[i] <= 8'd0;
        previous_index[i] <= 11'd0;
        length_known[i] <= 4'd0;
        note_before[i] <= '0;
        note_at[i] <= '0;
        note_after[i] <= '0;
        note_next[i] <= '0;
        for (int entry = 0; entry < 4; entry++) begin
          length_tag[i][entry] <= 8'd0;
          length_count[i][entry] <= 12'd0;
          frame_marks[i][entry] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        taken_valid[i] <= store_pop && store_input == 1'(i) && fs_wr_data[43:40] == 4'd0;
        taken_other[i] <= store_pop && store_input == 1'(i) && fs_wr_data[43:40] != 4'd0;
        taken_short[i] <= store_short[store_head];
        taken_tag[i] <= store_tag;
        taken_index[i] <= fs_wr_data[54:44];
        taken_channel[i] <= fs_wr_data[43:40];

        // emptying wins over a record and over the word taken at the same edge
        if (table_clear[i]) begin
          length_known[i] <= 4'd0;
          previous_valid[i] <= 1'b0;
          previous_whole[i] <= 1'b0;
          note_before[i] <= '0;
          note_at[i] <= '0;
          note_after[i] <= '0;
          note_next[i] <= '0;
        end else begin
          // an aged previous word counts as none, and an aged entry leaves unless recorded anew
          automatic logic has_previous = previous_valid[i] && !tag_aged(i, previous_tag[i]);
          automatic logic step_one = has_previous && taken_tag[i] == previous_tag[i] + 8'd1;
          automatic logic record = taken_valid[i] && step_one && previous_whole[i]
                                   && !(taken_short[i] && previous_index[i] == 11'd0);
          for (int entry = 0; entry < 4; entry++) begin
            if (length_known[i][entry] && tag_aged(i, length_tag[i][entry])
                && !(record && previous_tag[i][1:0] == 2'(entry)))
              length_known[i][entry] <= 1'b0;
          end
          if (record) begin
            length_known[i][previous_tag[i][1:0]] <= 1'b1;
            length_tag[i][previous_tag[i][1:0]] <= previous_tag[i];
            length_count[i][previous_tag[i][1:0]] <= 12'(previous_index[i]) + (taken_short[i] ? 12'd0 : 12'd1);

            // a frame of length n+1 needs word n, one marked short (length n) word n-1 or n
            frame_marks[i][previous_tag[i][1:0]] <= (taken_short[i] ? note_before[i] | note_at[i] : note_at[i])
                                                    | 16'd1;
          end
          if (taken_valid[i]) begin
            if (!has_previous || taken_tag[i] != previous_tag[i])
              previous_whole[i] <= step_one;
            previous_valid[i] <= 1'b1;
            previous_tag[i] <= taken_tag[i];
            previous_index[i] <= taken_index[i];
          end else if (!has_previous) begin
            previous_valid[i] <= 1'b0;
            previous_whole[i] <= 1'b0;
          end

          // move the notes with channel 16i, one word or one tag on, or start them again
          if (taken_valid[i]) begin
            automatic logic word_on = has_previous && taken_tag[i] == previous_tag[i]
                                      && taken_index[i] == previous_index[i] + 11'd1;
            automatic logic tag_on = step_one && taken_index[i] == 11'd0;
            note_before[i] <= word_on ? note_at[i] : '0;
            note_at[i] <= word_on ? note_after[i] : tag_on ? note_next[i] : '0;
            note_after[i] <= '0;
            note_next[i] <= '0;
          end else if (!has_previous) begin
            note_before[i] <= '0;
            note_at[i] <= '0;
            note_after[i] <= '0;
            note_next[i] <= '0;
          end else if (taken_other[i]) begin
            automatic logic [15:0] channel_bit = 16'd1 << taken_channel[i];
            if (taken_tag[i] == previous_tag[i] && taken_index[i] == previous_index[i] - 11'd1)
              note_before[i] <= note_before[i] | channel_bit;
            if (taken_tag[i] == previous_tag[i] && taken_index[i] == previous_index[i])
              note_at[i] <= note_at[i] | channel_bit;
            if (taken_tag[i] == previous_tag[i] && taken_index[i] == previous_index[i] + 11'd1)
              note_after[i] <= note_after[i] | channel_bit;
            if (taken_tag[i] == previous_tag[i] + 8'd1 && taken_index[i] == 11'd0)
              note_next[i] <= note_next[i] | channel_bit;
          end
        end
      end
    end
  end

  // a tag is aged once it is 128 or more frames behind the tag that the input receives
  function automatic logic tag_aged(input int i, input logic [7:0] tag);
    return 8'(frame_tag[i] - tag) >= 8'd128;
  endfunction

  // a frame is in the window while the table holds its length
  function automatic logic in_window(input int i, input logic [7:0] frame);
    return length_known[i][frame[1:0]] && length_tag[i][frame[1:0]] == frame;
  endfunction

  // read side
  typedef struct packed {
    logic        playing;
    logic        waiting;
    logic [7:0]  frame;
    logic [7:0]  named;
    logic        silent;
    logic [10:0] index;
    logic        fading;
    logic [8:0]  step;
    logic [1:0]  old_source;
    logic [7:0]  old_frame;
  } playback_t;

  typedef struct packed {
    logic        input_number;
    logic [7:0]  frame;
    logic        silent;
    logic [1:0]  old_source;
    logic [7:0]  old_frame;
    logic [10:0] index;
    logic        fading;
    logic [8:0]  step;
    logic        discard;
  } read_set_t;

  typedef struct packed {
    logic        arrived;
    logic        discard;
    logic        input_number;
    logic [3:0]  channel;
    logic [1:0]  role;
    logic        fading;
    logic        new_silent;
    logic [1:0]  old_source;
    logic [8:0]  step;
    logic [23:0] sample;
  } entry_t;

  playback_t   playback [2];
  playback_t   playback_next [2];
  read_set_t   read_set [SET_DEPTH];
  read_set_t   read_set_next [SET_DEPTH];
  logic [4:0]  set_count;
  logic [4:0]  set_count_next;
  logic [4:0]  requests_done;
  logic [3:0]  quiet_count;
  entry_t      table_entry [TABLE_DEPTH];
  logic [3:0]  table_head;
  logic [3:0]  table_tail;
  logic [4:0]  table_count;
  logic [23:0] hold_sample [16];
  logic [12:0] drain_count;
  logic        draining;

  read_set_t   head_set;
  logic        new_reads;
  logic        old_reads;
  logic        head_quiet;
  logic [4:0]  part;
  logic        part_old;
  logic [4:0]  last_part;
  logic        request_open;
  logic        request_silent;
  logic        allocate;
  logic        set_done;
  logic [1:0]  leaving;
  entry_t      head_entry;
  logic        head_here;
  logic        head_holds;
  logic        head_drops;
  logic        table_pop;
  logic        quiet_here;
  logic        quiet_drops;
  logic        quiet_pop;
  logic        quiet_done;
  logic        response_take;
  logic        response_match;
  logic [3:0]  response_distance;
  logic        slip_next;
  logic        overrun_first;
  logic        overrun_second;
  logic        overrun_late;

  assign draining = drain_count < 13'(DRAIN_CYCLES);

  // an input switched to direct mode leaves the read side at this edge
  always_comb begin
    for (int i = 0; i < 2; i++)
      leaving[i] = mode_switch[i] && mode_effective[i];
  end

  // Requests of the set at the head: channels 0 to 15 of the new stream, then during a crossfade
  // the 16 of the old stream, none in the set's first cycle at the head. A part that reads nothing
  // is skipped without a cycle, a table entry or a tag, and a set that reads nothing at all is
  // quiet.
  // Reading (skip-cycle): skipped parts take no cycle, so a set starts with its first reading
  // part and leaves the queue when its last request is accepted.
  // Reading (fresh-quiet): only requests wait for the set's first cycle at the head, so a quiet set
  // can pass samples in that cycle.
  logic        head_fresh;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      head_fresh <= 1'b1;
    else
      head_fresh <= set_count == 5'd0 || set_done || quiet_done;
  end

  assign head_set = read_set[0];
  assign new_reads = !head_set.silent;
  assign old_reads = head_set.fading && head_set.old_source == SOURCE_FRAME;
  assign head_quiet = !new_reads && !old_reads;
  assign part = new_reads ? requests_done : requests_done + 5'd16;
  assign part_old = part[4];
  assign last_part = old_reads ? 5'd31 : 5'd15;
  assign table_tail = table_head + table_count[3:0];
  assign request_open = set_count != 5'd0 && !head_fresh && !head_quiet && !draining
                        && table_count < 5'(TABLE_DEPTH);

  // A request reads the store only if, with the table and marks of the cycle before, its frame is
  // in the window, its channel is marked for that frame and its index is below the frame's
  // recorded length. Any other request takes its entry and tag without the port, answered with
  // silence, unless it already waits on the port.
  // Reading (silent-parts): a silent request still waits for the drain time and a free entry.
  logic        request_waiting;
  logic [7:0]  request_frame;
  logic [11:0] request_index;
  logic        request_reads;
  logic [3:0]  window_known_before [2];
  logic [7:0]  window_tag_before [2][4];
  logic [11:0] window_count_before [2][4];
  logic [15:0] window_marks_before [2][4];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_waiting <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        window_known_before[i] <= 4'd0;
        for (int entry = 0; entry < 4; entry++) begin
          window_tag_before[i][entry] <= 8'd0;
          window_count_before[i][entry] <= 12'd0;
          window_marks_before[i][entry] <= '0;
        end
      end
    end else begin
      request_waiting <= fs_rq_valid && !fs_rq_ready;
      window_known_before <= length_known;
      window_tag_before <= length_tag;
      window_count_before <= length_count;
      window_marks_before <= frame_marks;
    end
  end

  assign request_frame = part_old ? head_set.old_frame : head_set.frame;
  assign request_index = part_old ? 12'(head_set.step) : 12'(head_set.index);
  assign request_reads = window_known_before[head_set.input_number][request_frame[1:0]]
                         && window_tag_before[head_set.input_number][request_frame[1:0]] == request_frame
                         && window_marks_before[head_set.input_number][request_frame[1:0]][part[3:0]]
                         && request_index < window_count_before[head_set.input_number][request_frame[1:0]];
  assign request_silent = !request_reads && !request_waiting;
  assign fs_rq_valid = request_open && !request_silent;
  assign allocate = request_open && (request_silent || fs_rq_ready);
  assign set_done = allocate && part == last_part;
  assign fs_rq_tag = fs_rq_valid ? table_tail : 4'd0;
  assign fs_rq_addr = !fs_rq_valid ? 24'd0
                      : part_old ? {head_set.input_number, head_set.old_frame, 11'(head_set.step), part[3:0]}
                      : {head_set.input_number, head_set.frame, head_set.index, part[3:0]};

  // responses, matched by tag against the outstanding requests
  assign fs_rd_ready = core_rst_n;
  assign response_take = fs_rd_valid & fs_rd_ready;
  assign response_distance = fs_rd_tag - table_head;
  assign response_match = response_take && !draining && {1'b0, response_distance} < table_count
                          && !table_entry[fs_rd_tag].arrived;
  assign discarded_event = response_take & ~response_match;

  // Pass on the head of the table in request order. New-stream samples of a crossfade whose old
  // stream is read move to the holding buffer to wait for their old partner. A quiet set passes
  // its 16 samples once every earlier set has passed its own.
  // Reading (quiet-wait): every earlier set has passed its samples on when the response table is
  // empty, and the quiet set leaves the queue as its 16th sample is taken.
  always_comb begin
    head_entry = table_entry[table_head];
    head_here = table_count != 5'd0 && head_entry.arrived;
    head_holds = head_here && head_entry.role == ROLE_NEW;
    head_drops = head_here && head_entry.role != ROLE_NEW
                 && (head_entry.discard || mode_effective[head_entry.input_number]);
    quiet_here = set_count != 5'd0 && head_quiet && table_count == 5'd0;
    quiet_drops = quiet_here && (head_set.discard || mode_effective[head_set.input_number]);
    if (quiet_here) begin
      play_valid = !quiet_drops;
      play_input = head_set.input_number;
      play_channel = {head_set.input_number, quiet_count};
      play_kind = PLAY_CROSSFADE;
      play_step = head_set.step;
      play_held = head_set.old_source == SOURCE_HELD;
      play_new = 24'd0;
      play_old = 24'd0;
    end else begin
      play_valid = head_here && head_entry.role != ROLE_NEW
                   && !head_entry.discard && !mode_effective[head_entry.input_number];
      play_input = head_entry.input_number;
      play_channel = {head_entry.input_number, head_entry.channel};
      play_kind = head_entry.fading ? PLAY_CROSSFADE : PLAY_PLAIN;
      play_step = head_entry.step;
      play_held = head_entry.role == ROLE_SINGLE && head_entry.old_source == SOURCE_HELD;
      if (head_entry.role == ROLE_OLD) begin
        play_new = head_entry.new_silent ? 24'd0 : hold_sample[head_entry.channel];
        play_old = head_entry.sample;
      end else begin
        play_new = head_entry.sample;
        play_old = 24'd0;
      end
    end
  end

  assign table_pop = !quiet_here && (head_holds | head_drops | (play_valid & play_ready));
  assign quiet_pop = quiet_here && (quiet_drops || play_ready);
  assign quiet_done = quiet_pop && quiet_count == 4'd15;

  // read sets and playback state
  always_comb begin
    automatic int kept = 0;
    automatic int free = SET_DEPTH - int'(set_count);

    // drop the set that completes and the pending sets of an input that leaves stored mode
    // Reading (switch-head-set): the set at the head is kept at a switch to direct mode, with its
    // samples discarded, so that fs_rq_valid never falls without a transfer.
    for (int p = 0; p < SET_DEPTH; p++)
      read_set_next[p] = read_set[p];
    for (int p = 0; p < SET_DEPTH; p++) begin
      automatic read_set_t pending_set = read_set[p];
      if (p < int'(set_count) && !(p == 0 && (set_done || quiet_done))
          && !(p != 0 && leaving[pending_set.input_number])) begin
        if (leaving[pending_set.input_number])
          pending_set.discard = 1'b1;
        read_set_next[kept] = pending_set;
        kept++;
      end
    end

    // one read set a genlocked tick for each playing input, input 0 first
    overrun_first = 1'b0;
    overrun_second = 1'b0;
    for (int i = 0; i < 2; i++) begin
      playback_next[i] = playback[i];
      if (gen_tick && playback[i].playing && !mode_effective[i]) begin
        if (free > 0) begin
          read_set_next[kept].input_number = 1'(i);
          read_set_next[kept].frame = playback[i].frame;
          read_set_next[kept].silent = playback[i].silent;
          read_set_next[kept].old_source = playback[i].old_source;
          read_set_next[kept].old_frame = playback[i].old_frame;
          read_set_next[kept].index = playback[i].index;
          read_set_next[kept].fading = playback[i].fading;
          read_set_next[kept].step = playback[i].step;
          read_set_next[kept].discard = 1'b0;
          kept++;
          free--;
        end else if (i == 0) begin
          overrun_first = 1'b1;
        end else begin
          overrun_second = 1'b1;
        end

        // run on into the next frame once every sample of this one has played
        if (length_known[i][playback[i].frame[1:0]] && length_tag[i][playback[i].frame[1:0]] == playback[i].frame
            && 12'(playback[i].index) + 12'd1 >= length_count[i][playback[i].frame[1:0]]
            && in_window(i, playback[i].frame + 8'd1)) begin
          playback_next[i].frame = playback[i].frame + 8'd1;
          playback_next[i].index = 11'd0;
        end else begin
          playback_next[i].index = playback[i].index + 11'd1;
        end

        if (playback[i].fading) begin
          playback_next[i].step = playback[i].step + 9'd1;
          if (int'(playback[i].step) + 1 >= fade_length) begin
            playback_next[i].fading = 1'b0;
            playback_next[i].old_source = SOURCE_NONE;
            if (playback[i].silent) begin
              playback_next[i].playing = 1'b0;
              playback_next[i].waiting = 1'b1;
              playback_next[i].silent = 1'b0;
            end
          end
        end
      end
    end
    set_count_next = 5'(kept);

    // slip_ events act after the tick of the same edge, on F, E and the lengths from before it
    // Reading (event-disabled): events are handled while enable is low.
    slip_next = 1'b0;
    for (int i = 0; i < 2; i++) begin
      automatic playback_t state = playback_next[i];
      automatic logic for_input = event_valid && event_input == 1'(i) && !mode_effective[i]
                                  && !mode_switch[i] && mode_request[i] == mode_effective[i];
      automatic logic advance = event_kind == 2'd0 || event_kind == 2'd3;
      automatic logic named_written = in_window(i, event_frame);
      automatic logic [7:0] played = playback[i].frame;
      automatic logic [7:0] named = playback[i].named;
      automatic logic played_known = length_known[i][played[1:0]] && length_tag[i][played[1:0]] == played;
      automatic logic after_named_written = in_window(i, named + 8'd1);

      if (for_input)
        state.named = event_frame;

      // a playback start fades in, as a crossfade from silence
      if (for_input && state.waiting) begin
        if (named_written) begin
          state.playing = 1'b1;
          state.waiting = 1'b0;
          state.frame = event_frame;
          state.silent = 1'b0;
          state.index = 11'd0;
          state.fading = 1'b1;
          state.step = 9'd0;
          state.old_source = SOURCE_SILENCE;
        end
      end else if (for_input && state.playing) begin
        // an advance to the frame after the last one named plays on when playback is in step with it
        if (!state.fading && advance && event_frame == named + 8'd1 && named_written) begin
          if (!(played == event_frame || (played == named && played_known))) begin
            state.frame = event_frame;
            state.index = 11'd0;
          end
        end else begin
          slip_next = 1'b1;
          if (state.fading && state.silent) begin
            state.old_source = SOURCE_SILENCE;
          end else if (after_named_written) begin
            state.old_source = SOURCE_FRAME;
            state.old_frame = named + 8'd1;
          end else begin
            state.old_source = SOURCE_HELD;
          end
          state.frame = event_frame;
          state.silent = !named_written;
          state.index = 11'd0;
          state.fading = 1'b1;
          state.step = 9'd0;
        end
      end

      // a switch ends playback, and a stored input then waits for a written frame
      if (mode_switch[i]) begin
        state.playing = 1'b0;
        state.waiting = !mode_effective[i];
        state.silent = 1'b0;
        state.fading = 1'b0;
        state.old_source = SOURCE_NONE;
      end
      playback_next[i] = state;
    end
  end

  // OVERRUNS takes at most one a cycle, so input 1's overrun counts a cycle later
  assign overrun_event = overrun_first | overrun_late;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        playback[i] <= '0;
        playback[i].waiting <= 1'b1;
      end
      for (int p = 0; p < SET_DEPTH; p++)
        read_set[p] <= '0;
      set_count <= 5'd0;
      requests_done <= 5'd0;
      quiet_count <= 4'd0;
      for (int entry = 0; entry < TABLE_DEPTH; entry++)
        table_entry[entry] <= '0;
      table_head <= 4'd0;
      table_count <= 5'd0;
      drain_count <= 13'd0;
      slip_event <= 1'b0;
      overrun_late <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++)
        playback[i] <= playback_next[i];
      for (int p = 0; p < SET_DEPTH; p++)
        read_set[p] <= read_set_next[p];
      set_count <= set_count_next;
      slip_event <= slip_next;
      overrun_late <= overrun_second;
      if (draining)
        drain_count <= drain_count + 13'd1;

      // request count of the head set, and samples passed by a quiet set
      if (set_done)
        requests_done <= 5'd0;
      else if (allocate)
        requests_done <= requests_done + 5'd1;
      if (quiet_pop)
        quiet_count <= quiet_count + 4'd1;

      // an accepted request takes the entry at the tail
      if (allocate) begin
        table_entry[table_tail].arrived <= request_silent;
        table_entry[table_tail].discard <= head_set.discard || leaving[head_set.input_number];
        table_entry[table_tail].input_number <= head_set.input_number;
        table_entry[table_tail].channel <= part[3:0];
        if (!old_reads)
          table_entry[table_tail].role <= ROLE_SINGLE;
        else if (part_old)
          table_entry[table_tail].role <= ROLE_OLD;
        else
          table_entry[table_tail].role <= ROLE_NEW;
        table_entry[table_tail].fading <= head_set.fading;
        table_entry[table_tail].new_silent <= head_set.silent;
        table_entry[table_tail].old_source <= head_set.old_source;
        table_entry[table_tail].step <= head_set.step;
        table_entry[table_tail].sample <= 24'd0;
      end

      // entries of an input leaving stored mode still wait for their responses, unseen
      for (int entry = 0; entry < TABLE_DEPTH; entry++)
        if (leaving[table_entry[entry].input_number] && 4'(entry) != table_tail)
          table_entry[entry].discard <= 1'b1;

      // responses
      if (response_match) begin
        table_entry[fs_rd_tag].arrived <= 1'b1;
        table_entry[fs_rd_tag].sample <= fs_rd_data[23:0];
      end

      // the head leaves the table when passed on, dropped or held
      if (head_holds)
        hold_sample[head_entry.channel] <= head_entry.sample;
      if (table_pop) begin
        table_head <= table_head + 4'd1;
        table_entry[table_head].arrived <= 1'b0;
      end
      table_count <= table_count + 5'(allocate) - 5'(table_pop);
    end
  end

  // ==========================================================================
  // xfade

  logic [4:0]  direct_channel [BUFFER_DEPTH];
  logic [23:0] direct_sample [BUFFER_DEPTH];
  logic        direct_slip [BUFFER_DEPTH];
  logic [1:0]  direct_head;
  logic [4:0]  output_channel [BUFFER_DEPTH];
  logic [23:0] output_sample [BUFFER_DEPTH];
  logic [1:0]  output_head;
  logic [2:0]  output_count;
  logic [2:0]  blend_wait;
  logic [4:0]  blend_channel;
  logic [23:0] blend_value;
  logic [8:0]  fade_out_ticks [2];
  logic [1:0]  fade_in_active;
  logic [8:0]  fade_in_ticks [2];
  logic [23:0] held_value [CHANNELS];
  logic [23:0] channel_fade_old [CHANNELS];
  logic [8:0]  channel_fade_step [CHANNELS];
  logic [CHANNELS-1:0] channel_fade_active;
  logic [CHANNELS-1:0] start_pending;
  logic [1:0]  mode_switching;

  logic        direct_here;
  logic        direct_input;
  logic        direct_discard;
  logic        take_direct;
  logic        take_play;
  logic        blend_idle;
  logic        blend_done;
  logic        output_pop;
  int          fade_shift;

  assign fade_shift = 5 + int'(fade_select);

  // the L-th genlocked tick after a mode write switches the effective mode, or at once without a
  // fade while enable is low
  // Reading (switch-disabled): with enable low the effective mode follows the requested mode at
  // the edge ending the first cycle that shows the request, so a write that also sets enable fades.
  always_comb begin
    for (int i = 0; i < 2; i++)
      mode_switching[i] = mode_request[i] != mode_effective[i]
                          && (!enable || (gen_tick && int'(fade_out_ticks[i]) + 1 >= fade_length));
  end

  // one sample at a time through the blend unit, the direct path first
  assign blend_idle = blend_wait == 3'd0;
  assign blend_done = blend_wait == 3'd1;
  assign direct_here = direct_count != 3'd0;
  assign direct_input = direct_channel[direct_head][4];
  assign direct_discard = direct_here && !mode_effective[direct_input];
  assign take_direct = direct_here && !direct_discard && blend_idle && output_count < 3'(BUFFER_DEPTH);
  assign take_play = play_valid && !take_direct && blend_idle && output_count < 3'(BUFFER_DEPTH);
  assign play_ready = take_play;

  assign emb_valid = output_count != 3'd0;
  assign emb_data = emb_valid ? {output_sample[output_head], 8'd0} : 32'd0;
  assign emb_channel = emb_valid ? output_channel[output_head] : 5'd0;
  assign output_pop = emb_valid & emb_ready;

  function automatic logic [23:0] mode_fade(input logic [23:0] value,
                                            input logic fading_out, input int out_ticks,
                                            input logic fading_in, input int in_ticks,
                                            input int shift);
    if (fading_out)
      return fade_out(value, out_ticks, shift);
    if (fading_in)
      return fade_in(value, in_ticks, shift);
    return value;
  endfunction

  // Reading (blend-state): the held value and the channel's fade state change at the edge that
  // takes the sample.
  // Reading (held-playback): plain playback samples also update the held value, which a crossfade
  // whose old frame is not written holds.
  // Reading (held-fade-in): a playback start leaves the held value as it is, so a crossfade from
  // held samples that interrupts a fade-in blends from the last value taken outside a fade.
  // Reading (direct-first): a channel's first direct samples since a restart or reset blend from the
  // held value, 0 after the restart or the last sample played since, with k counting the channel's
  // samples, and the mode fade-in factor then applies to the blend as to every direct sample.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode_effective <= 2'b00;
      mode_switch <= 2'b00;
      fade_in_active <= 2'b00;
      direct_head <= 2'd0;
      direct_count <= 3'd0;
      output_head <= 2'd0;
      output_count <= 3'd0;
      blend_wait <= 3'd0;
      blend_channel <= 5'd0;
      blend_value <= 24'd0;
      channel_fade_active <= '0;
      start_pending <= '1;
      for (int i = 0; i < 2; i++) begin
        fade_out_ticks[i] <= 9'd0;
        fade_in_ticks[i] <= 9'd0;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        held_value[ch] <= 24'd0;
        channel_fade_old[ch] <= 24'd0;
        channel_fade_step[ch] <= 9'd0;
      end
    end else begin
      automatic logic [23:0] value;
      automatic logic [4:0] ch;
      automatic int i;

      // mode change: fade out, switch, fade back in
      mode_switch <= mode_switching;
      for (int input_number = 0; input_number < 2; input_number++) begin
        if (mode_switching[input_number]) begin
          mode_effective[input_number] <= mode_request[input_number];
          fade_out_ticks[input_number] <= 9'd0;
          fade_in_active[input_number] <= mode_request[input_number] && enable;
          fade_in_ticks[input_number] <= 9'd0;
        end else begin
          if (mode_request[input_number] == mode_effective[input_number])
            fade_out_ticks[input_number] <= 9'd0;
          else if (gen_tick)
            fade_out_ticks[input_number] <= fade_out_ticks[input_number] + 9'd1;
          if (fade_in_active[input_number] && gen_tick) begin
            fade_in_ticks[input_number] <= fade_in_ticks[input_number] + 9'd1;
            if (int'(fade_in_ticks[input_number]) + 1 >= fade_length)
              fade_in_active[input_number] <= 1'b0;
          end
        end
      end

      // direct sample: channel blend, then the mode fade, then mute
      if (take_direct) begin
        ch = direct_channel[direct_head];
        i = int'(ch[4]);
        value = direct_sample[direct_head];
        if (direct_slip[direct_head] || start_pending[ch]) begin
          value = blend(held_value[ch], value, 1, fade_shift);
          channel_fade_old[ch] <= held_value[ch];
          channel_fade_step[ch] <= 9'd1;
          channel_fade_active[ch] <= 1'b1;
        end else if (channel_fade_active[ch]) begin
          value = blend(channel_fade_old[ch], value, int'(channel_fade_step[ch]) + 1, fade_shift);
          channel_fade_step[ch] <= channel_fade_step[ch] + 9'd1;
          if (int'(channel_fade_step[ch]) + 1 >= fade_length)
            channel_fade_active[ch] <= 1'b0;
        end else begin
          held_value[ch] <= value;
        end
        start_pending[ch] <= 1'b0;
        value = mode_fade(value, mode_request[i] != mode_effective[i], int'(fade_out_ticks[i]),
                          fade_in_active[i], int'(fade_in_ticks[i]), fade_shift);
        if (mute[ch])
          value = 24'd0;
        blend_channel <= ch;
        blend_value <= value;
      end

      // playback sample
      if (take_play) begin
        ch = play_channel;
        i = int'(play_input);
        if (play_kind == PLAY_CROSSFADE) begin
          value = blend(play_held ? held_value[ch] : play_old, play_new, int'(play_step) + 1, fade_shift);
        end else begin
          value = play_new;
          held_value[ch] <= value;
        end
        value = mode_fade(value, mode_request[i] != mode_effective[i], int'(fade_out_ticks[i]),
                          1'b0, 0, fade_shift);
        if (mute[ch])
          value = 24'd0;
        blend_channel <= ch;
        blend_value <= value;
      end

      // a sample taken in cycle a enters the output buffer at the edge ending a+5
      if (take_direct || take_play)
        blend_wait <= 3'(BLEND_CYCLES);
      else if (!blend_idle)
        blend_wait <= blend_wait - 3'd1;
      if (blend_done) begin
        output_channel[output_head + output_count[1:0]] <= blend_channel;
        output_sample[output_head + output_count[1:0]] <= blend_value;
      end
      if (output_pop)
        output_head <= output_head + 2'd1;
      output_count <= output_count + 3'(blend_done) - 3'(output_pop);

      // engine output of a direct-mode channel
      if (out_valid && out_direct) begin
        direct_channel[direct_head + direct_count[1:0]] <= out_channel;
        direct_sample[direct_head + direct_count[1:0]] <= out_sample;
        direct_slip[direct_head + direct_count[1:0]] <= out_slip;
      end
      if (take_direct || direct_discard)
        direct_head <= direct_head + 2'd1;
      direct_count <= direct_count + 3'(out_valid && out_direct) - 3'(take_direct || direct_discard);

      // restart clears the held value and fades the next sample in from 0
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (restart[channel / 16]) begin
          start_pending[channel] <= 1'b1;
          held_value[channel] <= 24'd0;
        end
      end
    end
  end

endmodule
