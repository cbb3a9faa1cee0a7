// Stages 6 to 8: eight session memories, candidate select and key compare.
module emap_session_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   read_5,
  input  logic         side_read_5,
  input  logic [43:0]  key_5,
  input  logic [8:0]   hash_0_5,
  input  logic [8:0]   hash_1_5,
  input  logic         write_session,
  input  logic [10:0]  write_index,
  input  logic [127:0] write_data,      // zero while clear is high
  input  logic         clear,
  input  logic [7:0]   clear_row,
  output logic         hit_8,
  output logic         miss_8,
  output logic [8:0]   list_index_8,
  output logic         terminate_8
);

  // Memories 0 to 3 take h0 and memories 4 to 7 take h1.
  logic [1:0][8:0] hash_5;

  assign hash_5 = {hash_1_5, hash_0_5};

  // STAGE 6 MEMORIES
  // Each memory's address select is its own write enable, so the claim is a
  // few gates from the select. A slot with neither a lookup nor a write
  // presents the hash, which the disabled memory ignores.
  logic [7:0]        memory_enable;
  logic [7:0]        memory_write;
  logic [7:0]        write_row;
  logic [7:0][7:0]   memory_address;
  logic [7:0][127:0] row_data;

  assign write_row = clear ? clear_row : write_index[7:0];

  for (genvar memory = 0; memory < 8; memory++) begin : g_memory
    assign memory_write[memory] = clear | (write_session & (write_index[10:8] == 3'(memory)));
    assign memory_enable[memory] = read_5[memory] | memory_write[memory];
    assign memory_address[memory] = memory_write[memory] ? write_row : hash_5[memory/4][7:0];
  end

  emap_sram u_session_mem [7:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (write_data),
    .rd_out  (row_data)
  );

  // STAGE 6 SIDE REGISTERS
  logic             side_clk_6;
  logic             lookup_6;
  logic [7:0]       read_6;
  logic [1:0][43:0] key_6;

  emap_clock_gate u_gate_6 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (side_read_5),
    .gated_clk (side_clk_6)
  );

  // The key is kept for each half of the row, so that the long trip from
  // stage 5 ends in a register near its loads.
  always_ff @(posedge side_clk_6) begin
    key_6 <= {2{key_5}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_6 <= 1'b0;
      read_6 <= '0;
    end
    else begin
      lookup_6 <= side_read_5;
      read_6 <= read_5;
    end
  end

  // STAGES 7 AND 8 AT EACH MEMORY
  // Every memory has its own row register, half select and clock gate, and
  // the two memories of a pair, which share a pin channel, share a key copy.
  // The compare thus sits at the channel, and only its result leaves it. The
  // read data pins run the length of the channel, so the row is registered
  // whole, straight from the pins, and the half is selected after the
  // register. The reserved bits 8:0 of each half are not kept.
  logic [7:0]      candidate_hit;
  logic [7:0][8:0] candidate_list;
  logic [7:0]      candidate_terminate;

  for (genvar pair = 0; pair < 4; pair++) begin : g_key
    logic        key_clk_7;
    logic [43:0] key_7;

    emap_clock_gate u_gate_7 (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (read_6[2*pair]),
      .gated_clk (key_clk_7)
    );

    always_ff @(posedge key_clk_7) begin
      key_7 <= key_6[pair/2];
    end
  end

  for (genvar memory = 0; memory < 8; memory++) begin : g_candidate
    logic        half_6;
    logic [1:0]  half_7;          // one copy for each half of the candidate
    logic        read_clk_7;
    logic [54:0] low_7;           // bits 63:9 of the row
    logic [54:0] high_7;          // bits 127:73 of the row
    logic [54:0] candidate;

    always_ff @(posedge side_clk_6) begin
      half_6 <= hash_5[memory/4][8];
    end

    emap_clock_gate u_gate_7 (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (read_6[memory]),
      .gated_clk (read_clk_7)
    );

    always_ff @(posedge read_clk_7) begin
      half_7 <= {2{half_6}};
      low_7 <= row_data[memory][63:9];
      high_7 <= row_data[memory][127:73];
    end

    assign candidate[54:27] = half_7[1] ? high_7[54:27] : low_7[54:27];
    assign candidate[26:0] = half_7[0] ? high_7[26:0] : low_7[26:0];

    // The candidate holds entry bits 63:9, so the key is at 54:11.
    assign candidate_hit[memory] = candidate[10] & (candidate[54:11] == g_key[memory/2].key_7);
    assign candidate_list[memory] = candidate[9:1];
    assign candidate_terminate[memory] = candidate[0];
  end

  // STAGE 8 PAIR RESULTS
  // Software keeps equal entries in two candidates while it relocates one,
  // so the lowest hit is taken and duplicates give the same result. The two
  // memories of a pair share a pin channel, so each pair registers its own
  // lower hit at the channel, and the pairs are ranked after the register.
  // No compare result crosses the row in the compare cycle.
  logic            lookup_7;
  logic            result_clk_8;
  logic            lookup_8;
  logic [3:0]      pair_hit_8;
  logic [3:0][8:0] pair_list_8;
  logic [3:0]      pair_terminate_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_7 <= 1'b0;
      lookup_8 <= 1'b0;
    end
    else begin
      lookup_7 <= lookup_6;
      lookup_8 <= lookup_7;
    end
  end

  emap_clock_gate u_gate_8 (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (lookup_7),
    .gated_clk (result_clk_8)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic low;

    assign low = candidate_hit[2*pair];

    always_ff @(posedge result_clk_8) begin
      pair_list_8[pair] <= low ? candidate_list[2*pair] : candidate_list[2*pair+1];
      pair_terminate_8[pair] <= low ? candidate_terminate[2*pair] : candidate_terminate[2*pair+1];
    end

    always_ff @(posedge clk) begin
      if (rst)
        pair_hit_8[pair] <= 1'b0;
      else
        pair_hit_8[pair] <= lookup_7 & (candidate_hit[2*pair] | candidate_hit[2*pair+1]);
    end
  end

  // HIT SELECT
  logic [3:0] pair_winner;

  assign pair_winner[0] = pair_hit_8[0];
  assign pair_winner[1] = pair_hit_8[1] & ~pair_hit_8[0];
  assign pair_winner[2] = pair_hit_8[2] & ~|pair_hit_8[1:0];
  assign pair_winner[3] = pair_hit_8[3] & ~|pair_hit_8[2:0];

  always_comb begin
    list_index_8 = '0;
    terminate_8 = 1'b0;
    for (int pair = 0; pair < 4; pair++) begin
      list_index_8 = list_index_8 | (pair_list_8[pair] & {9{pair_winner[pair]}});
      terminate_8 = terminate_8 | (pair_terminate_8[pair] & pair_winner[pair]);
    end
  end

  assign hit_8 = |pair_hit_8;
  assign miss_8 = lookup_8 & ~|pair_hit_8;

endmodule
