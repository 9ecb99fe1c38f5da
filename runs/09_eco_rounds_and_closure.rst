ECO in rounds, third closure run
================================

The second closure run of run 08 failed on one pin: snapshot SRAM 1
A_DIN[19] at 0.622 ns of slew against 0.595 ns at slow, in every mode. This
record gives the cause, the change to the ECO stage and the third closure
run.

Cause
-----

The pin is driven by a hold delay cell (hold10276, sg13g2_dlygate4sd3_1) that
the flow's hold repair placed 365 um from the SRAM. We read the net in the
databases of that run, timed with the ECO's slow SPEF before the ECO and with
sign-off's slow SPEF after it::

    before the ECO (base 5_route.odb)   wire 0.04 pF   hold10276/X 0.27 ns   A_DIN[19] 0.36 ns fall, 0.42 ns rise
    after it (base_eco 6_final.odb)     wire 0.07 pF   hold10276/X 0.47 ns   A_DIN[19] 0.62 ns rise

The wire itself did not change: 391 um in both databases, almost all of it on
Metal5. Its capacitance rose because the ECO route laid new wires near it, and the
extraction counts their coupling. Which of the rerouted nets added it was not
traced. The ECO judged the net before its route, at
0.42 ns, under the limit less the margin (0.536 ns), and nothing judged it
after. Two further faults of the pin buffers showed on the way: they read only
the violators' report, so the 10% margin never applied to a pin under the
limit, and the report prints two decimals, so the SRAM inputs' 0.5952 ns
limit reads 0.60.

Fix
---

- The ECO stage now runs in rounds (flow/flow.mk). After each route the
  result is extracted again at both corners' RC, and flow/eco_check.tcl
  counts, in every mode, the pins over their slew or capacitance limit
  (pad pins facing the board left out, as in the repair) and any negative
  setup or hold slack. Another round of repair and route follows while the
  count is not zero, up to three rounds; what is left after the third is
  printed and left to sign-off.
- The pin buffers read every pin's figure (report_check_types with a
  -max_count over the design, not -violators), so the 10% margin applies.
  Each figure is taken at the end of its two-decimal rounding that buffers
  more: the value 0.005 higher and the limit 0.005 lower.
- The repair and the check share the session set-up in flow/eco_session.tcl.

The check was run on the routed ECO database of the second closure run, with
the new extraction, and counted the pin in each mode::

    ECO CHECK over slew u_snapshot_buffer.u_snap1.u_ram/A_DIN[19] 0.62 against 0.60
    ECO CHECK func 1
    ECO CHECK scan_capture 1
    ECO CHECK scan_shift 1

The new stage was then run once on that run's routed database (its base
5_route.odb, flow of commit f0b2487 in a scratch folder). Round 1 buffered
19 SRAM inputs (up to 1.00 ns, down to 0.54 ns as printed) and 9 driver
pins, added one hold buffer in scan_capture and routed 81 nets again. Its
check counted nothing in any mode, with +1.077 ns of setup and +0.092 ns of
hold in func, so no second round ran.

That scratch result was finished and judged by ``signoff run --only
electrical,slack`` (4 threads). Every slew, capacitance and fanout item
passed in every mode at both corners, with +1.077 ns of setup and +0.054 ns
of hold. The one failed item was the slew row still pending in the scratch
copy, which has since been removed::

    FAIL  electrical   28 of 29 items passed, 117 s
        fail pending/slew/*: nothing fails under the pending row omegna_acq:electrical:slew/*: remove the row

Third closure run
-----------------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f0b2487, with an empty build folder and the default variant (``base``,
finished as ``base_eco``), on 8 threads. It took 85 minutes from the clone
to the last own script. The flow up to the route is unchanged from the second
closure run, and its ECO round 1 gave the same counts as the scratch run
above (19 SRAM inputs and 9 drivers buffered, one hold buffer, 81 nets
routed again). The check after the route::

    ECO round 1, func: 0 over
    ECO round 1, scan_capture: 0 over
    ECO round 1, scan_shift: 0 over

Sign-off::

    PASS  electrical   28 of 28 items passed, 465 s
    PASS  slack        60 of 60 items passed, 467 s
    OPEN  routing      5 of 6 items passed, 764 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    PASS  lvs          23 of 23 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1364 s
    SIGNOFF OPEN omegna_acq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the top-layer tool row. Every own script passed, and
``make signoff`` exited 0. ``make handoff`` then built every view in 78 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run 2 (9254994)
     - Closure run 3 (f0b2487)
   * - Verdict
     - FAIL, 27 passed
     - OPEN, 28 passed, only the tool row open
   * - Setup, worst (ns)
     - +1.079
     - +1.077
   * - Hold, worst (ns)
     - +0.054
     - +0.054
   * - Pins over slew / capacitance
     - 1 / 0
     - 0 / 0
   * - Cells placed
     - 32,763
     - 32,785
   * - Cell area (um2)
     - 588,782
     - 589,190
   * - Utilization (own script)
     - 52.77%
     - 52.78%
   * - Insertion func / scan at slow (ns)
     - 2.930 / 3.038
     - 2.930 / 3.038
   * - Skew func / scan at slow (ns)
     - 0.271 / 0.544
     - 0.271 / 0.544
   * - Hold buffers
     - 0.42%
     - 0.42%
   * - IR drop
     - 0.15% (1.79 mV)
     - 0.15% (1.79 mV)
   * - Power (mW)
     - 7.76
     - 7.76

runs/signoff.csv, doc/pads.rst, doc/sram_clock_table.rst and the layout
picture are taken from this run. Commit 5c2915a, which carries them, also
rewrites two comments of the flow (flow/eco_check.tcl and flow/flow.mk) to
give the measured cause; no command changed.

The top-layer row was tried again with signoff 1.6d, on the second closure
run's layout and in this run, with the same 36 ports named. It stays a tool
row, and scripts/layers_pins.tcl passed in its place: no signal net above
Metal5, and TopMetal1 carries only the 914.76 um of the clock spine
(wire_length_TopMetal1_um in the report, 0 um on TopMetal2).
