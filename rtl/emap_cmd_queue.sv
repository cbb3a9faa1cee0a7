// Command queue of four table writes with a read pointer for each lane.
module emap_cmd_queue #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,

  // ACCEPTED COMMANDS
  input  logic                 push,
  input  logic [1:0]           push_kind,       // 0 session row, 1 SID list, 2 locator entry
  input  logic [10:0]          push_index,
  input  logic [255:0]         push_data,

  // ENTRY AT EACH LANE POINTER
  input  logic [LANES-1:0]     advance,
  output logic [LANES-1:0]     lane_pending,
  output logic [LANES*2-1:0]   lane_kind,
  output logic [LANES*11-1:0]  lane_index,
  output logic [LANES*256-1:0] lane_data,
  output logic                 all_at_head,

  // STATUS
  output logic                 full,
  output logic [2:0]           depth,
  output logic [LANES*3-1:0]   lane_depth
);

  // STORAGE
  logic [1:0]   entry_kind  [4];
  logic [10:0]  entry_index [4];
  logic [255:0] entry_data  [4];

  // POINTERS
  logic [2:0] write_pointer;
  logic [2:0] head_pointer;
  logic [2:0] read_pointer [LANES];
  logic [1:0] data_pointer [LANES];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[write_pointer[1:0]] <= push_kind;
      entry_index[write_pointer[1:0]] <= push_index;
      entry_data[write_pointer[1:0]] <= push_data;
    end
  end

  assign depth = write_pointer - head_pointer;
  assign full = depth[2];

  // RETIRE
  logic head_passed;

  always_comb begin
    head_passed = depth != 3'd0;
    all_at_head = depth != 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_pointer[lane] == head_pointer) begin
        head_passed = 1'b0;
      end else begin
        all_at_head = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      head_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_passed) begin
        head_pointer <= head_pointer + 3'd1;
      end
    end
  end

  // LANE POINTERS
  // A copy of each lane pointer selects the wide entry data, so the claim
  // decision does not wait behind the data multiplexer's select buffers.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[lane] <= 3'd0;
        data_pointer[lane] <= 2'd0;
      end else if (advance[lane]) begin
        read_pointer[lane] <= read_pointer[lane] + 3'd1;
        data_pointer[lane] <= data_pointer[lane] + 2'd1;
      end
    end

    assign lane_depth[lane*3 +: 3] = write_pointer - read_pointer[lane];
    assign lane_pending[lane] = write_pointer != read_pointer[lane];
    assign lane_kind[lane*2 +: 2] = entry_kind[read_pointer[lane][1:0]];
    assign lane_index[lane*11 +: 11] = entry_index[data_pointer[lane]];
    assign lane_data[lane*256 +: 256] = entry_data[data_pointer[lane]];
  end

endmodule
