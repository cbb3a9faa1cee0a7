// One header lane: checks, locator match, session lookup and rewrite in 12 stages.
module emap_lane (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [639:0]  in_data,
  output logic          out_valid,
  output logic [639:0]  out_data,
  output logic [31:0]   out_cmd,
  input  logic [15:0]   loc_valid,
  input  logic [1023:0] loc_prefix,
  input  logic [1023:0] loc_mask,
  input  logic [111:0]  loc_function_offset,
  input  logic [255:0]  loc_function_code,
  input  logic [111:0]  loc_argument_offset,
  output logic          count_hit,
  output logic          count_miss,
  output logic [3:0]    count_locator,
  output logic          slot_free,
  output logic          list_hold_free,
  input  logic          write_session,
  input  logic          write_list,
  input  logic [10:0]   write_index,
  input  logic [255:0]  write_data,            // list write, zero while clear is high
  input  logic [127:0]  write_session_data,    // session row, zero while clear is high
  input  logic          clear,
  input  logic [7:0]    clear_row
);

  // VALID PIPELINE
  logic [12:1] valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[11:1], in_valid};
  end

  // STAGE 2
  logic [639:0]     vector_1;
  logic [127:0]     active_sid_2;
  logic [3:0][63:0] prefix_sid_2;
  logic             exception_2;
  logic             has_slot_2;
  logic             room_2;
  logic             strip_ok_2;
  logic [8:0]       strip_length_2;
  logic [2:0]       left_2;
  logic             last_one_2;

  emap_slicer u_slicer (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid_1        (valid[1]),
    .vector_1       (vector_1),
    .active_sid_2   (active_sid_2),
    .prefix_sid_2   (prefix_sid_2),
    .exception_2    (exception_2),
    .has_slot_2     (has_slot_2),
    .room_2         (room_2),
    .strip_ok_2     (strip_ok_2),
    .strip_length_2 (strip_length_2),
    .left_2         (left_2),
    .last_one_2     (last_one_2)
  );

  // STAGE 3
  logic [127:0]    active_sid_3;
  logic            locator_hit_3;
  logic [15:0]     entry_3;
  logic [3:0][6:0] function_offset_3;
  logic [3:0][6:0] argument_offset_3;

  emap_locator_match u_locator_match (
    .clk                 (clk),
    .scan_en             (scan_en),
    .valid_2             (valid[2]),
    .active_sid_2        (active_sid_2),
    .prefix_sid_2        (prefix_sid_2),
    .exception_2         (exception_2),
    .loc_valid           (loc_valid),
    .loc_prefix          (loc_prefix),
    .loc_mask            (loc_mask),
    .loc_function_offset (loc_function_offset),
    .loc_argument_offset (loc_argument_offset),
    .active_sid_3        (active_sid_3),
    .locator_hit_3       (locator_hit_3),
    .entry_3             (entry_3),
    .function_offset_3   (function_offset_3),
    .argument_offset_3   (argument_offset_3)
  );

  // STAGE 4
  logic        locator_hit_4;
  logic [3:0]  locator_4;
  logic [15:0] function_code_4;
  logic [15:0] function_field_4;
  logic [39:0] argument_4;

  emap_extract u_extract (
    .clk               (clk),
    .scan_en           (scan_en),
    .valid_3           (valid[3]),
    .active_sid_3      (active_sid_3),
    .locator_hit_3     (locator_hit_3),
    .entry_3           (entry_3),
    .function_offset_3 (function_offset_3),
    .argument_offset_3 (argument_offset_3),
    .loc_function_code (loc_function_code),
    .locator_hit_4     (locator_hit_4),
    .locator_4         (locator_4),
    .function_code_4   (function_code_4),
    .function_field_4  (function_field_4),
    .argument_4        (argument_4)
  );

  // STAGE 5
  logic        locator_hit_5;
  logic        lookup_5;
  logic [43:0] key_5;
  logic [7:0]  read_5;
  logic        side_read_5;
  logic        busy_5;
  logic [8:0]  hash_0_5;
  logic [8:0]  hash_1_5;

  emap_hash u_hash (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .valid_4          (valid[4]),
    .locator_hit_4    (locator_hit_4),
    .locator_4        (locator_4),
    .function_code_4  (function_code_4),
    .function_field_4 (function_field_4),
    .argument_4       (argument_4),
    .locator_hit_5    (locator_hit_5),
    .lookup_5         (lookup_5),
    .key_5            (key_5),
    .read_5           (read_5),
    .side_read_5      (side_read_5),
    .busy_5           (busy_5),
    .hash_0_5         (hash_0_5),
    .hash_1_5         (hash_1_5)
  );

  // The write ports may take this slot only while no lookup reaches the memories.
  assign slot_free = ~busy_5;

  // STAGES 6 TO 8
  logic       hit_8;
  logic       miss_8;
  logic [8:0] list_index_8;
  logic       terminate_8;

  emap_session_lookup u_session_lookup (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_5        (read_5),
    .side_read_5   (side_read_5),
    .key_5         (key_5),
    .hash_0_5      (hash_0_5),
    .hash_1_5      (hash_1_5),
    .write_session (write_session),
    .write_index   (write_index),
    .write_data    (write_session_data),
    .clear         (clear),
    .clear_row     (clear_row),
    .hit_8         (hit_8),
    .miss_8        (miss_8),
    .list_index_8  (list_index_8),
    .terminate_8   (terminate_8)
  );

  // STAGES 9 AND 10
  logic [127:0] first_sid_10;
  logic [127:0] second_sid_10;
  logic [3:0]   zero_10;
  logic [8:0]   upper_10;

  emap_list_read u_list_read (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hit_8          (hit_8),
    .list_index_8   (list_index_8),
    .write_list     (write_list),
    .write_index    (write_index[8:0]),
    .write_data     (write_data),
    .clear          (clear),
    .clear_row      (clear_row),
    .list_hold_free (list_hold_free),
    .first_sid_10   (first_sid_10),
    .second_sid_10  (second_sid_10),
    .zero_10        (zero_10),
    .upper_10       (upper_10)
  );

  // SIDE DATA
  logic [16:0]  header_2;
  logic [16:0]  header_10;
  logic [12:0]  outcome_5;
  logic [12:0]  outcome_8;
  logic [12:0]  outcome_10;
  logic [10:0]  session_8;
  logic [10:0]  session_10;
  logic [639:0] vector_10;

  assign header_2 = {left_2, last_one_2, exception_2, has_slot_2, room_2, strip_ok_2, strip_length_2};
  assign outcome_5 = {locator_hit_5, lookup_5, key_5[43:33]};
  assign session_8 = {hit_8, terminate_8, list_index_8};

  emap_delay #(
    .HEADER_WIDTH  (17),
    .OUTCOME_WIDTH (13),
    .SESSION_WIDTH (11)
  ) u_delay (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid ({valid[9:1], in_valid}),
    .vector_in   (in_data),
    .header_in   (header_2),
    .outcome_in  (outcome_5),
    .session_in  (session_8),
    .vector_1    (vector_1),
    .outcome_8   (outcome_8),
    .vector_10   (vector_10),
    .header_10   (header_10),
    .outcome_10  (outcome_10),
    .session_10  (session_10)
  );

  // COUNTER EVENTS
  assign count_hit = hit_8;
  assign count_miss = miss_8;
  assign count_locator = outcome_8[10:7];

  // STAGE 11
  logic [639:0] vector_11;
  logic [31:0]  command_11;

  emap_rewrite u_rewrite (
    .clk             (clk),
    .scan_en         (scan_en),
    .valid_10        (valid[10]),
    .vector_10       (vector_10),
    .exception_10    (header_10[12]),
    .has_slot_10     (header_10[11]),
    .room_10         (header_10[10]),
    .strip_ok_10     (header_10[9]),
    .strip_length_10 (header_10[8:0]),
    .left_10         (header_10[16:14]),
    .last_one_10     (header_10[13]),
    .locator_hit_10  (outcome_10[12]),
    .lookup_10       (outcome_10[11]),
    .locator_10      (outcome_10[10:7]),
    .qos_10          (outcome_10[6:0]),
    .hit_10          (session_10[10]),
    .terminate_10    (session_10[9]),
    .list_index_10   (session_10[8:0]),
    .first_sid_10    (first_sid_10),
    .second_sid_10   (second_sid_10),
    .zero_10         (zero_10),
    .upper_10        (upper_10),
    .vector_11       (vector_11),
    .command_11      (command_11)
  );

  // STAGE 12 OUTPUT REGISTER
  // The reset also closes the gate, so a header cut off by the reset never
  // changes the held outputs.
  logic output_enable;
  logic output_clk;

  assign output_enable = valid[11] & ~rst;

  emap_clock_gate u_gate_out (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (output_enable),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= vector_11;
    out_cmd <= command_11;
  end

  assign out_valid = valid[12];

endmodule
