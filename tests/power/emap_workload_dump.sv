// Port dump of the workload's measuring window for power estimates.
`timescale 1ns/1ps

module emap_workload_dump;

  localparam int CYCLES = 2048;

  string path = "workload.vcd";
  longint start_edge;
  realtime start_ns;

  initial begin
    void'($value$plusargs("vcd=%s", path));

    // The bench raises measuring at a falling edge of clk_core. The dump starts one falling
    // edge later and stops on a falling edge, so the window holds whole cycles and every
    // rising edge in it is a change in the file.
    wait (emap_tb.measuring === 1'b1);
    @(negedge emap_tb.dut.clk_core);
    start_edge = emap_tb.edge_count;
    start_ns = $realtime;

    $dumpfile(path);
    $dumpvars(0,
      emap_tb.dut.clk_core,
      emap_tb.dut.rst_core_n,
      emap_tb.dut.hin_valid,
      emap_tb.dut.hin_data,
      emap_tb.dut.core_ready,
      emap_tb.dut.hout_valid,
      emap_tb.dut.hout_data,
      emap_tb.dut.hout_cmd,
      emap_tb.dut.clk_ahb,
      emap_tb.dut.ahb_hresetn,
      emap_tb.dut.ahb_hsel,
      emap_tb.dut.ahb_haddr,
      emap_tb.dut.ahb_htrans,
      emap_tb.dut.ahb_hwrite,
      emap_tb.dut.ahb_hsize,
      emap_tb.dut.ahb_hwdata,
      emap_tb.dut.ahb_hready,
      emap_tb.dut.ahb_hreadyout,
      emap_tb.dut.ahb_hresp,
      emap_tb.dut.ahb_hrdata,
      emap_tb.dut.scan_en,
      emap_tb.dut.scan_in,
      emap_tb.dut.scan_out);

    repeat (CYCLES) @(negedge emap_tb.dut.clk_core);
    $dumpoff;
    $dumpflush;

    // The window must lie inside the measured traffic.
    if (emap_tb.measuring !== 1'b1) $error("DUMP the measuring window ended inside the dump");
    $display("DUMP %0d core cycles from edge %0d, %0.3f ns to %0.3f ns", emap_tb.edge_count - start_edge, start_edge, start_ns, $realtime);
  end

endmodule
