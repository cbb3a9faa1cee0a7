// Lane stand-in that reports table writes and locator entries at its outputs.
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
  input  logic [255:0]  write_data,
  input  logic [127:0]  write_session_data,
  input  logic          clear,
  input  logic [7:0]    clear_row
);

  // Header bit 0 asks for a hit event, bit 1 for a miss event, bits 5:2 give
  // the locator, and bit 7 with bits 11:8 asks for a report of one locator
  // entry. Any valid header takes the write slot. The list holding register
  // stays busy for three cycles after each list write. A table write in the
  // three cycles after the locator table changes is reported as a violation,
  // and so is write data other than zero while the tables are cleared.
  logic [3:0] entry;
  logic [1:0] hold_count;
  logic       violation;
  logic       dirty_clear;
  logic [2287:0] table_now;
  logic [2287:0] table_before;
  logic          table_changed;
  logic [1:0]    block_count;

  // The function code follows the rest of the entry one cycle later, by
  // design, so only the rest marks the change.
  assign table_now = {loc_valid, loc_prefix, loc_mask, loc_function_offset, loc_argument_offset};
  assign table_changed = table_now != table_before;

  always_ff @(posedge clk) begin
    table_before <= table_now;
    if (rst) begin
      block_count <= 2'd0;
    end else if (table_changed) begin
      block_count <= 2'd2;
    end else if (block_count != 2'd0) begin
      block_count <= block_count - 2'd1;
    end
  end

  assign entry = in_data[11:8];
  assign slot_free = !in_valid;
  assign list_hold_free = hold_count == 2'd0;
  assign dirty_clear = clear && ((write_data != '0) || (write_session_data != '0));
  assign violation = dirty_clear
                   || ((write_session || write_list) && !slot_free)
                   || (write_list && !list_hold_free)
                   || (write_session && write_list)
                   || ((write_session || write_list) && (table_changed || (block_count != 2'd0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 2'd0;
    end else if (write_list) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      out_valid <= write_session || write_list || dirty_clear || (in_valid && in_data[7]);
      count_hit <= in_valid && in_data[0];
      count_miss <= in_valid && in_data[1];
    end
  end

  always_ff @(posedge clk) begin
    count_locator <= in_data[5:2];
    if (violation) begin
      out_cmd <= 32'hdead_dead;
      out_data <= '0;
    end else if (write_session || write_list) begin
      out_cmd <= {write_list, write_session, 19'd0, write_index};
      out_data <= {384'd0, write_data[255:128], write_session ? write_session_data : write_data[127:0]};
    end else if (in_valid && in_data[7]) begin
      out_cmd <= {2'b11, 13'd0, loc_valid[entry], 12'd0, entry};
      out_data <= {482'd0,
                   loc_function_code[entry*16 +: 16],
                   loc_argument_offset[entry*7 +: 7],
                   loc_function_offset[entry*7 +: 7],
                   loc_mask[entry*64 +: 64],
                   loc_prefix[entry*64 +: 64]};
    end
  end

endmodule
