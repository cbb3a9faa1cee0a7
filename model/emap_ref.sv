package emap_ref_pkg;

  // OUTCOME CLASSES
  localparam logic [2:0] CLASS_NOLOC  = 3'd0;
  localparam logic [2:0] CLASS_NOFUNC = 3'd1;
  localparam logic [2:0] CLASS_MISS   = 3'd2;
  localparam logic [2:0] CLASS_STRIP  = 3'd3;
  localparam logic [2:0] CLASS_MAP1   = 3'd4;
  localparam logic [2:0] CLASS_MAP2   = 3'd5;
  localparam logic [2:0] CLASS_NOROOM = 3'd6;
  localparam logic [2:0] CLASS_EXCEPT = 3'd7;

  // COMMIT TARGETS
  localparam logic [1:0] TARGET_SESSION = 2'd0;
  localparam logic [1:0] TARGET_LIST    = 2'd1;
  localparam logic [1:0] TARGET_LOCATOR = 2'd2;
  localparam logic [1:0] TARGET_RELOAD  = 2'd3;

  // HASH POLYNOMIALS, LOW TERMS BELOW X^9
  localparam logic [8:0] POLY_H0 = 9'h011;  // x^9 + x^4 + 1
  localparam logic [8:0] POLY_H1 = 9'h069;  // x^9 + x^6 + x^5 + x^3 + 1

  typedef struct packed {
    logic        valid;
    logic [63:0] prefix;
    logic [6:0]  length;
    logic [6:0]  function_offset;
    logic [6:0]  argument_offset;
    logic [15:0] function_code;
  } locator_entry_t;

  typedef struct packed {
    logic [31:0]  commit;
    logic [255:0] data;             // DATA7 down to DATA0
  } table_command_t;

  typedef struct packed {
    logic [639:0] header;
    logic [31:0]  command;
    logic         lookup;           // the header read the session memories
    logic         hit;
    logic         miss;
    logic [3:0]   locator;
  } lookup_result_t;

  // HEADER FIELDS
  function automatic logic [127:0] header_da(logic [639:0] header);
    return header[639:512];
  endfunction

  function automatic logic [127:0] header_sid(logic [639:0] header, int index);
    return header[447 - 128 * index -: 128];
  endfunction

  function automatic logic [639:0] set_sid(logic [639:0] header, int index, logic [127:0] sid);
    logic [639:0] result = header;
    result[447 - 128 * index -: 128] = sid;
    return result;
  endfunction

  function automatic logic [639:0] make_header(logic [127:0] da, logic [7:0] next_header,
                                               logic [7:0] ext_len, logic [7:0] routing_type,
                                               logic [7:0] segments_left, logic [7:0] last_entry,
                                               logic [7:0] flags, logic [15:0] tag,
                                               logic [127:0] sid0, logic [127:0] sid1,
                                               logic [127:0] sid2, logic [63:0] metadata);
    return {da, next_header, ext_len, routing_type, segments_left, last_entry, flags, tag,
            sid0, sid1, sid2, metadata};
  endfunction

  // SID FIELDS BY POSITION
  // Position p of a SID is bit 127 - p. Positions past 127 read as zero.
  function automatic logic [15:0] sid_field16(logic [127:0] sid, int position);
    logic [255:0] extended = {sid, 128'b0} << position;
    return extended[255:240];
  endfunction

  function automatic logic [39:0] sid_field40(logic [127:0] sid, int position);
    logic [255:0] extended = {sid, 128'b0} << position;
    return extended[255:216];
  endfunction

  function automatic logic [127:0] put_sid_field(logic [127:0] sid, int position, int width,
                                                 logic [63:0] value);
    logic [255:0] mask = ({192'b0, 64'hffff_ffff_ffff_ffff >> (64 - width)} << (256 - width)) >> position;
    logic [255:0] field = ({192'b0, value} << (256 - width)) >> position;
    return (sid & ~mask[255:128]) | (field[255:128] & mask[255:128]);
  endfunction

  function automatic bit prefix_matches(logic [127:0] sid, locator_entry_t entry);
    int          length = (entry.length > 64) ? 64 : int'(entry.length);
    logic [63:0] mask = ~(64'hffff_ffff_ffff_ffff >> length);
    return ((sid[127:64] ^ entry.prefix) & mask) == 64'b0;
  endfunction

  // SESSION KEY AND HASHES
  function automatic logic [43:0] session_key(logic [3:0] locator, logic [39:0] argument);
    return {locator, argument[39:33], 1'b0, argument[31:0]};
  endfunction

  function automatic logic [8:0] poly_remainder(logic [43:0] key, logic [8:0] low_terms);
    logic [8:0] remainder = '0;
    logic       carry;
    for (int i = 43; i >= 0; i--) begin
      carry = remainder[8];
      remainder = {remainder[7:0], key[i]};
      if (carry) remainder = remainder ^ low_terms;
    end
    return remainder;
  endfunction

  function automatic logic [8:0] hash0(logic [43:0] key);
    return poly_remainder(key, POLY_H0);
  endfunction

  function automatic logic [8:0] hash1(logic [43:0] key);
    return poly_remainder(key, POLY_H1);
  endfunction

  function automatic logic [8:0] candidate_hash(logic [43:0] key, int candidate);
    return (candidate < 4) ? hash0(key) : hash1(key);
  endfunction

  // SESSION ENTRY
  function automatic logic [63:0] session_entry(logic [43:0] key, logic valid,
                                                logic [8:0] list, logic terminate);
    return {key, valid, list, terminate, 9'b0};
  endfunction

  function automatic logic [43:0] entry_key(logic [63:0] entry);
    return entry[63:20];
  endfunction

  function automatic logic entry_valid(logic [63:0] entry);
    return entry[19];
  endfunction

  // COMMAND WORD
  function automatic logic [31:0] command_word(logic [2:0] outcome, logic [3:0] locator,
                                               logic [8:0] list, logic [8:0] length,
                                               logic [39:0] argument);
    return {outcome, locator, list, length, argument[39:34], argument[33]};
  endfunction

  function automatic logic [31:0] commit_word(logic [1:0] target, logic [11:0] index);
    return {16'b0, index, 2'b0, target};
  endfunction

  function automatic locator_entry_t decode_locator(logic [255:0] data);
    locator_entry_t entry;
    entry.prefix          = data[63:0];
    entry.length          = data[70:64];
    entry.function_offset = data[78:72];
    entry.argument_offset = data[86:80];
    entry.valid           = data[95];
    entry.function_code   = data[111:96];
    return entry;
  endfunction

  function automatic logic [255:0] encode_locator(locator_entry_t entry);
    logic [255:0] data = '0;
    data[63:0]   = entry.prefix;
    data[70:64]  = entry.length;
    data[78:72]  = entry.function_offset;
    data[86:80]  = entry.argument_offset;
    data[95]     = entry.valid;
    data[111:96] = entry.function_code;
    return data;
  endfunction

  // ONE LANE'S TABLES
  class emap_tables;
    logic [127:0]   session [8][256];
    logic [127:0]   list_first [512];
    logic [127:0]   list_second [512];
    locator_entry_t locator [16];

    function new();
      clear();
    endfunction

    function void clear();
      for (int m = 0; m < 8; m++) begin
        for (int r = 0; r < 256; r++) session[m][r] = '0;
      end
      for (int i = 0; i < 512; i++) begin
        list_first[i]  = '0;
        list_second[i] = '0;
      end
      for (int e = 0; e < 16; e++) locator[e] = '0;
    endfunction

    function logic [63:0] candidate_entry(logic [43:0] key, int candidate);
      logic [8:0] hash = candidate_hash(key, candidate);
      return hash[8] ? session[candidate][hash[7:0]][127:64] : session[candidate][hash[7:0]][63:0];
    endfunction

    function void apply(table_command_t command);
      logic [11:0] index = command.commit[15:4];
      case (command.commit[1:0])
        TARGET_SESSION: session[index[10:8]][index[7:0]] = command.data[127:0];
        TARGET_LIST: begin
          list_first[index[8:0]]  = command.data[127:0];
          list_second[index[8:0]] = command.data[255:128];
        end
        TARGET_LOCATOR: locator[index[3:0]] = decode_locator(command.data);
        default: ;
      endcase
    endfunction

    function lookup_result_t lookup(logic [639:0] header_in);
      lookup_result_t result;
      logic [7:0]     ext_len       = header_in[503:496];
      logic [7:0]     routing_type  = header_in[495:488];
      logic [7:0]     segments_left = header_in[487:480];
      logic [7:0]     last_entry    = header_in[479:472];
      logic           routing_header = header_in[63];
      logic [127:0]   active;
      bit             srh_present = 0;
      bit             slot_holds_active = 0;
      bit             reduced = 0;
      bit             exception = 0;
      int             winner = -1;
      locator_entry_t entry;
      logic [39:0]    argument;
      logic [43:0]    key;
      int             hit_candidate = -1;
      logic [63:0]    hit_entry;
      logic [8:0]     list;
      logic [127:0]   first_sid;
      logic [127:0]   second_sid;
      logic [639:0]   header_out;
      int             sl = int'(segments_left);
      int             le = int'(last_entry);
      int             hel = int'(ext_len);

      result.header  = header_in;
      result.command = '0;
      result.lookup  = 0;
      result.hit     = 0;
      result.miss    = 0;
      result.locator = '0;

      // HEADER CHECKS
      active = header_da(header_in);
      if (routing_header) begin
        if (routing_type != 8'd4) exception = 1;
        else if (2 * (le + 1) > hel) exception = 1;
        else if (sl <= le && sl <= 2) begin
          srh_present = 1;
          slot_holds_active = 1;
          active = header_sid(header_in, sl);
        end
        else if (sl == le + 1) begin
          srh_present = 1;
          reduced = 1;
        end
        else exception = 1;
      end
      if (exception) begin
        result.command = {CLASS_EXCEPT, 29'b0};
        return result;
      end

      // LOCATOR MATCH
      for (int e = 15; e >= 0; e--) begin
        if (locator[e].valid && prefix_matches(active, locator[e])) winner = e;
      end
      if (winner < 0) return result;
      entry = locator[winner];
      result.locator = winner[3:0];
      if (sid_field16(active, int'(entry.function_offset)) != entry.function_code) begin
        result.command = {CLASS_NOFUNC, winner[3:0], 25'b0};
        return result;
      end

      // SESSION LOOKUP
      argument = sid_field40(active, int'(entry.argument_offset));
      key = session_key(winner[3:0], argument);
      result.lookup = 1;
      for (int c = 7; c >= 0; c--) begin
        logic [63:0] candidate = candidate_entry(key, c);
        if (entry_valid(candidate) && entry_key(candidate) == key) begin
          hit_candidate = c;
          hit_entry = candidate;
        end
      end
      if (hit_candidate < 0) begin
        result.miss = 1;
        result.command = command_word(CLASS_MISS, winner[3:0], 9'd0, 9'd0, argument);
        return result;
      end
      result.hit = 1;
      list = hit_entry[18:10];

      // TERMINATE
      if (hit_entry[9]) begin
        if (!srh_present || sl == 0)
          result.command = command_word(CLASS_STRIP, winner[3:0], list,
                                        srh_present ? 9'(5 + hel + 1) : 9'd5, argument);
        else
          result.command = command_word(CLASS_EXCEPT, winner[3:0], list, 9'd0, argument);
        return result;
      end

      // REWRITE
      first_sid  = list_first[list];
      second_sid = list_second[list];
      header_out = header_in;
      if (second_sid == '0) begin
        header_out[639:512] = first_sid;
        if (slot_holds_active) header_out = set_sid(header_out, sl, first_sid);
        result.header = header_out;
        result.command = command_word(CLASS_MAP1, winner[3:0], list, 9'd0, argument);
        return result;
      end
      if (!srh_present || le > 1 || hel != 2 * (le + 1)) begin
        result.command = command_word(CLASS_NOROOM, winner[3:0], list, 9'd0, argument);
        return result;
      end
      header_out = set_sid(header_out, sl, second_sid);
      if (!reduced) begin
        for (int j = le; j > sl; j--) header_out = set_sid(header_out, j + 1, header_sid(header_in, j));
        header_out = set_sid(header_out, sl + 1, first_sid);
      end
      header_out[639:512] = first_sid;
      header_out[503:496] = ext_len + 8'd2;
      header_out[487:480] = segments_left + 8'd1;
      header_out[479:472] = last_entry + 8'd1;
      result.header = header_out;
      result.command = command_word(CLASS_MAP2, winner[3:0], list, 9'd2, argument);
      return result;
    endfunction
  endclass

endpackage
