// Locator table of sixteen entries held in flops.
module emap_locator_table (
  input  logic          clk,
  input  logic          reset,

  // ENTRY WRITE
  input  logic          write_enable,
  input  logic [3:0]    write_entry,
  input  logic          write_valid,
  input  logic [63:0]   write_prefix,
  input  logic [6:0]    write_length,
  input  logic [6:0]    write_function_offset,
  input  logic [15:0]   write_function_code,
  input  logic [6:0]    write_argument_offset,

  // TABLE TO THE LANES
  output logic [15:0]   loc_valid,
  output logic [1023:0] loc_prefix,
  output logic [111:0]  loc_length,
  output logic [111:0]  loc_function_offset,
  output logic [255:0]  loc_function_code,
  output logic [111:0]  loc_argument_offset
);

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic selected;

    assign selected = write_enable && (write_entry == entry);

    always_ff @(posedge clk) begin
      if (reset) begin
        loc_valid[entry] <= 1'b0;
      end else if (selected) begin
        loc_valid[entry] <= write_valid;
      end
    end

    // Fields of an invalid entry are never used, so they keep no reset.
    always_ff @(posedge clk) begin
      if (selected) begin
        loc_prefix[entry*64 +: 64] <= write_prefix;
        loc_length[entry*7 +: 7] <= write_length;
        loc_function_offset[entry*7 +: 7] <= write_function_offset;
        loc_function_code[entry*16 +: 16] <= write_function_code;
        loc_argument_offset[entry*7 +: 7] <= write_argument_offset;
      end
    end
  end

endmodule
