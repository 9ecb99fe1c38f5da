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

A clean checkout of commit 6c800bd ran ``make signoff SIGNOFF_FLAGS=--record``.
Global routing ended with no overflow (8.0% of the Metal2 to Metal5
resources used). The ECO stage then stopped at its first extraction::

    [ERROR STA-1670] .../base_eco/5_4_eco_r1_func_slow.spef line 20377, syntax error

The line names ``clkbranch_u_corr_bank_gen_dump_gate\_3\__u_dump_gate_u_cell_CLK_net``:
the new branch buffers took their names from the gates' names, whose bus
brackets are escaped in the database, and the backslashes that were left
broke the SPEF. The names now drop them (commit 92176cb), and a second clean
checkout of that commit was started.

At the clock tree of that first clean run (own clock check, estimated
parasitics, slow corner) insertion read 3.874 ns and skew 0.467 ns in func,
and in scan_shift 4.913 ns and 1.676 ns, against 3.600 / 0.402 and 4.588 /
1.503 ns for release 1.0 at the same stage.

The second clean checkout (commit 92176cb) reached the GDS stage before
this record was written. Its figures so far:

- Detailed routing: 0 antenna violations, 20 minutes on 8 threads.
- ECO stage: one round, 56 nets routed again; its check after the route
  counts nothing over in any mode, with worst setup +1.499 ns and worst hold
  +0.091 ns on the extraction at the sign-off corners' RC.
- Own clock check on the routed layout before the ECO stage, with the ECO
  stage's extraction of it:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion (ns)
     - Skew (ns)
     - Release 1.0, routed (ns)
   * - func, slow
     - 3.273
     - 0.464
     - 2.930 / 0.271
   * - func, fast
     - 1.349
     - 0.194
     - 1.274 / 0.124
   * - scan_shift and scan_capture, slow
     - 3.455
     - 0.645 (over 0.6)
     - 3.038 / 0.544
   * - scan_shift and scan_capture, fast
     - 1.550
     - 0.396
     - 1.355 / 0.229

- The enables of all 17 gates, on the same extraction in func: worst setup
  +5.247 ns at the slow corner (FFT stage 2 gate), worst hold +0.529 ns at
  the fast corner (verification gate).

The scan-mode skew misses its limit by 45 ps: the earliest flop is a
group-0 dump register, whose gate serves lanes on both sides of the psum
channel (design review G3), and the latest an SPI falling-edge flop. The
next attempt aims each dump gate at its earliest flops rather than its
median, or splits group 0's gate at the channel.

The sign-off run of that layout (``make signoff`` of the clean checkout)
had finished its power check over the search window when the session ended,
but not printed its figures: its power/instances.tsv sums to **34.21 mW**
(scripts/power_table.tcl), against 51.85 mW for release 1.0 over the same
window, 34% less and under the goal of 44.07 mW. The clock tree below the
engine gate is 4.18 mW of it, against 16.36 mW. This is the instance table
that sign-off computes its figure from, as in run 12 where the two agreed to
the last digit, but it is not the sign-off verdict: the goal check, IR drop,
DRC, LVS and the idle window were not reached.

doc/omegna_acq_routed_1_1.png is that run's GDS with seal ring and fill,
drawn by flow/layout_picture.py in ``make gds``: the floorplan of release
1.0, with the same macro places and pad ring.

Not run in this session: sign-off and the project's scripts on the finished
layout (power over the search and idle windows, IR drop, DRC, LVS, the scan
shift simulation of the rebalanced chains), ``make handoff`` and the
release run. The session ended while the sign-off run of this layout was
under way, so the power goal of release 1.1 is not yet judged.

The scan-mode skew miss was taken up in run 14 (release 1.1): each gate's
flops are now centred by their arrival range, scheduled on the earliest of
them, and the falling-edge branch lost its root buffer; group 0's gate was
not split.
