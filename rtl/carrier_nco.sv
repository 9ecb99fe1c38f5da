// Carrier NCO and complex wipe of the replayed samples.
module carrier_nco (
  input  logic        engine_clk,
  input  logic        eng_rst_n,

  input  logic [31:0] nco_freq,

  input  logic        nco_valid,
  input  logic        nco_first,   // sample 0 of a pass, phase 0
  input  logic [3:0]  nco_i,
  input  logic [3:0]  nco_q,

  output logic [7:0]  wiped_i,
  output logic [7:0]  wiped_q
);

  // PHASE ACCUMULATOR
  logic [31:0] phase;
  logic [31:0] theta;

  // The restart selects after the adder, so the 32-bit add alone sets the loop delay.
  logic [31:0] phase_sum;

  assign theta = nco_first ? 32'd0 : phase;
  assign phase_sum = phase + nco_freq;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      phase <= 32'd0;
    end else if (nco_valid) begin
      phase <= nco_first ? nco_freq : phase_sum;
    end
  end

  // SINE AND COSINE TABLE
  // The table holds the first half turn, and the second half turn is its negation.
  logic [3:0]        k_low;
  logic              k_half;
  logic signed [3:0] cos_low;
  logic signed [3:0] sin_low;

  assign k_low = theta[30:27];
  assign k_half = theta[31];

  always_comb begin
    case (k_low)
      4'd0:    cos_low = 4'sd7;
      4'd1:    cos_low = 4'sd7;
      4'd2:    cos_low = 4'sd6;
      4'd3:    cos_low = 4'sd6;
      4'd4:    cos_low = 4'sd5;
      4'd5:    cos_low = 4'sd4;
      4'd6:    cos_low = 4'sd3;
      4'd7:    cos_low = 4'sd1;
      4'd8:    cos_low = 4'sd0;
      4'd9:    cos_low = -4'sd1;
      4'd10:   cos_low = -4'sd3;
      4'd11:   cos_low = -4'sd4;
      4'd12:   cos_low = -4'sd5;
      4'd13:   cos_low = -4'sd6;
      4'd14:   cos_low = -4'sd6;
      default: cos_low = -4'sd7;
    endcase
  end

  always_comb begin
    case (k_low)
      4'd0:    sin_low = 4'sd0;
      4'd1:    sin_low = 4'sd1;
      4'd2:    sin_low = 4'sd3;
      4'd3:    sin_low = 4'sd4;
      4'd4:    sin_low = 4'sd5;
      4'd5:    sin_low = 4'sd6;
      4'd6:    sin_low = 4'sd6;
      4'd7:    sin_low = 4'sd7;
      4'd8:    sin_low = 4'sd7;
      4'd9:    sin_low = 4'sd7;
      4'd10:   sin_low = 4'sd6;
      4'd11:   sin_low = 4'sd6;
      4'd12:   sin_low = 4'sd5;
      4'd13:   sin_low = 4'sd4;
      4'd14:   sin_low = 4'sd3;
      default: sin_low = 4'sd1;
    endcase
  end

  // TABLE STAGE
  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic              table_valid;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      cos_value <= 4'sd0;
      sin_value <= 4'sd0;
      sample_i <= 4'sd0;
      sample_q <= 4'sd0;
      table_valid <= 1'b0;
    end else begin
      cos_value <= k_half ? -cos_low : cos_low;
      sin_value <= k_half ? -sin_low : sin_low;
      sample_i <= nco_i;
      sample_q <= nco_q;
      table_valid <= nco_valid;
    end
  end

  // WIPE STAGE
  // Both results lie within -112 to 112, so eight bits carry them exactly.
  logic signed [7:0] prod_ic;
  logic signed [7:0] prod_qs;
  logic signed [7:0] prod_qc;
  logic signed [7:0] prod_is;

  assign prod_ic = sample_i * cos_value;
  assign prod_qs = sample_q * sin_value;
  assign prod_qc = sample_q * cos_value;
  assign prod_is = sample_i * sin_value;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      wiped_i <= 8'd0;
      wiped_q <= 8'd0;
    end else if (table_valid) begin
      wiped_i <= prod_ic + prod_qs;
      wiped_q <= prod_qc - prod_is;
    end else begin
      wiped_i <= 8'd0;
      wiped_q <= 8'd0;
    end
  end

endmodule
