`timescale 1ns/1ps

// Fails the run with the signal's hierarchical name when it holds an X or Z bit
`define CONTROL(signal) check_known(`"signal`", $isunknown(signal), $sformatf("%b", signal));

// An address or select only has to be known while its enable is asserted
`define CONTROL_WHEN(enable, signal) check_known(`"signal`", (enable === 1'b1) && $isunknown(signal), $sformatf("%b", signal));

module omegna_acq_xprop_tb;

  // BUS TIMING
  localparam real CORE_HALF = 5.0;
  localparam real ADC_HALF = 25.0;
  localparam real SPI_HALF = 50.0;
  localparam real RESET_LENGTH = 100.0;     // the specification's minimum for core_rst_n
  localparam real POWER_UP = 330.0;         // clocks run on unknown state before the reset
  localparam real IDLE_TIME = 2000.0;
  localparam real ADC_RUN_TIME = 440000.0;   // both snapshots fill and the idle rule releases one
  localparam logic [31:0] EXPECTED_ID = 32'h0AC9_2002;

  // PORTS
  logic       adc_clk = 1'b0;
  logic       adc_valid;
  logic [7:0] adc_i;
  logic [7:0] adc_q;
  logic       core_clk = 1'b0;
  logic       core_rst_n;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        status_irq;
  wire        status_lock;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  omegna_acq dut (
    .adc_clk     (adc_clk),
    .adc_valid   (adc_valid),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .status_irq  (status_irq),
    .status_lock (status_lock),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // adc_clk starts on an odd offset so that its edges never coincide with core_clk
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(7.0);
    forever #(ADC_HALF) adc_clk = !adc_clk;
  end

  // FAILURE LOG
  int    failures = 0;
  int    checks = 0;
  string seen[$];
  string phase = "power-up";
  bit    checking = 1'b0;

  task automatic check_known(input string name, input bit unknown, input string value);
    checks++;
    if (unknown) begin
      failures++;
      foreach (seen[k]) begin
        if (seen[k] == name) begin
          return;
        end
      end
      seen.push_back(name);
      $display("XPROP FAIL: %s = %s at %0.1f ns (%s)", name, value, $realtime, phase);
    end
  endtask

  // CONTROL STATE
  task automatic check_control();
    // chip outputs
    `CONTROL(spi_miso)
    `CONTROL(status_irq)
    `CONTROL(status_lock)
    `CONTROL(scan_out)

    // clocks and resets
    `CONTROL(dut.adc_clk_int)
    `CONTROL(dut.spi_clk_int)
    `CONTROL(dut.engine_clk)
    `CONTROL(dut.engine_clk_en)
    `CONTROL(dut.core_rst_n_sync)
    `CONTROL(dut.eng_rst_n)
    `CONTROL(dut.hs_rst_n)
    `CONTROL(dut.adc_rst_n)
    `CONTROL(dut.adc_soft_rst)
    `CONTROL(dut.eng_soft_rst)

    // register file
    `CONTROL(dut.verify_en)
    `CONTROL(dut.start)
    `CONTROL(dut.decim)
    `CONTROL(dut.qshift)
    `CONTROL(dut.code_len)
    `CONTROL(dut.dwell_m1)
    `CONTROL(dut.u_reg_file.status_sticky)
    `CONTROL(dut.u_reg_file.irq_en)
    `CONTROL(dut.u_reg_file.lock_ack_seen)
    `CONTROL(dut.u_reg_file.lock_ack_done)
    `CONTROL(dut.u_reg_file.lock_time_valid)
    `CONTROL(dut.u_verify_seq.lock_latched)
    `CONTROL(dut.grid_rd_pending)
    `CONTROL(dut.grid_rd_req)
    `CONTROL(dut.lock_req)
    `CONTROL(dut.host_rdata)

    // SPI slave
    `CONTROL(dut.u_spi_slave.frame_valid)
    `CONTROL(dut.u_spi_slave.bit_count)
    `CONTROL(dut.u_spi_slave.transfer_toggle)
    `CONTROL(dut.u_spi_slave.transfer_seen)
    `CONTROL(dut.u_spi_slave.transfer_done)
    `CONTROL(dut.host_req)
    `CONTROL_WHEN(dut.host_req, dut.host_write)
    `CONTROL_WHEN(dut.host_req, dut.host_addr)

    // ADC front end and snapshot handshake
    `CONTROL(dut.u_adc_frontend.pad_live)
    `CONTROL(dut.u_adc_frontend.pad_valid)
    `CONTROL(dut.u_adc_frontend.pad_phase)
    `CONTROL(dut.u_adc_frontend.pad_period)
    `CONTROL(dut.u_adc_frontend.acc_valid)
    `CONTROL(dut.u_adc_frontend.dec_strobe)
    `CONTROL(dut.u_adc_frontend.fill_buffer)
    `CONTROL(dut.u_adc_frontend.fill_count)
    `CONTROL(dut.u_adc_frontend.drop_count)
    `CONTROL(dut.u_adc_frontend.sample_store)
    `CONTROL(dut.u_adc_frontend.lock_req_sync)
    `CONTROL(dut.lock_ack)
    `CONTROL(dut.wr_en)
    `CONTROL_WHEN(dut.wr_en, dut.wr_sel)
    `CONTROL_WHEN(dut.wr_en, dut.wr_addr)
    `CONTROL(dut.fill_done)
    `CONTROL(dut.record_load)
    `CONTROL(dut.buf_free)
    `CONTROL(dut.buf_full)
    `CONTROL(dut.buf_release)
    `CONTROL(dut.u_snapshot_buffer.read_sel)
    `CONTROL(dut.u_snapshot_buffer.full_toggle)
    `CONTROL(dut.u_snapshot_buffer.release_seen)
    `CONTROL(dut.u_snapshot_buffer.release_toggle)
    `CONTROL(dut.u_snapshot_buffer.full_seen)

    // search and verification sequencers
    `CONTROL(dut.u_search_ctrl.state)
    `CONTROL(dut.u_search_ctrl.pass_index)
    `CONTROL(dut.u_search_ctrl.verify_taken)
    `CONTROL(dut.u_search_ctrl.engine_idle_seen)
    `CONTROL(dut.u_search_ctrl.oldest)
    `CONTROL(dut.u_search_ctrl.release_holdoff)
    `CONTROL(dut.u_search_ctrl.restart_count)
    `CONTROL(dut.busy)
    `CONTROL(dut.verifying)
    `CONTROL(dut.evt_search_done)
    `CONTROL(dut.evt_drop)
    `CONTROL(dut.peak_clear)
    `CONTROL(dut.seek_start)
    `CONTROL(dut.pass_start)
    `CONTROL(dut.pass_buffer)
    `CONTROL(dut.pass_verify)
    `CONTROL(dut.pass_restore)
    `CONTROL(dut.verify_start)
    `CONTROL(dut.u_verify_seq.state)
    `CONTROL(dut.u_verify_seq.cand)
    `CONTROL(dut.u_verify_seq.mod_count)
    `CONTROL(dut.u_verify_seq.mod_load)
    `CONTROL(dut.u_verify_seq.result_seen)
    `CONTROL(dut.verify_pass_req)
    `CONTROL(dut.verify_end)
    `CONTROL(dut.evt_lock)
    `CONTROL(dut.evt_no_lock)

    // engine pipeline
    `CONTROL(dut.u_replay.run)
    `CONTROL(dut.u_replay.count)
    `CONTROL(dut.u_replay.valid)
    `CONTROL(dut.u_replay.first)
    `CONTROL(dut.u_replay.lane_valid)
    `CONTROL(dut.u_replay.bank_next)
    `CONTROL(dut.replay_busy)
    `CONTROL(dut.snap_rd_en)
    `CONTROL_WHEN(dut.snap_rd_en, dut.snap_rd_sel)
    `CONTROL_WHEN(dut.snap_rd_en, dut.snap_rd_addr)
    `CONTROL(dut.nco_valid)
    `CONTROL(dut.nco_first)
    `CONTROL(dut.code_step)
    `CONTROL(dut.code_restore)
    `CONTROL(dut.code_save)
    `CONTROL(dut.lane_first)
    `CONTROL(dut.lane_last)
    `CONTROL(dut.seg_index)
    `CONTROL(dut.seg_bank)
    `CONTROL(dut.seg_first_interval)
    `CONTROL(dut.seg_last_interval)
    `CONTROL(dut.seg_verify)
    `CONTROL(dut.interval_done)
    `CONTROL(dut.u_code_gen.state)
    `CONTROL(dut.u_code_gen.chips_left)
    `CONTROL(dut.u_code_gen.fill_left)
    `CONTROL(dut.code_ready)
    `CONTROL(dut.u_corr_bank.dump_seg)
    `CONTROL(dut.u_corr_bank.dump_bank)
    `CONTROL(dut.u_corr_bank.write_lane)
    `CONTROL(dut.psum_wr_en)
    `CONTROL_WHEN(dut.psum_wr_en, dut.psum_wr_bank)
    `CONTROL_WHEN(dut.psum_wr_en, dut.psum_wr_addr)
    `CONTROL(dut.dump_busy)
    `CONTROL(dut.u_psum_buffer.lead)
    `CONTROL(dut.u_psum_buffer.active)
    `CONTROL(dut.u_psum_buffer.read_lane)
    `CONTROL(dut.u_psum_buffer.read_slot)
    `CONTROL(dut.u_psum_buffer.read_en)
    `CONTROL(dut.u_psum_buffer.data_valid)
    `CONTROL(dut.u_psum_buffer.tail)
    `CONTROL(dut.psum_busy)
    `CONTROL(dut.fft_in_valid)
    `CONTROL(dut.u_fft16.count1)
    `CONTROL(dut.u_fft16.valid1_line)
    `CONTROL(dut.u_fft16.stage1_valid)
    `CONTROL(dut.u_fft16.count2)
    `CONTROL(dut.u_fft16.valid2_line)
    `CONTROL(dut.u_fft16.stage2_valid)
    `CONTROL(dut.u_fft16.count_twiddle)
    `CONTROL(dut.u_fft16.product_valid)
    `CONTROL(dut.u_fft16.twiddle_valid)
    `CONTROL(dut.u_fft16.count3)
    `CONTROL(dut.u_fft16.valid3_line)
    `CONTROL(dut.u_fft16.stage3_valid)
    `CONTROL(dut.u_fft16.count4)
    `CONTROL(dut.u_fft16.valid4_line)
    `CONTROL(dut.fft_out_valid)
    `CONTROL(dut.fft_busy)
    `CONTROL(dut.u_grid_accum.valid1)
    `CONTROL(dut.u_grid_accum.valid2)
    `CONTROL(dut.u_grid_accum.write3)
    `CONTROL(dut.u_grid_accum.host_pending)
    `CONTROL(dut.u_grid_accum.host_issue)
    `CONTROL(dut.u_grid_accum.host_read1)
    `CONTROL(dut.u_grid_accum.host_read2)
    `CONTROL(dut.u_grid_accum.leave_line)
    `CONTROL(dut.u_grid_accum.final_line)
    `CONTROL(dut.u_grid_accum.writes_due)
    `CONTROL(dut.u_grid_accum.writes_done)
    `CONTROL(dut.grid_rd_ack)
    `CONTROL(dut.final_valid)
    `CONTROL(dut.final_flag)
    `CONTROL(dut.backend_busy)
    `CONTROL(dut.peak_count)

    // SRAM ports, at the macro pins inside every wrapper
    `CONTROL(dut.u_snapshot_buffer.u_snap0.u_ram.A_MEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap0.u_ram.A_WEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap0.u_ram.A_REN)
    `CONTROL_WHEN(dut.u_snapshot_buffer.u_snap0.u_ram.A_MEN, dut.u_snapshot_buffer.u_snap0.u_ram.A_ADDR)
    `CONTROL(dut.u_snapshot_buffer.u_snap0.u_ram.B_MEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap0.u_ram.B_WEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap0.u_ram.B_REN)
    `CONTROL_WHEN(dut.u_snapshot_buffer.u_snap0.u_ram.B_MEN, dut.u_snapshot_buffer.u_snap0.u_ram.B_ADDR)
    `CONTROL(dut.u_snapshot_buffer.u_snap1.u_ram.A_MEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap1.u_ram.A_WEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap1.u_ram.A_REN)
    `CONTROL_WHEN(dut.u_snapshot_buffer.u_snap1.u_ram.A_MEN, dut.u_snapshot_buffer.u_snap1.u_ram.A_ADDR)
    `CONTROL(dut.u_snapshot_buffer.u_snap1.u_ram.B_MEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap1.u_ram.B_WEN)
    `CONTROL(dut.u_snapshot_buffer.u_snap1.u_ram.B_REN)
    `CONTROL_WHEN(dut.u_snapshot_buffer.u_snap1.u_ram.B_MEN, dut.u_snapshot_buffer.u_snap1.u_ram.B_ADDR)
    `CONTROL(dut.u_psum_buffer.u_psum0.u_ram.A_MEN)
    `CONTROL(dut.u_psum_buffer.u_psum0.u_ram.A_WEN)
    `CONTROL(dut.u_psum_buffer.u_psum0.u_ram.A_REN)
    `CONTROL_WHEN(dut.u_psum_buffer.u_psum0.u_ram.A_MEN, dut.u_psum_buffer.u_psum0.u_ram.A_ADDR)
    `CONTROL(dut.u_psum_buffer.u_psum1.u_ram.A_MEN)
    `CONTROL(dut.u_psum_buffer.u_psum1.u_ram.A_WEN)
    `CONTROL(dut.u_psum_buffer.u_psum1.u_ram.A_REN)
    `CONTROL_WHEN(dut.u_psum_buffer.u_psum1.u_ram.A_MEN, dut.u_psum_buffer.u_psum1.u_ram.A_ADDR)
    `CONTROL(dut.u_grid_accum.u_grid0.u_ram.A_MEN)
    `CONTROL(dut.u_grid_accum.u_grid0.u_ram.A_WEN)
    `CONTROL(dut.u_grid_accum.u_grid0.u_ram.A_REN)
    `CONTROL_WHEN(dut.u_grid_accum.u_grid0.u_ram.A_MEN, dut.u_grid_accum.u_grid0.u_ram.A_ADDR)
    `CONTROL_WHEN(dut.u_grid_accum.u_grid0.u_ram.A_WEN, dut.u_grid_accum.u_grid0.u_ram.A_BM)
    `CONTROL(dut.u_grid_accum.u_grid1.u_ram.A_MEN)
    `CONTROL(dut.u_grid_accum.u_grid1.u_ram.A_WEN)
    `CONTROL(dut.u_grid_accum.u_grid1.u_ram.A_REN)
    `CONTROL_WHEN(dut.u_grid_accum.u_grid1.u_ram.A_MEN, dut.u_grid_accum.u_grid1.u_ram.A_ADDR)
    `CONTROL_WHEN(dut.u_grid_accum.u_grid1.u_ram.A_WEN, dut.u_grid_accum.u_grid1.u_ram.A_BM)
  endtask

  // Sampled on the falling edge of core_clk, which no edge of the other clocks meets
  always @(negedge core_clk) begin
    if (checking) begin
      check_control();
    end
  end

  // SCENARIO COVERAGE
  // Without these the run would pass without exercising the buffer handshake
  bit both_full_seen = 1'b0;
  bit release_seen = 1'b0;

  always @(negedge core_clk) begin
    if (checking && dut.buf_full === 2'b11) begin
      both_full_seen = 1'b1;
    end
    if (checking && dut.buf_release !== 2'b00) begin
      release_seen = 1'b1;
    end
  end

  // SPI HOST
  task automatic spi_frame(input logic [47:0] bits, input int length, output logic [31:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int k = 0; k < length; k++) begin
      spi_mosi = bits[47 - k];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (k >= 16) begin
        check_known("spi_miso at a host sample edge", $isunknown(spi_miso), $sformatf("%b", spi_miso));
        miso_word = {miso_word[30:0], spi_miso};
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b0, address, data, 8'h00}, 40, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address, 8'h00, 32'h0}, 48, data);
  endtask

  // SEQUENCE
  logic [31:0] word;

  initial begin
    // The host holds every control and test input. The ADC data stays unknown
    // throughout, so nothing it reaches may turn into control.
    core_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    adc_valid = 1'b1;
    adc_i = 'x;
    adc_q = 'x;

    #(POWER_UP);
    phase = "reset";
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    phase = "idle after reset";
    checking = 1'b1;
    $display("XPROP RESET RELEASED at %0.1f ns", $realtime);
    #(IDLE_TIME);

    // Register access over SPI
    phase = "SPI read of ID";
    spi_read(7'h00, word);
    if (word !== EXPECTED_ID) begin
      $display("XPROP FAIL: ID read as %h, expected %h", word, EXPECTED_ID);
      failures++;
    end

    // Release the front end so that unknown samples reach the snapshot buffers
    phase = "ADC running on unknown samples";
    spi_write(7'h03, 32'h0000_001F);
    spi_write(7'h01, 32'h0000_0004);
    #(ADC_RUN_TIME);

    phase = "SPI read of STATUS";
    spi_read(7'h02, word);
    $display("XPROP NOTE: STATUS %h after %0.0f us of unknown samples", word, ADC_RUN_TIME / 1000.0);
    if (!both_full_seen || !release_seen) begin
      $display("XPROP FAIL: the snapshot handshake did not run (both full %0d, release %0d)", both_full_seen, release_seen);
      failures++;
    end
    if (word[11:10] == 2'b00 || word[8] !== 1'b0) begin
      $display("XPROP FAIL: STATUS read as %h, expected a full buffer and the engine idle", word);
      failures++;
    end

    // Engine soft reset, which opens the engine clock gate again
    phase = "engine soft reset";
    spi_write(7'h01, 32'h0000_0006);
    spi_write(7'h01, 32'h0000_0004);
    #(IDLE_TIME);

    checking = 1'b0;
    if (failures == 0) begin
      $display("XPROP PASS: %0d checks, every control signal known after reset", checks);
    end else begin
      $display("XPROP FAIL: %0d of %0d checks unknown, %0d signals", failures, checks, seen.size());
    end
    $finish;
  end

endmodule
