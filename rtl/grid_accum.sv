// Noncoherent grid accumulation over two SRAM banks, threshold flags and the host read port.
module grid_accum (
  input  logic        engine_clk,
  input  logic        eng_rst_n,

  input  logic        fft_in_valid,
  input  logic        fft_busy,
  input  logic        fft_out_valid,
  input  logic [3:0]  fft_out_bin,
  input  logic [9:0]  fft_out_row,
  input  logic        fft_out_first_interval,
  input  logic        fft_out_last_interval,
  input  logic        fft_out_masked,
  input  logic        fft_out_verify,
  input  logic [15:0] bin_mag,
  input  logic [15:0] threshold,

  input  logic        grid_rd_req,
  input  logic [11:0] grid_rd_ptr,
  output logic        grid_rd_ack,
  output logic [31:0] grid_rd_data,

  output logic        final_valid,
  output logic        final_flag,
  output logic [9:0]  final_row,
  output logic [3:0]  final_bin,
  output logic [15:0] final_value,
  output logic        backend_busy
);

  // Edge 0 is the FFT output register. The bank samples the read at edge 1,
  // DOUT is captured at edge 2, the sum and flag are registered at edge 3 and
  // the bank samples the write at edge 4. A bin and the bin after it go to
  // different banks, so every bank reads on one cycle parity and writes on
  // the other.

  // EDGE 0: READ REQUEST

  logic       access;
  logic       read_now;
  logic [9:0] read_addr;

  assign access = fft_out_valid & ~fft_out_masked;
  assign read_now = access & ~fft_out_first_interval;
  assign read_addr = {fft_out_row[8:0], fft_out_bin[2]};

  // EDGES 1 AND 2: CARRY THE BIN ALONG

  logic       valid1;
  logic [9:0] row1;
  logic [3:0] bin1;
  logic       first1;
  logic       last1;
  logic       verify1;
  logic       valid2;
  logic [9:0] row2;
  logic [3:0] bin2;
  logic       first2;
  logic       last2;
  logic       verify2;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      valid1 <= 1'b0;
      row1 <= '0;
      bin1 <= '0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      verify1 <= 1'b0;
      valid2 <= 1'b0;
      row2 <= '0;
      bin2 <= '0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      verify2 <= 1'b0;
    end else begin
      valid1 <= access;
      row1 <= fft_out_row;
      bin1 <= fft_out_bin;
      first1 <= fft_out_first_interval;
      last1 <= fft_out_last_interval;
      verify1 <= fft_out_verify;
      valid2 <= valid1;
      row2 <= row1;
      bin2 <= bin1;
      first2 <= first1;
      last2 <= last1;
      verify2 <= verify1;
    end
  end

  // DOUT CAPTURE
  // These registers load every cycle and are placed at the DOUT pins, because
  // the read leaves no room for an enable mux in front of them.

  logic [63:0] dout0;
  logic [63:0] dout1;
  logic [63:0] capture0;
  logic [63:0] capture1;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      capture0 <= '0;
      capture1 <= '0;
    end else begin
      capture0 <= dout0;
      capture1 <= dout1;
    end
  end

  // EDGE 3: SELECT, SATURATING ADD AND COMPARE
  // The compare runs on its own three-input sum, in parallel with the add.

  logic [63:0] word2;
  logic [15:0] cell2;
  logic [15:0] base2;
  logic [16:0] total2;
  logic [17:0] margin2;
  logic [15:0] sum2;

  assign word2 = bin2[3] ? capture1 : capture0;
  assign cell2 = word2[16*bin2[1:0] +: 16];
  assign base2 = first2 ? 16'd0 : cell2;
  assign total2 = {1'b0, base2} + {1'b0, bin_mag};
  assign margin2 = {2'b0, base2} + {2'b0, bin_mag} - {2'b0, threshold};
  assign sum2 = total2[16] ? 16'hffff : total2[15:0];

  logic write3;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      write3 <= 1'b0;
      final_valid <= 1'b0;
      final_flag <= 1'b0;
      final_row <= '0;
      final_bin <= '0;
      final_value <= '0;
    end else begin
      write3 <= valid2;
      final_valid <= valid2 & last2;
      final_flag <= valid2 & last2 & ~verify2 & ~margin2[17];
      final_row <= row2;
      final_bin <= bin2;
      final_value <= sum2;
    end
  end

  // EDGE 4: MASKED WRITE

  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_addr = {final_row[8:0], final_bin[2]};
  assign write_data = {4{final_value}};

  always_comb begin
    case (final_bin[1:0])
      2'd0:    write_mask = 64'h0000_0000_0000_ffff;
      2'd1:    write_mask = 64'h0000_0000_ffff_0000;
      2'd2:    write_mask = 64'h0000_ffff_0000_0000;
      default: write_mask = 64'hffff_0000_0000_0000;
    endcase
  end

  // HOST READ
  // The host reads only while the engine is idle. A request still waits for
  // a cycle in which the pipeline leaves its bank alone.

  logic        host_pending;
  logic [11:0] host_ptr;
  logic        host_bank;
  logic [9:0]  host_addr;
  logic        host_issue;
  logic        host_read1;
  logic        host_read2;

  assign host_bank = host_ptr[2];
  assign host_addr = {host_ptr[11:3], host_ptr[1]};

  // BANK PORTS

  logic [1:0] pipe_read;
  logic [1:0] pipe_write;
  logic [1:0] host_read;
  logic [1:0] bank_ren;
  logic [1:0] bank_wen;
  logic [9:0] bank_addr [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pipe_read[b] = read_now & (fft_out_bin[3] == 1'(b));
      pipe_write[b] = write3 & (final_bin[3] == 1'(b));
    end
  end

  assign host_issue = host_pending & ~pipe_read[host_bank] & ~pipe_write[host_bank];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      host_read[b] = host_issue & (host_bank == 1'(b));
      bank_ren[b] = pipe_read[b] | host_read[b];
      bank_wen[b] = pipe_write[b];
      if (pipe_write[b]) begin
        bank_addr[b] = write_addr;
      end else if (pipe_read[b]) begin
        bank_addr[b] = read_addr;
      end else begin
        bank_addr[b] = host_addr;
      end
    end
  end

  grid_ram u_grid0 (
    .clk  (engine_clk),
    .men  (bank_ren[0] | bank_wen[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (write_data),
    .bm   (write_mask),
    .dout (dout0)
  );

  grid_ram u_grid1 (
    .clk  (engine_clk),
    .men  (bank_ren[1] | bank_wen[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (write_data),
    .bm   (write_mask),
    .dout (dout1)
  );

  logic [63:0] host_word;

  assign host_word = host_ptr[2] ? capture1 : capture0;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      host_pending <= 1'b0;
      host_ptr <= '0;
      host_read1 <= 1'b0;
      host_read2 <= 1'b0;
      grid_rd_ack <= 1'b0;
      grid_rd_data <= '0;
    end else begin
      if (grid_rd_req) begin
        host_pending <= 1'b1;
        host_ptr <= grid_rd_ptr;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_read1 <= host_issue;
      host_read2 <= host_read1;
      grid_rd_ack <= host_read2;
      if (host_read2) begin
        grid_rd_data <= host_ptr[0] ? host_word[63:32] : host_word[31:0];
      end
    end
  end

  // BUSY
  // High from the cycle after a point enters the FFT until the cycle after
  // its write and its peak offer.

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      backend_busy <= 1'b0;
    end else begin
      backend_busy <= fft_in_valid | fft_busy | fft_out_valid | valid1 | valid2 | write3;
    end
  end

  // SIX-CYCLE RULE
  // A bin that is in the FFT output register in cycle c must have its write
  // presented to its bank by cycle c + 5 (sampled at the sixth edge) and its
  // compare result registered by the sixth edge. The counters compare the
  // writes and compare results seen so far with the bins that have run out
  // of time.

  logic [4:0] leave_line;
  logic [5:0] final_line;
  logic [7:0] writes_due;
  logic [7:0] writes_done;
  logic [7:0] flags_due;
  logic [7:0] flags_done;
  logic [7:0] writes_due_next;
  logic [7:0] writes_done_next;
  logic [7:0] flags_due_next;
  logic [7:0] flags_done_next;
  logic [7:0] write_slack;
  logic [7:0] flag_slack;

  assign writes_due_next = writes_due + 8'(leave_line[4]);
  assign writes_done_next = writes_done + 8'(bank_wen[0] | bank_wen[1]);
  assign flags_due_next = flags_due + 8'(final_line[5]);
  assign flags_done_next = flags_done + 8'(final_valid);
  assign write_slack = writes_done_next - writes_due_next;
  assign flag_slack = flags_done_next - flags_due_next;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      leave_line <= '0;
      final_line <= '0;
      writes_due <= '0;
      writes_done <= '0;
      flags_due <= '0;
      flags_done <= '0;
    end else begin
      leave_line <= {leave_line[3:0], access};
      final_line <= {final_line[4:0], access & fft_out_last_interval};
      writes_due <= writes_due_next;
      writes_done <= writes_done_next;
      flags_due <= flags_due_next;
      flags_done <= flags_done_next;
      assert (!write_slack[7]) else $error("grid_accum: grid write later than six cycles after its bin left the FFT");
      assert (!flag_slack[7]) else $error("grid_accum: threshold flag later than six cycles after its bin left the FFT");
    end
  end

endmodule
