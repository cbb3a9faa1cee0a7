// Hit and miss counters for each locator, summed over the lanes.
module emap_counters #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               clear,           // high from the core reset until the tables are clear

  // EVENTS FROM THE LANES
  input  logic [LANES-1:0]   count_hit,
  input  logic [LANES-1:0]   count_miss,
  input  logic [LANES*4-1:0] count_locator,

  // SNAPSHOT READ
  input  logic [4:0]         read_select,     // {miss, locator}
  output logic [47:0]        read_value,
  output logic               read_exact
);

  localparam int PARTS = 4;
  localparam int PART_WIDTH = 12;

  // EVENTS
  // The lane events are registered as they arrive, because the lanes end
  // their session lookup far from the counters.
  logic [LANES-1:0]   event_hit;
  logic [LANES-1:0]   event_miss;
  logic [LANES*4-1:0] event_locator;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_hit <= '0;
      event_miss <= '0;
    end else begin
      event_hit <= count_hit;
      event_miss <= count_miss;
    end
  end

  always_ff @(posedge clk) begin
    event_locator <= count_locator;
  end

  // CLEAR
  // The counters are cleared while the tables are, which follows every core
  // reset, and not by the reset itself. Each counter has its own copy of the
  // clear, so the reset net does not reach its flops. The copies lag the
  // clear by one cycle, long before any header can count.
  logic [31:0] counter_clear;

  always_ff @(posedge clk) begin
    counter_clear <= {32{clear}};
  end

  // INCREMENTS
  // Counter c counts hits of locator c for c below 16 and misses of locator
  // c - 16 above. The lane events are decoded into one registered increment
  // of 0 to 2 for each counter.
  logic [1:0] increment [32];

  for (genvar counter = 0; counter < 32; counter++) begin : g_increment
    logic [1:0] events;

    always_comb begin
      events = 2'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (event_locator[lane*4 +: 4] == 4'(counter % 16)) begin
          if (counter < 16) begin
            events = events + {1'b0, event_hit[lane]};
          end else begin
            events = events + {1'b0, event_miss[lane]};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (counter_clear[counter]) begin
        increment[counter] <= 2'd0;
      end else begin
        increment[counter] <= events;
      end
    end
  end

  // COUNTERS
  // Each counter is four 12-bit parts. A carry out of a part waits one cycle
  // in a register before it enters the next part, so no carry chain is longer
  // than 12 bits. The parts alone give the count only in a cycle where no
  // carry is waiting. Part 0 cannot overflow in two cycles in a row, so at
  // most three cycles in a row have a carry waiting.
  logic [47:0]        count_value [32];
  logic [PARTS-1:1]   count_carry [32];

  for (genvar counter = 0; counter < 32; counter++) begin : g_counter
    logic [PART_WIDTH:0] low_sum;

    assign low_sum = {1'b0, count_value[counter][PART_WIDTH-1:0]} + {{(PART_WIDTH-1){1'b0}}, increment[counter]};

    always_ff @(posedge clk) begin
      if (counter_clear[counter]) begin
        count_value[counter][PART_WIDTH-1:0] <= '0;
        count_carry[counter][1] <= 1'b0;
      end else begin
        if (increment[counter] != 2'd0) begin
          count_value[counter][PART_WIDTH-1:0] <= low_sum[PART_WIDTH-1:0];
        end
        count_carry[counter][1] <= low_sum[PART_WIDTH];
      end
    end

    for (genvar part = 1; part < PARTS; part++) begin : g_part
      logic [PART_WIDTH-1:0] value;

      assign value = count_value[counter][part*PART_WIDTH +: PART_WIDTH];

      always_ff @(posedge clk) begin
        if (counter_clear[counter]) begin
          count_value[counter][part*PART_WIDTH +: PART_WIDTH] <= '0;
        end else if (count_carry[counter][part]) begin
          count_value[counter][part*PART_WIDTH +: PART_WIDTH] <= value + 1'b1;
        end
      end

      if (part + 1 < PARTS) begin : g_carry
        always_ff @(posedge clk) begin
          if (counter_clear[counter]) begin
            count_carry[counter][part + 1] <= 1'b0;
          end else begin
            count_carry[counter][part + 1] <= count_carry[counter][part] && (&value);
          end
        end
      end
    end
  end

  // SNAPSHOT
  // The select is decoded into a register first, and the 32-way multiplexer
  // is split over two cycles. Each group of eight counters registers its own
  // AND-OR, and the four results are joined after that. Each part and the
  // carry test have their own copy of the decoded select. read_value follows
  // read_select three cycles later, and read_exact says that no carry was
  // waiting in the counts that it holds.
  localparam int GROUPS = 4;

  logic [PARTS:0][31:0]    select_decoded;
  logic [GROUPS-1:0][47:0] group_value;
  logic [GROUPS-1:0]       group_carry;

  always_ff @(posedge clk) begin
    select_decoded <= {(PARTS + 1){32'd1 << read_select}};
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [47:0] value;
    logic        carry;

    always_comb begin
      value = 48'd0;
      carry = 1'b0;
      for (int member = 0; member < 8; member++) begin
        for (int part = 0; part < PARTS; part++) begin
          value[part*PART_WIDTH +: PART_WIDTH] = value[part*PART_WIDTH +: PART_WIDTH]
                                               | ({PART_WIDTH{select_decoded[part][group*8 + member]}} & count_value[group*8 + member][part*PART_WIDTH +: PART_WIDTH]);
        end
        carry = carry | (select_decoded[PARTS][group*8 + member] && (count_carry[group*8 + member] != '0));
      end
    end

    always_ff @(posedge clk) begin
      group_value[group] <= value;
      group_carry[group] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    read_value <= group_value[0] | group_value[1] | group_value[2] | group_value[3];
    read_exact <= ~|group_carry;
  end

endmodule
