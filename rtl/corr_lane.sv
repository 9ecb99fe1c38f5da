// One correlator lane: code-signed I/Q accumulation over a segment and its dump chain stage.
module corr_lane (
  input  logic        engine_clk,
  input  logic        dump_clk,    // gated to the load and the shift-out
  input  logic        eng_rst_n,

  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        code,        // 1 negates the sample
  input  logic        first,       // first sample of a segment
  input  logic        dump_load,

  input  logic [13:0] chain_in_i,
  input  logic [13:0] chain_in_q,
  output logic [13:0] dump_i,
  output logic [13:0] dump_q
);

  // A segment sum stays within 64 x 112 = 7,168, so 14 bits hold it.
  logic [13:0] acc_i;
  logic [13:0] acc_q;
  logic [13:0] base_i;
  logic [13:0] base_q;
  logic [13:0] term_i;
  logic [13:0] term_q;

  // CONDITIONAL NEGATE
  // The negation is the one's complement here plus the code bit as carry-in of the add.
  assign term_i = {{6{sample_i[7] ^ code}}, sample_i ^ {8{code}}};
  assign term_q = {{6{sample_q[7] ^ code}}, sample_q ^ {8{code}}};

  assign base_i = first ? 14'd0 : acc_i;
  assign base_q = first ? 14'd0 : acc_q;

  // ACCUMULATORS
  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      acc_i <= 14'd0;
      acc_q <= 14'd0;
    end else begin
      acc_i <= base_i + term_i + {13'd0, code};
      acc_q <= base_q + term_q + {13'd0, code};
    end
  end

  // DUMP CHAIN STAGE
  always_ff @(posedge dump_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      dump_i <= 14'd0;
      dump_q <= 14'd0;
    end else if (dump_load) begin
      dump_i <= acc_i;
      dump_q <= acc_q;
    end else begin
      dump_i <= chain_in_i;
      dump_q <= chain_in_q;
    end
  end

endmodule
