// Stages 6 to 8: eight session memories, candidate select and key compare.
module emap_session_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         valid_5,
  input  logic         lookup_5,
  input  logic [43:0]  key_5,
  input  logic [8:0]   hash_0_5,
  input  logic [8:0]   hash_1_5,
  input  logic         write_session,
  input  logic [10:0]  write_index,
  input  logic [127:0] write_data,
  input  logic         clear,
  input  logic [7:0]   clear_row,
  output logic         hit_8,
  output logic         miss_8,
  output logic [8:0]   list_index_8,
  output logic         terminate_8
);

  // STAGE 6 MEMORIES
  logic              read_6;
  logic [1:0][8:0]   hash_5;
  logic [127:0]      memory_data;
  logic [7:0]        memory_enable;
  logic [7:0]        memory_write;
  logic [7:0][7:0]   memory_address;
  logic [7:0][127:0] row_data;

  assign read_6 = valid_5 & lookup_5;
  assign memory_data = clear ? '0 : write_data;

  // Memories 0 to 3 take h0 and memories 4 to 7 take h1.
  assign hash_5 = {hash_1_5, hash_0_5};

  for (genvar memory = 0; memory < 8; memory++) begin : g_memory
    assign memory_write[memory] = clear | (write_session & (write_index[10:8] == 3'(memory)));
    assign memory_enable[memory] = read_6 | memory_write[memory];

    always_comb begin
      memory_address[memory] = hash_5[memory/4][7:0];
      if (write_session)
        memory_address[memory] = write_index[7:0];
      if (clear)
        memory_address[memory] = clear_row;
    end
  end

  emap_sram u_session_mem [7:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (memory_data),
    .rd_out  (row_data)
  );

  // STAGE 6 SIDE REGISTER
  logic        read_clk_6;
  logic        lookup_6;
  logic [43:0] key_6;
  logic [1:0]  half_6;

  emap_clock_gate u_gate_6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (read_6),
    .gated_clk (read_clk_6)
  );

  always_ff @(posedge read_clk_6) begin
    key_6 <= key_5;
    half_6 <= {hash_1_5[8], hash_0_5[8]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      lookup_6 <= 1'b0;
    else
      lookup_6 <= read_6;
  end

  // STAGE 7 HALF SELECT
  logic        read_clk_7;
  logic        lookup_7;
  logic [43:0] key_7;
  logic [63:0] candidate_7 [0:7];

  emap_clock_gate u_gate_7 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (lookup_6),
    .gated_clk (read_clk_7)
  );

  for (genvar memory = 0; memory < 8; memory++) begin : g_candidate
    always_ff @(posedge read_clk_7) begin
      candidate_7[memory] <= half_6[memory/4] ? row_data[memory][127:64] : row_data[memory][63:0];
    end
  end

  always_ff @(posedge read_clk_7) begin
    key_7 <= key_6;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lookup_7 <= 1'b0;
    else
      lookup_7 <= lookup_6;
  end

  // STAGE 8 KEY COMPARE
  logic [7:0] candidate_hit;
  logic [7:0] earlier;
  logic [7:0] winner;
  logic [8:0] list_index;
  logic       terminate;

  for (genvar candidate = 0; candidate < 8; candidate++) begin : g_compare
    assign candidate_hit[candidate] = candidate_7[candidate][19] & (candidate_7[candidate][63:20] == key_7);
  end

  // Software keeps equal entries in two candidates while it relocates one,
  // so the lowest hit is taken and duplicates give the same result.
  assign earlier[0] = 1'b0;
  for (genvar candidate = 1; candidate < 8; candidate++) begin : g_earlier
    assign earlier[candidate] = |candidate_hit[candidate-1:0];
  end

  assign winner = candidate_hit & ~earlier;

  always_comb begin
    list_index = '0;
    terminate = 1'b0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      list_index = list_index | (candidate_7[candidate][18:10] & {9{winner[candidate]}});
      terminate = terminate | (candidate_7[candidate][9] & winner[candidate]);
    end
  end

  logic result_clk_8;

  emap_clock_gate u_gate_8 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (lookup_7),
    .gated_clk (result_clk_8)
  );

  always_ff @(posedge result_clk_8) begin
    list_index_8 <= list_index;
    terminate_8 <= terminate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_8 <= 1'b0;
      miss_8 <= 1'b0;
    end
    else begin
      hit_8 <= lookup_7 & (|candidate_hit);
      miss_8 <= lookup_7 & ~|candidate_hit;
    end
  end

endmodule
