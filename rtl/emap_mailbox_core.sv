// Core half of the mailbox, which answers each request once.
module emap_mailbox_core (
  input  logic        clk,
  input  logic        reset,

  // CROSSING
  input  logic        request_async,
  input  logic [14:0] command_async,
  output logic        acknowledge,
  output logic [49:0] answer,

  // CORE STATE
  input  logic        core_ready,
  output logic        reload,
  input  logic        queue_full,
  input  logic [10:0] queue_status,

  // COMMAND QUEUE
  output logic        push,
  output logic [1:0]  push_kind,
  output logic [10:0] push_index,

  // COUNTER SNAPSHOT
  output logic [4:0]  counter_select,
  input  logic [47:0] counter_value,
  input  logic        counter_exact
);

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;

  localparam logic [1:0] TARGET_RELOAD = 2'd3;

  localparam logic [1:0] ANSWER_OK = 2'd0;
  localparam logic [1:0] ANSWER_NOT_READY = 2'd1;
  localparam logic [1:0] ANSWER_FULL = 2'd2;
  localparam logic [1:0] ANSWER_RELOAD = 2'd3;

  logic request;

  emap_sync u_request_sync (
    .clk      (clk),
    .in_async (request_async),
    .out_sync (request)
  );

  logic [14:0] command;
  logic [1:0]  command_kind;
  logic [1:0]  command_target;
  logic        command_counter;     // decoded at capture, it steers the wide answer

  // HANDSHAKE
  // A request is taken, decided in the next cycle and answered once the
  // counter snapshot has settled, which is three cycles after the decision or
  // a few more while a counter carry is waiting. It is not taken again while
  // any step is in progress.
  logic       take;
  logic [3:0] step;
  logic       waiting;
  logic       settled;
  logic       decide;
  logic       respond;

  assign take = request && !acknowledge && (step == 4'd0) && !waiting;
  assign decide = step[0];
  assign settled = step[3] || waiting;
  assign respond = settled && (!command_counter || counter_exact);

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 4'd0;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      step <= {step[2:0], take};
      waiting <= settled && !respond;
      if (respond) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // COMMAND CAPTURE
  always_ff @(posedge clk) begin
    if (take) begin
      command <= command_async;
      command_counter <= command_async[14:13] == KIND_COUNTER;
    end
  end

  assign command_kind = command[14:13];
  assign command_target = command[12:11];
  assign counter_select = command[4:0];
  assign push_kind = command_target;
  assign push_index = command[10:0];

  // DECISION
  logic [1:0] decision;
  logic [1:0] answer_code;

  always_comb begin
    decision = ANSWER_OK;
    if (!core_ready) begin
      decision = ANSWER_NOT_READY;
    end else if ((command_kind == KIND_COMMIT) && (command_target != TARGET_RELOAD)) begin
      if (reload) begin
        decision = ANSWER_RELOAD;
      end else if (queue_full) begin
        decision = ANSWER_FULL;
      end
    end
  end

  assign push = decide
              && (command_kind == KIND_COMMIT)
              && (command_target != TARGET_RELOAD)
              && (decision == ANSWER_OK);

  // The reload flag is set by every core reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      reload <= 1'b1;
    end else if (decide && (command_kind == KIND_COMMIT) && (command_target == TARGET_RELOAD) && core_ready) begin
      reload <= 1'b0;
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (decide) begin
      answer_code <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      if (command_counter) begin
        answer <= {answer_code, counter_value};
      end else begin
        answer <= {answer_code, 37'd0, queue_status};
      end
    end
  end

endmodule
