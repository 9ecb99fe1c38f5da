Power recovery: smaller tree buffers and seven new clock gates
==============================================================

Run 12 found the search power of release 1.0 at 51.85 mW, 37% of it in the
clock trees and 41% in the flops, most of that their clock pins. The tree
builder had driven every level and leaf cluster with sg13g2_buf_16, and the
engine gate is open through the whole search, so every engine flop is
clocked at every edge. This run carries two changes, each from a row of the
run 12 tables:

- Tree buffers named for their load (flow/config.mk): sg13g2_buf_2 for a leaf
  cluster of eight flops and sg13g2_buf_8 above it.
- Seven new clock gates on the banks that hold their value for most of the
  search or of the idle time (specification, Clock gating): the four dump
  chains (26.8% load duty), the FFT stage 1 and 2 delay lines (73.5% and
  61.3%), the peak table (0.02%), and on core_clk the configuration
  registers, the search records and the verification sequencer (0% over
  the search). The accumulators, the replay, the carrier and code generators
  and the search sequencer load at 96% to 100% of the edges and stay as
  they were.

Tree buffers, judged at the clock tree
--------------------------------------

The tree stage alone was run again on the placement of release 1.0 (run 11's
build) with three sets of tree buffers. The figure is OpenSTA's clock group
at the typical corner with every gate open, which is the search; its
absolute value does not match sign-off's, only the ranking counts.

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Cells
     - Clock group (mW)
     - Engine flops, mean arrival before balancing (ns)
   * - Release 1.0, the builder's choice
     - 930 sg13g2_buf_16, 22 sg13g2_buf_8
     - 21.5
     - 2.682
   * - List of sg13g2_buf_2/4/8, root sg13g2_buf_16, leaves sg13g2_buf_4
     - 151 sg13g2_buf_16, 160 sg13g2_buf_8, 630 sg13g2_buf_4
     - 12.2
     - 2.807
   * - The same, tree sg13g2_buf_8, leaves sg13g2_buf_2
     - 151 sg13g2_buf_16, 160 sg13g2_buf_8, 639 sg13g2_buf_2
     - 11.1
     - 2.824
   * - No root buffer named, tree sg13g2_buf_8, leaves sg13g2_buf_2
     - 311 sg13g2_buf_8, 639 sg13g2_buf_2
     - 9.8
     - 2.785

A named root buffer is used at every fourth level of the H-tree as well (128
sg13g2_buf_16 at level 7, 16 at level 4), so the last set names none. A
fourth variant, the second row with a leaf buffer named, ended without a
message in the tree hook and was not repeated.

The new RTL at the clock tree
-----------------------------

With the gates in the RTL and the last set of tree buffers, global placement
first diverged in the psum channel's region near its end (GPL-0307,
"Consider re-running with a smaller max_phi_cof value"); with the step bound
lowered from the stock 1.05 to 1.02 it converged. At the clock tree the
clock group read 9.66 mW (21.5 mW for release 1.0 at the same stage), and
setup +0.89 ns, hold +0.12 ns with the flow's margins.

The tree builder hung each new gate at a leaf of its parent tree. The flops
behind the dump gates then arrived last, and those behind the gates on the
ungated tree first (own clock check on the tree database, estimated
parasitics, slow corner, func):

.. list-table::
   :header-rows: 1

   * - Tree database
     - Insertion (ns)
     - Skew (ns)
     - Earliest and latest flops
   * - Release 1.0
     - 3.600
     - 0.402
     - fft16, grid_accum
   * - New gates as the tree builder hung them
     - 3.808
     - 1.411
     - verify_seq (behind its gate), a dump register
   * - Each gate hung again on a tap of its parent tree (flow/clock.tcl)
     - 3.889
     - 0.466
     - a dump register, grid_accum

Both databases read over the 3.5 ns limit here, as release 1.0 did at this
stage, before it reached 2.930 ns once routed and extracted; the limits are
judged on the routed layout. Each gate's median flop now lands within 70 ps
of the mean arrival of the flops outside the bank gates (2.843 ns in the
flow's own timing), and the enables of all 17 gates meet setup and hold at
both corners by a wide margin (worst hold +0.57 ns at the fast corner, at
the verification gate).

In the scan modes the spread reads 1.701 ns at the slow corner, against
1.503 ns for release 1.0 at this stage. The latest flops are the SPI
falling-edge flops and the earliest the ADC domain's, both on the test clock
muxes' branches: the core flops now arrive about 0.2 ns later with the
smaller tree buffers, and the ADC domain's branch, already on the earliest
tap, stopped its padding 95 ps short of its target. An attempt to aim both
mux branches by their domains' flops in the flow's own scan-mode timing made
it worse (2.012 ns) and was taken out; the padding of a branch now stops
within 30 ps of its target instead of 0.1 ns.

The routed layout
-----------------

The layout of this change is built and judged by the release run of
release 1.1 from a clean checkout; its record follows.
