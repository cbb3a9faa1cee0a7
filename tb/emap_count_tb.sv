`timescale 1ns/1ps

module emap_count_tb;
  import emap_ref_pkg::*;

  localparam int LANES = 2;
  localparam int LATENCY = 12;
  localparam int CLEAR_CYCLES = 256;
  localparam int WINDOW = 48;                       // checked headers per lane at each end of the count
  localparam int CROSSING_BIT = 24;                 // first bit of the third counter part
  localparam logic [63:0] CROSSING_COUNT = 64'd1 << CROSSING_BIT;
  localparam longint CROSSING_PAIRS = longint'(CROSSING_COUNT / 2);

  localparam int HIT_LOCATOR = 13;
  localparam int MISS_LOCATOR = 2;
  localparam int SESSION_MEMORY = 5;
  localparam int SESSION_LIST = 77;
  localparam int RESET_LEAD = 6;                    // edges from the crossing pair to the core reset

  // HEADER SHAPES
  localparam int SHAPE_NONE    = 0;
  localparam int SHAPE_FULL    = 1;
  localparam int SHAPE_REDUCED = 2;

  // AHB MAP
  localparam logic [15:0] ADDR_DATA       = 16'h0000;
  localparam logic [15:0] ADDR_COMMIT     = 16'h0020;
  localparam logic [15:0] ADDR_STATUS     = 16'h0024;
  localparam logic [15:0] ADDR_QUEUE      = 16'h0028;
  localparam logic [15:0] ADDR_COUNT_HI   = 16'h002c;
  localparam logic [15:0] ADDR_HIT_COUNT  = 16'h0100;
  localparam logic [15:0] ADDR_MISS_COUNT = 16'h0140;

  // PORTS
  logic                 clk_core = 1'b0;
  logic                 rst_core_n = 1'b0;
  logic [LANES-1:0]     hin_valid = '0;
  logic [LANES*640-1:0] hin_data = '0;
  wire                  core_ready;
  wire  [LANES-1:0]     hout_valid;
  wire  [LANES*640-1:0] hout_data;
  wire  [LANES*32-1:0]  hout_cmd;
  logic                 clk_ahb = 1'b0;
  logic                 ahb_hresetn = 1'b0;
  logic                 ahb_hsel = 1'b0;
  logic [15:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  wire                  ahb_hready;
  wire                  ahb_hreadyout;
  wire                  ahb_hresp;
  wire  [31:0]          ahb_hrdata;
  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = '0;
  wire  [15:0]          scan_out;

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
  real    period_ns = 0.714;
  string  test_name = "hits";
  longint edge_count = 0;

  // CLOCKS
  // Every clk_ahb edge falls on an even picosecond and every clk_core rising edge on an
  // odd one at the standard period, so the two rising edges never meet and the core edge
  // count read just after a clk_ahb edge is exact.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.290;
    forever #1.0 clk_ahb = ~clk_ahb;
  end

  always @(posedge clk_core) edge_count <= edge_count + 1;

  // COUNT STATE
  // Both lanes present a header in every cycle from start_edge to stop_edge, so the
  // headers taken by an edge follow from the edge number alone.
  longint start_edge = 64'h7fff_ffff_ffff_ffff;
  longint stop_edge = 64'h7fff_ffff_ffff_ffff;
  longint crossing_edge = 0;

  function automatic logic [63:0] taken_by(longint edge_number);
    longint last = (edge_number < stop_edge) ? edge_number : stop_edge;
    if (last < start_edge) return 64'd0;
    return 64'(2 * (last - start_edge + 1));
  endfunction

  // MODEL STATE
  typedef enum {OUTCOME_HIT, OUTCOME_MISS, OUTCOME_NOLOC} outcome_t;

  typedef struct {
    bit           valid;
    logic [639:0] header;
    logic [31:0]  command;
  } expect_t;

  emap_tables     software = new();
  locator_entry_t hit_entry;
  locator_entry_t miss_entry;
  logic [39:0]    session_argument;
  outcome_t       window_outcome = OUTCOME_HIT;
  logic [639:0]   bulk_header [LANES];
  expect_t        bulk_expect [LANES];

  // FAILURES
  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, %0.3f ns, core edge %0d)", message, test_name, $realtime, edge_count);
    $fatal(1, "%s", message);
  endtask

  // CORE TIMING
  // Long waits are one delay followed by a few clock edges, so that the count itself
  // costs the bench nothing per cycle. The task returns at the falling edge after
  // rising edge target.
  task automatic wait_core_edge(longint target);
    if (edge_count + 3 < target) #(real'(target - edge_count - 3) * period_ns);
    do @(negedge clk_core);
    while (edge_count < target);
    if (edge_count != target) fail($sformatf("timing slipped to core edge %0d, meant %0d", edge_count, target));
  endtask

  task automatic wait_ahb_after(longint target);
    wait_core_edge(target);
    @(posedge clk_ahb);
    #0.2;
  endtask

  // AHB MASTER
  // A transfer starts when called, so its address phase is taken at the next clk_ahb
  // edge. Callers normally start just after an edge. The slave's outputs are sampled
  // 0.2 ns after each clk_ahb edge, which is what the slave holds at the next one.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output longint request_edge, output longint answer_edge);
    bit error_first = 0;
    if (ahb_hreadyout !== 1'b1) fail($sformatf("address phase to %h while HREADYOUT is low", address));
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_ahb);
    #0.2;
    request_edge = edge_count;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0) fail("HREADYOUT is unknown");
      if (ahb_hresp === 1'b1) error_first = 1;
      else if (ahb_hresp !== 1'b0) fail("HRESP is unknown during wait states");
      else if (error_first) fail("ERROR response interrupted by an OKAY cycle");
      waits++;
      if (waits > 1000) fail($sformatf("AHB transfer to %h never completed", address));
      @(posedge clk_ahb);
      #0.2;
    end
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("HRESP is unknown");
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && !error_first) fail($sformatf("one-cycle ERROR response to %h", address));
    if (!error && error_first) fail($sformatf("ERROR response to %h ended with OKAY", address));
    if (!write && !error && ^rdata === 1'bx) fail($sformatf("read of %h returned unknown bits", address));
    @(posedge clk_ahb);
    #0.2;
    answer_edge = edge_count;
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    longint      request_edge;
    longint      answer_edge;
    ahb_transfer(1, address, data, rdata, error, waits, request_edge, answer_edge);
    if (error != expect_error)
      fail($sformatf("write of %h to %h got %s", data, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit     error;
    int     waits;
    longint request_edge;
    longint answer_edge;
    ahb_transfer(0, address, 32'h0, data, error, waits, request_edge, answer_edge);
    if (error != expect_error) fail($sformatf("read of %h got %s", address, error ? "ERROR" : "OKAY"));
  endtask

  // TABLE WRITES
  task automatic commit(logic [1:0] target, logic [11:0] index, logic [255:0] data, int words);
    table_command_t command;
    for (int w = 0; w < words; w++) ahb_write(ADDR_DATA + 16'(4 * w), data[32 * w +: 32]);
    command.commit = commit_word(target, index);
    command.data = data;
    ahb_write(ADDR_COMMIT, command.commit);
    software.apply(command);
  endtask

  task automatic wait_queue_empty();
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      ahb_read(ADDR_QUEUE, value);
      if (value[10:0] == 0) return;
    end
    fail($sformatf("QUEUE still %h after 200 reads", value));
  endtask

  function automatic locator_entry_t make_locator(logic [63:0] prefix, int length, int function_offset,
                                                  logic [15:0] code, int argument_offset);
    locator_entry_t entry;
    entry.valid = 1'b1;
    entry.prefix = prefix;
    entry.length = 7'(length);
    entry.function_offset = 7'(function_offset);
    entry.function_code = code;
    entry.argument_offset = 7'(argument_offset);
    return entry;
  endfunction

  // The hit session sits in candidate 5, which is addressed by the second hash.
  task automatic load_tables();
    logic [43:0]  key;
    logic [8:0]   hash;
    logic [127:0] row;
    logic [127:0] first_sid = {8'hfc, 24'h00_0d01, 96'h0123_4567_89ab_cdef_0246_8ace};
    logic [127:0] second_sid = {8'hfc, 24'h00_0d02, 96'hfedc_ba98_7654_3210_1357_9bdf};

    hit_entry = make_locator(64'h2001_0db8_00d0_0000, 44, 48, 16'h0e0d, 64);
    miss_entry = make_locator(64'hfc00_0002_0000_0000, 32, 32, 16'h0202, 56);
    session_argument = {6'h2a, 1'b1, 1'b0, 32'h5e55_0d13};

    if (test_name == "hits") begin
      commit(TARGET_LOCATOR, 12'(HIT_LOCATOR), encode_locator(hit_entry), 4);
      commit(TARGET_LIST, 12'(SESSION_LIST), {second_sid, first_sid}, 8);
      key = session_key(4'(HIT_LOCATOR), session_argument);
      hash = candidate_hash(key, SESSION_MEMORY);
      row = '0;
      row[64 * hash[8] +: 64] = session_entry(key, 1'b1, 9'(SESSION_LIST), 1'b0);
      commit(TARGET_SESSION, {1'b0, 3'(SESSION_MEMORY), hash[7:0]}, {128'h0, row}, 4);
    end
    else commit(TARGET_LOCATOR, 12'(MISS_LOCATOR), encode_locator(miss_entry), 4);
    wait_queue_empty();
  endtask

  // HEADERS
  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] entry_sid(locator_entry_t entry, logic [39:0] argument);
    logic [127:0] sid = random128();
    sid = put_sid_field(sid, 0, int'(entry.length), entry.prefix >> (64 - int'(entry.length)));
    sid = put_sid_field(sid, int'(entry.function_offset), 16, 64'(entry.function_code));
    sid = put_sid_field(sid, int'(entry.argument_offset), 40, 64'(argument));
    return sid;
  endfunction

  // The U bit of a hit varies, because the session key ignores it.
  function automatic logic [127:0] active_sid();
    logic [39:0] argument;
    if (test_name == "hits") begin
      argument = session_argument;
      argument[32] = $urandom % 2;
      return entry_sid(hit_entry, argument);
    end
    argument = {$urandom % 256, $urandom};
    return entry_sid(miss_entry, argument);
  endfunction

  // Some full SRHs carry TLVs, which turn MAP2 into NOROOM.
  function automatic logic [639:0] wrap_header(logic [127:0] active, int shape);
    logic [639:0] header;
    int           last_entry = $urandom % 3;
    int           segments_left = $urandom % (last_entry + 1);
    int           ext_len = 2 * (last_entry + 1);
    for (int i = 0; i < 20; i++) header[32 * i +: 32] = $urandom;
    header[63] = 1'b1;
    header[495:488] = 8'd4;
    if (shape == SHAPE_NONE) begin
      header[63] = 1'b0;
      header[639:512] = active;
      return header;
    end
    if (shape == SHAPE_REDUCED) begin
      last_entry = $urandom % 2;
      segments_left = last_entry + 1;
      ext_len = 2 * (last_entry + 1);
      header[639:512] = active;
    end
    else begin
      if ($urandom % 4 == 0) ext_len = ext_len + 1 + $urandom % 6;
      header = set_sid(header, segments_left, active);
    end
    header[503:496] = 8'(ext_len);
    header[487:480] = 8'(segments_left);
    header[479:472] = 8'(last_entry);
    return header;
  endfunction

  function automatic expect_t expect_header(logic [639:0] header);
    lookup_result_t result = software.lookup(header);
    expect_t        item;
    bit             wanted;
    item.valid = 1'b1;
    item.header = result.header;
    item.command = result.command;
    case (window_outcome)
      OUTCOME_HIT:  wanted = result.hit && result.locator == 4'(HIT_LOCATOR);
      OUTCOME_MISS: wanted = result.miss && result.locator == 4'(MISS_LOCATOR);
      default:      wanted = result.command[31:29] == CLASS_NOLOC;
    endcase
    if (!wanted) begin
      $display("BENCH FAIL bench header %h gives command %h", header, result.command);
      $fatal(1, "bench header outside its class");
    end
    return item;
  endfunction

  task automatic make_bulk();
    for (int l = 0; l < LANES; l++) begin
      bulk_header[l] = wrap_header(active_sid(), l == 0 ? SHAPE_FULL : SHAPE_NONE);
      bulk_expect[l] = expect_header(bulk_header[l]);
    end
  endtask

  // OUTPUT WINDOW
  // Starts at a clk_core falling edge. Both lanes get a random header in each of the
  // given cycles and then the bulk header, which stays on the inputs when the task
  // returns. The outputs seen at a falling edge belong to the header driven LATENCY
  // falling edges before.
  task automatic header_window(int cycles, bit busy_before);
    expect_t pending [LANES][$];
    expect_t idle;
    idle.valid = 1'b0;
    idle.header = '0;
    idle.command = '0;
    for (int l = 0; l < LANES; l++)
      repeat (LATENCY) pending[l].push_back(busy_before ? bulk_expect[l] : idle);

    for (int i = 0; i < cycles + LATENCY; i++) begin
      for (int l = 0; l < LANES; l++) begin
        expect_t      due = pending[l].pop_front();
        logic [639:0] header;
        if (!due.valid && hout_valid[l] !== 1'b0)
          fail($sformatf("lane %0d hout_valid is %b with no header due", l, hout_valid[l]));
        if (due.valid && (hout_valid[l] !== 1'b1 || hout_data[640 * l +: 640] !== due.header ||
                          hout_cmd[32 * l +: 32] !== due.command))
          fail($sformatf("lane %0d output valid %b cmd %h data %h, expected cmd %h data %h", l, hout_valid[l],
                         hout_cmd[32 * l +: 32], hout_data[640 * l +: 640], due.command, due.header));
        if (i < cycles) begin
          header = wrap_header(active_sid(), $urandom % (SHAPE_REDUCED + 1));
          pending[l].push_back(expect_header(header));
        end
        else begin
          header = bulk_header[l];
          pending[l].push_back(bulk_expect[l]);
        end
        hin_data[640 * l +: 640] = header;
      end
      hin_valid = '1;
      @(negedge clk_core);
    end
  endtask

  // COUNTER READS
  function automatic string counter_name(bit miss, int locator);
    string kind = "HIT";
    if (miss) kind = "MISS";
    return $sformatf("%s_COUNT[%0d]", kind, locator);
  endfunction

  task automatic read_count(bit miss, int locator, output logic [47:0] value, output longint request_edge,
                            output longint answer_edge);
    logic [15:0] address = (miss ? ADDR_MISS_COUNT : ADDR_HIT_COUNT) + 16'(4 * locator);
    logic [31:0] low;
    logic [31:0] high;
    bit          error;
    int          waits;
    longint      high_request;
    longint      high_answer;
    ahb_transfer(0, address, 32'h0, low, error, waits, request_edge, answer_edge);
    if (error) fail($sformatf("counter read of %h got ERROR", address));
    ahb_transfer(0, ADDR_COUNT_HI, 32'h0, high, error, waits, high_request, high_answer);
    if (error) fail("COUNT_HI read got ERROR");
    if (high[31:16] != 0) fail($sformatf("COUNT_HI %h has bits above 15 set", high));
    value = {high[15:0], low};
  endtask

  // The value must lie between the headers out at the request, which have all been
  // counted, and the headers in at the answer, which are all that can have been.
  task automatic check_count(bit miss, int locator);
    logic [47:0] value;
    longint      request_edge;
    longint      answer_edge;
    logic [63:0] low_bound;
    logic [63:0] high_bound;
    string       name = counter_name(miss, locator);
    read_count(miss, locator, value, request_edge, answer_edge);
    low_bound = taken_by(request_edge - LATENCY);
    high_bound = taken_by(answer_edge);
    $display("%s read %0d (bit %0d %b), bounds %0d to %0d, core edges %0d to %0d from the crossing", name,
             value, CROSSING_BIT, value[CROSSING_BIT], low_bound, high_bound, request_edge - crossing_edge, answer_edge - crossing_edge);
    if (low_bound >= CROSSING_COUNT && high_bound < 2 * CROSSING_COUNT && value[CROSSING_BIT] !== 1'b1)
      fail($sformatf("%s read %0d after the count passed %0d, bit %0d clear", name, value, CROSSING_COUNT,
                     CROSSING_BIT));
    if (64'(value) < low_bound || 64'(value) > high_bound)
      fail($sformatf("%s read %0d, outside %0d to %0d", name, value, low_bound, high_bound));
  endtask

  // Back-to-back reads from first_edge until a read starts after last_edge.
  task automatic read_burst(bit miss, int locator, longint first_edge, longint last_edge);
    wait_ahb_after(first_edge);
    while (edge_count <= last_edge) check_count(miss, locator);
  endtask

  task automatic check_quiet_count(bit miss, int locator, logic [63:0] expected);
    logic [47:0] value;
    longint      request_edge;
    longint      answer_edge;
    read_count(miss, locator, value, request_edge, answer_edge);
    $display("%s read %0d with the lanes idle", counter_name(miss, locator), value);
    if (64'(value) != expected)
      fail($sformatf("%s read %0d, expected %0d", counter_name(miss, locator), value, expected));
  endtask

  // START-UP
  task automatic start_up();
    logic [31:0] status;
    longint      release_edge;
    repeat (8) @(negedge clk_core);
    if (core_ready !== 1'b0) fail("core_ready is not low in reset");
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    release_edge = edge_count;
    @(posedge clk_ahb);
    #0.2;
    ahb_hresetn = 1'b1;
    wait (core_ready === 1'b1);
    if (edge_count - release_edge < CLEAR_CYCLES || edge_count - release_edge > CLEAR_CYCLES + 16)
      fail($sformatf("core_ready rose %0d edges after the core reset ended", edge_count - release_edge));
    for (int i = 0; i < 50; i++) begin
      @(posedge clk_ahb);
      #0.2;
      ahb_read(ADDR_STATUS, status);
      if (status[0]) break;
    end
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %h after power-up, expected ready and reload", status));
    commit(TARGET_RELOAD, 12'h0, '0, 0);
  endtask

  // HIT COUNT
  // The count passes 2^24 at crossing_edge. Reads are taken early, across the carry
  // into the second part, and in a burst across the carry into the third.
  task automatic test_hits();
    window_outcome = OUTCOME_HIT;
    load_tables();
    make_bulk();
    check_quiet_count(0, HIT_LOCATOR, 0);

    @(negedge clk_core);
    start_edge = edge_count + 1;
    crossing_edge = start_edge + CROSSING_PAIRS - 1;
    fork
      begin
        header_window(WINDOW, 0);
        wait_core_edge(crossing_edge + 60);
        header_window(WINDOW, 1);
      end
      begin
        wait_ahb_after(start_edge + 100);
        check_count(0, HIT_LOCATOR);
        read_burst(0, HIT_LOCATOR, start_edge + 2000, start_edge + 2100);
        read_burst(0, HIT_LOCATOR, crossing_edge - 200, crossing_edge + 200);
      end
    join

    @(negedge clk_core);
    hin_valid = '0;
    stop_edge = edge_count;
    repeat (LATENCY + 4) @(negedge clk_core);
    if (hout_valid !== '0) fail("hout_valid still high after the last header");
    @(posedge clk_ahb);
    #0.2;
    check_quiet_count(0, HIT_LOCATOR, taken_by(stop_edge));
  endtask

  // MISS COUNT AND CORE RESET
  // The pair that takes the miss count to 2^24 is taken at crossing_edge. The reset
  // falls RESET_LEAD edges later and lasts one cycle, so that it acts in the last stages
  // of that pair's flight, where the count and its carries settle.
  task automatic test_misses();
    logic [31:0] status;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    longint      request_edge;
    longint      answer_edge;
    longint      release_edge;

    window_outcome = OUTCOME_MISS;
    load_tables();
    make_bulk();
    check_quiet_count(1, MISS_LOCATOR, 0);

    @(negedge clk_core);
    start_edge = edge_count + 1;
    crossing_edge = start_edge + CROSSING_PAIRS - 1;
    fork
      begin
        header_window(WINDOW, 0);
        wait_core_edge(crossing_edge - 150);
        header_window(WINDOW, 1);
      end
      begin
        wait_ahb_after(start_edge + 100);
        check_count(1, MISS_LOCATOR);
        read_burst(1, MISS_LOCATOR, start_edge + 2000, start_edge + 2100);
        read_burst(1, MISS_LOCATOR, crossing_edge - 400, crossing_edge - 250);
      end
    join

    // ONE-CYCLE CORE RESET
    wait_core_edge(crossing_edge + RESET_LEAD - 1);
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    release_edge = edge_count;

    // The read is started at once, so its address phase is the first clk_ahb edge
    // after the reset rises.
    ahb_transfer(0, ADDR_MISS_COUNT + 16'(4 * MISS_LOCATOR), 32'h0, rdata, error, waits, request_edge,
                 answer_edge);
    $display("MISS_COUNT[%0d] read at core edge %0d from the crossing got %s after %0d wait states",
             MISS_LOCATOR, request_edge - crossing_edge, error ? "ERROR" : "OKAY", waits);
    if (!error) fail($sformatf("MISS_COUNT[%0d] read in the first cycle after a core reset got OKAY (%h)",
                               MISS_LOCATOR, rdata));
    if (core_ready !== 1'b0) fail("core_ready still high after the core reset");

    // CLEAR
    // Headers stay on the inputs and must be discarded until core_ready rises.
    @(negedge clk_core);
    while (core_ready !== 1'b1) begin
      if (hout_valid !== '0) fail("hout_valid high while the core is clearing");
      if (edge_count - release_edge > CLEAR_CYCLES + 16) fail("core_ready never rose after the core reset");
      @(negedge clk_core);
    end
    if (edge_count - release_edge < CLEAR_CYCLES)
      fail($sformatf("core_ready rose %0d edges after the core reset ended", edge_count - release_edge));

    // The locator table is clear, so the same headers now find no locator.
    software.clear();
    window_outcome = OUTCOME_NOLOC;
    make_bulk();
    header_window(WINDOW, 0);

    for (int i = 0; i < 50; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0]) break;
    end
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %h after the core reset, expected ready and reload", status));
    if (!status[8]) fail($sformatf("STATUS %h without the not-ready sticky bit", status));
    check_quiet_count(1, MISS_LOCATOR, 0);

    @(negedge clk_core);
    hin_valid = '0;
    repeat (LATENCY + 4) @(negedge clk_core);
    if (hout_valid !== '0) fail("hout_valid still high after the last header");
  endtask

  // RUN
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    limit_ns = real'(CROSSING_PAIRS + 20000) * period_ns + 20000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
      end
    join_none

    start_up();
    case (test_name)
      "hits":   test_hits();
      "misses": test_misses();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    $display("core edges %0d, %0d from the start of the count", edge_count, edge_count - start_edge);
    $display("BENCH PASS");
    $finish;
  end

endmodule
