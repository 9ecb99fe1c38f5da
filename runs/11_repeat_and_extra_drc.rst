Repeat closure run and the kit's extra DRC rules
================================================

The build of the third closure run was lost with its machine before the
extra-rules DRC ended on it. This run rebuilt the layout from a clean
checkout, checked that it repeats the third closure run, and ran the kit's
extra DRC rules on it once.

Repeat of the closure run
-------------------------

A clean clone of commit fba5547 (build/ empty, default variant) ran
``make gds`` (85 minutes from synthesis to the GDS with seal ring and fill),
then ``make signoff-run SIGNOFF_FLAGS=--record`` and ``make own-checks``,
the two halves of ``make signoff``. Commit fba5547 differs from f0b2487,
the commit of the third closure run, only in documents, run records, two
comments of the flow and the extra-rules configuration below; no input of a
flow stage changed. The verdict::

    PASS  electrical   28 of 28 items passed, 843 s
    PASS  slack        60 of 60 items passed, 849 s
    OPEN  routing      5 of 6 items passed, 1288 s
            fail top_layer: 36 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 2209.000 um, ... [open: tool: ...]
    PASS  lvs          23 of 23 items passed, 2286 s
    PASS  drc          3 of 3 items passed, 2678 s
    SIGNOFF OPEN omegna_acq (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in that clone, which has no lock beside it;
``signoff run --only lock`` with the lock placed beside the clone passed (2
of 2 items). With ``--record`` the record check is not judged, and the file
it wrote, runs/signoff.csv, is the committed one byte for byte: every figure
of the third closure run repeated. The ECO stage buffered the same 19 SRAM
pins and 9 drivers in its first round. Every own script passed with the same
figures (utilization 52.78%, hold buffers 0.42%, skew 0.271 / 0.544 ns at
slow in func / scan), and the generated SRAM clock table is the committed
doc/sram_clock_table.rst unchanged. ``make handoff`` then built every view
in 110 s, and its pad list equals doc/pads.rst.

Extra DRC rules
---------------

``signoff run signoff/omegna_acq_extra_drc.toml --only drc -D
variant=base_eco -j 4`` on that layout. The configuration sets
``decks.extra_rules`` and doubles the tool's time-outs (``patience = 2``):
on the lost build the latch-up group LU.c and the group of the remaining
extra rules ran for more than 110 minutes without ending, and each group's
time-out on a die of this size is three hours. The tool cuts the extra deck
into six groups and runs the main deck in three parts and the density deck,
four at a time.

The run's lines::

    PASS  drc          3 of 3 items passed, 16913 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, ..., sg13g2_IOPadVss (the kit's)
            note: not counted: 883 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL omegna_acq (not signed off): 1 passed; not run: ...

Its items: 0 shapes of the database missing from the GDS, 0 cells differing
between the GDS and the database, and "ran 863 KLayout rules, density" with
drc_violations 0. The extra rules are therefore met on the whole die, with
no marker to list as a miss; the fill rules (active, gate and metal fill)
and the density rules are judged on the whole die, not on two clips.

The parts, with the times of the kit's logs and the markers of their
reports (drc/*.lyrdb in the run's folder)::

    extra0 (remaining extra rules)        15858 s    0 markers
    extra4 (LU.c, LU.c1)                  15172 s    0 markers
    extra1 (LU.a)                          1422 s    0 markers
    extra2 (LU.d)                          1167 s    0 markers
    extra3 (LU.d1)                          971 s    0 markers
    extra5 (metal, via, fill, slot rules)   567 s    0 markers
    wells, front (main deck)                         0 markers
    back (main deck)                                 883 Pad.fR markers
    density (fill density, whole die)                0 markers

extra0 holds the well, implant, active and gate fill, seal ring, pad and
device rules. extra0 and LU.c took 4 h 24 min and 4 h 13 min, past the
three-hour time-out that the tool sets without the doubled patience; the
whole run took 4 h 42 min.

The 883 Pad.fR markers (521 Pad.fR_M2, 106 Pad.fR_TM2 and 64 each on
Metal3, Metal4, Metal5 and TopMetal1) lie where the kit's bond pad meets its
I/O cell; the tool notes them and does not count them, as in the sign-off
run above.
