// Ping-pong partial-sum buffer and the FFT read schedule.
module psum_buffer #(
  parameter int LANES = 32
) (
  input  logic        engine_clk,
  input  logic        eng_rst_n,

  // WRITES FROM THE DUMP CHAIN
  input  logic        psum_wr_en,
  input  logic        psum_wr_bank,
  input  logic [8:0]  psum_wr_addr,
  input  logic [31:0] psum_wr_data,

  // INTERVAL END FROM REPLAY
  input  logic        interval_done,
  input  logic        seg_bank,
  input  logic [9:0]  seg_row_base,
  input  logic        seg_first_interval,
  input  logic        seg_last_interval,
  input  logic        seg_verify,

  // FFT INPUT STREAM
  output logic        fft_in_valid,
  output logic [15:0] fft_in_re,
  output logic [15:0] fft_in_im,
  output logic [9:0]  fft_in_row,
  output logic        fft_in_first_interval,
  output logic        fft_in_last_interval,
  output logic        fft_in_masked,
  output logic        fft_in_verify,

  output logic        psum_busy
);

  // The last segment dump writes its first word two cycles after interval_done, and
  // the first read follows 32 cycles after that word.
  localparam logic [5:0] READ_LEAD = 6'd33;

  // PENDING INTERVAL
  // The next interval ends while the previous one is still being read, so its details wait here.
  logic [5:0] lead;
  logic       pend_bank;
  logic [9:0] pend_row_base;
  logic       pend_first;
  logic       pend_last;
  logic       pend_verify;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      lead <= 6'd0;
      pend_bank <= 1'b0;
      pend_row_base <= 10'd0;
      pend_first <= 1'b0;
      pend_last <= 1'b0;
      pend_verify <= 1'b0;
    end else if (interval_done) begin
      lead <= READ_LEAD;
      pend_bank <= seg_bank;
      pend_row_base <= seg_row_base;
      pend_first <= seg_first_interval;
      pend_last <= seg_last_interval;
      pend_verify <= seg_verify;
    end else if (lead != 6'd0) begin
      lead <= lead - 6'd1;
    end
  end

  // READ SCHEDULE
  // Lane j is read in slots 0 to 15 of its 32-cycle period.
  logic       active;
  logic [4:0] read_lane;
  logic [4:0] read_slot;
  logic       read_bank;
  logic [9:0] read_row;
  logic       read_first;
  logic       read_last;
  logic       read_verify;
  logic       read_en;
  logic [8:0] read_addr;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      active <= 1'b0;
      read_lane <= 5'd0;
      read_slot <= 5'd0;
      read_bank <= 1'b0;
      read_row <= 10'd0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_verify <= 1'b0;
    end else if (lead == 6'd1) begin
      active <= 1'b1;
      read_lane <= 5'd0;
      read_slot <= 5'd0;
      read_bank <= pend_bank;
      read_row <= pend_row_base;
      read_first <= pend_first;
      read_last <= pend_last;
      read_verify <= pend_verify;
    end else if (active) begin
      read_slot <= read_slot + 5'd1;
      if (read_lane == 5'(LANES - 1) && read_slot == 5'd15) begin
        active <= 1'b0;
      end
      if (read_slot == 5'd31) begin
        read_lane <= read_lane + 5'd1;
        read_row <= read_row + 10'd1;
      end
    end
  end

  assign read_en = active && !read_slot[4];
  assign read_addr = {read_lane, read_slot[3:0]};

  // MEMORIES
  logic        write_hit0;
  logic        write_hit1;
  logic        read_hit0;
  logic        read_hit1;
  logic [31:0] dout0;
  logic [31:0] dout1;

  assign write_hit0 = psum_wr_en && !psum_wr_bank;
  assign write_hit1 = psum_wr_en && psum_wr_bank;
  assign read_hit0 = read_en && !read_bank;
  assign read_hit1 = read_en && read_bank;

  psum_ram u_psum0 (
    .clk  (engine_clk),
    .men  (write_hit0 || read_hit0),
    .wen  (write_hit0),
    .ren  (read_hit0),
    .addr (write_hit0 ? psum_wr_addr : read_addr),
    .din  (psum_wr_data),
    .dout (dout0)
  );

  psum_ram u_psum1 (
    .clk  (engine_clk),
    .men  (write_hit1 || read_hit1),
    .wen  (write_hit1),
    .ren  (read_hit1),
    .addr (write_hit1 ? psum_wr_addr : read_addr),
    .din  (psum_wr_data),
    .dout (dout1)
  );

  // CAPTURE AND STREAM
  // Only the bank select stands between DOUT and the capture flops. DOUT holds between reads,
  // so the capture runs every cycle without an enable.
  logic data_valid;
  logic data_first;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
    end else begin
      data_valid <= read_en;
      data_first <= read_en && read_slot == 5'd0;
    end
  end

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      fft_in_valid <= 1'b0;
      fft_in_re <= 16'd0;
      fft_in_im <= 16'd0;
    end else begin
      fft_in_valid <= data_valid;
      fft_in_re <= read_bank ? dout1[15:0] : dout0[15:0];
      fft_in_im <= read_bank ? dout1[31:16] : dout0[31:16];
    end
  end

  // The sideband changes with the first point of a lane and holds for the other fifteen.
  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      fft_in_row <= 10'd0;
      fft_in_first_interval <= 1'b0;
      fft_in_last_interval <= 1'b0;
      fft_in_masked <= 1'b0;
      fft_in_verify <= 1'b0;
    end else if (data_first) begin
      fft_in_row <= read_row;
      fft_in_first_interval <= read_first;
      fft_in_last_interval <= read_last;
      fft_in_masked <= !read_verify && read_row[9];
      fft_in_verify <= read_verify;
    end
  end

  // BUSY
  // Two extra cycles after the last point cover the hand-over to the FFT's own busy flag.
  logic [1:0] tail;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      tail <= 2'd0;
    end else begin
      tail <= {tail[0], fft_in_valid};
    end
  end

  assign psum_busy = (lead != 6'd0) || active || data_valid || fft_in_valid || (|tail);

endmodule
