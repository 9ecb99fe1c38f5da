// Omegna-ACQ chip top: pad ring, clocks and resets, and the acquisition units.
module omegna_acq #(
  parameter int LANES = 32
) (
  input  wire       adc_clk,
  input  wire       adc_valid,
  input  wire [7:0] adc_i,
  input  wire [7:0] adc_q,
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       status_irq,
  output wire       status_lock,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  localparam int GROUPS = (LANES + 7) / 8;

  // PAD NETS
  logic       adc_clk_p2c;
  logic       adc_valid_p2c;
  logic [7:0] adc_i_p2c;
  logic [7:0] adc_q_p2c;
  logic       core_clk_p2c;
  logic       core_rst_n_p2c;
  logic       spi_sclk_p2c;
  logic       spi_cs_n_p2c;
  logic       spi_mosi_p2c;
  logic       spi_miso_c2p;
  logic       status_irq_c2p;
  logic       status_lock_c2p;
  logic       scan_en_p2c;     // read only by inserted scan logic
  logic       test_mode_p2c;
  logic [3:0] scan_in_p2c;     // read only by inserted scan logic
  logic [3:0] scan_out_c2p;

  // WEST SIDE, NORTH TO SOUTH
  (* keep *) sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_valid (.pad(adc_valid), .p2c(adc_valid_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_adc_i7 (.pad(adc_i[7]), .p2c(adc_i_p2c[7]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_i6 (.pad(adc_i[6]), .p2c(adc_i_p2c[6]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_i5 (.pad(adc_i[5]), .p2c(adc_i_p2c[5]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_i4 (.pad(adc_i[4]), .p2c(adc_i_p2c[4]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_i3 (.pad(adc_i[3]), .p2c(adc_i_p2c[3]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_i2 (.pad(adc_i[2]), .p2c(adc_i_p2c[2]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_i1 (.pad(adc_i[1]), .p2c(adc_i_p2c[1]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_i0 (.pad(adc_i[0]), .p2c(adc_i_p2c[0]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

  // NORTH SIDE, WEST TO EAST
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_q7 (.pad(adc_q[7]), .p2c(adc_q_p2c[7]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_q6 (.pad(adc_q[6]), .p2c(adc_q_p2c[6]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_q5 (.pad(adc_q[5]), .p2c(adc_q_p2c[5]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_q4 (.pad(adc_q[4]), .p2c(adc_q_p2c[4]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_q3 (.pad(adc_q[3]), .p2c(adc_q_p2c[3]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_q2 (.pad(adc_q[2]), .p2c(adc_q_p2c[2]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadIn u_pad_adc_q1 (.pad(adc_q[1]), .p2c(adc_q_p2c[1]));
  (* keep *) sg13g2_IOPadIn u_pad_adc_q0 (.pad(adc_q[0]), .p2c(adc_q_p2c[0]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();

  // EAST SIDE, NORTH TO SOUTH
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c2p));
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_status_irq (.pad(status_irq), .c2p(status_irq_c2p));
  (* keep *) sg13g2_IOPadOut16mA u_pad_status_lock (.pad(status_lock), .c2p(status_lock_c2p));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  // SOUTH SIDE, WEST TO EAST
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_p2c[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_p2c[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_p2c[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_p2c[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_c2p[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_c2p[1]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_c2p[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_c2p[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();

  // Scan chains are stitched after placement and replace this tie
  assign scan_out_c2p = 4'b0000;

  // CLOCKS
  logic adc_clk_int;
  logic spi_clk_int;
  logic engine_clk;
  logic engine_clk_en;

  clock_ctrl u_clock_ctrl (
    .core_clk      (core_clk_p2c),
    .adc_clk       (adc_clk_p2c),
    .spi_sclk      (spi_sclk_p2c),
    .test_mode     (test_mode_p2c),
    .engine_clk_en (engine_clk_en),
    .adc_clk_int   (adc_clk_int),
    .spi_clk_int   (spi_clk_int),
    .engine_clk    (engine_clk)
  );

  // RESETS
  logic core_rst_n_sync;
  logic eng_rst_n;
  logic hs_rst_n;
  logic adc_rst_n;
  logic adc_soft_rst;
  logic eng_soft_rst;

  reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk_p2c),
    .adc_clk_int     (adc_clk_int),
    .core_rst_n      (core_rst_n_p2c),
    .test_mode       (test_mode_p2c),
    .adc_soft_rst    (adc_soft_rst),
    .eng_soft_rst    (eng_soft_rst),
    .core_rst_n_sync (core_rst_n_sync),
    .eng_rst_n       (eng_rst_n),
    .hs_rst_n        (hs_rst_n),
    .adc_rst_n       (adc_rst_n)
  );

  // CONFIGURATION NETS
  logic         verify_en;
  logic         start;
  logic [1:0]   decim;
  logic [2:0]   qshift;
  logic [31:0]  nco_freq;
  logic [9:0]   g1_taps;
  logic [9:0]   g2_taps;
  logic [9:0]   g1_fill;
  logic [9:0]   g2_fill;
  logic [9:0]   code_len;
  logic [10:0]  code_base;
  logic [1:0]   dwell_m1;
  logic [2:0]   mag_shift;
  logic [15:0]  threshold;
  logic [15:0]  verify_threshold;

  // ADC FRONT END
  logic        wr_en;
  logic        wr_sel;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic        fill_done;
  logic        record_load;
  logic        record_sel;
  logic [31:0] record_ts;
  logic [15:0] record_drop;
  logic [1:0]  buf_free;
  logic        lock_req;
  logic        lock_ack;
  logic [31:0] lock_time;

  adc_frontend u_adc_frontend (
    .adc_clk_int (adc_clk_int),
    .adc_rst_n   (adc_rst_n),
    .adc_valid   (adc_valid_p2c),
    .adc_i       (adc_i_p2c),
    .adc_q       (adc_q_p2c),
    .decim       (decim),
    .qshift      (qshift),
    .buf_free    (buf_free),
    .wr_en       (wr_en),
    .wr_sel      (wr_sel),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fill_done   (fill_done),
    .record_load (record_load),
    .record_sel  (record_sel),
    .record_ts   (record_ts),
    .record_drop (record_drop),
    .lock_req    (lock_req),
    .lock_ack    (lock_ack),
    .lock_time   (lock_time)
  );

  // SNAPSHOT BUFFER
  logic        snap_rd_en;
  logic        snap_rd_sel;
  logic [9:0]  snap_rd_addr;
  logic [31:0] snap_rd_data;
  logic [1:0]  buf_full;
  logic        buf0_full;
  logic        buf1_full;
  logic [31:0] buf_ts0;
  logic [31:0] buf_ts1;
  logic [15:0] buf_drop0;
  logic [15:0] buf_drop1;
  logic [1:0]  buf_release;

  snapshot_buffer u_snapshot_buffer (
    .adc_clk_int  (adc_clk_int),
    .adc_rst_n    (adc_rst_n),
    .core_clk     (core_clk_p2c),
    .engine_clk   (engine_clk),
    .hs_rst_n     (hs_rst_n),
    .wr_en        (wr_en),
    .wr_sel       (wr_sel),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .fill_done    (fill_done),
    .record_load  (record_load),
    .record_sel   (record_sel),
    .record_ts    (record_ts),
    .record_drop  (record_drop),
    .buf_free     (buf_free),
    .snap_rd_en   (snap_rd_en),
    .snap_rd_sel  (snap_rd_sel),
    .snap_rd_addr (snap_rd_addr),
    .snap_rd_data (snap_rd_data),
    .buf_full     (buf_full),
    .buf0_full    (buf0_full),
    .buf1_full    (buf1_full),
    .buf_ts0      (buf_ts0),
    .buf_ts1      (buf_ts1),
    .buf_drop0    (buf_drop0),
    .buf_drop1    (buf_drop1),
    .buf_release  (buf_release)
  );

  // REPLAY
  logic                pass_start;
  logic                pass_buffer;
  logic [9:0]          pass_row_base;
  logic                pass_verify;
  logic                pass_restore;
  logic                replay_busy;
  logic                nco_valid;
  logic                nco_first;
  logic [3:0]          nco_i;
  logic [3:0]          nco_q;
  logic [7:0]          wiped_i;
  logic [7:0]          wiped_q;
  logic                code_step;
  logic                code_restore;
  logic                code_save;
  logic [8*GROUPS-1:0] lane_i;
  logic [8*GROUPS-1:0] lane_q;
  logic [GROUPS-1:0]   lane_first;
  logic [GROUPS-1:0]   lane_last;
  logic [3:0]          seg_index;
  logic                seg_bank;
  logic [9:0]          seg_row_base;
  logic                seg_first_interval;
  logic                seg_last_interval;
  logic                seg_verify;
  logic                interval_done;

  replay #(
    .LANES (LANES)
  ) u_replay (
    .engine_clk         (engine_clk),
    .eng_rst_n          (eng_rst_n),
    .pass_start         (pass_start),
    .pass_buffer        (pass_buffer),
    .pass_row_base      (pass_row_base),
    .pass_verify        (pass_verify),
    .pass_restore       (pass_restore),
    .dwell_m1           (dwell_m1),
    .replay_busy        (replay_busy),
    .snap_rd_en         (snap_rd_en),
    .snap_rd_sel        (snap_rd_sel),
    .snap_rd_addr       (snap_rd_addr),
    .snap_rd_data       (snap_rd_data),
    .nco_valid          (nco_valid),
    .nco_first          (nco_first),
    .nco_i              (nco_i),
    .nco_q              (nco_q),
    .wiped_i            (wiped_i),
    .wiped_q            (wiped_q),
    .code_step          (code_step),
    .code_restore       (code_restore),
    .code_save          (code_save),
    .lane_i             (lane_i),
    .lane_q             (lane_q),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .seg_index          (seg_index),
    .seg_bank           (seg_bank),
    .seg_row_base       (seg_row_base),
    .seg_first_interval (seg_first_interval),
    .seg_last_interval  (seg_last_interval),
    .seg_verify         (seg_verify),
    .interval_done      (interval_done)
  );

  // CARRIER WIPE
  carrier_nco u_carrier_nco (
    .engine_clk (engine_clk),
    .eng_rst_n  (eng_rst_n),
    .nco_freq   (nco_freq),
    .nco_valid  (nco_valid),
    .nco_first  (nco_first),
    .nco_i      (nco_i),
    .nco_q      (nco_q),
    .wiped_i    (wiped_i),
    .wiped_q    (wiped_q)
  );

  // CODE GENERATOR
  logic             seek_start;
  logic [10:0]      seek_base;
  logic             code_ready;
  logic [LANES-1:0] lane_code;

  code_gen #(
    .LANES (LANES)
  ) u_code_gen (
    .engine_clk   (engine_clk),
    .eng_rst_n    (eng_rst_n),
    .g1_taps      (g1_taps),
    .g2_taps      (g2_taps),
    .g1_fill      (g1_fill),
    .g2_fill      (g2_fill),
    .code_len     (code_len),
    .seek_start   (seek_start),
    .seek_base    (seek_base),
    .code_ready   (code_ready),
    .code_step    (code_step),
    .code_restore (code_restore),
    .code_save    (code_save),
    .lane_code    (lane_code)
  );

  // CORRELATOR LANES
  logic        psum_wr_en;
  logic        psum_wr_bank;
  logic [8:0]  psum_wr_addr;
  logic [31:0] psum_wr_data;
  logic        dump_busy;

  corr_bank #(
    .LANES (LANES)
  ) u_corr_bank (
    .engine_clk   (engine_clk),
    .test_mode    (test_mode_p2c),
    .eng_rst_n    (eng_rst_n),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .seg_index    (seg_index),
    .seg_bank     (seg_bank),
    .lane_code    (lane_code),
    .psum_wr_en   (psum_wr_en),
    .psum_wr_bank (psum_wr_bank),
    .psum_wr_addr (psum_wr_addr),
    .psum_wr_data (psum_wr_data),
    .dump_busy    (dump_busy)
  );

  // PARTIAL SUMS
  logic        fft_in_valid;
  logic [15:0] fft_in_re;
  logic [15:0] fft_in_im;
  logic [9:0]  fft_in_row;
  logic        fft_in_first_interval;
  logic        fft_in_last_interval;
  logic        fft_in_masked;
  logic        fft_in_verify;
  logic        psum_busy;

  psum_buffer #(
    .LANES (LANES)
  ) u_psum_buffer (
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
    .fft_in_valid          (fft_in_valid),
    .fft_in_re             (fft_in_re),
    .fft_in_im             (fft_in_im),
    .fft_in_row            (fft_in_row),
    .fft_in_first_interval (fft_in_first_interval),
    .fft_in_last_interval  (fft_in_last_interval),
    .fft_in_masked         (fft_in_masked),
    .fft_in_verify         (fft_in_verify),
    .psum_busy             (psum_busy)
  );

  // FFT
  logic        fft_out_valid;
  logic [19:0] fft_out_re;
  logic [19:0] fft_out_im;
  logic [3:0]  fft_out_bin;
  logic [9:0]  fft_out_row;
  logic        fft_out_first_interval;
  logic        fft_out_last_interval;
  logic        fft_out_masked;
  logic        fft_out_verify;
  logic        fft_busy;

  fft16 u_fft16 (
    .engine_clk             (engine_clk),
    .test_mode              (test_mode_p2c),
    .eng_rst_n              (eng_rst_n),
    .fft_in_valid           (fft_in_valid),
    .fft_in_re              (fft_in_re),
    .fft_in_im              (fft_in_im),
    .fft_in_row             (fft_in_row),
    .fft_in_first_interval  (fft_in_first_interval),
    .fft_in_last_interval   (fft_in_last_interval),
    .fft_in_masked          (fft_in_masked),
    .fft_in_verify          (fft_in_verify),
    .fft_out_valid          (fft_out_valid),
    .fft_out_re             (fft_out_re),
    .fft_out_im             (fft_out_im),
    .fft_out_bin            (fft_out_bin),
    .fft_out_row            (fft_out_row),
    .fft_out_first_interval (fft_out_first_interval),
    .fft_out_last_interval  (fft_out_last_interval),
    .fft_out_masked         (fft_out_masked),
    .fft_out_verify         (fft_out_verify),
    .fft_busy               (fft_busy)
  );

  // MAGNITUDE
  logic [15:0] bin_mag;

  bin_magnitude u_bin_magnitude (
    .engine_clk (engine_clk),
    .eng_rst_n  (eng_rst_n),
    .fft_out_re (fft_out_re),
    .fft_out_im (fft_out_im),
    .mag_shift  (mag_shift),
    .bin_mag    (bin_mag)
  );

  // GRID
  logic        grid_rd_pending;
  logic        grid_rd_req;
  logic [11:0] grid_rd_ptr;
  logic        grid_rd_ack;
  logic [31:0] grid_rd_data;
  logic        final_valid;
  logic        final_flag;
  logic [9:0]  final_row;
  logic [3:0]  final_bin;
  logic [15:0] final_value;
  logic        backend_busy;

  grid_accum u_grid_accum (
    .engine_clk             (engine_clk),
    .eng_rst_n              (eng_rst_n),
    .fft_in_valid           (fft_in_valid),
    .fft_busy               (fft_busy),
    .fft_out_valid          (fft_out_valid),
    .fft_out_bin            (fft_out_bin),
    .fft_out_row            (fft_out_row),
    .fft_out_first_interval (fft_out_first_interval),
    .fft_out_last_interval  (fft_out_last_interval),
    .fft_out_masked         (fft_out_masked),
    .fft_out_verify         (fft_out_verify),
    .bin_mag                (bin_mag),
    .threshold              (threshold),
    .grid_rd_req            (grid_rd_req),
    .grid_rd_ptr            (grid_rd_ptr),
    .grid_rd_ack            (grid_rd_ack),
    .grid_rd_data           (grid_rd_data),
    .final_valid            (final_valid),
    .final_flag             (final_flag),
    .final_row              (final_row),
    .final_bin              (final_bin),
    .final_value            (final_value),
    .backend_busy           (backend_busy)
  );

  // PEAKS
  logic         peak_clear;
  logic [3:0]   peak_count;
  logic [127:0] peak_value;
  logic [79:0]  peak_row;
  logic [31:0]  peak_bin;

  peak_sort u_peak_sort (
    .engine_clk      (engine_clk),
    .test_mode       (test_mode_p2c),
    .core_rst_n_sync (core_rst_n_sync),
    .peak_clear      (peak_clear),
    .final_flag      (final_flag),
    .final_value     (final_value),
    .final_row       (final_row),
    .final_bin       (final_bin),
    .peak_count      (peak_count),
    .peak_value      (peak_value),
    .peak_row        (peak_row),
    .peak_bin        (peak_bin)
  );

  // SEARCH SEQUENCER
  logic        busy;
  logic        verifying;
  logic        evt_search_done;
  logic        evt_drop;
  logic [31:0] search_ts;
  logic [15:0] search_drop;
  logic [31:0] verify_ts;
  logic [15:0] verify_drop;
  logic        verify_start;
  logic        verify_pass_req;
  logic [10:0] verify_base;
  logic        verify_end;

  search_ctrl #(
    .LANES (LANES)
  ) u_search_ctrl (
    .core_clk        (core_clk_p2c),
    .test_mode       (test_mode_p2c),
    .core_rst_n      (core_rst_n_sync),
    .eng_rst_n       (eng_rst_n),
    .hs_rst_n        (hs_rst_n),
    .start           (start),
    .code_base       (code_base),
    .dwell_m1        (dwell_m1),
    .verify_en       (verify_en),
    .grid_rd_pending (grid_rd_pending),
    .busy            (busy),
    .verifying       (verifying),
    .engine_clk_en   (engine_clk_en),
    .evt_search_done (evt_search_done),
    .evt_drop        (evt_drop),
    .search_ts       (search_ts),
    .search_drop     (search_drop),
    .verify_ts       (verify_ts),
    .verify_drop     (verify_drop),
    .buf_full        (buf_full),
    .buf_ts0         (buf_ts0),
    .buf_ts1         (buf_ts1),
    .buf_drop0       (buf_drop0),
    .buf_drop1       (buf_drop1),
    .buf_release     (buf_release),
    .peak_clear      (peak_clear),
    .seek_start      (seek_start),
    .seek_base       (seek_base),
    .code_ready      (code_ready),
    .pass_start      (pass_start),
    .pass_buffer     (pass_buffer),
    .pass_row_base   (pass_row_base),
    .pass_verify     (pass_verify),
    .pass_restore    (pass_restore),
    .replay_busy     (replay_busy),
    .dump_busy       (dump_busy),
    .psum_busy       (psum_busy),
    .backend_busy    (backend_busy),
    .peak_count      (peak_count),
    .verify_start    (verify_start),
    .verify_pass_req (verify_pass_req),
    .verify_base     (verify_base),
    .verify_end      (verify_end)
  );

  // VERIFICATION
  logic        evt_lock;
  logic        evt_no_lock;
  logic [10:0] lock_phase;
  logic [3:0]  lock_bin;
  logic [15:0] lock_mag;
  logic [2:0]  lock_cand;
  logic        lock_latched;

  verify_seq #(
    .LANES (LANES)
  ) u_verify_seq (
    .core_clk         (core_clk_p2c),
    .test_mode        (test_mode_p2c),
    .core_rst_n       (core_rst_n_sync),
    .eng_rst_n        (eng_rst_n),
    .start            (start),
    .code_len         (code_len),
    .code_base        (code_base),
    .verify_threshold (verify_threshold),
    .peak_count       (peak_count),
    .peak_row         (peak_row),
    .peak_bin         (peak_bin),
    .search_ts        (search_ts),
    .verify_ts        (verify_ts),
    .final_valid      (final_valid),
    .final_row        (final_row),
    .final_bin        (final_bin),
    .final_value      (final_value),
    .verify_start     (verify_start),
    .verify_pass_req  (verify_pass_req),
    .verify_base      (verify_base),
    .verify_end       (verify_end),
    .evt_lock         (evt_lock),
    .evt_no_lock      (evt_no_lock),
    .lock_phase       (lock_phase),
    .lock_bin         (lock_bin),
    .lock_mag         (lock_mag),
    .lock_cand        (lock_cand),
    .lock_latched     (lock_latched)
  );

  // HOST INTERFACE
  logic        host_req;
  logic        host_write;
  logic [6:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;

  spi_slave u_spi_slave (
    .spi_clk_int     (spi_clk_int),
    .spi_rst_n       (core_rst_n_p2c),
    .spi_cs_n        (spi_cs_n_p2c),
    .spi_mosi        (spi_mosi_p2c),
    .spi_miso        (spi_miso_c2p),
    .core_clk        (core_clk_p2c),
    .core_rst_n_sync (core_rst_n_sync),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .core_clk         (core_clk_p2c),
    .test_mode        (test_mode_p2c),
    .core_rst_n_sync  (core_rst_n_sync),
    .hs_rst_n         (hs_rst_n),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rdata       (host_rdata),
    .adc_soft_rst     (adc_soft_rst),
    .eng_soft_rst     (eng_soft_rst),
    .verify_en        (verify_en),
    .start            (start),
    .decim            (decim),
    .qshift           (qshift),
    .nco_freq         (nco_freq),
    .g1_taps          (g1_taps),
    .g2_taps          (g2_taps),
    .g1_fill          (g1_fill),
    .g2_fill          (g2_fill),
    .code_len         (code_len),
    .code_base        (code_base),
    .dwell_m1         (dwell_m1),
    .mag_shift        (mag_shift),
    .threshold        (threshold),
    .verify_threshold (verify_threshold),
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
    .grid_rd_pending  (grid_rd_pending),
    .grid_rd_req      (grid_rd_req),
    .grid_rd_ptr      (grid_rd_ptr),
    .grid_rd_ack      (grid_rd_ack),
    .grid_rd_data     (grid_rd_data),
    .lock_req         (lock_req),
    .lock_ack         (lock_ack),
    .lock_time        (lock_time),
    .status_irq       (status_irq_c2p),
    .status_lock      (status_lock_c2p)
  );

endmodule
