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
  output logic         second_zero_10
);

  // LIST WRITE HOLD
  // The claimed slot reaches the list memories three cycles after the claim,
  // so the write waits here and a flag travels with the slot.
  logic         hold_clk;
  logic [8:0]   hold_index;
  logic [255:0] hold_data;
  logic         hold_busy;
  logic         apply_6;
  logic         apply_7;
  logic         apply_8;

  emap_clock_gate u_gate_hold (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (write_list),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index <= write_index;
    hold_data <= write_data;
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
    assign memory_data[memory] = clear ? '0 : hold_data[(memory/2)*128 +: 128];
  end

  always_comb begin
    memory_address = list_index_8[7:0];
    if (apply_8)
      memory_address = hold_index[7:0];
    if (clear)
      memory_address = clear_row;
  end

  emap_sram u_list_mem [3:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (memory_data),
    .rd_out  (sid_data)
  );

  // STAGE 9 SIDE REGISTER
  logic hit_9;
  logic upper_9;

  always_ff @(posedge clk) begin
    if (rst)
      hit_9 <= 1'b0;
    else
      hit_9 <= hit_8;
  end

  always_ff @(posedge clk) begin
    upper_9 <= list_index_8[8];
  end

  // STAGE 10 REGISTER
  logic         sid_clk_10;
  logic [127:0] first_sid;
  logic [127:0] second_sid;

  assign first_sid = upper_9 ? sid_data[1] : sid_data[0];
  assign second_sid = upper_9 ? sid_data[3] : sid_data[2];

  emap_clock_gate u_gate_10 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (hit_9),
    .gated_clk (sid_clk_10)
  );

  always_ff @(posedge sid_clk_10) begin
    first_sid_10 <= first_sid;
    second_sid_10 <= second_sid;
    second_zero_10 <= ~|second_sid;
  end

endmodule
