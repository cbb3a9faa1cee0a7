// Single-port 256x128 memory, disabled while scan shifts.
module emap_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic chip_enable;
  logic write_enable;

  // Shift data on the scan chains must never reach the array.
  assign chip_enable = ce_in & ~scan_en;
  assign write_enable = we_in & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
