// Stages 9 and 10: SID-list memories, the held list write and the S1 zero test.
module emap_list_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hit_8,
  input  logic [8:0]   list_index_8,
  input  logic         write_list,
  input  logic [8:0]   write_index,
  input  logic [255:0] write_data,
  input  logic         clear,
  input  logic [7:0]   clear_row,
  output logic         list_hold_free,
  output logic [127:0] first_sid_10,
  output logic [127:0] second_sid_10,
  output logic [3:0]   zero_10,         // halves of the S1 words of memories 3 and 2 are all zeros
  output logic [8:0]   upper_10         // index bit 8, one copy for each select group of the rewrite
);

  // LIST WRITE HOLD
  // The claimed slot reaches the list memories three cycles after the claim,
  // so the write waits here and a flag travels with the slot. The reset
  // zeroes the held data and nothing is claimed until the clear ends, so the
  // clear writes zeros through this register.
  logic         hold_clk;
  logic         hold_enable;
  logic [8:0]   hold_index;
  logic [255:0] hold_data;
  logic         hold_busy;
  logic         apply_6;
  logic         apply_7;
  logic         apply_8;

  assign hold_enable = write_list | rst;

  emap_clock_gate u_gate_hold (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hold_enable),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index <= write_index;
    hold_data <= rst ? '0 : write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_busy <= 1'b0;
      apply_6 <= 1'b0;
      apply_7 <= 1'b0;
      apply_8 <= 1'b0;
    end
    else begin
      hold_busy <= write_list | (hold_busy & ~apply_8);
      apply_6 <= write_list;
      apply_7 <= apply_6;
      apply_8 <= apply_7;
    end
  end

  assign list_hold_free = ~hold_busy;

  // STAGE 9 MEMORIES
  // Memories 0 and 1 hold S0 and memories 2 and 3 hold S1, picked by index bit 8.
  logic [3:0]        memory_enable;
  logic [3:0]        memory_write;
  logic [7:0]        memory_address;
  logic [3:0][127:0] memory_data;
  logic [3:0][127:0] sid_data;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic read;
    logic write;

    assign read = hit_8 & (list_index_8[8] == 1'(memory % 2));
    assign write = apply_8 & (hold_index[8] == 1'(memory % 2));
    assign memory_write[memory] = clear | write;
    assign memory_enable[memory] = read | memory_write[memory];
    assign memory_data[memory] = hold_data[(memory/2)*128 +: 128];
  end

  // The select comes from registers, and the late list index from the
  // session lookup only passes the data input.
  logic [7:0] write_row;

  assign write_row = clear ? clear_row : hold_index[7:0];
  assign memory_address = (apply_8 | clear) ? write_row : list_index_8[7:0];

  emap_sram u_list_mem [3:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (memory_data),
    .rd_out  (sid_data)
  );

  // STAGE 9 SIDE REGISTERS
  // The SID select has a copy of the upper index bit for each 64 bits, and
  // one more that goes on to the rewrite.
  logic       hit_9;
  logic [4:0] upper_9;

  always_ff @(posedge clk) begin
    if (rst)
      hit_9 <= 1'b0;
    else
      hit_9 <= hit_8;
  end

  always_ff @(posedge clk) begin
    upper_9 <= {5{list_index_8[8]}};
  end

  // STAGE 10 REGISTER
  // Each S1 memory tests the halves of its own word for zero into registers
  // of its own, and the rewrite joins and picks the results. The read data
  // arrive late and far from the rewrite, so only a short test is left in
  // their cycle.
  logic         sid_clk_10;
  logic [127:0] first_sid;
  logic [127:0] second_sid;

  for (genvar slice = 0; slice < 2; slice++) begin : g_select
    assign first_sid[slice*64 +: 64] = upper_9[slice] ? sid_data[1][slice*64 +: 64] : sid_data[0][slice*64 +: 64];
    assign second_sid[slice*64 +: 64] = upper_9[2+slice] ? sid_data[3][slice*64 +: 64] : sid_data[2][slice*64 +: 64];
  end

  emap_clock_gate u_gate_10 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hit_9),
    .gated_clk (sid_clk_10)
  );

  always_ff @(posedge sid_clk_10) begin
    first_sid_10 <= first_sid;
    second_sid_10 <= second_sid;
    zero_10[0] <= ~|sid_data[2][63:0];
    zero_10[1] <= ~|sid_data[2][127:64];
    zero_10[2] <= ~|sid_data[3][63:0];
    zero_10[3] <= ~|sid_data[3][127:64];
    upper_10 <= {9{upper_9[4]}};
  end

endmodule
