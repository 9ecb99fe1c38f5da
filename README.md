# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Routed layout, release 1.4](doc/omegna_acq_routed_1_4.png)

The picture is the routed GDS of release 1.4 with the seal ring and fill,
from the clean-checkout build of run 19. Snapshot SRAMs sit on the north
edge, psum SRAMs on the east with their port logic in the channel between
them, grid SRAMs on the south, the logic and its 66 spare clusters between
them, and the QFN-64 pad ring with bond pads. doc/omegna_acq_routed_1_3.png,
doc/omegna_acq_routed_1_2.png, doc/omegna_acq_routed_1_1.png and
doc/omegna_acq_routed.png are the pictures of releases 1.3 to 1.0.

## Targets and measured figures

Release 1.4 is the last release: a new layout of the release 1.3 RTL with
three repairs to the layout that the sign-off command does not show (run
19). The VDD pad straps land on the pads' own TopMetal2 plate instead of
adding TopVia2 cuts over the pads' cuts (TV2.a, TV2.b), the core rings and
pad straps stand 5 um apart on TopMetal2 (TM2.bR), and every SRAM input pin
and every gate that an SRAM output drives has an antenna diode beside it.
Two layout checks show these faults and run in `make signoff`: the kit's
main and maximal DRC decks with the project's TM2.bR on windows of the pad
ring (scripts/drc_cuts.py), and the kit's antenna deck with diode credit only
from the layers that join it (scripts/antenna_strict.sh). The sweep run of
the bench now catches a peak-table fault that no CI test caught.

Release 1.3 was a new layout of the revision 2 RTL with two
repairs in the register file and the verification sequencer (specification,
Revisions). The flag behind LOCK_TS is latched with the lock results, so an
ENG_RST at the lock decision no longer leaves the results latched with
LOCK_TS at 0, and the engine reads busy until SEARCH_DONE is set, so a START
that lands with SEARCH_DONE is refused instead of leaving SEARCH_DONE set
through the new search. The hand-off SDCs read with the hand-off's own files
and the kit alone. The ID still reads 0x0AC9_2002 (revision 2) on releases
1.3 and 1.4. Nothing is signed off: the verdict is SIGNOFF OPEN on the
top-layer tool row alone (see Open), and no run can be SIGNOFF PASS while it
stands.

- **Release 1.4**, run 19. Its figures come from the build of a clean
  clone of commit d738181
  (`make gds`, 79 min on 8 threads beside other runs). That clone was then
  brought to commit c1af370, whose added commits change the bench, the
  planted fault, the layout-check scripts and the documents but no input of
  the layout, and on the same build ran `make signoff-run
  SIGNOFF_FLAGS=--record` (SIGNOFF OPEN with 29 checks passed), `make
  own-checks`, both layout checks, `make handoff`, the idle window, the
  `--release` run and the kit's extra DRC rules. No single `make signoff`
  from a clean checkout of the final commit was run. Of the later commits,
  only 2e21f1f changes the flow, by sharing one list of target pins between
  the two diode procedures, and a clean clone of it rebuilt the same final
  database byte for byte, with no changed layer in its GDS (run 19). The
  others change the documents and a report line of the antenna script.
- **Release 1.3**, commit ab07676 (run 18), from the clean-checkout build of
  commit 1332641.
- **Release 1.2**, commit 4f3bf06 (run 17): revision 2 made in
  metal on the spares of a base. Its metal ECO stage (flow/eco_metal.tcl,
  scripts/eco_paths.tcl, scripts/gds_layer_diff.py with
  tests/flow/gds_layer_diff.sh, signoff/omegna_acq_rev2.toml) stays in the
  tree outside the build and CI, and runs with `make signoff` at that commit.
- **Release 1.1**, commit 83730f9 (run 14), and release 1.0, commit
  5c2915a. Each stays buildable: check out its commit and run
  `make signoff` there.

| Target | Specification | Release 1.3 (run 18) | Release 1.4 (run 19) | Source |
|---|---|---|---|---|
| Power over the search (workload) | at most 44.07 mW (1.1 goal) | 34.48 mW | **34.49 mW**, 28.7 mA; goal met | sign-off, search window |
| Power, idle | | 2.64 mW, 2.2 mA; IR 0.10% | **2.63 mW**, 2.2 mA; IR 0.10% | sign-off, idle window |
| Static IR drop | 3% per rail | 0.30% (3.61 mV) | 0.30% (3.63 mV) | sign-off, pads as sources |
| Setup, func | 10 ns at slow, 5% OCV, 300 ps | +0.253 ns slow, +3.217 typ, +3.718 fast | +0.322 ns slow, +3.183 typ, +3.719 fast | sign-off |
| Setup, scan_shift / scan_capture | 40 ns / 10 ns | +2.724 / +0.229 ns at slow | +2.706 / +0.308 ns at slow | sign-off |
| Hold, every mode | slow and fast | worst +0.078 ns (scan_shift, fast); func +0.079 fast | worst +0.085 ns (scan_shift and scan_capture, fast); func +0.119 fast | sign-off |
| Insertion, func / scan | at most 3.5 ns | 3.219 / 3.307 ns slow (1.354 / 1.453 fast) | 3.225 / 3.305 ns slow (1.359 / 1.447 fast) | own script |
| Skew, func / scan | at most 0.6 ns | 0.384 / 0.471 ns slow (0.176 / 0.275 fast) | 0.398 / 0.478 ns slow (0.181 / 0.269 fast) | own script |
| Clock gate enables | setup and hold at each gate | +4.222 / +0.532 ns | +4.244 / +0.528 ns | own script |
| Slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 | 28 of 28 | sign-off |
| Hold buffers | under 8% of cell area | 0.44% | 0.43% | own script |
| Utilization | 53% routed, 1 point either way | 52.40% | 52.68% | own script |
| Spares | 1% to 2% of cells, every register within 150 um of a complete cluster | 594 (1.74%, 2.32% with ties) in 66 clusters, none used, worst 145.2 um | 594 (1.65%, 2.20% with ties) in 66 clusters, none used, worst 145.2 um | own script |
| Equivalence, RTL | the synthesis and the RTL of the release | pass | pass | sign-off |
| Routing, antennas | clean, no signal above Metal5 | 0 markers, 0 antennas | the same | sign-off, layers script |
| Antennas with the macros' metal and gates, diode credit from the joining layer | ratio 200, up to 220 may stand | not run | no net at or above 200; 1,742 SRAM pin diodes, every pin and driven gate with one within 61 um | antenna script |
| LVS, DRC | clean | clean; extra rules pass (863 rules, no marker counted) | clean; the extra-rules run had not ended at this commit | sign-off |
| Pad ring windows: kit main deck with recommended rules, maximal deck, TM2.bR | clean | not run; the release 1.3 floorplan fails (TV2.a, TV2.b, TM2.bR) | clean: no marker away from a cut in 4 windows | DRC windows script |
| Cells | about 30,000 | 34,528 at synthesis | 34,528 at synthesis | sign-off |
| Cell area | | 576,239 um2 | 585,839 um2, of which 9,482 um2 are the SRAM pin diodes | sign-off |
| Search cost: core_clk cycles from the 40th (last) SCLK rising edge of the START write to status_irq rising on SEARCH_DONE, times LANES / 2^21, at DWELL 4 | at most 1.10 | 1.02 (66,954 cycles) | 1.02 (66,954 cycles) | sign-off bench |
| Bench, coverage, mutants, faults | pass, 90%, bars | 12 runs with the repair tests; 99.3% lines, 98.5% branches; 100%, 95% | 12 runs with the zero-stream peak check; 99.3% lines, 98.5% branches; 100%, 95%; the planted peak-insert fault caught | sign-off |
| Four-state run, scan chains | no unknown control output; four chains flush | pass; flush | pass; flush | own scripts |
| Hand-off SDCs | read by a plain timer with the hand-off's files only | pass in every mode | pass in every mode | own script |
| Release run (`--release`) | nothing open | fails only on the top-layer tool row; record 20 of 20 | fails only on the top-layer tool row; 30 checks passed, faults and record 20 of 20 among them | sign-off |

Setup margin at slow is 0.308 ns on release 1.4 (0.229 ns on release 1.3,
1.415 ns on release 1.2), with every path meeting the period with its OCV and
uncertainty. The worst func path (+0.322 ns) runs from the grid's final value
into the peak table, through chains of the smallest fanout buffers, which the
flow's repair leaves once a path meets its 0.05 ns margin. The worst
scan_capture path (+0.308 ns) is in the SPI slave, from the bit counter to
the falling-edge shift register, clocked through the test clock mux (run 19).

## Status

Closed:

- Release 1.4 (run 19): the VDD pad straps land on the pads' TopMetal2
  plate with no TopVia2 of ours over the pads' own array, the rings and
  pad straps keep 5 um on TopMetal2, and 1,742 diodes sit beside the SRAM
  input pins and the gates that SRAM outputs drive, placed before global
  routing and again after each ECO repair (specification, Power grid and
  Antenna diodes). The layout signs off OPEN on the top-layer tool row alone
  with every own script passing.
- DRC windows (scripts/drc_cuts.py, in `make signoff`): the kit's main deck
  with its recommended rules, the kit's maximal deck and the project's
  TM2.bR on four windows of the pad ring and core ring. On the release 1.3
  floorplan they count 2,577 markers (TV2.a, TV2.b, and TM2.bR at the three
  places the rule finds there); on release 1.4, none away from a cut.
- Strict antenna check (scripts/antenna_strict.sh, in `make signoff`): the
  kit's antenna deck with a diode counted only from the layers that join it,
  on the whole GDS with the macros' metal and gates. On release 1.4 no net
  reaches the limit of 200. In CI, tests/antenna/run.sh shows it failing an
  inverter input with a Metal2 plate (ratio 331.3) and passing it with a
  diode.
- The peak-table fault that counts the empty slot at PEAK_COUNT as ahead of
  a zero cell (rtl/peak_sort.sv, `peak_count >= i`): the sweep run ends with
  a search of zero samples at THRESHOLD 0 and fails under the fault on
  PEAK1 to PEAK7. The fault is planted by every full sign-off run
  (`[[fault]]`, tests/faults), and sign-off's faults check passes.
- Release 1.3 (run 18): the two register-file repairs, each with a bench
  test that fails on the release 1.2 RTL and passes on this RTL (the lock run
  places ENG_RST at the lock decision and one edge earlier; the spi run reads
  STATUS and writes START across the end of a search); the hand-off SDCs
  without the sign-off helper, checked in a plain sta session by
  `make handoff` and in CI on broken copies; a new layout, SIGNOFF OPEN on
  the top-layer tool row alone, every own script passing, hand-off, idle
  window, the `--release` run, which fails on that row alone (29 checks
  passed, lock, goals and record among them), and the kit's extra DRC rules
  on the same layout, which pass (863 rules, 2 h 31 min).
- The engine clock gate's driver: the first layout of this RTL missed
  insertion (3.865 ns) and skew (0.788 ns) at slow behind an engine gate that
  drove 154 fF itself; a buf_16 after the gate mends it (run 18).
- The parasitics tool row of release 1.2 is dropped: on this layout the
  extractor reads every net whole, and signoff asked for the row's removal.
- Documents: fourteen corrections to the specification, interface and
  integration notes, among them the VERIFY_EN read edge, the first SPI frame
  after a core reset (with the crossing's written reason), capture edge 0,
  SCLK high and low times, and design review V5, whose premise (BUSY falling
  within a LOCK_TIME capture) cannot occur. The specification and
  integration notes say that a write of ADC_RST = 1 while the engine is
  busy leaves the bit unchanged, as the interface specification does.
- Release 1.2 (run 17): revision 2 in metal on the spares of its base, the
  engine soft reset clearing LOCK and the ID reading revision 2, with the
  proof of the ENG_RST clear on the register file (`make formal-eng-rst`,
  in `make test`), which refutes two hand-made mutants.
- Release 1.1, power recovery (run 14): seven bank clock gates in the RTL,
  34% less power over the search than release 1.0. The gating plan's review
  findings G1 to G14 are in the design review.
- Gate activity and power windows (`make power-checks`), the package pin
  numbering, the specification, interface specification, design review
  (R1 to R11, N1 to N3, M1, G1 to G14, V1 to V14) and integration notes.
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
- The flow from synthesis to GDS: scan stitching, spare clusters placed by
  query, the clock trunk (TopMetal1 spine and Metal5 leg, design review R11),
  balanced trees with early SRAM branches and gated branches, the psum port
  logic placed in its channel, routing, a scripted ECO stage that extracts at
  each sign-off corner's RC, seal ring and fill.
- The project's own scripts, each seen to fail on a bad input: utilization,
  insertion, skew and gate enables, hold buffers, SRAM clock table, layers
  and pins, pad list, spare spread, wire connectivity, exception report,
  four-state run, scan shift simulation, power windows, power table, gating
  comparison, the hand-off SDC check, the DRC windows (on the release 1.3
  floorplan) and the strict antenna check (on the drawn case in CI).
- CI: `make test` runs in three parallel sides; dry runs from clean clones
  with an empty HOME (.ci/run) passed for commit 1332641 (19 minutes),
  commits 3c1cedd (20 minutes) and a0624d1 (19 minutes), and commits c3f660e
  (37 minutes), 2e21f1f (34 minutes) and 6bf983c (31 minutes), each beside
  other runs, on this machine. The commits after 6bf983c change the
  documents alone.

Open:

- `routing:top_layer` is a tool row: the check counts ports, and the 36
  signal ports sit on the kit's TopMetal2 bond pads. No signal wire is above
  Metal5, and scripts/layers_pins.tcl checks the layers in its place. Tried
  again with signoff 1.6d on the release 1.4 layout (run 19), with the same
  result. Because of this row no verdict can be PASS, and the `--release`
  run, which allows nothing open, fails on it.
- The ID reads revision 2 on releases 1.3 and 1.4 as on release 1.2, since
  release 1.3 changes nothing but the two repairs and release 1.4 only the
  layout, so host software cannot tell them apart by ID. The integration notes give a driver practice that serves
  both.
- The ENG_RST clear in scan_capture (design review V7) is covered by the
  register-file proof, not by a chip-level run.
- The sign-off mutant that inverts psum_buffer's read_last survives the bench
  and is proved unobservable (design review M1); it is listed, not killed.
- The kit's extra DRC rules were not run on the release 1.1 layout. They
  passed on the layouts of releases 1.0, 1.2 and 1.3.
  On the release 1.4 layout their run had not ended at this commit.
- The kit's main deck writes TM2.bR as a separation between TopMetal2 and
  its own wide part, and under KLayout 0.30.8 it reported nothing on the
  release 1.3 rings, 3 um apart. The project's own rule
  (scripts/tm2_wide_space.drc) stands in for it in the DRC windows.
- The DRC windows cover the pad ring, the pad straps and the core ring on
  every side, to 2 um short of the core. The maximal deck and the
  recommended rules have not been run on the core, and a marker within 1 um
  of a window's cut edge is listed but not counted, so a real fault on that
  line would be missed there.
- The strict antenna check was not run on a full release 1.3 GDS here, so
  the four snapshot SRAM address nets with ratios of 242 to 268 on Metal3
  were not measured in this tree. Its failing input is the drawn case in
  tests/antenna.
- The zero-stream check does not cover a zero cell kept behind non-zero
  cells, since no bench input here gives fewer than eight non-zero cells,
  and under the fault a zero cell at row 0, bin 0 offered to an empty table
  reads the same as the empty slot, so the check sees the fault from PEAK1
  on.
- The bench's 12 runs took 75 s in all in the record run of release 1.4,
  on a machine shared with other runs, over the 40 s that the tool
  suggests for gatesim and mutants (47 s in release 1.3); both passed.
- The bench checks the two repairs at LANES = 32 only. Their failures on the
  release 1.2 RTL and passes on this RTL were also seen at LANES = 24, with a
  24-lane top and lock case that are not in the tree.

## Hand-off

`make handoff`, after `make signoff`, writes build/handoff/ and fails on any
missing or empty view: the GDS with seal ring and fill, a LEF abstract, Liberty
models of the chip at slow, typical and fast in func mode, the gate netlist
with and without supply pins, SPEF at each sign-off corner's RC, each mode's
SDC as sign-off reads it, the pad list and the SRAM clock table. Each SDC is
then read in a plain sta session with the hand-off's netlist, the kit's
Liberty and no file from outside the hand-off (scripts/handoff_sdc_check.sh).
None of the views is committed. doc/integration.rst holds the notes for chip integration and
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
OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), OpenSTA (`sta`, for the
hand-off SDC check), Verilator, Icarus Verilog,
KLayout with its Python module ($PYTHON_EXE), SymbiYosys with z3 (for
`make formal`), Python 3 with numpy, and the IHP SG13G2 kit in $PDK_ROOT.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI test, in three sides that run in parallel: model self-test and case check, then bench with coverage and mutants, then the ENG_RST proof; four-state run, then power checks; flow through global placement with its checks, early sign-off run, floorplan check and its broken-input test, the spare spread measurement on placed spares, the hand-off SDC check and the strict antenna check on a drawn case, each with its broken inputs |
| `make cases` | Regenerates tests/cases from the model |
| `make formal` | The proofs behind design review M1, and `make formal-eng-rst`, the proof of the ENG_RST clear with its two mutants (also in `make test`) |
| `make power-checks` | The power windows of the workload run and their failing input, the load duty of the register banks and the activity of each clock gate against tests/power/gate_bounds.txt (scripts/power_window.sh), and the chip's outputs with the bank gates held open against the gated RTL, cycle by cycle (scripts/gating_compare.sh) |
| `make place` | Synthesis, floorplan, power grid, placement |
| `make eco` | The ECO stage on the routed design of FLOW_VARIANT (variant NAME_eco), in rounds until its check after the route counts nothing over, at most three |
| `make gds` | Synthesis to GDS with seal ring and fill, through the post-route ECO stage |
| `make signoff` | `make gds`, then `signoff` (signoff/omegna_acq.toml), the project's own scripts and the layout checks on the layout; any failing fails the target (`SIGNOFF_FLAGS=--record` records runs/signoff.csv) |
| `make layout-checks` | The DRC windows of the pad ring (`make drc-cuts`, about 13 min on 2 jobs of 3 threads) and the strict antenna check on the whole GDS (`make antenna-strict`, about 28 min), side by side |
| `make handoff` | The hand-off views, from the layout of `make signoff`, and the hand-off SDC check |
| `make routed-png` | Draws doc/omegna_acq_routed.png from a routed GDS |
