module emap_ref_check;
  import emap_ref_pkg::*;

  int errors = 0;
  logic [63:0] rng = 64'h6a09e667f3bcc909;

  function automatic logic [63:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic logic [127:0] random_sid();
    return {next_random(), next_random()};
  endfunction

  task automatic expect_equal(string name, logic [639:0] seen, logic [639:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("MISMATCH %s\n  seen     %h\n  expected %h", name, seen, expected);
    end
  endtask

  // ORDER OF X MODULO A DEGREE-9 POLYNOMIAL
  function automatic int order_of_x(logic [8:0] low_terms);
    logic [8:0] power = 9'h002;
    for (int k = 1; k <= 511; k++) begin
      if (power == 9'h001) return k;
      power = power[8] ? ({power[7:0], 1'b0} ^ low_terms) : {power[7:0], 1'b0};
    end
    return 0;
  endfunction

  initial begin
    emap_tables     tables;
    table_command_t command;
    locator_entry_t entry;
    lookup_result_t result;
    logic [127:0]   prefix_sid;
    logic [127:0]   active;
    logic [127:0]   s0;
    logic [127:0]   s1;
    logic [127:0]   a;
    logic [127:0]   c;
    logic [127:0]   other;
    logic [39:0]    argument;
    logic [43:0]    key;
    logic [8:0]     h;
    logic [639:0]   header;
    logic [639:0]   expected;
    logic [63:0]    metadata;

    tables = new();

    // HASHES
    if (order_of_x(POLY_H0) != 511) begin errors++; $display("h0 polynomial is not primitive"); end
    if (order_of_x(POLY_H1) != 511) begin errors++; $display("h1 polynomial is not primitive"); end
    if (hash0(44'h1a5) != 9'h1a5 || hash1(44'h0ff) != 9'h0ff) begin
      errors++;
      $display("short keys must hash to themselves");
    end
    if (hash0(44'h200) != 9'h011 || hash1(44'h200) != 9'h069) begin
      errors++;
      $display("x^9 reduces wrongly");
    end
    for (int i = 0; i < 1000; i++) begin
      automatic logic [43:0] x = next_random();
      automatic logic [43:0] y = next_random();
      if (hash0(x ^ y) != (hash0(x) ^ hash0(y)) || hash1(x ^ y) != (hash1(x) ^ hash1(y))) begin
        errors++;
        $display("hash is not linear for %h %h", x, y);
        break;
      end
    end
    if (session_key(4'h3, 40'hab_ffff_ffff) != session_key(4'h3, 40'haa_ffff_ffff)) begin
      errors++;
      $display("U must not change the key");
    end

    // TABLE SET-UP
    entry = '0;
    entry.valid = 1;
    entry.prefix = 64'h2001_0db8_0001_0000;
    entry.length = 7'd48;
    entry.function_offset = 7'd48;
    entry.function_code = 16'h0040;
    entry.argument_offset = 7'd64;
    command.commit = commit_word(TARGET_LOCATOR, 12'd2);
    command.data = encode_locator(entry);
    tables.apply(command);

    argument = {6'd9, 1'b1, 1'b0, 32'h0001_2345};
    key = session_key(4'd2, argument);
    prefix_sid = 128'h2001_0db8_0001_0040_0000_0000_0000_0000;
    active = put_sid_field(prefix_sid, 64, 40, {24'b0, argument});
    s0 = 128'hfc00_0000_0000_0000_0000_0000_0000_00aa;
    s1 = 128'hfc00_0000_0000_0000_0000_0000_0000_00bb;
    a = active;
    c = 128'hfc00_0000_0000_0000_0000_0000_0000_00cc;
    other = 128'h3fff_0000_0000_0000_0000_0000_0000_0001;
    metadata = 64'h8000_0000_dead_beef;

    h = hash1(key);
    command.commit = commit_word(TARGET_SESSION, {1'b0, 3'd5, h[7:0]});
    command.data = '0;
    if (h[8]) command.data[127:64] = session_entry(key, 1'b1, 9'd7, 1'b0);
    else command.data[63:0] = session_entry(key, 1'b1, 9'd7, 1'b0);
    tables.apply(command);
    command.commit = commit_word(TARGET_LIST, 12'd7);
    command.data = {s1, s0};
    tables.apply(command);

    // MAP2 WITH LE = 1, SL = 1
    header = make_header(other, 8'd41, 8'd4, 8'd4, 8'd1, 8'd1, 8'h00, 16'h1234, c, a, '0, metadata);
    result = tables.lookup(header);
    expected = make_header(s0, 8'd41, 8'd6, 8'd4, 8'd2, 8'd2, 8'h00, 16'h1234, c, s1, s0, metadata);
    expect_equal("map2 full srh header", result.header, expected);
    expect_equal("map2 full srh command", result.command,
                 command_word(CLASS_MAP2, 4'd2, 9'd7, 9'd2, argument));

    // MAP2 WITH A REDUCED SRH
    header = make_header(a, 8'd41, 8'd2, 8'd4, 8'd1, 8'd0, 8'h00, 16'h0, c, other, other, metadata);
    result = tables.lookup(header);
    expected = make_header(s0, 8'd41, 8'd4, 8'd4, 8'd2, 8'd1, 8'h00, 16'h0, c, s1, other, metadata);
    expect_equal("map2 reduced header", result.header, expected);

    // MAP2 WITH LE = 1, SL = 0
    header = make_header(other, 8'd41, 8'd4, 8'd4, 8'd0, 8'd1, 8'h00, 16'h0, a, c, other, metadata);
    result = tables.lookup(header);
    expected = make_header(s0, 8'd41, 8'd6, 8'd4, 8'd1, 8'd2, 8'h00, 16'h0, s1, s0, c, metadata);
    expect_equal("map2 sl 0 header", result.header, expected);

    // NOROOM WITH A TLV, WITHOUT AN SRH, WITH LE = 2
    header = make_header(other, 8'd41, 8'd6, 8'd4, 8'd1, 8'd1, 8'h00, 16'h0, c, a, other, metadata);
    result = tables.lookup(header);
    expect_equal("noroom tlv", result.command, command_word(CLASS_NOROOM, 4'd2, 9'd7, 9'd0, argument));
    header = make_header(a, 8'd41, 8'd6, 8'd4, 8'd1, 8'd1, 8'h00, 16'h0, c, a, other, {1'b0, metadata[62:0]});
    result = tables.lookup(header);
    expect_equal("noroom no srh", result.command, command_word(CLASS_NOROOM, 4'd2, 9'd7, 9'd0, argument));
    expect_equal("noroom unchanged", result.header, header);
    header = make_header(other, 8'd41, 8'd6, 8'd4, 8'd2, 8'd2, 8'h00, 16'h0, c, other, a, metadata);
    result = tables.lookup(header);
    expect_equal("noroom le 2", result.command, command_word(CLASS_NOROOM, 4'd2, 9'd7, 9'd0, argument));

    // MAP1 WITH AND WITHOUT A SLOT
    command.commit = commit_word(TARGET_LIST, 12'd7);
    command.data = {128'b0, s0};
    tables.apply(command);
    header = make_header(other, 8'd41, 8'd6, 8'd4, 8'd2, 8'd2, 8'h00, 16'h0, c, other, a, metadata);
    result = tables.lookup(header);
    expected = set_sid(header, 2, s0);
    expected[639:512] = s0;
    expect_equal("map1 slot", result.header, expected);
    expect_equal("map1 command", result.command, command_word(CLASS_MAP1, 4'd2, 9'd7, 9'd0, argument));
    header = make_header(a, 8'd41, 8'd2, 8'd4, 8'd1, 8'd0, 8'h00, 16'h0, c, other, other, metadata);
    result = tables.lookup(header);
    expected = header;
    expected[639:512] = s0;
    expect_equal("map1 reduced", result.header, expected);

    // U IS IGNORED
    header = make_header(put_sid_field(a, 64 + 7, 1, 1), 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'h0, 16'h0,
                         c, c, c, 64'h0);
    result = tables.lookup(header);
    if (result.command[31:29] != CLASS_MAP1) begin errors++; $display("U = 1 must hit"); end

    // TERMINATE
    h = hash1(key);
    command.commit = commit_word(TARGET_SESSION, {1'b0, 3'd5, h[7:0]});
    command.data = '0;
    if (h[8]) command.data[127:64] = session_entry(key, 1'b1, 9'd7, 1'b1);
    else command.data[63:0] = session_entry(key, 1'b1, 9'd7, 1'b1);
    tables.apply(command);
    header = make_header(a, 8'd41, 8'd0, 8'd4, 8'd0, 8'd0, 8'h0, 16'h0, c, c, c, 64'h0);
    result = tables.lookup(header);
    expect_equal("strip no srh", result.command, command_word(CLASS_STRIP, 4'd2, 9'd7, 9'd5, argument));
    header = make_header(other, 8'd41, 8'd6, 8'd4, 8'd0, 8'd1, 8'h0, 16'h0, a, c, c, metadata);
    result = tables.lookup(header);
    expect_equal("strip srh", result.command, command_word(CLASS_STRIP, 4'd2, 9'd7, 9'd12, argument));
    header = make_header(other, 8'd41, 8'd4, 8'd4, 8'd1, 8'd1, 8'h0, 16'h0, c, a, c, metadata);
    result = tables.lookup(header);
    expect_equal("terminate with sl 1", result.command, command_word(CLASS_EXCEPT, 4'd2, 9'd7, 9'd0, argument));
    if (!result.hit) begin errors++; $display("terminate exception counts as a hit"); end
    header = make_header(a, 8'd41, 8'd4, 8'd3, 8'd0, 8'd1, 8'h0, 16'h0, a, c, c, metadata);
    result = tables.lookup(header);
    expect_equal("routing type 3", result.command, {CLASS_EXCEPT, 29'b0});

    // HEADER CHECKS
    header = make_header(other, 8'd41, 8'd3, 8'd4, 8'd0, 8'd1, 8'h0, 16'h0, a, c, c, metadata);
    result = tables.lookup(header);
    expect_equal("short hel", result.command, {CLASS_EXCEPT, 29'b0});
    header = make_header(a, 8'd41, 8'd4, 8'd4, 8'd3, 8'd1, 8'h0, 16'h0, a, c, c, metadata);
    result = tables.lookup(header);
    expect_equal("sl above le + 1", result.command, {CLASS_EXCEPT, 29'b0});
    header = make_header(a, 8'd41, 8'd10, 8'd4, 8'd3, 8'd4, 8'h0, 16'h0, a, c, c, metadata);
    result = tables.lookup(header);
    expect_equal("sl 3", result.command, {CLASS_EXCEPT, 29'b0});
    header = make_header(a, 8'd41, 8'd0, 8'd4, 8'd7, 8'd9, 8'h0, 16'h0, c, c, c, 64'h0);
    result = tables.lookup(header);
    expect_equal("type 4 without rh", result.command, command_word(CLASS_STRIP, 4'd2, 9'd7, 9'd5, argument));

    // LOCATOR CLASSES
    header = make_header(put_sid_field(a, 48, 16, 16'h0041), 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'h0,
                         16'h0, c, c, c, 64'h0);
    result = tables.lookup(header);
    expect_equal("nofunc", result.command, {CLASS_NOFUNC, 4'd2, 25'b0});
    header = make_header(other, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'h0, 16'h0, c, c, c, 64'h0);
    result = tables.lookup(header);
    expect_equal("noloc", result.command, 32'h0);
    header = make_header(put_sid_field(a, 96, 8, 8'ha5), 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'h0,
                         16'h0, c, c, c, 64'h0);
    result = tables.lookup(header);
    if (result.command[31:29] != CLASS_MISS || !result.miss) begin errors++; $display("miss expected"); end

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d", errors);
    $finish;
  end

endmodule
