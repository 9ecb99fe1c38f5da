# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Routed layout](doc/omegna_acq_routed.png)

The picture is the routed GDS of run 05 (`make routed-png`), with the seal
ring and fill: snapshot SRAMs on the north edge, psum SRAMs on the east, grid
SRAMs on the south, the logic between them and the QFN-64 pad ring with bond
pads. The placed view of run 01 is doc/omegna_acq_placed.png.

## Targets and measured figures

The design is **not signed off**. The last complete `signoff run` (run 06,
flow variant pass4: the routed layout of run 05 with the fill and the
scan-mode constraints of commit 2527baf) ended SIGNOFF FAIL with 25 checks
passed; its misses are in signoff/pending. Figures are from run 05 or run 06
as each row says.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func | 10 ns at slow, 5% OCV, 300 ps | WNS +0.876 ns slow, +2.922 typ, +3.586 fast | 05 sign-off |
| Hold, func | slow and fast, 50 ps | -0.061 ns slow at 2 psum pins (open), +0.036 ns fast | 05 sign-off |
| Setup, scan_shift / scan_capture | 40 ns / 10 ns | +1.945 ns / +1.065 ns | 06 sign-off |
| Hold, scan modes | slow and fast | -0.093 ns fast on 9 SPI-to-core endpoints (open) | 06 sign-off |
| Insertion, func | at most 3.5 ns | 2.88 ns slow, 1.27 ns fast | 05 own script |
| Skew, func / scan | at most 0.6 ns | 0.38 ns / 0.78 ns slow (scan open) | 05 own script |
| Hold buffers | under 8% of cell area | 0.43% (156 buffers) | 05 own script |
| Utilization | 53% routed | 52.68% | 05 own script |
| Die | square, pads outside the I/O ring | 2,590 um, core 1,850 um | flow/config.mk |
| Static IR drop | 3% per rail | 0.14% (1.65 mV), pads as sources | 05 sign-off |
| Power, workload | | 7.62 mW (3.78 mW clock) | 05 sign-off |
| Routing, antennas | clean | 0 overflow, 0 router violations, 0 antenna | 05 sign-off |
| LVS | clean | 23 of 23 items | 05 sign-off |
| DRC | no marker | every density rule passes; 32 pad-strap markers (TM1.b, TV2) open until the layout is rebuilt | 06 sign-off |
| Cells | about 30,000 | 34,476 at synthesis (26,841 without buffers), 30,457 placed | 01 |
| LANES | 24 to 32 | 32 | specification, Size and LANES |
| Search cost | at most 1.10 | 1.02 (66,954 cycles x 32 lanes) | bench, commit 4406ac7 |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass, 99.3% lines and 98.3% branches, 30/30 and 19/20 | function run on the bench of commit 068b2e0 |
| Four-state run | no control output unknown | passes | CI at commit 1495751 |
| Scan chains | four, balanced | 1171/1172/1172/1172 flops, all flush at 25 MHz | scan shift simulation on 05 |

## Status

Closed:

- Specification, interface specification and design review table
  (R1 to R11 and N1 to N3).
- Bit-accurate reference model with its self-test, and the generated cases.
- Full-size RTL at LANES = 32 with every unit of the plan.
- Self-checking testbench of 11 runs, passing, with coverage and mutants in
  CI.
- Constraints for func, scan_shift and scan_capture; the flow from synthesis
  to GDS with scan stitching, clock trees, routing, seal ring and fill; a
  complete sign-off run in every mode at both corners, misses pending.
- The project's own scripts: utilization, insertion and skew, clock slew,
  hold buffers, SRAM clock table, layers and pins, four-state run and scan
  shift simulation, each seen to fail on a bad input.

RTL freeze is declared at commit 4406ac7 (runs/rtl_freeze.rst), with the
outline at which the routed design reaches 52.7%: die 2,590 x 2,590 um,
core 1,850 um a side.

Open (each in signoff/pending with its figure):

- Hold in func mode at two psum data pins (-0.061 ns); small hold misses in
  the scan modes (-0.093 ns); scan-mode skew 0.78 ns.
- Slew and capacitance at the test_mode net and the SRAM pins.
- Pad-strap DRC markers (the strap script is fixed, the layout not yet
  rebuilt); the record row.
- The locked cell figure (60,000) differs from the requirements' about
  30,000; it stands as a project row in signoff/pending.
- The clock trunk is the stock tree, not the planned TopMetal1 spine with
  Metal5 legs (R11).
- `routing:top_layer` is listed as a tool row: it counts the kit's TopMetal2
  bond pads of the signal ports as wires above TopMetal1.
- One mutant survives (psum_buffer read_last inverted on its flop output),
  for which the bench author's argument is that no reachable schedule shows
  it; a proof did not finish, so it stays listed here.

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
| `make signoff` | Rebuilds to GDS, runs `signoff` and the project's own scripts |
| `make routed-png` | Draws doc/omegna_acq_routed.png from a routed GDS |
