// SRv6 End.MAP and decapsulation engine with table maintenance over AHB-Lite.
module emap #(
  parameter int LANES = 2
) (
  // CORE CLOCK AND RESET
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // HEADER IN
  input  logic [LANES-1:0]     hin_valid,
  input  logic [LANES*640-1:0] hin_data,
  output logic                 core_ready,

  // HEADER OUT
  output logic [LANES-1:0]     hout_valid,
  output logic [LANES*640-1:0] hout_data,
  output logic [LANES*32-1:0]  hout_cmd,

  // AHB-LITE
  input  logic                 clk_ahb,
  input  logic                 ahb_hresetn,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // TEST
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Chains are stitched in the layout, so the scan ports stand here unconnected.
  assign scan_out = 16'd0;

  // RESETS
  logic core_reset;
  logic mailbox_reset;

  emap_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset         (core_reset)
  );

  // The core reset also restarts the fabric half of the mailbox, so that an
  // exchange waiting on the core ends with ERROR and both halves start idle.
  emap_reset_sync u_mailbox_reset_sync (
    .clk           (clk_ahb),
    .reset_n_async (rst_core_n),
    .reset         (mailbox_reset)
  );

  // TABLE CLEAR
  logic [LANES-1:0]   clear;
  logic [LANES*8-1:0] clear_row;
  logic               ready;
  logic               counters_clear;

  emap_init #(
    .LANES (LANES)
  ) u_init (
    .clk            (clk_core),
    .reset          (core_reset),
    .clear          (clear),
    .clear_row      (clear_row),
    .core_ready     (ready),
    .core_ready_pin (core_ready),
    .counters_clear (counters_clear)
  );

  // AHB SIDE
  logic [255:0] staging_data;
  logic         reload;
  logic         mailbox_start;
  logic [14:0]  mailbox_start_command;
  logic         mailbox_busy;
  logic         mailbox_done;
  logic [49:0]  mailbox_answer;

  emap_ahb_regs u_ahb_regs (
    .clk              (clk_ahb),
    .hresetn          (ahb_hresetn),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .hrdata           (ahb_hrdata),
    .staging_data     (staging_data),
    .core_ready_async (ready),
    .reload_async     (reload),
    .mailbox_reset    (mailbox_reset),
    .mailbox_busy     (mailbox_busy),
    .mailbox_done     (mailbox_done),
    .mailbox_answer   (mailbox_answer),
    .mailbox_start    (mailbox_start),
    .mailbox_command  (mailbox_start_command)
  );

  // MAILBOX
  logic        request;
  logic [14:0] command;
  logic        acknowledge;
  logic [49:0] answer;

  emap_mailbox_fabric u_mailbox_fabric (
    .clk               (clk_ahb),
    .reset             (mailbox_reset),
    .start             (mailbox_start),
    .start_command     (mailbox_start_command),
    .busy              (mailbox_busy),
    .done              (mailbox_done),
    .answer            (mailbox_answer),
    .request           (request),
    .command           (command),
    .acknowledge_async (acknowledge),
    .answer_async      (answer)
  );

  logic        queue_full;
  logic [2:0]  queue_depth;
  logic [LANES*3-1:0] lane_depth;
  logic [10:0] queue_status;
  logic        push;
  logic [1:0]  push_kind;
  logic [10:0] push_index;
  logic [4:0]  counter_select;
  logic [47:0] counter_value;
  logic        counter_exact;

  // QUEUE REGISTER FIELDS
  always_comb begin
    queue_status = {8'd0, queue_depth};
    for (int lane = 0; lane < LANES; lane++) begin
      queue_status[lane*4 + 4 +: 3] = lane_depth[lane*3 +: 3];
    end
  end

  emap_mailbox_core u_mailbox_core (
    .clk            (clk_core),
    .reset          (core_reset),
    .request_async  (request),
    .command_async  (command),
    .acknowledge    (acknowledge),
    .answer         (answer),
    .core_ready     (ready),
    .reload         (reload),
    .queue_full     (queue_full),
    .queue_status   (queue_status),
    .push           (push),
    .push_kind      (push_kind),
    .push_index     (push_index),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .counter_exact  (counter_exact)
  );

  // COMMAND QUEUE AND WRITER
  logic [LANES-1:0]     advance;
  logic [LANES-1:0]     lane_session;
  logic [LANES-1:0]     lane_list;
  logic [LANES*2-1:0]   lane_kind;
  logic [LANES*11-1:0]  lane_index;
  logic [LANES*256-1:0] lane_data;
  logic [LANES*128-1:0] lane_session_data;
  logic                 all_at_head;

  emap_cmd_queue #(
    .LANES (LANES)
  ) u_cmd_queue (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .push              (push),
    .push_kind         (push_kind),
    .push_index        (push_index),
    .push_data         (staging_data),
    .advance           (advance),
    .lane_session      (lane_session),
    .lane_list         (lane_list),
    .lane_kind         (lane_kind),
    .lane_index        (lane_index),
    .lane_data         (lane_data),
    .lane_session_data (lane_session_data),
    .all_at_head       (all_at_head),
    .full              (queue_full),
    .depth             (queue_depth),
    .lane_depth        (lane_depth)
  );

  logic [LANES-1:0]     slot_free;
  logic [LANES-1:0]     list_hold_free;
  logic [LANES-1:0]     write_session;
  logic [LANES-1:0]     write_list;
  logic [LANES*11-1:0]  write_index;
  logic [LANES*256-1:0] write_data;
  logic [LANES*128-1:0] write_session_data;
  logic                 locator_write;
  logic [3:0]           locator_entry;
  logic                 locator_valid;
  logic [63:0]          locator_prefix;
  logic [63:0]          locator_mask;
  logic [6:0]           locator_function_offset;
  logic [15:0]          locator_function_code;
  logic [6:0]           locator_argument_offset;

  emap_table_writer #(
    .LANES (LANES)
  ) u_table_writer (
    .clk                     (clk_core),
    .reset                   (core_reset),
    .lane_session            (lane_session),
    .lane_list               (lane_list),
    .lane_kind               (lane_kind),
    .lane_index              (lane_index),
    .lane_data               (lane_data),
    .lane_session_data       (lane_session_data),
    .all_at_head             (all_at_head),
    .advance                 (advance),
    .slot_free               (slot_free),
    .list_hold_free          (list_hold_free),
    .write_session           (write_session),
    .write_list              (write_list),
    .write_index             (write_index),
    .write_data              (write_data),
    .write_session_data      (write_session_data),
    .locator_write           (locator_write),
    .locator_entry           (locator_entry),
    .locator_valid           (locator_valid),
    .locator_prefix          (locator_prefix),
    .locator_mask            (locator_mask),
    .locator_function_offset (locator_function_offset),
    .locator_function_code   (locator_function_code),
    .locator_argument_offset (locator_argument_offset)
  );

  // LOCATOR TABLE
  logic [15:0]   loc_valid;
  logic [1023:0] loc_prefix;
  logic [1023:0] loc_mask;
  logic [111:0]  loc_function_offset;
  logic [255:0]  loc_function_code;
  logic [111:0]  loc_argument_offset;

  emap_locator_table u_locator_table (
    .clk                   (clk_core),
    .reset                 (core_reset),
    .write_enable          (locator_write),
    .write_entry           (locator_entry),
    .write_valid           (locator_valid),
    .write_prefix          (locator_prefix),
    .write_mask            (locator_mask),
    .write_function_offset (locator_function_offset),
    .write_function_code   (locator_function_code),
    .write_argument_offset (locator_argument_offset),
    .loc_valid             (loc_valid),
    .loc_prefix            (loc_prefix),
    .loc_mask              (loc_mask),
    .loc_function_offset   (loc_function_offset),
    .loc_function_code     (loc_function_code),
    .loc_argument_offset   (loc_argument_offset)
  );

  // COUNTERS
  logic [LANES-1:0]   count_hit;
  logic [LANES-1:0]   count_miss;
  logic [LANES*4-1:0] count_locator;

  emap_counters #(
    .LANES (LANES)
  ) u_counters (
    .clk           (clk_core),
    .reset         (core_reset),
    .clear         (counters_clear),
    .count_hit     (count_hit),
    .count_miss    (count_miss),
    .count_locator (count_locator),
    .read_select   (counter_select),
    .read_value    (counter_value),
    .read_exact    (counter_exact)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    emap_lane u_lane (
      .clk                 (clk_core),
      .rst                 (core_reset),
      .scan_en             (scan_en),
      .in_valid            (hin_valid[lane] && ready),
      .in_data             (hin_data[lane*640 +: 640]),
      .out_valid           (hout_valid[lane]),
      .out_data            (hout_data[lane*640 +: 640]),
      .out_cmd             (hout_cmd[lane*32 +: 32]),
      .loc_valid           (loc_valid),
      .loc_prefix          (loc_prefix),
      .loc_mask            (loc_mask),
      .loc_function_offset (loc_function_offset),
      .loc_function_code   (loc_function_code),
      .loc_argument_offset (loc_argument_offset),
      .count_hit           (count_hit[lane]),
      .count_miss          (count_miss[lane]),
      .count_locator       (count_locator[lane*4 +: 4]),
      .slot_free           (slot_free[lane]),
      .list_hold_free      (list_hold_free[lane]),
      .write_session       (write_session[lane]),
      .write_list          (write_list[lane]),
      .write_index         (write_index[lane*11 +: 11]),
      .write_data          (write_data[lane*256 +: 256]),
      .write_session_data  (write_session_data[lane*128 +: 128]),
      .clear               (clear[lane]),
      .clear_row           (clear_row[lane*8 +: 8])
    );
  end

endmodule
