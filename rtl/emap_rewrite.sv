// Stage 11: outcome class, header rewrite and the command for the payload neighbor.
module emap_rewrite (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid_10,
  input  logic [639:0] vector_10,
  input  logic         exception_10,
  input  logic         has_slot_10,
  input  logic         room_10,
  input  logic         strip_ok_10,
  input  logic [8:0]   strip_length_10,
  input  logic [2:0]   left_10,         // SL is 0, 1 or 2, one-hot
  input  logic         last_one_10,     // LE = 1
  input  logic         locator_hit_10,
  input  logic         lookup_10,
  input  logic [3:0]   locator_10,
  input  logic [6:0]   qos_10,          // QFI and R
  input  logic         hit_10,
  input  logic         terminate_10,
  input  logic [8:0]   list_index_10,
  input  logic [127:0] first_sid_10,
  input  logic [127:0] second_sid_10,
  input  logic [3:0]   zero_10,         // halves of the S1 words of list memories 3 and 2 are all zeros
  input  logic [8:0]   upper_10,        // list index bit 8, one copy for each select group
  output logic [639:0] vector_11,
  output logic [31:0]  command_11
);

  localparam logic [2:0] CLASS_NOLOC  = 3'd0;
  localparam logic [2:0] CLASS_NOFUNC = 3'd1;
  localparam logic [2:0] CLASS_MISS   = 3'd2;
  localparam logic [2:0] CLASS_STRIP  = 3'd3;
  localparam logic [2:0] CLASS_MAP1   = 3'd4;
  localparam logic [2:0] CLASS_MAP2   = 3'd5;
  localparam logic [2:0] CLASS_NOROOM = 3'd6;
  localparam logic [2:0] CLASS_EXCEPT = 3'd7;

  // HEADER FIELDS
  logic [127:0] destination;
  logic [7:0]   header_length;
  logic [7:0]   segments_left;
  logic [7:0]   last_entry;
  logic [127:0] sid_0;
  logic [127:0] sid_1;
  logic [127:0] sid_2;
  logic         left_0;
  logic         left_1;
  logic         left_2;

  assign destination = vector_10[639:512];
  assign header_length = vector_10[503:496];
  assign segments_left = vector_10[487:480];
  assign last_entry = vector_10[479:472];
  assign sid_0 = vector_10[447:320];
  assign sid_1 = vector_10[319:192];
  assign sid_2 = vector_10[191:64];
  assign left_0 = left_10[0];
  assign left_1 = left_10[1];
  assign left_2 = left_10[2];

  // S1 ZERO TEST
  // Each select group picks its own zero result, and group 8 serves the
  // class, the SRH fields and the command.
  logic [8:0] second_zero;

  for (genvar group = 0; group < 9; group++) begin : g_zero
    assign second_zero[group] = upper_10[group] ? (zero_10[3] & zero_10[2]) : (zero_10[1] & zero_10[0]);
  end

  // CLASS
  logic       strip;
  logic       map_two;
  logic [2:0] class_code;

  assign strip = hit_10 & terminate_10 & strip_ok_10;
  assign map_two = hit_10 & ~terminate_10 & ~second_zero[8] & room_10;

  always_comb begin
    if (exception_10)
      class_code = CLASS_EXCEPT;
    else if (~locator_hit_10)
      class_code = CLASS_NOLOC;
    else if (~lookup_10)
      class_code = CLASS_NOFUNC;
    else if (~hit_10)
      class_code = CLASS_MISS;
    else if (terminate_10)
      class_code = strip_ok_10 ? CLASS_STRIP : CLASS_EXCEPT;
    else if (second_zero[8])
      class_code = CLASS_MAP1;
    else if (room_10)
      class_code = CLASS_MAP2;
    else
      class_code = CLASS_NOROOM;
  end

  // SEGMENT LIST
  // MAP2 puts S1 at SL and, in a full SRH, S0 at SL + 1 with the old SID[1]
  // moving up when SL = 0 and LE = 1. The active SID is dropped. The address
  // fields are rewritten in 64-bit groups, each with its own copy of the zero
  // test, so that no select net spans the whole vector.
  logic [511:0] old_fields;
  logic [511:0] new_fields;

  assign old_fields = {destination, sid_0, sid_1, sid_2};

  for (genvar group = 0; group < 8; group++) begin : g_group
    localparam int FIELD = 3 - group / 2;   // 0 DA, 1 SID[0], 2 SID[1], 3 SID[2]
    localparam int HALF = group % 2;

    logic group_one;
    logic group_two;
    logic group_insert;
    logic take_first;
    logic take_second;
    logic take_sid_1;
    logic keep;

    assign group_one = hit_10 & ~terminate_10 & second_zero[group];
    assign group_two = hit_10 & ~terminate_10 & ~second_zero[group] & room_10;
    assign group_insert = group_two & has_slot_10;

    always_comb begin
      take_first = 1'b0;
      take_second = 1'b0;
      take_sid_1 = 1'b0;
      case (FIELD)
        0: begin
          take_first = group_one | group_two;
        end
        1: begin
          take_first = group_one & has_slot_10 & left_0;
          take_second = group_two & left_0;
        end
        2: begin
          take_first = (group_one & has_slot_10 & left_1) | (group_insert & left_0);
          take_second = group_two & left_1;
        end
        default: begin
          take_first = (group_one & has_slot_10 & left_2) | (group_insert & left_1);
          take_second = group_two & left_2;
          take_sid_1 = group_insert & left_0 & last_one_10;
        end
      endcase
    end

    // The selects are exclusive, so the group is an AND-OR.
    assign keep = ~(take_first | take_second | take_sid_1);

    assign new_fields[group*64 +: 64] = ({64{take_first}} & first_sid_10[HALF*64 +: 64])
                                      | ({64{take_second}} & second_sid_10[HALF*64 +: 64])
                                      | ({64{take_sid_1}} & sid_1[HALF*64 +: 64])
                                      | ({64{keep}} & old_fields[group*64 +: 64]);
  end

  // SRH FIELDS
  logic [7:0] new_header_length;
  logic [7:0] new_segments_left;
  logic [7:0] new_last_entry;

  assign new_header_length = map_two ? header_length + 8'd2 : header_length;
  assign new_segments_left = map_two ? segments_left + 8'd1 : segments_left;
  assign new_last_entry = map_two ? last_entry + 8'd1 : last_entry;

  // COMMAND
  logic [3:0] command_locator;
  logic [8:0] command_list;
  logic [8:0] command_length;
  logic [6:0] command_qos;

  assign command_locator = locator_hit_10 ? locator_10 : 4'd0;
  assign command_list = hit_10 ? list_index_10 : 9'd0;
  assign command_qos = lookup_10 ? qos_10 : 7'd0;

  always_comb begin
    command_length = 9'd0;
    if (strip)
      command_length = strip_length_10;
    if (map_two)
      command_length = 9'd2;
  end

  // STAGE 11 REGISTER
  logic stage_clk;

  emap_clock_gate u_gate (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (valid_10),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    vector_11 <= {new_fields[511:384],
                  vector_10[511:504],
                  new_header_length,
                  vector_10[495:488],
                  new_segments_left,
                  new_last_entry,
                  vector_10[471:448],
                  new_fields[383:0],
                  vector_10[63:0]};
    command_11 <= {class_code, command_locator, command_list, command_length, command_qos};
  end

endmodule
