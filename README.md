# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Routed layout](doc/omegna_acq_routed.png)

The picture is the routed GDS of the third closure run (commit f0b2487),
with the seal ring and fill: snapshot SRAMs on the north edge, psum SRAMs on
the east with their port logic in the channel between them, grid SRAMs on the
south, the logic between them and the QFN-64 pad ring with bond pads.

## Targets and measured figures

Every figure in this section is of the release 1.0 layout. The head of main
carries the power recovery of release 1.1 (bank clock gates in the RTL, tree
buffers named for their load), which has passed the bench, coverage, mutants
and the project's RTL checks but has not yet been laid out to GDS and judged
(see Open). Release 1.0 stays buildable from its tag: `git checkout v1.0`,
then `make signoff`.

The design is **not signed off**. The closure run is one `make signoff` on a
clean checkout of commit f0b2487, with an empty build folder and the default
variant (run record *ECO in rounds, third closure run*, in runs/). It gave
**SIGNOFF OPEN**: 28 checks passed, and the only open item is the top-layer
row of the routing check, a tool row (see Open). Every own script passed. The
figures below are that run's unless a row says otherwise; runs/signoff.csv is
recorded from it. A second clean checkout, of commit fba5547, ran the steps of
`make signoff` (`make gds`, `signoff-run`, `own-checks`)
(run record *Repeat closure run and the kit's extra DRC rules*), gave the same
verdict and recorded the same runs/signoff.csv byte for byte.

The power and IR rows come from run 12 (*Power over the search, release 1.0
layout*): the same fba5547 layout, judged again with the power window set to
the search, from the accepted START to SEARCH_DONE (specification, Power),
and once more over the idle stretch before START. That run, SIGNOFF OPEN with
only the top-layer tool row, recorded runs/signoff.csv; only its power figure
changed. Release 1.0 had given 7.76 mW, the average over the whole workload
run, which is mostly SPI traffic with the engine idle.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func | 10 ns at slow, 5% OCV, 300 ps | met at every corner, +1.077 ns slow, +3.131 typ, +3.678 fast | sign-off |
| Setup, scan_shift / scan_capture | 40 ns / 10 ns | +2.852 ns / +1.077 ns at slow | sign-off |
| Hold, every mode | slow and fast | met everywhere, worst +0.054 ns (scan modes, fast); func +0.092 ns fast, +0.335 ns slow | sign-off |
| Insertion, func / scan | at most 3.5 ns | 2.930 ns / 3.038 ns at slow (1.274 / 1.355 ns fast) | own script |
| Skew, func / scan | at most 0.6 ns | 0.271 ns / 0.544 ns at slow (0.124 / 0.229 ns fast) | own script |
| Clock trunk | TopMetal1 spine, Metal5 leg, repeaters (R11) | spine on TopMetal1 (914.76 um), leg on Metal5, three repeaters | sign-off and layers script |
| Slew, capacitance, fanout | Liberty and SDC limits | met in every mode at every corner (28 of 28 items) | sign-off |
| Hold buffers | under 8% of cell area | 0.42% | own script |
| Utilization | 53% routed | 52.78% | own script |
| Die | 2,590 um square (locked goal) | 2,590 um, core 1,850 um | sign-off goals |
| Static IR drop | 3% per rail, at the search power | 0.39% (4.69 mV), pads as sources, release 1.0 layout (run 12) | sign-off |
| Power over the search (workload) | release 1.1 goal: at most 44.07 mW, 15% below release 1.0 | 51.85 mW (19.54 mW clock), 43.2 mA at 1.2 V, release 1.0 layout (run 12) | sign-off, search window |
| Power, idle | | 5.90 mW, 4.9 mA, release 1.0 layout (run 12) | sign-off, idle window |
| Routing, antennas | clean, no signal above Metal5 | 0 router markers, 0 antennas, no signal wire above Metal5; top-layer row open as a tool row (bond pads are TopMetal2) | sign-off, layers script |
| LVS, DRC | clean | LVS clean; DRC no marker with the kit deck and density rules; with the kit's extra rules too, 863 rules in all with fill on the whole die, no marker (run 11, commit fba5547) | sign-off |
| Cells | about 30,000 | 34,356 at synthesis (26,743 without buffers), 32,785 placed | sign-off |
| LANES | 24 to 32 | 32 | specification, Size and LANES |
| Search cost | at most 1.10 | 1.02 (66,954 cycles x 32 lanes) | sign-off bench |
| Bench, coverage, mutants | pass, 90%, bars | 12 runs pass, 99.3% lines and 98.3% branches, mutants 100% and 95% of control | sign-off |
| Exceptions | every one with a reason | 19,752 excepted of 43,628 timed endpoints, none on a core_clk register path | sign-off, exception report (run 07 layout) |
| Four-state run | no control output unknown | passes | own script |
| Scan chains | four, balanced | 1171/1172/1172/1172 flops, all flush at 25 MHz, capture strobe asserted | scan shift simulation |

## Status

Closed:

- The power windows of the workload run (specification, Power) and the
  power at the search on the release 1.0 layout: 51.85 mW busy, 5.90 mW idle,
  IR 0.39% at the busy power, with the power table by kind and unit and the
  load duty of every register bank (run 12, scripts/power_window.sh and
  scripts/power_table.tcl, each seen to fail on a bad input).
- The package pin numbering, stated in the specification (Floorplan).
- Specification, interface specification, design review table (R1 to R11,
  N1 to N3, M1) and integration notes.
- Bit-accurate reference model with its self-test, and the generated cases.
- Full-size RTL at LANES = 32 with every unit of the plan; RTL freeze at
  commit 4406ac7 (runs/rtl_freeze.rst), outline die 2,590 um, core 1,850 um,
  held by the locked die-area goal.
- Self-checking testbench of 12 runs, passing, with coverage and mutants in
  CI. The one surviving mutant (psum_buffer read_last inverted) is proved
  unobservable at the chip's outputs (design review M1, `make formal`).
- Constraints for func, scan_shift and scan_capture, with every exception's
  reach counted (scripts/exception_report.tcl): no core_clk register path is
  excepted, and the scan_capture multicycles rest on a tester strobe that the
  scan shift simulation asserts.
- The flow from synthesis to GDS: scan stitching, the clock trunk (TopMetal1
  spine and Metal5 leg, design review R11), balanced trees with early SRAM
  branches, the psum port logic placed in its channel, routing, a scripted
  ECO stage that extracts at each sign-off corner's RC, seal ring and fill.
- Timing: setup and hold met in every mode at every corner; insertion and
  skew within their limits in every mode at both corners.
- Slew, capacitance and fanout met in every mode at both corners. The ECO
  stage runs in rounds and judges each route on a fresh extraction at the
  sign-off RC in every mode (flow/eco_check.tcl).
- DRC, LVS, antennas, IR drop, power, equivalence, gate-level runs, coverage,
  mutants and the layout checks of the sign-off tool pass in the closure run.
- The project's own scripts: utilization, insertion and skew, clock slew,
  hold buffers, SRAM clock table, layers and pins, pad list, exception
  report, four-state run and scan shift simulation, each seen to fail on a
  bad input.
- Hand-off: `make handoff` builds the views listed below; doc/pads.rst and
  doc/sram_clock_table.rst are generated from the closure layout.
- The kit's extra DRC rules, which sign-off leaves out at this size: run once
  with `signoff run signoff/omegna_acq_extra_drc.toml --only drc` on a
  clean-checkout rebuild of the closure layout (commit fba5547), which
  repeated runs/signoff.csv byte for byte. PASS, 863 rules in all (main, extra
  and density decks) with fill on the whole die, no marker counted; it took 4 h 42 min (run
  record *Repeat closure run and the kit's extra DRC rules*).
- Release 1.0: commit 5c2915a, tagged v1.0 (run record *Release 1.0*). Its
  release run (`signoff run --release`) passed every check but the top-layer
  tool row, which a release run fails since nothing may be open there, so the
  release is made with that row listed and is not signed off.

Open:

- Release 1.1, power recovery (goal: at most 44.07 mW over the search
  window, 15% below release 1.0's 51.85 mW). The RTL has seven bank clock
  gates (specification, Clock gating; design review G1 to G14), each with the
  test override, and the tree names its buffers. On the RTL the bench,
  coverage (99.3% / 98.3%), mutants (100% / 95%), the four-state run, the
  gate activity bounds and the comparison with the gates held open pass
  (run 13). At the clock tree the clock group reads 9.7 mW against 21.5 mW for
  release 1.0, with the gates balanced into the tree. The first
  clean-checkout run stopped in the ECO stage on a flow naming fault, now
  fixed (commit 92176cb). The second routed with no overflow and no antenna
  fault, and its ECO stage ended after one round with nothing over (setup
  +1.499 ns, hold +0.091 ns, extracted). On that routed layout insertion is
  3.273 ns (func) and 3.455 ns (scan) at slow, func skew 0.464 ns, and the
  gates' enables meet setup and hold by 5.2 ns and 0.53 ns; but the scan-mode
  skew at the slow corner is 0.645 ns, over the 0.6 ns limit, from a group-0
  dump register to an SPI falling-edge flop (a listed miss, run 13). Its
  sign-off run's power table over the search window sums to 34.21 mW (34%
  below release 1.0), but that run was not finished, so the goal is not yet
  judged by sign-off. Not yet done: the rest of that sign-off (its power
  verdict and the idle window, IR drop, DRC, LVS, the goal), the scan shift simulation of the rebalanced chains,
  `make handoff`, the release run and the README's side-by-side table of
  releases 1.0 and 1.1. The goal is not
  listed in signoff/pending, since the run that judges it is the release
  run, where only tool rows may stand; until then the power goal is unmet.
- CI took 44 minutes in its last dry run, beside a running flow, over the
  20 minutes aimed at: `make power-checks` adds three Verilator builds of the
  bench.
- `routing:top_layer` is a tool row: the check counts ports, and the 36
  signal ports sit on the kit's TopMetal2 bond pads. No signal wire is above
  Metal5 (0 um on TopMetal2, and TopMetal1 holds only the 914.76 um clock
  spine), and scripts/layers_pins.tcl checks the layers in its place. Tried
  again with signoff 1.6d, with the same result. Because of this row the
  verdict is SIGNOFF OPEN, not PASS, and the design is not signed off.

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
| `make test` | The CI test: model self-test and case check, bench with mutants, four-state run, power checks, flow through global placement with its checks, early sign-off run, floorplan check and its broken-input test |
| `make cases` | Regenerates tests/cases from the model |
| `make formal` | The proofs behind design review M1 |
| `make power-checks` | The power windows of the workload run and their failing input, the load duty of the register banks and the activity of each clock gate against tests/power/gate_bounds.txt (scripts/power_window.sh), and the chip's outputs with the bank gates held open against the gated RTL, cycle by cycle (scripts/gating_compare.sh) |
| `make place` | Synthesis, floorplan, power grid, placement |
| `make eco` | The ECO stage on the routed design of FLOW_VARIANT (variant NAME_eco), in rounds until its check after the route counts nothing over, at most three |
| `make signoff` | Rebuilds to GDS through the ECO stage, runs `signoff` and the project's own scripts (`SIGNOFF_FLAGS=--record` records runs/signoff.csv) |
| `make handoff` | The hand-off views, from the finished layout |
| `make routed-png` | Draws doc/omegna_acq_routed.png from a routed GDS |
