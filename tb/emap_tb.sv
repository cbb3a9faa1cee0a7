`timescale 1ns/1ps

module emap_tb;
  import emap_ref_pkg::*;

  localparam int LANES = 2;
  localparam int LATENCY = 12;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLAIM_REACH = 10;          // last input edge offset at which a header can read the sessions
  localparam int PAIR_LEAD = 8;             // clk_ahb cycles of hit pairs ahead of a counter read

  // AHB MAP
  localparam logic [15:0] ADDR_DATA       = 16'h0000;
  localparam logic [15:0] ADDR_COMMIT     = 16'h0020;
  localparam logic [15:0] ADDR_STATUS     = 16'h0024;
  localparam logic [15:0] ADDR_QUEUE      = 16'h0028;
  localparam logic [15:0] ADDR_COUNT_HI   = 16'h002c;
  localparam logic [15:0] ADDR_HIT_COUNT  = 16'h0100;
  localparam logic [15:0] ADDR_MISS_COUNT = 16'h0140;

  localparam int STATUS_READY          = 0;
  localparam int STATUS_RELOAD         = 1;
  localparam int STATUS_BUSY           = 2;
  localparam int STICKY_NOT_READY      = 8;
  localparam int STICKY_QUEUE_FULL     = 9;
  localparam int STICKY_RELOAD         = 10;
  localparam int STICKY_ACCESS         = 11;

  localparam int RESPONSE_OKAY  = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY   = 2;

  // TRAFFIC MIXES
  localparam int MIX_WORKLOAD = 0;
  localparam int MIX_RANDOM   = 1;
  localparam int MIX_LOOKUP   = 2;
  localparam int MIX_FOCUS    = 3;          // hits on the sessions of focus_locator only

  // HEADER SHAPES
  localparam int SHAPE_NONE     = 0;
  localparam int SHAPE_FULL     = 1;
  localparam int SHAPE_REDUCED  = 2;
  localparam int SHAPE_LONG     = 3;
  localparam int SHAPE_TLV      = 4;
  localparam int SHAPE_SHORT    = 5;
  localparam int SHAPE_BAD_TYPE = 6;
  localparam int SHAPE_BAD_SL   = 7;

  // PORTS
  logic                    clk_core = 1'b0;
  logic                    rst_core_n = 1'b0;
  logic [LANES-1:0]        hin_valid = '0;
  logic [LANES*640-1:0]    hin_data = '0;
  wire                     core_ready;
  wire  [LANES-1:0]        hout_valid;
  wire  [LANES*640-1:0]    hout_data;
  wire  [LANES*32-1:0]     hout_cmd;
  logic                    clk_ahb = 1'b0;
  logic                    ahb_hresetn = 1'b0;
  logic                    ahb_hsel = 1'b0;
  logic [15:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = '0;
  logic                    ahb_hwrite = 1'b0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  wire                     ahb_hready;
  wire                     ahb_hreadyout;
  wire                     ahb_hresp;
  wire  [31:0]             ahb_hrdata;
  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  wire  [15:0]             scan_out;

  assign ahb_hready = ahb_hreadyout;

  emap dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hin_valid     (hin_valid),
    .hin_data      (hin_data),
    .core_ready    (core_ready),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data),
    .hout_cmd      (hout_cmd),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real         period_ns = 0.714;
  string       test_name = "random";
  int          seed = 1;
  int          error_limit = 1;
  int          errors = 0;
  longint      edge_count = 0;
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.291;
    forever #1.0 clk_ahb = ~clk_ahb;
  end

  always @(posedge clk_core) edge_count = edge_count + 1;

  // MODEL STATE
  typedef struct {
    table_command_t command;
    longint         earliest;               // first input edge whose slot may carry it
    bit             maybe;                  // answer lost to a fabric reset
  } logged_command_t;

  typedef struct {
    longint       in_edge;
    logic [639:0] header;
    int           min_point;
  } flight_t;

  typedef struct {
    longint in_edge;
    byte    state;                          // 0 in flight, 1 free, 2 lookup
  } slot_t;

  typedef struct {
    bit           valid;
    logic [639:0] data;
  } feed_t;

  typedef struct {
    logic [43:0] key;
    int          locator;
    logic [39:0] argument;
    int          list;
    bit          terminate;
    int          candidate;
  } session_t;

  emap_tables      lane_tables [LANES];
  emap_tables      software;
  logged_command_t commands [$];
  int              applied [LANES];
  int              floor_point [LANES];
  int              ceiling_next [LANES];
  flight_t         flight [LANES][$];
  slot_t           slots [LANES][$];
  feed_t           feed [LANES][$];
  session_t        sessions [$];
  logic [63:0]     hit_count [16];
  logic [63:0]     miss_count [16];
  int              class_count [8];

  // SCOREBOARD STATE
  bit           checking = 0;
  bit           lossy = 0;
  bit           have_last [LANES];
  logic [639:0] last_data [LANES];
  logic [31:0]  last_cmd [LANES];
  int           max_latency = 0;
  longint       headers_out = 0;
  bit           measuring = 0;
  longint       window_cycles = 0;
  longint       window_outputs = 0;

  // CORE STATE SEEN BY THE BENCH
  bit     core_ready_seen = 0;
  longint core_ready_changed = 0;
  longint core_release_edge = 0;
  longint core_assert_edge = 0;
  bit     core_in_reset = 1;
  bit     reload_expected = 1;
  real    reload_changed_ns = 0.0;

  // INPUTS AS THE BENCH PROCEDURES SET THEM
  logic [LANES-1:0]     drive_valid = '0;
  logic [LANES*640-1:0] drive_data = '0;
  logic                 reset_request_n = 1'b0;
  logic                 bus_hresetn = 1'b0;
  logic                 bus_hsel = 1'b0;
  logic [15:0]          bus_haddr = '0;
  logic [1:0]           bus_htrans = '0;
  logic                 bus_hwrite = 1'b0;
  logic [2:0]           bus_hsize = 3'd2;
  logic [31:0]          bus_hwdata = '0;

  // AHB STATE SEEN BY THE BENCH
  logic [31:0] staged [8];
  bit          staged_known [8];
  bit          ahb_active = 0;
  real         ahb_ended_ns = 0.0;
  real         mailbox_idle_ns = 0.0;
  logic [31:0] sticky_must = '0;
  logic [31:0] sticky_may = '0;

  // TEST STATE
  int list_count = 0;
  bit release_gaps = 0;
  int focus_locator = 0;
  bit focus_done = 0;
  bit commit_accepted = 0;
  int refused_commits = 0;

  // BENCH PROCEDURES
  class emap_bench;

    // RANDOM NUMBERS
    // The bench keeps its own generator so that a run repeats whatever seeds the simulator.
    function logic [63:0] random64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [127:0] random128();
      logic [63:0] high = random64();
      return {high, random64()};
    endfunction

    function logic [639:0] random640();
      logic [639:0] value;
      for (int i = 0; i < 10; i++) value[64 * i +: 64] = random64();
      return value;
    endfunction

    // FAILURES
    function void fail(string message);
      errors++;
      $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, edge_count, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    // COMMAND LOG
    function void apply_next(int lane);
      lane_tables[lane].apply(commands[applied[lane]].command);
      applied[lane]++;
    endfunction

    function void reset_model();
      commands.delete();
      sessions.delete();
      software.clear();
      for (int l = 0; l < LANES; l++) begin
        lane_tables[l].clear();
        applied[l] = 0;
        floor_point[l] = 0;
        ceiling_next[l] = 0;
        flight[l].delete();
        slots[l].delete();
      end
      for (int e = 0; e < 16; e++) begin
        hit_count[e] = 0;
        miss_count[e] = 0;
      end
    endfunction

    function bit unclaimed(int index);
      return commands[index].maybe || commands[index].command.commit[1:0] == TARGET_LOCATOR;
    endfunction

    // Largest command count that free slots before this input edge could have carried.
    function void ceiling_step(int lane, longint in_edge, bit free);
      while (ceiling_next[lane] < commands.size() && unclaimed(ceiling_next[lane]) &&
             commands[ceiling_next[lane]].earliest <= in_edge)
        ceiling_next[lane]++;
      if (free && ceiling_next[lane] < commands.size() && commands[ceiling_next[lane]].earliest <= in_edge)
        ceiling_next[lane]++;
    endfunction

    function int ceiling_at(int lane, longint in_edge);
      int point = ceiling_next[lane];
      while (point < commands.size() && unclaimed(point) && commands[point].earliest <= in_edge) point++;
      return point;
    endfunction

    function void advance_slots(int lane);
      while (slots[lane].size() > 0 && slots[lane][0].state != 0 &&
             slots[lane][0].in_edge < edge_count - CLAIM_REACH) begin
        ceiling_step(lane, slots[lane][0].in_edge, slots[lane][0].state == 1);
        void'(slots[lane].pop_front());
      end
    endfunction

    function void mark_slot(int lane, longint in_edge, bit lookup);
      for (int i = 0; i < slots[lane].size(); i++) begin
        if (slots[lane][i].in_edge == in_edge) begin
          slots[lane][i].state = lookup ? 2 : 1;
          return;
        end
      end
    endfunction

    // HEADER CHECK
    function string describe(logic [639:0] header, logic [31:0] command);
      return $sformatf("cmd %h (class %0d loc %0d list %0d len %0d qfi %0d r %0d)\n      DA %h SRH %h\n      SID0 %h SID1 %h SID2 %h META %h",
                       command, command[31:29], command[28:25], command[24:16], command[15:7],
                       command[6:1], command[0], header[639:512], header[511:448], header[447:320],
                       header[319:192], header[191:64], header[63:0]);
    endfunction

    function void check_header(int lane, flight_t item, logic [639:0] seen_data, logic [31:0] seen_cmd);
      lookup_result_t first;
      lookup_result_t result;
      int             start;
      int             ceiling;

      while (applied[lane] < item.min_point && applied[lane] < commands.size()) apply_next(lane);
      start = applied[lane];
      first = lane_tables[lane].lookup(item.header);
      result = first;
      while (result.header !== seen_data || result.command !== seen_cmd) begin
        if (applied[lane] >= commands.size()) begin
          fail($sformatf("lane %0d header taken at edge %0d, table point %0d of %0d\n    in       %s\n    expected %s\n    seen     %s",
                         lane, item.in_edge, start, commands.size(), describe(item.header, 32'h0),
                         describe(first.header, first.command), describe(seen_data, seen_cmd)));
          return;
        end
        apply_next(lane);
        result = lane_tables[lane].lookup(item.header);
      end

      ceiling = ceiling_at(lane, item.in_edge);
      if (applied[lane] > ceiling)
        fail($sformatf("lane %0d header taken at edge %0d saw %0d table commands, but free slots could carry only %0d",
                       lane, item.in_edge, applied[lane], ceiling));
      mark_slot(lane, item.in_edge, result.lookup);

      if (result.hit) hit_count[result.locator]++;
      if (result.miss) miss_count[result.locator]++;
      class_count[seen_cmd[31:29]]++;
    endfunction

    // OUTPUT CHECK, EVERY CYCLE
    task check_outputs();
      for (int l = 0; l < LANES; l++) begin
        logic         valid = hout_valid[l];
        logic [639:0] data = hout_data[l*640 +: 640];
        logic [31:0]  cmd = hout_cmd[l*32 +: 32];
        bit           due = flight[l].size() > 0 && flight[l][0].in_edge + LATENCY - 1 == edge_count;

        if (flight[l].size() > 0 && flight[l][0].in_edge + LATENCY - 1 < edge_count) begin
          fail($sformatf("lane %0d header taken at edge %0d never left", l, flight[l][0].in_edge));
          void'(flight[l].pop_front());
        end

        if (valid !== 1'b0 && valid !== 1'b1) fail($sformatf("lane %0d hout_valid is unknown", l));
        else if (due && valid) begin
          flight_t item = flight[l].pop_front();
          check_header(l, item, data, cmd);
          if (int'(edge_count - item.in_edge + 1) > max_latency) max_latency = int'(edge_count - item.in_edge + 1);
          headers_out++;
        end
        else if (due && lossy) begin
          flight[l].delete();
          slots[l].delete();
        end
        else if (due) begin
          fail($sformatf("lane %0d header taken at edge %0d missing at edge %0d", l, flight[l][0].in_edge, edge_count + 1));
          void'(flight[l].pop_front());
        end
        else if (valid) fail($sformatf("lane %0d hout_valid high with no header due", l));

        if (!valid && have_last[l] && (data !== last_data[l] || cmd !== last_cmd[l]))
          fail($sformatf("lane %0d outputs changed while hout_valid was low\n    held %s\n    seen %s",
                         l, describe(last_data[l], last_cmd[l]), describe(data, cmd)));
        if (valid) begin
          have_last[l] = 1;
          last_data[l] = data;
          last_cmd[l] = cmd;
        end
        if (measuring && valid) window_outputs++;
      end
      if (measuring) window_cycles++;
    endtask

    // CORE READY MONITOR
    task check_ready();
      logic ready = core_ready;
      if (ready !== 1'b0 && ready !== 1'b1) begin
        fail("core_ready is unknown after reset");
        return;
      end
      if (ready != core_ready_seen) begin
        if (ready) begin
          int wait_edges = int'(edge_count - core_release_edge);
          if (core_in_reset || wait_edges < CLEAR_CYCLES || wait_edges > CLEAR_CYCLES + 16)
            fail($sformatf("core_ready rose %0d edges after the core reset ended", wait_edges));
          else $display("core_ready rose %0d edges after the core reset ended", wait_edges);
        end
        else begin
          if (!core_in_reset && edge_count > core_release_edge + 4) fail("core_ready fell without a core reset");
          else if (edge_count - core_assert_edge > 5)
            fail($sformatf("core_ready fell %0d edges after rst_core_n", edge_count - core_assert_edge));
          lossy = 0;
          reset_model();
        end
        core_ready_seen = ready;
        core_ready_changed = edge_count;
      end
      else if (core_in_reset && ready && edge_count - core_assert_edge > 5)
        fail("core_ready still high 5 edges into a core reset");
    endtask

    // AHB MASTER
    // The bus changes just after the falling edge of clk_ahb and the slave's outputs are
    // sampled 50 ps after that edge, which is what the slave holds at the next rising edge.
    task ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                      input logic [2:0] size, output logic [31:0] rdata, output bit error,
                      input bit release_reset = 0, input logic [1:0] trans = 2'b10,
                      input bit selected = 1);
      int  waits = 0;
      bit  error_first = 0;
      bit  taken;
      @(negedge clk_ahb);
      ahb_active = 1;
      if (release_reset) bus_hresetn = 1'b1;
      taken = trans[1] && selected && bus_hresetn;
      bus_hsel = selected;
      bus_htrans = trans;
      bus_haddr = address;
      bus_hwrite = write;
      bus_hsize = size;
      #0.05;
      if (ahb_hreadyout !== 1'b1) fail($sformatf("address phase to %h driven while HREADYOUT is low", address));
      @(negedge clk_ahb);
      bus_hsel = 1'b0;
      bus_htrans = 2'b00;
      bus_haddr = 16'(random64());
      bus_hwrite = random64() & 1;
      bus_hwdata = write ? wdata : 32'(random64());
      #0.05;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hreadyout !== 1'b0) fail("HREADYOUT is unknown");
        if (ahb_hresp === 1'b1) error_first = 1;
        else if (ahb_hresp !== 1'b0) fail("HRESP is unknown during wait states");
        else if (error_first) fail("ERROR response interrupted by an OKAY cycle");
        if (!bus_hresetn) begin
          error = 1;
          rdata = '0;
          @(posedge clk_ahb);
          #0.05;
          ahb_active = 0;
          ahb_ended_ns = $realtime;
          return;
        end
        waits++;
        if (waits > 2000) begin
          fail($sformatf("AHB transfer to %h never completed", address));
          break;
        end
        @(negedge clk_ahb);
        #0.05;
      end
      error = ahb_hresp;
      rdata = ahb_hrdata;
      if (error && !error_first) fail($sformatf("one-cycle ERROR response to %h", address));
      if (error_first && !error) fail($sformatf("ERROR response to %h ended with OKAY", address));
      if (!write && !error && ^rdata === 1'bx) fail($sformatf("read of %h returned unknown bits", address));
      ahb_active = 0;
      ahb_ended_ns = $realtime;
      if (!taken) begin
        if (error) fail($sformatf("ERROR response to a transfer at %h that is not taken", address));
      end
      else if (bad_access(write, address, size)) begin
        if (!error) fail($sformatf("%s of %h with size %0d got OKAY, expected ERROR", write ? "write" : "read",
                                   address, size));
        sticky_must[STICKY_ACCESS] = 1;
      end
      else if (address == ADDR_COMMIT || address == ADDR_QUEUE || address >= ADDR_HIT_COUNT)
        mailbox_idle_ns = $realtime + 40.0;
    endtask

    function string response_name(int response);
      return response == RESPONSE_OKAY ? "OKAY" : (response == RESPONSE_ERROR ? "ERROR" : "either");
    endfunction

    task expect_response(string what, logic [15:0] address, bit error, int expected);
      if (expected == RESPONSE_ANY) return;
      if (error != (expected == RESPONSE_ERROR))
        fail($sformatf("%s at %h got %s, expected %s", what, address, error ? "ERROR" : "OKAY",
                       response_name(expected)));
    endtask

    function bit bad_access(bit write, logic [15:0] address, logic [2:0] size);
      bit mapped = address <= ADDR_COUNT_HI || (address >= ADDR_HIT_COUNT && address < 16'h0180);
      bit read_only = address >= ADDR_QUEUE;
      return size != 3'd2 || address[1:0] != 2'b00 || !mapped || (write && read_only);
    endfunction

    task ahb_write(logic [15:0] address, logic [31:0] data, int expected = RESPONSE_OKAY,
                   logic [2:0] size = 3'd2);
      logic [31:0] rdata;
      bit          error;
      ahb_transfer(1, address, data, size, rdata, error);
      expect_response("write", address, error, expected);
    endtask

    task ahb_read(logic [15:0] address, output logic [31:0] data, input int expected = RESPONSE_OKAY,
                  input logic [2:0] size = 3'd2);
      bit error;
      ahb_transfer(0, address, 32'h0, size, data, error);
      expect_response("read", address, error, expected);
    endtask

    // STATUS
    task check_status(string where);
      logic [31:0] status;
      logic [31:0] sticky;
      ahb_read(ADDR_STATUS, status);
      sticky = status & 32'h0f00;
      if ((status & ~32'h0f07) != 0) fail($sformatf("%s: STATUS %h has reserved bits set", where, status));
      if ((sticky & sticky_must) != sticky_must || (sticky & ~(sticky_must | sticky_may)) != 0)
        fail($sformatf("%s: STATUS sticky bits %h, expected %h (or also %h)", where, sticky, sticky_must, sticky_may));
      if (edge_count - core_ready_changed > 40 && status[STATUS_READY] != core_ready_seen)
        fail($sformatf("%s: STATUS ready %0d, core_ready %0d", where, status[STATUS_READY], core_ready_seen));
      if ($realtime - reload_changed_ns > 40.0 && status[STATUS_RELOAD] != reload_expected)
        fail($sformatf("%s: STATUS %h, reload expected %0d", where, status, reload_expected));
      if ($realtime > mailbox_idle_ns && status[STATUS_BUSY] != 0)
        fail($sformatf("%s: STATUS shows the mailbox busy with nothing in progress", where));
    endtask

    task clear_sticky();
      ahb_write(ADDR_STATUS, 32'h0f00 | 32'(random64() & 64'hffff_f0ff));
      sticky_must = '0;
      sticky_may = '0;
    endtask

    // QUEUE
    task read_queue(output logic [31:0] value, input int expected = RESPONSE_OKAY);
      int committed = commands.size();
      ahb_read(ADDR_QUEUE, value, expected);
      if (expected == RESPONSE_ERROR) begin
        sticky_must[STICKY_NOT_READY] = 1;
        return;
      end
      if ((value & ~32'h0777) != 0 || value[2:0] > 4 || value[6:4] > value[2:0] || value[10:8] > value[2:0])
        fail($sformatf("QUEUE %h is not a consistent count", value));
      if (value[6:4] == 0) floor_point[0] = committed;
      if (value[10:8] == 0) floor_point[1] = committed;
    endtask

    task wait_queue_empty(int limit = 200);
      logic [31:0] value;
      for (int i = 0; i < limit; i++) begin
        read_queue(value);
        if (value[10:0] == 0) return;
      end
      fail($sformatf("QUEUE still %h after %0d reads", value, limit));
    endtask

    // COUNTERS
    task read_counter(int locator, bit miss, output logic [47:0] value, input int expected = RESPONSE_OKAY);
      logic [31:0] low;
      logic [31:0] high;
      ahb_read((miss ? ADDR_MISS_COUNT : ADDR_HIT_COUNT) + 16'(4 * locator), low, expected);
      if (expected == RESPONSE_ERROR) begin
        sticky_must[STICKY_NOT_READY] = 1;
        return;
      end
      ahb_read(ADDR_COUNT_HI, high);
      if (high[31:16] != 0) fail($sformatf("COUNT_HI %h has bits above 15 set", high));
      value = {high[15:0], low};
    endtask

    task check_counters_quiet(int first, int last);
      logic [47:0] value;
      for (int e = first; e <= last; e++) begin
        read_counter(e, 0, value);
        if (value != hit_count[e][47:0]) fail($sformatf("HIT_COUNT[%0d] %0d, expected %0d", e, value, hit_count[e]));
        read_counter(e, 1, value);
        if (value != miss_count[e][47:0]) fail($sformatf("MISS_COUNT[%0d] %0d, expected %0d", e, value, miss_count[e]));
      end
    endtask

    // A counter read under traffic returns the count at some cycle between request and
    // answer. Headers out before the request give the low bound. The high bound is taken
    // once every header that was in flight at the answer has left.
    task check_counter_under_traffic(int locator, bit miss);
      logic [47:0] value;
      logic [63:0] low_bound = miss ? miss_count[locator] : hit_count[locator];
      logic [63:0] high_bound;
      read_counter(locator, miss, value);
      repeat (LATENCY + 2) @(negedge clk_core);
      high_bound = miss ? miss_count[locator] : hit_count[locator];
      if (64'(value) < low_bound || 64'(value) > high_bound)
        fail($sformatf("%s_COUNT[%0d] read %0d under traffic, outside %0d to %0d", miss ? "MISS" : "HIT",
                       locator, value, low_bound, high_bound));
    endtask

    // The lanes are drained with the hit count of focus_locator at exactly count.
    task fill_hits(logic [63:0] count);
      drain();
      for (logic [63:0] queued = hit_count[focus_locator]; queued < count; queued += 2) begin
        while (feed[0].size() >= 16) @(negedge clk_core);
        push_header(0, random_header(MIX_FOCUS));
        if (queued + 1 < count) push_header(1, random_header(MIX_FOCUS));
        else push_idle(1);
      end
      drain();
      if (hit_count[focus_locator] != count)
        fail($sformatf("bench filled HIT_COUNT[%0d] to %0d, meant %0d", focus_locator, hit_count[focus_locator], count));
    endtask

    // The next clk_ahb rising edge falls near a clk_core falling edge, half a cycle from
    // the edges that sample it. Reads started here cross into the core in the same
    // number of cycles, whatever the phase of the two clocks.
    task align_ahb();
      real phase;
      do begin
        @(negedge clk_ahb);
        phase = ($realtime + 1.0) / period_ns;
        phase = phase - $floor(phase);
      end while (phase > 0.15 && phase < 0.85);
    endtask

    // Both lanes hit focus_locator in every cycle from an aligned clk_ahb edge on, and the
    // counter is read PAIR_LEAD clk_ahb cycles later. The value read is then the start
    // count plus two for each pair counted at the snapshot.
    task read_under_pairs(logic [63:0] start_count, int pairs, output logic [47:0] value);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] low_bound;
      fill_hits(start_count);
      align_ahb();
      fork
        for (int i = 0; i < pairs; i++) begin
          push_header(0, random_header(MIX_FOCUS));
          push_header(1, random_header(MIX_FOCUS));
        end
        begin
          repeat (PAIR_LEAD - 1) @(negedge clk_ahb);
          low_bound = hit_count[focus_locator];
          ahb_read(ADDR_HIT_COUNT + 16'(4 * focus_locator), low);
        end
      join
      ahb_read(ADDR_COUNT_HI, high);
      value = {high[15:0], low};
      drain();
      if (64'(value) < low_bound || 64'(value) > hit_count[focus_locator])
        fail($sformatf("HIT_COUNT[%0d] read %0d under paired hits, outside %0d to %0d", focus_locator, value,
                       low_bound, hit_count[focus_locator]));
    endtask

    // STAGING AND COMMIT
    task stage(logic [255:0] data, int words);
      for (int w = 0; w < words; w++) begin
        if (!staged_known[w] || staged[w] != data[w*32 +: 32]) begin
          ahb_write(ADDR_DATA + 16'(4 * w), data[w*32 +: 32]);
          staged[w] = data[w*32 +: 32];
          staged_known[w] = 1;
        end
      end
    endtask

    function logic [255:0] staged_data();
      logic [255:0] data;
      for (int w = 0; w < 8; w++) data[w*32 +: 32] = staged[w];
      return data;
    endfunction

    // Ignored COMMIT bits are filled at random.
    function logic [31:0] make_commit(logic [1:0] target, int index);
      logic [31:0] word = 32'(random64());
      word[1:0] = target;
      case (target)
        TARGET_SESSION: word[14:4] = 11'(index);
        TARGET_LIST:    word[12:4] = 9'(index);
        TARGET_LOCATOR: word[7:4] = 4'(index);
        default: ;
      endcase
      return word;
    endfunction

    task commit(logic [31:0] word, int expected = RESPONSE_OKAY, bit maybe = 0);
      logic [31:0]     rdata;
      bit              error;
      logged_command_t entry;
      int              index = commands.size();
      bit              queued = word[1:0] != TARGET_RELOAD;

      if (queued) begin
        entry.command.commit = word;
        entry.command.data = staged_data();
        entry.earliest = edge_count - CLAIM_REACH;
        entry.maybe = maybe;
        commands.push_back(entry);
      end
      ahb_transfer(1, ADDR_COMMIT, word, 3'd2, rdata, error);
      if (maybe) return;
      expect_response("commit", ADDR_COMMIT, error, expected);
      commit_accepted = !error;
      if (error) refused_commits++;
      if (error) begin
        if (queued) begin
          for (int l = 0; l < LANES; l++) begin
            if (applied[l] > index) fail($sformatf("lane %0d applied a refused commit", l));
            if (ceiling_next[l] > index) ceiling_next[l] = index;
          end
          commands.delete(index);
        end
        if (core_in_reset || !core_ready_seen) sticky_must[STICKY_NOT_READY] = 1;
        else if (reload_expected && queued) sticky_must[STICKY_RELOAD] = 1;
        else if (queued) sticky_must[STICKY_QUEUE_FULL] = 1;
      end
      else if (queued) software.apply(commands[index].command);
      else begin
        reload_expected = 0;
        reload_changed_ns = $realtime;
      end
    endtask

    task commit_reload(int expected = RESPONSE_OKAY);
      commit(make_commit(TARGET_RELOAD, 0), expected);
    endtask

    // TABLE WRITES
    task write_row(int memory, int row, logic [127:0] data, int expected = RESPONSE_OKAY);
      stage({128'b0, data}, 4);
      commit(make_commit(TARGET_SESSION, memory * 256 + row), expected);
    endtask

    task write_entry(int memory, logic [8:0] hash, logic [63:0] entry, int expected = RESPONSE_OKAY);
      logic [127:0] row = software.session[memory][hash[7:0]];
      row[hash[8] * 64 +: 64] = entry;
      write_row(memory, int'(hash[7:0]), row, expected);
    endtask

    task write_list(int index, logic [127:0] first, logic [127:0] second, int expected = RESPONSE_OKAY);
      stage({second, first}, 8);
      commit(make_commit(TARGET_LIST, index), expected);
    endtask

    task write_locator(int index, locator_entry_t entry, int expected = RESPONSE_OKAY);
      logic [255:0] data = encode_locator(entry);
      data[79]     = random64() & 1;
      data[71]     = random64() & 1;
      data[94:87]  = 8'(random64());
      data[127:112] = 16'(random64());
      stage(data, 4);
      commit(make_commit(TARGET_LOCATOR, index), expected);
    endtask

    function locator_entry_t make_locator(logic [63:0] prefix, int length, int function_offset,
                                          logic [15:0] code, int argument_offset);
      locator_entry_t entry;
      entry.valid = 1;
      entry.prefix = prefix;
      entry.length = 7'(length);
      entry.function_offset = 7'(function_offset);
      entry.function_code = code;
      entry.argument_offset = 7'(argument_offset);
      return entry;
    endfunction

    // SESSIONS
    function logic [39:0] random_argument(int locator);
      logic [39:0] argument = 40'(random64());
      int          lost = int'(software.locator[locator].argument_offset) + 40 - 128;
      if (lost > 0) argument = (argument >> lost) << lost;
      return argument;
    endfunction

    function int find_session(logic [43:0] key);
      foreach (sessions[i]) if (sessions[i].key == key) return i;
      return -1;
    endfunction

    function int free_candidate(logic [43:0] key, int preferred);
      int free [$];
      if (preferred >= 0) return entry_valid(software.candidate_entry(key, preferred)) ? -1 : preferred;
      for (int c = 0; c < 8; c++) if (!entry_valid(software.candidate_entry(key, c))) free.push_back(c);
      if (free.size() == 0) return -1;
      return free[random_below(free.size())];
    endfunction

    task add_session(int locator, logic [39:0] argument, int list, bit terminate,
                     int preferred = -1, int expected = RESPONSE_OKAY);
      session_t session;
      logic [63:0] entry;
      session.key = session_key(4'(locator), argument);
      session.locator = locator;
      session.argument = argument;
      session.list = list;
      session.terminate = terminate;
      session.candidate = free_candidate(session.key, preferred);
      if (session.candidate < 0 || find_session(session.key) >= 0) return;
      entry = session_entry(session.key, 1'b1, 9'(list), terminate);
      write_entry(session.candidate, candidate_hash(session.key, session.candidate), entry, expected);
      if (commit_accepted) sessions.push_back(session);
    endtask

    task delete_session(int index, int expected = RESPONSE_OKAY);
      session_t session = sessions[index];
      write_entry(session.candidate, candidate_hash(session.key, session.candidate), 64'h0, expected);
      if (commit_accepted) sessions.delete(index);
    endtask

    // The new place is written before the old one is cleared, as software relocates.
    task relocate_session(int index);
      session_t session = sessions[index];
      int       target = free_candidate(session.key, -1);
      logic [63:0] entry = software.candidate_entry(session.key, session.candidate);
      if (target < 0) return;
      write_entry(target, candidate_hash(session.key, target), entry);
      write_entry(session.candidate, candidate_hash(session.key, session.candidate), 64'h0);
      sessions[index].candidate = target;
    endtask

    function logic [127:0] unmatched_sid();
      logic [127:0] sid = random128();
      sid[127:112] = 16'h3fff;
      return sid;
    endfunction

    function logic [127:0] random_sid_value();
      logic [127:0] sid = random128();
      sid[127:120] = 8'hfc;
      return sid;
    endfunction

    // HEADER BUILDING
    function logic [127:0] locator_sid(int locator, logic [39:0] argument, bit function_ok);
      return entry_sid(software.locator[locator], argument, function_ok);
    endfunction

    function logic [127:0] entry_sid(locator_entry_t entry, logic [39:0] argument, bit function_ok);
      logic [127:0]   sid = random128();
      int             length = entry.length > 64 ? 64 : int'(entry.length);
      logic [15:0]    code = entry.function_code;
      if (!function_ok) code = code ^ (16'h1 << random_below(16));
      if (length > 0) sid = put_sid_field(sid, 0, length, entry.prefix >> (64 - length));
      sid = put_sid_field(sid, int'(entry.function_offset), 16, code);
      sid = put_sid_field(sid, int'(entry.argument_offset), 40, argument);
      return sid;
    endfunction

    function logic [127:0] session_sid(int index);
      logic [39:0] argument = sessions[index].argument;
      argument[32] = random64() & 1;
      return locator_sid(sessions[index].locator, argument, 1);
    endfunction

    function int random_valid_locator();
      int valid [$];
      for (int e = 0; e < 16; e++) if (software.locator[e].valid) valid.push_back(e);
      if (valid.size() == 0) return -1;
      return valid[random_below(valid.size())];
    endfunction

    function logic [639:0] wrap_header(logic [127:0] active, int shape);
      logic [639:0] header = random640();
      int le;
      int sl;
      int hel;
      header[63] = 1'b1;
      header[495:488] = 8'd4;
      case (shape)
        SHAPE_NONE: begin
          header[63] = 1'b0;
          if (chance(50)) header[495:488] = 8'(random64());
          header[639:512] = active;
          return header;
        end
        SHAPE_FULL: begin
          le = random_below(2);
          sl = random_below(le + 1);
          hel = 2 * (le + 1);
        end
        SHAPE_REDUCED: begin
          le = random_below(3);
          sl = le + 1;
          hel = 2 * (le + 1) + (chance(20) ? 2 * random_below(4) : 0);
        end
        SHAPE_LONG: begin
          le = 2 + random_below(6);
          sl = random_below(3);
          hel = 2 * (le + 1) + (chance(30) ? random_below(20) : 0);
        end
        SHAPE_TLV: begin
          le = random_below(3);
          sl = random_below(le + 2);
          hel = 2 * (le + 1) + 1 + random_below(40);
        end
        SHAPE_SHORT: begin
          le = random_below(6);
          sl = random_below(le + 2);
          hel = random_below(2 * (le + 1));
        end
        SHAPE_BAD_TYPE: begin
          le = random_below(3);
          sl = random_below(le + 1);
          hel = 2 * (le + 1);
          header[495:488] = chance(50) ? 8'd3 : 8'(random64() | 64'h8);
        end
        default: begin
          if (chance(50)) begin
            le = random_below(4);
            sl = le + 2 + random_below(3);
          end
          else begin
            le = 3 + random_below(4);
            sl = 3 + random_below(le - 2);
          end
          hel = 2 * (le + 1) + random_below(3);
        end
      endcase
      header[503:496] = 8'(hel);
      header[487:480] = 8'(sl);
      header[479:472] = 8'(le);
      if (sl == le + 1 || sl > 2) header[639:512] = active;
      else header[447 - 128 * sl -: 128] = active;
      return header;
    endfunction

    function int random_shape(int mix);
      int pick = random_below(100);
      if (mix == MIX_RANDOM) begin
        if (pick < 20) return SHAPE_NONE;
        if (pick < 45) return SHAPE_FULL;
        if (pick < 60) return SHAPE_REDUCED;
        if (pick < 68) return SHAPE_LONG;
        if (pick < 78) return SHAPE_TLV;
        if (pick < 84) return SHAPE_SHORT;
        if (pick < 90) return SHAPE_BAD_TYPE;
        return SHAPE_BAD_SL;
      end
      if (pick < 30) return SHAPE_NONE;
      if (pick < 75) return SHAPE_FULL;
      if (pick < 90) return SHAPE_REDUCED;
      if (pick < 95 || mix == MIX_LOOKUP) return SHAPE_LONG;
      if (pick < 98) return SHAPE_TLV;
      return SHAPE_BAD_SL;
    endfunction

    function logic [639:0] random_header(int mix);
      int           pick = random_below(100);
      int           locator = random_valid_locator();
      logic [127:0] active;
      int           hit_share = 88;
      int           miss_share = 6;
      int           nofunc_share = 3;
      if (mix == MIX_RANDOM) begin
        hit_share = 50;
        miss_share = 20;
        nofunc_share = 15;
      end
      if (mix == MIX_LOOKUP) begin
        hit_share = 80;
        miss_share = 20;
      end
      if (locator < 0) return wrap_header(random128(), random_shape(mix));
      if (mix == MIX_FOCUS) begin
        int chosen [$];
        foreach (sessions[i]) if (sessions[i].locator == focus_locator) chosen.push_back(i);
        return wrap_header(session_sid(chosen[random_below(chosen.size())]), random_shape(MIX_LOOKUP));
      end
      if (pick < hit_share && sessions.size() > 0) active = session_sid(random_below(sessions.size()));
      else if (pick < hit_share + miss_share || mix == MIX_LOOKUP)
        active = locator_sid(locator, random_argument(locator), 1);
      else if (pick < hit_share + miss_share + nofunc_share)
        active = locator_sid(locator, random_argument(locator), 0);
      else active = unmatched_sid();
      return wrap_header(active, random_shape(mix));
    endfunction

    // A header that reads no session memory leaves its slot free for a table write.
    function logic [639:0] slot_free_header();
      logic [639:0] header;
      do header = random_header(MIX_RANDOM);
      while (software.lookup(header).lookup);
      return header;
    endfunction

    // TRAFFIC
    task push_header(int lane, logic [639:0] header);
      feed_t item;
      item.valid = 1;
      item.data = header;
      feed[lane].push_back(item);
    endtask

    task push_idle(int lane, int cycles = 1);
      feed_t item;
      item.valid = 0;
      for (int i = 0; i < cycles; i++) begin
        item.data = chance(50) ? random640() : (feed[lane].size() > 0 ? feed[lane][$].data : drive_data[lane*640 +: 640]);
        feed[lane].push_back(item);
      end
    endtask

    task traffic(int cycles, int load0, int load1, int mix);
      for (int i = 0; i < cycles; i++) begin
        while (feed[0].size() >= 16 || feed[1].size() >= 16) @(negedge clk_core);
        if (chance(load0)) push_header(0, random_header(mix));
        else push_idle(0);
        if (chance(load1)) push_header(1, random_header(mix));
        else push_idle(1);
      end
    endtask

    task drain();
      int limit = 0;
      while (feed[0].size() > 0 || feed[1].size() > 0 || flight[0].size() > 0 || flight[1].size() > 0) begin
        @(negedge clk_core);
        limit++;
        if (limit > 5000) begin
          fail("traffic never drained");
          break;
        end
      end
      repeat (2) @(negedge clk_core);
    endtask

    task expect_class(string name, logic [639:0] header, logic [2:0] expected);
      lookup_result_t result = software.lookup(header);
      if (result.command[31:29] != expected)
        fail($sformatf("bench case %s builds class %0d, meant %0d", name, result.command[31:29], expected));
    endtask

    task send_both(string name, logic [639:0] header, logic [2:0] expected);
      expect_class(name, header, expected);
      push_header(0, header);
      push_header(1, header);
      if (chance(50)) begin
        push_idle(0, 1);
        push_idle(1, 1);
      end
    endtask

    // RESETS
    task core_reset(real low_ns);
      reset_request_n = 1'b0;
      wait (rst_core_n == 1'b0);
      reload_expected = 1;
      reload_changed_ns = $realtime;
      #(low_ns);
      core_reset_release();
    endtask

    task wait_core_ready();
      int limit = 0;
      while (!core_ready_seen) begin
        @(negedge clk_core);
        limit++;
        if (limit > 2000) begin
          fail("core_ready never rose");
          return;
        end
      end
    endtask

    task wait_status_ready();
      logic [31:0] status;
      for (int i = 0; i < 100; i++) begin
        ahb_read(ADDR_STATUS, status);
        if (status[STATUS_READY]) return;
      end
      fail("STATUS never showed the core ready");
    endtask

    task fabric_reset_low();
      @(negedge clk_ahb);
      bus_hresetn = 1'b0;
      bus_hsel = 1'b0;
      bus_htrans = 2'b00;
      sticky_must = '0;
      sticky_may = '0;
    endtask

    // A transfer rides on the first clk_ahb edge at which HRESETn is high.
    task fabric_release_with_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      ahb_transfer(1, address, data, 3'd2, rdata, error, 1);
      expect_response("first write after the fabric reset", address, error, RESPONSE_OKAY);
      if (address < ADDR_COMMIT) begin
        staged[address[4:2]] = data;
        staged_known[address[4:2]] = 1;
      end
    endtask

    task start_up();
      repeat (8) @(posedge clk_core);
      checking = 1;
      repeat (2) @(negedge clk_core);
      if (core_ready !== 1'b0) fail("core_ready is not low in reset");
      if (hout_valid !== '0) fail("hout_valid is not low in reset");
      if (ahb_hreadyout !== 1'b1) fail("HREADYOUT is not high in the fabric reset");
      core_reset_release();
      fabric_release_with_write(ADDR_DATA, 32'(random64()));
      wait_core_ready();
      repeat (20) @(negedge clk_core);
      check_status("after power-up");
      commit_reload();
      push_idle(0, 40);
      push_idle(1, 40);
    endtask

    task core_reset_release();
      reset_request_n = 1'b1;
      wait (rst_core_n == 1'b1);
    endtask

    // TABLE SET-UP

    // Entry 6 covers entries 0, 1, 3 and 4, which win by their lower index. Entry 12
    // places its function field past position 127, and entry 13 inside its own prefix.
    task load_locators();
      write_locator(0, make_locator(64'h2001_0db8_000a_0000, 48, 48, 16'h0e01, 64));
      write_locator(1, make_locator(64'h2001_0db8_000b_0001, 64, 64, 16'h0e02, 80));
      write_locator(2, make_locator(64'hfc00_0010_0000_0000, 32, 32, 16'h00ff, 48));
      write_locator(3, make_locator(64'h2001_0db8_000c_0100, 56, 60, 16'hbeef, 100));
      write_locator(4, make_locator(64'h2001_0db8_000d_0002, 80, 64, 16'h0001, 88));
      write_locator(5, make_locator(64'hfd00_0005_0000_0000, 40, 41, 16'h5005, 57));
      write_locator(6, make_locator(64'h2001_0db8_0000_0000, 32, 64, 16'h0e06, 80));
      write_locator(7, make_locator(64'hfd00_0007_0000_0000, 32, 34, 16'h7007, 50));
      write_locator(8, make_locator(64'hfd00_0008_8000_0000, 33, 35, 16'h8008, 51));
      write_locator(9, make_locator(64'hfd00_0009_0000_0000, 64, 64, 16'h9009, 83));
      write_locator(10, make_locator(64'hfd00_000a_aa00_0000, 40, 101, 16'ha00a, 61));
      write_locator(11, make_locator(64'hfd00_000b_0000_0000, 48, 49, 16'hb00b, 87));
      write_locator(12, make_locator(64'hfd00_000c_00c0_0000, 42, 119, 16'hab00, 62));
      write_locator(13, make_locator(64'hfd00_000d_0000_0000, 127, 16, 16'h000d, 66));
      write_locator(14, make_locator(64'h8000_0000_0000_0000, 1, 8, 16'he00e, 24));
    endtask

    task load_lists(int count);
      for (int i = 0; i < count; i++) begin
        int index = (i % 2 == 0) ? i : 511 - i;
        write_list(index, random_sid_value(), (i % 3 == 0) ? 128'h0 : random_sid_value());
      end
      list_count = count;
    endtask

    function int random_list();
      int i = random_below(list_count);
      return (i % 2 == 0) ? i : 511 - i;
    endfunction

    task load_sessions(int count, int terminate_percent);
      for (int i = 0; i < count; i++) begin
        int locator = random_valid_locator();
        add_session(locator, random_argument(locator), random_list(), chance(terminate_percent));
      end
    endtask

    task standard_tables(int lists, int session_count, int terminate_percent);
      load_locators();
      load_lists(lists);
      load_sessions(session_count, terminate_percent);
      wait_queue_empty();
    endtask

    // TESTS
    task test_workload();
      standard_tables(32, 64, 8);

      fork
        traffic(2600, 100, 100, MIX_WORKLOAD);
        begin
          repeat (LATENCY + 40) @(negedge clk_core);
          measuring = 1;
          repeat (2400) @(negedge clk_core);
          measuring = 0;
        end
      join

      fork
        traffic(4000, 85, 85, MIX_WORKLOAD);
        begin
          repeat (20) begin
            int locator = random_valid_locator();
            add_session(locator, random_argument(locator), random_list(), chance(8));
            repeat (random_below(60)) @(negedge clk_core);
          end
          wait_queue_empty();
          check_counter_under_traffic(0, 0);
        end
      join
      drain();
      wait_queue_empty();
      traffic(400, 85, 85, MIX_WORKLOAD);
      drain();
      check_counters_quiet(0, 15);
      check_status("end of workload");
    endtask

    task random_table_write();
      int pick = random_below(100);
      if (pick < 35 || sessions.size() < 8) begin
        int locator = random_valid_locator();
        if (locator >= 0) add_session(locator, random_argument(locator), random_list(), chance(15));
      end
      else if (pick < 55) delete_session(random_below(sessions.size()));
      else if (pick < 70) relocate_session(random_below(sessions.size()));
      else if (pick < 85) write_list(random_list(), random_sid_value(), chance(40) ? 128'h0 : random_sid_value());
      else if (pick < 92) begin
        locator_entry_t entry = make_locator(64'h0, 0, 16 * random_below(8), 16'(random64()), 40 + random_below(88));
        entry.valid = !software.locator[15].valid;
        write_locator(15, entry);
      end
      else if (pick < 95) begin
        int             e = random_below(7);
        locator_entry_t entry = software.locator[e];
        entry.function_code = entry.function_code ^ 16'h8000;
        write_locator(e, entry);
      end
      else if (pick < 98) begin
        int             e = 7 + random_below(7);
        locator_entry_t entry = software.locator[e];
        entry.valid = !entry.valid;
        write_locator(e, entry);
      end
      else begin
        int             e = 7 + random_below(7);
        locator_entry_t entry = software.locator[e];
        entry.function_offset = 7'(random64());
        entry.argument_offset = 7'(random64());
        write_locator(e, entry);
      end
    endtask

    task test_random();
      standard_tables(24, 40, 15);
      add_session(0, 40'h12_3456_789a, random_list(), 0);
      add_session(1, 40'h12_3456_789a, random_list(), 0);
      add_session(2, 40'h12_3456_789a, random_list(), 1);
      wait_queue_empty();

      for (int phase = 0; phase < 4; phase++) begin
        fork
          traffic(1500, 60 + 10 * phase, 90 - 10 * phase, MIX_RANDOM);
          begin
            repeat (18) begin
              random_table_write();
              repeat (random_below(40)) @(negedge clk_core);
            end
          end
        join
        wait_queue_empty();
      end
      drain();
      traffic(300, 70, 70, MIX_RANDOM);
      drain();
      check_counters_quiet(0, 15);
    endtask

    task test_directed();
      int             list_one = 3;
      int             list_two = 300;
      logic [127:0]   s0 = random_sid_value();
      logic [127:0]   s1 = random_sid_value();
      logic [127:0]   c = random_sid_value();
      logic [127:0]   other = random_sid_value();
      logic [39:0]    arg_map2 = 40'h25_0000_1111;
      logic [39:0]    arg_map1 = 40'h25_0000_2222;
      logic [39:0]    arg_term = 40'h0a_0000_3333;
      logic [39:0]    arg_common = 40'h04_0000_4444;
      logic [39:0]    arg_dup = 40'h10_0000_5555;
      logic [127:0]   a;
      logic [639:0]   header;
      logic [639:0]   expected;
      logic [63:0]    metadata;
      lookup_result_t result;

      load_locators();
      write_list(list_two, s0, s1);
      write_list(list_one, random_sid_value(), 128'h0);
      for (int k = 0; k < 8; k++) write_list(400 + k, random_sid_value(), 128'h1 << (16 * k + random_below(16)));
      write_list(511, random_sid_value(), 128'h0);
      add_session(0, arg_map2, list_two, 0, 5);
      add_session(1, arg_map1, list_one, 0, 0);
      add_session(0, arg_term, 511, 1, 7);
      add_session(0, arg_common, list_one, 0, 2);
      add_session(1, arg_common, list_two, 0, 3);
      for (int k = 0; k < 8; k++) add_session(2, 40'h3f_0000_0000 + 40'(k * 77), 400 + k, 0, k);
      wait_queue_empty();

      // MAP2 WITH LE = 1 AND SL = 1
      a = locator_sid(0, arg_map2, 1);
      metadata = {1'b1, 63'(random64())};
      header = make_header(other, 8'd43, 8'd4, 8'd4, 8'd1, 8'd1, 8'h5a, 16'h1234, c, a, other, metadata);
      expected = make_header(s0, 8'd43, 8'd6, 8'd4, 8'd2, 8'd2, 8'h5a, 16'h1234, c, s1, s0, metadata);
      result = software.lookup(header);
      if (result.header != expected || result.command != command_word(CLASS_MAP2, 4'd0, 9'(list_two), 9'd2, arg_map2))
        fail("model disagrees with the hand-built MAP2 result");
      send_both("map2 le 1 sl 1", header, CLASS_MAP2);

      // REDUCED SRH
      header = make_header(a, 8'd43, 8'd2, 8'd4, 8'd1, 8'd0, 8'h00, 16'h0, c, other, other, metadata);
      expected = make_header(s0, 8'd43, 8'd4, 8'd4, 8'd2, 8'd1, 8'h00, 16'h0, c, s1, other, metadata);
      if (software.lookup(header).header != expected) fail("model disagrees with the hand-built reduced MAP2 result");
      send_both("map2 reduced", header, CLASS_MAP2);
      header = make_header(a, 8'd43, 8'd4, 8'd4, 8'd2, 8'd1, 8'h00, 16'h0, c, other, other, metadata);
      send_both("map2 reduced sl 2", header, CLASS_MAP2);
      header = make_header(a, 8'd43, 8'd6, 8'd4, 8'd3, 8'd2, 8'h00, 16'h0, c, other, other, metadata);
      send_both("reduced le 2 noroom", header, CLASS_NOROOM);
      header = make_header(other, 8'd43, 8'd2, 8'd4, 8'd0, 8'd0, 8'h00, 16'h0, a, other, other, metadata);
      send_both("map2 le 0 sl 0", header, CLASS_MAP2);
      header = make_header(other, 8'd43, 8'd4, 8'd4, 8'd0, 8'd1, 8'h00, 16'h0, a, c, other, metadata);
      send_both("map2 le 1 sl 0", header, CLASS_MAP2);

      // NOROOM CASES
      header = make_header(other, 8'd43, 8'd6, 8'd4, 8'd1, 8'd1, 8'h00, 16'h0, c, a, other, metadata);
      send_both("tlv", header, CLASS_NOROOM);
      send_both("no srh", wrap_header(a, SHAPE_NONE), CLASS_NOROOM);
      header = make_header(other, 8'd43, 8'd6, 8'd4, 8'd2, 8'd2, 8'h00, 16'h0, c, other, a, metadata);
      send_both("le 2", header, CLASS_NOROOM);

      // HEADER EXCEPTIONS
      header = make_header(other, 8'd43, 8'd3, 8'd4, 8'd1, 8'd1, 8'h00, 16'h0, c, a, other, metadata);
      send_both("short hel", header, CLASS_EXCEPT);
      header = make_header(a, 8'd43, 8'd8, 8'd4, 8'd3, 8'd1, 8'h00, 16'h0, c, a, other, metadata);
      send_both("sl above le + 1", header, CLASS_EXCEPT);
      header = make_header(a, 8'd43, 8'd10, 8'd4, 8'd3, 8'd4, 8'h00, 16'h0, c, a, other, metadata);
      send_both("sl 3 within le", header, CLASS_EXCEPT);
      header = make_header(a, 8'd43, 8'd255, 8'd4, 8'd0, 8'd255, 8'h00, 16'h0, c, a, other, metadata);
      send_both("le 255", header, CLASS_EXCEPT);
      for (int t = 0; t < 4; t++) begin
        logic [7:0] kind = (t == 0) ? 8'd3 : (t == 1 ? 8'd0 : (t == 2 ? 8'd5 : 8'd132));
        header = make_header(other, 8'd43, 8'd4, kind, 8'd1, 8'd1, 8'h00, 16'h0, c, a, other, metadata);
        send_both("routing type", header, CLASS_EXCEPT);
      end

      // TERMINATE
      a = locator_sid(0, arg_term, 1);
      send_both("strip no srh", wrap_header(a, SHAPE_NONE), CLASS_STRIP);
      header = make_header(other, 8'd43, 8'd200, 8'd4, 8'd0, 8'd5, 8'h00, 16'h0, a, c, c, metadata);
      send_both("strip long srh", header, CLASS_STRIP);
      header = make_header(other, 8'd43, 8'd4, 8'd4, 8'd1, 8'd1, 8'h00, 16'h0, c, a, c, metadata);
      send_both("terminate sl 1", header, CLASS_EXCEPT);
      header = make_header(a, 8'd43, 8'd2, 8'd4, 8'd1, 8'd0, 8'h00, 16'h0, c, c, c, metadata);
      send_both("terminate reduced", header, CLASS_EXCEPT);
      header = make_header(a, 8'd43, 8'd4, 8'd3, 8'd0, 8'd1, 8'h00, 16'h0, a, c, c, metadata);
      send_both("terminate routing type 3", header, CLASS_EXCEPT);
      header = make_header(a, 8'd43, 8'd4, 8'd4, 8'd0, 8'd1, 8'h00, 16'h0, c, c, c, {1'b0, metadata[62:0]});
      send_both("type 4 without rh", header, CLASS_STRIP);

      // MAP1 AND U
      a = locator_sid(1, arg_map1, 1);
      send_both("map1 full", wrap_header(a, SHAPE_FULL), CLASS_MAP1);
      send_both("map1 long", wrap_header(a, SHAPE_LONG), CLASS_MAP1);
      send_both("map1 reduced", wrap_header(a, SHAPE_REDUCED), CLASS_MAP1);
      send_both("map1 no srh", wrap_header(a, SHAPE_NONE), CLASS_MAP1);
      send_both("map1 u", wrap_header(put_sid_field(a, 80 + 7, 1, 1), SHAPE_FULL), CLASS_MAP1);

      // EQUAL ARGUMENTS UNDER TWO LOCATORS
      send_both("common argument under 0", wrap_header(locator_sid(0, arg_common, 1), SHAPE_NONE), CLASS_MAP1);
      send_both("common argument under 1", wrap_header(locator_sid(1, arg_common, 1), SHAPE_FULL), CLASS_MAP2);

      // EVERY SESSION MEMORY AND THE ALL-ZERO TEST ON S1
      for (int k = 0; k < 8; k++)
        send_both("memory", wrap_header(locator_sid(2, 40'h3f_0000_0000 + 40'(k * 77), 1), SHAPE_FULL), CLASS_MAP2);

      // LOCATOR CLASSES
      send_both("nofunc", wrap_header(locator_sid(1, arg_map1, 0), SHAPE_FULL), CLASS_NOFUNC);
      send_both("noloc", wrap_header(unmatched_sid(), SHAPE_FULL), CLASS_NOLOC);
      send_both("miss", wrap_header(locator_sid(3, random_argument(3), 1), SHAPE_NONE), CLASS_MISS);
      send_both("long prefix", wrap_header(locator_sid(4, random_argument(4), 1), SHAPE_NONE), CLASS_MISS);
      a = locator_sid(6, 40'h0, 1);
      a[95:64] = 32'h000e_0000;
      send_both("covering locator", wrap_header(a, SHAPE_NONE), CLASS_MISS);
      drain();

      // TWO EQUAL HITS, AND UNEQUAL ONES WHERE THE LOWEST CANDIDATE WINS
      begin
        logic [43:0] key = session_key(4'd1, arg_dup);
        logic [63:0] entry_a = session_entry(key, 1'b1, 9'(list_one), 1'b0);
        logic [63:0] entry_b = session_entry(key, 1'b1, 9'(list_two), 1'b0);
        int          pairs [4][2] = '{'{1, 6}, '{2, 5}, '{0, 3}, '{4, 7}};
        for (int p = 0; p < 4; p++) begin
          write_entry(pairs[p][0], candidate_hash(key, pairs[p][0]), entry_a);
          write_entry(pairs[p][1], candidate_hash(key, pairs[p][1]), p == 0 ? entry_a : entry_b);
          wait_queue_empty();
          send_both("duplicate", wrap_header(locator_sid(1, arg_dup, 1), SHAPE_FULL), CLASS_MAP1);
          drain();
          write_entry(pairs[p][0], candidate_hash(key, pairs[p][0]), 64'h0);
          write_entry(pairs[p][1], candidate_hash(key, pairs[p][1]), 64'h0);
        end
        write_entry(1, candidate_hash(key, 1), entry_a & ~(64'h1 << 19));
        write_entry(6, candidate_hash(key, 6), entry_b | 64'h1ff);
        wait_queue_empty();
        send_both("reserved bits ignored", wrap_header(locator_sid(1, arg_dup, 1), SHAPE_FULL), CLASS_MAP2);
        drain();
      end

      // OVERLAPPING LOCATORS
      // Short prefixes let several valid entries match one SID, and the lowest must win.
      for (int round = 0; round < 8; round++) begin
        for (int k = 0; k < 6; k++) begin
          int             length = chance(25) ? random_below(128) : random_below(5);
          locator_entry_t entry = make_locator(random64(), length, random_below(128), 16'(random64()),
                                               random_below(128));
          entry.valid = chance(60);
          write_locator(random_below(16), entry);
        end
        wait_queue_empty();
        for (int i = 0; i < 48; i++) begin
          for (int l = 0; l < LANES; l++) begin
            int           e = random_below(16);
            logic [127:0] sid = random128();
            if (chance(50)) sid = entry_sid(software.locator[e], random_argument(e), chance(50));
            push_header(l, wrap_header(sid, random_shape(MIX_WORKLOAD)));
          end
        end
        drain();
      end
      begin
        locator_entry_t unused = '0;
        load_locators();
        write_locator(15, unused);
        wait_queue_empty();
      end

      traffic(600, 90, 90, MIX_RANDOM);
      drain();
      check_counters_quiet(0, 15);
    endtask

    // Session keys are built so that each lands on a chosen row and half of a chosen
    // memory, walking every address bit of every session memory. The lists walk the
    // list memories the same way. Every session is then looked up on both lanes.
    task test_tables();
      int lists [20] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 256, 257, 258, 260, 264, 272, 288, 320, 384, 511};
      int hashes [12] = '{'h000, 'h001, 'h002, 'h004, 'h008, 'h010, 'h020, 'h040, 'h080, 'h100, 'h0ff, 'h1fe};
      int count = 0;
      session_t deleted [$];

      load_locators();
      foreach (lists[i]) write_list(lists[i], random_sid_value(), (i % 3 == 1) ? 128'h0 : random_sid_value());
      for (int m = 0; m < 8; m++) begin
        foreach (hashes[j]) begin
          logic [39:0] argument = {6'(m + 1), 2'b00, 32'h0};
          logic [8:0]  offset = candidate_hash(session_key(4'd0, argument), m);
          argument[8:0] = 9'(hashes[j]) ^ offset;
          add_session(0, argument, lists[count % 20], j == 5, m);
          count++;
        end
      end
      wait_queue_empty();

      for (int pass = 0; pass < 3; pass++) begin
        foreach (sessions[i]) begin
          push_header(0, wrap_header(session_sid(i), random_shape(MIX_LOOKUP)));
          push_header(1, wrap_header(session_sid(i), random_shape(MIX_LOOKUP)));
          if (chance(30)) push_idle(random_below(2), 1 + random_below(3));
        end
        foreach (deleted[i]) begin
          push_header(i % 2, wrap_header(locator_sid(0, deleted[i].argument, 1), random_shape(MIX_LOOKUP)));
        end
        drain();
        if (pass == 0) begin
          foreach (lists[i]) write_list(lists[i], random_sid_value(), (i % 3 == 2) ? 128'h0 : random_sid_value());
        end
        if (pass == 1) begin
          for (int i = sessions.size() - 1; i >= 0; i -= 2) begin
            deleted.push_back(sessions[i]);
            delete_session(i);
          end
        end
        wait_queue_empty();
      end
      check_counters_quiet(0, 15);
    endtask

    task saturate_until_release(logic [127:0] sid_first, logic [127:0] sid_second);
      while (!release_gaps) begin
        while (feed[0].size() >= 4) @(negedge clk_core);
        push_header(0, wrap_header(sid_first, SHAPE_FULL));
        push_header(1, wrap_header(sid_second, SHAPE_NONE));
      end
    endtask

    // Session K on list 7 is deleted and list 7 rewritten while headers for K are in
    // flight. Then locator 5 loses its last session, moves from prefix P to prefix Q
    // and gains session {5, A}, while headers for P and A are in flight. Both groups
    // of commands wait behind saturated lanes and then land in the gaps that follow.
    task test_ordering();
      logic [127:0]   old_first = random_sid_value();
      logic [127:0]   new_first = random_sid_value();
      logic [39:0]    arg_k = 40'h11_0000_0777;
      logic [39:0]    arg_a = 40'h19_0000_aaaa;
      logic [39:0]    arg_b = 40'h19_0000_bbbb;
      locator_entry_t locator_p = make_locator(64'h2001_0db8_0050_0000, 48, 48, 16'h0e05, 64);
      locator_entry_t locator_q = make_locator(64'h2001_0db8_0051_0000, 48, 48, 16'h0e05, 64);

      load_locators();
      load_lists(8);
      write_list(7, old_first, 128'h0);
      write_list(9, random_sid_value(), random_sid_value());
      wait_queue_empty();

      // SESSION DELETE, THEN ITS LIST REWRITTEN
      for (int trial = 0; trial < 6; trial++) begin
        add_session(1, arg_k, 7, 0);
        wait_queue_empty();
        release_gaps = 0;
        fork
          begin
            saturate_until_release(locator_sid(1, arg_k, 1), locator_sid(1, arg_k, 1));
            for (int i = 0; i < 60; i++) begin
              for (int l = 0; l < LANES; l++) begin
                if (chance(30 + 10 * trial)) push_header(l, wrap_header(locator_sid(1, arg_k, 1), random_below(3)));
                else push_idle(l);
              end
            end
          end
          begin
            repeat (20) @(negedge clk_core);
            delete_session(find_session(session_key(4'd1, arg_k)));
            write_list(7, new_first, 128'h0);
            repeat (10) @(negedge clk_core);
            release_gaps = 1;
          end
        join
        drain();
        wait_queue_empty();
        write_list(7, old_first, 128'h0);
      end

      // LOCATOR MOVED UNDER HEADERS THAT MATCHED IT
      for (int trial = 0; trial < 6; trial++) begin
        write_locator(5, locator_p);
        add_session(5, arg_b, 9, 0);
        wait_queue_empty();
        release_gaps = 0;
        fork
          begin
            saturate_until_release(entry_sid(locator_p, arg_a, 1), entry_sid(locator_p, arg_a, 1));
            for (int i = 0; i < 80; i++) begin
              for (int l = 0; l < LANES; l++) begin
                int pick = random_below(100);
                if (pick < 20 + 8 * trial)
                  push_header(l, wrap_header(entry_sid(locator_p, arg_a, 1), random_below(3)));
                else if (pick < 40 + 8 * trial)
                  push_header(l, wrap_header(entry_sid(locator_q, arg_a, 1), random_below(3)));
                else push_idle(l);
              end
            end
            for (int i = 0; i < 20; i++) begin
              push_header(0, wrap_header(entry_sid(locator_q, arg_a, 1), SHAPE_FULL));
              push_header(1, wrap_header(entry_sid(locator_p, arg_a, 1), SHAPE_FULL));
            end
          end
          begin
            repeat (20) @(negedge clk_core);
            delete_session(find_session(session_key(4'd5, arg_b)));
            write_locator(5, locator_q);
            add_session(5, arg_a, 9, 0);
            repeat (10) @(negedge clk_core);
            release_gaps = 1;
          end
        join
        drain();
        wait_queue_empty();
        delete_session(find_session(session_key(4'd5, arg_a)));
      end
      wait_queue_empty();
      check_counters_quiet(0, 15);
    endtask

    // Lane 1 is saturated and lane 0 idle. A session, a list, a session and a locator
    // command fill the queue. Lane 0 applies the first three at once, and the locator
    // command waits for lane 1, so QUEUE reads 4, 1 and 4.
    task test_saturate();
      logic [31:0] value;
      logic [39:0] arguments [5];
      standard_tables(16, 24, 10);

      for (int episode = 0; episode < 3; episode++) begin
        for (int i = 0; i < 5; i++) arguments[i] = random_argument(0);
        fork
          traffic(1100, 0, 100, MIX_LOOKUP);
          begin
            locator_entry_t spare = make_locator(64'(random64()), random_below(128), random_below(128),
                                                 16'(random64()), random_below(128));
            spare.valid = 0;
            repeat (40) @(negedge clk_core);
            add_session(0, arguments[0], random_list(), 0);
            write_list(random_list(), random_sid_value(), chance(50) ? 128'h0 : random_sid_value());
            add_session(0, arguments[1], random_list(), 0);
            write_locator(15, spare);
            repeat (20) @(negedge clk_core);
            read_queue(value);
            if (value[10:0] != 11'h414) fail($sformatf("QUEUE %h with lane 1 saturated, expected 414", value));
            add_session(0, arguments[4], random_list(), 0, -1, RESPONSE_ERROR);
            check_status("queue full");
            commit_reload();
            clear_sticky();
            check_status("sticky cleared");
            for (int i = 0; i < 2; i++) begin
              for (int k = 0; k < 3; k++) push_header(0, wrap_header(locator_sid(0, arguments[i], 1), SHAPE_FULL));
            end
            repeat (200) @(negedge clk_core);
            read_queue(value);
            if (value[10:0] != 11'h414) fail($sformatf("QUEUE %h later in the saturation, expected 414", value));
          end
        join
        begin
          int polls = 0;
          do begin
            read_queue(value);
            polls++;
          end while (value[10:0] != 0 && polls < 20);
          if (value[10:0] != 0) fail($sformatf("QUEUE %h after the load dropped", value));
        end
      end

      fork
        traffic(1500, 100, 0, MIX_LOOKUP);
        begin
          repeat (40) @(negedge clk_core);
          for (int i = 0; i < 3; i++) delete_session(0);
          read_queue(value);
          if (value[10:0] != 11'h033) fail($sformatf("QUEUE %h with lane 0 saturated, expected 033", value));
        end
      join
      for (int i = 0; i < 4; i++) begin
        push_header(0, wrap_header(locator_sid(0, arguments[i], 1), SHAPE_NONE));
        push_header(1, wrap_header(locator_sid(0, arguments[i], 1), SHAPE_NONE));
      end
      drain();
      wait_queue_empty();

      // FULL LANES THAT LEAVE EVERY SLOT FREE
      // Exceptions, NOLOC and NOFUNC headers need no lookup, so each command lands in the
      // next slot and the queue never fills however fast commits arrive.
      fork
        begin
          for (int i = 0; i < 2000; i++) begin
            while (feed[0].size() >= 16 || feed[1].size() >= 16) @(negedge clk_core);
            push_header(0, slot_free_header());
            push_header(1, slot_free_header());
          end
        end
        begin
          repeat (40) @(negedge clk_core);
          for (int i = 0; i < 12; i++) begin
            if (i % 3 == 2) write_list(random_list(), random_sid_value(), random_sid_value());
            else add_session(0, random_argument(0), random_list(), 0);
            read_queue(value);
            if (value[2:0] > 1) fail($sformatf("QUEUE %h with every slot free", value));
          end
        end
      join
      drain();
      wait_queue_empty();

      // QUEUE UNDER NEAR-SATURATION
      // Lane 1 has about one free slot in a hundred, so it lags lane 0 by up to four
      // commands while commits keep arriving. A commit may find the queue full.
      fork
        traffic(2000, 60, 99, MIX_LOOKUP);
        begin
          repeat (30) begin
            int pick = random_below(3);
            if (pick == 0 || sessions.size() < 8) begin
              add_session(0, random_argument(0), random_list(), 0, -1, RESPONSE_ANY);
            end
            else if (pick == 1) delete_session(random_below(sessions.size()), RESPONSE_ANY);
            else write_list(random_list(), random_sid_value(), chance(50) ? 128'h0 : random_sid_value(), RESPONSE_ANY);
          end
          sticky_may[STICKY_QUEUE_FULL] = 1;
          sticky_must[STICKY_QUEUE_FULL] = 0;
          check_status("near saturation");
          clear_sticky();
        end
      join
      drain();
      wait_queue_empty();

      // COUNTER CARRY AT FULL RATE
      // The carry out of the low 12 bits of a counter is still on its way for a cycle
      // after they wrap. A first read away from a wrap finds how many hit pairs its
      // snapshot counts. Each later read starts just below a multiple of 4,096, so that
      // the pair which reaches it is counted from two cycles before that snapshot to two
      // after.
      begin
        logic [47:0] value;
        logic [63:0] start;
        logic [63:0] crossing;
        int          snapshot_pairs;
        focus_locator = 9;
        for (int i = 0; i < 2; i++) add_session(9, random_argument(9), random_list(), i == 1);
        wait_queue_empty();
        drain();
        start = hit_count[9];
        read_under_pairs(start, 64, value);
        snapshot_pairs = int'((64'(value) - start) / 2);
        crossing = (hit_count[9] / 4096 + 1) * 4096;
        for (int shift = -2; shift <= 2; shift++) begin
          int pairs = snapshot_pairs + shift;
          if (pairs < 1) continue;
          while (crossing < hit_count[9] + 2 * pairs) crossing += 4096;
          read_under_pairs(crossing - 2 * pairs, pairs + 24, value);
          crossing += 4096;
        end
      end

      traffic(300, 90, 90, MIX_RANDOM);
      drain();
      check_counters_quiet(0, 15);
    endtask

    task test_core_reset();
      logic [31:0] value;
      logic [47:0] count;
      logic [127:0] first = random_sid_value();
      session_t       old_sessions [$];
      locator_entry_t old_locators [16];
      int             cleared_lists [6] = '{8, 10, 12, 14, 500, 502};
      int             unmatched;
      standard_tables(16, 24, 10);

      // MID-TRAFFIC CORE RESET
      old_sessions = sessions;
      old_locators = software.locator;
      fork
        traffic(1200, 90, 90, MIX_WORKLOAD);
        begin
          repeat (400) @(negedge clk_core);
          core_reset(6.3);
          @(negedge clk_ahb);
          commit(make_commit(TARGET_SESSION, 5), RESPONSE_ERROR);
          read_queue(value, RESPONSE_ERROR);
          read_counter(0, 0, count, RESPONSE_ERROR);
          sticky_may[STICKY_RELOAD] = 1;
          check_status("core clearing");
          stage({staged_data()[255:64], 32'h1234_5678, staged_data()[31:0]}, 2);
          wait_core_ready();
          repeat (30) @(negedge clk_core);
          check_status("core ready again");
          commit(make_commit(TARGET_LIST, 3), RESPONSE_ERROR);
          check_status("reload refused");
          commit_reload();
          clear_sticky();
          check_status("reload cleared");
          wait_queue_empty();
          check_counters_quiet(0, 15);
          for (int e = 0; e < 15; e++) begin
            push_header(0, wrap_header(entry_sid(old_locators[e], random_argument(e), 1), SHAPE_NONE));
            push_header(1, wrap_header(entry_sid(old_locators[e], random_argument(e), 1), SHAPE_FULL));
          end
          load_locators();
          wait_queue_empty();
        end
      join
      drain();

      // TABLES CLEARED
      foreach (old_sessions[i]) begin
        logic [39:0] argument = old_sessions[i].argument;
        argument[32] = random64() & 1;
        push_header(i % 2, wrap_header(locator_sid(old_sessions[i].locator, argument, 1), SHAPE_FULL));
      end
      traffic(300, 90, 90, MIX_WORKLOAD);
      drain();
      if (class_count[CLASS_MAP1] + class_count[CLASS_MAP2] == 0) fail("no header was mapped before the reset");

      // LISTS CLEARED
      // These lists were loaded before the reset and are not loaded again.
      foreach (cleared_lists[k]) add_session(0, random_argument(0), cleared_lists[k], 0);
      wait_queue_empty();
      for (int k = sessions.size() - 6; k < sessions.size(); k++) begin
        push_header(0, wrap_header(session_sid(k), SHAPE_FULL));
        push_header(1, wrap_header(session_sid(k), SHAPE_NONE));
      end
      drain();
      load_lists(8);
      load_sessions(16, 10);
      wait_queue_empty();

      // CORE RESET WITH A SATURATED LANE AND COMMANDS WAITING
      fork
        traffic(800, 100, 0, MIX_LOOKUP);
        begin
          repeat (60) @(negedge clk_core);
          for (int i = 0; i < 2; i++) add_session(0, random_argument(0), random_list(), 0);
          repeat (100) @(negedge clk_core);
          core_reset(3.0);
          wait_core_ready();
          repeat (30) @(negedge clk_core);
          read_queue(value);
          if (value[10:0] != 0) fail($sformatf("QUEUE %h after a core reset", value));
        end
      join
      drain();

      // FIRST HEADER AFTER core_ready RISES
      unmatched = class_count[CLASS_NOLOC];
      fork
        begin
          core_reset(2.5);
        end
        begin
          repeat (4) @(negedge clk_core);
          for (int i = 0; i < 320; i++) begin
            push_header(0, random_header(MIX_WORKLOAD));
            push_header(1, random_header(MIX_WORKLOAD));
          end
        end
      join
      drain();
      if (class_count[CLASS_NOLOC] == unmatched) fail("no header was taken after the core reset");

      // CORE RESET INSIDE A LONG FABRIC RESET
      commit_reload();
      load_locators();
      wait_queue_empty();
      fabric_reset_low();
      core_reset(3.0);
      wait_core_ready();
      repeat (40) @(negedge clk_core);
      fabric_release_with_write(ADDR_DATA, 32'h0bad_cafe);
      check_status("core reset inside the fabric reset");
      write_list(3, first, 128'h0, RESPONSE_ERROR);
      write_locator(0, make_locator(64'h2001_0db8_000a_0000, 48, 48, 16'h0e01, 64), RESPONSE_ERROR);
      check_status("reload refusals");

      // FABRIC RESET DOES NOT CLEAR THE RELOAD FLAG
      fabric_reset_low();
      repeat (5) @(negedge clk_ahb);
      fabric_release_with_write(ADDR_STATUS, 32'h0);
      check_status("fabric reset with reload set");
      commit_reload();
      check_status("reload cleared again");

      // CORE RESET WHILE AN ACCESS WAITS ON THE CORE
      // The reset is asserted from 6 to 16 ns into a commit, a QUEUE read or a counter
      // read, so that it meets the access before and after the core has answered.
      for (int trial = 0; trial < 20; trial++) begin
        int          kind = trial % 3;
        logic [15:0] address = kind == 0 ? ADDR_COMMIT : (kind == 1 ? ADDR_QUEUE : ADDR_MISS_COUNT + 16'd12);
        logic [31:0] rdata;
        bit          error;
        logic [63:0] misses;
        if (kind == 2) begin
          write_locator(3, make_locator(64'h2001_0db8_000c_0100, 56, 60, 16'hbeef, 100));
          wait_queue_empty();
          for (int i = 0; i <= trial; i++)
            push_header(i % 2, wrap_header(locator_sid(3, random_argument(3), 1), SHAPE_NONE));
          drain();
        end
        misses = miss_count[3];
        fork
          ahb_transfer(kind == 0, address, make_commit(TARGET_LIST, 40 + trial), 3'd2, rdata, error);
          begin
            #(6.0 + 0.5 * trial);
            core_reset(3.0);
          end
        join
        repeat (4) @(negedge clk_core);
        if (core_ready_seen) fail("core_ready still high after a core reset");
        if (error) sticky_must[STICKY_NOT_READY] = 1;
        else if (kind == 1 && rdata != 0) fail($sformatf("QUEUE %h read at a core reset with nothing queued", rdata));
        else if (kind == 2 && 64'(rdata) != misses)
          fail($sformatf("MISS_COUNT[3] %0d read at a core reset, expected %0d", rdata, misses));
        wait_core_ready();

        // The first commit once STATUS shows the core ready is taken.
        wait_status_ready();
        commit_reload();
        check_status("access met by a core reset");
        clear_sticky();
      end

      standard_tables(8, 16, 10);
      traffic(400, 90, 90, MIX_WORKLOAD);
      drain();
      check_counters_quiet(0, 15);
    endtask

    task test_fabric_reset();
      logic [127:0] first = random_sid_value();
      logic [127:0] second = random_sid_value();
      logic [31:0]  value;
      int           list = 20;
      standard_tables(16, 32, 10);
      write_list(list, first, second);
      for (int i = 0; i < 6; i++) add_session(i % 3, random_argument(i % 3), list, 0);
      wait_queue_empty();

      fork
        traffic(2400, 90, 90, MIX_WORKLOAD);
        begin
          repeat (200) @(negedge clk_core);

          // STICKY BITS AND STAGING ACROSS THE RESET
          ahb_write(16'h0030, 32'h0, RESPONSE_ERROR);
          check_status("before the fabric reset");
          first[31:0] = 32'h600d_f00d;
          stage({second, 128'h0}, 8);
          fabric_reset_low();

          // TRANSFERS IN RESET ARE NOT TAKEN
          for (int w = 4; w < 8; w++) ahb_write(ADDR_DATA + 16'(4 * w), 32'(random64()), RESPONSE_ANY);
          ahb_write(ADDR_COMMIT, make_commit(TARGET_LIST, list), RESPONSE_ANY);
          repeat (7) @(negedge clk_ahb);
          fabric_release_with_write(ADDR_DATA, first[31:0]);
          stage({second, first}, 8);
          check_status("after the fabric reset");
          commit(make_commit(TARGET_LIST, list));
          wait_queue_empty();
          check_counter_under_traffic(1, 0);
          check_counter_under_traffic(2, 1);

          // COMMIT IN PROGRESS WHEN THE FABRIC RESET ARRIVES
          stage({128'h0, software.list_first[511]}, 8);
          fork
            commit(make_commit(TARGET_LIST, 511), RESPONSE_ANY, 1);
            begin
              repeat (2) @(negedge clk_ahb);
              fabric_reset_low();
            end
          join
          repeat (3) @(negedge clk_ahb);
          fabric_release_with_write(ADDR_DATA + 16'd8, staged[2]);
          ahb_write(ADDR_DATA + 16'd4, staged[1]);
          check_status("after the interrupted commit");
          wait_queue_empty();
          add_session(0, random_argument(0), list, 0);
          wait_queue_empty();
        end
      join
      traffic(200, 90, 90, MIX_WORKLOAD);
      drain();
      check_counters_quiet(0, 15);
    endtask

    task test_ahb();
      logic [31:0] value;
      logic [127:0] first = random_sid_value();
      standard_tables(16, 32, 10);

      // ERROR RESPONSES
      stage({128'h0, first}, 8);
      ahb_write(ADDR_DATA, 32'hdead_0001, RESPONSE_ERROR, 3'd1);
      ahb_write(ADDR_DATA + 16'd4, 32'hdead_0002, RESPONSE_ERROR, 3'd0);
      ahb_write(ADDR_DATA + 16'd8, 32'hdead_0003, RESPONSE_ERROR, 3'd3);
      ahb_write(ADDR_DATA + 16'd2, 32'hdead_0004, RESPONSE_ERROR);
      ahb_write(ADDR_DATA + 16'd20, 32'hdead_0005, RESPONSE_ERROR, 3'd4);
      ahb_write(ADDR_COMMIT + 16'd1, 32'h1, RESPONSE_ERROR);
      ahb_write(16'h0030, 32'h0, RESPONSE_ERROR);
      ahb_write(16'h00fc, 32'h0, RESPONSE_ERROR);
      ahb_write(16'h0180, 32'h0, RESPONSE_ERROR);
      ahb_write(16'h1000, 32'h0, RESPONSE_ERROR);
      ahb_write(16'h1020, 32'h1, RESPONSE_ERROR);
      ahb_write(16'hf024, 32'h0, RESPONSE_ERROR);
      ahb_write(ADDR_QUEUE, 32'h0, RESPONSE_ERROR);
      ahb_write(ADDR_COUNT_HI, 32'h0, RESPONSE_ERROR);
      ahb_write(ADDR_HIT_COUNT, 32'h0, RESPONSE_ERROR);
      ahb_write(ADDR_MISS_COUNT + 16'h3c, 32'h0, RESPONSE_ERROR);
      ahb_read(ADDR_STATUS, value, RESPONSE_ERROR, 3'd1);
      ahb_read(ADDR_QUEUE + 16'd2, value, RESPONSE_ERROR);
      ahb_read(16'h0034, value, RESPONSE_ERROR);
      ahb_read(16'h1100, value, RESPONSE_ERROR);
      check_status("access errors");
      ahb_write(ADDR_STATUS, 32'h0, RESPONSE_OKAY);
      ahb_write(ADDR_STATUS, 32'h0800, RESPONSE_ERROR, 3'd1);
      check_status("sticky kept");
      clear_sticky();
      check_status("sticky cleared");

      // IGNORED TRANSFERS
      begin
        logic [31:0] rdata;
        bit          error;
        ahb_transfer(1, ADDR_DATA + 16'd12, 32'hffff_ffff, 3'd2, rdata, error, 0, 2'b00);
        ahb_transfer(1, ADDR_DATA + 16'd16, 32'hffff_ffff, 3'd2, rdata, error, 0, 2'b01);
        ahb_transfer(0, ADDR_QUEUE, 32'h0, 3'd2, rdata, error, 0, 2'b00);

        // Transfers to another slave. Were the commit taken, locator 0 would be
        // rebuilt from the staged SID and the traffic below would see it.
        for (int w = 0; w < 4; w++)
          ahb_transfer(1, ADDR_DATA + 16'(4 * w), 32'(random64()), 3'd2, rdata, error, 0, 2'b10, 0);
        ahb_transfer(1, ADDR_COMMIT, make_commit(TARGET_LOCATOR, 0), 3'd2, rdata, error, 0, 2'b10, 0);
        ahb_transfer(0, ADDR_HIT_COUNT, 32'h0, 3'd2, rdata, error, 0, 2'b11, 0);
        ahb_write(16'h0030, 32'h0, RESPONSE_ERROR);
        ahb_transfer(1, ADDR_STATUS, 32'h0f00, 3'd2, rdata, error, 0, 2'b10, 0);
        check_status("unselected transfers");
        clear_sticky();
      end

      // READS THAT RETURN ZERO
      for (int w = 0; w < 9; w++) begin
        ahb_read(ADDR_DATA + 16'(4 * w), value);
        if (value != 0) fail($sformatf("read of %h returned %h", 4 * w, value));
      end

      // STAGED DATA UNCHANGED BY THE REFUSED AND IDLE WRITES
      commit(make_commit(TARGET_LIST, 2));
      for (int i = 0; i < 4; i++) add_session(4, random_argument(4), 2, 0);
      clear_sticky();
      wait_queue_empty();

      // COUNTERS UNDER TRAFFIC AND AT REST
      fork
        traffic(2500, 95, 95, MIX_WORKLOAD);
        begin
          repeat (100) @(negedge clk_core);
          for (int e = 0; e < 16; e++) begin
            check_counter_under_traffic(e, 0);
            check_counter_under_traffic(e, 1);
          end
        end
      join
      drain();
      check_counters_quiet(0, 15);

      // COUNTER CARRY
      // Both lanes hit sessions of locator 9 until its hit counter passes 4,096, while
      // the counter is read back to back.
      focus_locator = 9;
      for (int i = 0; i < 4; i++) add_session(9, random_argument(9), random_list(), i == 3);
      wait_queue_empty();
      focus_done = 0;
      fork
        begin
          traffic(2400, 100, 100, MIX_FOCUS);
          focus_done = 1;
        end
        while (!focus_done) check_counter_under_traffic(9, 0);
      join
      drain();
      if (hit_count[9] < 4096) fail($sformatf("locator 9 reached only %0d hits", hit_count[9]));
      check_counters_quiet(9, 9);
      check_status("end of ahb test");
    endtask

    // HEADER DRIVER
    task core_negedge();
      if (checking) begin
        check_outputs();
        check_ready();
      end
      for (int l = 0; l < LANES; l++) begin
        feed_t item;
        bit    taken;
        item.valid = 0;
        item.data = drive_data[l*640 +: 640];
        if (feed[l].size() > 0) item = feed[l].pop_front();
        drive_valid[l] = item.valid;
        drive_data[l*640 +: 640] = item.data;
        taken = item.valid && checking && core_ready_seen && !core_in_reset;
        if (taken) begin
          flight_t f;
          f.in_edge = edge_count + 1;
          f.header = item.data;
          f.min_point = floor_point[l];
          flight[l].push_back(f);
        end
        if (checking) begin
          slot_t s;
          s.in_edge = edge_count + 1;
          s.state = taken ? 0 : 1;
          slots[l].push_back(s);
          advance_slots(l);
        end
      end
    endtask

    task ahb_idle_check();
      if (checking && !ahb_active && $realtime > ahb_ended_ns &&
          (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave is not ready with OKAY while no transfer is in progress");
    endtask

    task init_state();
      for (int l = 0; l < LANES; l++) begin
        lane_tables[l] = new();
        applied[l] = 0;
        floor_point[l] = 0;
        ceiling_next[l] = 0;
        have_last[l] = 0;
        last_data[l] = '0;
        last_cmd[l] = '0;
      end
      software = new();
      for (int e = 0; e < 16; e++) begin
        hit_count[e] = 0;
        miss_count[e] = 0;
      end
      for (int c = 0; c < 8; c++) class_count[c] = 0;
      for (int w = 0; w < 8; w++) begin
        staged[w] = '0;
        staged_known[w] = 0;
      end
    endtask

    // RUN
    task run();
      real limit_ns = 60000.0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("errors=%d", error_limit));
      rng_state = rng_state ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      void'(random64());
      init_state();

      fork
        begin
          #(limit_ns);
          fail($sformatf("watchdog after %0.0f ns", limit_ns));
          $display("BENCH FAIL watchdog");
          $finish;
        end
      join_none

      start_up();
      case (test_name)
        "workload":     test_workload();
        "random":       test_random();
        "directed":     test_directed();
        "tables":       test_tables();
        "ordering":     test_ordering();
        "saturate":     test_saturate();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "ahb":          test_ahb();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      drain();

      $display("headers out %0d, classes NOLOC %0d NOFUNC %0d MISS %0d STRIP %0d MAP1 %0d MAP2 %0d NOROOM %0d EXCEPT %0d",
               headers_out, class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
               class_count[5], class_count[6], class_count[7]);
      $display("table commands %0d, refused commits %0d, core edges %0d", commands.size(), refused_commits, edge_count);
      $display("FIGURE cycles %0d", edge_count);
      if (window_cycles > 0) begin
        $display("FIGURE throughput_mpps %0d", longint'(1000.0 * window_outputs / (window_cycles * period_ns)));
        $display("FIGURE latency_cycles %0d", max_latency);
      end
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

  endclass

  emap_bench bench = new();

  // DUT INPUTS
  // Only module-level processes write the DUT inputs. The bench procedures live in a
  // class, and Verilator does not pass a write made inside a class method on to the
  // DUT's ports in the same time step.
  always @(negedge clk_core) begin
    bench.core_negedge();
    hin_valid = drive_valid;
    hin_data = drive_data;
  end

  always @(negedge clk_ahb) begin
    #0.01;
    ahb_hresetn = bus_hresetn;
    ahb_hsel = bus_hsel;
    ahb_haddr = bus_haddr;
    ahb_htrans = bus_htrans;
    ahb_hwrite = bus_hwrite;
    ahb_hsize = bus_hsize;
    ahb_hwdata = bus_hwdata;
  end

  // The core reset moves 0.3 of a period after a rising edge, away from both edges.
  always @(posedge clk_core) begin
    #(period_ns * 0.3);
    if (rst_core_n != reset_request_n) begin
      rst_core_n = reset_request_n;
      if (!rst_core_n) begin
        core_assert_edge = edge_count;
        core_in_reset = 1;
        lossy = 1;
      end
      else begin
        core_release_edge = edge_count;
        core_in_reset = 0;
      end
    end
  end

  always @(negedge clk_ahb) begin
    #0.05;
    bench.ahb_idle_check();
  end

  initial bench.run();

endmodule
