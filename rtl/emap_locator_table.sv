// Locator table of sixteen entries held in flops.
module emap_locator_table (
  input  logic          clk,
  input  logic          reset,

  // ENTRY WRITE
  input  logic          write_enable,
  input  logic [3:0]    write_entry,
  input  logic          write_valid,
  input  logic [63:0]   write_prefix,
  input  logic [63:0]   write_mask,
  input  logic [6:0]    write_function_offset,
  input  logic [15:0]   write_function_code,
  input  logic [6:0]    write_argument_offset,

  // TABLE TO THE LANES
  output logic [15:0]   loc_valid,
  output logic [1023:0] loc_prefix,
  output logic [1023:0] loc_mask,
  output logic [111:0]  loc_function_offset,
  output logic [255:0]  loc_function_code,
  output logic [111:0]  loc_argument_offset
);

  // LATE FUNCTION CODE
  // The lanes read the function code one stage after the rest of the entry,
  // so it is written one cycle later to keep every header's view of an
  // entry whole.
  logic        late_enable;
  logic [3:0]  late_entry;
  logic [15:0] late_function_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_enable <= 1'b0;
    end else begin
      late_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      late_entry <= write_entry;
      late_function_code <= write_function_code;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic selected;
    logic late_selected;

    assign selected = write_enable && (write_entry == entry);
    assign late_selected = late_enable && (late_entry == entry);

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
        loc_mask[entry*64 +: 64] <= write_mask;
        loc_function_offset[entry*7 +: 7] <= write_function_offset;
        loc_argument_offset[entry*7 +: 7] <= write_argument_offset;
      end
    end

    always_ff @(posedge clk) begin
      if (late_selected) begin
        loc_function_code[entry*16 +: 16] <= late_function_code;
      end
    end
  end

endmodule
