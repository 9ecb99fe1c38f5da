Release 1.1: power recovery, clean-checkout run
===============================================

Release 1.1 is commit 83730f9, tagged ``v1.1``: the power recovery of run 13
(seven bank clock gates in the RTL, tree buffers named for their load) with
two more changes to the clock tree, laid out from a clean checkout of commit
eca352f with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``,
then ``make handoff``, and beside them the release run and the idle-window
run on the same build. The release commit adds this record, the recorded
runs/signoff.csv, the SRAM clock table and the picture of this run's GDS; it
changes no input of the flow, and of sign-off only the reason text of the
top-layer tool row in signoff/pending, which now names this layout.

Clock tree changes (commit eca352f)
-----------------------------------

Run 13's routed layout missed the scan-mode skew limit at the slow corner
(0.645 ns). Its arrivals, read per unit from that layout with the ECO
stage's extraction (scan_shift, slow):

- The earliest flops were group-0 dump registers (2.814 ns). The group-0
  gate serves lanes on both sides of the psum channel, and its 224 flops
  spread over 0.248 ns, against 0.04 to 0.09 ns for the other dump gates. The
  gate had been hung so that its median flop met the mean arrival of the
  flops outside the bank gates, which left its early tail below every other
  flop.
- The latest were the 32 falling-edge MISO flops (3.457 ns), 0.49 ns after
  the SPI domain's median. Their clock path from the SPI test clock mux was
  a root buffer beside the mux (0.192 ns), one buffer for each group of
  eight inverters (0.292 ns) and the inverter.

Two changes in flow/clock.tcl, each judged at the clock tree on the
placement of the same RTL (own clock check on the tree database, estimated
parasitics, slow corner):

- Each bank gate now centres its flops' arrival range on the middle of the
  range of the flops outside the bank gates (specification, Clock gating).
  Group 0 moved from 3.407 to 3.646 ns to 3.553 to 3.791 ns; func skew fell
  from 0.467 to 0.406 ns; the flow's worst setup slack after the tree stage
  was 0.76 ns against 0.77 ns.
- The inverters' branch drops its root buffer: the buffers of the inverter
  groups hang on the mux output itself (five loads on it). The falling-edge
  flops moved from 0.79 to 0.46 ns after the SPI domain's rising-edge
  median in the scan modes. The SPI domain's mean arrival in func mode rose
  from 1.56 to 1.94 ns with the heavier mux load.

Both databases of the tree stage, the experiment's and the clean run's, were
the same file byte for byte, since placement is repeatable at a fixed thread
count.

The run
-------

Started at 11:55 on 8 threads; ``make signoff`` ended at 14:21 (2 h 26 min:
GDS after 100 minutes, then the sign-off run and the own checks), and
``make handoff`` at 14:23.

- Global routing: no overflow, 8.03% of the Metal2 to Metal5 resources.
  Antenna repair after global routing went from 23 violations to 0 in four
  rounds.
- Detailed routing: 22 minutes, 0 antenna violations.
- ECO stage: one round; its check after the route found nothing over in any
  mode, worst setup +1.435 ns and worst hold +0.089 ns on the extraction at
  the sign-off corners' RC.

Sign-off (``signoff run`` in ``make signoff``)::

    PASS  bench        17 of 17 items passed, 600 s
    PASS  electrical   28 of 28 items passed, 895 s
    PASS  slack        60 of 60 items passed, 899 s
    OPEN  routing      5 of 6 items passed, 1037 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    PASS  clocks       21 of 21 items passed, 1272 s
    PASS  power        5 of 5 items passed, 1293 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  equiv        6 of 6 items passed, 2100 s
    PASS  lvs          23 of 23 items passed, 2110 s
    PASS  mutants      2 of 2 items passed, 2320 s
    PASS  drc          3 of 3 items passed, 2424 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=34.206 period_ns=10 setup_slack_ns=1.4349 hold_slack_ns=0.089033 ...
    SIGNOFF OPEN omegna_acq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The goals check passed all three: power_mw 34.206 (at most 44.07),
search_cost 1.0216 (at most 1.1), die_area 6.7081e+06 um2 (at most the same).
The only open item is the top-layer tool row (signoff/pending), tried again
here with signoff 1.6d on this layout, with the same 36 ports named.
runs/signoff.csv was recorded from this run.

The project's own scripts on the same layout and the run's extraction
(``make own-checks`` inside ``make signoff``) all passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Insertion and skew, func, slow / fast
     - 3.257 / 1.346 ns; skew 0.349 / 0.134 ns
   * - Insertion and skew, scan_shift and scan_capture, slow / fast
     - 3.257 / 1.409 ns; skew 0.377 / 0.198 ns
   * - Gate enables, all 17 gates, every mode
     - worst setup +5.276 ns (func, slow, FFT stage 2 gate); worst hold
       +0.510 ns (fast, verification gate)
   * - Hold buffers
     - 0.47% of the standard-cell area (limit 8%)
   * - Utilization
     - 52.01% against 53.0%, within the 1.0 point tolerance
   * - Layers and pins
     - signal nets on Metal1 to Metal5, the clock spine on TopMetal1
   * - SRAM clock table
     - 8 pins, 2 modes, 2 corners (doc/sram_clock_table.rst)
   * - Four-state run
     - every control signal known after reset
   * - Scan shift simulation
     - four chains of 1,171 flops (32 falling-edge in chain 0; 7, 5, 1 and
       0 lockup latches), all flush, strobes in their windows

The scan-mode skew is now 0.377 ns at slow, from an ADC-domain flop
(u_adc_frontend.pad_live) to a grid_accum register; the falling-edge MISO
flops no longer end the range. The sign-off clocks check passed its 21
items; its clock_skew_ns figure reads 0.941 ns, which no item of the check
bounds, and the project's skew limit is judged by the own script over the
flops as in release 1.0.

Power
-----

The idle window was run on the same build with
``signoff run signoff/omegna_acq_idle.toml -D variant=base_eco -j 2 --only
power,ir``: power 5 of 5 and ir 2 of 2 items passed (SIGNOFF PARTIAL, as any
``--only`` run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 layout (run 12)
     - Release 1.1 layout
   * - Power over the search window
     - 51.85 mW
     - 34.21 mW (34.0% less; goal at most 44.07 mW)
   * - Supply current at 1.2 V, search
     - 43.2 mA
     - 28.5 mA
   * - Clock power over the search (sign-off figure)
     - 19.54 mW
     - 6.97 mW
   * - Static IR drop at the search power, worse rail
     - 4.69 mV (0.39%)
     - 3.34 mV (0.28%)
   * - Power over the idle window
     - 5.90 mW
     - 2.48 mW
   * - Supply current at 1.2 V, idle
     - 4.9 mA
     - 2.1 mA
   * - Static IR drop at the idle power
     - 1.69 mV (0.14%)
     - 1.02 mV (0.09%)

scripts/power_table.tcl on this run's power/instances.tsv, search window,
against run 12's table of release 1.0:

.. list-table:: Search window by kind (mW)
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - Clock tree below the engine gate
     - 16.36
     - 4.18
   * - Clock trees below the new bank gates
     -
     - 1.42
   * - Clock tree of core_clk above the gates
     - 2.85
     - 1.16
   * - Clock trees of adc_clk and spi_sclk, gates, muxes
     - 0.33
     - 0.20
   * - Flops and latches
     - 21.02
     - 16.14
   * - Logic and repair buffers
     - 5.15
     - 4.95
   * - SRAMs
     - 6.13
     - 6.13
   * - Pads
     - 0.01
     - 0.01
   * - All
     - 51.85
     - 34.21

The tree's share fell most (19.54 to 6.97 mW), from the smaller buffers and
the trees behind the dump and delay-line gates, which are closed for 27% to
50% of the search's edges. The flops behind the closed gates lose their
clock-pin power: at most 0.001 mW for each of the peak table,
configuration, record and verification banks over the search, against about 4.3 uW a flop on the
ungated core_clk. The engine's own flops (corr_bank accumulators, FFT
datapath, replay) still take about 5 uW each, since the engine gate is open
through the search.

Release run
-----------

``signoff run signoff/omegna_acq.toml -D variant=base_eco -j 4 --release``,
started in the same checkout once the GDS and the sign-off folder existed,
with runs/signoff.csv as the record run had written it (the file committed
unchanged in the release commit), 59 minutes on 4 threads::

    FAIL  routing      5 of 6 items passed, 1362 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2644 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3554 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL omegna_acq (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

As for release 1.0, a release run allows nothing open, so the top-layer tool
row fails it, and that row is the only failing item: every other check
passed, the goals among them, and the record check found each of the 20
figures of runs/signoff.csv within its tolerance. The release is made with
that row listed and is not signed off.

Hand-off
--------

``make handoff`` built every view in build/handoff from this run's database
(GDS with seal ring and fill, LEF, Liberty at three corners, netlists, SPEF,
constraints, pad list, SRAM clock table) and ended with
``HANDOFF DONE: base_eco``. The pad list it wrote equals doc/pads.rst; its
SRAM clock table is the one committed as doc/sram_clock_table.rst.

doc/omegna_acq_routed_1_1.png is this run's GDS with seal ring and fill,
drawn by flow/layout_picture.py in ``make gds``.

Not run
-------

- The kit's extra DRC rules on the release 1.1 layout. Sign-off leaves them
  out at this size, and on the release 1.0 layout they took 4 h 42 min (run
  11); they were not started in this session. The release 1.1 layout has the
  same floorplan, pad ring, grid, seal ring and fill flow as 1.0, and differs
  in the placed and routed standard cells.
- A second clean-checkout repeat of this run.
