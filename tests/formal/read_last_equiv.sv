module read_last_equiv #(
  parameter bit SCHEDULE = 1'b1
) (
  input  logic        engine_clk,
  input  logic        eng_rst_n,
  input  logic        psum_wr_en,
  input  logic        psum_wr_bank,
  input  logic [8:0]  psum_wr_addr,
  input  logic [31:0] psum_wr_data,
  input  logic        interval_done,
  input  logic        seg_bank,
  input  logic [9:0]  seg_row_base,
  input  logic        seg_first_interval,
  input  logic        seg_last_interval,
  input  logic        seg_verify
);

  // ORIGINAL AND MUTANT
  logic        gold_valid;
  logic [15:0] gold_re;
  logic [15:0] gold_im;
  logic [9:0]  gold_row;
  logic        gold_first;
  logic        gold_last;
  logic        gold_masked;
  logic        gold_verify;
  logic        gold_busy;
  logic        gate_valid;
  logic [15:0] gate_re;
  logic [15:0] gate_im;
  logic [9:0]  gate_row;
  logic        gate_first;
  logic        gate_last;
  logic        gate_masked;
  logic        gate_verify;
  logic        gate_busy;

  psum_buffer gold (
    .engine_clk            (engine_clk),
    .eng_rst_n             (eng_rst_n),
    .psum_wr_en            (psum_wr_en),
    .psum_wr_bank          (psum_wr_bank),
    .psum_wr_addr          (psum_wr_addr),
    .psum_wr_data          (psum_wr_data),
    .interval_done         (interval_done),
    .seg_bank              (seg_bank),
    .seg_row_base          (seg_row_base),
    .seg_first_interval    (seg_first_interval),
    .seg_last_interval     (seg_last_interval),
    .seg_verify            (seg_verify),
    .fft_in_valid          (gold_valid),
    .fft_in_re             (gold_re),
    .fft_in_im             (gold_im),
    .fft_in_row            (gold_row),
    .fft_in_first_interval (gold_first),
    .fft_in_last_interval  (gold_last),
    .fft_in_masked         (gold_masked),
    .fft_in_verify         (gold_verify),
    .psum_busy             (gold_busy)
  );

  psum_buffer_read_last gate (
    .engine_clk            (engine_clk),
    .eng_rst_n             (eng_rst_n),
    .psum_wr_en            (psum_wr_en),
    .psum_wr_bank          (psum_wr_bank),
    .psum_wr_addr          (psum_wr_addr),
    .psum_wr_data          (psum_wr_data),
    .interval_done         (interval_done),
    .seg_bank              (seg_bank),
    .seg_row_base          (seg_row_base),
    .seg_first_interval    (seg_first_interval),
    .seg_last_interval     (seg_last_interval),
    .seg_verify            (seg_verify),
    .fft_in_valid          (gate_valid),
    .fft_in_re             (gate_re),
    .fft_in_im             (gate_im),
    .fft_in_row            (gate_row),
    .fft_in_first_interval (gate_first),
    .fft_in_last_interval  (gate_last),
    .fft_in_masked         (gate_masked),
    .fft_in_verify         (gate_verify),
    .psum_busy             (gate_busy)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge engine_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!eng_rst_n);
    end
  end

  // CUT MEMORIES
  // The psum_ram instances are black boxes whose DOUT becomes a free input.
  // Both copies read the same word while their RAM pins agree, which the
  // checks below hold in every cycle.
  always_comb begin
    assume (gate.dout0 == gold.dout0);
    assume (gate.dout1 == gold.dout1);
  end

  // OUTPUTS AND RAM PINS
  always_comb begin
    assert (gate_valid == gold_valid);
    assert (gate_re == gold_re);
    assert (gate_im == gold_im);
    assert (gate_row == gold_row);
    assert (gate_first == gold_first);
    assert (gate_last == gold_last);
    assert (gate_masked == gold_masked);
    assert (gate_verify == gold_verify);
    assert (gate_busy == gold_busy);
    assert (gate.write_hit0 == gold.write_hit0);
    assert (gate.write_hit1 == gold.write_hit1);
    assert (gate.read_hit0 == gold.read_hit0);
    assert (gate.read_hit1 == gold.read_hit1);
    assert (gate.read_addr == gold.read_addr);
  end

  // INTERVAL SCHEDULE
  logic [10:0] gap;
  logic        early;

  interval_spacing u_spacing (
    .engine_clk    (engine_clk),
    .eng_rst_n     (eng_rst_n),
    .interval_done (interval_done),
    .gap           (gap),
    .early         (early)
  );

  // INDUCTION INVARIANTS
  // Position p of the read is lane x 32 + slot. The load happens 33 cycles
  // after the interval end, and a read runs for 1,008 cycles, so with interval
  // ends at least 1,024 cycles apart a load never meets a running read. The
  // mutant flop toggles every cycle, so it equals the original flag at odd
  // slots, where the lane sideband is taken.
  logic [10:0] position;

  assign position = {1'b0, gold.read_lane, 5'd0} + 11'(gold.read_slot);

  always_comb begin
    if (SCHEDULE) begin
      assume (!early);
      assert (gate.lead == gold.lead);
      assert (gate.pend_bank == gold.pend_bank);
      assert (gate.pend_row_base == gold.pend_row_base);
      assert (gate.pend_first == gold.pend_first);
      assert (gate.pend_last == gold.pend_last);
      assert (gate.pend_verify == gold.pend_verify);
      assert (gate.active == gold.active);
      assert (gate.read_lane == gold.read_lane);
      assert (gate.read_slot == gold.read_slot);
      assert (gate.read_bank == gold.read_bank);
      assert (gate.read_row == gold.read_row);
      assert (gate.read_first == gold.read_first);
      assert (gate.read_verify == gold.read_verify);
      assert (gate.data_valid == gold.data_valid);
      assert (gate.data_first == gold.data_first);
      assert (gate.tail == gold.tail);
      assert (gold.lead <= 6'd33);
      if (gold.lead != 6'd0) begin
        assert (gap == 11'd34 - 11'(gold.lead));
      end
      if (gold.active) begin
        assert (position <= 11'd1007);
        assert (gate.read_last == (gold.read_last ^ !gold.read_slot[0]));
      end
      if (gold.active && gold.lead == 6'd0) begin
        assert (gap == position + 11'd34);
      end
      if (gold.active && gold.lead != 6'd0) begin
        assert (position + 11'(gold.lead) > 11'd1008);
      end
      if (gold.data_first) begin
        assert (gold.active && gold.read_slot == 5'd1);
      end
    end
  end

endmodule
