module emap_fill;
  import emap_ref_pkg::*;

  localparam int SLOTS = 4096;
  localparam int MAX_MOVES = 6;
  localparam int MIN_FILL = SLOTS * 97 / 100;   // relocation should place about 98%

  emap_tables  tables;
  logic [43:0] slot_key [SLOTS];
  bit          slot_used [SLOTS];
  int          moves = 0;
  int          errors = 0;
  logic [63:0] rng = 64'hbb67ae8584caa73b;

  function automatic logic [63:0] next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic logic [43:0] random_key();
    logic [43:0] key = next_random();
    key[32] = 1'b0;
    return key;
  endfunction

  // Slot numbers are memory * 512 + hash, so a slot names one half row.
  function automatic int candidate_slot(logic [43:0] key, int candidate);
    return candidate * 512 + int'(candidate_hash(key, candidate));
  endfunction

  function automatic bit found(logic [43:0] key);
    for (int c = 0; c < 8; c++) begin
      logic [63:0] entry = tables.candidate_entry(key, c);
      if (entry_valid(entry) && entry_key(entry) == key) return 1;
    end
    return 0;
  endfunction

  // ROW WRITE FROM THE SHADOW
  function automatic void write_row(int slot);
    table_command_t command;
    int memory = slot / 512;
    int row = slot % 256;
    command.commit = commit_word(TARGET_SESSION, 12'(memory * 256 + row));
    command.data = '0;
    for (int half = 0; half < 2; half++) begin
      int s = memory * 512 + half * 256 + row;
      if (slot_used[s]) command.data[half * 64 +: 64] = session_entry(slot_key[s], 1'b1, 9'(s % 512), 1'b0);
    end
    tables.apply(command);
  endfunction

  function automatic void place(int slot, logic [43:0] key);
    slot_key[slot] = key;
    slot_used[slot] = 1;
    write_row(slot);
  endfunction

  function automatic void remove(int slot);
    slot_used[slot] = 0;
    write_row(slot);
  endfunction

  // Two-choice placement: the emptier of the two four-way buckets takes the key.
  function automatic bit insert_plain(logic [43:0] key);
    int free_count [2] = '{0, 0};
    int side;
    for (int c = 0; c < 8; c++) begin
      if (!slot_used[candidate_slot(key, c)]) free_count[c / 4]++;
    end
    if (free_count[0] == 0 && free_count[1] == 0) return 0;
    side = (free_count[1] > free_count[0]) ? 1 : 0;
    for (int c = side * 4; c < side * 4 + 4; c++) begin
      int slot = candidate_slot(key, c);
      if (!slot_used[slot]) begin
        place(slot, key);
        break;
      end
    end
    return 1;
  endfunction

  // Breadth-first search over relocation paths. Each step moves the occupant of a
  // slot to a free candidate of its own, writing the new place before clearing the old.
  function automatic bit insert_relocating(logic [43:0] key);
    int parent [int];
    int depth [int];
    int queue [$];
    int target = -1;
    int path [$];

    if (insert_plain(key)) return 1;
    for (int c = 0; c < 8; c++) begin
      int slot = candidate_slot(key, c);
      parent[slot] = -1;
      depth[slot] = 1;
      queue.push_back(slot);
    end
    while (queue.size() > 0 && target < 0) begin
      int slot = queue.pop_front();
      logic [43:0] occupant = slot_key[slot];
      if (depth[slot] > MAX_MOVES) continue;
      for (int c = 0; c < 8; c++) begin
        int next = candidate_slot(occupant, c);
        if (next == slot || parent.exists(next)) continue;
        parent[next] = slot;
        depth[next] = depth[slot] + 1;
        if (!slot_used[next]) begin
          target = next;
          break;
        end
        queue.push_back(next);
      end
    end
    if (target < 0) return 0;

    while (target >= 0) begin
      path.push_front(target);
      target = parent[target];
    end
    for (int i = path.size() - 1; i > 0; i--) begin
      logic [43:0] moving = slot_key[path[i - 1]];
      place(path[i], moving);
      if (!found(moving)) errors++;
      remove(path[i - 1]);
      if (!found(moving)) errors++;
      moves++;
    end
    place(path[0], key);
    return 1;
  endfunction

  function automatic int check_all();
    int lost = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_used[s] && !found(slot_key[s])) lost++;
    end
    return lost;
  endfunction

  initial begin
    int plain_fill;
    int relocated_fill;
    int lost;

    for (int trial = 0; trial < 3; trial++) begin
      tables = new();
      for (int s = 0; s < SLOTS; s++) slot_used[s] = 0;
      moves = 0;

      plain_fill = 0;
      while (insert_plain(random_key())) plain_fill++;

      relocated_fill = plain_fill;
      while (relocated_fill < SLOTS && insert_relocating(random_key())) relocated_fill++;

      lost = check_all();
      errors += lost;
      if (relocated_fill < MIN_FILL) begin
        errors++;
        $display("trial %0d: relocation placed only %0d keys", trial, relocated_fill);
      end
      $display("trial %0d: plain placement %0d of %0d (%0.1f%%), with relocation %0d (%0.1f%%), %0d moves, %0d lost",
               trial, plain_fill, SLOTS, 100.0 * plain_fill / SLOTS, relocated_fill,
               100.0 * relocated_fill / SLOTS, moves, lost);
    end

    if (errors == 0) $display("FILL PASS");
    else $display("FILL FAIL %0d", errors);
    $finish;
  end

endmodule
