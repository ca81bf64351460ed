// Crossfader held value around restarts
`timescale 1ns/1ps
module xfade_tb;
  import afs_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic enable = 0;
  logic [1:0] mode_request = 2'b01;
  logic [1:0] mode_effective, mode_switch;
  logic [1:0] restart = 0;
  logic [CHANNELS-1:0] mute = '0;
  logic out_valid = 0;
  logic [4:0] out_channel = 0;
  logic [23:0] out_sample = 0;
  logic [2:0] direct_occupancy_next;
  logic play_ready;
  logic [31:0] emb_data;
  logic [4:0] emb_channel;
  logic emb_valid;
  logic [23:0] last_output;
  int failures = 0;

  xfade dut (
    .clk, .rst_n, .enable, .fade_select(2'd0), .mode_request, .mode_effective, .mode_switch,
    .restart, .mute, .gen_tick(1'b0), .out_valid, .out_channel, .out_sample, .out_slip(1'b0),
    .direct_occupancy_next, .play_valid(1'b0), .play_ready, .play_channel(5'd16),
    .play_new(24'd0), .play_old(24'd0), .play_kind(2'd0), .play_step(8'd0),
    .emb_data, .emb_channel, .emb_valid, .emb_ready(1'b1));

  always #5 clk = ~clk;

  always @(posedge clk)
    if (emb_valid) last_output = emb_data[31:8];

  // Offer one direct sample of channel 3 and let it leave the unit
  task automatic send(input logic [23:0] value);
    @(negedge clk);
    out_valid = 1;
    out_channel = 5'd3;
    out_sample = value;
    @(negedge clk);
    out_valid = 0;
    repeat (8) @(negedge clk);
  endtask

  // Restart the input while a sample taken outside a fade is still in the unit. The next sample
  // must fade in from 0, so it comes out at 1/32 of its value.
  task automatic restart_case(input int delay);
    rst_n = 0;
    enable = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    enable = 1;
    for (int k = 0; k < 32; k++) send(24'h100000);
    @(negedge clk);
    out_valid = 1;
    out_channel = 5'd3;
    out_sample = 24'h200000;
    @(negedge clk);
    out_valid = 0;
    repeat (delay) @(negedge clk);
    restart = 2'b01;
    @(negedge clk);
    restart = 2'b00;
    repeat (10) @(negedge clk);
    send(24'h080000);
    if (last_output !== 24'h004000) begin
      $display("xfade: restart %0d cycles after the take: first sample %06x, expected 004000 FAIL", delay, last_output);
      failures++;
    end else begin
      $display("xfade: restart %0d cycles after the take: first sample 004000 PASS", delay);
    end
  endtask

  initial begin
    for (int delay = 0; delay <= 5; delay++) restart_case(delay);
    if (failures > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d cases failed", failures);
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
