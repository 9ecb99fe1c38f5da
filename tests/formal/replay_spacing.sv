module replay_spacing (
  input  logic        engine_clk,
  input  logic        eng_rst_n,
  input  logic        pass_start,
  input  logic        pass_buffer,
  input  logic [9:0]  pass_row_base,
  input  logic        pass_verify,
  input  logic        pass_restore,
  input  logic [1:0]  dwell_m1,
  input  logic [31:0] snap_rd_data,
  input  logic [7:0]  wiped_i,
  input  logic [7:0]  wiped_q
);

  logic interval_done;

  replay #(
    .LANES (32)
  ) u_replay (
    .engine_clk         (engine_clk),
    .eng_rst_n          (eng_rst_n),
    .pass_start         (pass_start),
    .pass_buffer        (pass_buffer),
    .pass_row_base      (pass_row_base),
    .pass_verify        (pass_verify),
    .pass_restore       (pass_restore),
    .dwell_m1           (dwell_m1),
    .replay_busy        (),
    .snap_rd_en         (),
    .snap_rd_sel        (),
    .snap_rd_addr       (),
    .snap_rd_data       (snap_rd_data),
    .nco_valid          (),
    .nco_first          (),
    .nco_i              (),
    .nco_q              (),
    .wiped_i            (wiped_i),
    .wiped_q            (wiped_q),
    .code_step          (),
    .code_restore       (),
    .code_save          (),
    .lane_i             (),
    .lane_q             (),
    .lane_first         (),
    .lane_last          (),
    .seg_index          (),
    .seg_bank           (),
    .seg_row_base       (),
    .seg_first_interval (),
    .seg_last_interval  (),
    .seg_verify         (),
    .interval_done      (interval_done)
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

  always_comb begin
    assert (!early);
  end

  // INDUCTION INVARIANTS
  // After an interval end the sample index has moved on by at most one a
  // cycle, or restarted with a pass, so it cannot reach the next end sooner.
  always_comb begin
    if (interval_done) begin
      assert (u_replay.lane_count[9:0] == 10'h3FF);
    end else if (gap < 11'd1024) begin
      assert (u_replay.lane_count[9:0] == 10'h3FF || 11'(u_replay.lane_count[9:0]) < gap);
    end
  end

endmodule
