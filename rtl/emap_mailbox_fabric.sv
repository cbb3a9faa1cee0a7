// Fabric half of the request and acknowledge mailbox to the core.
module emap_mailbox_fabric (
  input  logic        clk,
  input  logic        reset,              // core reset seen on clk_ahb

  // AHB SIDE
  input  logic        start,
  input  logic [14:0] start_command,
  output logic        busy,
  output logic        done,
  output logic [49:0] answer,

  // CROSSING
  output logic        request,
  output logic [14:0] command,
  input  logic        acknowledge_async,
  input  logic [49:0] answer_async
);

  logic acknowledge;

  emap_sync u_acknowledge_sync (
    .clk      (clk),
    .in_async (acknowledge_async),
    .out_sync (acknowledge)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= request && acknowledge;
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge) begin
        request <= 1'b0;
      end
    end
  end

  // The command stays unchanged while the request is high, and the core's
  // answer is taken only while the synchronised acknowledge is high.
  always_ff @(posedge clk) begin
    if (start) begin
      command <= start_command;
    end
    if (request && acknowledge) begin
      answer <= answer_async;
    end
  end

  assign busy = request || acknowledge;

endmodule
