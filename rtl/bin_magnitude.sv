// Envelope estimate of an FFT bin, scaled and saturated to 16 bits in two cycles.
module bin_magnitude (
  input  logic        engine_clk,
  input  logic        eng_rst_n,

  input  logic [19:0] fft_out_re,
  input  logic [19:0] fft_out_im,
  input  logic [2:0]  mag_shift,

  output logic [15:0] bin_mag
);

  // ABSOLUTE VALUES AND ORDER

  logic [19:0] abs_re;
  logic [19:0] abs_im;
  logic [19:0] larger;                 // u = max(|Xr|, |Xi|)
  logic [19:0] smaller;                // w = min(|Xr|, |Xi|)

  assign abs_re = fft_out_re[19] ? -fft_out_re : fft_out_re;
  assign abs_im = fft_out_im[19] ? -fft_out_im : fft_out_im;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      larger <= '0;
      smaller <= '0;
    end else if (abs_re >= abs_im) begin
      larger <= abs_re;
      smaller <= abs_im;
    end else begin
      larger <= abs_im;
      smaller <= abs_re;
    end
  end

  // ESTIMATE, SHIFT AND SATURATE

  logic [20:0] estimate;
  logic [20:0] scaled;

  assign estimate = {1'b0, larger} + {3'b0, smaller[19:2]} + {4'b0, smaller[19:3]};
  assign scaled = estimate >> mag_shift;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      bin_mag <= '0;
    end else if (|scaled[20:16]) begin
      bin_mag <= 16'hffff;
    end else begin
      bin_mag <= scaled[15:0];
    end
  end

endmodule
