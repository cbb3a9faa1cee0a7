// Stage 2: routing header checks and active SID select.
module emap_slicer (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid_1,
  input  logic [639:0]     vector_1,
  output logic [127:0]     active_sid_2,
  output logic [3:0][63:0] prefix_sid_2,     // copies of bits 127:64, one for every four locators
  output logic             exception_2,      // a header check failed
  output logic             has_slot_2,       // SID[SL] holds the active SID
  output logic             room_2,           // the SRH can take one more SID
  output logic             strip_ok_2,       // no SRH, or SL = 0
  output logic [8:0]       strip_length_2,   // outer headers in 8-byte units
  output logic [2:0]       left_2,           // SL is 0, 1 or 2, one-hot
  output logic             last_one_2        // LE = 1
);

  // HEADER FIELDS
  logic [127:0] destination;
  logic [7:0]   header_length;
  logic [7:0]   routing_type;
  logic [7:0]   segments_left;
  logic [7:0]   last_entry;
  logic [127:0] sid_0;
  logic [127:0] sid_1;
  logic [127:0] sid_2;
  logic         routing_header;

  assign destination = vector_1[639:512];
  assign header_length = vector_1[503:496];
  assign routing_type = vector_1[495:488];
  assign segments_left = vector_1[487:480];
  assign last_entry = vector_1[479:472];
  assign sid_0 = vector_1[447:320];
  assign sid_1 = vector_1[319:192];
  assign sid_2 = vector_1[191:64];
  assign routing_header = vector_1[63];

  // CHECKS
  logic [8:0] entries;
  logic       type_four;
  logic       list_too_long;
  logic       in_list;
  logic       reduced;
  logic       exception;
  logic       room;
  logic       strip_ok;
  logic [8:0] strip_length;

  assign entries = {1'b0, last_entry} + 9'd1;
  assign type_four = routing_type == 8'd4;

  // 2 * (LE + 1) > HEL, written without the adder.
  assign list_too_long = {last_entry, 1'b1} >= {1'b0, header_length};
  assign in_list = (segments_left <= last_entry) & (segments_left <= 8'd2);
  assign reduced = {1'b0, segments_left} == entries;
  assign exception = routing_header & (~type_four | list_too_long | (~in_list & ~reduced));

  // Both forms of SRH can grow only while LE is at most 1 and there are no TLVs.
  assign room = routing_header & (((last_entry == 8'd0) & (header_length == 8'd2)) | ((last_entry == 8'd1) & (header_length == 8'd4)));
  assign strip_ok = ~routing_header | (segments_left == 8'd0);
  assign strip_length = routing_header ? {1'b0, header_length} + 9'd6 : 9'd5;

  // ACTIVE SID
  // SID[SL] is in the list when SL is at most 2 and at most LE.
  logic         take_0;
  logic         take_1;
  logic         take_2;
  logic         take_destination;
  logic [127:0] active_sid;

  assign take_0 = routing_header & (segments_left == 8'd0);
  assign take_1 = routing_header & (segments_left == 8'd1) & (last_entry != 8'd0);
  assign take_2 = routing_header & (segments_left == 8'd2) & (last_entry[7:1] != 7'd0);
  assign take_destination = ~(take_0 | take_1 | take_2);

  assign active_sid = ({128{take_0}} & sid_0)
                    | ({128{take_1}} & sid_1)
                    | ({128{take_2}} & sid_2)
                    | ({128{take_destination}} & destination);

  // STAGE 2 REGISTER
  logic stage_clk;

  emap_clock_gate u_gate (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (valid_1),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    active_sid_2 <= active_sid;
    prefix_sid_2 <= {4{active_sid[127:64]}};
    exception_2 <= exception;
    has_slot_2 <= routing_header & in_list;
    room_2 <= room;
    strip_ok_2 <= strip_ok;
    strip_length_2 <= strip_length;
    left_2 <= {segments_left == 8'd2, segments_left == 8'd1, segments_left == 8'd0};
    last_one_2 <= last_entry == 8'd1;
  end

endmodule
