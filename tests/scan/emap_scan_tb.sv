`timescale 1ns/1ps

module emap_scan_tb;

  localparam int LANES = 2;
  localparam int CHAINS = 16;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam int PATTERN_BITS = 256;

  // PORTS
  logic                 clk_core = 1'b0;
  logic                 rst_core_n = 1'b1;
  logic [LANES-1:0]     hin_valid = '0;
  logic [LANES*640-1:0] hin_data = '0;
  wire                  core_ready;
  wire  [LANES-1:0]     hout_valid;
  wire  [LANES*640-1:0] hout_data;
  wire  [LANES*32-1:0]  hout_cmd;
  logic                 clk_ahb = 1'b0;
  logic                 ahb_hresetn = 1'b1;
  logic                 ahb_hsel = 1'b0;
  logic [15:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = '0;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready = 1'b1;
  wire                  ahb_hreadyout;
  wire                  ahb_hresp;
  wire  [31:0]          ahb_hrdata;
  logic                 scan_en = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  wire  [CHAINS-1:0]    scan_out;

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

  // CHAIN TABLE
  // One line a chain: index, clock, flops, and 1 where the bit arrives inverted.
  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  int  longest = 0;

  task automatic read_chains();
    string path;
    string clock_name;
    int    file;
    int    chain;
    int    flops;
    int    turn;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %s %d %d", chain, clock_name, flops, turn) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "bad line in %s: chain %0d with %0d flops", path, chain, flops);
      length[chain] = flops;
      inverted[chain] = turn[0];
      listed[chain] = 1'b1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (!listed[c])
        $fatal(1, "chain %0d is not in %s", c, path);
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random bits from a 31-bit LFSR, so that a chain that
  // is shorter, longer or joined to another shows at once.
  bit pattern [CHAINS][PATTERN_BITS];

  task automatic make_patterns();
    bit [30:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 31'h5a5a_0001 + c * 31'h0101_0303;
      for (int i = 0; i < PATTERN_BITS; i++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[c][i] = state[0];
      end
    end
  endtask

  // SHIFT
  // Both clocks run together at the shift period. After n rising edges the last flop of a
  // chain holds bit n - length of its pattern.
  int errors = 0;
  int checked [CHAINS];

  initial begin
    logic expected;

    read_chains();
    make_patterns();

    for (int n = 0; n < longest + PATTERN_BITS; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && n < length[c] + PATTERN_BITS) begin
          expected = pattern[c][n - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            if (errors < 20)
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b", c, n, scan_out[c], expected);
            errors++;
          end
          checked[c]++;
        end
        scan_in[c] = n < PATTERN_BITS ? pattern[c][n] : 1'b0;
      end
      #(SHIFT_HALF_NS);
      clk_core = 1'b1;
      clk_ahb = 1'b1;
      #(SHIFT_HALF_NS);
      clk_core = 1'b0;
      clk_ahb = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, %s, %0d of %0d bits checked at scan_out", c, length[c],
               inverted[c] ? "inverting" : "not inverting", checked[c], PATTERN_BITS);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
