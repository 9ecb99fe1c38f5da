// Load duty of register banks for scripts/power_window.sh, bound into the RTL.
`timescale 1ns/1ps
module bank_duty #(
  parameter int    WIDTH = 1,
  parameter string BANK = ""
) (
  input wire             clk,
  input wire [WIDTH-1:0] value
);
  real from_ns = -1.0;
  real to_ns = -1.0;
  longint edges = 0;
  longint loads = 0;
  logic [WIDTH-1:0] last;

  initial begin
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
  end

  // The value seen at an edge is the one loaded at the edge before, so a
  // change counts the load of the previous edge.
  always @(posedge clk) begin
    if ($realtime > from_ns + 10.0 && $realtime <= to_ns + 10.0) begin
      edges++;
      if (value !== last) loads++;
    end
    last = value;
  end

  final $display("DUTY %s %0d %0d %0d %m", BANK, WIDTH, loads, edges);
endmodule

// CORRELATOR
bind corr_lane bank_duty #($bits({acc_i, acc_q}), "corr_lane.accumulators") u_duty_acc (engine_clk, {acc_i, acc_q});
bind corr_lane bank_duty #($bits({dump_i, dump_q}), "corr_lane.dump") u_duty_dump (engine_clk, {dump_i, dump_q});
bind corr_bank bank_duty #($bits({dump_load, psum_wr_en, write_lane, dump_seg, dump_bank}), "corr_bank.write_sequence")
  u_duty_write (engine_clk, {dump_load, psum_wr_en, write_lane, dump_seg, dump_bank});

// FFT
bind fft16 bank_duty #(8 * 34, "fft16.stage1_delay") u_duty_delay1 (engine_clk,
  {delay1_re[0], delay1_re[1], delay1_re[2], delay1_re[3], delay1_re[4], delay1_re[5], delay1_re[6], delay1_re[7],
   delay1_im[0], delay1_im[1], delay1_im[2], delay1_im[3], delay1_im[4], delay1_im[5], delay1_im[6], delay1_im[7]});
bind fft16 bank_duty #(4 * 34, "fft16.stage2_delay") u_duty_delay2 (engine_clk,
  {delay2_re[0], delay2_re[1], delay2_re[2], delay2_re[3], delay2_im[0], delay2_im[1], delay2_im[2], delay2_im[3]});
bind fft16 bank_duty #(2 * 38 + 40, "fft16.stage3_4_delay") u_duty_delay34 (engine_clk,
  {delay3_re[0], delay3_re[1], delay3_im[0], delay3_im[1], delay4_re, delay4_im});
bind fft16 bank_duty #($bits({stage1_re, stage1_im, stage2_re, stage2_im, stage3_re, stage3_im, twiddle_re, twiddle_im,
                             partial_re, partial_im, fft_out_re, fft_out_im}), "fft16.stage_registers")
  u_duty_stages (engine_clk, {stage1_re, stage1_im, stage2_re, stage2_im, stage3_re, stage3_im, twiddle_re, twiddle_im,
                              partial_re, partial_im, fft_out_re, fft_out_im});

// MAGNITUDE, GRID AND PEAKS
bind bin_magnitude bank_duty #($bits({bin_mag, larger, smaller}), "bin_magnitude") u_duty (engine_clk, {bin_mag, larger, smaller});
bind grid_accum bank_duty #($bits({capture0, capture1}), "grid_accum.capture") u_duty_capture (engine_clk, {capture0, capture1});
bind peak_sort bank_duty #($bits({peak_bin, peak_count, peak_row, peak_value}), "peak_sort.list")
  u_duty (engine_clk, {peak_bin, peak_count, peak_row, peak_value});

// CONTROL ON THE UNGATED CLOCK
bind reg_file bank_duty #($bits({adc_soft_rst, eng_soft_rst, verify_en, decim, qshift, nco_freq, g1_taps, g2_taps, g1_fill,
                                 g2_fill, code_len, code_base, dwell_m1, mag_shift, threshold, verify_threshold}),
                          "reg_file.configuration")
  u_duty_config (core_clk, {adc_soft_rst, eng_soft_rst, verify_en, decim, qshift, nco_freq, g1_taps, g2_taps, g1_fill,
                            g2_fill, code_len, code_base, dwell_m1, mag_shift, threshold, verify_threshold});
bind reg_file bank_duty #($bits({status_sticky, irq_en, status_irq}), "reg_file.status")
  u_duty_status (core_clk, {status_sticky, irq_en, status_irq});
bind reg_file bank_duty #($bits(host_rdata), "reg_file.read_data") u_duty_read (core_clk, host_rdata);
bind search_ctrl bank_duty #($bits({search_ts, search_drop, verify_ts, verify_drop}), "search_ctrl.results")
  u_duty_results (core_clk, {search_ts, search_drop, verify_ts, verify_drop});
bind search_ctrl bank_duty #($bits({state, pass_timer, pass_index, pass_row_base, seek_base}), "search_ctrl.sequencer")
  u_duty_sequencer (core_clk, {state, pass_timer, pass_index, pass_row_base, seek_base});
bind verify_seq bank_duty #($bits({state, cand, advance, phase, mod_shift, mod_rem, mod_count, verify_base,
                                   verify_pass_req, verify_end, evt_lock, evt_no_lock}), "verify_seq.sequencer")
  u_duty_sequencer (core_clk, {state, cand, advance, phase, mod_shift, mod_rem, mod_count, verify_base,
                               verify_pass_req, verify_end, evt_lock, evt_no_lock});
bind verify_seq bank_duty #($bits({lock_phase, lock_bin, lock_mag, lock_cand}), "verify_seq.results")
  u_duty_results (core_clk, {lock_phase, lock_bin, lock_mag, lock_cand});

// REPLAY, CARRIER, CODE AND PSUM READS
bind replay bank_duty #($bits({bcast_i, bcast_q, byte1, byte2, byte3, word, nco_i, nco_q}), "replay.broadcast")
  u_duty (engine_clk, {bcast_i, bcast_q, byte1, byte2, byte3, word, nco_i, nco_q});
bind carrier_nco bank_duty #($bits({phase, cos_value, sin_value, sample_i, sample_q, wiped_i, wiped_q}), "carrier_nco")
  u_duty (engine_clk, {phase, cos_value, sin_value, sample_i, sample_q, wiped_i, wiped_q});
bind code_gen bank_duty #($bits({g1, g2, save_g1, save_g2, line}), "code_gen") u_duty (engine_clk, {g1, g2, save_g1, save_g2, line});
bind psum_buffer bank_duty #($bits({fft_in_re, fft_in_im, read_lane, read_slot, read_row}), "psum_buffer.read")
  u_duty (engine_clk, {fft_in_re, fft_in_im, read_lane, read_slot, read_row});

// GATE ACTIVITY
// Share of the input clock's edges that each clock gate passes, in the search
// and the idle windows.
module gate_duty (
  input wire clk,
  input wire pass
);
  real window_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
  longint edges [2] = '{0, 0};
  longint passed [2] = '{0, 0};

  initial begin
    void'($value$plusargs("duty_from_ns=%f", window_ns[0]));
    void'($value$plusargs("duty_to_ns=%f", window_ns[1]));
    void'($value$plusargs("idle_from_ns=%f", window_ns[2]));
    void'($value$plusargs("idle_to_ns=%f", window_ns[3]));
  end

  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if ($realtime > window_ns[2*w] && $realtime <= window_ns[2*w+1]) begin
        edges[w]++;
        if (pass) passed[w]++;
      end
    end
  end

  final $display("GATE %0d %0d %0d %0d %m", passed[0], edges[0], passed[1], edges[1]);
endmodule

bind clock_gate gate_duty u_gate_duty (clk, enable | test_enable);
