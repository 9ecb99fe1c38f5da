Clock trunk, repaired clock branches and the ECO stage
=====================================================

This record covers the flow variants ``pass5`` to ``pass7``, all on 8
threads with the RTL of the freeze and the flow of commit 8e8bf2d and the
commits after it. They took the layout again from the floorplan with the
fixes that the sign-off of run 06 called for, and added the clock trunk of
design review R11 and a scripted ECO stage on the routed design.

Clock trunk
-----------

The trunk is three ``sg13g2_buf_16`` repeaters fixed before placement
(flow/clock_cells.tcl): one at the top of the spine near the core_clk pad,
one 30 um inside the west core edge level with the core centre, and one
beside the engine clock gate at the core centre, whose output is the root of
the tree. The TopMetal1 straps leave a 91 um channel on the spine::

    Clock trunk channel centred at x = 400.08 um, 91.00 um free between TopMetal1 pairs
    clktrunk_pad                             at (399.84, 2207.52)
    clktrunk_spine                           at (399.84, 1292.76)
    clktrunk_centre                          at (1274.88, 1292.76)

The tree builder skips the trunk nets, which have one sink each, and builds
the tree from the centre::

    [WARNING CTS-0041] Net "clktrunk_pad_net" has 1 sinks. Skipping...
    [WARNING CTS-0041] Net "clktrunk_spine_net" has 1 sinks. Skipping...
    [INFO CTS-0011]  Clock net "clktrunk_centre_net" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clktrunk_centre_net_regs" for registers has 537 sinks.

Four problems came up on the way, each fixed before the next run:

- The first repeater sat at the pad, on the same spot as the adc_clk test
  mux in the corner, and detailed placement stopped (DPL-0033, overlap). It
  now sits at the top of the spine, 20 um east of the mux.
- The test muxes take core_clk from an early branch, and their taps were
  searched below the trunk only, 0.6 ns later than their targets. They may
  now tap the trunk itself, whose nets are kept from repair, so a branch that
  taps one lifts the mark while its pin moves (the first try stopped on
  ODB-0373).
- Routing the clock nets above the leaves on Metal5 and TopMetal1 by the
  global router's clock range also put 129 signal nets on TopMetal1 where
  they crossed the psum SRAMs, outside their own range of Metal2 to Metal5,
  and detailed routing did not converge (689 markers after seven passes,
  most of them Metal4 shorts at psum1). All nets now route on Metal2 to
  Metal5, and the spine and the leg get their own guides after global
  routing (flow/trunk_guides.tcl): the spine on TopMetal1 in its channel, the
  leg on Metal5.
- With the detailed router allowed up to TopMetal1 for the spine, it still
  took two tie nets of SRAM pins up there (net420 and net916), because their
  tie cells stood across the SRAM from the pin: the flow makes a tie cell for
  each tied pin before the macros are placed, at the SRAM's origin corner.
  339 tie nets were longer than 50 um. The tie cells now start beside their
  pins (flow/tie_cells.tcl, 1,026 moved), and the ECO route takes any signal
  net above Metal5 off and routes it again with Metal5 as the top layer.

Clock branches
--------------

- The SRAM copies of the engine gate drove their SRAM clock pins directly
  (psum1 A_CLK slew 1.15 ns at slow against 0.60 ns in run 06). A buffer
  beside each pin now drives it.
- The test clock muxes drove their trees over a long wire, 0.65 ns from A1
  to X at slow. A ``sg13g2_buf_16`` beside each mux now drives the tree.
- The falling-edge MISO flops arrived last in the scan modes (3.20 ns, skew
  0.78 ns in run 06). The core_clk pad passes a falling edge later than a
  rising one: on the run 05 layout with the sign-off parasitics at slow, the
  pad output rose at 0.533 ns and fell at 1.191 ns after the clock edge. Their
  32 inverters now hang on a two-level branch from the SPI mux output.
- test_mode reached 140 pins, with antenna diodes, straight from its pad
  (2.99 ns of slew). Its 19 logic loads now hang on a buffer tree of five
  buffers.

ECO stage
---------

``make eco`` (flow/flow.mk) reads the routed design of a variant and, for
func, scan_capture and scan_shift in turn, extracts it in a session of its
own and repairs it in another: slew, capacitance and hold in func, hold in
the scan modes, at the slow and fast corners with a hold margin of 0.05 ns.
The changed nets lose their wires and are routed again around the others.
The extraction session writes no database, because the extractor reorders
each net's wires and the detailed router then refused some of them::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(643.405, 706.77) end=(643.2, 707.28), layer Metal2 on net net32

On the layout of ``pass6`` the ECO found this in func (slow and fast corners,
extracted)::

    worst slack max 1.40
    worst slack min 0.12
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0035] Found 4 fanout violations.
    [INFO RSZ-0036] Found 41 capacitance violations.
    [INFO RSZ-0038] Inserted 42 buffers in 58 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO func: 114 nets to route again

and no hold miss beyond its margin in either scan mode (worst hold 0.06 ns).

Three ECO passes on pass7
-------------------------

``pass7`` is the full flow with the trunk, the clock branch fixes and the
tie cells beside their pins (placed, tree, global and detailed route: 0
markers, 0 antennas). Its ECO was run three times, each a variant of its
own, and each judged by a sign-off run:

- ``pass7_eco``: as in pass6. The psum pins still failed: psum0 A_DOUT[17]
  142.8 fF against 64 fF and the shared A_DIN[21] at 2.22 ns against 0.60 ns.
  The channel between the psum SRAMs held no cell and no filler at all: its
  partial placement blockage (maximum density 50%) is taken as a full one by
  the detailed placer, so the repair buffers at the psum pins were legalized
  up to 300 um away, on the far side of an SRAM.
- ``pass7_eco2``: the func repair first removes that blockage. Capacitance
  fell to 8 pins at slow (worst psum0 A_DOUT[18] 125.2 fF: repair had judged
  its wire by a straight line through psum0 to a buffer 216 um away, while
  the wire runs round it). Two nets were open (net8674 and net8676, found by
  the routing, parasitics and LVS checks): repair had resized a buffer in
  place, and the stage took only moved cells as changed. A changed master now
  counts as a change too.
- ``pass7_eco3``: before repair, every driver pin over its capacitance limit
  less the 20% margin, by the extracted figures, gets a buffer beside it that
  takes all its loads (28 pins), and every SRAM input pin over its slew limit
  less the margin a buffer that drives it alone (10 pins)::

      ECO func: partial blockage removed at (1803.4, 1220.0) to (2220.0, 1320.0)
      ECO func: 28 driver pins and 10 SRAM input pins buffered beside the pin
      [INFO RSZ-0036] Found 39 capacitance violations.
      [INFO RSZ-0038] Inserted 12 buffers in 52 nets.
      [INFO RSZ-0033] No hold violations found.
      ECO func: 111 nets to route again
      [INFO DRT-0199]   Number of violations = 0.
      [INFO ANT-0002] Found 0 net violations.

Sign-off of pass7_eco3
----------------------

``signoff run signoff/omegna_acq.toml -D variant=pass7_eco3 -j 8 --record``
(runs/signoff.csv holds its figures):

    SIGNOFF OPEN omegna_acq (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - slow
     - typical
     - fast
   * - Setup WNS, func
     - +1.404 ns
     - +3.155 ns
     - +3.727 ns
   * - Hold WNS, func
     - +0.310 ns
     - +0.185 ns
     - +0.113 ns
   * - Setup WNS, scan_shift / scan_capture
     - +9.703 / +1.404 ns
     - +9.811 / +2.772 ns
     - +9.879 / +3.142 ns
   * - Hold WNS, scan_shift / scan_capture
     - +0.297 / +0.297 ns
     - +0.166 / +0.166 ns
     - +0.078 / +0.078 ns
   * - Pins over slew / capacitance, func
     - 14 / 3
     - 4 / 1
     - 2 / 0

DRC (kit deck with the density rules), LVS (23 of 23), antennas, opens,
parasitics, IR drop (0.13%, 1.54 mV), power (7.55 mW, 3.71 mW of it
clock), equivalence and the gate-level runs pass. The open items are the
slew and capacitance at the psum SRAM pins and the tool row for the bond
pads (signoff/pending).

Own scripts on the same layout and the sign-off parasitics (``make
own-checks``), all passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - This run
   * - Insertion, func, slow / fast
     - 2.88 / 1.27 ns
     - 2.668 / 1.172 ns
   * - Skew, func, slow / fast
     - 0.38 / 0.16 ns
     - 0.177 / 0.089 ns
   * - Insertion, scan modes, slow / fast
     - 3.20 ns at slow
     - 2.984 / 1.350 ns
   * - Skew, scan modes, slow / fast
     - 0.78 ns at slow (miss)
     - 0.493 / 0.267 ns
   * - Hold buffers
     - 0.43% (156)
     - 0.45% (161)
   * - Utilization
     - 52.68%
     - 52.74%

The layers script finds the spine as the one clock net on TopMetal1 and no
signal above Metal5; the scan shift simulation flushes all four chains on
the final netlist, and the four-state run passes.

Not done here
-------------

- The remaining psum pins. Their shared write data and bit-mask nets are
  driven from buffers placed on the far side of psum0; the ECO stage judges
  nominal extraction with a 20% margin, and sign-off takes 1.12 times the
  capacitance at slow. The psum channel's partial blockage should go from
  the floorplan itself (the ECO removes it only for its own cells), with a
  region for the psum port logic in the channel; that needs the flow again
  from placement.
- The runs were made on the flow with its hook scripts as they stood when
  each started; ``pass7`` itself, its ECO stage (``pass7_eco3``) and this
  sign-off ran on the committed flow.
