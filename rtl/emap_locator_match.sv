// Stage 3: masked prefix compare against the 16 locators, lowest entry wins.
module emap_locator_match (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid_2,
  input  logic [127:0]     active_sid_2,
  input  logic [3:0][63:0] prefix_sid_2,         // copies of SID bits 127:64, one for every four entries
  input  logic             exception_2,
  input  logic [15:0]      loc_valid,
  input  logic [1023:0]    loc_prefix,
  input  logic [1023:0]    loc_mask,
  input  logic [111:0]     loc_function_offset,
  input  logic [111:0]     loc_argument_offset,
  output logic [127:0]     active_sid_3,
  output logic             locator_hit_3,
  output logic [15:0]      entry_3,              // one-hot winning entry
  output logic [3:0][6:0]  function_offset_3,    // one copy for each quarter of the shifter
  output logic [3:0][6:0]  argument_offset_3
);

  // PREFIX COMPARE
  // The table keeps each entry's mask, so only the compare and its AND tree
  // sit between the SID register and the match. The bits that must be one
  // and those that must be zero come from the table alone, so each SID bit
  // meets them in a single AND-OR.
  logic [15:0] match;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [63:0] must_be_one;
    logic [63:0] must_be_zero;
    logic [63:0] differ;

    assign must_be_one = loc_prefix[entry*64 +: 64] & loc_mask[entry*64 +: 64];
    assign must_be_zero = ~loc_prefix[entry*64 +: 64] & loc_mask[entry*64 +: 64];
    assign differ = (prefix_sid_2[entry/4] & must_be_zero) | (~prefix_sid_2[entry/4] & must_be_one);
    assign match[entry] = loc_valid[entry] & ~|differ;
  end

  // LOWEST MATCH
  // Four groups of four entries each pick their lowest match, and the lowest
  // group that matched picks among the groups. The offsets are early, so only
  // the match bits and their priority are on the late path.
  localparam int CHOICE_WIDTH = 7 + 7;

  logic [15:0][CHOICE_WIDTH-1:0] entry_choice;
  logic [15:0]                   entry_winner;
  logic [3:0][CHOICE_WIDTH-1:0]  group_choice;
  logic [3:0]                    group_found;
  logic [3:0]                    group_winner;
  logic [CHOICE_WIDTH-1:0]       choice;

  for (genvar entry = 0; entry < 16; entry++) begin : g_choice
    assign entry_choice[entry] = {loc_function_offset[entry*7 +: 7], loc_argument_offset[entry*7 +: 7]};
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0] found;

    assign found = match[group*4 +: 4];
    assign entry_winner[group*4] = found[0];
    assign entry_winner[group*4 + 1] = found[1] & ~found[0];
    assign entry_winner[group*4 + 2] = found[2] & ~|found[1:0];
    assign entry_winner[group*4 + 3] = found[3] & ~|found[2:0];
    assign group_found[group] = |found;

    always_comb begin
      group_choice[group] = '0;
      for (int member = 0; member < 4; member++) begin
        group_choice[group] = group_choice[group] | ({CHOICE_WIDTH{entry_winner[group*4 + member]}} & entry_choice[group*4 + member]);
      end
    end
  end

  assign group_winner[0] = group_found[0];
  assign group_winner[1] = group_found[1] & ~group_found[0];
  assign group_winner[2] = group_found[2] & ~|group_found[1:0];
  assign group_winner[3] = group_found[3] & ~|group_found[2:0];

  always_comb begin
    choice = '0;
    for (int group = 0; group < 4; group++) begin
      choice = choice | ({CHOICE_WIDTH{group_winner[group]}} & group_choice[group]);
    end
  end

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
    locator_hit_3 <= (|group_found) & ~exception_2;
    for (int entry = 0; entry < 16; entry++) begin
      entry_3[entry] <= entry_winner[entry] & group_winner[entry/4];
    end
    function_offset_3 <= {4{choice[13:7]}};
    argument_offset_3 <= {4{choice[6:0]}};
  end

endmodule
