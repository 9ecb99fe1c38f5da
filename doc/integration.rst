Omegna-ACQ integration notes
============================

Omegna-ACQ is one flat die of 2,590 um a side in IHP SG13G2, with a core of
1,850 um a side inside a ring of 64 pads, 16 on each side, for the QFN-64
pinout of the previous part. The core runs at 100 MHz from the core_clk pad.
The ADC writes samples on its own forwarded clock, and the host reaches the
registers over SPI.

These notes are for releases 1.2 to 1.4. Figures marked release 1.4 come
from the build recorded in the run record Release 1.4: pad straps, ring
spacing and SRAM pin diodes, and those marked release 1.3 from the
clean-checkout build of commit 1332641 (run record Release 1.3: new layout of
the repaired RTL). The sign-off verdict of both is SIGNOFF OPEN: every check
passed except the top-layer check, which counts the TopMetal2 bond pads of
the signal ports as wires and is held open as a fault of the sign-off tool.
The chip is therefore not signed off, since only SIGNOFF PASS counts. The pad
list and the SRAM clock table in this folder come from the release 1.4
build.

Release 1.4 is a new layout of the release 1.3 RTL. The VDD pad straps, the
spacing of the core rings and an antenna diode at every SRAM pin and every
gate that an SRAM output drives are changed (specification, Power grid and
Antenna diodes). Die, pinout, pad ring, supplies, clocks, board timing, scan
and the ID are those of release 1.3.

Release 1.3 is a new layout of the same die, pinout and pad ring, with the RTL
of release 1.2 and two repairs in the register file (Status outputs below).
Supplies, clocks, board timing and scan are unchanged. Release 1.2 was
revision 2 of a base laid out with spare cells, changed in metal: the
engine soft reset clears LOCK, and the ID reads revision 2, as it also does
on release 1.3. Figures of releases 1.2, 1.1 and 1.0 come from their own run
records (Release 1.2: metal revision from a clean checkout; Release 1.1:
power recovery, clean-checkout run; Power over the search, release 1.0
layout).

Supplies
--------

The chip has two supplies:

- VDD and VSS at 1.2 V feed the core, the SRAMs and the core side of every
  pad cell (sg13g2_IOPadVdd, sg13g2_IOPadVss).
- IOVDD and IOVSS at 3.3 V feed the pad ring (sg13g2_IOPadIOVdd,
  sg13g2_IOPadIOVss). The interface specification names them VDDIO and VSSIO.

.. list-table::
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Signal pads
   * - West
     - 2
     - 2
     - 1
     - 1
     - 10
   * - North
     - 2
     - 2
     - 1
     - 1
     - 10
   * - East
     - 2
     - 2
     - 3
     - 3
     - 6
   * - South
     - 2
     - 2
     - 1
     - 1
     - 10
   * - Total
     - 8
     - 8
     - 6
     - 6
     - 36

The core grid is fed from the 8 VDD and 8 VSS pads only. The IR-drop analysis
takes one feed point on the strap of each of these 16 pads, so every supply pad
must be bonded.

Timing is analysed with the core supply between 1.08 V and 1.32 V and the pad
ring between 3.0 V and 3.6 V (see Corners and SRAM models below). The board
keeps both supplies inside these ranges, ripple included.


Pinout and bonding
------------------

Package pins are numbered counterclockwise seen from the top, from pin 1 at
the north end of the west side. The table lists each side in pin order.

.. list-table::
   :header-rows: 1

   * - West, north to south
     - South, west to east
     - East, south to north
     - North, east to west
   * - 1 adc_clk
     - 17 VSS
     - 33 VSS
     - 49 VSS
   * - 2 VDD
     - 18 scan_en
     - 34 IOVSS
     - 50 adc_q[0]
   * - 3 adc_valid
     - 19 test_mode
     - 35 IOVDD
     - 51 adc_q[1]
   * - 4 adc_i[7]
     - 20 VDD
     - 36 VDD
     - 52 VDD
   * - 5 adc_i[6]
     - 21 scan_in[0]
     - 37 status_lock
     - 53 adc_q[2]
   * - 6 VSS
     - 22 scan_in[1]
     - 38 status_irq
     - 54 adc_q[3]
   * - 7 adc_i[5]
     - 23 scan_in[2]
     - 39 IOVSS
     - 55 IOVSS
   * - 8 adc_i[4]
     - 24 scan_in[3]
     - 40 IOVDD
     - 56 IOVDD
   * - 9 IOVDD
     - 25 IOVDD
     - 41 VSS
     - 57 adc_q[4]
   * - 10 IOVSS
     - 26 IOVSS
     - 42 spi_miso
     - 58 adc_q[5]
   * - 11 adc_i[3]
     - 27 scan_out[0]
     - 43 spi_mosi
     - 59 VSS
   * - 12 adc_i[2]
     - 28 scan_out[1]
     - 44 IOVSS
     - 60 adc_q[6]
   * - 13 VDD
     - 29 VSS
     - 45 spi_cs_n
     - 61 adc_q[7]
   * - 14 adc_i[1]
     - 30 scan_out[2]
     - 46 spi_sclk
     - 62 VDD
   * - 15 adc_i[0]
     - 31 scan_out[3]
     - 47 IOVDD
     - 63 core_rst_n
   * - 16 VSS
     - 32 VDD
     - 48 VDD
     - 64 core_clk

Every input uses sg13g2_IOPadIn and every output sg13g2_IOPadOut16mA. The
bond pads are 70 um squares on TopMetal2, placed outside the 180 um pad cells
on a pitch of about 121.9 um (16 slots on the 1,950 um between the corner
cells). The bond pad centres of all 64 pads are in the Omegna-ACQ pad list,
which is generated from the routed database after a check against the RTL
ports and the pinout. Bonding diagrams are taken from that list.

test_mode and scan_en must be tied low on an application board, since both are
0 in functional mode. scan_in[3:0] reach only the scan inputs of the flops
there, and scan_out[3:0] are driven low.


Core clock and oscillator
-------------------------

core_clk enters at pin 64, the west end of the north side, and the oscillator
is placed next to that pin with a short trace. Pin 1 (adc_clk) lies just
round the corner, so the two clock traces are kept apart on the board.

On the die the pad drives a trunk of three sg13g2_buf_16 repeaters that are
fixed before placement. TopMetal1 runs upright, so the trunk is a TopMetal1
spine down the west side of the core and a Metal5 leg to the centre:

.. list-table::
   :header-rows: 1

   * - Repeater
     - Position (um)
     - Drives
   * - clktrunk_pad
     - 399.84, 2207.52
     - The TopMetal1 spine, in a 91 um channel of the power straps
   * - clktrunk_spine
     - 399.84, 1292.76
     - The Metal5 leg east to the core centre
   * - clktrunk_centre
     - 1274.88, 1292.76
     - The root of the core_clk tree, beside the engine clock gate

Insertion delay counts from the core_clk pin through the trunk to every flop
and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, release 1.4
     - Fast, release 1.4
     - Slow, release 1.3
     - Fast, release 1.3
     - Limit
   * - Insertion, func
     - 3.225 ns
     - 1.359 ns
     - 3.219 ns
     - 1.354 ns
     - 3.5 ns
   * - Insertion, scan modes
     - 3.305 ns
     - 1.447 ns
     - 3.307 ns
     - 1.453 ns
     - 3.5 ns
   * - Skew, func
     - 0.398 ns
     - 0.181 ns
     - 0.384 ns
     - 0.176 ns
     - 0.6 ns
   * - Skew, scan modes
     - 0.478 ns
     - 0.269 ns
     - 0.471 ns
     - 0.275 ns
     - 0.6 ns

The clock uncertainty in every mode is 300 ps for setup and 50 ps for hold.
The oscillator's jitter and any noise picked up on the trace must fit inside
it. The constraints declare core_clk with the default waveform, so they assume
a 50% duty cycle at the pin. Note that the input pad passes a falling edge
about 0.65 ns later than a rising one at the slow corner, which the tree
already allows for at the falling-edge MISO flops in the scan modes.

The same pin carries the 25 MHz scan shift clock in test.


Board timing
------------

Every budget counts from the clock edge at the chip's own pin, so board delays
between the ADC or host and the chip come out of these figures. Every input is
timed with the kit's sg13g2_buf_4 as its driver, and every output drives a
10 pF board load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference at the pin
     - Min
     - Max
     - Meaning for the board
   * - adc_valid, adc_i[7:0], adc_q[7:0]
     - adc_clk rising
     - 2 ns
     - 20 ns
     - Data holds at least 2 ns after the edge and settles at most 20 ns
       after it
   * - spi_mosi, spi_cs_n
     - spi_sclk falling
     - 0 ns
     - 45 ns
     - The host changes them at most 45 ns after the falling edge
   * - spi_miso
     - spi_sclk rising
     - 0 ns
     - 40 ns
     - Launched on the falling edge and valid at the pin 40 ns before the
       next rising edge into 10 pF, which leaves those 40 ns for the trace
       and the host's setup time
   * - status_irq, status_lock
     - core_clk rising
     -
     - 20 ns
     - Levels, at the pin at most 20 ns after the core_clk edge that sets
       their register, into 10 pF
   * - core_rst_n
     - none
     -
     -
     - Asynchronous, released on chip through reset synchronizers

The clocks are adc_clk at 20 MHz (50 ns), spi_sclk up to 10 MHz (100 ns) and
core_clk at 100 MHz. adc_clk and spi_sclk are asynchronous to core_clk.

SPI uses mode 0. The host also keeps the frame timing of the interface
specification (SPI): the lead from spi_cs_n falling to the first SCLK edge,
the lag after the last SCLK edge and the time spi_cs_n stays high between
frames.

spi_miso is always driven, also while spi_cs_n is high. It cannot share a MISO
line with another slave unless the board adds a buffer with its own enable.

The 10 pF load is above the max_capacitance of the output pad cell but inside
its delay tables, so sign-off judges the output timing from those tables and
exempts the seven output pads from the capacitance limit, with that reason.


Status outputs
--------------

status_irq and status_lock are levels from core_clk registers, and the host
samples them asynchronously. They therefore have no output clock to budget
against, and the functional constraints bound them instead with a maximum
delay of 20 ns from the clock edge, pad and 10 pF load included, as the
interface specification sets (Port timing). A host that samples them with its
own clock must synchronize them. Both are low from a core reset until an
event sets them, and the host clears them by writing 1 to the STATUS bits
behind them.

From release 1.2 (ID revision 2), the engine soft reset also clears LOCK:
``status_lock`` falls at the core_clk edge that sets CTRL.ENG_RST and stays
low while the bit is set, and ``status_irq`` falls with it unless another
enabled event is pending. The modem can therefore read ``status_lock`` as the
engine's present lock. If ENG_RST lands one cycle after a lock,
``status_lock`` and ``status_irq`` are high for a single 10 ns cycle, which
the 20 ns output bound does not promise to show at the board; the lock is then
still recorded in LOCK_TIME_VALID, LOCK_TS and the lock results.

Host software tells the revisions apart by the ID register's low byte (1 for
releases 1.0 and 1.1, 2 for releases 1.2 and 1.3). On revision 1 the host clears a
stale LOCK itself, by writing 1 to STATUS bit 1 after it sets ENG_RST. On
revision 2 that write is harmless and can stay in the driver. A lock event
that ENG_RST overrides in the same cycle leaves LOCK at 0 and starts no
LOCK_TIME capture, so LOCK_TIME and LOCK_TIME_VALID keep their values.

Release 1.3 mends two races of release 1.2, which reads the same ID. On
release 1.2 a START that lands at the core_clk edge that sets SEARCH_DONE is
accepted but leaves SEARCH_DONE set through the new search, and an ENG_RST
that lands at the lock decision, one edge before LOCK would rise, leaves the
lock results latched with LOCK_TS reading 0. A driver that writes START only
after it has read BUSY at 0, and that takes an overridden lock from LOCK_INFO
rather than from LOCK_TS, behaves the same on both releases.


Reset
-----

core_rst_n asserts asynchronously in every domain. It is released through
reset_sync in the core_clk and adc_clk domains, on the second edge of each
clock after the pin rises. The soft resets are bits of CTRL.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n low
     - All three domains
     - 100 ns (two adc_clk periods)
   * - CTRL.ADC_RST = 1
     - The ADC front end, both buffer toggles and their synchronizers, the
       buffer records and the lock-time handshake
     - 200 ns (four adc_clk periods)
   * - CTRL.ENG_RST = 1
     - Search and verification sequencers and the engine datapath; from
       release 1.2 also STATUS.LOCK, held at 0 while the bit is set
     - 80 ns (eight core_clk cycles, the restart of the gated clock)
   * - spi_cs_n high
     - The SPI bit counter and shift register
     - 50 ns

A soft reset is set by one SPI write and cleared by another, and a write frame
is 40 SCLK periods, so SPI cannot make either soft reset shorter than its
minimum.

We bring the chip up in this order:

1. Hold core_rst_n low while the supplies ramp, and for at least 100 ns after
   they are stable. Hold spi_cs_n high.
2. Release core_rst_n. CTRL resets to 0x0000_0005, so the ADC front end stays
   in its soft reset with VERIFY_EN set.
3. Start the first SPI frame. The first frame accepted after a core reset is
   the first whose first SCLK rising edge follows the release.
4. Write ADC_CFG, which accepts writes only while ADC_RST is 1.
5. Clear ADC_RST. The front end leaves reset at the second adc_clk edge after
   the clear and keeps pad values from the third (the fourth if the clear
   meets an adc_clk edge), which is capture edge 0 of the specification
   (Capture and decimation).
6. Write IRQ_EN and the search registers, then set START.

ADC_RST is accepted only while the engine is idle. A write of ADC_RST = 1
while the engine is busy leaves the bit unchanged and sets WRITE_IGNORED. A
frame cut by a core reset performs no access.


Scan test
---------

Four chains cover every flop of the three domains. They were stitched after
placement, with a lockup latch wherever a chain passes between clock branches.
The counts below are those of the chain reports of the release 1.1, 1.3 and
1.4 layouts, which agree.
Every clock gate passes the clock while test_mode is high, so every flop is
clocked in shift and capture.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - Lockup latches
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 1,171 (32 of them on the falling edge)
     - 7
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 1,171
     - 5
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 1,171
     - 1
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 1,171
     - 0

Loading one pattern while the last one is unloaded takes 1,171 shift cycles,
46.8 us at 25 MHz. In the scan shift simulation chain 0 delays its input by
1,170 cycles, one less than its length: its falling-edge flops take the bit
half a cycle after the rising-edge flop ahead of them.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - core_clk
   * - scan_shift
     - 1
     - 1
     - 40 ns (25 MHz)
   * - scan_capture
     - 1
     - 0
     - 10 ns, one pulse

In both test modes the test clock muxes put the adc_clk and spi_sclk domains
on core_clk, and the reset synchronizers pass core_rst_n straight to every
flop. The tester therefore:

- holds adc_clk and spi_sclk low
- holds core_rst_n high while shifting, and steady around every clock edge
- holds spi_cs_n low for the whole shift, because spi_cs_n high clears the
  SPI bit counter and input shift register (37 flops) in test mode too, and
  test_mode does not bypass that clear
- changes scan_en only while core_clk is low between pulses, since sign-off
  holds it constant in each mode

The tester drives and strobes every pin against the core_clk rising edge at
its pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - scan_shift
     - scan_capture
   * - scan_in[3:0], input
     - 0 to 8 ns after the edge
     - 0 to 2 ns after the edge
   * - scan_out[3:0], spi_miso, output
     - Valid 8 ns before the next edge
     - Valid from 18 ns after the capture edge (see below)
   * - adc_valid, adc_i, adc_q, spi_mosi, input
     - 3 to 8 ns after the edge
     - 3 to 5 ns after the edge
   * - spi_cs_n, input
     - Held low
     - 3 to 5 ns after the edge

The ADC and SPI flops are clocked about 2.5 ns after the core_clk pin through
the test clock muxes, so the tester changes those inputs no earlier than 3 ns
after the edge to avoid a race.

The capture constraints put a multicycle of 2 for setup (1 for hold) on
spi_miso and scan_out[3:0]. The MISO flops launch on the falling edge, half a
period after the capture edge, so one capture period would leave them 5 ns
for flop, pad and board. The bit that a capture edge puts on a chain end is
read in the following shift cycle, never at the next capture period. Both
multicycles rely on this strobe:

- The tester pulses core_clk once at the functional period with scan_en low,
  then stops the clock low and raises scan_en.
- It strobes spi_miso and scan_out 35 ns after the capture edge, at the
  strobe point of the following shift cycle, whose first edge comes 40 ns
  after the capture edge.
- Both outputs are valid from 18 ns after the capture edge (two capture
  periods less their 2 ns output delay) and hold their value up to the
  strobe.


Power and IR drop
-----------------

Power comes from the testbench's workload run on the final netlist with
extracted parasitics at the typical corner: a full search at 32 lanes and a
dwell of four intervals. The busy figure is the power of the sustained search,
from the edge that accepts START to the rise of ``status_irq``. The idle
figure is taken over the engine's idle stretch of the same run before START,
while the front end captures the snapshot and the host writes the registers
(specification, Power). IR drop is the static drop at the busy power, with
the 16 core supply pads as the only sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Search (busy), release 1.4
     - Idle, release 1.4
     - Search / idle, release 1.3
     - Search / idle, release 1.2
     - Search / idle, release 1.1
     - Search / idle, release 1.0
     - Limit
   * - Window of the workload run
     - 323,525 to 993,015 ns
     - 315 to 323,525 ns
     - the same windows
     - the same windows
     - the same windows
     - the same windows
     -
   * - Core power
     - 34.49 mW
     - 2.63 mW
     - 34.48 / 2.64 mW
     - 34.26 / 2.50 mW
     - 34.21 / 2.48 mW
     - 51.85 / 5.90 mW
     -
   * - Supply current at 1.2 V
     - 28.7 mA
     - 2.2 mA
     - 28.7 / 2.2 mA
     - 28.6 / 2.1 mA
     - 28.5 / 2.1 mA
     - 43.2 / 4.9 mA
     -
   * - Static IR drop, worse rail
     - 3.63 mV (0.30%)
     - 1.20 mV (0.10%)
     - 3.61 mV (0.30%) / 1.18 mV (0.10%)
     - 3.30 mV (0.28%) / 1.24 mV (0.10%)
     - 3.34 mV (0.28%) / 1.02 mV (0.09%)
     - 4.69 mV (0.39%) / 1.69 mV (0.14%)
     - 36 mV (3%)

The supplies and the board's decoupling should be sized for the busy current.
The engine clock gate opens at the accepted START and closes once the search
is done (specification, Clock gating), so the load steps between the idle and
busy currents, about 26 mA in releases 1.1 to 1.4; no run has measured the current's
transient at those steps. Averaged over the whole workload
run of release 1.0, which is mostly SPI traffic with the engine idle, the
power was 7.76 mW, the figure that release 1.0 first gave; that average was
not taken for release 1.1.

No run reports the power that the pad ring draws from IOVDD into the 10 pF
loads.


Corners and SRAM models
-----------------------

Setup is judged at the slow corner, and hold at the slow and fast corners,
with 5% OCV. The typical corner is analysed as well.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pad cells (core / ring)
     - SRAM models
     - Extraction
   * - Slow
     - 1.08 V, 125 C
     - 1.08 V / 3.0 V, 125 C
     - 1.08 V, 125 C
     - Maximum
   * - Typical
     - 1.20 V, 25 C
     - 1.2 V / 3.3 V, 25 C
     - 1.20 V, 25 C
     - Nominal
   * - Fast
     - 1.32 V, -40 C
     - 1.32 V / 3.6 V, -40 C
     - 1.32 V, -55 C
     - Minimum

The kit ships its fast SRAM models at -55 C only, so the fast corner uses
them beside cells and pads at -40 C. Fast-corner figures at the SRAM pins are
therefore taken 15 C colder than the rest of that corner.


What sign-off did not run
-------------------------

- The kit's extra DRC rules on the whole die. Sign-off leaves them out at
  this size, since two of their groups run for over four hours on this die.
  They were run once on release 1.0's layout (run record Repeat closure run
  and the kit's extra DRC rules), and passed: 863 rules of the main, extra
  and density decks, fill on the whole die, with no marker counted. They have
  not been run on the release 1.1 layout. On the release 1.2 layout they
  passed in the same way (run record Release 1.2: metal revision from a
  clean checkout) and on the release 1.3 layout (run record Release 1.3: new
  layout of the repaired RTL). On the release 1.4
  layout their run had not ended when these notes were written.
- The kit's maximal deck and the main deck's recommended rules, which
  sign-off leaves out. The project runs both on four windows of the pad
  ring, pad straps and core ring, with its own form of TM2.bR, and they
  pass on release 1.4 (scripts/drc_cuts.py). They have not been run on the
  core.
- Antennas with the metal and gates inside the SRAMs and pads, which
  sign-off does not see. The project runs the kit's antenna deck with a
  diode counted only from the layers that join it on the whole GDS, and on
  release 1.4 no net reaches the limit of 200 (scripts/antenna_strict.sh).
- The routing top-layer check. It stands as a tool row in the pending list,
  because the check counts the TopMetal2 bond pads of the 36 signal ports as
  wiring above TopMetal1. The bond pads are TopMetal2 by construction, and no
  routed signal rises above Metal5.
- On release 1.2, the parasitics check. It stood as a tool row: the
  extractor left one Metal2 segment out of the spare tie net spare_037_lo_0
  and read the net as two parts, where sign-off LVS found it whole. On the
  release 1.3 layout the check passes.

The electrical items that run 07 left open at the psum SRAM pins (slew and
capacitance at the slow corner) are met in releases 1.1 to 1.4, in every
mode at both corners (28 of 28 items).
