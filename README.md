# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Routed layout, release 1.1](doc/omegna_acq_routed_1_1.png)

The picture is the routed GDS of release 1.1, built from a clean checkout of
commit eca352f, with the seal ring and fill: snapshot SRAMs on the north
edge, psum SRAMs on the east with their port logic in the channel between
them, grid SRAMs on the south, the logic between them and the QFN-64 pad
ring with bond pads. doc/omegna_acq_routed.png is release 1.0's.

## Targets and measured figures

Two releases, side by side. Neither is signed off: each gave **SIGNOFF
OPEN**, 28 checks passed, with the top-layer row of the routing check as the
only open item, a tool row (see Open). Every own script passed on both.

- **Release 1.0**, commit 5c2915a, tag v1.0: the layout of one `make signoff`
  on a clean checkout of commit f0b2487 (run record *ECO in rounds, third
  closure run*), repeated byte for byte from commit fba5547 (run 11). Its
  power and IR rows come from run 12, the same layout judged over the search
  and idle windows (specification, Power). Release 1.0 stays buildable from
  its commit: `git checkout 5c2915a` (tag v1.0), then `make signoff`.
- **Release 1.1**, the power recovery, commit 83730f9, tag v1.1: the layout
  of one `make signoff SIGNOFF_FLAGS=--record` and one `make handoff` on a clean
  checkout of commit eca352f with an empty build folder (run record
  *Release 1.1: power recovery, clean-checkout run*, run 14). runs/signoff.csv
  is recorded from it. The release commit 83730f9 adds that run's records
  and documentation and no flow input, so `git checkout 83730f9`, then
  `make signoff`, rebuilds the layout from the flow inputs of eca352f.

| Target | Specification | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Power over the search (workload) | 1.1 goal: at most 44.07 mW, 15% below 1.0 | 51.85 mW, 43.2 mA at 1.2 V (19.54 mW clock) | **34.21 mW**, 28.5 mA (6.97 mW clock); goal met | sign-off, search window |
| Power, idle | | 5.90 mW, 4.9 mA | 2.48 mW, 2.1 mA | sign-off, idle window |
| Static IR drop | 3% per rail, at the search power | 0.39% (4.69 mV) | 0.28% (3.34 mV) | sign-off, pads as sources |
| Setup, func | 10 ns at slow, 5% OCV, 300 ps | +1.077 ns slow, +3.131 typ, +3.678 fast | +1.435 ns slow, +3.164 typ, +3.715 fast | sign-off |
| Setup, scan_shift / scan_capture | 40 ns / 10 ns | +2.852 / +1.077 ns at slow | +2.600 / +1.435 ns at slow | sign-off |
| Hold, every mode | slow and fast | worst +0.054 ns (scan, fast); func +0.092 fast, +0.335 slow | worst +0.089 ns (scan, fast); func +0.120 fast, +0.370 slow | sign-off |
| Insertion, func / scan | at most 3.5 ns | 2.930 / 3.038 ns slow (1.274 / 1.355 fast) | 3.257 / 3.257 ns slow (1.346 / 1.409 fast) | own script |
| Skew, func / scan | at most 0.6 ns | 0.271 / 0.544 ns slow (0.124 / 0.229 fast) | 0.349 / 0.377 ns slow (0.134 / 0.198 fast) | own script |
| Clock gate enables | setup and hold at each gate, every mode | not tabled in release 1.0 | 17 gates: worst setup +5.276 ns (slow), hold +0.510 ns (fast) | own script |
| Clock trunk | TopMetal1 spine, Metal5 leg, repeaters (R11) | spine on TopMetal1 (914.76 um) | the same (914.76 um) | sign-off and layers script |
| Slew, capacitance, fanout | Liberty and SDC limits | 28 of 28 items met | 28 of 28 items met | sign-off |
| Hold buffers | under 8% of cell area | 0.42% | 0.47% | own script |
| Utilization | 53% routed | 52.78% | 52.01% | own script |
| Die | 2,590 um square (locked goal) | 2,590 um, core 1,850 um | the same | sign-off goals |
| Routing, antennas | clean, no signal above Metal5 | 0 router markers, 0 antennas | 0 router markers, 0 antennas | sign-off, layers script |
| LVS, DRC | clean | clean; the kit's extra rules too (run 11) | clean; the kit's extra rules not run (see Open) | sign-off |
| Cells | about 30,000 | 34,356 at synthesis, 26,743 without buffers | 34,557 at synthesis, 26,915 without buffers | sign-off |
| Cell area | | 589,190 um2 | 562,885 um2 | sign-off |
| LANES | 24 to 32 | 32 | 32 | specification, Size and LANES |
| Search cost | at most 1.10 | 1.02 (66,954 cycles x 32 lanes) | 1.02 (66,954 cycles) | sign-off bench |
| Bench, coverage, mutants | pass, 90%, bars | 12 runs; 99.3% lines, 98.3% branches; mutants 100%, control 95% | the same figures | sign-off |
| Exceptions | every one with a reason | 19,752 excepted of 43,628 endpoints | 19,788 of 43,661 | sign-off |
| Four-state run | no control output unknown | passes | passes | own script |
| Scan chains | four, balanced, every flop clocked in test | 1171/1172/1172/1172, all flush | 1171 each, all flush with the 17 gates' test override | scan shift simulation |
| Release run (`--release`) | nothing open | fails only on the top-layer tool row; record 20 of 20 | fails only on the top-layer tool row; record 20 of 20 | sign-off |

## Status

Closed:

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
  doc/sram_clock_table.rst are generated from the release 1.1 layout.
- CI: `make test` runs in three parallel sides; a dry run of commit 1bf92d3
  from a clean clone with an empty HOME (.ci/run) passed in 19 minutes, on
  this machine with nothing else running.
- Release 1.0: commit 5c2915a, tag v1.0 (run record *Release 1.0*); the
  kit's extra DRC rules passed on its layout (run 11, 863 rules, 4 h 42 min).

Open:

- `routing:top_layer` is a tool row: the check counts ports, and the 36
  signal ports sit on the kit's TopMetal2 bond pads. No signal wire is above
  Metal5 (0 um on TopMetal2, and TopMetal1 holds only the 914.76 um clock
  spine), and scripts/layers_pins.tcl checks the layers in its place. Tried
  again with signoff 1.6d on the release 1.1 layout, with the same result.
  Because of this row the verdict is SIGNOFF OPEN, not PASS, the release run
  fails, and neither release is signed off.
- The kit's extra DRC rules have not been run on the release 1.1 layout.
  Sign-off leaves them out at this size; on release 1.0 they took 4 h 42 min.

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
| `make test` | The CI test, in three sides that run in parallel: model self-test and case check, then bench with coverage and mutants; four-state run, then power checks; flow through global placement with its checks, early sign-off run, floorplan check and its broken-input test |
| `make cases` | Regenerates tests/cases from the model |
| `make formal` | The proofs behind design review M1 |
| `make power-checks` | The power windows of the workload run and their failing input, the load duty of the register banks and the activity of each clock gate against tests/power/gate_bounds.txt (scripts/power_window.sh), and the chip's outputs with the bank gates held open against the gated RTL, cycle by cycle (scripts/gating_compare.sh) |
| `make place` | Synthesis, floorplan, power grid, placement |
| `make eco` | The ECO stage on the routed design of FLOW_VARIANT (variant NAME_eco), in rounds until its check after the route counts nothing over, at most three |
| `make signoff` | Rebuilds to GDS through the ECO stage, runs `signoff` and the project's own scripts (`SIGNOFF_FLAGS=--record` records runs/signoff.csv) |
| `make handoff` | The hand-off views, from the finished layout |
| `make routed-png` | Draws doc/omegna_acq_routed.png from a routed GDS |
