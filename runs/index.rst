Runs
====

Every run is on 8 threads with the flow of its commit. Timing figures are the
flow's own at the slow corner in func mode, before sign-off, unless the
record says otherwise. Hold is at the worse of the slow and fast corners.
Area is standard-cell area without fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
     - Note
   * - :doc:`01 <01_first_synthesis>`
     - 2515eb8
     - Detailed placement
     - +0.741
     - 0
     - not timed
     - not routed
     - not routed
     - 532,699
     - Ideal clocks, scan flops unstitched, 51.1% utilization
   * - :doc:`02 <02_first_tree>`
     - 2515eb8 + changes
     - Clock tree
     - -0.47
     - 
     - -2.09
     - not routed
     - not routed
     - 
     - Engine gate at the pad, 5.4 ns insertion, stopped
   * - :doc:`03 <03_first_routed>`
     - 2515eb8 + changes
     - GDS, sign-off
     - +0.979
     - 0
     - +0.036
     - 0
     - 0
     - 588,368
     - Stock tree, 1.6 ns of core_clk skew, 52.8% utilization
   * - :doc:`04 <04_balanced_tree>`
     - 2515eb8 + changes
     - Clock tree
     - +0.14
     - 
     - +0.08
     - not routed
     - not routed
     - 
     - Balanced across the engine gate, SRAM gate copies, stopped
   * - :doc:`05 <05_second_routed>`
     - 2515eb8 + changes
     - GDS, sign-off
     - +1.058
     - 0
     - -0.005
     - 0
     - 0
     - 585,683
     - Balanced tree, gate copies for the SRAMs, 52.7% utilization, sign-off hold -0.061 ns (func, slow)
   * - :doc:`06 <06_fill_and_test_timing>`
     - db4aa55 + changes
     - GDS fill of run 05, sign-off
     - +1.058
     - 0
     - -0.005
     - 0
     - 0
     - 585,683
     - Run 05 layout with denser fill and scan-mode tester terms, sign-off hold -0.093 ns (scan, fast), density rules met
   * - :doc:`07 <07_trunk_and_eco>`
     - 87f628a + ECO pin buffers
     - GDS, ECO, sign-off
     - +1.404 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 587,673
     - TopMetal1 trunk (R11), ECO stage; sign-off OPEN: timing, DRC, LVS met, slew and capacitance at psum pins open
   * - :doc:`08 <08_psum_channel_and_closure>` ``pass8``
     - 1e4fb71 less the tie cells in the group
     - Global route (stopped in detailed route)
     - +0.52
     - 0
     - not timed
     - 0
     - not routed
     - 
     - Psum port logic in its channel; write data nets 463 to 133 um of guide a net
   * - :doc:`08 <08_psum_channel_and_closure>` closure 1
     - ed16bc8, clean checkout
     - GDS, ECO, sign-off
     - +1.192 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     - 589,159
     - Sign-off OPEN: psum misses gone; scan output gate 0 at 343 fF, and the bond-pad tool row
   * - :doc:`08 <08_psum_channel_and_closure>` closure 2
     - 9254994, clean checkout
     - GDS, ECO, sign-off, hand-off
     - +1.079 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 588,782
     - Sign-off FAIL: one SRAM pin over slew (0.622 against 0.595 ns) and a stale pending row; every own script passes
   * - :doc:`09 <09_eco_rounds_and_closure>` closure 3
     - f0b2487, clean checkout
     - GDS, ECO, sign-off, hand-off
     - +1.077 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 589,190
     - Sign-off OPEN with only the bond-pad tool row; ECO in rounds with a check after each route; every own script passes
   * - :doc:`10 <10_release_1_0>` release
     - 5c2915a, closure 3 build
     - Release sign-off run
     - +1.077 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 589,190
     - Release 1.0, tagged v1.0; release run FAIL on the bond-pad tool row only, record within tolerance
   * - :doc:`11 <11_repeat_and_extra_drc>` repeat
     - fba5547, clean checkout
     - GDS, sign-off, hand-off, extra DRC
     - +1.077 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 589,190
     - Repeat of closure 3: runs/signoff.csv the same byte for byte; extra DRC rules PASS, 863 rules, no marker, 4 h 42 min
   * - :doc:`12 <12_power_at_search>` power windows
     - fba5547 layout, new windows
     - Sign-off (power and IR over the search and idle windows)
     - +1.077 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0
     - 589,190
     - Release 1.0 layout: 51.85 mW over the search, 5.90 mW idle, IR 0.39%; the tree is 922 sg13g2_buf_16
   * - :doc:`13 <13_power_recovery>` power recovery
     - a072243 to 92176cb, clean checkouts
     - Clock tree (experiments), ECO (first clean run, stopped)
     - +0.77 (tree stage)
     - 
     - +0.12 (tree stage)
     - 0
     - not routed
     - 
     - Bank clock gates and smaller tree buffers: clock group 9.7 mW against 21.5 at the tree stage; first clean run stopped on a SPEF name fault (second clean run of 92176cb routed: scan skew 0.645 ns at slow, sign-off not finished)
   * - :doc:`14 <14_release_1_1>` release 1.1
     - eca352f, clean checkout
     - GDS, sign-off, hand-off, release run, idle window
     - +1.435 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0
     - 0
     - 562,885
     - Release 1.1: SIGNOFF OPEN, only the top-layer tool row; 34.21 mW over the search (goal 44.07), 2.48 mW idle; scan skew 0.377 ns at slow
   * - :doc:`15 <15_base_with_spares>`
     - 82005c7
     - GDS, sign-off, own checks
     - +1.419 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - 572,614
     - Base of release 1.2: 612 spares, 141.9 um worst reach; sign-off fails only on the extractor's split of one tie net (now a tool row)
   * - :doc:`16 <16_metal_revision>`
     - 99a9931 on the base of 82005c7
     - Metal ECO, GDS, sign-off, own checks
     - +1.415 (sign-off)
     - 0
     - +0.087 (sign-off)
     - not rerun
     - 0
     - 572,614
     - Revision 2 on 13 spares: no cell changed, 89 nets rerouted, nine masks; equivalence and frozen pass; 34.26 mW
   * - :doc:`17 <17_release_1_2>` release 1.2
     - 3ca3c51, clean checkout; base 82005c7
     - Base and metal ECO to GDS, sign-off, own checks, hand-off, idle window, release run, extra DRC
     - +1.415 (sign-off)
     - 0
     - +0.087 (sign-off)
     - not rerun
     - 0
     - 572,614
     - Release 1.2: base and revision rebuilt byte for byte; SIGNOFF OPEN on the two tool rows; release run FAIL on those rows only, record 20 of 20; extra DRC rules pass (863 rules, 4 h 36 min); 34.26 mW busy, 2.50 mW idle
   * - :doc:`18 <18_release_1_3>` release 1.3
     - 1332641, clean checkout; first layout 63a2181
     - Synthesis to GDS, sign-off, own checks, hand-off, idle window, release run, extra DRC
     - +0.229 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - 576,239
     - Release 1.3: LOCK_TS flag and engine-busy repairs laid out anew; the first layout missed insertion (3.865 ns) and skew (0.788 ns) behind the engine gate, mended by a buf_16 after it; SIGNOFF OPEN on the top-layer tool row; release run FAIL on that row only, record 20 of 20; extra DRC rules pass; 34.48 mW busy, 2.64 mW idle
   * - :doc:`19 <19_release_1_4>` release 1.4
     - d738181, clean checkout; checks at c1af370
     - Synthesis to GDS, sign-off, own checks, DRC windows, strict antenna check, hand-off, idle window, release run, extra DRC
     - +0.308 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 0
     - 0
     - 585,839
     - Release 1.4: VDD pad straps on the pads' TopMetal2 plate, rings 5 um apart, 1,742 SRAM pin diodes; DRC windows and strict antenna check pass; SIGNOFF OPEN on the top-layer tool row; 34.49 mW busy, 2.63 mW idle
