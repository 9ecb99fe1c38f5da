First synthesis and placement at LANES = 32
===========================================

We synthesized the full RTL flat with Yosys (read_slang, the kit's area script
against the slow-corner Liberty) and took it through floorplan, power grid,
global and detailed placement on 8 threads, about 5 minutes in all. Timing is
at the slow corner in func mode with ideal clocks, 5% OCV and 300 ps
uncertainty, with scan flops in (not yet stitched).

From the synthesis statistics::

    34546 2.64E+06 cells        (34,476 standard cells, 64 pads, 6 SRAMs)
     6535   sg13g2_buf_1
     4687   sg13g2_dfrbpq_1

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Area (um2)
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - Synthesis, all cells
     - 34,476
     - 501,103
     -
     -
     -
   * - Synthesis, logic without buffers
     - 26,841
     - 436,973
     -
     -
     -
   * - Floorplan with scan flops
     - 27,874
     - 512,503
     -
     -
     -
   * - Global placement
     - 30,411
     - 532,026
     - +0.788
     - 0
     -
   * - Detailed placement
     - 30,457
     - 532,699
     - +0.741
     - 0
     - 51.1%

Decision: LANES stays at 32. Each lane costs about 270 cells, and every count
lies below or near 30,000 at the top of the accepted range, so a smaller LANES
only moves away from the target.

The worst paths after detailed placement are the SRAM reads, as the plan
expected:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - +0.72
     - Snapshot SRAM B_DOUT into the replay capture registers
   * - +1.67
     - psum SRAM read into the FFT input registers
   * - +1.69
     - grid SRAM read into the grid capture registers
   * - +3.09
     - grid final value into peak_sort
   * - +3.13 to +3.50
     - psum_buffer to fft16, verify_seq remainder, reg_file to code_gen, inside
       fft16

No RTL path needed a change at this stage. Not checked here: the clock tree,
hold, the fast corner and routing, which the first full pass covers.
