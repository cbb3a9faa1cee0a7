// Two-flop synchroniser for signals that enter a clock domain.
module emap_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= in_async;
    second_stage <= first_stage;
  end

  assign out_sync = second_stage;

endmodule
