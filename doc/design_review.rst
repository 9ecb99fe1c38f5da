Omegna-ACQ design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that the specification now carries and the test or run that covers it. A
second reading of the plan added rows N1 to N3. Row M1 is a mutant of the
sign-off mutation check that no test can catch. Which of these runs pass on
the design as it stands is kept in the README with its commit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The search releases its buffer after the last replay, the ADC refills it
       and rewrites its timestamp about a thousand cycles before the phase
       advance is computed. With L = 1023 the advance is off by 8 to 1,207 half
       chips and a real signal never locks.
     - High
     - The core copies a buffer's timestamp and drop count when it takes the
       buffer, and the advance uses the copies.
     - Bench run ``lock``: verification after the search buffer has been
       released and refilled, LOCK_PHASE checked against the model
   * - R2
     - ``spi_cs_n`` rising reset the transfer toggle and the held fields, so
       the core saw a second toggle edge and made a phantom access. A core
       reset released in mid-frame framed the rest from an arbitrary bit.
     - High
     - ``spi_cs_n`` clears only the bit counter, the frame-valid flag and the
       shift register. The toggle and held fields reset on ``core_rst_n``
       alone, and a frame interrupted by a core reset performs no access. A
       minimum CS lag is specified.
     - Bench run ``spi``: back-to-back frames at the minimum timing with
       read-back, and a core reset in mid-frame
   * - R3
     - An ADC soft reset during a refill made a half-written buffer look full,
       and one during a search freed the buffer being replayed, so port A
       wrote while port B read.
     - High
     - The handshake is reset as one unit by ``core_rst_n`` and the ADC soft
       reset, which is accepted only while the engine is idle. The engine soft
       reset leaves the handshake alone.
     - Bench run ``resets``: each soft reset in mid-refill and mid-search, then
       a search checked against the model
   * - R4
     - The I/O rows sit 140 um inside the die edge (bond pad and seal-ring
       offset), so a die of 2,480 um leaves a core of about 1,807 um and 61%
       utilization.
     - High
     - Die about 2,680 um a side, pad span 2,040 um between corners.
     - Floorplan run and the utilization script on the routed design
   * - R5
     - A psum bank swap at the interval boundary writes the segment-15 dump
       into the wrong bank, and an FFT read at cycle 0 collides with it on the
       single port.
     - Medium
     - The write bank changes after the last dump word, and the FFT starts 32
       cycles after the boundary.
     - RTL assertion in ``psum_ram`` (no read and write in one cycle) in every
       bench run, and the full-grid check of ``workload``
   * - R6
     - With 24 to 31 lanes the last pass runs past row 511 and the extra rows
       wrap onto rows 0 to 15.
     - Medium
     - Rows of 512 and above are masked in the last pass, and ``peak_sort``
       keeps 10-bit rows.
     - Model case at 24 lanes (self-test), bench run ``lastpass`` at the chosen
       LANES
   * - R7
     - Test clock muxes in the north-west corner clock the ADC domain 1.1 to
       1.6 ns early in scan modes, and in func mode take the MISO path to 8.2
       to 10.2 ns against 10 ns.
     - Medium
     - Each test clock mux stands at its own domain's clock pad, fed by a
       core_clk branch balanced with the flop tree.
     - Insertion and skew script in all three modes, sign-off timing of
       ``spi_miso``
   * - R8
     - An SRAM clock offset sized from the address hold leaves about 400 data
       and bit-mask pins failing hold by up to 0.29 ns, and the snapshot A
       ports had no offset.
     - Low
     - The offset is derived from the data and bit-mask hold, and the A ports
       get a like offset on adc_clk.
     - SRAM clock table at both corners, sign-off hold at slow and fast
   * - R9
     - Only the LFSR state was saved at a pass start, so lane 0 correlated 31
       of its first 64 samples against the wrong code.
     - Low
     - The delay-line bits are saved and loaded with the LFSR state.
     - Full-grid check of ``workload`` against the model
   * - R10
     - The drop count crossed into core_clk without qualification, so a read
       could see a torn value.
     - Low
     - The drop count is part of the buffer record and crosses with it,
       qualified by the full toggle.
     - Bench runs ``lock`` and ``buffers``: both buffers full, drops checked
   * - R11
     - TopMetal1 is vertical, so a horizontal TopMetal1 trunk from the
       north-west pad cannot be routed.
     - Low
     - A TopMetal1 spine with Metal5 legs and repeaters, counted in the
       insertion budget.
     - Clock tree run and the insertion script
   * - N1
     - After a search the ADC refills the released buffers and then drops
       everything while the engine is idle. A search started a minute later
       takes samples from before the blockage, and LOCK can rise on a state a
       minute old, with the code moved by hundreds of chips.
     - High
     - While the engine is idle and both buffers are full, the core releases
       the older one, so a start finds a snapshot no older than two snapshot
       lengths.
     - Bench run ``buffers``: a start long after both buffers filled,
       SEARCH_TS checked against the bench's own sample count
   * - N2
     - The modem gets a correct phase at a timestamp it cannot relate to the
       present, because the sample counter is internal and LOCK follows one to
       eight verification passes.
     - Medium
     - LOCK rising captures the sample counter through a toggle handshake
       into LOCK_TIME, with a stated error of one adc_clk period after a fixed
       offset of three.
     - Bench run ``lock``: LOCK_TIME against the bench's count at
       ``status_lock`` rising
   * - N3
     - A gap in ``adc_valid`` inside a snapshot shifts the code phase of the
       later samples, and a gap between snapshots makes a count of valid
       samples disagree with time.
     - Medium
     - The decimator phase and the sample counter advance every adc_clk
       period, and an invalid period restarts a partly written snapshot with
       a new timestamp.
     - Bench run ``buffers``: a 100-cycle gap in mid-snapshot, then timestamps
       and a search checked
   * - M1
     - The mutant that inverts ``read_last`` in ``psum_buffer`` at its flop
       output survives every bench run. The inverted flop toggles in every
       cycle, and the lane sideband takes it at slot 1 of each lane, an odd
       number of cycles after the load, where it equals the original flag.
       ``fft_in_last_interval`` differs only if a read starts at slot 0 of a
       lane of a read still running. With free inputs the unit shows this
       after 69 cycles, from two interval ends 33 cycles apart.
     - Low
     - None in the RTL. ``replay`` ends intervals at least 1,024 cycles apart,
       and a read starts 33 cycles after its interval end and runs for 1,008
       cycles, so a read never starts while another runs. The mutant then
       matches the original at every output of ``psum_buffer``, so no test at
       the chip's ports can catch it, and it stays a survivor within the
       mutant bar. This is a gap of the test set, not of the design.
     - Formal run ``tests/formal/run_read_last.sh`` (SymbiYosys, smtbmc with
       z3): the unit counterexample, equivalence of the original and the
       mutant by k-induction under that interval spacing, and the spacing
       proved on ``replay`` with free inputs


Clock gating review
-------------------

The clock gating plan (specification, Clock gating) was reviewed once before
its RTL, from the requirements, the specification and the plan alone. The
review asked about enable timing at gates early in the tree, the first cycle
after each reset and after an engine restart, scan capture and the
bin-to-grid bound. Its findings, G1 to G14, are below with the change they
led to and the test or run that covers each. Where that run has not been
made yet, the last column says so, and the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan gave no budget for a gate's enable. A gate high in the tree
       sees its clock up to 1.5 ns before the flops that launch its enable,
       and cascaded gates need hold at the fast corner too.
     - High
     - Each enable is a function of registers on the gate's input clock,
       checked for setup and hold at the gate's clock pin in every mode at
       both corners. The new gates sit at their sinks, near the leaves.
     - Sign-off slack check (gating checks included) and
       scripts/clock_checks.tcl, which lists each gate's worst setup and hold
       slack in every mode at both corners. On the release 1.1 layout (run
       14), with sign-off's extraction: all 17 gates met, worst setup
       +5.276 ns (func, slow), worst hold +0.510 ns (fast); the sign-off
       slack check passed its 60 items
   * - G2
     - Flat synthesis can merge gates with equal inputs.
     - Medium
     - Every sg13g2_slgcp_1 is kept in synthesis, and each dump gate takes
       its own group's load strobe, a kept register.
     - Gate count in the netlist (scripts/power_window.sh lists every gate it
       sees; the gate bounds name each) and the sign-off equivalence check
   * - G3
     - The lane-0 dump registers sit near the psum port logic, so the
       group-0 gate has spread sinks.
     - Medium
     - The gate sits at the centre of its sinks, and its clock pin is hung
       so that the middle of its flops' arrival range meets the middle of the
       range of the flops outside the bank gates (specification, Clock
       gating). The first layout, which aimed the gate's median flop at the
       mean, missed the scan-mode skew limit (0.645 ns at slow, run 13).
     - Own insertion and skew script at both corners in every mode. On the
       release 1.1 layout (run 14) the scan-mode skew is 0.377 ns at slow and
       0.198 ns at fast, and no dump register ends the range
   * - G4
     - "No gated register needs an edge to leave reset" holds only for
       asynchronous resets, and a simulation whose registers start at 0 sees
       no reset edge at all.
     - High
     - Every gated register has an asynchronous reset, and every new gate is
       also open while its bank's reset is asserted. The first bench run of
       the gated RTL failed on exactly this (configuration registers read 0
       after reset) before the reset term was added.
     - Bench runs ``spi`` and ``resets`` (reset values, engine soft reset)
       and the four-state run
   * - G5
     - No synchronizer, handshake register or crossing toggle may sit behind
       a gate.
     - High
     - The lock-time handshake, the buffer toggles and every ``sync_2ff``
       and ``reset_sync`` stay on their ungated clocks.
     - Sign-off crossings check on the netlist; bench runs ``lock`` and
       ``buffers``
   * - G6
     - The engine gate must be open at the start edge and through the
       drain of the last interval and each grid read.
     - High
     - Unchanged from release 1.0: the enable holds busy, a start, a pending
       grid read and the restart window.
     - Bench runs ``workload``, ``lastpass`` and ``decim`` (full grids
       against the model)
   * - G7
     - The rule "clocked whenever a register would change" fits the exact
       banks (configuration, records, peak table, dump, verification) but
       not the FFT delay lines, which rest on their valid lines.
     - Medium
     - The rules now say which banks rest on valid lines, and drop the
       clause about reads.
     - Bench runs against the model; scripts/gating_compare.sh runs the
       bench with every new gate held open and compares the chip's outputs
       cycle by cycle with the gated run
   * - G8
     - The FFT delay-line gates keep the six-cycle bound only if a line keeps
       shifting until its last valid entry has left.
     - Medium
     - The enable holds while any entry of the line is valid.
     - The six-cycle assertions in ``grid_accum``, on in every bench run
   * - G9
     - The peak-table gate must take the registered flag, and allow
       insertions on consecutive cycles.
     - Medium
     - The enable is the registered flag or the clear, so each offered cell
       loads at the next edge.
     - Bench runs with full peak lists against the model
   * - G10
     - A pulse register set as its gate closes would stay high.
     - Medium
     - The verification enable holds while any of its pulses is high; the
       start pulse stays on core_clk.
     - Bench runs ``lock`` and ``nolock``; the forced-open comparison
   * - G11
     - The soft-reset bits are scan flops and could reset logic in a shift.
     - Medium
     - Already masked by ``test_mode`` (specification, Resets).
     - Scan shift simulation through every chain
   * - G12
     - Chains pass between gated branches of core_clk.
     - Low
     - Every gate is open in scan_shift, so the branches are branches of one
       clock with hold repaired in scan_shift.
     - Sign-off hold in scan_shift at both corners; scan shift simulation
   * - G13
     - Flops behind two gates must still meet 3.5 ns of insertion, and a
       gate cell has weak drive.
     - High
     - Tree buffers are named for their load (specification, Clock gating).
     - Own insertion, skew and clock slew scripts at both corners. On the
       release 1.1 layout (run 14), insertion is 3.257 ns in func and in the
       scan modes at the slow corner (1.346 and 1.409 ns at fast), and the
       sign-off clock slew item reads 122.76 ps against 150 ps
   * - G14
     - The plan gave no estimate of the saving; the engine gate is open
       through the search, so only the new gates and the tree save power.
     - Low
     - The estimate is now made from the power table of release 1.0 over the
       search window.
     - Power run over the search window, side by side with release 1.0:
       34.21 mW against 51.85 mW on the release 1.1 layout (run 14), of
       which the clock trees 6.97 mW against 19.54 mW
