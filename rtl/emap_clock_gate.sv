// Integrated clock gate with its test enable on scan_en.
module emap_clock_gate (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
