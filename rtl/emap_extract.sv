// Stage 4: function field and argument taken from any bit offset of the active SID.
module emap_extract (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid_3,
  input  logic [127:0] active_sid_3,
  input  logic         locator_hit_3,
  input  logic [3:0]   locator_3,
  input  logic [6:0]   function_offset_3,
  input  logic [15:0]  function_code_3,
  input  logic [6:0]   argument_offset_3,
  output logic         locator_hit_4,
  output logic [3:0]   locator_4,
  output logic [15:0]  function_code_4,
  output logic [15:0]  function_field_4,
  output logic [39:0]  argument_4
);

  // LOG SHIFTERS
  // Each level moves the SID towards the most significant end, so the field
  // starting at position F ends up at bit 127 and positions past 127 fill with zeros.
  logic [127:0] function_shift [0:7];
  logic [127:0] argument_shift [0:7];

  assign function_shift[0] = active_sid_3;
  assign argument_shift[0] = active_sid_3;

  for (genvar level = 0; level < 7; level++) begin : g_level
    assign function_shift[level+1] = function_offset_3[level] ? function_shift[level] << (1 << level) : function_shift[level];
    assign argument_shift[level+1] = argument_offset_3[level] ? argument_shift[level] << (1 << level) : argument_shift[level];
  end

  // STAGE 4 REGISTER
  logic stage_clk;

  emap_clock_gate u_gate (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (valid_3),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    locator_hit_4 <= locator_hit_3;
    locator_4 <= locator_3;
    function_code_4 <= function_code_3;
    function_field_4 <= function_shift[7][127:112];
    argument_4 <= argument_shift[7][127:88];
  end

endmodule
