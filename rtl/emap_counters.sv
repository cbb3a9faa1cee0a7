// Hit and miss counters for each locator, summed over the lanes.
module emap_counters #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,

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
        if (count_locator[lane*4 +: 4] == 4'(counter % 16)) begin
          if (counter < 16) begin
            events = events + {1'b0, count_hit[lane]};
          end else begin
            events = events + {1'b0, count_miss[lane]};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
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
      if (reset) begin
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
        if (reset) begin
          count_value[counter][part*PART_WIDTH +: PART_WIDTH] <= '0;
        end else if (count_carry[counter][part]) begin
          count_value[counter][part*PART_WIDTH +: PART_WIDTH] <= value + 1'b1;
        end
      end

      if (part + 1 < PARTS) begin : g_carry
        always_ff @(posedge clk) begin
          if (reset) begin
            count_carry[counter][part + 1] <= 1'b0;
          end else begin
            count_carry[counter][part + 1] <= count_carry[counter][part] && (&value);
          end
        end
      end
    end
  end

  // SNAPSHOT
  // The select is decoded into a register first, so the 32-way multiplexer
  // is an AND-OR tree of its own cycle. read_value follows read_select two
  // cycles later, and read_exact says that no carry was waiting in it.
  logic [31:0] select_decoded;
  logic [47:0] selected_value;
  logic        selected_carry;

  always_ff @(posedge clk) begin
    select_decoded <= 32'd1 << read_select;
  end

  always_comb begin
    selected_value = 48'd0;
    selected_carry = 1'b0;
    for (int counter = 0; counter < 32; counter++) begin
      selected_value = selected_value | ({48{select_decoded[counter]}} & count_value[counter]);
      selected_carry = selected_carry | (select_decoded[counter] && (count_carry[counter] != '0));
    end
  end

  always_ff @(posedge clk) begin
    read_value <= selected_value;
    read_exact <= !selected_carry;
  end

endmodule
