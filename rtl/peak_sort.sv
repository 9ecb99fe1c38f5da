// The eight strongest flagged cells of a search, kept in a stable descending order.
module peak_sort (
  input  logic          engine_clk,
  input  logic          core_rst_n_sync,
  input  logic          test_mode,

  input  logic          peak_clear,
  input  logic          final_flag,
  input  logic [15:0]   final_value,
  input  logic [9:0]    final_row,
  input  logic [3:0]    final_bin,

  output logic [3:0]    peak_count,
  output logic [8*16-1:0] peak_value,
  output logic [8*10-1:0] peak_row,
  output logic [8*4-1:0]  peak_bin
);

  // INSERT POSITION
  // A kept entry stays ahead of the new cell when its value is equal or
  // greater. The kept entries are sorted, so these entries form a prefix and
  // the new cell lands on the first entry that is not ahead.

  logic [7:0] ahead;
  logic [7:0] previous_ahead;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ahead[i] = (peak_count > 4'(i)) && (peak_value[16*i +: 16] >= final_value);
    end
  end

  assign previous_ahead = {ahead[6:0], 1'b1};

  // SHIFT AND INSERT

  logic [8*16-1:0] next_value;
  logic [8*10-1:0] next_row;
  logic [8*4-1:0]  next_bin;

  always_comb begin
    next_value = peak_value;
    next_row = peak_row;
    next_bin = peak_bin;
    for (int i = 0; i < 8; i++) begin
      if (!ahead[i] && previous_ahead[i]) begin
        next_value[16*i +: 16] = final_value;
        next_row[10*i +: 10] = final_row;
        next_bin[4*i +: 4] = final_bin;
      end
      if (!ahead[i] && !previous_ahead[i]) begin
        next_value[16*i +: 16] = peak_value[16*(i-1) +: 16];
        next_row[10*i +: 10] = peak_row[10*(i-1) +: 10];
        next_bin[4*i +: 4] = peak_bin[4*(i-1) +: 4];
      end
    end
  end

  // PEAK TABLE
  // The table is a search result, so the engine soft reset leaves it alone.
  logic table_clk;

  clock_gate u_table_gate (
    .clk         (engine_clk),
    .enable      (peak_clear | final_flag | !core_rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      peak_count <= '0;
      peak_value <= '0;
      peak_row <= '0;
      peak_bin <= '0;
    end else if (peak_clear) begin
      peak_count <= '0;
      peak_value <= '0;
      peak_row <= '0;
      peak_bin <= '0;
    end else if (final_flag) begin
      if (peak_count != 4'd8) begin
        peak_count <= peak_count + 4'd1;
      end
      peak_value <= next_value;
      peak_row <= next_row;
      peak_bin <= next_bin;
    end
  end

endmodule
