`timescale 1ns/1ps
// Unit test of the AHB registers, the mailbox, the command queue and the table writer.
module emap_ahb_tb #(
  parameter int LANES = 2
);

  localparam logic [LANES-1:0] ALL_LANES = '1;
  localparam logic [LANES-1:0] LANE_0 = LANES'(1);
  localparam logic [LANES-1:0] LANE_1 = LANES'(2);
  localparam logic [LANES-1:0] NO_LANES = '0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;

  always #0.357 clk_core = !clk_core;
  always #1.0 clk_ahb = !clk_ahb;

  // DESIGN
  logic                 rst_core_n = 1'b0;
  logic [LANES-1:0]     hin_valid = '0;
  logic [LANES*640-1:0] hin_data = '0;
  logic                 core_ready;
  logic [LANES-1:0]     hout_valid;
  logic [LANES*640-1:0] hout_data;
  logic [LANES*32-1:0]  hout_cmd;
  logic                 ahb_hresetn = 1'b0;
  logic                 ahb_hsel = 1'b0;
  logic [15:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = 2'b00;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [31:0]          ahb_hrdata;
  logic [15:0]          scan_out;

  assign ahb_hready = ahb_hreadyout;

  emap #(
    .LANES (LANES)
  ) dut (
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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_DATA0 = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0020;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0024;
  localparam logic [15:0] ADDRESS_QUEUE = 16'h0028;
  localparam logic [15:0] ADDRESS_COUNT_HI = 16'h002C;
  localparam logic [15:0] ADDRESS_HIT = 16'h0100;
  localparam logic [15:0] ADDRESS_MISS = 16'h0140;

  localparam logic [31:0] STATUS_READY = 32'h001;
  localparam logic [31:0] STATUS_RELOAD = 32'h002;
  localparam logic [31:0] STATUS_NOT_READY = 32'h100;
  localparam logic [31:0] STATUS_FULL = 32'h200;
  localparam logic [31:0] STATUS_RELOAD_ERROR = 32'h400;
  localparam logic [31:0] STATUS_ACCESS = 32'h800;

  // CHECKS
  int failures = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      $display("FAIL %s", message);
      failures++;
    end
  endtask

  // CORE CYCLES
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  // LANE OUTPUT RECORDS
  // The stub lane reports each table write and each locator report as one
  // output cycle. The record arrays always have two rows, because the
  // simulator mishandles an array of one queue.
  logic [31:0]  record_cmd  [2][$];
  logic [255:0] record_data [2][$];
  int           record_cycle [2][$];
  int           last_record_cycle;
  int           records_before_ready = 0;

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (hout_valid[lane]) begin
        record_cmd[lane].push_back(hout_cmd[lane*32 +: 32]);
        record_data[lane].push_back(hout_data[lane*640 +: 256]);
        record_cycle[lane].push_back(core_cycle);
      end
    end
  end

  task automatic expect_record(input int lane, input logic [31:0] cmd, input logic [255:0] data, input string message,
                               input logic check_data = 1'b1);
    int waited = 0;
    while ((record_cmd[lane].size() == 0) && (waited < 200)) begin
      @(negedge clk_core);
      waited++;
    end
    if (record_cmd[lane].size() == 0) begin
      check(1'b0, $sformatf("%s: lane %0d reported nothing", message, lane));
    end else begin
      logic [31:0]  seen_cmd;
      logic [255:0] seen_data;
      seen_cmd = record_cmd[lane].pop_front();
      seen_data = record_data[lane].pop_front();
      last_record_cycle = record_cycle[lane].pop_front();
      check(seen_cmd === cmd, $sformatf("%s: lane %0d cmd %h, expected %h", message, lane, seen_cmd, cmd));
      check(!check_data || (seen_data === data), $sformatf("%s: lane %0d data %h, expected %h", message, lane, seen_data, data));
    end
  endtask

  task automatic expect_no_records(input string message);
    for (int lane = 0; lane < LANES; lane++) begin
      check(record_cmd[lane].size() == 0, $sformatf("%s: lane %0d has %0d unexpected reports", message, lane, record_cmd[lane].size()));
    end
  endtask

  // AHB MASTER
  // One transfer at a time. Inputs change at the falling edge and outputs
  // are sampled there, so the data phase ends at the next rising edge.
  logic release_reset_with_address = 1'b0;
  int   last_wait_cycles;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int   cycles;
    logic saw_error_first;
    @(negedge clk_ahb);
    if (release_reset_with_address) begin
      ahb_hresetn = 1'b1;
      release_reset_with_address = 1'b0;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    check(ahb_hreadyout, "address phase presented while HREADYOUT is low");
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'hFFFC;
    ahb_hwdata = write_data;
    cycles = 0;
    saw_error_first = 1'b0;
    while (!ahb_hreadyout && (cycles < 500)) begin
      if (ahb_hresp) begin
        saw_error_first = 1'b1;
      end
      @(negedge clk_ahb);
      cycles++;
    end
    check(cycles < 500, $sformatf("transfer to %h never completed", address));
    last_wait_cycles = cycles;
    read_data = ahb_hrdata;
    error = ahb_hresp;
    check(!error || saw_error_first, $sformatf("ERROR to %h without its first cycle", address));
    @(posedge clk_ahb);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input logic expect_error, input string message);
    logic [31:0] read_data;
    logic        error;
    ahb_transfer(1'b1, address, data, 3'd2, read_data, error);
    check(error === expect_error, $sformatf("%s: write to %h gave %s", message, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input logic expect_error, input string message);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, data, error);
    check(error === expect_error, $sformatf("%s: read of %h gave %s", message, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string message);
    logic [31:0] data;
    ahb_read(address, data, 1'b0, message);
    check(data === expected, $sformatf("%s: read %h from %h, expected %h", message, data, address, expected));
  endtask

  task automatic clear_sticky;
    ahb_write(ADDRESS_STATUS, 32'hF00, 1'b0, "sticky clear");
  endtask

  task automatic write_staging(input logic [255:0] data);
    for (int word = 0; word < 8; word++) begin
      ahb_write(ADDRESS_DATA0 + 16'(word * 4), data[word*32 +: 32], 1'b0, "staging write");
    end
  endtask

  task automatic commit(input logic [1:0] target, input logic [11:0] index, input logic expect_error, input string message);
    ahb_write(ADDRESS_COMMIT, {16'd0, index, 2'b00, target}, expect_error, message);
  endtask

  task automatic wait_ahb(input int cycles);
    repeat (cycles) @(posedge clk_ahb);
  endtask

  // Waits for core_ready and for its synchroniser on the AHB side.
  task automatic wait_core_ready;
    int cycles = 0;
    while (!core_ready && (cycles < 2000)) begin
      @(posedge clk_core);
      cycles++;
    end
    check(core_ready, "core_ready never rose");
    wait_ahb(4);
  endtask

  task automatic saturate(input logic [LANES-1:0] lanes);
    @(negedge clk_core);
    hin_valid = lanes;
    hin_data = '0;
  endtask

  // HEADER EVENTS
  task automatic send_events(input int cycles, input logic [LANES*640-1:0] data, input logic [LANES-1:0] lanes);
    @(negedge clk_core);
    hin_valid = lanes;
    hin_data = data;
    repeat (cycles) @(negedge clk_core);
    hin_valid = '0;
    hin_data = '0;
  endtask

  function automatic logic [LANES*640-1:0] event_header(input logic hit, input logic miss, input logic [3:0] locator,
                                                         input int lane);
    logic [LANES*640-1:0] data;
    data = '0;
    data[lane*640 +: 8] = {2'b00, locator, miss, hit};
    return data;
  endfunction

  function automatic logic [LANES*640-1:0] probe_header(input logic [3:0] entry);
    logic [LANES*640-1:0] data;
    data = '0;
    data[11:0] = {entry, 8'h80};
    return data;
  endfunction

  // WATCHDOG
  initial begin
    #400000;
    $display("FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

  // CORE RESET DURING A COMMIT
  // Started together with a commit. The third falling edge falls in the
  // first cycle of the wait for the core.
  event core_reset_during_commit;

  initial begin
    forever begin
      @(core_reset_during_commit);
      repeat (3) @(negedge clk_ahb);
      check(!ahb_hreadyout && !ahb_hresp, "commit not waiting on the core");
      #0.5;
      rst_core_n = 1'b0;
      repeat (10) @(posedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
    end
  end

  // EVENTS DURING A COUNTER READ
  event count_in_background;
  logic counting_done = 1'b0;

  initial begin
    @(count_in_background);
    send_events(770, event_header(1'b1, 1'b0, 4'd9, 0) | event_header(1'b1, 1'b0, 4'd9, 1), ALL_LANES);
    counting_done = 1'b1;
  end

  // SEQUENCE
  logic [31:0]  data;
  logic [255:0] staging;
  logic [255:0] session_row;
  logic         error;
  int           ready_cycles;
  int           release_cycle;
  int           mask_lengths [7] = '{0, 1, 44, 63, 64, 65, 127};
  int           early_records;

  initial begin
    // Reset of both domains, with AHB traffic during the clear.
    wait_ahb(8);
    @(negedge clk_ahb);
    ahb_hresetn = 1'b1;
    #3.3;
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    commit(2'd3, 12'd0, 1'b1, "commit while clearing");
    ahb_read(ADDRESS_QUEUE, data, 1'b1, "queue read while clearing");
    ahb_read(ADDRESS_HIT, data, 1'b1, "counter read while clearing");

    // Headers presented during the clear are discarded, and the first one
    // with core_ready high is taken.
    @(negedge clk_core);
    hin_valid = LANE_0;
    hin_data = probe_header(4'd0);
    while (!core_ready) begin
      @(negedge clk_core);
    end
    ready_cycles = core_cycle - release_cycle;
    early_records = record_cmd[0].size();
    @(negedge clk_core);
    hin_valid = '0;
    check(early_records == 0, "a header presented before core_ready was reported");
    check((ready_cycles >= 256) && (ready_cycles <= 262), $sformatf("core_ready after %0d cycles", ready_cycles));
    expect_record(0, {2'b11, 30'd0}, 256'd0, "first header after core_ready", 1'b0);
    repeat (4) @(negedge clk_core);
    expect_no_records("single header after core_ready");
    wait_ahb(4);

    // STATUS after reset, and W1C.
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD | STATUS_NOT_READY, "status after reset");
    ahb_write(ADDRESS_STATUS, 32'h000, 1'b0, "status write of zeros");
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD | STATUS_NOT_READY, "status keeps sticky bits");
    clear_sticky();
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD, "status after clear");

    // ERROR responses to size, alignment, address and direction.
    ahb_transfer(1'b1, ADDRESS_DATA0, 32'd1, 3'd0, data, error);
    check(error, "byte write gave OKAY");
    ahb_transfer(1'b0, ADDRESS_STATUS, 32'd0, 3'd1, data, error);
    check(error, "halfword read gave OKAY");
    ahb_read(16'h0026, data, 1'b1, "misaligned read");
    ahb_write(16'h0002, 32'd0, 1'b1, "misaligned write");
    ahb_read(16'h0030, data, 1'b1, "unmapped 0x030");
    ahb_read(16'h00FC, data, 1'b1, "unmapped 0x0FC");
    ahb_read(16'h0180, data, 1'b1, "unmapped 0x180");
    ahb_read(16'h1024, data, 1'b1, "unmapped 0x1024");
    ahb_read(16'h8100, data, 1'b1, "unmapped 0x8100");
    ahb_write(ADDRESS_QUEUE, 32'd0, 1'b1, "write to QUEUE");
    ahb_write(ADDRESS_COUNT_HI, 32'd0, 1'b1, "write to COUNT_HI");
    ahb_write(ADDRESS_HIT + 16'h3C, 32'd0, 1'b1, "write to HIT_COUNT");
    ahb_write(ADDRESS_MISS, 32'd0, 1'b1, "write to MISS_COUNT");
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD | STATUS_ACCESS, "status after access errors");
    clear_sticky();
    expect_read(ADDRESS_DATA0 + 16'h1C, 32'd0, "DATA7 reads zero");
    expect_read(ADDRESS_COMMIT, 32'd0, "COMMIT reads zero");
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD, "reads of DATA and COMMIT take no error");

    // Reload flag, then target 3.
    for (int word = 0; word < 8; word++) begin
      staging[word*32 +: 32] = 32'h1000_0001 * (word + 1);
    end
    write_staging(staging);
    commit(2'd0, 12'h123, 1'b1, "session commit with reload set");
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD | STATUS_RELOAD_ERROR, "reload error");
    clear_sticky();
    commit(2'd3, 12'd0, 1'b0, "target 3");
    wait_ahb(4);
    expect_read(ADDRESS_STATUS, STATUS_READY, "reload cleared");
    repeat (20) @(negedge clk_core);
    expect_no_records("refused commit or target 3");

    // Session row commit reaches both lanes' write ports.
    commit(2'd0, {1'b0, 3'd5, 8'h3A}, 1'b0, "session commit");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b01, 19'd0, 3'd5, 8'h3A}, staging, "session write");
    end

    // SID list commit. Upper index bits are ignored.
    staging[127:0] = 128'h2001_0db8_0000_0000_0000_0000_0000_00aa;
    staging[255:128] = 128'h2001_0db8_0000_0000_0000_0000_0000_00bb;
    write_staging(staging);
    commit(2'd1, 12'hFC5, 1'b0, "list commit");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b10, 19'd0, 11'h7C5}, staging, "list write");
    end

    // Two list commits wait behind a saturated lane and then go out back to
    // back, spaced by the lane's list holding register.
    saturate(ALL_LANES);
    commit(2'd1, 12'h001, 1'b0, "first queued list commit");
    commit(2'd1, 12'h002, 1'b0, "second queued list commit");
    saturate(NO_LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b10, 19'd0, 11'h001}, staging, "first queued list write");
      expect_record(lane, {2'b10, 19'd0, 11'h002}, staging, "second queued list write");
    end

    // Locator commit, read back through a probe header.
    staging = '0;
    staging[63:0] = 64'hfc00_1234_5678_9abc;
    staging[95:64] = {1'b1, 8'd0, 7'd72, 1'b0, 7'd48, 1'b0, 7'd44};
    staging[127:96] = {16'hffff, 16'hbeef};
    write_staging(staging);
    commit(2'd2, 12'hFF3, 1'b0, "locator commit");
    repeat (4) @(negedge clk_core);
    send_events(1, probe_header(4'd3), LANE_0);
    expect_record(0, {2'b11, 13'd0, 1'b1, 12'd0, 4'd3},
                  {98'd0, 16'hbeef, 7'd72, 7'd48, 64'hffff_ffff_fff0_0000, 64'hfc00_1234_5678_9abc}, "locator entry 3");
    send_events(1, probe_header(4'd4), LANE_0);
    expect_record(0, {2'b11, 13'd0, 1'b0, 12'd0, 4'd4}, 256'd0, "locator entry 4 stays invalid", 1'b0);

    // The table keeps a mask decoded from the length, and lengths past 64
    // compare the whole prefix.
    foreach (mask_lengths[k]) begin
      logic [63:0] mask;
      mask = '0;
      for (int position = 0; position < 64 && position < mask_lengths[k]; position++) begin
        mask[63 - position] = 1'b1;
      end
      staging[70:64] = 7'(mask_lengths[k]);
      write_staging(staging);
      commit(2'd2, 12'h00A, 1'b0, "locator commit of a prefix length");
      repeat (4) @(negedge clk_core);
      send_events(1, probe_header(4'd10), LANE_0);
      expect_record(0, {2'b11, 13'd0, 1'b1, 12'd0, 4'd10},
                    {98'd0, 16'hbeef, 7'd72, 7'd48, mask, 64'hfc00_1234_5678_9abc},
                    $sformatf("mask of prefix length %0d", mask_lengths[k]));
    end
    record_cmd[0].delete();
    record_data[0].delete();
    record_cycle[0].delete();

    // A session write queued behind a locator write waits three cycles, and
    // the locator write waits for the session write ahead of it.
    saturate(ALL_LANES);
    staging = '0;
    staging[95:64] = {1'b1, 8'd0, 7'd8, 1'b0, 7'd16, 1'b0, 7'd0};
    write_staging(staging);
    commit(2'd0, 12'h005, 1'b0, "session commit ahead of a locator commit");
    commit(2'd2, 12'h006, 1'b0, "queued locator commit");
    commit(2'd0, 12'h006, 1'b0, "session commit behind a locator commit");
    saturate(NO_LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b01, 19'd0, 11'h005}, staging, "session write ahead of the locator write");
      expect_record(lane, {2'b01, 19'd0, 11'h006}, staging, "session write after the claim block");
    end

    // A locator write waits until the slower lane has applied every earlier
    // command. Lane 1 stays saturated while lane 0 probes the entry.
    if (LANES > 1) begin
      saturate(ALL_LANES);
      staging = '0;
      staging[95:64] = {1'b1, 8'd0, 7'd8, 1'b0, 7'd16, 1'b0, 7'd0};
      write_staging(staging);
      commit(2'd0, 12'h008, 1'b0, "session commit ahead of a locator commit");
      commit(2'd2, 12'h007, 1'b0, "locator commit behind a saturated lane");
      saturate(LANE_1);
      expect_record(0, {2'b01, 19'd0, 11'h008}, staging, "lane 0 applies its session write");
      repeat (10) @(negedge clk_core);
      hin_valid = ALL_LANES;
      hin_data = probe_header(4'd7);
      @(negedge clk_core);
      hin_data = '0;
      expect_record(0, {2'b11, 13'd0, 1'b0, 12'd0, 4'd7}, 256'd0, "locator entry 7 waits for lane 1", 1'b0);
      saturate(NO_LANES);
      expect_record(1, {2'b01, 19'd0, 11'h008}, staging, "lane 1 applies its session write");
      repeat (4) @(negedge clk_core);
      send_events(1, probe_header(4'd7), LANE_0);
      expect_record(0, {2'b11, 13'd0, 1'b1, 12'd0, 4'd7}, 256'd0, "locator entry 7 after both lanes", 1'b0);
    end

    // Queue full while both lanes are saturated, then each lane drains alone.
    saturate(ALL_LANES);
    session_row = {8{32'h5a5a_0000}};
    write_staging(session_row);
    for (int command = 0; command < 4; command++) begin
      commit(2'd0, 12'h010 + 12'(command), 1'b0, "commit into a saturated lane");
    end
    expect_read(ADDRESS_QUEUE, (LANES > 1) ? 32'h444 : 32'h044, "queue with four commands");
    commit(2'd0, 12'h020, 1'b1, "commit into a full queue");
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_FULL, "full error");
    clear_sticky();
    repeat (20) @(negedge clk_core);
    expect_no_records("saturated lanes");
    // A lane that leaves saturation applies its waiting commands in the
    // first free slots, one a cycle.
    saturate(LANE_1);
    for (int command = 0; command < 4; command++) begin
      int previous_cycle;
      previous_cycle = last_record_cycle;
      expect_record(0, {2'b01, 19'd0, 11'h010 + 11'(command)}, session_row, "lane 0 drains alone");
      check((command == 0) || (last_record_cycle == previous_cycle + 1),
            $sformatf("session write %0d of lane 0 came %0d cycles after the one before", command, last_record_cycle - previous_cycle));
    end
    wait_ahb(2);
    expect_read(ADDRESS_QUEUE, (LANES > 1) ? 32'h404 : 32'h000, "lane 1 still has four to apply");
    saturate(NO_LANES);
    if (LANES > 1) begin
      for (int command = 0; command < 4; command++) begin
        expect_record(1, {2'b01, 19'd0, 11'h010 + 11'(command)}, session_row, "lane 1 drains");
      end
    end
    wait_ahb(2);
    expect_read(ADDRESS_QUEUE, 32'h000, "queue empty");
    expect_no_records("after both lanes drained");

    // Counter reads. Lane 0 hits locator 2 for ten cycles, lane 1 for seven
    // of them, and lane 1 then misses locator 5 three times.
    send_events(7, event_header(1'b1, 1'b0, 4'd2, 0) | event_header(1'b1, 1'b0, 4'd2, 1), ALL_LANES);
    send_events(3, event_header(1'b1, 1'b0, 4'd2, 0), LANE_0);
    send_events(3, event_header(1'b0, 1'b1, 4'd5, 1), LANE_1);
    repeat (6) @(negedge clk_core);
    expect_read(ADDRESS_HIT + 16'h08, (LANES > 1) ? 32'd17 : 32'd10, "hit counter of locator 2");
    expect_read(ADDRESS_COUNT_HI, 32'd0, "counter high word");
    expect_read(ADDRESS_MISS + 16'h14, (LANES > 1) ? 32'd3 : 32'd0, "miss counter of locator 5");
    expect_read(ADDRESS_HIT + 16'h14, 32'd0, "hit counter of locator 5");
    expect_read(ADDRESS_MISS + 16'h08, 32'd0, "miss counter of locator 2");
    expect_no_records("counter events");

    // Carry from the low part of a counter into the middle part, with both
    // lanes adding in the same cycle and a read while the count moves.
    send_events(32000, event_header(1'b1, 1'b0, 4'd9, 0) | event_header(1'b1, 1'b0, 4'd9, 1), ALL_LANES);
    -> count_in_background;
    ahb_read(ADDRESS_HIT + 16'h24, data, 1'b0, "counter read while it moves");
    check((data >= 32'(LANES * 32000)) && (data <= 32'(LANES * 32770)), $sformatf("moving counter read %0d", data));
    wait (counting_done);
    repeat (6) @(negedge clk_core);
    expect_read(ADDRESS_HIT + 16'h24, 32'(LANES * 32770), "hit counter past the low part");
    expect_read(ADDRESS_COUNT_HI, 32'd0, "high word past the low part");

    // Core reset while a commit waits on the core.
    -> core_reset_during_commit;
    commit(2'd0, 12'h077, 1'b1, "commit across a core reset");
    expect_read(ADDRESS_STATUS, STATUS_RELOAD | STATUS_NOT_READY, "status during the clear");
    commit(2'd3, 12'd0, 1'b1, "commit during the clear");
    wait_core_ready();

    // The core may have applied the commit just before its reset took effect.
    // The clear then overwrites it, so such a write is allowed here.
    for (int lane = 0; lane < LANES; lane++) begin
      if ((record_cmd[lane].size() != 0) && (record_cmd[lane][0] == {2'b01, 19'd0, 11'h077})) begin
        void'(record_cmd[lane].pop_front());
        void'(record_data[lane].pop_front());
        void'(record_cycle[lane].pop_front());
      end
    end
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD | STATUS_NOT_READY, "status after the core reset");
    clear_sticky();
    expect_read(ADDRESS_HIT + 16'h08, 32'd0, "hit counter cleared by the core reset");
    send_events(1, probe_header(4'd3), LANE_0);
    expect_record(0, {2'b11, 13'd0, 1'b0, 12'd0, 4'd3}, 256'd0, "locator entry 3 cleared by the core reset", 1'b0);
    record_cmd[0].delete();
    record_data[0].delete();
    record_cycle[0].delete();
    expect_no_records("core reset drops the commit");

    // Fabric reset while a session commit waits on the core. The first access
    // after the reset is a staging write, which must wait until the mailbox
    // has finished the exchange by itself.
    commit(2'd3, 12'd0, 1'b0, "target 3 after the core reset");
    staging = {8{32'hc3c3_0000}};
    write_staging(staging);
    ahb_read(16'h0030, data, 1'b1, "sticky before the fabric reset");
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDRESS_COMMIT;
    ahb_hwrite = 1'b1;
    @(negedge clk_ahb);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = {16'd0, 12'h004, 4'd0};
    @(negedge clk_ahb);
    check(!ahb_hreadyout, "session commit completed without wait states");
    ahb_hresetn = 1'b0;
    release_reset_with_address = 1'b1;
    ahb_write(ADDRESS_DATA0, 32'hc3c3_00ff, 1'b0, "staging write in the first cycle after the fabric reset");
    check(last_wait_cycles > 0, "staging write after the fabric reset took no wait states");
    expect_read(ADDRESS_STATUS, STATUS_READY, "fabric reset cleared the sticky bits");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b01, 19'd0, 11'h004}, staging, "commit across the fabric reset completes in the core");
    end
    staging[31:0] = 32'hc3c3_00ff;
    commit(2'd0, 12'h001, 1'b0, "commit after the fabric reset");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b01, 19'd0, 11'h001}, staging, "staging data kept across the fabric reset");
    end

    // Fabric reset with the bus idle, then a commit in the first cycle after it.
    @(negedge clk_ahb);
    ahb_hresetn = 1'b0;
    @(negedge clk_ahb);
    check(ahb_hreadyout && !ahb_hresp, "HREADYOUT low during the fabric reset");
    wait_ahb(2);
    release_reset_with_address = 1'b1;
    commit(2'd0, 12'h002, 1'b0, "commit in the first cycle after a fabric reset");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_record(lane, {2'b01, 19'd0, 11'h002}, staging, "commit after an idle fabric reset");
    end

    // A core reset of a single cycle, while a lane holds a command that it
    // cannot apply. The command is lost, and the clear still writes zeros.
    commit(2'd3, 12'd0, 1'b0, "target 3 before the short core reset");
    saturate(ALL_LANES);
    commit(2'd0, 12'h003, 1'b0, "session commit held by a saturated lane");
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    saturate(NO_LANES);
    repeat (4) @(negedge clk_core);
    check(!core_ready, "core_ready stayed high through the short core reset");
    wait_core_ready();
    expect_no_records("short core reset");
    clear_sticky();
    expect_read(ADDRESS_STATUS, STATUS_READY | STATUS_RELOAD, "status after the short core reset");

    repeat (20) @(negedge clk_core);
    expect_no_records("end of test");
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL with %0d failures", failures);
    end
    $finish;
  end

endmodule
