# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Routed layout](doc/omegna_acq_routed.png)

The picture is the routed GDS of run 07 (`make routed-png
PICTURE_VARIANT=pass7_eco3`), with the seal ring and fill: snapshot SRAMs on the north edge, psum SRAMs on the east, grid
SRAMs on the south, the logic between them and the QFN-64 pad ring with bond
pads. The placed view of run 01 is doc/omegna_acq_placed.png.

## Targets and measured figures

The design is **not signed off**. The last complete `signoff run` is run 07
(runs/07_trunk_and_eco.rst): flow variant `pass7_eco3`, the layout rebuilt
from the floorplan with the clock trunk and finished by the ECO stage, on the
flow of commit 01b5ee7. Its misses are in signoff/pending: slew and capacitance at a few
psum SRAM pins, and the tool row for the bond pads. Figures are from run 07
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func | 10 ns at slow, 5% OCV, 300 ps | met at every corner, WNS +1.404 ns slow, +3.155 typ, +3.727 fast | 07 sign-off |
| Setup, scan_shift / scan_capture | 40 ns / 10 ns | +9.703 ns / +1.404 ns at slow | 07 sign-off |
| Hold, every mode | slow and fast, 50 ps | met in func, scan_shift and scan_capture at every corner, worst +0.078 ns (scan_shift and scan_capture, fast); func +0.113 ns fast, +0.310 ns slow | 07 sign-off |
| Insertion, func / scan | at most 3.5 ns | 2.668 ns / 2.984 ns at slow (1.172 / 1.350 ns fast) | 07 own script |
| Skew, func / scan | at most 0.6 ns | 0.177 ns / 0.493 ns at slow (0.089 / 0.267 ns fast) | 07 own script |
| Clock trunk | TopMetal1 spine, Metal5 leg, repeaters (R11) | spine on TopMetal1 at x = 400 um, leg on Metal5 to the core centre, three repeaters | 07 flow and layers script |
| Hold buffers | under 8% of cell area | 0.45% (161 buffers) | 07 own script |
| Utilization | 53% routed | 52.74% | 07 own script |
| Die | square, pads outside the I/O ring | 2,590 um, core 1,850 um | flow/config.mk |
| Static IR drop | 3% per rail | 0.13% (1.54 mV on VSS, 1.46 mV on VDD), pads as sources | 07 sign-off |
| Power, workload | | 7.55 mW (3.71 mW clock) | 07 sign-off |
| Routing, antennas | clean | 0 router markers, 0 antennas, no open; no signal above Metal5 | 07 sign-off and layers script |
| LVS | clean | 23 of 23 items | 07 sign-off |
| DRC | no marker | no marker: the kit deck with density rules (its extra rules are off at this size) | 07 sign-off |
| Slew, capacitance | Liberty and SDC limits | open: 14 pins over slew and 3 over capacitance at slow, all at the psum SRAMs | 07 sign-off |
| Cells | about 30,000 | 34,476 at synthesis (26,841 without buffers), 30,457 placed | 01 |
| LANES | 24 to 32 | 32 | specification, Size and LANES |
| Search cost | at most 1.10 | 1.02 (66,954 cycles x 32 lanes) | 07 sign-off bench |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass, 99.3% lines and 98.3% branches, 30/30 and 19/20 | 07 sign-off |
| Four-state run | no control output unknown | passes | 07 own script |
| Scan chains | four, balanced | 1171/1172/1172/1172 flops, all flush at 25 MHz | 07 scan shift simulation |

## Status

Closed:

- Specification, interface specification and design review table
  (R1 to R11 and N1 to N3).
- Bit-accurate reference model with its self-test, and the generated cases.
- Full-size RTL at LANES = 32 with every unit of the plan; RTL freeze at
  commit 4406ac7 (runs/rtl_freeze.rst), outline die 2,590 um, core 1,850 um.
- Self-checking testbench of 12 runs, passing, with coverage and mutants in
  CI.
- Constraints for func, scan_shift and scan_capture; the flow from synthesis
  to GDS with scan stitching, the clock trunk (TopMetal1 spine and Metal5
  leg, design review R11), balanced trees with early SRAM branches, routing,
  a scripted ECO stage on the routed design, seal ring and fill.
- Timing: setup and hold met in every mode at every corner; insertion and
  skew within their limits in every mode at both corners.
- DRC, LVS, antennas, IR drop, equivalence, gate-level runs and the
  layout checks of the sign-off tool pass (run 07).
- The project's own scripts: utilization, insertion and skew, clock slew,
  hold buffers, SRAM clock table, layers and pins, four-state run and scan
  shift simulation, each seen to fail on a bad input; all pass on run 07.
- runs/signoff.csv holds the figures of run 07 (recorded with --record).

Open (each in signoff/pending with its figure):

- Slew at the psum SRAM write data and bit-mask pins (14 pins at slow, worst
  1.13 ns against 0.60 ns) and capacitance at three pins (a psum capture
  flop at 328.5 fF against 300 fF, psum1 A_DOUT[29] at 77.4 fF against
  64 fF). Their shared nets run round psum0 from buffers on its far side; the
  ECO stage judges nominal extraction with a 20% margin and did not reach
  them. The next step is a placement region for the psum port logic in the
  psum channel, which the flow's partial blockage kept empty (run 07).
- `routing:top_layer` is a tool row: the check counts the kit's TopMetal2
  bond pads of the 36 signal ports as wires above TopMetal1.
- One mutant survives (psum_buffer read_last inverted on its flop output),
  for which the bench author's argument is that no reachable schedule shows
  it; a proof did not finish, so it stays listed here.
- The extra rules of the kit's DRC deck are not run by sign-off in a design
  of this size (decks.extra_rules is false); the fill rules among them were
  run on two clips only (run 06).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | Specification, interface specification, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-accurate reference model, its self-test and the case generator |
| tests/cases/ | Bench inputs and expected results written by the model's generator |
| constraints/ | SDC per mode (func, scan_shift, scan_capture) |
| flow/ | Tcl flow library and ORFS configuration |
| scripts/ | The project's own checks and the layout picture |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | Table of runs and the record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys with read_slang,
OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME), Verilator, Icarus Verilog,
KLayout with its Python module ($PYTHON_EXE), Python 3 with numpy, and the
IHP SG13G2 kit in $PDK_ROOT.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI test: model self-test and case check, bench with mutants, flow through global placement with its checks, early sign-off run, floorplan check and its broken-input test |
| `make cases` | Regenerates tests/cases from the model |
| `make place` | Synthesis, floorplan, power grid, placement |
| `make eco` | The ECO stage on the routed design of FLOW_VARIANT (variant NAME_eco) |
| `make signoff` | Rebuilds to GDS through the ECO stage, runs `signoff` and the project's own scripts |
| `make routed-png` | Draws doc/omegna_acq_routed.png from a routed GDS |
