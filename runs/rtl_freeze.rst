RTL freeze
==========

The RTL is frozen at commit 4406ac7. Later changes to rtl/ need a reason from
a report, a review or a failing test, named in their commit message.

At the freeze:

- every bench run passes (twelve runs), coverage reaches 99.3% of lines and
  98.3% of branches, and the mutants check catches 30 of 30 and 19 of 20;
- the four-state run and the scan shift simulation pass;
- the complete sign-off run of record 05 found no fault that needs an RTL
  change. Its misses are in timing closure, electrical repair, fill and the
  pad straps, all in the flow.

Outline
-------

The routed design of record 05 reaches 52.68% utilization (standard cells
without filler, 585,683 um2, plus macros, 1,215,667 um2, over a core of
3,419,429 um2), within a point of the 53% target, on this outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 0 0 2590 2590 um (6,708,100 um2)
   * - Core
     - 370.08 370.44 2220.00 2218.86 um (1,849.92 x 1,848.42 um)
   * - I/O ring
     - 370 um a side: 70 um bond pad, 70 um seal-ring offset, 180 um pad
       cell, 50 um core ring and channel

A core of 1,844 um a side would give exactly 53% for the same cell area; we
keep 1,850 um, since scan-mode repair still to come adds cells. The outline
can join the limits as a goal on die_area_um2 at 6.7081e6 um2.
