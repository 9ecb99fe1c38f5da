First clock tree with the engine gate at the clock pad
======================================================

We stitched the scan chains after global placement, built the stock tree
with the SRAM clock pins and the test inputs of the clock muxes held back,
hung those on early branches and repaired timing after the tree. The engine
clock gate was fixed beside the core_clk pad in the north-west corner. The
run was stopped after the tree, before global routing.

Before it, two faults turned up in the first attempt and were fixed:

- The flow SDC had no fanout limit, so repair_design left the scan enable
  with 4,687 loads behind 46 buffers. ``set_max_fanout 8`` now stands in the
  environment constraints, and placement inserts about 940 buffers for it.
- Only four of the sixteen core supply pads reached the core ring. pdngen
  joined the VSS pads on the west and east sides and no VDD pad at all,
  because the pads' core supply is their own bus along the pad ring. A strap
  script now joins every VDD and VSS pad to its ring (12 new straps, no
  shorts between the nets on TopMetal1 or TopMetal2).

The tree then showed the gate in the wrong place::

    0.248    0.466 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
    1.120    2.093 ^ u_clock_ctrl.u_engine_gate.u_cell/GCLK (sg13g2_slgcp_1)
    1.105    3.198 ^ wire10245/X (sg13g2_buf_16)
    0.677    3.875 ^ clkbuf_0_engine_clk/X (sg13g2_buf_16)
    ...
    0.001    5.375 ^ u_grid_accum.final_flag$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The gate has a single weak size and drove the 1.3 mm wire to the root of the
engine tree itself, which cost 2.2 ns. The ungated flops arrived at about
2.0 ns and the engine flops at 5.4 ns, since the tree builder does not
balance across a gate unless asked. Hold repair then met 3,726 failing
endpoints. With the engine tree's root 3.2 ns late, the SRAM branches could
not be scheduled early either (grid1 at 3.46 ns against a target of 2.92 ns).

Fix for the next run: the gate is fixed at the centre of the core, where its
tree starts, so that the long run from the pad is on the ungated net and is
buffered by the tree builder. Levels are balanced across the gate
(``-balance_levels``), and the buffer distance on the trunk goes from 100 to
200 um. The branch search for the early sinks also fell back to a stale net
when it found no candidate, which put one snapshot B port on engine_clk. It
now falls back to the root of the pin's own tree.

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics)
     - This run
   * - Mean flop arrival, core_clk
     - 3.72 ns (ungated 2.0 ns, engine 5.4 ns)
   * - Setup WNS after repair
     - -0.47 ns
   * - Hold WNS after repair
     - -2.09 ns
   * - Buffers in the engine clock path
     - at least 12

Not checked: routing, the fast corner at sign-off and the scan modes.
