// Table clear after the core reset, followed by core ready.
module emap_init #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  output logic [LANES-1:0]   clear,
  output logic [LANES*8-1:0] clear_row,
  output logic               core_ready,
  output logic               core_ready_pin,
  output logic               counters_clear   // high from the reset until the tables are clear
);

  // READY COUNTER
  logic       counting;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b1;
      count <= 8'd0;
    end else if (counting) begin
      count <= count + 8'd1;
      if (count == 8'd255) begin
        counting <= 1'b0;
      end
    end
  end

  // The port has a register of its own, so that the output path carries no
  // internal load. Both ready registers always hold the same value, and the
  // counters' clear always holds its inverse.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      core_ready_pin <= 1'b0;
      counters_clear <= 1'b1;
    end else if (counting && (count == 8'd255)) begin
      core_ready <= 1'b1;
      core_ready_pin <= 1'b1;
      counters_clear <= 1'b0;
    end
  end

  // LANE COPIES
  // Each lane runs its own copy of the counter, which drives only that
  // lane's memory inputs. Every copy holds the same value as the one above.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] row;

    always_ff @(posedge clk) begin
      if (reset) begin
        clear[lane] <= 1'b1;
        row <= 8'd0;
      end else if (clear[lane]) begin
        row <= row + 8'd1;
        if (row == 8'd255) begin
          clear[lane] <= 1'b0;
        end
      end
    end

    assign clear_row[lane*8 +: 8] = row;
  end

endmodule
