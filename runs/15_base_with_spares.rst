Base of release 1.2: release 1.1 with spare cells
==================================================

The base of the metal revision is commit 82005c7: the RTL, constraints and
flow of release 1.1 with spare cells added after global placement
(specification, Spare cells). We laid it out from a clean checkout of that
commit with an empty build folder, ``make signoff`` on 8 threads, started at
16:07 and ending at 18:34 (GDS after 97 minutes). This layout is the start
of the metal ECO (run record Metal revision, release 1.2), and
``make signoff`` of release 1.2 rebuilds it from the same commit.

Spares
------

flow/spares.tcl placed 68 clusters from the global placement:

.. code-block:: text

   spare_sites: 68 sites cover 4708 registers within 125.0 um
   Spare cells: 68 clusters, 612 spares and 204 tie cells for 4708 registers
   Clock: 68 spare flops free for the tree builder

On the routed base, scripts/spare_spread.tcl reads 612 spares (1.81% of the
33,863 standard cells, 2.41% with the tie cells), every cluster complete, and
a worst register 141.9 um from the farthest cell of its nearest complete
cluster (limit 150 um, over 4,697 registers).

The run's own-check step failed two scripts, both on definitions that the
spares had made wrong, not on the layout:

- The spread measurement counted the two SRAM clock-gate copies that the
  tree stage adds beside the north macros as registers. They come after the
  spares, and one stood 264.4 um from a cluster. The specification now leaves
  integrated clock gates out of the registers, since they hold no state, and
  the script follows it.
- The scan chain trace of the scan shift simulation called the 68 spare
  flops loose. It now leaves off the chains a spare flop whose clock is tied,
  as the specification has it. The simulation itself flushed all four chains.

Both scripts, from commit 99a9931, were run again on this layout and
passed. scripts/wire_connectivity.tcl (below) passed on all 204 tie nets.

Sign-off
--------

The sign-off run gave SIGNOFF FAIL, 27 checks passed, with routing open on
the top-layer tool row and one failure, parasitics:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 603 s
           fail slow_1p08V_125C: 1 of 33185 loaded nets have no or partial
           parasitics (unrouted or open?): spare_037_lo_0

The net is the first tie net of cluster 37. Its wire is nine Metal2 paths.
The first runs from the tie output's via (866.40, 991.20 um) down to
(866.40, 984.48 um), which is a vertex of the path that joins the eight
spare inputs. The extractor's network for the net has no resistor for that
segment, so the tie output and the inputs come out as two parts. Ordering the
wires in the database leaves the same two paths unjoined, and a reroute of
the net alone (global route incremental, detailed route) gave the same wire
and the same network. Sign-off LVS of the same layout found the net whole
(23 of 23 items). We take it as a fault of the extraction and list it as a
tool row in signoff/pending (commit fc7d671). scripts/wire_connectivity.tcl
joins each tie net's wire, vias and pin boxes from the geometry and stands in
for it; it fails on an open pin and on an unrouted net
(tests/flow/wire_connectivity.sh). With the row, parasitics alone on the same
layout reads OPEN.

Figures of the run, against release 1.1 (run 14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base
   * - Setup, worst (func, slow)
     - +1.435 ns
     - +1.419 ns
   * - Hold, worst (scan, fast)
     - +0.089 ns
     - +0.086 ns
   * - Insertion, func slow / fast
     - 3.257 / 1.346 ns
     - 3.245 / 1.339 ns
   * - Skew, func slow / scan slow
     - 0.349 / 0.377 ns
     - 0.346 / 0.402 ns
   * - Gate enables, worst setup / hold
     - +5.276 / +0.510 ns
     - +4.812 / +0.500 ns
   * - Power over the search (goal 44.07 mW)
     - 34.21 mW
     - 34.26 mW
   * - IR drop
     - 0.279%
     - 0.275%
   * - Utilization (53% within 1 point)
     - 52.01%
     - 52.30%
   * - Hold buffers
     - 0.47%
     - 0.44%
   * - Cell area
     - 562,885 um2
     - 572,614 um2
   * - DRC, LVS, antennas, electrical
     - clean, 28 of 28
     - clean, 28 of 28
   * - Bench, coverage, mutants
     - 99.3 / 98.3%, 100 / 95%
     - 99.3 / 98.3%, 100 / 95%

Global routing had no overflow, and antenna repair after it went from 77
violations to none in four rounds. The post-route ECO stage needed one round.

Not run: the kit's extra DRC rules, and the idle-window power run.
