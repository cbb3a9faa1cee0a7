// Stage 5: function compare, session key and its two table hashes.
module emap_hash (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid_4,
  input  logic        locator_hit_4,
  input  logic [3:0]  locator_4,
  input  logic [15:0] function_code_4,
  input  logic [15:0] function_field_4,
  input  logic [39:0] argument_4,
  output logic        locator_hit_5,
  output logic        lookup_5,        // the header reads the session table
  output logic [43:0] key_5,
  output logic [8:0]  hash_0_5,
  output logic [8:0]  hash_1_5
);

  localparam logic [8:0] POLYNOMIAL_0 = 9'b0_0001_0001;  // x^9 + x^4 + 1
  localparam logic [8:0] POLYNOMIAL_1 = 9'b0_0110_1001;  // x^9 + x^6 + x^5 + x^3 + 1

  // Remainder of the key polynomial, taken one key bit at a time from the top.
  function automatic logic [8:0] remainder(input logic [43:0] value, input logic [8:0] polynomial);
    logic [8:0] result;
    result = '0;
    for (int position = 43; position >= 0; position--) begin
      result = {result[7:0], value[position]} ^ (polynomial & {9{result[8]}});
    end
    return result;
  endfunction

  // KEY
  // U is ignored on receipt, so it is forced to zero and a header with U = 1
  // finds the same session.
  logic [43:0] key;

  assign key = {locator_4, argument_4[39:33], 1'b0, argument_4[31:0]};

  // STAGE 5 REGISTER
  logic stage_clk;

  emap_clock_gate u_gate (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (valid_4),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    locator_hit_5 <= locator_hit_4;
    lookup_5 <= locator_hit_4 & (function_field_4 == function_code_4);
    key_5 <= key;
    hash_0_5 <= remainder(key, POLYNOMIAL_0);
    hash_1_5 <= remainder(key, POLYNOMIAL_1);
  end

endmodule
