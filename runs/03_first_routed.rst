First routed chip with the stock tree
=====================================

This run took the design from placement to GDS. The engine clock gate was
fixed at the core centre and the tree builder balanced levels across it. The
SRAM clock pins stayed on the tree builder's branches, and only the core_clk
inputs of the two test clock muxes were held back and hung on early
branches. Global routing had a layer adjustment of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above. The GDS got the kit's seal ring and our own fill in
tiles.

The run itself was clean::

    [INFO GRT-0096] Final congestion report:
    Total          2672482        221738            8.30%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Elapsed time: 7:51.90[h:]min:sec. CPU time: user 3342.47 sys 25.21 (713%).

The clock was not. The final report of the flow gives::

    Clock core_clk
       3.00 source latency u_grid_accum.final_row[9]$_DFF_PN0_/CLK ^
      -1.42 target latency u_verify_seq.verify_end$_DFF_PN0_/CLK ^

The ungated core flops arrive about 1.1 ns ahead of the engine flops on
average, since ``-balance_levels`` equalizes the number of levels across the
gate, not their delay, and the ungated tree's levels are short. The SRAM
clock pins came out 0.3 to 0.4 ns ahead of the mean flop arrival, short of
the planned offset, and hold repair took 364 buffers after the tree. The
snapshot A ports sat 0.25 ns ahead of the ADC flops. The SPI tree has a root
buffer with a fanout of 16, and the inverted branch of the MISO flops comes
1 ns after the rest.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner, func)
     - After the tree
     - Routed
   * - Setup WNS
     - +0.15 ns
     - +0.98 ns
   * - Hold WNS (slow and fast)
     - +0.08 ns
     - +0.036 ns
   * - Core clock latency, earliest to latest flop
     - 
     - 1.42 to 3.00 ns
   * - Standard-cell area
     - 581,029 um2
     - 588,368 um2
   * - Utilization (cells and SRAMs over the core)
     - 52.5%
     - 52.8%
   * - Overflow, router violations
     - 
     - 0, 0

The flow's report also lists slew and capacitance misses at the seven output
pads (the 10 pF board load), slew at two psum A_DIN pins (1.15 ns against
0.6 ns) and at the test_mode pad output, and three nets over the fanout of 8
(place8804 26, max_cap10207 21, clkbuf_0_spi_clk_int 16).

Fix for the next run: the ungated flops' subtree gets a string of buffers at
its root until its mean arrival meets the engine flops. Each SRAM on the
engine clock gets its own copy of the engine clock gate beside its clock
pin, with the same enables, and the copy's clock input hangs on an early
point of the ungated tree, which spans the whole core. The snapshot A ports
are hung on early points of the ADC tree in the same way.

Sign-off of this layout (``signoff run`` with every group) then showed the
faults that run 05 takes up:

- The bench expects the scan outputs low in functional mode, and the chains
  drove them straight from their last flops, so the workload failed on the
  final netlist and power, IR drop and the gate-level runs could not be
  judged. The chain's end now reaches its pad through an AND with test_mode.
- Every port budget is judged against the clock's edge at its pin, which is
  the default at pads, while the SDC counted from the mean register
  arrival. The SDC now counts from the pin.
- In scan capture the MISO flops launch on the falling edge and missed the
  2 ns strobe by 3.5 ns. The tester strobes spi_miso one period later.
- The seal ring and fill were clean except around the pad straps (TopVia2
  over pdngen's own vias, a notch beside the ring, straps wider than the
  30 um slit limit) and the density of Activ (31.0%), GatPoly (11.4%),
  Metal1 (33.4%) and Metal2 (29.5%), with 13 windows of 800 um under 25% on
  Metal1 to Metal4. The router's 36 ports on the bond pads count as nets on
  TopMetal2.
