// Reset synchronizer with an unreset second stage

// Keep the second stage off the asynchronous reset, as mutant 16 does
module reset_sync_late (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_copy
);

  logic first_stage;
  logic second_stage;
  logic copy_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      copy_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      copy_stage <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign rst_n_copy = copy_stage;
  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
