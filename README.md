# Omegna-ACQ

Omegna-ACQ is a code-phase and frequency reacquisition chip for land-mobile
satcom terminals, in IHP SG13G2. It captures 4-bit I/Q snapshots from the
terminal's ADC at 20 MSps, correlates them in 32 lanes against a programmable
Gold code, transforms the partial sums with a 16-point FFT and accumulates a
512-phase by 16-bin grid, then checks the eight strongest cells on a newer
snapshot before it raises LOCK. The host uses SPI. The core runs at 100 MHz
with six SRAMs in a QFN-64 pad ring, and is implemented as one flat level.

![Placed layout](doc/omegna_acq_placed.png)

The picture is the placed design (`make placed-png`): snapshot SRAMs on the
north edge, psum SRAMs on the east, grid SRAMs on the south, and the pad ring
with bond pads.

## Targets and measured figures

Figures come from commit f25a7d0 unless a row says otherwise, and each
names its run. The design is **not signed off**: no `signoff run` has given
SIGNOFF PASS yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 10 ns at the slow corner | WNS +0.741 ns, TNS 0 after detailed placement, func mode, ideal clocks, 5% OCV, 300 ps uncertainty | runs/01_first_synthesis.rst |
| Cells | about 30,000 | 34,476 standard cells at synthesis, 26,841 without buffers; 30,457 placed | runs/01_first_synthesis.rst |
| LANES | 24 to 32 | 32 | specification, section Size and LANES |
| Search cost | search_cycles x lanes / 2,097,152 at most 1.10 | 66,954 cycles x 32 = 1.02 | bench run `+test=workload` |
| Utilization | 53% on the routed design | 51.1% at placement; routed figure open | runs/01_first_synthesis.rst |
| Die | square, pads outside the I/O ring (R4) | 2,590 um, core 1,850 um | flow/config.mk |
| Bench | every run passes | 11 of 11 runs, 16 of 16 items | `make test` |
| Coverage | 90% of lines and branches | passes (11 points uncovered) | `make test` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make test` |
| Four-state run | no control output unknown after reset | passes, 9.4 million checks | `make xprop` |
| Insertion, skew, hold buffers, IR drop, DRC, LVS | 3.5 ns, 0.6 ns, 8%, 3% | open: first routed run in progress | |

## Status

Closed:

- Specification, interface specification and design review table
  (R1 to R11 of the plan's review and N1 to N3 of a second reading).
- Bit-accurate reference model with its self-test, and the generated cases.
- Full-size RTL at LANES = 32 with every unit of the plan.
- Self-checking testbench of 11 runs, passing, with mutants and coverage in
  CI.
- Constraints for func, scan_shift and scan_capture, and the flow through
  detailed placement on the designed floorplan, within the timing target at
  the slow corner.

Open:

- Scan stitching, clock trees, routing, GDS and a complete `signoff run` in
  every mode at both corners (first pass in progress).
- The project's own post-layout scripts are written and shown failing on bad
  inputs, but have not yet run on a routed database.
- Four mutants survive (a test-mode clock mux input, one verification
  advance bit, a psum read flag and a grid read request reset); better tests
  are being added.
- RTL freeze and the die outline as a locked goal.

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
