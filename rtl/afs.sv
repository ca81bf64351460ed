// Toulonet-AFS top level
module afs
  import afs_pkg::*;
(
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
  output logic [31:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // core reset
  logic core_rst_n;

  // fs_rd_ready comes from a copy of the synchronizer's last stage, off the reset tree
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_copy (fs_rd_ready)
  );

  // register-port clock, replaced by clk in test mode
  logic port_clk;

  clock_mux u_port_clock_mux (
    .clk_func (reg_clk),
    .clk_test (clk),
    .select   (scan_mode),
    .clk_out  (port_clk)
  );

  // register access into the core
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_wait;

  reg_port u_reg_port (
    .port_clk     (port_clk),
    .reg_rst_n    (reg_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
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

  // configuration
  logic                    enable;
  logic [1:0]              input_enabled;
  logic [1:0]              mode_request;
  logic [1:0]              mode_effective;
  logic [1:0]              mode_switch;
  logic [1:0]              fade_select;
  logic [7:0]              rate_target;
  logic [3:0]              rate_kp;
  logic [4:0]              rate_ki;
  logic [3:0]              rate_kf;
  logic [10:0]             frame_base;
  logic [4:0]              frame_pattern;
  logic [6:0]              threshold;
  logic                    threshold_changed;
  logic [CHANNELS-1:0]     mute;

  // coefficient loads
  logic        coef_load_valid;
  logic [9:0]  coef_load_index;
  logic [31:0] coef_load_data;
  logic        coef_load_done;

  // status and counter events
  logic [1:0]  live;
  logic [1:0]  running;
  logic [1:0]  dropped_event;
  logic [1:0]  corrected_event;
  logic [1:0]  uncorrectable_event;
  logic [1:0]  checksum_event;
  logic [1:0]  missing_event;
  logic        slip_event;
  logic        stall_event;
  logic        timing_event;
  logic        discarded_event;
  logic        overrun_event;
  logic [2*STEP_W-1:0] step;
  logic [2*STEP_W-1:0] issue_step;
  logic [15:0] frame_tag;

  csr u_csr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .access_wait         (access_wait),
    .enable              (enable),
    .input_enabled       (input_enabled),
    .mode_request        (mode_request),
    .fade_select         (fade_select),
    .rate_target         (rate_target),
    .rate_kp             (rate_kp),
    .rate_ki             (rate_ki),
    .rate_kf             (rate_kf),
    .frame_base          (frame_base),
    .frame_pattern       (frame_pattern),
    .threshold           (threshold),
    .threshold_changed   (threshold_changed),
    .mute                (mute),
    .coef_load_valid     (coef_load_valid),
    .coef_load_index     (coef_load_index),
    .coef_load_data      (coef_load_data),
    .coef_load_done      (coef_load_done),
    .live                (live),
    .running             (running),
    .step                (step),
    .frame_tag           (frame_tag),
    .dropped_event       (dropped_event),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .checksum_event      (checksum_event),
    .missing_event       (missing_event),
    .slip_event          (slip_event),
    .stall_event         (stall_event),
    .timing_event        (timing_event),
    .discarded_event     (discarded_event),
    .overrun_event       (overrun_event)
  );

  // Register the slip port once, so that an event acts in the next cycle in
  // every unit and the late port is kept off the tick logic.
  logic       event_valid;
  logic       event_input;
  logic [1:0] event_kind;
  logic [7:0] event_frame;
  logic       event_sequence;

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

  // genlocked tick
  logic gen_tick;

  out_timer u_out_timer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .sequence_start (event_sequence),
    .tick           (gen_tick),
    .timing_event   (timing_event)
  );

  // extraction, one unit an input
  logic [1:0]  offer_valid;
  logic [7:0]  offer_channel;
  logic [47:0] offer_sample;
  logic [15:0] offer_tag;
  logic [5:0]  offer_align;
  logic [1:0]  frame_start;
  logic [1:0]  input_drop;
  logic [1:0]  live_clear;
  logic [1:0]  lost;

  sdi_extract u_sdi_extract_0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (enable & input_enabled[0]),
    .sdi_data            (sdi0_data),
    .sdi_valid           (sdi0_valid),
    .offer_valid         (offer_valid[0]),
    .offer_channel       (offer_channel[3:0]),
    .offer_sample        (offer_sample[23:0]),
    .offer_tag           (offer_tag[7:0]),
    .offer_align         (offer_align[2:0]),
    .frame_tag           (frame_tag[7:0]),
    .frame_start         (frame_start[0]),
    .input_drop          (input_drop[0]),
    .live                (live[0]),
    .live_clear          (live_clear[0]),
    .lost                (lost[0]),
    .corrected_event     (corrected_event[0]),
    .uncorrectable_event (uncorrectable_event[0]),
    .checksum_event      (checksum_event[0]),
    .missing_event       (missing_event[0])
  );

  sdi_extract u_sdi_extract_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (enable & input_enabled[1]),
    .sdi_data            (sdi1_data),
    .sdi_valid           (sdi1_valid),
    .offer_valid         (offer_valid[1]),
    .offer_channel       (offer_channel[7:4]),
    .offer_sample        (offer_sample[47:24]),
    .offer_tag           (offer_tag[15:8]),
    .offer_align         (offer_align[5:3]),
    .frame_tag           (frame_tag[15:8]),
    .frame_start         (frame_start[1]),
    .input_drop          (input_drop[1]),
    .live                (live[1]),
    .live_clear          (live_clear[1]),
    .lost                (lost[1]),
    .corrected_event     (corrected_event[1]),
    .uncorrectable_event (uncorrectable_event[1]),
    .checksum_event      (checksum_event[1]),
    .missing_event       (missing_event[1])
  );

  // rate tracking, one unit an input
  logic [1:0]          credit_tick;
  logic [1:0]          restart;
  logic [2*POS_W-1:0]  track_position;
  logic [31:0]         first_write_count;

  for (genvar i = 0; i < 2; i++) begin : g_rate
    rate_track u_rate_track (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .enable         (enable & input_enabled[i]),
      .live           (live[i]),
      .direct         (mode_effective[i]),
      .frame_start    (frame_start[i]),
      .gen_tick       (gen_tick),
      .write_count    (first_write_count[16*i +: 16]),
      .target         (rate_target),
      .kp             (rate_kp),
      .ki             (rate_ki),
      .kf             (rate_kf),
      .frame_base     (frame_base),
      .frame_pattern  (frame_pattern),
      .restart        (restart[i]),
      .running        (running[i]),
      .credit_tick    (credit_tick[i]),
      .step           (step[STEP_W*i +: STEP_W]),
      .issue_step     (issue_step[STEP_W*i +: STEP_W]),
      .track_position (track_position[POS_W*i +: POS_W])
    );
  end

  // delay-line writes
  logic                wr_valid;
  logic [4:0]          wr_channel;
  logic [2:0]          wr_align;
  logic [CHANNELS-1:0] dline_full;
  logic [CHANNELS*7-1:0] dline_write_slot;
  logic [DLINE_SRAMS-1:0] dline_csb0;
  logic [8:0]          dline_addr0;
  logic [31:0]         dline_din0;

  dline_write u_dline_write (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .offer_valid   (offer_valid),
    .offer_channel (offer_channel),
    .offer_sample  (offer_sample),
    .offer_tag     (offer_tag),
    .offer_align   (offer_align),
    .flush         (live_clear),
    .restart       (restart),
    .full          (dline_full),
    .write_slot    (dline_write_slot),
    .wr_valid      (wr_valid),
    .wr_channel    (wr_channel),
    .wr_align      (wr_align),
    .sram_csb      (dline_csb0),
    .sram_addr     (dline_addr0),
    .sram_din      (dline_din0),
    .dropped_event (dropped_event),
    .input_drop    (input_drop)
  );

  // issue, addresses and coefficient loads
  logic [DLINE_SRAMS-1:0]   dline_csb1;
  logic [DLINE_SRAMS*9-1:0] dline_addr1;
  logic [1:0]               coef_csb1;
  logic [17:0]              coef_addr1;
  logic [1:0]               coef_csb0;
  logic [8:0]               coef_addr0;
  logic [31:0]              coef_din0;
  logic [17:0]              coef_below;
  logic [2:0]               direct_occupancy_next;
  logic [2:0]               store_occupancy_next;

  // tap-cycle control to the engine, valid with the addresses
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [1:0]  tap_bank;
  logic [1:0]  tap_parity;
  logic        tap_mirror;
  logic        tap_swap;
  logic        tap_below;
  logic [15:0] tap_fraction;
  logic [4:0]  tap_channel;
  logic        tap_slip;
  logic        tap_direct;

  sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .enable                (enable),
    .threshold             (threshold),
    .threshold_changed     (threshold_changed),
    .mode_effective        (mode_effective),
    .mode_switch           (mode_switch),
    .restart               (restart),
    .running               (running),
    .credit_tick           (credit_tick),
    .step                  (issue_step),
    .track_position        (track_position),
    .wr_valid              (wr_valid),
    .wr_channel            (wr_channel),
    .wr_align              (wr_align),
    .full                  (dline_full),
    .write_slot            (dline_write_slot),
    .first_write_count     (first_write_count),
    .direct_occupancy_next (direct_occupancy_next),
    .store_occupancy_next  (store_occupancy_next),
    .dline_csb1            (dline_csb1),
    .dline_addr1           (dline_addr1),
    .coef_csb1             (coef_csb1),
    .coef_addr1            (coef_addr1),
    .coef_load_valid       (coef_load_valid),
    .coef_load_index       (coef_load_index),
    .coef_load_data        (coef_load_data),
    .coef_load_done        (coef_load_done),
    .coef_csb0             (coef_csb0),
    .coef_addr0            (coef_addr0),
    .coef_din0             (coef_din0),
    .coef_below            (coef_below),
    .tap_valid             (tap_valid),
    .tap_first             (tap_first),
    .tap_last              (tap_last),
    .tap_bank              (tap_bank),
    .tap_parity            (tap_parity),
    .tap_mirror            (tap_mirror),
    .tap_swap              (tap_swap),
    .tap_below             (tap_below),
    .tap_fraction          (tap_fraction),
    .tap_channel           (tap_channel),
    .tap_slip              (tap_slip),
    .tap_direct            (tap_direct),
    .stall_event           (stall_event)
  );

  // memories
  logic [DLINE_SRAMS*32-1:0] dline_dout1;
  logic [63:0]               coef_dout1;

  sram_512x32 u_dline_0 (
    .clk   (clk),
    .csb0  (dline_csb0[0]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[0]),
    .addr1 (dline_addr1[8:0]),
    .dout1 (dline_dout1[31:0])
  );

  sram_512x32 u_dline_1 (
    .clk   (clk),
    .csb0  (dline_csb0[1]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[1]),
    .addr1 (dline_addr1[17:9]),
    .dout1 (dline_dout1[63:32])
  );

  sram_512x32 u_dline_2 (
    .clk   (clk),
    .csb0  (dline_csb0[2]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[2]),
    .addr1 (dline_addr1[26:18]),
    .dout1 (dline_dout1[95:64])
  );

  sram_512x32 u_dline_3 (
    .clk   (clk),
    .csb0  (dline_csb0[3]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[3]),
    .addr1 (dline_addr1[35:27]),
    .dout1 (dline_dout1[127:96])
  );

  sram_512x32 u_dline_4 (
    .clk   (clk),
    .csb0  (dline_csb0[4]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[4]),
    .addr1 (dline_addr1[44:36]),
    .dout1 (dline_dout1[159:128])
  );

  sram_512x32 u_dline_5 (
    .clk   (clk),
    .csb0  (dline_csb0[5]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[5]),
    .addr1 (dline_addr1[53:45]),
    .dout1 (dline_dout1[191:160])
  );

  sram_512x32 u_dline_6 (
    .clk   (clk),
    .csb0  (dline_csb0[6]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[6]),
    .addr1 (dline_addr1[62:54]),
    .dout1 (dline_dout1[223:192])
  );

  sram_512x32 u_dline_7 (
    .clk   (clk),
    .csb0  (dline_csb0[7]),
    .web0  (1'b0),
    .addr0 (dline_addr0),
    .din0  (dline_din0),
    .dout0 (),
    .csb1  (dline_csb1[7]),
    .addr1 (dline_addr1[71:63]),
    .dout1 (dline_dout1[255:224])
  );

  sram_512x32 u_coef_0 (
    .clk   (clk),
    .csb0  (coef_csb0[0]),
    .web0  (1'b0),
    .addr0 (coef_addr0),
    .din0  (coef_din0),
    .dout0 (),
    .csb1  (coef_csb1[0]),
    .addr1 (coef_addr1[8:0]),
    .dout1 (coef_dout1[31:0])
  );

  sram_512x32 u_coef_1 (
    .clk   (clk),
    .csb0  (coef_csb0[1]),
    .web0  (1'b0),
    .addr0 (coef_addr0),
    .din0  (coef_din0),
    .dout0 (),
    .csb1  (coef_csb1[1]),
    .addr1 (coef_addr1[17:9]),
    .dout1 (coef_dout1[63:32])
  );

  // interpolator
  logic        out_valid;
  logic [4:0]  out_channel;
  logic [23:0] out_sample;
  logic [7:0]  out_tag;
  logic        out_slip;
  logic        out_direct;

  engine u_engine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .tap_bank     (tap_bank),
    .tap_parity   (tap_parity),
    .tap_mirror   (tap_mirror),
    .tap_swap     (tap_swap),
    .tap_below    (tap_below),
    .tap_fraction (tap_fraction),
    .tap_channel  (tap_channel),
    .tap_slip     (tap_slip),
    .tap_direct   (tap_direct),
    .dline_dout1  (dline_dout1),
    .coef_dout1   (coef_dout1),
    .coef_below   (coef_below),
    .out_valid    (out_valid),
    .out_channel  (out_channel),
    .out_sample   (out_sample),
    .out_tag      (out_tag),
    .out_slip     (out_slip),
    .out_direct   (out_direct)
  );

  // frame store and playback
  logic        play_valid;
  logic        play_ready;
  logic [4:0]  play_channel;
  logic [23:0] play_new;
  logic [23:0] play_old;
  logic [1:0]  play_kind;
  logic [7:0]  play_step;

  // Empty the frame-length table of an input that is lost or not enabled,
  // because its frame tags run on meanwhile and can come round to a recorded one.
  logic [1:0] input_lost;

  assign input_lost = lost | ~({2{enable}} & input_enabled);

  slip_ctrl u_slip_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .fade_select          (fade_select),
    .mode_request         (mode_request),
    .mode_effective       (mode_effective),
    .mode_switch          (mode_switch),
    .gen_tick             (gen_tick),
    .input_lost           (input_lost),
    .restart              (restart),
    .frame_tag            (frame_tag),
    .out_valid            (out_valid & ~out_direct),
    .out_channel          (out_channel),
    .out_sample           (out_sample),
    .out_tag              (out_tag),
    .store_occupancy_next (store_occupancy_next),
    .fs_wr_data           (fs_wr_data),
    .fs_wr_valid          (fs_wr_valid),
    .fs_wr_ready          (fs_wr_ready),
    .fs_rq_addr           (fs_rq_addr),
    .fs_rq_tag            (fs_rq_tag),
    .fs_rq_valid          (fs_rq_valid),
    .fs_rq_ready          (fs_rq_ready),
    .fs_rd_data           (fs_rd_data),
    .fs_rd_tag            (fs_rd_tag),
    .fs_rd_valid          (fs_rd_valid),
    .event_valid          (event_valid),
    .event_input          (event_input),
    .event_kind           (event_kind),
    .event_frame          (event_frame),
    .play_valid           (play_valid),
    .play_ready           (play_ready),
    .play_channel         (play_channel),
    .play_new             (play_new),
    .play_old             (play_old),
    .play_kind            (play_kind),
    .play_step            (play_step),
    .slip_event           (slip_event),
    .discarded_event      (discarded_event),
    .overrun_event        (overrun_event)
  );

  // crossfader and output
  xfade u_xfade (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .enable                (enable),
    .fade_select           (fade_select),
    .mode_request          (mode_request),
    .mode_effective        (mode_effective),
    .mode_switch           (mode_switch),
    .restart               (restart),
    .mute                  (mute),
    .gen_tick              (gen_tick),
    .out_valid             (out_valid & out_direct),
    .out_channel           (out_channel),
    .out_sample            (out_sample),
    .out_slip              (out_slip),
    .direct_occupancy_next (direct_occupancy_next),
    .play_valid            (play_valid),
    .play_ready            (play_ready),
    .play_channel          (play_channel),
    .play_new              (play_new),
    .play_old              (play_old),
    .play_kind             (play_kind),
    .play_step             (play_step),
    .emb_data              (emb_data),
    .emb_channel           (emb_channel),
    .emb_valid             (emb_valid),
    .emb_ready             (emb_ready)
  );

endmodule
