// Reset synchroniser that turns an asynchronous active-low reset into a synchronous one.
module emap_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Both stages are plain flops without an asynchronous reset, because the
  // scan flops have none. The clock must run while the reset is asserted.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_async;
    second_stage <= first_stage;
  end

  assign reset = !second_stage;

endmodule
