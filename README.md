# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Routed layout, release 1.2](doc/omegna_acq_routed_1_2.png)

The picture is the routed GDS of release 1.2 with the seal ring and fill,
from the clean-checkout build of run 17: the base of commit 82005c7 with its
68 spare clusters, patched in metal on 13 of its spares. Snapshot SRAMs sit
on the north edge, psum SRAMs on the east with their port logic in the
channel between them, grid SRAMs on the south, the logic and its spare
clusters between them, and the QFN-64 pad ring with bond pads.
doc/omegna_acq_routed_1_1.png is release 1.1's, doc/omegna_acq_routed.png
release 1.0's.

## Targets and measured figures

Release 1.2 is the last release: revision 2 of the chip, made in metal only
on a base that carries spare cells (specification, Spare cells and Metal
revision). The engine soft reset clears LOCK, and the ID reads 0x0AC9_2002.
Nothing is signed off: the verdicts are SIGNOFF OPEN on tool rows alone (see
Open), and no run can be SIGNOFF PASS while they stand.

- **Release 1.2**, commit 4f3bf06, tag v1.2, which adds run 17's record. Built
  from a clean checkout of commit 3ca3c51 with an empty build folder: one
  `make signoff SIGNOFF_FLAGS=--record` rebuilt the base from its commit
  82005c7, ran the metal ECO and signed off the revision (SIGNOFF OPEN, 27
  checks passed, open only on the two tool rows), then `make handoff`, the
  idle window and the `--release` run on that build, and the kit's extra DRC
  rules on the same layout. The release commit adds the records, the ENG_RST
  proof and the pending rows' new reason texts, and changes no input of the
  flow. Every figure of release 1.2 below comes from run 17.
- **Release 1.2 base**, commit 82005c7: release 1.1's RTL and flow with 612
  spare cells (run 15, clean checkout): SIGNOFF FAIL with 27 checks passed and
  only parasitics failed, on the extractor's fault that is now a tool row
  (that check alone then read OPEN). The rebuild of run 17 gave the same
  routed database byte for byte.
- **Release 1.1**, commit 83730f9, tag v1.1: one `make signoff
  SIGNOFF_FLAGS=--record` and one `make handoff` on a clean checkout of
  commit eca352f (run 14); SIGNOFF OPEN, 28 checks passed, the top-layer tool
  row open. Release 1.0 is commit 5c2915a, tag v1.0 (run record *Release
  1.0*). Each stays buildable: check out its commit and run `make signoff`
  there.

| Target | Specification | Release 1.1 (run 14) | Release 1.2 base (run 15) | Release 1.2 (run 17) | Source |
|---|---|---|---|---|---|
| Power over the search (workload) | at most 44.07 mW (1.1 goal) | **34.21 mW**, 28.5 mA | 34.26 mW | **34.26 mW**; goal met | sign-off, search window |
| Power, idle | | 2.48 mW, 2.1 mA; IR 0.09% | 2.50 mW, 2.1 mA; IR 0.10% | **2.50 mW**, 2.1 mA; IR 0.10% | sign-off, idle window |
| Static IR drop | 3% per rail | 0.28% (3.34 mV) | 0.28% (3.30 mV) | 0.28% (3.30 mV) | sign-off, pads as sources |
| Setup, func | 10 ns at slow, 5% OCV, 300 ps | +1.435 ns slow, +3.164 typ, +3.715 fast | +1.419, +3.266, +3.767 ns | +1.415, +3.262, +3.764 ns | sign-off |
| Setup, scan_shift / scan_capture | 40 ns / 10 ns | +2.600 / +1.435 ns at slow | +2.470 / +1.419 ns | +2.468 / +1.415 ns | sign-off |
| Hold, every mode | slow and fast | worst +0.089 ns (scan, fast) | worst +0.086 ns | worst +0.087 ns (scan, fast); func +0.113 fast | sign-off |
| Changed paths | every mode, both corners | | | setup +4.483 / hold +0.955 ns slow, +7.964 / +0.282 ns fast (func); +3.926 / +0.955, +7.579 / +0.282 ns (scan_capture) | own script, through the 13 spares |
| Insertion, func / scan | at most 3.5 ns | 3.257 / 3.257 ns slow (1.346 / 1.409 fast) | 3.245 / 3.300 ns slow (1.339 / 1.453 fast) | 3.244 / 3.300 ns slow (1.340 / 1.453 fast) | own script |
| Skew, func / scan | at most 0.6 ns | 0.349 / 0.377 ns slow (0.134 / 0.198 fast) | 0.346 / 0.402 ns slow (0.151 / 0.265 fast) | 0.349 / 0.405 ns slow (0.154 / 0.267 fast) | own script |
| Clock gate enables | setup and hold at each gate | worst +5.276 / +0.510 ns | +4.812 / +0.500 ns | +4.806 / +0.501 ns | own script |
| Slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 | 28 of 28 | 28 of 28 | sign-off |
| Hold buffers | under 8% of cell area | 0.47% | 0.44% | 0.44% | own script |
| Utilization | 53% routed, 1 point either way | 52.01% | 52.30% | 52.30% | own script |
| Spares | 1% to 2% of cells, every register within 150 um of a complete cluster | none | 612 (1.81%, 2.41% with ties), 68 clusters, worst 141.9 um | 13 used (4 NOR2, 3 NAND2, 2 AND2, 2 MUX2, 1 inverter, 1 A21O), the same reach | own script |
| Metal revision | no cell added, moved, removed or resized; top metals held | | | 0 / 0 / 0 / 0 cells, 89 nets rerouted (35 by the ECO); masks Metal1 to Metal5 and Via1 to Via4, TopVia1 to TopMetal2 unchanged | sign-off frozen, own layer comparison |
| Equivalence, RTL | the synthesis and the RTL of the release | pass | pass | pass, against the revised RTL | sign-off |
| Routing, antennas | clean, no signal above Metal5 | 0 markers, 0 antennas | the same | the same | sign-off, layers script |
| LVS, DRC | clean | clean; extra rules not run | clean; extra rules not run | clean; extra rules pass (863 rules, 0 markers) | sign-off |
| Cells | about 30,000 | 34,557 at synthesis | 34,557 | 34,666 at synthesis of the revised RTL | sign-off |
| Cell area | | 562,885 um2 | 572,614 um2 | 572,614 um2 | sign-off |
| Search cost | at most 1.10 | 1.02 (66,954 cycles) | the same | the same | sign-off bench |
| Bench, coverage, mutants | pass, 90%, bars | 12 runs; 99.3% lines, 98.3% branches; mutants 100%, control 95% | the same | 12 runs with the revision 2 checks; 99.3%, 98.3%; 100%, 95% | sign-off |
| Four-state run, scan chains | no unknown control output; four chains flush | pass; 1171 each, flush | pass; flush, 68 spare flops off the chains | pass; flush | own scripts |
| Release run (`--release`) | nothing open | fails only on the top-layer tool row | not run | fails only on the two tool rows; record 20 of 20 | sign-off |

## Status

Closed:

- Release 1.2 (run 17): the clean-checkout rebuild with one `make signoff
  SIGNOFF_FLAGS=--record` (base from commit 82005c7, metal ECO, sign-off of
  the revision and every own script, 2 h 56 min), SIGNOFF OPEN on the two
  tool rows alone; `make handoff`; the idle window; the `--release` run,
  which fails on those two rows alone (29 passed, the lock, frozen, goals
  and record checks among them); the kit's extra DRC rules on the release
  layout, which passed (863 rules, no marker counted, 4 h 36 min).
  runs/signoff.csv holds the record run's row for omegna_acq-rev2.
  doc/pads.rst and doc/sram_clock_table.rst are generated from this layout.
- Release 1.2 function (specification, Status and interrupt and Metal
  revision; interface specification, registers and Requests that meet):
  the engine soft reset clears LOCK and the ID reads revision 2, with the
  integration notes for the board and host software. The plan's review,
  findings V1 to V14, is in the design review.
- The testbench's revision 2 checks, each seen to fail on the 1.1 RTL (every
  run on the ID, the lock run on LOCK, the pins, the capture and the next
  frame) and passing on the revised RTL; coverage and mutants held.
- The proof of the ENG_RST clear on the register file with every input free,
  test mode and the lock event included (`make formal-eng-rst`, in `make
  test`): k-induction passes on the design, and it refutes two hand-made
  mutants, the hold term of ENG_RST's next value stuck at 0 (which the
  functional bench cannot see, since the sequencers are in reset while
  ENG_RST is 1) and a capture request toggled by an overridden lock event.
- The base with spare cells (run 15, commit 82005c7, clean checkout, and
  again byte for byte in run 17): 68 clusters placed from the global
  placement by query, 612 spares, every register within 141.9 um of a
  complete cluster, every 1.1 target held.
- The metal ECO stage (flow/eco_metal.tcl), run 16 and again in run 17 with
  the same routed database: 13 spares by query, 35 nets routed again, no
  cell added, removed, moved or resized, frozen and equivalence checks
  passing, every 1.1 target held, every own script passing.
- The project's new scripts, each seen to fail on a bad input: spare spread
  (tests/flow/spares.sh), GDS layer comparison
  (tests/flow/gds_layer_diff.sh), wire connectivity of the spare tie nets
  (tests/flow/wire_connectivity.sh, needs a routed database), the timing
  through the used spares (scripts/eco_paths.tcl) and the ENG_RST proof
  (tests/formal/run_eng_rst_lock.sh, on its mutants).
- Release 1.1, power recovery (run 14): power over the search window
  34.21 mW against 51.85 mW for release 1.0 (34% less, goal 44.07 mW met by
  the sign-off goals check), idle 2.48 mW against 5.90 mW, with every target
  of release 1.0 held (table above). Seven bank clock gates in the RTL
  (specification, Clock gating), each with the test override and open while
  its bank's reset is asserted; tree buffers named for their load; each
  gate's flops centred in the tree, which closed the scan-mode skew miss of
  the first gated layout (0.645 ns at slow in run 13, now 0.377 ns). The
  gating plan's review findings G1 to G14 are in the design review with the
  test or run that covers each.
- Gate activity: the gate enables' duty over the search against
  tests/power/gate_bounds.txt, and the chip's outputs with the gates held
  open against the gated RTL, cycle by cycle (`make power-checks`). The two
  sign-off mutants that only hold a gate open are caught there.
- The power windows of the workload run (specification, Power): search from
  the accepted START to SEARCH_DONE, idle before START, both derived by
  scripts/power_window.sh, which fails on a window moved out of its stretch.
- The package pin numbering, stated in the specification (Floorplan).
- Specification, interface specification, design review (R1 to R11, N1 to
  N3, M1, G1 to G14) and integration notes.
- Bit-accurate reference model with its self-test, and the generated cases.
- Full-size RTL at LANES = 32 with every unit of the plan, outline die
  2,590 um, core 1,850 um, held by the locked die-area goal.
- Self-checking testbench of 12 runs, passing, with coverage and mutants in
  CI. The one surviving mutant (psum_buffer read_last inverted) is proved
  unobservable at the chip's outputs (design review M1, `make formal`).
- Constraints for func, scan_shift and scan_capture, with every exception's
  reach counted (scripts/exception_report.tcl): no core_clk register path is
  excepted, and the scan_capture multicycles rest on a tester strobe that the
  scan shift simulation asserts.
- The flow from synthesis to GDS: scan stitching, the clock trunk (TopMetal1
  spine and Metal5 leg, design review R11), balanced trees with early SRAM
  branches and gated branches, the psum port logic placed in its channel,
  routing, a scripted ECO stage that extracts at each sign-off corner's RC,
  seal ring and fill.
- The project's own scripts: utilization, insertion, skew and gate enables,
  hold buffers, SRAM clock table, layers and pins, pad list, exception
  report, four-state run, scan shift simulation, power windows, power table
  and gating comparison, each seen to fail on a bad input.
- Hand-off: `make handoff` builds the views listed below; doc/pads.rst and
  doc/sram_clock_table.rst are generated from the release 1.2 layout (run
  17).
- CI: `make test` runs in three parallel sides; a dry run of commit b3ee1e8
  from a clean clone with an empty HOME (.ci/run) passed in 30 minutes on
  this machine (4c23e9d in 31 minutes beside the release and extra DRC
  runs). The ENG_RST proof adds a few seconds.
- Release 1.0: commit 5c2915a, tag v1.0 (run record *Release 1.0*); the
  kit's extra DRC rules passed on its layout (run 11, 863 rules, 4 h 42 min).

Open:

- `routing:top_layer` is a tool row: the check counts ports, and the 36
  signal ports sit on the kit's TopMetal2 bond pads. No signal wire is above
  Metal5, and scripts/layers_pins.tcl checks the layers in its place. Tried
  again with signoff 1.6d on the release 1.2 layout (run 17), with the same
  result. Because of this row no verdict can be PASS, and the `--release`
  run, which allows nothing open, fails on it.
- `parasitics` is a tool row from release 1.2 on: the extractor leaves one
  Metal2 segment out of the spare tie net spare_037_lo_0 and reads the net as
  two parts, where sign-off LVS finds it whole; scripts/wire_connectivity.tcl
  checks the tie nets' geometry in its place (runs 15 to 17). It also fails
  the `--release` run.
- The revision changes nine masks (Metal1 to Metal5, Via1 to Via4). The ECO
  destroys only the 35 changed nets, but the detailed router also rewrote 35
  clock nets and about 20 signal neighbours, which brings Metal4, Metal5 and
  their vias in. Holding those layers needs the changed nets routed in a
  session where every other net is fixed (runs 16 and 17).
- The base's own full sign-off (run 15, from commit 82005c7) read SIGNOFF
  FAIL with parasitics the only failed check, before the extractor's fault
  was a tool row; with the row, that check alone reads OPEN on the same
  layout. That commit's pending list does not carry the row, and `make
  signoff` signs off the revision, not the base.
- Design review V5 has no bench run: a CTRL write of ADC_RST with ENG_RST,
  or a START, during a LOCK_TIME capture. The specification states the
  outcome, which revision 2 does not change. The clear in scan_capture
  (V7) is covered by the register file proof, not by a chip-level run.
- The sign-off mutant that inverts psum_buffer's read_last survives the bench
  and is proved unobservable (design review M1); it is listed, not killed.
- The kit's extra DRC rules have not been run on the release 1.1 layout;
  they passed on the layouts of release 1.0 (run 11) and release 1.2
  (run 17).

## Hand-off

`make handoff`, after `make signoff`, writes build/handoff/ and fails on any
missing or empty view: the GDS with seal ring and fill, a LEF abstract, Liberty
models of the chip at slow, typical and fast in func mode, the gate netlist
with and without supply pins, SPEF at each sign-off corner's RC, each mode's
SDC as sign-off reads it, the pad list and the SRAM clock table. None of these
is committed. doc/integration.rst holds the notes for chip integration and
board design.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | Specification, interface specification, design review, integration notes, pad list, SRAM clock table |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-accurate reference model, its self-test and the case generator |
| tests/ | Bench cases from the model, and the failing inputs of the project's own checks |
| constraints/ | SDC per mode (func, scan_shift, scan_capture) |
| flow/ | Tcl flow library, ORFS configuration and hand-off scripts |
| scripts/ | The project's own checks, generators and the layout picture |
| signoff/ | Sign-off configurations, locked limits and the pending list |
| runs/ | Table of runs and the record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys with read_slang,
OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Verilator, Icarus Verilog,
KLayout with its Python module ($PYTHON_EXE), SymbiYosys with z3 (for
`make formal`), Python 3 with numpy, and the IHP SG13G2 kit in $PDK_ROOT.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI test, in three sides that run in parallel: model self-test and case check, then bench with coverage and mutants, then the ENG_RST proof; four-state run, then power checks; flow through global placement with its checks, early sign-off run, floorplan check and its broken-input test, the spare spread measurement on placed spares and the GDS layer comparison, each with its broken inputs |
| `make cases` | Regenerates tests/cases from the model |
| `make formal` | The proofs behind design review M1, and `make formal-eng-rst`, the proof of the ENG_RST clear with its two mutants (also in `make test`) |
| `make power-checks` | The power windows of the workload run and their failing input, the load duty of the register banks and the activity of each clock gate against tests/power/gate_bounds.txt (scripts/power_window.sh), and the chip's outputs with the bank gates held open against the gated RTL, cycle by cycle (scripts/gating_compare.sh) |
| `make place` | Synthesis, floorplan, power grid, placement |
| `make eco` | The ECO stage on the routed design of FLOW_VARIANT (variant NAME_eco), in rounds until its check after the route counts nothing over, at most three |
| `make signoff` | Release 1.2: rebuilds the base from commit 82005c7 in build/base, runs the metal ECO on it, and runs `signoff` (signoff/omegna_acq_rev2.toml) and the project's own scripts on the revision, the layer comparison with the base and the changed-path timing among them (`SIGNOFF_FLAGS=--record` records runs/signoff.csv) |
| `make signoff-layout` | Lays this tree's RTL out from synthesis to GDS through the post-route ECO stage, as a base is built, and runs `signoff` and the own scripts on it |
| `make revision-gds`, `revision-run`, `revision-checks` | The steps of `make signoff` after the base: the metal ECO and GDS, the sign-off run, the own scripts |
| `make handoff` | The hand-off views, from the revision's layout |
| `make routed-png` | Draws doc/omegna_acq_routed.png from a routed GDS |
