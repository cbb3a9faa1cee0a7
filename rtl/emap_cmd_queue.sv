// Command queue of four table writes with a read pointer for each lane.
module emap_cmd_queue #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // ACCEPTED COMMANDS
  input  logic                 push,
  input  logic [1:0]           push_kind,       // 0 session row, 1 SID list, 2 locator entry
  input  logic [10:0]          push_index,
  input  logic [255:0]         push_data,

  // ENTRY AT EACH LANE POINTER
  input  logic [LANES-1:0]     advance,
  output logic [LANES-1:0]     lane_session,      // a session command is at the pointer
  output logic [LANES-1:0]     lane_list,         // a list command is at the pointer
  output logic [LANES*2-1:0]   lane_kind,
  output logic [LANES*11-1:0]  lane_index,
  output logic [LANES*256-1:0] lane_data,
  output logic [LANES*128-1:0] lane_session_data, // copy of data bits 127:0 for the session memories
  output logic                 all_at_head,

  // STATUS
  output logic                 full,
  output logic [2:0]           depth,
  output logic [LANES*3-1:0]   lane_depth
);

  // ACCEPT REGISTER
  // A pushed command is written one cycle later, so the wide entry enables
  // start from a register and not from the accept decision. The command and
  // the staging data stay held until the mailbox answers, which is later.
  logic accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept <= 1'b0;
    end else begin
      accept <= push;
    end
  end

  // STORAGE
  localparam int COPY_WIDTH = 2 + 11 + 256;

  logic [COPY_WIDTH-1:0] entry_copy [4];   // kind, index and data of each entry
  logic [2:0]            write_pointer;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic                  entry_clk;
    logic [COPY_WIDTH-1:0] stored;

    emap_clock_gate u_gate (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (accept && (write_pointer[1:0] == 2'(entry))),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_kind, push_index, push_data};
    end

    assign entry_copy[entry] = stored;
  end

  // POINTERS
  // A lane's claim arrives late from the far end of the lane, so every
  // register that follows a lane pointer takes the claim as its last select.
  // The entry after the pointer is kept one-hot and rotates, and the commands
  // left for the lane are kept as a one-hot count.
  logic [2:0]       head_pointer;
  logic [2:0]       next_write_pointer;
  logic [2:0]       next_head_pointer;
  logic [2:0]       read_pointer [LANES];
  logic [LANES-1:0] at_head_next;
  logic             head_passed;

  assign depth = write_pointer - head_pointer;
  assign next_write_pointer = write_pointer + {2'd0, accept};

  // The head retires once every lane has passed it.
  always_comb begin
    head_passed = depth != 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_pointer[lane] == head_pointer) begin
        head_passed = 1'b0;
      end
    end
  end

  assign next_head_pointer = head_pointer + {2'd0, head_passed};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      head_pointer <= 3'd0;
      full <= 1'b0;
      all_at_head <= 1'b0;
    end else begin
      write_pointer <= next_write_pointer;
      head_pointer <= next_head_pointer;
      full <= (next_write_pointer - next_head_pointer) == 3'd4;
      all_at_head <= (next_write_pointer != next_head_pointer) && (&at_head_next);
    end
  end

  // LANE COPIES
  // Each lane holds a registered copy of the command at its pointer, so the
  // memory write ports load flops and no pointer multiplexer. The copy takes
  // the next entry when the lane advances, or the accepted command when it
  // lands at the lane's pointer. The reset zeroes the data, which then stays
  // zero through the table clear, because nothing is pushed while the core
  // is not ready. The copy is cut into slices of 64 bits, each with its own
  // clock gate and its own copy of the select registers.
  localparam int SLICES = (COPY_WIDTH + 63) / 64;

  logic [COPY_WIDTH-1:0] push_copy;

  assign push_copy = {push_kind, push_index, push_data};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]            stepped;         // the pointer after a claim
    logic [4:0]            left;            // one-hot count of commands left for the lane
    logic [3:0]            following;       // one-hot entry after the pointer
    logic [4:0]            next_left;
    logic [3:0]            next_following;
    logic                  lands;
    logic                  load;
    logic [COPY_WIDTH-1:0] copy;
    logic [127:0]          session_copy;
    logic [1:0]            kind;
    logic [1:0]            next_kind;
    logic [1:0]            next_kind_slice;

    assign stepped = read_pointer[lane] + 3'd1;
    assign at_head_next[lane] = advance[lane] ? (stepped == next_head_pointer) : (read_pointer[lane] == next_head_pointer);

    // The count moves up with an accepted command and down with a claim.
    always_comb begin
      next_left = left;
      if (accept && !advance[lane]) begin
        next_left = left << 1;
      end else if (!accept && advance[lane]) begin
        next_left = left >> 1;
      end
    end

    assign next_following = advance[lane] ? {following[2:0], following[3]} : following;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[lane] <= 3'd0;
        left <= 5'b00001;
        following <= 4'b0010;
      end else begin
        read_pointer[lane] <= advance[lane] ? stepped : read_pointer[lane];
        left <= next_left;
        following <= next_following;
      end
    end

    // The kind of the command at the pointer is kept decoded, so that a claim
    // is one gate from registers.
    assign kind = copy[COPY_WIDTH-1 -: 2];
    assign next_kind = load ? next_kind_slice : kind;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_session[lane] <= 1'b0;
        lane_list[lane] <= 1'b0;
      end else begin
        lane_session[lane] <= ~next_left[0] & (next_kind == 2'd0);
        lane_list[lane] <= ~next_left[0] & (next_kind == 2'd1);
      end
    end

    // With one command or none left after this cycle, an accepted command
    // lands where the copy will point.
    always_comb begin
      if (advance[lane]) begin
        lands = push & (accept ? (left[0] | left[1]) : (left[0] | left[1] | left[2]));
      end else begin
        lands = push & (accept ? left[0] : (left[0] | left[1]));
      end
    end

    assign load = advance[lane] | (accept & left[0]) | reset;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW = slice * 64;
      localparam int WIDTH = (COPY_WIDTH - LOW < 64) ? COPY_WIDTH - LOW : 64;

      logic             take_accept;   // the accepted command, which lands at the copy's pointer
      logic [3:0]       take_entry;    // one-hot entry after the pointer
      logic [WIDTH-1:0] next_slice;
      logic [WIDTH-1:0] held;
      logic             slice_clk;

      // The selects are registered, so the wide multiplexer starts from flops.
      always_ff @(posedge clk) begin
        if (reset) begin
          take_accept <= 1'b0;
          take_entry <= 4'b0010;
        end else begin
          take_accept <= lands;
          take_entry <= lands ? 4'b0000 : next_following;
        end
      end

      always_comb begin
        next_slice = push_copy[LOW +: WIDTH] & {WIDTH{take_accept}};
        for (int entry = 0; entry < 4; entry++) begin
          next_slice = next_slice | (entry_copy[entry][LOW +: WIDTH] & {WIDTH{take_entry[entry]}});
        end
      end

      emap_clock_gate u_gate (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (load),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        held <= reset ? '0 : next_slice;
      end

      assign copy[LOW +: WIDTH] = held;

      if (LOW + WIDTH == COPY_WIDTH) begin : g_kind
        assign next_kind_slice = next_slice[WIDTH-1 -: 2];
      end

      // The session memories take their own copy of the low data bits, which
      // no other unit loads, so that it can sit near them.
      if (LOW < 128) begin : g_session
        logic [63:0] session_held;

        always_ff @(posedge slice_clk) begin
          session_held <= reset ? '0 : next_slice;
        end

        assign session_copy[LOW +: 64] = session_held;
      end
    end

    assign lane_kind[lane*2 +: 2] = copy[COPY_WIDTH-1 -: 2];
    assign lane_index[lane*11 +: 11] = copy[256 +: 11];
    assign lane_data[lane*256 +: 256] = copy[255:0];
    assign lane_session_data[lane*128 +: 128] = session_copy;
    assign lane_depth[lane*3 +: 3] = write_pointer - read_pointer[lane];
  end

endmodule
