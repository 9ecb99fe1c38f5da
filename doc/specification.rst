Omegna-ACQ specification
========================

Omegna-ACQ finds the code phase and carrier frequency of a land-mobile satcom
signal again after a long blockage. It captures a snapshot of 4-bit I/Q samples
from the terminal's ADC, replays it through a bank of correlator lanes,
transforms each lane's partial sums with a 16-point FFT and accumulates bin
magnitudes into a grid of 512 code phases by 16 frequency bins. The eight
strongest cells are checked again on a newer snapshot before LOCK is raised.

The chip is built in IHP SG13G2 with a 100 MHz core clock and six SRAMs, in the
QFN-64 pinout of the previous part. It is implemented and signed off as one
flat level named ``omegna_acq``. Ports, registers and the SPI frame are given
in the interface specification. This document gives the behaviour that the
reference model, the RTL and the testbench share, and the physical plan.

We keep every number that verification needs in this document once. The
reference model under ``model/`` implements the arithmetic below bit for bit.


Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``adc_frontend``
     - adc_clk
     - Pad capture, decimator, requantizer, packer, snapshot write port,
       sample counter, drop counter, lock-time capture
   * - ``snapshot_buffer``
     - both
     - Two ``snap_ram`` (RM_IHPSG13_2P_1024x32_c2_bm_bist), buffer records,
       ownership toggles
   * - ``replay``
     - core_clk
     - Reads the owned snapshot, one word every four cycles, one sample a cycle
   * - ``carrier_nco``
     - core_clk
     - 32-bit phase accumulator, sine/cosine table, carrier wipe
   * - ``code_gen``
     - core_clk
     - Gold code generator, code delay line, pass start state
   * - ``corr_bank``
     - core_clk
     - LANES ``corr_lane`` instances, broadcast registers, dump chain
   * - ``psum_buffer``
     - core_clk
     - Two ``psum_ram`` (RM_IHPSG13_1P_512x32_c2_bm_bist), ping-pong by
       coherent interval
   * - ``fft16``
     - core_clk
     - Pipelined radix-2\ :sup:`2` 16-point FFT, one point a cycle
   * - ``bin_magnitude``
     - core_clk
     - Envelope estimate, scaling and saturation to 16 bits
   * - ``grid_accum``
     - core_clk
     - Two ``grid_ram`` (RM_IHPSG13_1P_1024x64_c2_bm_bist), read-modify-write,
       saturating add, threshold compare, host read port
   * - ``peak_sort``
     - core_clk
     - The eight strongest flagged cells
   * - ``search_ctrl``, ``verify_seq``
     - core_clk
     - Pass sequencing, buffer ownership, verification, LOCK and IRQ events
   * - ``spi_slave``
     - spi_sclk
     - SPI mode 0 framing and the transfer handshake to the core
   * - ``reg_file``
     - core_clk
     - Control, status and result registers
   * - ``reset_ctrl``, ``clock_ctrl``
     - all
     - Reset synchronizers, test clock muxes, clock gate

The sizing parameter is LANES, the number of correlator lanes. The accepted
range is 24 to 32, and the choice is recorded in the section Size and LANES.

Kit cells stay behind the wrappers ``snap_ram``, ``psum_ram``, ``grid_ram``,
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (sg13g2_mux2_2), ``sync_2ff`` and
``reset_sync``. Every SRAM ties A_DLY and B_DLY to 1 and its BIST inputs to 0.


Sample path
-----------

Capture and decimation
~~~~~~~~~~~~~~~~~~~~~~

The pad capture registers sample ``adc_valid``, ``adc_i`` and ``adc_q`` on
every rising edge of adc_clk. ``adc_i`` and ``adc_q`` are two's complement.
The front end's reset synchronizer releases it at the second adc_clk edge
after CTRL.ADC_RST clears, so capture edge 0, the first edge whose pad value
is kept, is the third adc_clk edge after the clear (the fourth if the clear
meets an adc_clk edge). The raw sample of edge e is the pad value sampled
there.

The decimation ratio is R = 2\ :sup:`DECIM` (R = 1, 2, 4 or 8). Decimated
period t covers the raw samples of edges tR to tR + R - 1, whatever
``adc_valid`` was. Its sample is the sum of the R raw I values and the sum of
the R raw Q values (11-bit two's complement), and it is valid only if all R raw
samples were valid.

The sample counter is the period index t, 32 bits wide, and wraps. It counts
every period, valid or not, so it measures time in decimated sample periods.
At two samples per chip one period is one half chip.

Requantizer
~~~~~~~~~~~

Each sum is shifted right arithmetically by QSHIFT (0 to 7) and saturated to
the 4-bit range:

    i4 = min(max(sum_i >> QSHIFT, -8), 7), and likewise q4.

Here and below ``>>`` on a signed value is the arithmetic shift, that is the
floor of the division.

Packer and snapshot layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot holds 4,096 consecutive valid samples in one snap_ram, four samples a
32-bit word. Sample n of a snapshot is byte n mod 4 of word n div 4, and a byte
is {q4[3:0], i4[3:0]}, so sample n occupies bits [8k+7:8k] of its word with
k = n mod 4.

Snapshots, records and ownership
--------------------------------

The ADC fills the two buffers strictly in turn, 0, 1, 0, 1 and so on. Each
buffer has a record: the timestamp (the sample counter of the snapshot's first
sample) and the drop count (the valid samples dropped since the previous
snapshot was completed, saturating at 65,535). Samples discarded by a restart
are not counted.

While the front end writes a buffer, every valid decimated sample is stored.
After the 4,096th sample it toggles the buffer's full toggle and moves to the
other buffer. If that buffer has not been released it drops samples, counting
them, until the release arrives, and starts the buffer with the next valid
sample. The drop counter is cleared when a buffer is completed.

If a decimated period is invalid while a buffer holds between 1 and 4,095
samples, that snapshot restarts. The next valid sample becomes its sample 0 and
the record is taken again with a new timestamp. A snapshot therefore always
holds 4,096 samples of consecutive periods, and the timestamp difference of
two snapshots is exact in periods.

The core sees a buffer as full when its synchronized full toggle differs from
its own release toggle, and releases it by toggling the release toggle. The
ADC sees a buffer as free when its full toggle equals the synchronized release
toggle. Both toggles of a buffer, their synchronizers and both records are
reset as one unit by core_rst_n and by the ADC soft reset.

The record of a buffer is written at its first sample and stays stable until
the full toggle changes, so the core reads it only while the buffer is full in
its own view. When the core takes a buffer for a search or a verification it
copies the record into its own registers at once, because the ADC rewrites the
record as soon as the released buffer is refilled.

Buffer use:

- A search takes the older buffer (the next one in fill order), waiting for
  it to become full if needed, and releases it once its last pass has been
  replayed. It also waits while ADC_RST holds the front end: START is
  accepted then, and the search proceeds once ADC_RST is cleared and a buffer
  fills.
- Verification takes the other buffer, which was filled after the search
  buffer, waiting for it to become full if needed. It releases it when
  verification ends.
- While the engine is idle and both buffers are full, the core releases the
  older one. A start command therefore finds a recent snapshot at once, no
  older than two snapshot lengths.

The drop status bit is set when a buffer whose copied drop count is not zero
is taken.

Lock-time capture
~~~~~~~~~~~~~~~~~

When LOCK rises, the core toggles a capture request into the adc_clk domain.
From revision 2 a lock event that the engine soft reset overrides does not
raise LOCK and starts no capture (Status and interrupt).
At the first adc_clk edge after the request has passed the synchronizer, the
front end copies the sample counter into a held register and toggles an
acknowledge back. The core then copies the held value into LOCK_TIME and sets
LOCK_TIME_VALID. The copy is taken between 2 and 4 adc_clk periods after
``status_lock`` rises at its pad. LOCK_TIME is the period index of that edge,
so LOCK_TIME minus 3 adc_clk periods (3 / R sample periods) marks the rising
edge of ``status_lock`` within one adc_clk period at R = 1, and within one
sample period at larger R.

The modem relates a result to the present time by these figures. The code
phase at the verification snapshot's first sample is LOCK_PHASE, at sample
count LOCK_TS. At the rising edge of ``status_lock`` the code phase is
(LOCK_PHASE + LOCK_TIME - LOCK_TS - 3 / R) mod 2L half chips.


Search
------

Configuration
~~~~~~~~~~~~~

A search uses these registers, which the engine reads at the start command and
which cannot be written while the engine is busy:

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Meaning
   * - NCO_FREQ
     - 32
     - Carrier phase step per sample, in units of 2\ :sup:`-32` cycles
   * - G1_TAPS, G2_TAPS
     - 10 each
     - Feedback taps of the two code registers
   * - G1_FILL, G2_FILL
     - 10 each
     - Initial fills of the two code registers
   * - CODE_LEN
     - 10
     - Code length L in chips, 2 to 1023
   * - CODE_BASE
     - 11
     - Half-chip phase of grid row 0, below 2L
   * - DWELL
     - 2
     - Coherent intervals per pass, 1 to 4
   * - MAG_SHIFT
     - 3
     - Right shift of the bin magnitude
   * - THRESHOLD
     - 16
     - Flag threshold of a final search cell
   * - VERIFY_THRESHOLD
     - 16
     - Pass threshold of a verification cell

Passes
~~~~~~

A pass tests LANES consecutive half-chip phases. The 512 grid rows take
P = ceil(512 / LANES) passes. In pass p, lane j tests row r = p x LANES + j,
the half-chip code phase (CODE_BASE + r) mod 2L. A pass replays DWELL coherent
intervals of 1,024 samples from sample 0 of the snapshot, so interval v covers
samples 1024v to 1024v + 1023. When 2L is above 512, a search covers only 512
of the 2L phases, CODE_BASE to CODE_BASE + 511 counted at the first sample of
its snapshot, whose timestamp the host learns from SEARCH_TS only after START.

When LANES does not divide 512, rows of 512 and above occur in the last pass.
Those lanes are masked: their grid writes and flags are suppressed. Row
numbers are carried as 10-bit values, so a masked row never aliases onto a
lower one.

Carrier wipe
~~~~~~~~~~~~

The NCO phase of sample n is theta(n) = (n x NCO_FREQ) mod 2\ :sup:`32`. It
restarts from 0 at sample 0 of every pass. The table index is
k = theta[31:27], and the table entries are

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - COS(k)
     - 7
     - 7
     - 6
     - 6
     - 5
     - 4
     - 3
     - 1
     - 0
     - -1
     - -3
     - -4
     - -5
     - -6
     - -6
     - -7
   * - SIN(k)
     - 0
     - 1
     - 3
     - 4
     - 5
     - 6
     - 6
     - 7
     - 7
     - 7
     - 6
     - 6
     - 5
     - 4
     - 3
     - 1

with COS(k + 16) = -COS(k) and SIN(k + 16) = -SIN(k). These are
round(7 cos(2 pi k / 32)) and round(7 sin(2 pi k / 32)). The wiped sample
multiplies the snapshot sample by the conjugate carrier:

    wi = i4 x COS(k) + q4 x SIN(k)

    wq = q4 x COS(k) - i4 x SIN(k)

Both lie within -112 to 112 and are carried as 8-bit two's complement.

Code
~~~~

The code is a Gold code of L chips from two 10-bit registers G1 and G2. Each
starts from its fill. A step of a register s with taps T is

    s' = {s[8:0], parity(s AND T)}

and chip m (0 to L - 1) is bit 9 of G1 XOR bit 9 of G2 after m steps of both.
After chip L - 1 both registers return to their fills, so the code repeats
every L chips. Half chip h (0 to 2L - 1) carries chip h div 2, and a chip bit
b stands for the value 1 - 2b (0 is +1, 1 is -1).

Lane j of a pass with base B = (CODE_BASE + p x LANES) mod 2L correlates
sample n against half chip (B + j + n) mod 2L. A verification pass uses its own
base, given below.

Partial sums
~~~~~~~~~~~~

A coherent interval is 16 segments of 64 samples. The partial sum of lane j,
interval v and segment g is

    S(j, v, g) = sum over n from 1024v + 64g to 1024v + 64g + 63 of
    c(n) x (wi(n) + j wq(n))

where c(n) is +1 or -1 from the lane's half chip of sample n. Each component
lies within -7,168 to 7,168. The partial-sum word is {Q[15:0], I[15:0]},
each component sign-extended to 16 bits, at address lane x 16 + segment of the
interval's psum_ram.

FFT
~~~

The FFT of lane j and interval v transforms x(m) = S(j, v, m), m = 0 to 15,
into 16 bins X(k) = sum of x(m) W\ :sup:`mk`, W = exp(-2 pi i / 16). Its
arithmetic is exact except for one rounded twiddle product, as follows. Write
m = 8a + 4b + n3 and k = k1 + 2k2 + 4k3 with a, b, k1, k2 in {0, 1} and n3, k3
in {0, 1, 2, 3}.

1. H(k1, k2, n3) = [x(n3) + (-1)\ :sup:`k1` x(n3 + 8)] +
   (-i)\ :sup:`k1 + 2k2` [x(n3 + 4) + (-1)\ :sup:`k1` x(n3 + 12)], exactly.
2. Y(k1, k2, n3) = H x W\ :sup:`e` rounded, with e = n3 (k1 + 2k2) (0 to 9).
   With C = CT(e) and S = ST(e) from the table below and H = Hr + i Hi:

       Yr = (Hr x C + Hi x S + 512) >> 10

       Yi = (Hi x C - Hr x S + 512) >> 10

3. X(k1 + 2k2 + 4k3) = sum over n3 of Y(k1, k2, n3) (-i)\ :sup:`n3 k3`,
   exactly.

.. list-table::
   :header-rows: 1

   * - e
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - CT(e)
     - 1024
     - 946
     - 724
     - 392
     - 0
     - -392
     - -724
     - -946
     - -1024
     - -946
   * - ST(e)
     - 0
     - 392
     - 724
     - 946
     - 1024
     - 946
     - 724
     - 392
     - 0
     - -392

CT(e) = round(1024 cos(2 pi e / 16)) and ST(e) = round(1024 sin(2 pi e / 16)).
With partial sums within plus or minus 7,168, every component of H lies within
plus or minus 2\ :sup:`15`, of Y within plus or minus 2\ :sup:`16`, and of X
within plus or minus 2\ :sup:`18`, so no stage overflows at the RTL widths
(H 17 bits, Y 18 bits, X 20 bits).

The FFT emits the 16 bins of a lane in 16 consecutive cycles in bit-reversed
order. Output slot s (0 to 15) carries bin k = bitrev4(s), so the order is
0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15. Bin k is the frequency
k / 16 of the segment rate, and bins 8 to 15 are the negative frequencies.

Magnitude
~~~~~~~~~

With u = max(\|Xr\|, \|Xi\|) and w = min(\|Xr\|, \|Xi\|):

    mag = min((u + (w >> 2) + (w >> 3)) >> MAG_SHIFT, 65535)

Grid accumulation and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid holds a 16-bit unsigned cell for each row and bin. In each pass the
cell of row r and bin k is

    cell = mag(v = 0), then cell = min(cell + mag(v), 65535) for v = 1 to DWELL - 1.

The first interval of a pass adds to 0, so the grid needs no clearing. The
final cell (after interval DWELL - 1) is flagged if it is at least THRESHOLD.

Grid memory map: bank bin[3], word {row[8:0], bin[2]}, cell bin[1:0] at bits
[16c + 15:16c] of the 64-bit word with c = bin[1:0].

Peaks
~~~~~

The flagged cells of a search are offered to ``peak_sort`` in the order pass,
lane, FFT output slot. It keeps the first eight of a stable descending sort of
the offered cells by value: a new cell goes behind every kept cell of equal or
greater value, and a ninth entry falls off. Each kept entry holds the value,
the 10-bit row and the bin. PEAK_COUNT is the number kept (0 to 8), and PEAK0
is the strongest.


Verification and lock
---------------------

After the last pass of a search has left the grid, SEARCH_DONE is set. If
VERIFY_EN is set and PEAK_COUNT is not zero, verification follows; if
VERIFY_EN is set and there is no peak, NO_LOCK is set at once.

Verification takes the newer buffer and computes the advance

    ADV = ((TS_verify - TS_search) mod 2\ :sup:`32`) mod 2L

from the two copied timestamps. Candidate c (PEAK0 first) then gets one pass
on the verification snapshot:

- its search phase is phi_s = (CODE_BASE + row_c) mod 2L;
- its advanced phase is phi_v = (phi_s + ADV) mod 2L;
- the pass base is B_v = (phi_v - LANES / 2) mod 2L, so lane LANES / 2 tests
  phi_v (LANES / 2 rounds down for an odd LANES);
- the pass uses the same NCO_FREQ and DWELL, and writes grid rows 0 to
  LANES - 1 (row = lane) for every bin; no cell of a verification pass is
  offered to ``peak_sort``;
- the candidate passes if the final cell of row LANES / 2 and bin k_c is at
  least VERIFY_THRESHOLD.

The first candidate that passes is the lock event. At the core_clk edge at
which its cell leaves the grid pipeline, the lock results LOCK_PHASE = phi_v,
LOCK_BIN = k_c, LOCK_MAG (the cell value) and LOCK_CAND = c are latched, and
with them the flag that makes LOCK_TS read TS_verify. LOCK is set at the next
edge. Verification then stops and releases its buffer. If no candidate
passes, NO_LOCK is set. The grid rows 0 to LANES - 1 then hold the last
verification pass.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

The event bits SEARCH_DONE, LOCK, NO_LOCK, DROP and WRITE_IGNORED are sticky
and cleared by writing 1. An event in the same cycle as the host's clear of
its bit wins, so the bit stays set. ``status_irq`` is the OR of the event bits
and their enables, and ``status_lock`` is the LOCK bit. Both are driven from
registers.

From revision 2 the engine soft reset clears LOCK. LOCK is 0 in every cycle in
which CTRL.ENG_RST is 1: the edge that sets ENG_RST also clears LOCK, so
``status_lock`` falls with it, and an ENG_RST that lands at the edge of a lock
event or at the next one leaves LOCK at 0. Here, unlike a host clear, the soft
reset wins over the event. ``status_irq`` follows the cleared bit at the same
edge: it falls if LOCK was the only enabled event pending, and stays high
while another enabled bit is set. The soft reset clears nothing else:
LOCK_PHASE, LOCK_INFO, LOCK_TS, LOCK_TIME and LOCK_TIME_VALID keep their
values, and a LOCK_TIME capture in flight completes as it does after a host
clear. Since LOCK does not rise, a lock event that ENG_RST overrides starts no
LOCK_TIME capture (see Lock-time capture), so LOCK_TIME and LOCK_TIME_VALID
keep their values. The lock results and the flag behind LOCK_TS are latched at
the event's own edge as usual. Once ENG_RST is 0 again, LOCK stays 0 until a
verification raises it. The reason is the board: the modem reads
``status_lock`` as the engine's present lock, and once the host has reset the
engine a lock from the previous search is stale.

The clear is a term of LOCK's next state, not a reset, so the test-mode mask
of the soft resets does not apply to it: in scan_capture a 1 in ENG_RST clears
LOCK too. An ENG_RST that lands one edge after LOCK rises leaves LOCK,
``status_lock`` and ``status_irq`` high for a single core_clk cycle. The
modem takes such a lock from LOCK_TIME_VALID and the lock results.


Pipeline rules
--------------

The plan's pipeline is kept where it is visible to verification:

- A bin leaving the FFT output register (edge 0) has its grid write sampled
  by the bank at edge 4 and its threshold flag registered at edge 3, within the
  six cycles that the architecture allows. The 16-bit saturating add and the
  threshold compare take one cycle.
- Grid reads fall on one cycle parity and writes on the other, so a grid bank
  is never read and written in one cycle. A write carries a 16-bit bit mask
  and touches only its own cell, so a read in flight needs no bypass.
- Partial sums of interval v go to psum bank v mod 2, counted across passes.
  The segment-15 dump is written in the first LANES cycles of the next
  interval, so the write bank changes after that dump. The FFT starts reading a
  bank 32 cycles after the interval boundary, one lane every 32 cycles, and
  never in the same cycle as a write to that bank.
- The last-interval flag is latched when the read of an interval starts and
  travels with the first point of every lane, so that only the bins of
  interval DWELL - 1 are compared with THRESHOLD and offered to the peak
  sort. Interval ends are at least 1,024 engine cycles apart, so the read of
  one interval, which starts 33 cycles after its end and lasts 1,008 cycles,
  has finished before the next one starts.
- The snapshot read address is registered at the SRAM, its output is captured
  in the next cycle by registers placed at the DOUT pins, and the broadcast to
  the lanes comes from one register copy per group of eight lanes.

The testbench holds these as assertions on the ports of the SRAM wrappers.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Source
   * - core_clk
     - 10 ns
     - func, scan_capture
     - Pad at the west end of the north side
   * - core_clk
     - 40 ns
     - scan_shift
     - Same pad
   * - adc_clk
     - 50 ns
     - func
     - Forwarded by the ADC, asynchronous to core_clk
   * - spi_sclk
     - 100 ns
     - func
     - SPI host, asynchronous to core_clk

In func mode ``test_mode`` and ``scan_en`` are 0. In scan_shift both are 1 and
the clock muxes put the adc_clk and spi_sclk domains on core_clk. In
scan_capture ``test_mode`` is 1 and ``scan_en`` 0, at the functional period.
In both test modes the reset synchronizers are bypassed so that ``core_rst_n``
drives every reset directly, and the soft resets are masked: CTRL.ADC_RST and
CTRL.ENG_RST reset nothing while ``test_mode`` is 1, so a control bit shifted
through a chain resets no flop.

The engine's datapath (replay, NCO, code generator, lanes, psum buffer, FFT,
magnitude, grid accumulation and peaks) runs on a clock gated by
``clock_gate``. The gate is open while the engine is busy, while the host
reads the grid, and for 8 cycles after a soft reset.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``core_rst_n`` low
     - Everything: all three domains asynchronously, released through
       ``reset_sync`` in the core_clk and adc_clk domains. In the spi_sclk
       domain it clears the held command, address, data and transfer toggle.
     - 100 ns (two adc_clk periods)
   * - ADC soft reset (CTRL.ADC_RST = 1)
     - The ADC front end (its own ``reset_sync``), both buffer toggles, their
       synchronizers on both sides, both buffer records and the lock-time
       capture handshake
     - 200 ns (four adc_clk periods); SPI cannot write it shorter
   * - Engine soft reset (CTRL.ENG_RST = 1)
     - Search and verification sequencers and the whole engine datapath, and
       from revision 2 STATUS.LOCK, held at 0 while ENG_RST is 1. The rest of
       the register file, the result registers and the buffer handshake keep
       their state. The grid contents are kept.
     - 80 ns (eight core_clk cycles, the gated clock's restart)
   * - SPI framing (``spi_cs_n`` high)
     - The bit counter and the shift register
     - 50 ns

The ADC soft reset is accepted only while the engine is idle. A write of
ADC_RST = 1 while the engine is busy leaves the bit unchanged and sets
WRITE_IGNORED. ADC_CFG can be written only while ADC_RST is 1, so the ADC
configuration is static whenever the front end runs.

Nothing accepts a transfer while the logic behind it is in reset. The ADC
port stores no sample while ADC_RST or ``core_rst_n`` holds the front end. The
start command is ignored while ENG_RST is 1. An SPI frame is accepted only if
``core_rst_n`` was high at its first SCLK rising edge and stayed high to its
last, so a frame that a core reset interrupts is lost as a whole, and the
first frame accepted after a core reset is the first whose first SCLK rising
edge follows the release.

Crossings
~~~~~~~~~

All crossings use toggles through ``sync_2ff`` with data held stable while the
toggle is in flight:

- buffer full toggles (adc_clk to core_clk), with the buffer records as held
  data;
- buffer release toggles (core_clk to adc_clk);
- the lock-time request (core_clk to adc_clk) and acknowledge (adc_clk to
  core_clk), with the held sample count;
- the SPI transfer toggle (spi_sclk to core_clk), with the held command,
  address and write data;
- the register read data, held by the core from its answer until the next
  request, sampled by the SPI side one SCLK byte after the request;
- the ADC configuration (DECIM, QSHIFT), static while the front end runs.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Clocks
     - Contents
   * - u_snapshot_buffer.u_snap0, u_snap1
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - A adc_clk (write), B core_clk (read)
     - 4,096 samples each
   * - u_psum_buffer.u_psum0, u_psum1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - core_clk
     - Partial sums of one interval
   * - u_grid_accum.u_grid0, u_grid1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - core_clk
     - Grid banks, four 16-bit cells a word

Every SRAM reads synchronously: the word addressed at a rising edge appears at
DOUT after that edge and holds until the next read.

Timing models
~~~~~~~~~~~~~

Sign-off times the standard cells, the pads and the SRAMs at three corners.
The kit ships the SRAMs' fast model at -55 C only, so the fast corner mixes
temperatures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Pads
     - SRAMs
     - Extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - slow_1p08V_125C
     - 1.12 times nominal capacitance
   * - typical
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - typ_1p20V_25C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - fast_1p32V_m55C
     - 0.88 times nominal capacitance

The fast SRAM figures are 15 C colder than the cells'. No model at -40 C
exists to bound the difference, so the SRAM paths at the fast corner are
judged on the -55 C model as it stands, and the integration notes say so.


Size and LANES
--------------

The first synthesis of the full RTL at LANES = 32 (flat, the kit's area
script, slow-corner Liberty) gave these counts, recorded in the run record
of the first synthesis:

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Area
   * - All standard cells
     - 34,476
     - 0.501 mm\ :sup:`2`
   * - Logic cells without buffers
     - 26,841
     - 0.437 mm\ :sup:`2`
   * - Flip-flops
     - 4,687
     -
   * - Standard cells after detailed placement (scan flops, repair)
     - 30,457
     - 0.533 mm\ :sup:`2`

The 32 lanes make up about 8,600 of the logic cells, about 270 a lane. Fewer
lanes would move every count further below 30,000 cells, so we keep LANES =
32, the nearest choice in the accepted range of 24 to 32. It is also the only
choice at which 512 rows divide into whole passes (16 passes of 4,096 cycles at
DWELL = 4), so no lane is masked in the last pass.


Floorplan
---------

The die is square. The core is sized for 53% utilization on the routed
design, counted as standard cells without filler and decap plus the macros,
over the core area:

- macros: 1.216 mm\ :sup:`2` (two 685 x 385 um snapshot SRAMs, two 417 x 191
  um psum SRAMs, two 784 x 336 um grid SRAMs);
- standard cells at routing: the synthesized 0.501 mm\ :sup:`2` plus 15 to
  20% for scan, the clock trees and repair, about 0.59 mm\ :sup:`2`;
- core: (1.216 + 0.59) / 0.53 = 3.41 mm\ :sup:`2`, a square of 1,845 um,
  rounded to 1,850 um;
- each side of the die adds 70 um of bond pad, 70 um of seal-ring offset, the
  180 um I/O cell and 50 um for the core ring and the pad-to-core channel, 370
  um in all, so the die is 2,590 um a side (design review R4);
- 16 pads of 80 um a side in slots of 121.9 um on the 1,950 um between the
  corner cells.

Package pins are numbered as usual for a QFN seen from the top: pin 1 at the
north end of the west side, counting counterclockwise, 16 pins a side. The
pad on each slot bonds to the pin opposite it, so the pad order round the die
is the pin order.

The snapshot SRAMs sit flush with the north core edge (orientation N, pins
facing south) east of the ADC corner, with the replay capture registers below
their DOUT pins. The psum SRAMs sit on the east edge with their pins facing
each other across a channel, beside the FFT. The grid SRAMs sit flush with
the south edge (orientation MX, pins facing north) under the grid pipeline.
The lanes, NCO and code generator fill the centre. Macros keep a halo of
20 um, side-by-side macros stand 40 um apart, and the gaps between them carry
soft blockages.

The psum channel is 100 um high, so 60 um of rows remain between the halos.
It holds the psum port logic: the drivers of the psum address, enable, write
data and bit-mask pins (the lane-0 dump registers among them, which drive the
shared write data), the read multiplexers, the capture registers behind them
and the tie cells of the psum pins, about 4,400 um\ :sup:`2` in all. These
cells are placed by a region over the channel during global placement, and
the region is released before repair, so buffers and ECO cells may join them
there. A partial blockage there would be taken by the detailed placer as a
full one and push the port logic round psum0.

Each scan output gate (an AND with test_mode) stands at the core edge in front
of its pad. Its output is constant in functional mode, so it gets no repair
there, and the long wire is the chain end's, which is live in every mode.

Spare cells
-----------

The layout carries spare cells, so that a logic fix after tape-out needs new
metal and via masks only. They are added after global
placement (the scan chains are stitched first, so no spare joins a chain) and
kept through repair, the trees and routing.

Mix. A metal fix most often gates a register's next state with a new
condition (an AND or OR on its D input), inverts a signal, selects between
two (a 2:1 mux, which with one input tied low is also an AND with an inverted
input), merges an enable (AND-OR), or adds a state bit. Each cluster
therefore holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each cluster
   * - Two-input NAND
     - sg13g2_nand2_1
     - 1
   * - Two-input NOR
     - sg13g2_nor2_1
     - 1
   * - Two-input AND
     - sg13g2_and2_1
     - 1
   * - Two-input OR
     - sg13g2_or2_1
     - 1
   * - Inverter
     - sg13g2_inv_1
     - 2
   * - 2:1 mux
     - sg13g2_mux2_1
     - 1
   * - AND-OR (A1 & A2 | B1)
     - sg13g2_a21o_1
     - 1
   * - Flop with reset
     - sg13g2_dfrbpq_1
     - 1
   * - Tie low
     - sg13g2_tielo
     - 3

The nine spares have 19 inputs. Every input is tied low through the
cluster's own tie cells, at most 8 inputs to a tie (the kit's fanout limit),
so three tie cells serve a cluster. A spare flop is held in reset, its clock
pin tied low: it is on no clock tree and in no chain. Spares, ties and tie
nets are dont_touch, so that repair neither resizes nor removes them.

Spread. Every register of the design (every flop and latch but the SRAMs,
the integrated clock gates and the spares) has a complete cluster within
150 um, Manhattan, to the cluster's farthest cell. Clock gates hold no state,
and the SRAM clock-gate copies that the tree adds beside the north and south
macros come after the spares. A fix that fits in one cluster then adds at most
about 150 um of wire to the path it changes, well inside the 10 ns period; a
larger fix also takes the next clusters, about 250 um apart. The sites are chosen from the
placed registers: a greedy cover picks, from points on a 10 um grid outside
the SRAMs and their halo, the one whose Manhattan diamond of radius 125 um
holds the most registers not yet covered, until every register is covered,
and then drops any site that others make redundant. The 25 um between the
cover radius and the limit leave room for the cluster's own extent (its cells
lie in rows about 16 um wide) and the detailed placer's moves.

Count. On the placement of release 1.3 this gives 66 clusters for 4,708
registers: 594 spares, 1.74% of the 34,202 standard cells, with 198 tie
cells on top (2.32% with them). The project's spread measurement reports the
clusters, the cells by kind and the worst register-to-cluster distance on the
placed layout; the release's run record gives its figures.

Revisions
---------

Revision 2 (release 1.2) was made in metal only, on the spares of the base
of release 1.2: the engine soft reset clears LOCK (Status and interrupt), and
the ID register reads revision 2, 0x0AC9_2002 at LANES = 32. Every cell kept
its place and size, and the revision's run record gives the gates, the
spares used and the timing of the changed paths.

Release 1.3 lays the revision 2 RTL out anew, with two repairs in the
register file and the verification sequencer: the flag behind LOCK_TS is
latched with the lock results (Verification and lock), and BUSY falls at the
edge that sets SEARCH_DONE (interface specification, Registers). The ID
still reads revision 2. Its layout carries its own spare cells, placed as
above.

Power
-----

The workload power is the power of the sustained search, from the core_clk
edge that accepts START to the rise of ``status_irq`` on SEARCH_DONE. Loading
a snapshot and reading the grid over SPI leave the engine idle, and the idle
power is given beside it, over the longest stretch of the same run in which
the engine clock gate stays closed. Both come from the testbench's workload run
on the final netlist with extracted parasitics at the typical corner. The power
grid is sized for the workload power.

The bench prints no times, so the two windows are derived from the same run
on the RTL by scripts/power_window.sh, which fails when a configured window
is not inside the stretch it stands for:

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
     - core_clk cycles
   * - Search (workload power)
     - 323,525 ns, START accepted
     - 993,015 ns, ``status_irq`` rises
     - 66,949
   * - Idle
     - 315 ns, engine gate closed after reset
     - 323,525 ns, START accepted
     - 32,321

The search window is 5 cycles shorter than the search time that the bench
reports, which counts from the last SCLK edge of the START write.

Power grid
----------

Metal1 followpins, TopMetal1 vertical straps and TopMetal2 horizontal straps
with a core ring are fed from the 8 VDD and 8 VSS pads only. Metal5 horizontal
straps over each SRAM cross its VDD!, VDDARRAY! and VSS! pins on Metal4 and
join the TopMetal1 straps above. The TopMetal1 pattern leaves a 91 um channel
between strap pairs, centred on the clock spine 30 um inside the west core
edge. The static drop limit is 3% of 1.2 V (36 mV) per rail.

The VDD and VSS rings stand 5 um apart, and each strap from a supply pad to
its ring keeps 5 um from the other net, since TopMetal2 needs that space
beside a line wider than 5 um over a run of more than 50 um. A TopMetal2
strap lands on the VDD pad's own TopMetal2 plate and adds no cut there,
because the pad joins the plate to its bus with TopVia2 cuts of its own.

Antenna diodes
--------------

The SRAM abstracts carry no metal or gate area of the macro itself, so the
router's antenna check cannot see the SRAM's wire on an input pin or the
gates that an SRAM output reaches before its driver is joined. A diode
(sg13g2_antennanp) is therefore placed beside every SRAM input pin and beside
every gate that an SRAM output drives, before global routing, and again for
the buffers that the post-route repairs add. Legalizing moves a diode out of
the SRAM halo, up to about 50 um from its pin before routing and up to about
60 um after the repairs. The routed GDS is checked with
the kit's antenna deck changed so that a diode counts only on the layers that
join it, with the metal and gates inside the macros read, and a cumulative
metal ratio above 220 against the limit of 200 fails.

Clock trees
-----------

core_clk enters at the west end of the north side. TopMetal1 runs upright
(design review R11), so the trunk is built as three repeaters fixed before
placement: one at the top of the spine near the pad, one 30 um inside the
west core edge level with the core centre, and one beside the engine clock
gate at the core centre, whose output is the root of the core_clk tree. The
spine between the first two is routed on TopMetal1, the leg from the second
to the third on Metal5. Every clock net above the leaf level, the trunk and
the upper levels of the three trees, routes on Metal2 to Metal5 like the
signals, with the Metal5 leg and the TopMetal1 spine given their own routing
guides. Insertion counts from the pad, through the trunk, to each flop and
SRAM clock pin.

Below the root the tree is balanced across the engine clock gate. Each SRAM
clock pin on the gated clock has its own copy of the gate beside it, driven
from an early point of the ungated tree and followed by a buffer at the pin,
and is scheduled ahead of the flops by the SRAM offset (about 0.8 ns at the
slow corner). The adc_clk and spi_sclk trees start at their test clock muxes,
which sit at their own pads; in the scan modes the muxes take core_clk from
an early branch, so those flops arrive with the core flops. The falling-edge
MISO flops sit behind inverters on a short branch of their own, one level of
buffers driven by the SPI mux output itself, since the core_clk pad passes a
falling edge about 0.65 ns later than a rising one at the slow corner.

The test_mode net is constant in every mode but reaches the clock muxes, the
engine gate and its copies, the reset muxes and the scan output gates, so
its pad drives a buffer tree grouped by location.

Clock gating
------------

Most of the search power is clock power (see Power), so banks of registers
that hold their value for long stretches have a clock gate of their own. Every
gate is an instance of ``clock_gate`` (sg13g2_slgcp_1) and takes
``test_mode`` on its test enable, as the engine gate does, so that scan_shift
and scan_capture clock every flop. A gate's enable is a function of registers
clocked from core_clk, settled before the rising edge that it passes.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock in
     - Registers
     - Enable, besides its reset
   * - Engine gate
     - core_clk
     - The engine datapath
     - Engine busy, a start, grid read pending, 8 cycles after an engine reset
   * - Dump chain, one per group of eight lanes
     - engine clock
     - The group's dump registers, 8 x 28 bits
     - The group's dump load, or a psum write in progress
   * - FFT stage 1 and stage 2 delay lines
     - engine clock
     - 8 x 34 and 4 x 34 bits
     - A valid point at the stage input, or a valid entry in the line
   * - Peak table
     - engine clock
     - The eight entries and their count
     - A clear, or a threshold flag offered to the sort
   * - Configuration
     - core_clk
     - CTRL, ADC_CFG and the search and verification configuration
     - A host write
   * - Search records
     - core_clk
     - SEARCH_TS, SEARCH_DROP and the verification copies
     - A start, or a buffer taken for the search or the verification
   * - Verification
     - core_clk
     - The verification sequencer, its divider, its event pulses and the lock
       results
     - A start, a verification start, the sequencer out of IDLE, the divider
       running, or an event pulse still high

The rules for a gated bank:

- Every register of a gated bank has an asynchronous reset, and every gate is
  also open while its bank's reset is asserted. A bank then takes its reset
  value on the first edges in every simulation, including one whose registers
  start at 0 and never see the reset fall.
- A bank is clocked at every edge at which one of its registers loads a
  value that is used later. Between those edges a delay line holds entries
  that its valid line marks as empty, and nothing reads them.
- A pulse register in a gated bank is cleared at the edge after it is set,
  and the enable covers that edge. The start pulse and the status registers
  stay on core_clk.
- No synchronizer, handshake register or sequencer that runs through the
  whole search sits behind a new gate. The lock-time handshake and the
  result registers read by the host, other than those listed, stay on
  core_clk.
- The soft resets are masked in the test modes (see Resets), so a control
  bit shifted through a chain resets nothing.

A dump chain is loaded at the edge that sees its group's load strobe, and
shifts at the LANES edges that write the psum buffer. An FFT delay line
shifts while a point enters it and until its last valid entry has left, so
each lane's 16 bins leave the FFT on consecutive cycles as before, and the
pipeline rules hold unchanged. The peak table loads at the edge after the
threshold flag is registered, as before.

The tree is balanced across the gates. Placement puts each gate among its
sinks, and the tree builder gives its output a subtree of its own. The gate's
clock pin is then hung on a tap of its parent tree, chosen so that the middle
of the arrival range of the flops behind the gate meets the middle of the
range of the flops that no bank gate holds, within the insertion limit of
3.5 ns. Centring the range rather than the median keeps a gate whose sinks
are spread, such as the group-0 dump gate beside the partial-sum channel,
inside the others' range.
Tree buffers are sized for their load: sg13g2_buf_2 drives a leaf cluster of
eight flops and sg13g2_buf_8 every level above it. Only the trunk repeaters
and the drivers of the test clock muxes' outputs are sg13g2_buf_16. Each gate's enable is checked for setup
and hold against the gate's own clock pin in every mode at both corners.
