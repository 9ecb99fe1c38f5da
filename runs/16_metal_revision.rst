Metal revision, release 1.2: first run on the base
==================================================

Revision 2 (specification, Metal revision) was made in metal on the routed
base of run 15 (commit 82005c7, laid out from a clean checkout). The ECO
stage, the revised RTL's synthesis and the sign-off of the revision ran in
the working tree at commit 99a9931 (flow/eco_metal.tcl, rtl/reg_file.sv,
signoff/omegna_acq_rev2.toml), with ``make revision-gds``, ``make
revision-run`` and ``make revision-checks`` pointed at the base's build. This
is not the release run: release 1.2 is still to be rebuilt from a clean
checkout, base included, with ``make signoff`` (README, Open).

The change
----------

The ECO found every object by name and mapped the change on 13 spares of
four clusters, the nearest free spare of each kind to the cells that each
gate joins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - spare_014_inv_0, spare_014_and2_0
     - LOCK next state AND NOT the next value of ENG_RST (the D input of its
       flop)
   * - spare_011_mux2_0
     - The lock-time request holds while ENG_RST's next value is 1
   * - spare_001_nor2_0, spare_001_mux2_0, spare_038_nor2_0,
       spare_014_nor2_0
     - Address bit pairs zero, address bit 6 zero with a read
   * - spare_001_nand2_0, spare_038_nand2_0, spare_019_nor2_0
     - Address 0 read
   * - spare_019_nand2_0, spare_019_and2_0
     - NOT READ0, read data bit 0 cleared
   * - spare_001_a21o_0
     - Read data bit 1 set

By kind: 4 NOR2, 3 NAND2, 2 AND2, 2 MUX2, 1 inverter, 1 AND-OR and, of the
19 free spares of each cluster, none of the flops, OR2 gates or second
inverters. The LOCK next-state net had the two loads that the specification
names (the LOCK register and one gate of the ``status_irq`` logic), and both
moved.

Two findings changed the script before this run:

- The first version left the lock-time request alone. Sign-off's equivalence
  check of the patched netlist on a trial placement (the 1.1 placement with
  spares) failed on ``u_reg_file.lock_req``: synthesis had built its toggle
  from the lock event, not from LOCK's next state. A spare mux now holds it.
- A first sign-off of the revision, stopped once it had shown this, failed
  fanout (9 of 8) on ``u_spi_slave.host_addr[2]``, already at 8 loads. The
  ECO now takes a signal with room for one more load, after one of its
  buffers or inverters, and builds the AND-NOT of an inverted address bit
  with a mux whose other data input stays on its tie. Equivalence of the
  patched base then passed (6 of 6 items) before the routing ran.

Routing
-------

The stage destroyed the wires of the 35 nets whose pins changed (the new
nets, the tapped signals, the split next-state nets and the tie nets of the
used spares) and routed them again on Metal2 to Metal5, with global routing
incremental. The detailed router needed three passes (124 violations after
the first, none after the third) and the antenna check found none. Sign-off
counts 89 nets rerouted: the router also changed 35 clock nets (the roots of
the engine, trunk-centre and gated trees, whose non-default tapers it rewrote
in the regions it repaired) and about 20 signal neighbours. No clock cell or
sink changed, and insertion and skew moved by at most 3 ps.

Sign-off's frozen check against the base's database passed all 10 items:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 89

The layer comparison with the base's GDS (scripts/gds_layer_diff.py) passed
with these masks changed, drawing and fill: Metal1 to Metal5 and Via1 to
Via4. TopVia1, TopMetal1, TopVia2, TopMetal2 and every front-end layer are
unchanged, as are all cells.

Timing of the changed paths
---------------------------

scripts/eco_paths.tcl on sign-off's parasitics, worst over the 13 spares:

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

In func mode the address and write-flag paths come from the spi_sclk domain,
whose hold into core_clk is a false path of the crossing, so only their
setup (max delay) is timed there; scan_capture times them as core_clk paths.
scan_shift takes the scan inputs and times none of the changed paths.

Sign-off
--------

The run gave SIGNOFF FAIL with 28 checks passed and three failed: routing
(the top-layer tool row), parasitics (the extractor's split of
spare_037_lo_0, the tool row of run 15) and record. The pending rows were
keyed to the name ``omegna_acq`` and did not cover ``omegna_acq-rev2``; with
the rows keyed ``omegna_acq*`` (commit 8055f76) the two checks alone read
OPEN on the same layout. record fails because runs/signoff.csv has no row
for the revision yet, which the release run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 15)
     - Revision
   * - Setup, worst (func, slow)
     - +1.419 ns
     - +1.415 ns
   * - Hold, worst (scan, fast)
     - +0.086 ns
     - +0.087 ns
   * - Insertion, func / scan, slow
     - 3.245 / 3.300 ns
     - 3.244 / 3.300 ns
   * - Skew, func / scan, slow
     - 0.346 / 0.402 ns
     - 0.349 / 0.405 ns
   * - Gate enables, worst setup / hold
     - +4.812 / +0.500 ns
     - +4.806 / +0.501 ns
   * - Power over the search (goal 44.07 mW)
     - 34.263 mW
     - 34.264 mW
   * - IR drop
     - 0.275%
     - 0.275%
   * - Utilization, hold buffers
     - 52.30%, 0.44%
     - 52.30%, 0.44%
   * - Search cycles
     - 66,954
     - 66,954
   * - Bench, coverage, mutants
     - 99.29 / 98.28%, 100 / 95%
     - 99.29 / 98.29%, 100 / 95%
   * - Equivalence, RTL, frozen
     - pass, pass, none
     - pass, pass, pass
   * - DRC, LVS, antennas, electrical
     - clean, 28 of 28
     - clean, 28 of 28

The changed-path script first failed in func mode: it called the address
paths' hold untimed, where the crossing's false hold path excepts them. It
now reports such a path as excepted and fails only on a path that no check
times (seen to fail on a report naming a spare that is not in the database).
Run again, it passed at both corners.

Every own script passed on the revision: utilization, hold buffers, layers
and pins, spare spread (13 spares used, 141.9 um worst reach), wire
connectivity, clock checks in every mode at both corners, the SRAM clock
table, the four-state run, the scan shift simulation, the layer comparison
and the changed-path timing.

Not run: the kit's extra DRC rules, the idle window, the release run and
``make handoff`` on this layout.
