Omegna-ACQ interface
====================

Omegna-ACQ has 36 signal pads and 28 supply pads in the QFN-64 pinout of the
previous part. The host configures it and reads results over SPI, the ADC
streams samples on its forwarded clock, and two level outputs report the
interrupt and the lock. This document gives what can be seen at the ports and
registers. The behaviour behind them is in the specification.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Pad cell
     - Function
   * - adc_clk
     - in
     - West (north end)
     - sg13g2_IOPadIn
     - ADC forwarded clock, 20 MHz
   * - adc_valid
     - in
     - West
     - sg13g2_IOPadIn
     - Sample valid, sampled with the data
   * - adc_i[7:0]
     - in
     - West
     - sg13g2_IOPadIn
     - In-phase sample, two's complement
   * - adc_q[7:0]
     - in
     - North
     - sg13g2_IOPadIn
     - Quadrature sample, two's complement
   * - core_clk
     - in
     - North (west end)
     - sg13g2_IOPadIn
     - Core clock, 100 MHz; 25 MHz in scan shift
   * - core_rst_n
     - in
     - North
     - sg13g2_IOPadIn
     - Chip reset, active low, asynchronous
   * - spi_sclk
     - in
     - East
     - sg13g2_IOPadIn
     - SPI clock, up to 10 MHz, idle low
   * - spi_cs_n
     - in
     - East
     - sg13g2_IOPadIn
     - SPI chip select, active low
   * - spi_mosi
     - in
     - East
     - sg13g2_IOPadIn
     - SPI data in
   * - spi_miso
     - out
     - East
     - sg13g2_IOPadOut16mA
     - SPI data out, always driven
   * - status_irq
     - out
     - East
     - sg13g2_IOPadOut16mA
     - Interrupt, active high level
   * - status_lock
     - out
     - East
     - sg13g2_IOPadOut16mA
     - Lock, active high level
   * - scan_en
     - in
     - South
     - sg13g2_IOPadIn
     - Scan shift enable; 0 in func mode
   * - test_mode
     - in
     - South
     - sg13g2_IOPadIn
     - Test mode; 0 in func mode
   * - scan_in[3:0]
     - in
     - South
     - sg13g2_IOPadIn
     - Scan chain inputs
   * - scan_out[3:0]
     - out
     - South
     - sg13g2_IOPadOut16mA
     - Scan chain outputs, low in func mode

Supplies: 8 VDD and 8 VSS pads at 1.2 V (two of each a side) and 6 VDDIO and 6
VSSIO pads at 3.3 V (one of each on the west, north and south sides, three on
the east side).

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Timing
   * - adc_valid, adc_i, adc_q
     - adc_clk rising, at the pins
     - Valid from 2 ns (minimum) to 20 ns (maximum) after the edge that
       launches them
   * - spi_mosi, spi_cs_n
     - spi_sclk falling, at the pins
     - Change at most 45 ns after the falling edge
   * - spi_miso
     - spi_sclk falling, at the pins
     - Launched on the falling edge, valid 40 ns before the next rising edge,
       into 10 pF
   * - status_irq, status_lock
     - none
     - Levels; at most 20 ns from their core register to the pin
   * - scan_in, scan_out, scan_en
     - core_clk
     - Scan modes only

Every output drives a 10 pF board load.


SPI
---

The SPI slave uses mode 0: SCLK idles low, MOSI is sampled on the rising edge
and MISO changes on the falling edge. Bits go most significant first. A frame
starts when ``spi_cs_n`` falls and ends when it rises. Registers are 32 bits
wide at 7-bit addresses.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits
     - Content
   * - Write
     - 40
     - Command byte {0, addr[6:0]}, then data[31:0]
   * - Read
     - 48
     - Command byte {1, addr[6:0]}, one dummy byte, then data[31:0] on MISO

A write takes effect after the 40th rising edge. A read fetches the register
after the 8th rising edge, and MISO carries data bit 31 from the falling edge
after the 16th rising edge. MISO is 0 during the command and dummy bytes.
Bits after the 40th of a write or the 48th of a read are ignored. A write
frame that ends before its 40th rising edge performs no access. A read frame
that ends before its 8th rising edge performs no access; one that ends later
has made its read, so a GRID_DATA read cut short in its dummy or data bits
still advances GRID_PTR.

Frame timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Minimum
   * - SCLK period
     - 100 ns
   * - SCLK high
     - 50 ns
   * - SCLK low
     - 50 ns
   * - ``spi_cs_n`` falling to the first SCLK rising edge (lead)
     - 50 ns
   * - Last SCLK falling edge to ``spi_cs_n`` rising (lag)
     - 50 ns
   * - ``spi_cs_n`` high between frames
     - 100 ns

Frames may follow each other at these minimums. Each write is performed
before the next frame can deliver its own, so back-to-back accesses take
effect in order. A write lands at the core_clk edge at which its register
takes the new value, a few cycles after its 40th SCLK rising edge.

An SPI frame is accepted only if ``core_rst_n`` was high at its first SCLK
rising edge and stayed high until its last. Every other frame performs no
access.


Registers
---------

Unlisted addresses read 0 and ignore writes. Writes to unlisted addresses and
to read-only registers do not set WRITE_IGNORED. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x0AC9_LL02
     - [31:16] 0x0AC9, [15:8] LANES, [7:0] revision 2 (releases 1.2 and 1.3; 1 in
       releases 1.0 and 1.1)
   * - 0x01
     - CTRL
     - RW
     - 0x0000_0005
     - [0] ADC_RST, [1] ENG_RST, [2] VERIFY_EN, [8] START (write 1, reads 0)
   * - 0x02
     - STATUS
     - W1C / RO
     - 0
     - [0] SEARCH_DONE, [1] LOCK, [2] NO_LOCK, [3] DROP, [4] WRITE_IGNORED
       (sticky, write 1 to clear); [8] BUSY, [9] VERIFYING, [10] BUF0_FULL,
       [11] BUF1_FULL, [12] LOCK_TIME_VALID (read only)
   * - 0x03
     - IRQ_EN
     - RW
     - 0
     - [4:0] enables of STATUS[4:0]
   * - 0x04
     - ADC_CFG
     - RW while ADC_RST = 1
     - 0
     - [1:0] DECIM (R = 2\ :sup:`DECIM`), [6:4] QSHIFT
   * - 0x05
     - NCO_FREQ
     - RW, not while BUSY
     - 0
     - [31:0] carrier phase step per sample
   * - 0x06
     - CODE_TAPS
     - RW, not while BUSY
     - 0
     - [9:0] G1_TAPS, [25:16] G2_TAPS
   * - 0x07
     - CODE_FILL
     - RW, not while BUSY
     - 0
     - [9:0] G1_FILL, [25:16] G2_FILL
   * - 0x08
     - CODE_LEN
     - RW, not while BUSY
     - 1023
     - [9:0] L in chips (2 to 1023)
   * - 0x09
     - CODE_BASE
     - RW, not while BUSY
     - 0
     - [10:0] half-chip phase of grid row 0 (below 2L)
   * - 0x0A
     - SEARCH_CFG
     - RW, not while BUSY
     - 0x0000_0003
     - [1:0] DWELL - 1, [6:4] MAG_SHIFT
   * - 0x0B
     - THRESHOLD
     - RW, not while BUSY
     - 0xFFFF
     - [15:0] THRESHOLD
   * - 0x0C
     - VERIFY_THRESHOLD
     - RW, not while BUSY
     - 0xFFFF
     - [15:0] VERIFY_THRESHOLD
   * - 0x10
     - SEARCH_TS
     - RO
     - 0
     - Copied timestamp of the search snapshot
   * - 0x11
     - SEARCH_DROP
     - RO
     - 0
     - [15:0] copied drop count of the search snapshot
   * - 0x12
     - VERIFY_TS
     - RO
     - 0
     - Copied timestamp of the verification snapshot
   * - 0x13
     - VERIFY_DROP
     - RO
     - 0
     - [15:0] copied drop count of the verification snapshot
   * - 0x14
     - PEAK_COUNT
     - RO
     - 0
     - [3:0] number of kept peaks
   * - 0x18 to 0x1F
     - PEAK0 to PEAK7
     - RO
     - 0
     - [15:0] value, [25:16] row, [31:28] bin
   * - 0x20
     - LOCK_PHASE
     - RO
     - 0
     - [10:0] advanced half-chip phase phi_v
   * - 0x21
     - LOCK_INFO
     - RO
     - 0
     - [15:0] LOCK_MAG, [19:16] LOCK_BIN, [26:24] LOCK_CAND
   * - 0x22
     - LOCK_TS
     - RO
     - 0
     - Timestamp of the verification snapshot
   * - 0x23
     - LOCK_TIME
     - RO
     - 0
     - Sample count captured at LOCK rising
   * - 0x30
     - GRID_PTR
     - RW
     - 0
     - [11:0] {row[8:0], bin[3:1]} of the next grid read
   * - 0x31
     - GRID_DATA
     - RO
     - Undefined until a search writes the grid
     - [15:0] cell of bin {bin[3:1], 0}, [31:16] cell of bin {bin[3:1], 1};
       each read advances GRID_PTR by one

START is accepted only while BUSY and ENG_RST are 0. It clears SEARCH_DONE,
LOCK, NO_LOCK and LOCK_TIME_VALID, and every result register (SEARCH_TS to
LOCK_INFO and PEAK_COUNT to PEAK7) but LOCK_TIME, and sets BUSY. If the
engine reads VERIFY_EN as 0, BUSY falls at the core_clk edge that sets
SEARCH_DONE. Otherwise it falls when verification has ended, after LOCK or
NO_LOCK is set. A request that lands at the edge where BUSY falls is still
judged busy, so a START that lands with SEARCH_DONE is refused with
WRITE_IGNORED. The same holds for search-register and ADC_RST writes and
GRID_DATA reads.

The lock event latches the lock results (LOCK_PHASE, LOCK_INFO) at one
core_clk edge, one edge before LOCK rises, and LOCK_TS reads VERIFY_TS from
that same edge. LOCK_TS therefore reads VERIFY_TS exactly when the lock
results have been latched since the last START, whatever cycle ENG_RST lands
in, and 0 otherwise. LOCK_TIME keeps its value until the next capture. If
VERIFY_EN is set and no peak was kept, no verification buffer is taken and
VERIFY_TS stays 0.

Results keep their values until the next START or ``core_rst_n``; the
engine soft reset leaves them. From revision 2 the engine soft reset clears
STATUS.LOCK and holds it at 0 while ENG_RST is 1 (``status_lock`` low,
``status_irq`` following the cleared bit); revision 1 leaves LOCK set.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to a search register (0x05 to 0x0C) while BUSY
     - Ignored; the register keeps its value and WRITE_IGNORED is set
   * - Write of ADC_RST = 1 while BUSY
     - Ignored for that bit (the rest of CTRL is written); WRITE_IGNORED is set
   * - Write to ADC_CFG while ADC_RST is 0
     - Ignored; WRITE_IGNORED is set
   * - START while BUSY, while ENG_RST is 1, or in the write that clears
       ENG_RST
     - START is ignored and the rest of CTRL is written; WRITE_IGNORED is set
   * - START and ENG_RST = 1 in one write
     - ENG_RST wins; START is ignored and WRITE_IGNORED is set
   * - Host clears a STATUS bit in the cycle its event sets it
     - The event wins; the bit stays set
   * - ENG_RST during a search or verification
     - The engine stops; BUSY falls; no SEARCH_DONE, LOCK or NO_LOCK is set
       after the edge at which ENG_RST lands; a buffer the engine had taken
       stays full and is the older buffer for the next start, or is released
       by the idle rule
   * - Buffer release and the ADC completing the other buffer in one cycle
     - Order free: the toggles are independent and each is seen within three
       cycles of its destination clock
   * - Idle release and START in one cycle
     - The idle release happens first; the start takes the remaining full
       buffer
   * - GRID_DATA read while BUSY or while ENG_RST is 1
     - Returns 0; GRID_PTR does not advance
   * - Core reset from the first to the last SCLK rising edge of a frame
     - The frame performs no access
   * - Read frame cut short after its 8th rising edge
     - The read has been made (GRID_DATA advances GRID_PTR); MISO keeps the last data bit
       until the first falling SCLK edge of the next frame, because no path
       runs from ``spi_cs_n`` to ``spi_miso``
   * - VERIFY_EN written while BUSY
     - Accepted (CTRL is not a search register); the engine reads VERIFY_EN
       one core_clk edge before SEARCH_DONE is set, so a write decides
       whether verification follows only if it lands at least two edges
       before SEARCH_DONE
   * - LOCK cleared by the host before LOCK_TIME is captured
     - The capture completes and LOCK_TIME_VALID is set
   * - ENG_RST written while LOCK is 1 (revision 2)
     - LOCK and ``status_lock`` fall at the edge that sets ENG_RST;
       ``status_irq`` falls with them if LOCK was the only enabled event
       pending, and stays high while another enabled bit is set; every result
       register, LOCK_TS, LOCK_TIME and LOCK_TIME_VALID included, keeps its
       value
   * - ENG_RST landing at the edge of the lock event or at the next one, where
       LOCK would rise (revision 2)
     - ENG_RST wins: LOCK stays 0, unlike a host clear in that cycle, and no
       LOCK_TIME capture starts, so LOCK_TIME and LOCK_TIME_VALID keep their
       values. The lock results are latched and LOCK_TS reads VERIFY_TS, as
       for any lock event
   * - ENG_RST during a LOCK_TIME capture (revision 2)
     - LOCK stays 0. ADC_RST and START in that write are refused, as BUSY
       is 1, so the capture completes and sets LOCK_TIME_VALID, as after a
       host clear
   * - ENG_RST written back to 0 (revision 2)
     - LOCK stays 0 until the next verification raises it; the next host
       access, at the earliest the next frame, is served as usual
