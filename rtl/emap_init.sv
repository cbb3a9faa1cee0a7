// Table clear after the core reset, followed by core ready.
module emap_init (
  input  logic       clk,
  input  logic       reset,
  output logic       clear,
  output logic [7:0] clear_row,
  output logic       core_ready,
  output logic       core_ready_pin
);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear <= 1'b0;
      end
    end
  end

  // The port has a register of its own, so that the output path carries no
  // internal load. Both registers always hold the same value.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      core_ready_pin <= 1'b0;
    end else if (clear && (clear_row == 8'd255)) begin
      core_ready <= 1'b1;
      core_ready_pin <= 1'b1;
    end
  end

endmodule
