// Slot claiming for table writes in each lane and locator write application.
module emap_table_writer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,

  // QUEUE ENTRY AT EACH LANE POINTER
  input  logic [LANES-1:0]     lane_session,
  input  logic [LANES-1:0]     lane_list,
  input  logic [LANES*2-1:0]   lane_kind,
  input  logic [LANES*11-1:0]  lane_index,
  input  logic [LANES*256-1:0] lane_data,
  input  logic [LANES*128-1:0] lane_session_data,
  input  logic                 all_at_head,
  output logic [LANES-1:0]     advance,

  // LANE WRITE PORTS
  input  logic [LANES-1:0]     slot_free,
  input  logic [LANES-1:0]     list_hold_free,
  output logic [LANES-1:0]     write_session,
  output logic [LANES-1:0]     write_list,
  output logic [LANES*11-1:0]  write_index,
  output logic [LANES*256-1:0] write_data,
  output logic [LANES*128-1:0] write_session_data,

  // LOCATOR TABLE WRITE
  output logic                 locator_write,
  output logic [3:0]           locator_entry,
  output logic                 locator_valid,
  output logic [63:0]          locator_prefix,
  output logic [63:0]          locator_mask,
  output logic [6:0]           locator_function_offset,
  output logic [15:0]          locator_function_code,
  output logic [6:0]           locator_argument_offset
);

  localparam logic [1:0] KIND_LOCATOR = 2'd2;

  // LOCATOR WRITE
  // A locator command waits until every lane points at it at the head, which
  // means that both lanes have applied every earlier command. The write is
  // registered once on its way to the table, and the prefix mask is decoded
  // from the length into that register. Prefix bit b is SID position 63 - b
  // and is compared while the length covers it.
  logic        locator_apply;
  logic [63:0] mask;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_mask
    assign mask[bit_index] = lane_data[70:64] > 7'(63 - bit_index);
  end

  assign locator_apply = all_at_head && (lane_kind[1:0] == KIND_LOCATOR);

  always_ff @(posedge clk) begin
    if (reset) begin
      locator_write <= 1'b0;
    end else begin
      locator_write <= locator_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (locator_apply) begin
      locator_entry <= lane_index[3:0];
      locator_prefix <= lane_data[63:0];
      locator_mask <= mask;
      locator_function_offset <= lane_data[78:72];
      locator_argument_offset <= lane_data[86:80];
      locator_valid <= lane_data[95];
      locator_function_code <= lane_data[111:96];
    end
  end

  // CLAIM BLOCK
  // Headers that matched the old locator entry reach the session memories up
  // to three cycles after the table write. The block covers those three
  // cycles and the cycle of the registered write itself. The flag is
  // registered beside the count, so that a claim is one gate from registers.
  logic [2:0] block_count;
  logic       claim_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= 3'd0;
      claim_blocked <= 1'b0;
    end else begin
      claim_blocked <= locator_apply || (block_count > 3'd1);
      if (locator_apply) begin
        block_count <= 3'd4;
      end else if (block_count != 3'd0) begin
        block_count <= block_count - 3'd1;
      end
    end
  end

  // SLOT CLAIMS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign write_session[lane] = lane_session[lane] && slot_free[lane] && !claim_blocked;
    assign write_list[lane] = lane_list[lane] && slot_free[lane] && list_hold_free[lane] && !claim_blocked;

    assign advance[lane] = write_session[lane] || write_list[lane] || locator_apply;
    assign write_index[lane*11 +: 11] = lane_index[lane*11 +: 11];
    assign write_data[lane*256 +: 256] = lane_data[lane*256 +: 256];
    assign write_session_data[lane*128 +: 128] = lane_session_data[lane*128 +: 128];
  end

endmodule
