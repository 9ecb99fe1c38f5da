// Properties of the engine soft reset's LOCK clear (specification, Metal
// revision) on the register file alone, with every input free. The lock
// event is free as well, so the check covers the test modes, in which the
// soft resets are masked and the sequencers run while CTRL.ENG_RST is 1; in
// the functional mode the sequencers are held in reset then, and no lock
// event can arrive. The bench runs the functional mode only.
module eng_rst_lock_check (
  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         hs_rst_n,
  input  logic         test_mode,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [6:0]   host_addr,
  input  logic [31:0]  host_wdata,
  input  logic         busy,
  input  logic         verifying,
  input  logic         evt_search_done,
  input  logic         evt_lock,
  input  logic         evt_no_lock,
  input  logic         evt_drop,
  input  logic         buf0_full,
  input  logic         buf1_full,
  input  logic [31:0]  search_ts,
  input  logic [15:0]  search_drop,
  input  logic [31:0]  verify_ts,
  input  logic [15:0]  verify_drop,
  input  logic [10:0]  lock_phase,
  input  logic [3:0]   lock_bin,
  input  logic [15:0]  lock_mag,
  input  logic [2:0]   lock_cand,
  input  logic         lock_latched,
  input  logic [3:0]   peak_count,
  input  logic [127:0] peak_value,
  input  logic [79:0]  peak_row,
  input  logic [31:0]  peak_bin,
  input  logic         grid_rd_ack,
  input  logic [31:0]  grid_rd_data,
  input  logic         lock_ack,
  input  logic [31:0]  lock_time
);

  logic eng_soft_rst;
  logic lock_req;
  logic status_lock;
  logic status_irq;

  reg_file dut (
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .hs_rst_n         (hs_rst_n),
    .test_mode        (test_mode),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rdata       (),
    .adc_soft_rst     (),
    .eng_soft_rst     (eng_soft_rst),
    .verify_en        (),
    .start            (),
    .decim            (),
    .qshift           (),
    .nco_freq         (),
    .g1_taps          (),
    .g2_taps          (),
    .g1_fill          (),
    .g2_fill          (),
    .code_len         (),
    .code_base        (),
    .dwell_m1         (),
    .mag_shift        (),
    .threshold        (),
    .verify_threshold (),
    .busy             (busy),
    .verifying        (verifying),
    .evt_search_done  (evt_search_done),
    .evt_lock         (evt_lock),
    .evt_no_lock      (evt_no_lock),
    .evt_drop         (evt_drop),
    .buf0_full        (buf0_full),
    .buf1_full        (buf1_full),
    .search_ts        (search_ts),
    .search_drop      (search_drop),
    .verify_ts        (verify_ts),
    .verify_drop      (verify_drop),
    .lock_phase       (lock_phase),
    .lock_bin         (lock_bin),
    .lock_mag         (lock_mag),
    .lock_cand        (lock_cand),
    .lock_latched     (lock_latched),
    .peak_count       (peak_count),
    .peak_value       (peak_value),
    .peak_row         (peak_row),
    .peak_bin         (peak_bin),
    .grid_rd_pending  (),
    .grid_rd_req      (),
    .grid_rd_ptr      (),
    .grid_rd_ack      (grid_rd_ack),
    .grid_rd_data     (grid_rd_data),
    .lock_req         (lock_req),
    .lock_ack         (lock_ack),
    .lock_time        (lock_time),
    .status_irq       (status_irq),
    .status_lock      (status_lock)
  );

  // RESET AT THE START
  // Both resets are low in the first cycle; afterwards they are free, as a
  // core reset or a handshake reset can come at any time.
  logic started = 1'b0;
  logic past_lock = 1'b0;
  logic past_evt_lock = 1'b0;
  logic past_rst_n = 1'b0;
  logic past_hs_rst_n = 1'b0;
  logic past_lock_req = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    past_lock <= status_lock;
    past_evt_lock <= evt_lock;
    past_rst_n <= core_rst_n_sync;
    past_hs_rst_n <= hs_rst_n;
    past_lock_req <= lock_req;
  end

  // A core reset since the last edge clears LOCK but not the capture
  // request, and a handshake reset the request but not LOCK.
  logic core_rst_seen;
  logic hs_rst_seen;

  always_ff @(posedge core_clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      hs_rst_seen <= 1'b1;
    end else begin
      hs_rst_seen <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      core_rst_seen <= 1'b1;
    end else begin
      core_rst_seen <= 1'b0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n_sync);
      assume (!hs_rst_n);
    end
  end

  // PROPERTIES
  always_comb begin
    if (started) begin
      // STATUS.LOCK and the status_lock pad are 0 in every cycle in which
      // CTRL.ENG_RST is 1, the cycle of the write included (ENG_RST wins
      // over a lock event at that edge).
      assert (!(eng_soft_rst && status_lock));
      // LOCK rises only at an edge with a lock event, so after ENG_RST
      // returns to 0 it stays 0 until a verification raises it.
      if (status_lock && !past_lock && past_rst_n) begin
        assert (past_evt_lock);
      end
      // The capture request toggles only at an edge at which LOCK rises, so a
      // lock event that ENG_RST overrides starts no LOCK_TIME capture.
      if (!core_rst_seen && !hs_rst_seen && past_rst_n && past_hs_rst_n
          && lock_req != past_lock_req) begin
        assert (status_lock && !past_lock);
      end
      // status_irq follows the status bits as they are after the clear.
      assert (status_irq == |(dut.status_sticky & dut.irq_en));
    end
  end

endmodule
