// Stage 3: masked prefix compare against the 16 locators, lowest entry wins.
module emap_locator_match (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          valid_2,
  input  logic [127:0]  active_sid_2,
  input  logic          exception_2,
  input  logic [15:0]   loc_valid,
  input  logic [1023:0] loc_prefix,
  input  logic [111:0]  loc_length,
  input  logic [111:0]  loc_function_offset,
  input  logic [255:0]  loc_function_code,
  input  logic [111:0]  loc_argument_offset,
  output logic [127:0]  active_sid_3,
  output logic          locator_hit_3,
  output logic [3:0]    locator_3,
  output logic [6:0]    function_offset_3,
  output logic [15:0]   function_code_3,
  output logic [6:0]    argument_offset_3
);

  // PREFIX COMPARE
  logic [15:0] match;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [6:0]  length;
    logic [63:0] prefix;
    logic [63:0] mask;
    logic [63:0] differ;

    assign length = loc_length[entry*7 +: 7];
    assign prefix = loc_prefix[entry*64 +: 64];

    // Prefix bit b is SID position 63 - b, compared while the length covers it.
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_mask
      assign mask[bit_index] = length > 7'(63 - bit_index);
    end

    assign differ = (active_sid_2[127:64] ^ prefix) & mask;
    assign match[entry] = loc_valid[entry] & ~|differ;
  end

  // LOWEST MATCH
  // A tree of 2:1 selects, each taking its lower half when that half matched.
  // The entry data is early, so only the match ORs are on the late path.
  localparam int CHOICE_WIDTH = 4 + 7 + 16 + 7;

  logic [15:0][CHOICE_WIDTH-1:0] choice_0;
  logic [7:0][CHOICE_WIDTH-1:0]  choice_1;
  logic [3:0][CHOICE_WIDTH-1:0]  choice_2;
  logic [1:0][CHOICE_WIDTH-1:0]  choice_3;
  logic [CHOICE_WIDTH-1:0]       choice_4;
  logic [7:0]                    found_1;
  logic [3:0]                    found_2;
  logic [1:0]                    found_3;
  logic                          found_4;

  for (genvar entry = 0; entry < 16; entry++) begin : g_leaf
    assign choice_0[entry] = {4'(entry),
                              loc_function_offset[entry*7 +: 7],
                              loc_function_code[entry*16 +: 16],
                              loc_argument_offset[entry*7 +: 7]};
  end

  for (genvar node = 0; node < 8; node++) begin : g_level_1
    assign found_1[node] = match[2*node] | match[2*node+1];
    assign choice_1[node] = match[2*node] ? choice_0[2*node] : choice_0[2*node+1];
  end

  for (genvar node = 0; node < 4; node++) begin : g_level_2
    assign found_2[node] = found_1[2*node] | found_1[2*node+1];
    assign choice_2[node] = found_1[2*node] ? choice_1[2*node] : choice_1[2*node+1];
  end

  for (genvar node = 0; node < 2; node++) begin : g_level_3
    assign found_3[node] = found_2[2*node] | found_2[2*node+1];
    assign choice_3[node] = found_2[2*node] ? choice_2[2*node] : choice_2[2*node+1];
  end

  assign found_4 = found_3[0] | found_3[1];
  assign choice_4 = found_3[0] ? choice_3[0] : choice_3[1];

  // STAGE 3 REGISTER
  logic stage_clk;

  emap_clock_gate u_gate (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (valid_2),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    active_sid_3 <= active_sid_2;
    locator_hit_3 <= found_4 & ~exception_2;
    {locator_3, function_offset_3, function_code_3, argument_offset_3} <= choice_4;
  end

endmodule
