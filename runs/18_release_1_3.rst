Release 1.3: new layout of the repaired RTL
===========================================

Release 1.3 lays the revision 2 RTL out anew with two repairs: the flag
behind LOCK_TS is latched with the lock results, and the register file holds
the engine busy until SEARCH_DONE is set (specification, Revisions). The
mode SDCs no longer source the sign-off tool's helper, so the hand-off
constraints read in a plain timer. A metal ECO on release 1.2 was not chosen:
the busy term and the moved flag change register fan-in in two units, the
base's spares would have needed a second revision on top of nine changed
masks, and a new layout costs one run of about an hour here.

The layout was made twice. The first run showed a clock-tree fault, which
the flow now mends, and the second is the release. Its record build ran from
a clean clone of commit 1332641 with an empty build folder and an empty HOME.

First layout
------------

``make gds`` on the working tree at commit 63a2181 (59 min on 8 threads).
Sign-off of the physical checks alone (``--only``, without the function
checks, while the new bench tests were written) passed every check run but
the top-layer tool row, with setup +0.083 ns at slow and hold +0.118 ns at
fast. parasitics passed, and the tool reported that nothing failed under the
extractor's tool row of release 1.2, so the row was dropped (commit 624df16).

The project's clock checks failed at slow in every mode::

    FAIL insertion 3.865 ns at u_grid_accum.capture0[23]$_DFF_PN0_/CLK, limit 3.50 ns
    FAIL skew 0.788 ns (spread of late arrivals) over 4259 flops, from u_verify_seq.mod_shift[15]$_DFFE_PN0P_/CLK to u_grid_accum.capture0[23]$_DFF_PN0_/CLK, limit 0.60 ns

The late flops are all behind the engine clock gate. Its cell, an
sg13g2_slgcp_1, drove the root buffer of the engine flops' tree and the
branch buffers of six bank gates straight from GCLK, with 8 loads spread
over the core (sign-off's func setup report at slow; fanout, capacitance in
fF, slew, delay and arrival in ns)::

     8  154.1508  0.9686  0.8377  2.0222 ^ u_clock_ctrl.u_engine_gate.u_cell/GCLK (sg13g2_slgcp_1)

Already at the tree stage five of those six branches came out 0.11 to
0.29 ns behind their targets (clock_gates.rpt), since every branch hung on
GCLK loaded it further. Since commit 1332641 flow/clock_detach.tcl puts an sg13g2_buf_16
(clkroot_engine) beside the gate before the tree is built and moves every
load to its output, and flow/clock.tcl hangs the bank gates on that tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Release 1.3
   * - Engine gate output at slow: loads, capacitance, slew, gate delay
     - 8, 154 fF, 0.97 ns, 0.84 ns
     - 1, 20 fF, 0.14 ns, 0.23 ns
   * - Bank branches against their targets at the tree stage
     - up to 0.29 ns late
     - within 0.064 ns
   * - Insertion, func / scan, slow
     - 3.865 / not read
     - 3.219 / 3.307 ns
   * - Skew, func / scan, slow
     - 0.788 / not read
     - 0.384 / 0.471 ns
   * - Setup, func at slow
     - +0.083 ns
     - +0.253 ns

The four-state run of that tree failed to compile: its control list still
named the register file's LOCK_TS flag, which now lives in the verification
sequencer. Commit 1332641 mends the list.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record`` in the clean clone of commit 1332641
ran from 12:36 to 13:52, 76 min on 8 threads beside the working-tree layout
of the same commit and the extra DRC run. It ended with exit 0. Its routed
database is byte for byte the working tree's (md5 5088ea4…), and
scripts/gds_layer_diff.py found no changed layer between the two GDS files.

The verdict::

    SIGNOFF OPEN omegna_acq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

routing is open on the top-layer tool row alone (the 36 signal ports on the
kit's TopMetal2 bond pads), tried again here with signoff 1.6d and with the
same 36 ports named. record wrote the 18 figures of ``omegna_acq`` to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Release 1.3
   * - Setup, func at slow / typ / fast
     - +1.415 / +3.262 / +3.764 ns
     - +0.253 / +3.217 / +3.718 ns
   * - Setup, scan_shift / scan_capture at slow
     - +2.468 / +1.415 ns
     - +2.724 / +0.229 ns
   * - Hold, worst (scan_shift, fast); func at fast
     - +0.087 ns; +0.113 ns
     - +0.078 ns; +0.079 ns
   * - Insertion, func / scan, slow (fast)
     - 3.244 / 3.300 ns (1.340 / 1.453 ns)
     - 3.219 / 3.307 ns (1.354 / 1.453 ns)
   * - Skew, func / scan, slow (fast)
     - 0.349 / 0.405 ns (0.154 / 0.267 ns)
     - 0.384 / 0.471 ns (0.176 / 0.275 ns)
   * - Clock gate enables, worst setup / hold
     - +4.806 / +0.501 ns
     - +4.222 / +0.532 ns
   * - Power over the search (goal 44.07 mW)
     - 34.264 mW
     - 34.477 mW
   * - Static IR drop, worse rail
     - 0.275% (3.30 mV)
     - 0.300% (3.61 mV)
   * - Utilization, hold buffers
     - 52.30%, 0.44%
     - 52.40%, 0.44%
   * - Spares
     - 612 in 68 clusters, worst register 141.9 um away
     - 594 in 66 clusters (1.74% of cells), worst register 145.2 um away
   * - Search cycles, search cost
     - 66,954, 1.02
     - 66,954, 1.02
   * - Bench, coverage, mutants
     - 12 runs; 99.29% lines, 98.29% branches; 100%, control 95%
     - 12 runs; 99.29% lines, 98.46% branches; 100%, control 95%
   * - Cells at synthesis, cell area
     - 34,666; 572,614 um2
     - 34,528; 576,239 um2

Setup margin at slow fell from 1.415 to 0.229 ns, with every path still
meeting the 10 ns period with 5% OCV and 300 ps of uncertainty. The worst
func path runs from u_grid_accum.final_value[1] to
u_peak_sort.peak_value[25] through chains of sg13g2_buf_1 fanout buffers
(the first drives 0.145 pF with 0.65 ns of delay). The flow's repairs stop
once a path meets their margin of 0.05 ns, so the placement of this run left
them there. The worst scan_capture path is in the SPI slave, clocked through
the test clock mux.

Own scripts, each passing: utilization, hold buffers, layers and pins, spare
spread (66 clusters, none used), wire connectivity of the 198 spare tie nets,
clock checks in every mode at both corners, the SRAM clock table, the
four-state run and the scan shift simulation.

Bench tests of the repairs
--------------------------

The lock run places ENG_RST at the lock decision edge and one edge earlier,
and the spi run reads STATUS and writes START across the end of a search (see
the commit that adds them). Each failed on the RTL of release 1.2 and passes
on this RTL:

.. code-block:: text

   release 1.2 RTL, lock:  FAIL event edge: LOCK_TS = 0x00000000, expected 0x00001000
   release 1.2 RTL, spi:   FAIL START at offset 0: refused, STATUS = 0x00000101, expected 0x00000011
                           FAIL STATUS read placed -4 cycles from status_irq rising: BUSY or SEARCH_DONE (STATUS 0x00000008)
   this RTL:               lock 252 checks passed, spi 327 checks passed

The same failures and passes were seen at LANES = 24, with a 24-lane top and
lock case built outside the tree for that purpose. The bench's 12 runs took
47 s together in the record run, over the 40 s that the tool suggests for
gatesim and mutants; both passed. The one surviving mutant is the known one
(psum_buffer read_last inverted, design review M1).

Idle window
-----------

``signoff run signoff/omegna_acq_idle.toml --only power,ir -j 2`` on the
release build: power 5 of 5 and ir 2 of 2 items passed (SIGNOFF PARTIAL, as
any ``--only`` run). 2.64 mW (2.2 mA at 1.2 V), IR drop 0.098% (1.18 mV),
against 2.50 mW on release 1.2.

Release run
-----------

``signoff run signoff/omegna_acq.toml -j 8 --release`` on the release build,
from 13:54 to 14:14 (20 minutes on 8 threads), with runs/signoff.csv as the
record run had written it (committed unchanged)::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 659 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL omegna_acq (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release run allows nothing open, so the top-layer tool row fails it, and it
is its only failing item. As for the earlier releases, the release is made
with that row listed and is not signed off.

Hand-off
--------

``make handoff`` on the release build wrote every view in about one minute
and ended with ``HANDOFF DONE: base_eco in build/handoff``. The new SDC
check read each mode's hand-off SDC in a plain sta session that refuses any
source outside the hand-off::

    HANDOFF SDC PASS func: clocks adc_clk core_clk spi_sclk
    HANDOFF SDC PASS scan_shift: clocks core_clk
    HANDOFF SDC PASS scan_capture: clocks core_clk

The same check on release 1.2's SDCs stops at line 1 of each file ("source
of /opt/signoff/sdc.tcl, which is not in the hand-off"), and
tests/flow/handoff_sdc.sh shows that failure and one for a missing port in CI.
doc/pads.rst and doc/sram_clock_table.rst are this build's. The pins, pads
and bond positions equal release 1.2's. The SRAM clock pins lead their
launching flops by 0.805 to 1.122 ns at slow, and the worst hold slack into
an SRAM input is 0.394 ns at slow and 0.079 ns at fast.

Extra DRC rules
---------------

``signoff run signoff/omegna_acq_extra_drc.toml --only drc -j 4``, which sets
``decks.extra_rules``, from 13:23 to 15:54 (2 h 31 min), on the GDS and
routed database of the working-tree layout of commit 1332641, copied into a
clean clone. That layout is the release's: its routed database is the
release build's byte for byte, and its GDS has no changed layer against the
release build's. The run's lines::

    PASS  drc          3 of 3 items passed, 9067 s
            note: not counted: 883 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Its items: 0 shapes of the database missing from the GDS, 0 cells differing
between the GDS and the database, and "ran 863 KLayout rules, density" with
drc_violations 0. The 883 bond-pad markers inside the kit's pad cells are
the same that releases 1.0 and 1.2 showed. The extra rules, the fill rules
and the density rules are met on the whole die of release 1.3.

Rebuild after a refactor
------------------------

Commit e36a177 moves the insertion of a clock driver behind a net into one
procedure of flow/setup.tcl, used by the trunk repeaters and the engine gate's
driver. A clean clone with that change ran ``make gds`` (49 min on 8
threads). Its placed, tree, routed and final databases are byte for byte
those of the release build (6_final.odb md5 5088ea4…), and
scripts/gds_layer_diff.py found no changed layer in its GDS, so every figure
above holds for it.

Not run
-------

- A chip-level run of the ENG_RST clear in scan_capture (design review V7):
  the register-file proof covers it with free inputs.
- ENG_RST landings further than two edges before or one edge after the edge
  at which LOCK would rise.
