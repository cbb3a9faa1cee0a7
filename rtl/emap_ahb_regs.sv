// AHB-Lite slave with the staging, status and counter registers.
module emap_ahb_regs (
  input  logic         clk,
  input  logic         hresetn,

  // AHB-LITE
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // STAGING DATA
  output logic [255:0] staging_data,

  // CORE STATUS
  input  logic         core_ready_async,
  input  logic         reload_async,

  // MAILBOX
  input  logic         mailbox_reset,     // core reset seen on clk_ahb
  input  logic         mailbox_busy,
  input  logic         mailbox_done,
  input  logic [49:0]  mailbox_answer,
  output logic         mailbox_start,
  output logic [14:0]  mailbox_command
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ACCESS = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_RESPOND = 3'd3;
  localparam logic [2:0] STATE_ERROR_FIRST = 3'd4;
  localparam logic [2:0] STATE_ERROR_SECOND = 3'd5;

  localparam logic [2:0] REGION_DATA = 3'd0;
  localparam logic [2:0] REGION_COMMIT = 3'd1;
  localparam logic [2:0] REGION_STATUS = 3'd2;
  localparam logic [2:0] REGION_QUEUE = 3'd3;
  localparam logic [2:0] REGION_COUNT_HIGH = 3'd4;
  localparam logic [2:0] REGION_COUNTER = 3'd5;

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;
  localparam logic [1:0] KIND_QUEUE = 2'd2;

  localparam logic [1:0] ANSWER_OK = 2'd0;
  localparam logic [1:0] ANSWER_NOT_READY = 2'd1;
  localparam logic [1:0] ANSWER_FULL = 2'd2;
  localparam logic [1:0] ANSWER_RELOAD = 2'd3;

  localparam int STICKY_NOT_READY = 0;
  localparam int STICKY_FULL = 1;
  localparam int STICKY_RELOAD = 2;
  localparam int STICKY_ACCESS = 3;

  // CORE STATUS
  logic core_ready;
  logic reload;

  emap_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (clk),
    .in_async ({reload_async, core_ready_async}),
    .out_sync ({reload, core_ready})
  );

  // ADDRESS DECODE
  logic       take;
  logic [2:0] decode_region;
  logic       decode_mapped;
  logic       decode_read_only;
  logic       decode_error;

  assign take = hsel && hready && htrans[1];

  always_comb begin
    decode_region = REGION_DATA;
    decode_mapped = 1'b0;
    decode_read_only = 1'b0;
    if (haddr[15:5] == 11'd0) begin
      decode_mapped = 1'b1;
    end else if (haddr[15:4] == 12'h002) begin
      decode_mapped = 1'b1;
      case (haddr[3:2])
        2'd0: decode_region = REGION_COMMIT;
        2'd1: decode_region = REGION_STATUS;
        2'd2: decode_region = REGION_QUEUE;
        default: decode_region = REGION_COUNT_HIGH;
      endcase
      decode_read_only = haddr[3];
    end else if (haddr[15:7] == 9'd2) begin
      decode_mapped = 1'b1;
      decode_region = REGION_COUNTER;
      decode_read_only = 1'b1;
    end
  end

  assign decode_error = (hsize != 3'd2)
                      || (haddr[1:0] != 2'd0)
                      || !decode_mapped
                      || (hwrite && decode_read_only);

  // ADDRESS PHASE REGISTERS
  logic       access_write;
  logic       access_error;
  logic [2:0] access_region;
  logic [4:0] access_word;     // DATA word, or {miss, locator} of a counter

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hwrite;
      access_error <= decode_error;
      access_region <= decode_region;
      access_word <= haddr[6:2];
    end
  end

  // DATA PHASE
  logic [2:0] state;
  logic [2:0] next_state;
  logic       needs_mailbox;
  logic       needs_core;
  logic       complete;
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  assign needs_mailbox = access_write
                       ? (access_region == REGION_DATA) || (access_region == REGION_COMMIT)
                       : (access_region == REGION_QUEUE) || (access_region == REGION_COUNTER);
  assign needs_core = needs_mailbox && (access_region != REGION_DATA);

  always_comb begin
    next_state = state;
    hreadyout = 1'b1;
    hresp = 1'b0;
    complete = 1'b0;
    mailbox_start = 1'b0;
    sticky_set = 4'd0;
    case (state)
      STATE_ACCESS: begin
        if (access_error) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          next_state = STATE_ERROR_SECOND;
          sticky_set[STICKY_ACCESS] = 1'b1;
        end else if (needs_mailbox && mailbox_busy) begin
          hreadyout = 1'b0;
        end else if (needs_core && (!core_ready || mailbox_reset)) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          next_state = STATE_ERROR_SECOND;
          sticky_set[STICKY_NOT_READY] = 1'b1;
        end else if (needs_core) begin
          hreadyout = 1'b0;
          mailbox_start = 1'b1;
          next_state = STATE_WAIT;
        end else begin
          complete = 1'b1;
        end
      end
      STATE_WAIT: begin
        hreadyout = 1'b0;
        if (mailbox_reset) begin
          next_state = STATE_ERROR_FIRST;
          sticky_set[STICKY_NOT_READY] = 1'b1;
        end else if (mailbox_done) begin
          if (mailbox_answer[49:48] == ANSWER_OK) begin
            next_state = STATE_RESPOND;
          end else begin
            next_state = STATE_ERROR_FIRST;
            sticky_set[STICKY_NOT_READY] = mailbox_answer[49:48] == ANSWER_NOT_READY;
            sticky_set[STICKY_FULL] = mailbox_answer[49:48] == ANSWER_FULL;
            sticky_set[STICKY_RELOAD] = mailbox_answer[49:48] == ANSWER_RELOAD;
          end
        end
      end
      STATE_ERROR_FIRST: begin
        hreadyout = 1'b0;
        hresp = 1'b1;
        next_state = STATE_ERROR_SECOND;
      end
      STATE_ERROR_SECOND: begin
        hresp = 1'b1;
      end
      default: begin
      end
    endcase

    if (hreadyout) begin
      next_state = take ? STATE_ACCESS : STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
    end else begin
      state <= next_state;
    end
  end

  // MAILBOX COMMAND
  always_comb begin
    case (access_region)
      REGION_COMMIT: mailbox_command = {KIND_COMMIT, hwdata[1:0], hwdata[14:4]};
      REGION_COUNTER: mailbox_command = {KIND_COUNTER, 8'd0, access_word};
      default: mailbox_command = {KIND_QUEUE, 13'd0};
    endcase
  end

  // STAGING DATA
  // The staging words keep no reset, so a fabric reset never changes data
  // that the core may be sampling.
  for (genvar word = 0; word < 8; word++) begin : g_staging
    always_ff @(posedge clk) begin
      if (complete && access_write && (access_region == REGION_DATA) && (access_word[2:0] == word)) begin
        staging_data[word*32 +: 32] <= hwdata;
      end
    end
  end

  // STICKY BITS
  assign sticky_clear = (complete && access_write && (access_region == REGION_STATUS)) ? hwdata[11:8] : 4'd0;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // COUNTER HIGH WORD
  logic [15:0] count_high;

  always_ff @(posedge clk) begin
    if ((state == STATE_WAIT) && mailbox_done && (mailbox_answer[49:48] == ANSWER_OK) && (access_region == REGION_COUNTER)) begin
      count_high <= mailbox_answer[47:32];
    end
  end

  // READ DATA
  always_comb begin
    hrdata = 32'd0;
    if (state == STATE_RESPOND) begin
      hrdata = mailbox_answer[31:0];
    end else if ((state == STATE_ACCESS) && !access_write) begin
      if (access_region == REGION_STATUS) begin
        hrdata = {20'd0, sticky, 5'd0, mailbox_busy, reload, core_ready};
      end else if (access_region == REGION_COUNT_HIGH) begin
        hrdata = {16'd0, count_high};
      end
    end
  end

endmodule
