`timescale 1ns/1ps

module emap_lane_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic          rst;
  logic          scan_en;
  logic          in_valid;
  logic [639:0]  in_data;
  logic          out_valid;
  logic [639:0]  out_data;
  logic [31:0]   out_cmd;
  logic [15:0]   loc_valid;
  logic [1023:0] loc_prefix;
  logic [1023:0] loc_mask;
  logic [111:0]  loc_length;
  logic [111:0]  loc_function_offset;
  logic [255:0]  loc_function_code;
  logic [111:0]  loc_argument_offset;
  logic          count_hit;
  logic          count_miss;
  logic [3:0]    count_locator;
  logic          slot_free;
  logic          list_hold_free;
  logic          write_session;
  logic          write_list;
  logic [10:0]   write_index;
  logic [255:0]  write_data;
  logic [127:0]  write_session_data;
  logic          clear;
  logic [7:0]    clear_row;

  assign write_session_data = write_data[127:0];

  emap_lane dut (.*);

  // REFERENCE TABLES
  logic [127:0] session_table [0:7][0:255];
  logic [255:0] list_table [0:511];
  logic [8:0]   single_bit_hash_0 [0:43];
  logic [8:0]   single_bit_hash_1 [0:43];

  int errors = 0;
  int headers_sent = 0;
  int headers_checked = 0;
  int class_seen [0:7];

  function automatic logic [8:0] power_of_x(input int exponent, input logic [9:0] polynomial);
    logic [9:0] value;
    value = 10'd1;
    for (int step = 0; step < exponent; step++) begin
      value = value << 1;
      if (value[9])
        value = value ^ polynomial;
    end
    return value[8:0];
  endfunction

  function automatic logic [8:0] table_hash(input logic [43:0] key, input int which);
    logic [8:0] value;
    value = '0;
    for (int position = 0; position < 44; position++)
      if (key[position])
        value = value ^ (which == 0 ? single_bit_hash_0[position] : single_bit_hash_1[position]);
    return value;
  endfunction

  // SID position p is bit 127 - p, and positions past 127 read zero.
  function automatic logic sid_position(input logic [127:0] sid, input int position);
    if (position > 127)
      return 1'b0;
    return sid[127-position];
  endfunction

  function automatic logic [39:0] sid_field(input logic [127:0] sid, input int offset, input int width);
    logic [39:0] value;
    value = '0;
    for (int index = 0; index < width; index++)
      value[width-1-index] = sid_position(sid, offset + index);
    return value;
  endfunction

  function automatic logic [127:0] put_field(input logic [127:0] sid, input int offset, input int width, input logic [39:0] value);
    for (int index = 0; index < width; index++)
      if (offset + index <= 127)
        sid[127-(offset+index)] = value[width-1-index];
    return sid;
  endfunction

  // LOCATOR TABLE AS EACH HEADER SEES IT
  // Stage 3 reads the entry fields two edges after a header is taken, and
  // stage 4 reads the function code one edge later.
  typedef struct {
    logic [15:0]   valid;
    logic [1023:0] prefix;
    logic [111:0]  length;
    logic [111:0]  function_offset;
    logic [255:0]  function_code;
    logic [111:0]  argument_offset;
  } locators_t;

  locators_t seen_locators [int];

  // REFERENCE MODEL
  typedef struct {
    logic [639:0] data;
    logic [31:0]  command;
    int           count;      // 0 none, 1 hit, 2 miss
    logic [3:0]   locator;
  } result_t;

  function automatic result_t reference(input logic [639:0] header, input locators_t table_view);
    result_t      result;
    logic [127:0] sid [0:2];
    logic [127:0] destination;
    logic [7:0]   hel;
    logic [7:0]   routing_type;
    logic [7:0]   sl;
    logic [7:0]   le;
    logic         rh;
    logic         srh;
    int           slot;
    logic [127:0] active;
    int           locator;
    int           length;
    logic [15:0]  function_field;
    logic [39:0]  argument;
    logic [43:0]  key;
    logic [8:0]   hash [0:1];
    int           winner;
    logic [63:0]  entry;
    logic [8:0]   list;
    logic         terminate;
    logic [127:0] s0;
    logic [127:0] s1;
    logic [6:0]   qos;
    logic [127:0] new_sid [0:2];

    result.data = header;
    result.command = '0;
    result.count = 0;
    result.locator = '0;

    destination = header[639:512];
    hel = header[503:496];
    routing_type = header[495:488];
    sl = header[487:480];
    le = header[479:472];
    sid[0] = header[447:320];
    sid[1] = header[319:192];
    sid[2] = header[191:64];
    rh = header[63];

    // header checks
    slot = -1;
    srh = 1'b0;
    active = destination;
    if (rh) begin
      if (routing_type != 8'd4 || 2 * (int'(le) + 1) > int'(hel)) begin
        result.command = {3'd7, 29'd0};
        return result;
      end
      if (sl <= le && sl <= 2) begin
        srh = 1'b1;
        slot = sl;
        active = sid[sl];
      end
      else if (int'(sl) == int'(le) + 1) begin
        srh = 1'b1;
      end
      else begin
        result.command = {3'd7, 29'd0};
        return result;
      end
    end

    // locator match
    locator = -1;
    for (int e = 15; e >= 0; e--) begin
      logic same;
      if (!table_view.valid[e])
        continue;
      length = table_view.length[e*7 +: 7];
      if (length > 64)
        length = 64;
      same = 1'b1;
      for (int position = 0; position < length; position++)
        if (sid_position(active, position) != table_view.prefix[e*64 + 63 - position])
          same = 1'b0;
      if (same)
        locator = e;
    end
    if (locator < 0)
      return result;

    function_field = 16'(sid_field(active, table_view.function_offset[locator*7 +: 7], 16));
    if (function_field != table_view.function_code[locator*16 +: 16]) begin
      result.command = {3'd1, 4'(locator), 25'd0};
      return result;
    end

    argument = sid_field(active, table_view.argument_offset[locator*7 +: 7], 40);
    qos = argument[39:33];
    key = {4'(locator), argument[39:33], 1'b0, argument[31:0]};
    hash[0] = table_hash(key, 0);
    hash[1] = table_hash(key, 1);
    result.locator = 4'(locator);

    winner = -1;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      logic [8:0]   h;
      logic [127:0] row;
      logic [63:0]  half;
      h = hash[candidate / 4];
      row = session_table[candidate][h[7:0]];
      half = h[8] ? row[127:64] : row[63:0];
      if (half[19] && half[63:20] == key) begin
        winner = candidate;
        entry = half;
      end
    end

    if (winner < 0) begin
      result.command = {3'd2, 4'(locator), 18'd0, qos};
      result.count = 2;
      return result;
    end

    result.count = 1;
    list = entry[18:10];
    terminate = entry[9];
    s0 = list_table[list][127:0];
    s1 = list_table[list][255:128];

    if (terminate) begin
      if (!rh || sl == 0)
        result.command = {3'd3, 4'(locator), list, (rh ? 9'(hel) + 9'd6 : 9'd5), qos};
      else
        result.command = {3'd7, 4'(locator), list, 9'd0, qos};
      return result;
    end

    if (s1 == '0) begin
      result.command = {3'd4, 4'(locator), list, 9'd0, qos};
      result.data[639:512] = s0;
      if (slot >= 0)
        result.data[447 - 128*slot -: 128] = s0;
      return result;
    end

    if (!(srh && le <= 1 && int'(hel) == 2 * (int'(le) + 1))) begin
      result.command = {3'd6, 4'(locator), list, 9'd0, qos};
      return result;
    end

    result.command = {3'd5, 4'(locator), list, 9'd2, qos};
    for (int j = 0; j < 3; j++)
      new_sid[j] = sid[j];
    new_sid[sl] = s1;
    if (slot >= 0) begin
      for (int j = int'(sl) + 1; j <= int'(le); j++)
        new_sid[j+1] = sid[j];
      new_sid[sl+1] = s0;
    end
    result.data[639:512] = s0;
    result.data[503:496] = hel + 8'd2;
    result.data[487:480] = sl + 8'd1;
    result.data[479:472] = le + 8'd1;
    result.data[447:320] = new_sid[0];
    result.data[319:192] = new_sid[1];
    result.data[191:64] = new_sid[2];
    return result;
  endfunction

  // SCOREBOARD
  // Headers are looked up in the edge they reach the session memories, five
  // edges after they are taken, so the expectation is formed there.
  logic [639:0] taken_header [int];
  result_t      expected [$];
  int           expected_edge [$];
  int           event_kind [int];
  logic [3:0]   event_locator [int];
  int           edge_count = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (rst) begin
      taken_header.delete();
      seen_locators.delete();
      expected.delete();
      expected_edge.delete();
      event_kind.delete();
    end
    else if (taken_header.exists(edge_count - 5)) begin
      result_t result;
      result = reference(taken_header[edge_count - 5], seen_locators[edge_count - 5]);
      seen_locators.delete(edge_count - 5);
      expected.push_back(result);
      expected_edge.push_back(edge_count - 5);
      event_kind[edge_count + 2] = result.count;
      event_locator[edge_count + 2] = result.locator;
      taken_header.delete(edge_count - 5);
    end

    if (!rst && taken_header.exists(edge_count - 2)) begin
      locators_t view;
      view.valid = loc_valid;
      view.prefix = loc_prefix;
      view.length = loc_length;
      view.function_offset = loc_function_offset;
      view.argument_offset = loc_argument_offset;
      seen_locators[edge_count - 2] = view;
    end
    if (!rst && taken_header.exists(edge_count - 3))
      seen_locators[edge_count - 3].function_code = loc_function_code;

    if (clear) begin
      for (int memory = 0; memory < 8; memory++)
        session_table[memory][clear_row] = '0;
      list_table[clear_row] = '0;
      list_table[256 + clear_row] = '0;
    end
    if (write_session)
      session_table[write_index[10:8]][write_index[7:0]] = write_data[127:0];
    if (write_list)
      list_table[write_index[8:0]] = write_data;

    if (in_valid && !rst) begin
      taken_header[edge_count] = in_data;
      headers_sent++;
    end
  end

  logic [639:0] last_data;
  logic [31:0]  last_command;
  logic         seen_output = 1'b0;

  always @(negedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR edge %0d: output with no header expected", edge_count);
        errors++;
      end
      else begin
        result_t result;
        int      taken;
        result = expected.pop_front();
        taken = expected_edge.pop_front();
        if (edge_count != taken + 11) begin
          $display("ERROR edge %0d: header taken at edge %0d left after %0d edges", edge_count, taken, edge_count - taken + 1);
          errors++;
        end
        if (out_data !== result.data || out_cmd !== result.command) begin
          $display("ERROR edge %0d: header taken at edge %0d", edge_count, taken);
          $display("  command %h expected %h", out_cmd, result.command);
          if (out_data !== result.data)
            $display("  data %h\n  expected %h", out_data, result.data);
          errors++;
        end
        class_seen[result.command[31:29]]++;
        headers_checked++;
      end
      last_data = out_data;
      last_command = out_cmd;
      seen_output = 1'b1;
    end
    else if (seen_output && (out_data !== last_data || out_cmd !== last_command)) begin
      $display("ERROR edge %0d: outputs changed while out_valid is low", edge_count);
      errors++;
    end

    if (!rst) begin
      int kind;
      kind = event_kind.exists(edge_count) ? event_kind[edge_count] : 0;
      if (count_hit !== (kind == 1) || count_miss !== (kind == 2) ||
          (kind != 0 && count_locator !== event_locator[edge_count])) begin
        $display("ERROR edge %0d: counter event hit %b miss %b locator %0d, expected kind %0d", edge_count, count_hit, count_miss, count_locator, kind);
        errors++;
      end
      event_kind.delete(edge_count);
    end
  end

  // LOCATOR TABLE
  task automatic set_locator(input int e, input logic valid, input logic [63:0] prefix, input int length, input int function_offset, input logic [15:0] code, input int argument_offset);
    loc_valid[e] = valid;
    loc_prefix[e*64 +: 64] = prefix;
    loc_length[e*7 +: 7] = 7'(length);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      loc_mask[e*64 + bit_index] = length > 63 - bit_index;
    loc_function_offset[e*7 +: 7] = 7'(function_offset);
    loc_function_code[e*16 +: 16] = code;
    loc_argument_offset[e*7 +: 7] = 7'(argument_offset);
  endtask

  // SESSIONS
  localparam int SESSIONS = 48;

  logic [127:0] session_sid [0:SESSIONS-1];
  int           session_locator [0:SESSIONS-1];

  // An S1 for a list: zero, one half zero, or random.
  function automatic logic [127:0] random_second(input int choice);
    logic [127:0] sid;
    sid = random_sid();
    case (choice % 4)
      0: sid = '0;
      1: sid[127:64] = '0;
      2: sid[63:0] = '0;
      default: ;
    endcase
    return sid;
  endfunction

  function automatic logic [127:0] random_sid();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A SID under locator e, carrying its function code and a random argument.
  function automatic logic [127:0] make_sid(input int e);
    logic [127:0] sid;
    int           length;
    sid = random_sid();
    length = loc_length[e*7 +: 7];
    if (length > 64)
      length = 64;
    for (int position = 0; position < length; position++)
      sid[127-position] = loc_prefix[e*64 + 63 - position];
    sid = put_field(sid, loc_function_offset[e*7 +: 7], 16, {24'd0, loc_function_code[e*16 +: 16]});
    return sid;
  endfunction

  function automatic logic [43:0] key_of(input logic [127:0] sid, input int e);
    logic [39:0] argument;
    argument = sid_field(sid, loc_argument_offset[e*7 +: 7], 40);
    return {4'(e), argument[39:33], 1'b0, argument[31:0]};
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    write_session = 1'b0;
    write_list = 1'b0;
    clear = 1'b0;
  endtask

  task automatic write_row(input int memory, input int row);
    @(negedge clk);
    while (!slot_free) begin
      write_session = 1'b0;
      @(negedge clk);
    end
    write_session = 1'b1;
    write_index = {3'(memory), 8'(row)};
    write_data = {128'd0, session_table[memory][row]};
    @(negedge clk);
    write_session = 1'b0;
  endtask

  task automatic write_list_entry(input int list, input logic [127:0] s0, input logic [127:0] s1);
    @(negedge clk);
    while (!slot_free || !list_hold_free) begin
      write_list = 1'b0;
      @(negedge clk);
    end
    write_list = 1'b1;
    write_index = 11'(list);
    write_data = {s1, s0};
    @(negedge clk);
    write_list = 1'b0;
  endtask

  // Place a session as software does: the first free candidate, whole row rewritten.
  task automatic insert_session(input logic [43:0] key, input int list, input logic terminate, input int copies);
    logic [8:0]  hash [0:1];
    logic [63:0] entry;
    int          placed;
    hash[0] = table_hash(key, 0);
    hash[1] = table_hash(key, 1);
    entry = {key, 1'b1, 9'(list), terminate, 9'($urandom)};
    placed = 0;
    for (int candidate = 0; candidate < 8 && placed < copies; candidate++) begin
      logic [8:0]   h;
      logic [127:0] row;
      h = hash[candidate / 4];
      row = session_table[candidate][h[7:0]];
      if (!(h[8] ? row[83] : row[19])) begin
        if (h[8])
          row[127:64] = entry;
        else
          row[63:0] = entry;
        session_table[candidate][h[7:0]] = row;
        write_row(candidate, h[7:0]);
        placed++;
      end
    end
  endtask

  // HEADERS
  // Shapes of the fixed SRH part: RH, type, LE, SL, HEL.
  typedef struct {
    logic     rh;
    int       routing_type;
    int       le;
    int       sl;
    int       hel;
  } shape_t;

  shape_t shapes [0:15];

  initial begin
    shapes[0]  = '{1'b0, 4, 0, 0, 0};
    shapes[1]  = '{1'b1, 4, 0, 0, 2};
    shapes[2]  = '{1'b1, 4, 1, 0, 4};
    shapes[3]  = '{1'b1, 4, 1, 1, 4};
    shapes[4]  = '{1'b1, 4, 2, 2, 6};
    shapes[5]  = '{1'b1, 4, 2, 1, 6};
    shapes[6]  = '{1'b1, 4, 0, 1, 2};
    shapes[7]  = '{1'b1, 4, 1, 2, 4};
    shapes[8]  = '{1'b1, 4, 2, 3, 6};
    shapes[9]  = '{1'b1, 4, 0, 0, 4};
    shapes[10] = '{1'b1, 4, 1, 1, 2};
    shapes[11] = '{1'b1, 4, 3, 3, 8};
    shapes[12] = '{1'b1, 4, 0, 2, 2};
    shapes[13] = '{1'b1, 3, 0, 0, 2};
    shapes[14] = '{1'b1, 4, 5, 6, 12};
    shapes[15] = '{1'b1, 4, 1, 0, 6};
  end

  function automatic logic [639:0] make_header(input logic [127:0] active, input shape_t shape);
    logic [639:0] header;
    header = {random_sid(), random_sid(), random_sid(), random_sid(), random_sid()};
    header[511:504] = 8'd41;
    header[503:496] = 8'(shape.hel);
    header[495:488] = 8'(shape.routing_type);
    header[487:480] = 8'(shape.sl);
    header[479:472] = 8'(shape.le);
    header[63] = shape.rh;
    if (shape.rh && shape.sl <= shape.le && shape.sl <= 2)
      header[447 - 128*shape.sl -: 128] = active;
    else
      header[639:512] = active;
    return header;
  endfunction

  task automatic send(input logic [639:0] header);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = header;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Pick a header for random traffic, mostly from known sessions.
  function automatic logic [639:0] random_header();
    logic [127:0] active;
    shape_t       shape;
    int           pick;
    int           s;
    pick = $urandom_range(99);
    s = $urandom_range(SESSIONS - 1);
    active = session_sid[s];
    if (pick < 8)
      active = random_sid();
    else if (pick < 14)
      active[$urandom_range(127)] ^= 1'b1;
    else if (pick < 20) begin
      int u_position;
      u_position = loc_argument_offset[session_locator[s]*7 +: 7] + 7;
      if (u_position <= 127)
        active[127 - u_position] ^= 1'b1;
    end
    if ($urandom_range(9) == 0) begin
      shape.rh = 1'b1;
      shape.routing_type = $urandom_range(1) ? 4 : $urandom_range(255);
      shape.le = $urandom_range(255);
      shape.sl = $urandom_range(255);
      shape.hel = $urandom_range(255);
      if ($urandom_range(1)) begin
        shape.le = $urandom_range(3);
        shape.sl = $urandom_range(4);
        shape.hel = $urandom_range(10);
      end
    end
    else
      shape = shapes[$urandom_range(15)];
    return make_header(active, shape);
  endfunction

  // Rewrite a random table entry, in a free slot, while traffic runs.
  task automatic random_write();
    int choice;
    choice = $urandom_range(2);
    if (choice == 0) begin
      int           list;
      logic [127:0] s1;
      list = $urandom_range(511);
      s1 = random_second($urandom_range(5));
      if (slot_free && list_hold_free) begin
        write_list = 1'b1;
        write_index = 11'(list);
        write_data = {s1, random_sid()};
      end
    end
    else if (slot_free) begin
      int           s;
      logic [43:0]  key;
      logic [8:0]   h;
      int           candidate;
      logic [127:0] row;
      s = $urandom_range(SESSIONS - 1);
      key = key_of(session_sid[s], session_locator[s]);
      candidate = $urandom_range(7);
      h = table_hash(key, candidate / 4);
      row = session_table[candidate][h[7:0]];
      if (h[8])
        row[127:64] = {key, 1'b1, 9'($urandom), 1'($urandom_range(3) == 0), 9'd0};
      else
        row[63:0] = {key, $urandom_range(3) != 0, 9'($urandom), 1'($urandom_range(3) == 0), 9'd0};
      write_session = 1'b1;
      write_index = {3'(candidate), h[7:0]};
      write_data = {128'd0, row};
    end
  endtask

  // TEST
  int          seed;
  int          cycles;
  logic        code_pending = 1'b0;
  logic [15:0] pending_code;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    cycles = 4000;
    void'($value$plusargs("cycles=%d", cycles));

    rst = 1'b1;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    write_session = 1'b0;
    write_list = 1'b0;
    write_index = '0;
    write_data = '0;
    clear = 1'b0;
    clear_row = '0;
    loc_valid = '0;
    loc_prefix = '0;
    loc_length = '0;
    loc_mask = '0;
    loc_function_offset = '0;
    loc_function_code = '0;
    loc_argument_offset = '0;
    for (int position = 0; position < 44; position++) begin
      single_bit_hash_0[position] = power_of_x(position, 10'b10_0001_0001);
      single_bit_hash_1[position] = power_of_x(position, 10'b10_0110_1001);
    end
    for (int e = 0; e < 8; e++)
      class_seen[e] = 0;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Clear every row, as the top does after reset.
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      clear = 1'b1;
      clear_row = 8'(row);
    end
    idle_cycle();

    if (slot_free !== 1'b1 || list_hold_free !== 1'b1) begin
      $display("ERROR: write ports not free after reset");
      errors++;
    end

    set_locator(0, 1'b0, 64'h2001_0db8_0001_0000, 48, 48, 16'h0001, 64);
    set_locator(1, 1'b1, 64'h2001_0db8_0001_0000, 48, 48, 16'h0001, 64);
    set_locator(2, 1'b1, 64'h2001_0db8_0000_0000, 32, 32, 16'h00aa, 100);
    set_locator(3, 1'b1, 64'hfc00_0000_0000_0000, 7, 120, 16'h5a00, 0);
    set_locator(4, 1'b1, 64'h3fff_1234_5678_9abc, 100, 64, 16'h1234, 80);
    set_locator(5, 1'b1, 64'h0000_0000_0000_0000, 1, 1, 16'h0f0f, 17);
    set_locator(9, 1'b1, 64'h2400_cafe_0000_0000, 24, 127, 16'h8000, 112);
    set_locator(15, 1'b0, 64'h0, 0, 5, 16'h5555, 100);

    // Sessions and their lists, written through the ports.
    for (int s = 0; s < SESSIONS; s++) begin
      int           e;
      int           list;
      logic         terminate;
      logic [127:0] s1;
      case (s % 6)
        0: e = 1;
        1: e = 2;
        2: e = 3;
        3: e = 4;
        4: e = 5;
        default: e = 9;
      endcase
      session_locator[s] = e;
      session_sid[s] = make_sid(e);
      list = (s * 37 + 5) % 512;
      terminate = (s % 4) == 3;
      s1 = random_second(s % 5);
      insert_session(key_of(session_sid[s], e), list, terminate, (s % 8 == 1) ? 2 : 1);
      write_list_entry(list, random_sid(), s1);
    end
    repeat (4) idle_cycle();

    // Each shape once for every session, back to back.
    for (int s = 0; s < SESSIONS; s++)
      for (int k = 0; k < 16; k++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_data = make_header(session_sid[s], shapes[k]);
      end
    idle_cycle();
    repeat (14) idle_cycle();

    // Random traffic with table writes in free slots. Locator 1 changes now
    // and then under traffic, with its function code written one edge after
    // the other fields, as the locator table does.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      write_session = 1'b0;
      write_list = 1'b0;
      if (code_pending) begin
        loc_function_code[1*16 +: 16] = pending_code;
        code_pending = 1'b0;
      end
      in_valid = $urandom_range(9) != 0;
      in_data = random_header();
      if ($urandom_range(3) == 0)
        random_write();
      if (cycle % 500 == 250 || cycle % 500 == 290) begin
        logic changed;
        changed = cycle % 500 == 250;
        loc_argument_offset[1*7 +: 7] = changed ? 7'd60 : 7'd64;
        pending_code = changed ? 16'h0003 : 16'h0001;
        code_pending = 1'b1;
      end
      if (cycle == cycles / 2) begin
        // The catch-all locator takes every SID that nothing else matched.
        in_valid = 1'b0;
        repeat (14) idle_cycle();
        set_locator(15, 1'b1, 64'h0, 0, 5, 16'h5555, 100);
        set_locator(0, 1'b1, 64'h2001_0db8_0001_0000, 48, 48, 16'h0001, 64);
      end
    end
    idle_cycle();

    // Reset in mid-traffic loses the headers in flight. A list write just
    // before it leaves data in the list holding register.
    write_list_entry(7, random_sid(), random_sid());
    repeat (4) idle_cycle();
    repeat (20) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = random_header();
    end
    @(negedge clk);
    in_valid = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (14) begin
      @(negedge clk);
      if (out_valid !== 1'b0 || count_hit !== 1'b0 || count_miss !== 1'b0) begin
        $display("ERROR: activity after reset");
        errors++;
      end
    end

    // Header in the first cycle after reset.
    send(make_header(session_sid[0], shapes[1]));
    repeat (14) idle_cycle();

    // The clear after a reset of one cycle writes zeros into the lists too,
    // though the holding register had data when the reset came. Sessions
    // written after it find empty lists.
    write_data = '0;
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      clear = 1'b1;
      clear_row = 8'(row);
    end
    idle_cycle();
    for (int s = 0; s < 6; s++) begin
      insert_session(key_of(session_sid[s], session_locator[s]), 7, 1'b0, 1);
      send(make_header(session_sid[s], shapes[0]));
    end
    repeat (14) idle_cycle();

    if (expected.size() != 0) begin
      $display("ERROR: %0d headers never left", expected.size());
      errors++;
    end
    $display("headers sent %0d checked %0d", headers_sent, headers_checked);
    $display("classes NOLOC %0d NOFUNC %0d MISS %0d STRIP %0d MAP1 %0d MAP2 %0d NOROOM %0d EXCEPT %0d",
             class_seen[0], class_seen[1], class_seen[2], class_seen[3], class_seen[4], class_seen[5], class_seen[6], class_seen[7]);
    for (int k = 0; k < 8; k++)
      if (class_seen[k] == 0) begin
        $display("ERROR: class %0d never seen", k);
        errors++;
      end
    if (errors == 0)
      $display("LANE PASS");
    else
      $display("LANE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("LANE FAIL watchdog");
    $finish;
  end

endmodule
