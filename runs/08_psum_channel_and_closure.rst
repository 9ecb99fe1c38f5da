Psum channel region, ECO at the sign-off RC, closure run
=======================================================

Run 07 left 14 psum SRAM pins over slew and 3 over capacitance. Both causes
named there were fixed where they arise: the psum port logic now stands in
the psum channel, and the ECO stage extracts at the RC that sign-off uses.
The flow variant ``pass8`` judged the floorplan change at global route; the
closure run then rebuilt everything from a clean checkout.

Psum port logic in the channel
------------------------------

In run 07 the channel between psum0 and psum1 carried a partial placement
blockage (50% density), which the detailed placer took as a full one. The
cells at the psum pins were legalized on the far side of psum0, and the write
data and bit-mask nets ran round it.

We dropped the blockage and put the port logic in a group whose region is the
channel (flow/macros.tcl). The cells are found by query on the netlist: the
drivers of the psum inputs (52, among them the 28 lane-0 dump flops that drive
the shared write data), the 32 read multiplexers on the read data, the 32
capture flops behind them and the 220 tie cells of the psum pins. The region
is released before the resize step (flow/channel_release.tcl), so that
repair, the tree and the ECO can add cells in the channel::

    psum port group: 52 drivers, 32 read cells, 32 capture flops, 220 tie cells in the channel (1803.4, 1220.0) to (2220.0, 1320.0)
    psum port group: 336 of 336 cells inside the channel after global placement, region released

Two tries were needed:

- A region of the channel's rows alone (1240 to 1300 um) stopped global
  placement. The placer counts the halos inside the region box as fixed area,
  which left less free area than the region holds::

      [INFO GPL-0019] Utilization:                  -102.914 %
      [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  The region now spans the whole channel, halos too (41,664 um2, 35%).
- The global placer keeps every cell outside a group out of its region. In
  ``pass8`` the psum tie cells, which start beside their pins, were pushed out
  of the channel, the farthest 457 um from its pin. They now join the group.

The floorplan check (scripts/check_floorplan.tcl) now fails a partial
blockage and any cell at a psum pin outside the channel, and its broken-input
test moves one write data driver 600 um west.

Global route of the write data and bit-mask nets
------------------------------------------------

scripts/psum_port_wires.tcl measures each net into a psum A_DIN or A_BM pin
at global route, as the sum of its guide boxes' long sides.

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets
     - Mean guide length (um)
     - Longest (um)
     - Drivers
   * - Run 07 (``pass7``)
     - 99
     - 463
     - 886
     - north of psum0, at y = 1536 to 1544 um
   * - ``pass8``, ties outside the group
     - 120
     - 133
     - 562 (a tie net)
     - in the channel, ties pushed west
   * - Closure run
     - 94
     - 117
     - 295
     - in the channel

``pass8`` reached global route with no overflow and a worst setup slack of
+0.52 ns, against +0.636 ns for ``pass7`` after detailed placement on the same
report. It was stopped in detailed routing and not finished, since the
closure run superseded it.

ECO extraction at the sign-off RC
---------------------------------

The ECO stage judged nominal extraction with a 20% margin, while sign-off
reads 1.12 times nominal capacitance at slow and 0.88 times at fast (the
*C_UNIT lines of sign-off's SPEF), with the cut resistances of the kit's
technology LEF, ten times the platform's. flow/eco_extract.tcl now extracts
with the same rules and cut resistances and writes one SPEF a corner. On run
07's final database the ECO's slow SPEF matched sign-off's net by net (ratio
1.00000, within 1e-5, on 32,820 nets). The repair's margins fell to 10% for
slew and capacitance and 0.03 ns for hold, as allowances for the nets it
routes again.

The first version scaled the second corner by 0.88/1.12, since adjust_rc
scales the capacitance as extracted, not as last adjusted. Its fast SPEF read
0.786 times nominal. This was found after the closure run had started, and
fixed in commit fea436d; both SPEFs now match sign-off's. The closure run's
ECO hold repair at fast therefore saw 21% less capacitance than sign-off,
which is the pessimistic side for hold.

Closure run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
ed16bc8, with an empty build folder and the default variant (``base``,
finished as ``base_eco``), on 8 threads. Stage times::

    synthesis 0:18, floorplan 0:17, global placement 2:32, resize 0:54,
    detailed placement 0:43, clock tree 3:44, global route 7:23,
    detailed route 6:05, final report 2:27

Global route had no overflow (9.38% usage) and a worst setup slack of
+0.43 ns. The ECO stage found, at the sign-off RC::

    ECO func: before repair
    worst slack max 1.19
    worst slack min 0.09
    u_snapshot_buffer.u_snap1.u_ram/A_ADDR[2]    0.60    0.70   -0.11 (VIOLATED)
    u_snapshot_buffer.u_snap1.u_ram/A_ADDR[8]    0.60    0.66   -0.07 (VIOLATED)
    u_psum_buffer.u_psum1.u_ram/A_ADDR[0]    0.60    0.62   -0.02 (VIOLATED)
    ECO func: 0 driver pins and 3 SRAM input pins buffered beside the pin
    ECO scan_capture: 1 hold buffer
    ECO scan_shift: no hold violations found

No psum write data or bit-mask pin was over its limit before the ECO. The
ECO route rerouted 20 nets and ended with no violation.

Sign-off of the closure run::

    OPEN  electrical   21 of 28 items passed, 333 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_out0/c2p 2.932 ns (at most 2.5)
        fail capacitance/scan_shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_0/X 343 fF (at most 300)
    OPEN  routing      5 of 6 items passed, 797 s
        fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ...
    SIGNOFF OPEN omegna_acq (not signed off): 27 passed; open: routing, electrical

Every psum slew and capacitance miss of run 07 is gone. Setup is met by
+1.192 ns (slow, func and scan_capture) and hold by +0.037 ns (fast, both
scan modes); DRC, LVS, antennas, equivalence, gate-level runs, mutants
(100% and 95% of control mutants) and IR drop (0.19%, 2.26 mV) pass, at
7.78 mW. The own scripts all pass: utilization 52.78%, hold buffers 0.45%,
insertion 2.944 ns func and 3.072 ns scan at slow, skew 0.314 ns func and
0.543 ns scan at slow, layers and pins, the SRAM clock table, the four-state
run and the scan shift simulation.

Two things in it need a fix and a second run:

- The new miss is the scan output gate of chain 0. The flow put each gate at
  its chain's end; chain 0 ends 2.4 mm from its pad. The gate's output is
  constant in func mode, where placement and the ECO's slew repair ran, so
  the wire to the pad was never buffered. The gates now stand at the core
  edge in front of their pads (flow/scan_stitch.tcl), and the ECO repairs
  slew and capacitance in every mode (commit 9254994).
- ``make signoff`` exited with an error although sign-off and every own
  script ran: on a clean checkout tee could not open the sign-off log, since
  its folder did not exist yet (fixed in commit dfdcb66).

The routing row stays a tool row: the locked top layer is TopMetal1 and ports
count, while the 36 signal ports sit on the kit's bond pads, which are
TopMetal2. No signal wire is above Metal5, and TopMetal1 carries only the
914.76 um of the clock spine.

Second closure run
------------------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
9254994, which holds the scan output gates at their pads, the ECO's slew and
capacitance repair in every mode and the corrected fast extraction. Global
route had no overflow (9.40%) and +0.36 ns of setup. The ECO buffered five
SRAM input pins beside the pin in func (snap1 A_ADDR[0], [2], [3], [8] and
grid1 A_WEN, up to 1.00 ns against 0.60 ns), added one hold buffer in
scan_capture, and its route ended with no violation. The scan output pads'
c2p pins were no longer over slew. Sign-off::

    FAIL  electrical   25 of 29 items passed, 467 s
        fail pending/capacitance/*: nothing fails under the pending row omegna_acq:electrical:capacitance/*: remove the row
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_snapshot_buffer.u_snap1.u_ram/A_DIN[19] 0.6222 ns (at most 0.5952)
        fail slew/scan_shift/slow_1p08V_125C: (the same pin)
        fail slew/scan_capture/slow_1p08V_125C: (the same pin)
    OPEN  routing      5 of 6 items passed, 748 s
    SIGNOFF FAIL omegna_acq (not signed off): 27 passed; failed: electrical; open: routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Closure run 1 (ed16bc8)
     - Closure run 2 (9254994)
   * - Setup, worst (ns)
     - +1.404
     - +1.192
     - +1.079
   * - Hold, worst (ns)
     - +0.078
     - +0.037
     - +0.054
   * - Pins over slew / capacitance at slow
     - 14 / 3
     - 1 / 1
     - 1 / 0
   * - Cell area (um2)
     - 587,673
     - 589,159
     - 588,782
   * - Utilization (own script)
     - 52.74%
     - 52.78%
     - 52.77%
   * - Insertion func / scan at slow (ns)
     - 2.668 / 2.984
     - 2.944 / 3.072
     - 2.930 / 3.038
   * - Skew func / scan at slow (ns)
     - 0.177 / 0.493
     - 0.314 / 0.543
     - 0.271 / 0.544
   * - IR drop
     - 0.13%
     - 0.19%
     - 0.15%
   * - Power (mW)
     - 7.55
     - 7.78
     - 7.76

Every own script passed on run 2, and ``make handoff`` built every view from
its database (about 70 s). ``make signoff`` exited with an error, as it must
on a FAIL verdict.

The pending row for capacitance no longer matched anything, so sign-off
failed it: it had been written for run 07 and the clean checkout carried it.
It is removed now. The remaining miss is snap1 A_DIN[19]. Its driver is a
hold delay cell (sg13g2_dlygate4sd3_1, net10275) placed by the flow's hold
repair 365 um from the pin. The ECO did not list the pin over its limit
before repair and did not touch the net, and its pin buffers read only the
violators' report, so a pin under the limit at the ECO is never buffered
and the 10% margin does not apply to SRAM inputs. Why the pin reads 0.622 ns
at sign-off when the ECO, extracting at the same RC, did not list it, is not
established. The next run needs the pin buffers to judge every SRAM input
against its limit less the margin.

Not run or not finished:

- The run with the kit's extra DRC rules was started on the layout of closure
  run 1 (``signoff run signoff/omegna_acq_extra_drc.toml --only drc``, 4
  cores); it had not ended after 80 minutes, when this record was written,
  and was not run on the layout of closure run 2.
- ``pass8`` was not finished.
- ``signoff run --release`` was not run, since the design is not signed off.
