Denser fill and scan-mode test timing on the run 05 layout
=========================================================

This run kept the routed layout of run 05 and changed what can be changed
without placing or routing again: the fill that the GDS step adds, and the
scan-mode constraints with their port budgets. It ran in the flow variant
``pass4``, which holds run 05's ``6_final`` database, DEF, GDS and netlist
and a new ``omegna_acq.gds`` made by ``flow/gds_finish.py`` from them. The
fixes for the pad straps, the test_mode and SRAM read data buffers and the
psum hold margin act at the power grid, clock tree and routing stages, and
were not run here (see the last section).

Fill
----

The density rules failed because the fill was 4 um squares on a 5.2 um
pitch, kept 1 um from every drawn shape. The filler rows carry Metal1 rails
and Metal2 follow pins every 3.78 um, so no such square fits in the empty
half of the core, and Activ and GatPoly had squares of 3.4 and 3 um on a
10 um pitch in the few places outside the cells.

The fill is now the free area itself, 0.6 um from drawn metal (the kit asks
0.42 um), cut by a mesh of lanes into pieces of at most 4 um and no narrower
than 1 um. Metal1 and Metal2 use 1 um lanes, Metal3 and Metal4 lanes of
1.2 um to stay under the 60% maximum. Metal5 and the top metals keep their
squares. Activ is cut the same way into pieces of at most 4.2 um with 1.4 um
lanes, still 2 um clear of every cell, and each GatPoly piece covers its
Activ piece with 0.3 um to spare on each side, which leaves the 0.8 um
GatPoly spacing between neighbours. From the fill step::

    layer 8: 97911 fill shapes, 919095 um2
    layer 10: 102227 fill shapes, 1270187 um2
    layer 30: 94076 fill shapes, 1168096 um2
    layer 50: 103051 fill shapes, 1454019 um2
    activ fill 23441 (370296 um2), gatpoly fill 23435 (490730 um2)

From the kit's density deck in sign-off, on the final GDS::

    Activ      Density % = 35.61%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 17.86%  [Min = 15.00%]
    Metal1     Density % = 41.45%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.60%  [Min = 35.00%,  Max = 60.00%]

The kit's extra fill rules (minimum width and spacing of the fill, GatPoly
over Activ fill) are off in sign-off. They were run with the kit's maximal
deck on two clips of the GDS, 400 um at the south-west corner (pads, channel
and core edge) and 200 um in the west half of the core. The first fill left
2 Metal3 pieces with a staircase neck under 1 um across the diagonal and
one pair of Metal2 pieces 0.22 um apart corner to corner::

    M3Fil.a1 edge-pair: (639.145,1353.94;638.565,1353.94)|(637.605,1354.22;638.185,1354.22)
    M2Fil.b edge-pair: (648.47,1393.465;648.47,1394.436)|(648.255,1394.075;648.255,1393.104)

The fill step now drops every piece that fails the width or spacing by the
corner-to-corner measure (1 um and 0.42 um on metal, 1.4 um and 1 um on
Activ, 0.7 um and 0.8 um on GatPoly). This removes 566 Metal2, 295 Metal3,
64 Metal4 and 19 Activ pieces and moves no density by more than 0.03
points. The clips of the new GDS show no fill marker away from the clip
edges. Markers of other layers on the clips come from cells cut at the clip
edges and were not examined.

Activ passes by 0.6 points only. Activ fill cannot go inside the filler
cells, so a larger margin needs fewer filler cells or a smaller core. The
fill sits closer to signal wires than before, and sign-off extracts from
the database without it, so its coupling is not in the timing below.

Pad straps
----------

The strap script was changed after run 05 and needs the layout rebuilt from
the power grid stage. To see its effect ahead of that, the power grid stage
of this variant (built by ``make ci-place``) was written to GDS with the
flow's merge script and checked with the kit's TopMetal1, TopVia2 and
TopMetal2 tables alone (``run_drc.py --table=topmetal1 --table=topvia2
--table=topmetal2``). The same stage of run 05 gives 4 TM1.b markers and
this variant none. Neither shows a TV2 marker, although run 05's routed
GDS has them, so this check says nothing about TV2.a and TV2.b.

Scan-mode timing
----------------

Three scan-mode misses came from the tester's terms rather than the layout:

- Hold on the ADC and SPI inputs, -2.10 ns at slow. The test clock muxes
  clock their flops about 2.5 ns after the core_clk pin, and the inputs were
  allowed to change 0 ns after it. The tester now drives these inputs from
  3 ns after the edge, up to 8 ns in shift and 5 ns in capture. The budgets
  in signoff/omegna_acq.toml were changed to match (``input_ns`` of
  [3.0, 8.0] and [3.0, 5.0]), and the reason is written above them.
- Removal from spi_cs_n, -0.38 ns. spi_cs_n high clears 37 SPI flops (the
  bit counter and the input shift register), and test_mode does not bypass
  that clear. The tester must hold spi_cs_n low during shift, so the
  scan_shift SDC sets it to 0 by case analysis. In scan capture it stays
  timed, with the 3 ns earliest drive time of the other inputs, which gives
  +2.62 ns of removal slack at slow.
- scan_out setup in capture, -2.96 ns against a 2 ns strobe budget. The
  tester strobes scan_out in shift cycles only, so the bit that a capture
  edge puts on a chain end is read in the next shift period at the earliest.
  The capture SDC gives these outputs one more capture period
  (multicycle 2 for setup, 1 for hold), as it already does for spi_miso. The
  budget itself is unchanged.

With these terms the scan modes show hold misses that the -2.10 ns path had
hidden. The test clock mux puts the SPI flops on core_clk, so the SPI to core
crossings (transfer_toggle into its synchronizer, host_wdata into nco_freq)
become same-clock paths, and the flow repairs hold in func mode only. They
are listed in signoff/pending.

Scan chains
-----------

The chain file is now written by each variant to its own report folder
(``build/flow/reports/ihp-sg13g2/omegna_acq/VARIANT/scan_chains.txt``), and
``make own-checks`` runs the scan shift simulation on the variant's
``6_final.v`` and that file. For this variant it is run 05's chain file,
which was the one in the shared report folder. Chain 0 starts with the 32
falling-edge MISO flops, so it shifts in one cycle less than its length::

    SCAN NETLIST chain 0: 1171 flops (32 falling-edge), 3 lockup latches, shift latency 1170
    SCAN TB PASS chain 0: scan_out is scan_in delayed by 1170 cycles over 258 bits
    SCAN TB DONE 4 chains, 1428 cycles, 0 failing

A tester pattern must therefore shift chain 0 for 1170 cycles and the
others for 1172.

Results
-------

``make ci-place FLOW_VARIANT=pass4`` passed (CI GRID PASS and CI PLACE PASS
in all three modes). Its checks read the base variant's placement, which
was not rebuilt, against the new SDC. Synthesis in this variant gave the
same netlist as run 05, byte for byte.

Sign-off (``signoff run signoff/omegna_acq.toml -D variant=pass4 -j 6``,
extra DRC rules left out, 18 min 43 s) passed 25 checks and failed in drc,
slack, electrical, routing and record. LVS, equivalence, the gate-level
runs, IR drop, the grid, antennas, clocks, sdc, exceptions and constrained
passed. The run asked for the removed rows of signoff/pending to go, which
was done after it. That run judged the first fill. The final GDS, with the
width and spacing cleanup, was judged by ``signoff run ... --only drc -j 6``
(16 min), which left only the TM1.b, TV2.a and TV2.b rows open, all density
rules passing.

Own checks (``make own-checks FLOW_VARIANT=pass4`` with ``SIGNOFF_OUT``
and ``OWN_OUT`` set to this run's folders, on the sign-off's parasitics) gave the figures of run 05, since the layout is the same:
utilization 52.68%, hold buffers 0.43% of cell area, insertion 2.88 ns and
skew 0.38 ns in func at slow, and 3.20 ns and 0.78 ns in the scan modes at
slow, where the skew check fails as before. The SRAM clock table, the
four-state simulation and the scan shift simulation passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 05
     - This run
   * - Activ, GatPoly global density
     - 31.00%, 11.38%
     - 35.61%, 17.86%
   * - Metal1 to Metal4 global density
     - 33.33, 29.63, 45.57, 49.36%
     - 41.45, 36.60, 51.38, 54.84%
   * - 800 um windows under 25%
     - 12
     - 0
   * - TM1.b, TV2.a, TV2.b markers
     - 2, 6, 24
     - 2, 6, 24 (layout not rebuilt)
   * - Setup WNS, func, slow
     - +0.876 ns
     - +0.876 ns
   * - Hold WNS, func, slow
     - -0.061 ns
     - -0.061 ns
   * - Setup WNS, scan_capture, slow
     - -2.958 ns
     - +1.065 ns
   * - Hold WNS, scan modes, slow, typical, fast
     - -2.100, -1.347, -0.920 ns
     - -0.061, -0.054, -0.093 ns
   * - Removal WNS, scan modes, slow
     - -0.383 ns
     - +2.617 ns (capture only)
   * - Slew and capacitance, slow
     - 137 and 40 pins over
     - 137 and 40 pins over

Not done in this run
--------------------

- The layout was not rebuilt, so TM1.b, TV2.a and TV2.b still fail, and the
  TV2 change of the strap script is unchecked.
- No buffer was added on the test_mode pad net, after the SRAM clock gate
  copies or at the SRAM read data pins, so slew and capacitance are as in
  run 05.
- The func hold miss at the psum data pins (-0.061 ns) and the new
  scan-mode hold misses need hold repair with more margin, or in the scan
  modes too, in a run from the clock tree on.
