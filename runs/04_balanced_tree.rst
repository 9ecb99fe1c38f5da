Tree balanced across the engine gate, SRAMs on gate copies
==========================================================

This run started from the placement of run 03 and changed only the clock
tree step. It ran on 2 threads beside the sign-off of run 03 and was stopped
in detailed routing, once that sign-off had shown faults outside the tree
(run 05 takes them up).

Two changes went in:

- The ungated core flops get a string of buffers at the root of their
  subtree until their mean arrival meets that of the engine flops.
- Each of the six SRAM clock pins on the engine clock gets its own copy of
  the engine clock gate beside the pin, with the same enables. The copy's
  clock input hangs on an early point of the ungated tree, chosen by
  arrival, through one buffer beside the tap.

From the tree step::

    Clock: engine flops 3.161 ns, ungated flops 2.087 ns before balancing
    Clock: 11 balancing buffers, engine flops 3.161 ns, ungated flops 3.173 ns
    [INFO RSZ-0046] Found 81 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 84 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics)
     - Run 03
     - This run
   * - Engine flops, mean arrival
     - 3.16 ns
     - 3.16 ns
   * - Ungated flops, mean arrival
     - 2.09 ns
     - 3.17 ns
   * - SRAM clock pins ahead of the mean flop arrival
     - 0.28 to 0.43 ns
     - 0.55 to 0.77 ns (target 0.8)
   * - Snapshot A ports ahead of the ADC flops
     - 0.25 to 0.28 ns
     - 0.37 ns and -0.05 ns
   * - Hold endpoints after the tree, buffers inserted
     - 430, 364
     - 81, 84
   * - Setup and hold WNS after repair
     - +0.15, +0.08 ns
     - +0.14, +0.08 ns

The snapshot A ports did not move: the ADC tree starts at the test clock mux
in the north-west corner and has no point near the snapshot SRAMs, and the
wire from its root costs about as much as the offset. The core_clk input of
the ADC test mux also found no tap near the corner and came 0.4 ns early.
Run 05 pads such a branch with buffers.
