Release 1.2: metal revision from a clean checkout
=================================================

Release 1.2 is revision 2 of the chip (specification, Metal revision): the
base of commit 82005c7, with its 612 spare cells, patched in metal by the
ECO stage. Everything here was built from a clean clone of commit 3ca3c51
with an empty build folder and an empty HOME:

- ``make signoff SIGNOFF_FLAGS=--record``: it unpacked commit 82005c7 into
  build/base and laid the base out there with that commit's own flow, ran
  flow/eco_metal.tcl on the base's routed database, synthesised the revised
  RTL, wrote the revision's GDS, ran ``signoff`` on
  signoff/omegna_acq_rev2.toml and then the project's own scripts;
- on that build, the idle window, ``make handoff`` and the release run;
- the kit's extra DRC rules, on a layout that is the same as this build's
  (see Extra DRC rules).

The release commit, 4f3bf06 (tag v1.2), adds to commit 3ca3c51 this
record, the runs/signoff.csv that the record run wrote (byte for byte), the
pad list and
SRAM clock table of this build, the README and integration notes with these
figures, and the pending rows' reason texts naming this layout. Before it,
three commits added the proof of the ENG_RST clear on the register file
(tests/formal/run_eng_rst_lock.sh, its make target in ``make test`` and z3
in CI) and the design review rows that cite it. No file under rtl/, tb/,
constraints/, flow/ or scripts/ changes, nor any sign-off configuration:
the flow and the sign-off inputs of the release are those of 3ca3c51 but
for the pending rows' reasons.

Rebuild
-------

``make signoff SIGNOFF_FLAGS=--record`` ran from 21:57 to 00:54, 2 h 56 min
on 8 threads, beside the extra DRC run on 4 more:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
   * - Base from commit 82005c7, synthesis to GDS with seal ring and fill
     - 97 min
   * - Metal ECO (flow/eco_metal.tcl), routed database of the revision
     - 104 min
   * - Revised RTL's synthesis, reports, GDS with seal ring and fill
     - 124 min
   * - Sign-off of the revision (DRC the last check, at 2,646 s)
     - 168 min
   * - Own scripts, layer comparison, changed-path timing
     - 176 min

Both layouts repeat the working-tree runs exactly. The base's routed
database is byte for byte the one of run 15 (md5 5112030…), and the base's
GDS has no changed layer against run 15's (scripts/gds_layer_diff.py). The
revision's routed database is byte for byte the one of run 16 (md5
5c56a5f…), and its GDS has no changed layer against run 16's; the two GDS
files differ only in bytes that the comparison does not read (the library's
dates). Every figure below therefore equals run 16's where run 16 gave one.

The ECO
-------

flow/eco_metal.tcl found every register and net by name and used 13 spares
of four clusters (build/flow/results/ihp-sg13g2/omegna_acq/rev2/metal_eco.txt):

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Spares
   * - NOR2
     - 4
     - spare_001_nor2_0, spare_014_nor2_0, spare_019_nor2_0, spare_038_nor2_0
   * - NAND2
     - 3
     - spare_001_nand2_0, spare_019_nand2_0, spare_038_nand2_0
   * - AND2
     - 2
     - spare_014_and2_0, spare_019_and2_0
   * - MUX2
     - 2
     - spare_001_mux2_0, spare_011_mux2_0
   * - Inverter
     - 1
     - spare_014_inv_0
   * - A21O
     - 1
     - spare_001_a21o_0

The stage destroyed and routed again the wires of 35 nets (the
13 new nets, the tapped signals, the split next-state nets and the used
spares' tie nets). Sign-off's frozen check against the base's database:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 302 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 89

ports, clock_tree, base_layers, pins, pin_order and outline have 0 changes,
as have TopVia1, TopMetal1, TopVia2 and TopMetal2. Of the 89 nets, 35 are
the ECO's; the detailed router also rewrote 35 clock nets (their non-default
tapers in the regions that it repaired) and about 20 signal neighbours (run
16).

Changed layers, by the layer comparison of the base's and the revision's GDS
(the revision's masks; shapes only in the base / only in the revision):

.. code-block:: text

   Metal1.drawing 8/0       54 / 67
   Via1.drawing 19/0        54 / 67
   Metal2.drawing 10/0     523 / 649      Metal2.filler 10/22   184 / 161
   Via2.drawing 29/0       122 / 208
   Metal3.drawing 30/0     260 / 465      Metal3.filler 30/22   146 / 122
   Via3.drawing 49/0        13 / 47
   Metal4.drawing 50/0      28 / 113      Metal4.filler 50/22   151 / 82
   Via4.drawing 66/0         2 / 12
   Metal5.drawing 67/0       3 / 20       Metal5.filler 67/22    32 / 0
   GDS LAYER DIFF PASS

Every front-end layer, Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged: nine masks (Metal1 to Metal5, Via1 to Via4) change.

Timing of the changed paths (scripts/eco_paths.tcl on sign-off's parasitics,
worst over the 13 spares):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +4.483 ns
     - +0.955 ns
   * - func, fast
     - +7.964 ns
     - +0.282 ns
   * - scan_capture, slow
     - +3.926 ns
     - +0.955 ns
   * - scan_capture, fast
     - +7.579 ns
     - +0.282 ns

Sign-off of the revision
------------------------

The record run's verdict::

    SIGNOFF OPEN omegna_acq-rev2 (not signed off): 27 passed; open: routing, parasitics; not applicable: lock, rebuilt, levels, faults, record

routing is open on the top-layer row (the 36 signal ports on the kit's
TopMetal2 bond pads) and parasitics on the extractor's split of the spare tie
net spare_037_lo_0; both are tool rows of signoff/pending, and both were
tried again here with signoff 1.6d with the same result. lock is not
applicable in a clone with no lock beside it, and the release run below
passed it. record wrote the 18 figures of ``omegna_acq-rev2`` to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - Setup, func at slow / typ / fast
     - +1.415 / +3.262 / +3.764 ns
   * - Setup, scan_shift / scan_capture at slow
     - +2.468 / +1.415 ns
   * - Hold, worst (scan_shift and scan_capture, fast); func at fast
     - +0.087 ns; +0.113 ns
   * - Insertion, func / scan, slow (fast)
     - 3.244 / 3.300 ns (1.340 / 1.453 ns)
   * - Skew, func / scan, slow (fast)
     - 0.349 / 0.405 ns (0.154 / 0.267 ns)
   * - Clock gate enables, worst setup / hold
     - +4.806 / +0.501 ns
   * - Power over the search (goal 44.07 mW)
     - 34.264 mW
   * - Static IR drop, worse rail
     - 0.275% (3.30 mV, VDD)
   * - Utilization, hold buffers
     - 52.30%, 0.44%
   * - Search cycles, search cost
     - 66,954, 1.02
   * - Bench, coverage, mutants
     - 12 runs pass; 99.29% lines, 98.29% branches; 100%, control 95%
   * - Equivalence (against the revised RTL), RTL, frozen
     - pass, pass, pass
   * - DRC (591 rules and density), LVS, antennas, electrical
     - clean, clean, none, 28 of 28
   * - Cells at synthesis of the revised RTL, cell area
     - 34,666; 572,614 um2

Own scripts on the revision, each passing: utilization, hold buffers,
layers and pins, spare spread (68 clusters, 612 spares, 13 used, worst
register 141.9 um from a complete cluster), wire connectivity of the 204
spare tie nets, clock checks in every mode at both corners, the SRAM clock
table, the four-state run, the scan shift simulation, the layer comparison
and the changed-path timing.

Idle window
-----------

``signoff run signoff/omegna_acq_idle.toml -D variant=rev2 --only power,ir -j
2`` on this build: power 5 of 5 and ir 2 of 2 items passed (SIGNOFF PARTIAL,
as any ``--only`` run). 2.499 mW (2.1 mA at 1.2 V), IR drop 0.103%
(1.24 mV). The base's idle window was run the same way on run 15's build
(variant base_eco): 2.499 mW, 0.103% (1.23 mV).

Release run
-----------

``signoff run signoff/omegna_acq_rev2.toml -D variant=rev2 -j 4 --release``,
from 00:55 to 02:15 (80 minutes on 4 threads) on this build, in a second
clean clone of commit 3ca3c51 that has the lock beside it, with
runs/signoff.csv as the record run had written it (the file committed
unchanged in the release commit)::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 1120 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    FAIL  parasitics   0 of 3 items passed, 1543 s
            fail slow_1p08V_125C: 1 of 33198 loaded nets have no or partial parasitics (unrouted or open?): spare_037_lo_0 [open: tool: ...]
    PASS  frozen       10 of 10 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 3454 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 4763 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL omegna_acq-rev2 (not signed off): 29 passed; failed: routing, parasitics; not applicable: rebuilt, levels, faults

A release run allows nothing open, so the two tool rows fail it, and they
are its only failing items: every other check passed, the lock comparison,
the frozen check and the goals among them, and the record check found each
of the 20 figures of runs/signoff.csv within its tolerance. As for releases
1.0 and 1.1, the release is made with those rows listed and is not signed
off.

Hand-off
--------

``make handoff`` on this build wrote every view in build/handoff in about two
minutes and ended with ``HANDOFF DONE: rev2 in build/handoff``::

    HANDOFF gds: 0 s
    HANDOFF lef and netlists: 20 s
    HANDOFF spef: 19 s
    HANDOFF liberty slow_1p08V_125C: 22 s
    HANDOFF liberty typ_1p20V_25C: 18 s
    HANDOFF liberty fast_1p32V_m40C: 20 s
    HANDOFF pad list: 4 s

Its pad list is committed as doc/pads.rst: the pins, pads and bond
positions equal release 1.1's, and only the source database named in it
changed. Its SRAM clock table, the own scripts' table of this build, is
committed as doc/sram_clock_table.rst; it equals run 16's, and against
release 1.1's the SRAM clock pins lead their launching flops by 0.827 to
1.082 ns at slow (0.795 to 1.084 ns in 1.1), with the worst hold slack into
an SRAM input 0.522 ns at slow and 0.141 ns at fast.

Extra DRC rules
---------------

``signoff run signoff/omegna_acq_extra_drc.toml --only drc -D variant=rev2
-j 4``, which sets ``decks.extra_rules`` and doubles the tool's time-outs.
It was started at 21:57, as soon as the session began, on the revision's
GDS and routed database of run 16, copied into a clean clone of commit
3ca3c51, so that its five hours fitted beside the rebuild. The rebuild then
showed that this is the release layout: its routed database is the same
file byte for byte (md5 5c56a5f…), and scripts/gds_layer_diff.py found no
changed layer between the two GDS files. The run's lines::

    PASS  drc          3 of 3 items passed, 16574 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, ..., sg13g2_IOPadVss (the kit's)
            note: not counted: 883 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL omegna_acq (not signed off): 1 passed; not run: ...

Its items: 0 shapes of the database missing from the GDS, 0 cells differing
between the GDS and the database, and "ran 863 KLayout rules, density" with
drc_violations 0. Every report but one has no marker; the back-end report
holds the 883 bond-pad markers inside the kit's pad cells that the tool does
not count, as on release 1.0 (run 11). The extra rules, the fill rules and
the density rules are met on the whole die of release 1.2.

The groups ended, from the start of the deck runs at 22:11: density 22:28,
extra1 (LU.a) 22:32, extra2 22:45, extra3 22:47, extra5 22:55, wells 22:59,
front 23:04, back 23:13, extra4 (LU.c) 02:08 and extra0 (the remaining
extra rules) 02:34, 4 h 23 min after its start.

Not run
-------

- A bench run of design review V5 (a CTRL write of ADC_RST with ENG_RST, or
  a START, during a LOCK_TIME capture): the specification states the
  outcome, unchanged from revision 1, but no bench run checks it.
- A bench run of the clear in scan_capture (design review V7): the proof on
  the register file covers it with free inputs, but the chip-level bench
  runs the functional mode only.
