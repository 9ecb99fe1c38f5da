// ADC sample path: capture, decimation, requantization, packing and snapshot fill control.
module adc_frontend (
  input  logic        adc_clk_int,
  input  logic        adc_rst_n,

  // PADS
  input  logic        adc_valid,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,

  // STATIC CONFIGURATION
  input  logic [1:0]  decim,
  input  logic [2:0]  qshift,

  // SNAPSHOT WRITE PORT
  input  logic [1:0]  buf_free,     // ADC view of both buffers
  output logic        wr_en,
  output logic        wr_sel,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        fill_done,    // with the last write of a snapshot

  // RECORD LOAD
  output logic        record_load,  // combinational, like the three below
  output logic        record_sel,
  output logic [31:0] record_ts,
  output logic [15:0] record_drop,

  // LOCK-TIME CAPTURE
  input  logic        lock_req,     // toggle from the core clock domain
  output logic        lock_ack,
  output logic [31:0] lock_time
);

  // PAD CAPTURE
  logic       pad_live;  // pad registers hold edge 0 or later
  logic       pad_valid;
  logic [7:0] pad_i;
  logic [7:0] pad_q;

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      pad_live <= 1'b0;
      pad_valid <= 1'b0;
      pad_i <= 8'd0;
      pad_q <= 8'd0;
    end else begin
      pad_live <= 1'b1;
      pad_valid <= adc_valid;
      pad_i <= adc_i;
      pad_q <= adc_q;
    end
  end

  // SAMPLE COUNTER
  // pad_phase and pad_period index the raw sample held in the pad registers.
  logic [2:0]  ratio_last;
  logic [2:0]  pad_phase;
  logic [31:0] pad_period;
  logic        period_end;
  logic [31:0] period_next;

  assign ratio_last = 3'((4'd1 << decim) - 4'd1);
  assign period_end = pad_phase == ratio_last;
  assign period_next = (pad_live && period_end) ? pad_period + 32'd1 : pad_period;

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      pad_phase <= 3'd0;
      pad_period <= 32'd0;
    end else if (pad_live) begin
      pad_phase <= period_end ? 3'd0 : pad_phase + 3'd1;
      pad_period <= period_next;
    end
  end

  // DECIMATOR
  logic signed [10:0] sum_i;
  logic signed [10:0] sum_q;
  logic signed [10:0] acc_i;
  logic signed [10:0] acc_q;
  logic               acc_valid;
  logic               dec_strobe;  // acc holds a whole period

  assign sum_i = (pad_phase == 3'd0 ? 11'sd0 : acc_i) + 11'(signed'(pad_i));
  assign sum_q = (pad_phase == 3'd0 ? 11'sd0 : acc_q) + 11'(signed'(pad_q));

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      acc_i <= 11'sd0;
      acc_q <= 11'sd0;
      acc_valid <= 1'b0;
      dec_strobe <= 1'b0;
    end else begin
      dec_strobe <= pad_live && period_end;
      if (pad_live) begin
        acc_i <= sum_i;
        acc_q <= sum_q;
        acc_valid <= pad_valid && (pad_phase == 3'd0 || acc_valid);
      end
    end
  end

  // REQUANTIZER
  logic signed [10:0] shifted_i;
  logic signed [10:0] shifted_q;
  logic [3:0]         i4;
  logic [3:0]         q4;
  logic [7:0]         sample_byte;

  assign shifted_i = acc_i >>> qshift;
  assign shifted_q = acc_q >>> qshift;

  always_comb begin
    if (shifted_i > 11'sd7) begin
      i4 = 4'd7;
    end else if (shifted_i < -11'sd8) begin
      i4 = 4'd8;
    end else begin
      i4 = shifted_i[3:0];
    end

    if (shifted_q > 11'sd7) begin
      q4 = 4'd7;
    end else if (shifted_q < -11'sd8) begin
      q4 = 4'd8;
    end else begin
      q4 = shifted_q[3:0];
    end
  end

  assign sample_byte = {q4, i4};

  // SNAPSHOT FILL
  logic        fill_buffer;   // buffer being filled or waited for
  logic [11:0] fill_count;    // samples stored in the current snapshot
  logic [23:0] fill_bytes;    // first three samples of the current word
  logic [15:0] drop_count;
  logic        sample_valid;
  logic        sample_blocked;
  logic        sample_store;

  assign sample_valid = dec_strobe && acc_valid;
  assign sample_blocked = fill_count == 12'd0 && !buf_free[fill_buffer];
  assign sample_store = sample_valid && !sample_blocked;

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      fill_buffer <= 1'b0;
      fill_count <= 12'd0;
      fill_bytes <= 24'd0;
      drop_count <= 16'd0;
      wr_en <= 1'b0;
      wr_sel <= 1'b0;
      wr_addr <= 10'd0;
      wr_data <= 32'd0;
      fill_done <= 1'b0;
    end else begin
      wr_en <= 1'b0;
      fill_done <= 1'b0;

      // An invalid period restarts a partly filled snapshot
      if (dec_strobe && !acc_valid) begin
        fill_count <= 12'd0;
      end

      if (sample_valid && sample_blocked && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end

      if (sample_store) begin
        fill_bytes <= {sample_byte, fill_bytes[23:8]};
        fill_count <= fill_count + 12'd1;

        if (fill_count[1:0] == 2'd3) begin
          wr_en <= 1'b1;
          wr_sel <= fill_buffer;
          wr_addr <= fill_count[11:2];
          wr_data <= {sample_byte, fill_bytes};
        end

        if (fill_count == 12'd4095) begin
          fill_done <= 1'b1;
          fill_buffer <= !fill_buffer;
          drop_count <= 16'd0;
        end
      end
    end
  end

  // RECORD LOAD
  // The decimated sample was complete one edge ago, so its period is one behind.
  assign record_load = sample_store && fill_count == 12'd0;
  assign record_sel = fill_buffer;
  assign record_ts = pad_period - 32'd1;
  assign record_drop = drop_count;

  // LOCK-TIME CAPTURE
  logic lock_req_sync;

  sync_2ff u_lock_sync (
    .clk   (adc_clk_int),
    .rst_n (adc_rst_n),
    .d     (lock_req),
    .q     (lock_req_sync)
  );

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      lock_ack <= 1'b0;
      lock_time <= 32'd0;
    end else if (lock_req_sync != lock_ack) begin
      lock_ack <= lock_req_sync;
      lock_time <= period_next;
    end
  end

endmodule
