// Core reset synchronizer with a registered output.
module fec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic reset_held;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // OUTPUT STAGE
  // The third stage keeps the release on the third edge, so rx beats in the first three
  // cycles after rst_n rises are still seen under reset. rst_n sets it at once, so the
  // first clk edge after rst_n falls, or the first edge of a late clock, is a reset edge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_held <= 1'b1;
    else
      reset_held <= ~second_stage;

  // Scan shift drives the reset straight from the pin to keep the flops controllable.
  assign reset = test_mode ? ~rst_n : reset_held;

endmodule
