// Pipeline banks that carry the header vector and its side data to the rewrite.
//
// The kit's flops have an inverted output alone, so a bank that stores the value of the bank
// before it needs an inverter on every bit between them. Banks of an even stage therefore
// store the complement of what they carry: each bank's D then takes the inverted output of
// the bank before it, and every tap and every bank still reads the true value. The ports
// behave as if every bank stored the true value.
module emap_delay #(
  parameter int HEADER_WIDTH  = 17,
  parameter int OUTCOME_WIDTH = 13,
  parameter int SESSION_WIDTH = 11
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [9:0]               stage_valid,   // bit k enables bank k + 1
  input  logic [639:0]             vector_in,     // enters bank 1
  input  logic [HEADER_WIDTH-1:0]  header_in,     // stage 2, enters bank 3
  input  logic [OUTCOME_WIDTH-1:0] outcome_in,    // stage 5, enters bank 6
  input  logic [SESSION_WIDTH-1:0] session_in,    // stage 8, enters bank 9
  output logic [639:0]             vector_1,
  output logic [OUTCOME_WIDTH-1:0] outcome_8,
  output logic [639:0]             vector_10,
  output logic [HEADER_WIDTH-1:0]  header_10,
  output logic [OUTCOME_WIDTH-1:0] outcome_10,
  output logic [SESSION_WIDTH-1:0] session_10
);

  logic [10:0][639:0]             vector;
  logic [10:2][HEADER_WIDTH-1:0]  header;
  logic [10:5][OUTCOME_WIDTH-1:0] outcome;
  logic [10:8][SESSION_WIDTH-1:0] session;

  assign vector[0] = vector_in;
  assign header[2] = header_in;
  assign outcome[5] = outcome_in;
  assign session[8] = session_in;

  // BANKS
  for (genvar stage = 1; stage <= 10; stage++) begin : g_bank
    // Even stages store the complement; the true value is read back below.
    localparam bit COMPLEMENT = (stage % 2) == 0;

    logic         bank_clk;
    logic [639:0] vector_q;

    emap_clock_gate u_gate (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (stage_valid[stage-1]),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      vector_q <= COMPLEMENT ? ~vector[stage-1] : vector[stage-1];
    end

    assign vector[stage] = COMPLEMENT ? ~vector_q : vector_q;

    if (stage >= 3) begin : g_header
      logic [HEADER_WIDTH-1:0] header_q;

      always_ff @(posedge bank_clk) begin
        header_q <= COMPLEMENT ? ~header[stage-1] : header[stage-1];
      end

      assign header[stage] = COMPLEMENT ? ~header_q : header_q;
    end

    if (stage >= 6) begin : g_outcome
      logic [OUTCOME_WIDTH-1:0] outcome_q;

      always_ff @(posedge bank_clk) begin
        outcome_q <= COMPLEMENT ? ~outcome[stage-1] : outcome[stage-1];
      end

      assign outcome[stage] = COMPLEMENT ? ~outcome_q : outcome_q;
    end

    if (stage >= 9) begin : g_session
      logic [SESSION_WIDTH-1:0] session_q;

      always_ff @(posedge bank_clk) begin
        session_q <= COMPLEMENT ? ~session[stage-1] : session[stage-1];
      end

      assign session[stage] = COMPLEMENT ? ~session_q : session_q;
    end
  end

  // TAPS
  assign vector_1 = vector[1];
  assign outcome_8 = outcome[8];
  assign vector_10 = vector[10];
  assign header_10 = header[10];
  assign outcome_10 = outcome[10];
  assign session_10 = session[10];

endmodule
