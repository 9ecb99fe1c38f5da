Release 1.0
===========

Release 1.0 is commit 5c2915a, tagged ``v1.0``. Its layout is the one built
by the third closure run from a clean checkout of commit f0b2487 (run record
ECO in rounds, third closure run). Commit 5c2915a adds that run's recorded
figures, pad list, SRAM clock table and picture, and rewrites two comments of
the ECO stage, so every view of the release is rebuilt by ``make signoff``
and ``make handoff`` from it.

Release run
-----------

``signoff run signoff/omegna_acq.toml --release -D variant=base_eco -j 8``
in that checkout, on the closure run's build, at commit 5c2915a::

    FAIL  routing      5 of 6 items passed, 728 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1262 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL omegna_acq (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A release run allows nothing open, so the top-layer tool row fails it. That
row is the only failing item: every other check passed, and the record check
found each figure of runs/signoff.csv within its tolerance. The row stays a
tool row (the 36 signal ports sit on the kit's TopMetal2 bond pads, while no
signal wire is above Metal5), and the release goes on with it listed. The
design is therefore released but not signed off.

The extra DRC rules, which the release run leaves out at this size, did not
end on this build before its machine was lost. They were run on a rebuild of
the same layout from a clean checkout, which repeated every recorded figure,
from signoff/omegna_acq_extra_drc.toml (run record Repeat closure run and the
kit's extra DRC rules).

Contents
--------

``make handoff`` built every view from the closure run's database in 78 s.
The views are not committed; make rebuilds them:

.. list-table::
   :header-rows: 1

   * - View
     - Path under build/handoff
   * - GDS with seal ring and fill
     - gds/omegna_acq.gds
   * - LEF abstract
     - lef/omegna_acq.lef
   * - Gate netlist, without and with supply pins
     - netlist/omegna_acq.v, netlist/omegna_acq_pwr.v
   * - Parasitics at each corner's RC
     - spef/omegna_acq_CORNER.spef
   * - Timing models, func mode, one session a corner
     - lib/omegna_acq_CORNER.lib
   * - Constraints of each mode
     - constraints/
   * - Pad list (also doc/pads.rst)
     - doc/pads.rst
   * - SRAM clock table (also doc/sram_clock_table.rst)
     - doc/sram_clock_table.rst

Known limits of the release:

- The top-layer row above, a fault of the sign-off tool's check.
- The package pin numbering (counterclockwise from pin 1 at the north end of
  the west side) is the pad list's assumption, which the plan does not state.
- The SRAM timing at the fast corner uses the kit's -55 C model, since no
  -40 C model ships (specification, Timing models).
