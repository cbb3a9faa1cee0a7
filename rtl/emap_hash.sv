// Stage 5: function compare, session key and its two table hashes.
module emap_hash (
  input  logic        clk,
  input  logic        rst,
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
  output logic [7:0]  read_5,          // one copy for each session memory
  output logic        side_read_5,     // copy for the stage 6 side registers
  output logic        busy_5,          // copy for the write slot claim
  output logic [8:0]  hash_0_5,
  output logic [8:0]  hash_1_5
);

  localparam logic [8:0] POLYNOMIAL_0 = 9'b0_0001_0001;  // x^9 + x^4 + 1
  localparam logic [8:0] POLYNOMIAL_1 = 9'b0_0110_1001;  // x^9 + x^6 + x^5 + x^3 + 1

  // Key bits that feed each hash bit. The remainder is linear in the key, so
  // column i is the remainder of x^i alone.
  function automatic logic [8:0][43:0] hash_matrix(input logic [8:0] polynomial);
    logic [8:0][43:0] matrix;
    logic [8:0]       column;
    matrix = '0;
    column = 9'd1;
    for (int position = 0; position < 44; position++) begin
      for (int row = 0; row < 9; row++) begin
        matrix[row][position] = column[row];
      end
      column = {column[7:0], 1'b0} ^ (polynomial & {9{column[8]}});
    end
    return matrix;
  endfunction

  localparam logic [8:0][43:0] MATRIX_0 = hash_matrix(POLYNOMIAL_0);
  localparam logic [8:0][43:0] MATRIX_1 = hash_matrix(POLYNOMIAL_1);

  // KEY
  // U is ignored on receipt, so it is forced to zero and a header with U = 1
  // finds the same session.
  logic [43:0] key;
  logic        lookup;
  logic [8:0]  hash_0;
  logic [8:0]  hash_1;

  assign key = {locator_4, argument_4[39:33], 1'b0, argument_4[31:0]};
  assign lookup = locator_hit_4 & (function_field_4 == function_code_4);

  // Each hash bit is one balanced XOR tree of its key bits.
  for (genvar row = 0; row < 9; row++) begin : g_hash
    assign hash_0[row] = ^(key & MATRIX_0[row]);
    assign hash_1[row] = ^(key & MATRIX_1[row]);
  end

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
    lookup_5 <= lookup;
    key_5 <= key;
    hash_0_5 <= hash_0;
    hash_1_5 <= hash_1;
  end

  // READ ENABLES
  // Every session memory has its own copy of the read enable, and so have the
  // stage 6 side registers and the slot claim, so no enable net runs along
  // the row.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_5 <= '0;
      side_read_5 <= 1'b0;
      busy_5 <= 1'b0;
    end
    else begin
      read_5 <= {8{valid_4 & lookup}};
      side_read_5 <= valid_4 & lookup;
      busy_5 <= valid_4 & lookup;
    end
  end

endmodule
