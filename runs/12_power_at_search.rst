Power over the search, release 1.0 layout
=========================================

Release 1.0 gave 7.76 mW as the power at the workload. That figure is the
average over the whole workload run (21,376,225 ns), of which the search is
only 3%: the rest is loading the snapshot and reading 512 grid rows over SPI
with the engine clock gate closed. The specification now defines the
workload power as that of the sustained search (specification, Power), and
this run measures it on the release 1.0 layout, with the idle power beside
it.

Windows
-------

The locked bench prints no times, so scripts/power_window.sh runs the same
bench and workload on the RTL (Verilator, seed 1, core_clk at 10 ns, as
sign-off runs it) with a probe bound into ``search_ctrl`` and the top, and
derives the two windows from it:

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - core_clk cycles
     - Bounded by
   * - Search
     - 323,525
     - 993,015
     - 66,949
     - The edge that accepts START; the rise of ``status_irq`` (SEARCH_DONE)
   * - Idle
     - 315
     - 323,525
     - 32,321
     - The first edge with the engine gate closed after reset; START

The RTL run ends at 21,376,225 ns, the time at which sign-off's netlist run
of the workload ends, so the two runs keep step. The search window
(signoff/omegna_acq.design.toml) and the idle window
(signoff/omegna_acq_idle.toml) hold these numbers, and the script fails when
either is not inside the stretch it was derived from. It failed as it should
on tests/power/moved_search.toml, a search window moved 1 us early::

    POWER WINDOW FAIL: search window 322525 to 992015 ns of tests/power/moved_search.toml is not inside 323525.000 to 993015.000 ns

Runs
----

The layout is the clean-checkout rebuild of commit fba5547 (run 11), which
has the RTL and flow of release 1.0 and repeated its sign-off record byte for
byte. With the two new configurations copied into that checkout:

- ``signoff run signoff/omegna_acq.toml -D variant=base_eco -j 8 --record``,
  every check, with the search window: SIGNOFF OPEN with only the top-layer
  tool row, as in run 11. runs/signoff.csv is recorded from this run; its
  power and IR figures are now the search window's, every other figure is
  unchanged.
- ``signoff run signoff/omegna_acq_idle.toml -D variant=base_eco -j 4 --only
  power,ir``, the idle window: power 5 of 5 and ir 2 of 2 items passed
  (SIGNOFF PARTIAL, as any ``--only`` run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (release 1.0 record)
     - Search window
     - Idle window
   * - Power
     - 7.76 mW
     - 51.85 mW
     - 5.90 mW
   * - Supply current at 1.2 V
     - 6.5 mA
     - 43.2 mA
     - 4.9 mA
   * - Clock power (sign-off figure)
     - 3.92 mW
     - 19.54 mW
     - 3.18 mW
   * - Static IR drop, worse rail
     - 1.79 mV (0.15%)
     - 4.69 mV (0.39%)
     - 1.69 mV (0.14%)

Where the search power goes
---------------------------

scripts/power_table.tcl splits the run's power/instances.tsv by kind, with
the clock network walked from each clock pad through buffers, inverters, the
test clock muxes and the gates. It fails on an instance of the database that
the table lacks; given the first 1,000 lines of the table it stopped with
``POWER TABLE FAIL: no power for _30355_ (sg13g2_nand2_1)``. Over the search
window:

.. list-table:: Search window, release 1.0, by kind (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Total
     - Share
   * - Clock tree below the engine gate
     - 833
     - 16.36
     - 31.6%
   * - Clock tree of core_clk above the gates (trunk, ungated tree)
     - 156
     - 2.85
     - 5.5%
   * - Clock trees of adc_clk and spi_sclk, gates, muxes
     - 148
     - 0.33
     - 0.6%
   * - Flops and latches
     - 4,690
     - 21.02
     - 40.5%
   * - Logic and repair buffers (datapath)
     - 26,962
     - 5.15
     - 9.9%
   * - SRAMs
     - 6
     - 6.13
     - 11.8%
   * - Pads
     - 128
     - 0.01
     - 0.0%
   * - All
     -
     - 51.85
     - 100%

Flops by unit (search window; idle window in the last column):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Flops
     - mW
     - uW per flop
     - Idle mW
   * - corr_bank
     - engine
     - 1,807
     - 8.93
     - 4.94
     - 0
   * - fft16
     - engine
     - 894
     - 4.67
     - 5.22
     - 0
   * - grid_accum, peak_sort, bin_magnitude
     - engine
     - 544
     - 2.26
     - 4.16
     - 0
   * - replay, carrier_nco, code_gen, psum_buffer
     - engine
     - 480
     - 2.56
     - 5.33
     - 0
   * - reg_file
     - core_clk
     - 235
     - 1.02
     - 4.34
     - 0.99
   * - search_ctrl
     - core_clk
     - 156
     - 0.67
     - 4.29
     - 0.68
   * - verify_seq
     - core_clk
     - 129
     - 0.56
     - 4.33
     - 0.56
   * - adc_frontend, snapshot_buffer, spi_slave and the rest
     - all
     - 445
     - 0.35
     -
     - 0.37

About 4.3 uW of every flop's power is its clock pin: an ungated core_clk flop
that holds its value draws 4.33 uW. The tree is large because the tree
builder, left to choose, drove every level and every leaf cluster of eight
flops with sg13g2_buf_16: 922 of the 983 clock buffers are sg13g2_buf_16.
The engine gate is open through the whole search, so its 833 tree cells and
3,700 flops are clocked at every edge. Over the idle window the power is
5.90 mW, of which 2.85 mW is the ungated tree and 2.60 mW the 540 ungated
core_clk flops.

Load duty
---------

The same RTL run counts, for each register bank, the share of the search
window's edges at which the bank takes a new value, the most that a clock
gate with an exact enable would leave open:

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Load duty
   * - corr_lane accumulators (32 lanes)
     - 896
     - 95.72%
   * - corr_lane dump chain (32 lanes)
     - 896
     - 26.76%
   * - corr_bank write sequence
     - 15
     - 52.00%
   * - fft16 stage 1 delay line
     - 272
     - 73.51%
   * - fft16 stage 2 delay line
     - 136
     - 61.28%
   * - fft16 stage 3 and 4 delay lines
     - 116
     - 61.28%
   * - fft16 stage registers
     - 294
     - 88.81%
   * - bin_magnitude
     - 56
     - 55.16%
   * - grid_accum SRAM capture
     - 128
     - 36.71%
   * - peak_sort table
     - 244
     - 0.02%
   * - replay broadcast, carrier_nco, code_gen, psum_buffer read
     - 297
     - 96.6% to 98.4%
   * - reg_file configuration, status and read data
     - 181
     - 0.00%
   * - search_ctrl sequencer
     - 42
     - 100.00%
   * - search_ctrl records
     - 96
     - 0.00%
   * - verify_seq sequencer and results
     - 126
     - 0.00%

The correlator accumulators, the replay and the code and carrier
generators load at almost every edge, so gating them saves nothing. The dump
chain, the FFT delay lines, the peak table and the control banks on core_clk
hold their value for most of the search, and the tree itself is oversized.
These are the causes that the power recovery of release 1.1 works on.

What was not run
----------------

The idle window was run for power and IR drop only. Glitch power is left out,
as sign-off notes: the activity comes from a run without cell delays. No run
reports the pad ring's IOVDD power into the board loads.
