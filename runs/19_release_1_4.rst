Release 1.4: pad straps, ring spacing and SRAM pin diodes
==========================================================

Release 1.4 lays the release 1.3 RTL out again with three repairs to the
layout that the sign-off command does not show, and adds the checks that
show them. The RTL is unchanged. A bench check for a one-line peak-table
fault that no CI test caught is added to the sweep run.

Faults in the release 1.3 layout
--------------------------------

- The VDD pad (sg13g2_IOPadVdd) carries a TopMetal2 plate over its core-side
  bus, joined to the bus by a TopVia2 array of its own. flow/pad_straps.tcl
  put its own TopVia2 array where each strap crosses that bus, so our cuts
  merged with or stood beside the pad's (TV2.a, TV2.b). Sign-off reads no
  cut inside a pad cell, so it passed.
- The VDD and VSS rings stood 3 um apart on TopMetal2, as did two straps on
  the east side. A TopMetal2 line wider than 5 um needs 5 um over a run of
  more than 50 um (TM2.bR, a recommended rule that sign-off leaves out).
- The SRAM abstracts give the router no metal or gate area of the macro's
  own, so check_antennas passed nets whose ratio, with the SRAM's wire and
  gates counted, was above the limit of 200.

The fixes (commit d738181): a strap that meets a VDD pad on TopMetal2 lands
on the pad's plate with no cut of ours; the rings stand 5 um apart and every
strap keeps 5 um from the other net; and flow/macro_diodes.tcl puts an
sg13g2_antennanp beside each SRAM input pin and each gate that an SRAM
output drives before global routing, and again after each ECO repair.

Checks that show them
---------------------

scripts/drc_cuts.py cuts four windows out of the GDS, one a side from the
pad cells' outer edge to 2 um short of the core, and runs the kit's main
deck (with its recommended rules), the kit's maximal deck and the project's
TM2.bR on each. The kit's main deck has TM2.bR, but writes it as a
separation between TopMetal2 and its own wide part, and under KLayout
0.30.8 it reported nothing on the 3 um ring gap. scripts/tm2_wide_space.drc
checks the rule as it reads. Markers within 1 um of a cut edge are listed and
not counted.

On the release 1.3 floorplan (the power grid and pad straps of commit
f5adb5e, streamed with the pads), the windows fail (828 s, 2 jobs of 3
threads)::

    east main TV2.a: 120 markers, 48 at the cut, FAIL (2305.25, 2231.75); ...
    east main TV2.b: 330 markers, 0 at the cut, FAIL (2302.75, 2212.75); ...
    east tm2_wide TM2.bR: 1 markers, 0 at the cut, FAIL (2263.75, 2210.50)
    north tm2_wide TM2.bR: 1 markers, 0 at the cut, FAIL (1295.04, 2235.36)
    south tm2_wide TM2.bR: 1 markers, 0 at the cut, FAIL (1295.04, 353.94)
    DRC CUTS FAIL: 2577 markers counted in 4 windows

The three TM2.bR places are the ring pairs on the south and north sides and
the two east straps. On the repaired floorplan of commit d738181 the same
windows counted no marker outside the cuts, and on the release 1.4 GDS the
same (below).

scripts/antenna_strict.sh runs a run-time copy of the kit's antenna deck in
which a diode counts only on the layers that join it, on the whole GDS with
the macros' metal and gates. A cumulative metal ratio up to 220 against the
limit of 200 is listed and allowed. tests/antenna/run.sh, in CI, draws an
inverter whose input carries 80 um2 of Metal2: the check fails it at a ratio
of 331.3 on Metal2, and passes it once a diode joins the input on Metal1.
The full release 1.3 GDS was not rebuilt and checked here, so the four nets
at ratios of 242 to 268 on Metal3 (snapshot SRAM B_ADDR pins) were not
measured in this tree.

Peak-table fault
----------------

With ``peak_count >= i`` in place of ``peak_count > i`` in rtl/peak_sort.sv,
the empty slot at PEAK_COUNT counts as ahead of a new cell of value 0, so
the cell lands one slot too far down and leaves a zero entry before it. No
CI test offered a cell of value 0. The sweep run now ends with a search of
valid zero samples at DWELL 1 and THRESHOLD 0, which flags every cell at 0.
The bench's own sort routine (``derive_peaks``) gives the expected table from
the specification's rule (a new cell goes behind every kept cell of equal or
greater value), here the first eight cells offered::

    this RTL:     ok   zero stream at THRESHOLD 0 PEAK1 = 0x80000000
                  214 checks passed, BENCH PASS
    with the fault:
                  FAIL zero stream at THRESHOLD 0 PEAK1 = 0x00000000, expected 0x80000000
                  BENCH FAIL: 7 of 214 checks failed in test sweep

The fault stands as a ``[[fault]]`` patch (tests/faults), so every full
sign-off run plants it and needs the bench to fail. The check does not
cover a zero cell kept behind non-zero cells, for which no input here gives
fewer than eight non-zero cells, and a zero cell at row 0, bin 0 offered to
an empty table reads the same under the fault, so the fault shows from
PEAK1 on.

Layout
------

``make gds`` in a clean clone of commit d738181 with an empty build folder,
79 min on 8 threads, with other runs on the machine for part of it. Global
routing had no overflow. Before it, flow/route_pre.tcl added 1,717 diodes for
1,772 SRAM pins and driven gates (a gate within 12 um of another of its net
shares a diode), and legalizing left every pin within 50.5 um of a diode. The
ECO repairs added 25 more for the buffers they put at SRAM pins, 1,742 in
all, every pin within 60.6 um of one. Detailed routing ended with no
violation and no antenna fault, and the ECO's first round left nothing over
in any mode.

Sign-off and own checks
-----------------------

The clone was brought to commit c1af370, which adds the bench check, the
planted fault, the layout-check scripts and documents to d738181 and changes
no input of the layout. On the same build, ``make signoff-run
SIGNOFF_FLAGS=--record`` (about 40 min, 8 threads)::

    PASS  drc          3 of 3 items passed, 2090 s
    PASS  mutants      2 of 2 items passed, 2192 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 95 s
    SIGNOFF OPEN omegna_acq (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

``make own-checks`` passed every script (utilization 52.68%, hold buffers
0.43%, layers and pins, spare spread with the worst register 145.2 um from a
complete cluster, wire connectivity, clock checks in every mode at both
corners, the SRAM clock table, the four-state run and the scan shift
simulation of the four chains).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 18)
     - Release 1.4
   * - Setup, func / scan_capture, slow
     - +0.253 / +0.229 ns
     - +0.322 / +0.308 ns
   * - Hold, worst (fast)
     - +0.078 ns
     - +0.085 ns
   * - Insertion / skew, func, slow
     - 3.219 / 0.384 ns
     - 3.225 / 0.398 ns
   * - Power, search / idle
     - 34.48 / 2.64 mW
     - 34.49 / 2.63 mW
   * - Static IR drop, search
     - 3.61 mV
     - 3.63 mV
   * - Cell area
     - 576,239 um2
     - 585,839 um2
   * - Utilization
     - 52.40%
     - 52.68%
   * - DRC windows on the pad ring
     - not run (its floorplan fails)
     - no marker away from a cut
   * - Strict antenna check
     - not run
     - no net at or above 200

The diodes add 9,482 um2 (1,742 of 5.44 um2) and about 1.1 fF each to their
nets.

Layout checks
-------------

``scripts/drc_cuts.py`` on the release 1.4 GDS, one job of one thread beside
the sign-off run (1,883 s)::

    DRC CUTS PASS: 0 markers counted in 4 windows

Its 94 rule lines all hold markers at a cut edge only (5,502 in all, from the
pad and row cells that the window edges cross). ``scripts/antenna_strict.sh``
on the whole GDS, 3 threads (28 min)::

    ANTENNA STRICT PASS: 0 nets over, 0 between 200 and 220, no net at or above a limit

Idle window and hand-off
------------------------

``signoff run signoff/omegna_acq_idle.toml --only power,ir -j 2``: power 5
of 5 and ir 2 of 2 items passed, 2.63 mW, IR drop 1.20 mV (0.10%).
``make handoff`` ended with ``HANDOFF DONE: base_eco in build/handoff``, and
the SDC check passed in func, scan_shift and scan_capture. doc/pads.rst is
unchanged, and doc/sram_clock_table.rst is this build's: the SRAM clock pins
lead their launching flops by 0.822 to 1.111 ns at slow, and the worst hold
slack into an SRAM input is 0.529 ns at slow and 0.129 ns at fast.

Release run
-----------

``signoff run signoff/omegna_acq.toml -D variant=base_eco -j 8 --release`` on
the same build, with runs/signoff.csv as the record run had written it
(36 min on 8 threads, beside the extra DRC run and a CI dry run)::

    FAIL  routing      5 of 6 items passed, 813 s
    PASS  drc          3 of 3 items passed, 2018 s
            note: not counted: 883 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  faults       1 of 1 items passed, 99 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL omegna_acq (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The top-layer tool row is its only failing item, as on releases 1.2 and 1.3.

Rebuild after a refactor
------------------------

Commit 2e21f1f makes macro_diodes and report_macro_diodes share one list of
target pins, in the same order. ``make gds`` in a clean clone of it (90 min
on 8 threads beside the extra DRC run and a CI dry run) gave the same
synthesis, floorplan, placed, tree, global-route, routed, ECO and final
databases as the release build, byte for byte (6_final.odb md5 db322970e7ad…),
and the same final DEF and netlist. scripts/gds_layer_diff.py found no
changed layer between the two GDS files with seal ring and fill, so every
figure above holds for it.

Extra DRC rules
---------------

``signoff run signoff/omegna_acq_extra_drc.toml -D variant=base_eco --only
drc -j 3`` on the same build started at 03:37 and had not ended at this
commit.
