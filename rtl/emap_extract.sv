// Stage 4: function field and argument taken from any bit offset of the active SID.
module emap_extract (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            valid_3,
  input  logic [127:0]    active_sid_3,
  input  logic            locator_hit_3,
  input  logic [15:0]     entry_3,              // one-hot winning entry
  input  logic [3:0][6:0] function_offset_3,    // copy q steers bits 32q + 31 to 32q
  input  logic [3:0][6:0] argument_offset_3,
  input  logic [255:0]    loc_function_code,    // written one cycle after the rest of the entry
  output logic            locator_hit_4,
  output logic [3:0]      locator_4,
  output logic [15:0]     function_code_4,
  output logic [15:0]     function_field_4,
  output logic [39:0]     argument_4
);

  // SHIFTERS
  // Each level moves the SID towards the most significant end, so the field
  // starting at position F ends up at bit 127 and positions past 127 fill
  // with zeros. The offset is decoded into one-hot steps of 32, 8, 2 and 1
  // bit, so every level is one AND-OR. Each quarter of a level takes its
  // select from its own copy of the offset.
  localparam int LEVELS = 4;
  localparam int UNIT [LEVELS] = '{32, 8, 2, 1};
  localparam int WAYS [LEVELS] = '{4, 4, 4, 2};
  localparam int FIRST [LEVELS] = '{0, 4, 8, 12};

  function automatic logic [13:0] steps(input logic [6:0] offset);
    steps = {2'b01 << offset[0], 4'b0001 << offset[2:1], 4'b0001 << offset[4:3], 4'b0001 << offset[6:5]};
  endfunction

  logic [3:0][13:0] function_steps;
  logic [3:0][13:0] argument_steps;
  logic [127:0]     function_shift [0:LEVELS];
  logic [127:0]     argument_shift [0:LEVELS];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_steps
    assign function_steps[quarter] = steps(function_offset_3[quarter]);
    assign argument_steps[quarter] = steps(argument_offset_3[quarter]);
  end

  assign function_shift[0] = active_sid_3;
  assign argument_shift[0] = active_sid_3;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    always_comb begin
      function_shift[level+1] = '0;
      argument_shift[level+1] = '0;
      for (int position = 0; position < 128; position++) begin
        for (int way = 0; way < WAYS[level]; way++) begin
          if (position >= way * UNIT[level]) begin
            function_shift[level+1][position] = function_shift[level+1][position]
                                              | (function_steps[position/32][FIRST[level] + way] & function_shift[level][position - way * UNIT[level]]);
            argument_shift[level+1][position] = argument_shift[level+1][position]
                                              | (argument_steps[position/32][FIRST[level] + way] & argument_shift[level][position - way * UNIT[level]]);
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  // The function code is selected here and not at stage 3. The table writes
  // it one cycle after the other fields, so this select sees the entry as
  // stage 3 saw it.
  logic [3:0]  locator;
  logic [15:0] function_code;

  always_comb begin
    locator = '0;
    function_code = '0;
    for (int entry = 0; entry < 16; entry++) begin
      locator = locator | (4'(entry) & {4{entry_3[entry]}});
      function_code = function_code | (loc_function_code[entry*16 +: 16] & {16{entry_3[entry]}});
    end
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
    locator_4 <= locator;
    function_code_4 <= function_code;
    function_field_4 <= function_shift[LEVELS][127:112];
    argument_4 <= argument_shift[LEVELS][127:88];
  end

endmodule
