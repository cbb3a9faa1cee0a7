`timescale 1ns/1ps

module emap_reset_x_tb;

  localparam int LANES = 2;
  localparam real CORE_HALF_NS = 0.357;
  localparam real AHB_HALF_NS = 1.0;

  // PORTS
  logic                 clk_core = 1'b0;
  logic                 rst_core_n = 1'bx;
  logic [LANES-1:0]     hin_valid = 'x;
  logic [LANES*640-1:0] hin_data = 'x;
  wire                  core_ready;
  wire  [LANES-1:0]     hout_valid;
  wire  [LANES*640-1:0] hout_data;
  wire  [LANES*32-1:0]  hout_cmd;
  logic                 clk_ahb = 1'b0;
  logic                 ahb_hresetn = 1'bx;
  logic                 ahb_hsel = 1'bx;
  logic [15:0]          ahb_haddr = 'x;
  logic [1:0]           ahb_htrans = 'x;
  logic                 ahb_hwrite = 1'bx;
  logic [2:0]           ahb_hsize = 'x;
  logic [31:0]          ahb_hwdata = 'x;
  wire                  ahb_hready;
  wire                  ahb_hreadyout;
  wire                  ahb_hresp;
  wire  [31:0]          ahb_hrdata;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = 'x;
  wire  [15:0]          scan_out;

  assign ahb_hready = ahb_hreadyout;

  emap dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hin_valid     (hin_valid),
    .hin_data      (hin_data),
    .core_ready    (core_ready),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data),
    .hout_cmd      (hout_cmd),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #0.291;
    forever #(AHB_HALF_NS) clk_ahb = ~clk_ahb;
  end

  // CHECKS
  // A check starts once its domain's reset has acted, and then runs on every falling edge.
  bit  core_checked = 0;
  bit  ahb_checked = 0;
  int  errors = 0;
  int  ready_cycles = 0;
  int  headers_out = 0;
  int  transfers = 0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      if ($isunknown(core_ready)) begin
        errors++;
        $error("core_ready is unknown at %0.3f ns", $realtime);
      end
      if ($isunknown(hout_valid)) begin
        errors++;
        $error("hout_valid is %b at %0.3f ns", hout_valid, $realtime);
      end
      if (core_ready === 1'b1) ready_cycles++;
      for (int l = 0; l < LANES; l++) if (hout_valid[l] === 1'b1) headers_out++;
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_checked) begin
      if ($isunknown(ahb_hreadyout)) begin
        errors++;
        $error("ahb_hreadyout is unknown at %0.3f ns", $realtime);
      end
      if ($isunknown(ahb_hresp)) begin
        errors++;
        $error("ahb_hresp is unknown at %0.3f ns", $realtime);
      end
    end
  end

  // HEADERS
  // Data is unknown whenever hin_valid is low.
  bit headers_on = 0;

  always @(negedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (headers_on && $urandom_range(99) < 70) begin
        hin_valid[l] <= 1'b1;
        hin_data[l*640 +: 640] <= {20{$urandom()}};
      end
      else if (hin_valid[l] !== 1'bx) begin
        hin_valid[l] <= 1'b0;
        hin_data[l*640 +: 640] <= 'x;
      end
    end
  end

  // AHB MASTER
  // The address lines and write data are unknown outside the phases that use them.
  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
  endtask

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data);
    int waits = 0;
    @(negedge clk_ahb);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(negedge clk_ahb);
    ahb_idle();
    ahb_hwdata <= write ? data : 'x;
    #0.05;
    while (ahb_hreadyout !== 1'b1 && waits < 400) begin
      waits++;
      @(negedge clk_ahb);
      #0.05;
    end
    @(posedge clk_ahb);
    #0.05;
    ahb_hwdata <= 'x;
    transfers++;
  endtask

  // Accesses that need the core, and some that the slave refuses by itself.
  task automatic ahb_mix();
    ahb_access(1, 16'h0000, $urandom());
    ahb_access(0, 16'h0024, 32'h0);
    ahb_access(1, 16'h0020, 32'h0000_0003);
    ahb_access(0, 16'h0028, 32'h0);
    ahb_access(0, 16'h0104, 32'h0);
    ahb_access(0, 16'h002c, 32'h0);
    ahb_access(1, 16'h0020, 32'h0000_0011);
    ahb_access(1, 16'h0030, 32'h0);
    ahb_access(0, 16'h0024, 32'h0);
    ahb_access(1, 16'h0024, 32'h0000_0f00);
  endtask

  // RESETS
  task automatic core_reset_pulse(real low_ns);
    rst_core_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int cycles = 0;
    while (core_ready !== 1'b1 && cycles < 1000) begin
      cycles++;
      @(negedge clk_core);
    end
  endtask

  // SEQUENCE
  initial begin
    // Both resets are asserted from an unknown start, with every input unknown but scan_en.
    #3.1;
    rst_core_n = 1'b0;
    @(negedge clk_ahb);
    ahb_hresetn <= 1'b0;
    ahb_idle();
    hin_valid <= '0;

    // The core reset acts within three core edges, and the fabric reset at the next edge.
    repeat (4) @(posedge clk_core);
    #0.1;
    core_checked = 1;
    @(posedge clk_ahb);
    #0.1;
    ahb_checked = 1;

    repeat (20) @(negedge clk_core);
    #0.13;
    rst_core_n = 1'b1;
    @(negedge clk_ahb);
    ahb_hresetn <= 1'b1;

    // CLEAR, THEN TRAFFIC AND ACCESSES
    headers_on = 1;
    ahb_mix();
    wait_core_ready();
    ahb_mix();
    repeat (100) @(negedge clk_core);

    // CORE RESET IN MID-TRAFFIC
    fork
      ahb_mix();
      begin
        repeat (7) @(negedge clk_core);
        #0.2;
        core_reset_pulse(2.5);
      end
    join
    wait_core_ready();
    ahb_mix();

    // FABRIC RESET IN MID-ACCESS
    fork
      ahb_access(0, 16'h0108, 32'h0);
      begin
        #3.0;
        ahb_hresetn <= 1'b0;
      end
    join
    repeat (3) @(negedge clk_ahb);
    ahb_hresetn <= 1'b1;
    ahb_mix();

    // BOTH RESETS TOGETHER
    @(negedge clk_ahb);
    ahb_hresetn <= 1'b0;
    core_reset_pulse(1.2);
    repeat (4) @(negedge clk_ahb);
    ahb_hresetn <= 1'b1;
    wait_core_ready();
    ahb_mix();
    repeat (40) @(negedge clk_core);

    headers_on = 0;
    repeat (20) @(negedge clk_core);
    if (ready_cycles == 0) begin
      errors++;
      $error("core_ready never rose");
    end
    if (headers_out == 0) begin
      errors++;
      $error("no header left the block");
    end
    $display("core ready for %0d cycles, %0d headers out, %0d transfers", ready_cycles, headers_out, transfers);
    if (errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL %0d", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $error("watchdog");
    $display("RESET X FAIL watchdog");
    $finish;
  end

endmodule
