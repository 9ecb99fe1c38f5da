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


Metal revision review
---------------------

The metal revision of release 1.2 (specification, Revisions) was
reviewed once, before its RTL change and its ECO script were written, from the
requirements, the specification, the change and the spare plan alone. The
review asked about ENG_RST set and cleared around lock events and LOCK_TIME
captures, core reset and the first cycles after it, the test modes, the spares
that the change needs and where they stand, the timing of the changed paths at
both corners, and the layers and masks that the change touches. Its findings,
V1 to V14, are below with the fix that the specification or the ECO now
carries. Distances and delays in the findings are the review's estimates, not
measurements. Where a covering run has not been made, the last column says
so, and the README lists it as open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - CTRL is in the configuration bank, whose gate passes only on a host
       write, so the D pin of ENG_RST equals the value that the bit takes only
       at edges where the gate passes. Between writes the pin can differ from
       ENG_RST. If it carries the held write data, a CTRL write with bit 1 set
       drives it high from the end of the frame until the request reaches the
       core two or three cycles later. A LOCK gated on that pin falls early,
       and a lock event in those cycles is lost.
     - High
     - The specification defines the term as write data bit 1 at an edge
       that writes CTRL and the present ENG_RST at every other edge. The
       flop's D logic holds that value, because its write decode includes
       the request (the clock gate only saves power), so the ECO takes the D
       net and the equivalence check proves the choice.
     - Sign-off equivalence of the revision against the revised RTL (pass,
       run 16), and the bench's lock run with ENG_RST written in the lock
       event's cycle and one cycle after it (pass; each check fails on the
       1.1 RTL)
   * - V2
     - The plan moves every load of the old next-state net of LOCK to the
       gated net. If the lock-time capture request, the latch enable of the
       lock results or the flag behind LOCK_TS hangs on that net, an ENG_RST
       in the lock cycle also drops the capture and the results, against
       Lock-time capture. If flat synthesis folded the LOCK term of
       ``status_irq`` into the interrupt's own logic, no single net carries it
       and the interrupt keeps the bit.
     - High
     - Only the D input of STATUS.LOCK and the LOCK term of ``status_irq``
       move. The ECO lists the loads of the old net on the base and stops if
       the ``status_irq`` register does not take LOCK through that net,
       because the change then needs its own gate in the interrupt term.
     - Sign-off equivalence against the revised RTL (pass, run 16; the
       first ECO without the request mux failed on ``u_reg_file.lock_req``),
       and the lock run with ENG_RST in the lock cycle (pins stay low, lock
       results latched, no capture)
   * - V3
     - When ENG_RST wins over the lock event, LOCK never rises. The interface
       says that LOCK_TS reads VERIFY_TS once LOCK has been raised since the
       last START, and Lock-time capture ties LOCK_TIME to the rising edge of
       ``status_lock``, which does not occur. The testbench cannot tell
       whether LOCK_TS should then read VERIFY_TS or 0, nor what LOCK_TIME
       marks.
     - Medium
     - The specification states that a lock event makes LOCK_TS read
       VERIFY_TS whether or not ENG_RST keeps LOCK at 0. LOCK_TIME is
       captured where LOCK rises, so an overridden event starts no capture
       and LOCK_TIME and LOCK_TIME_VALID keep their values. The base built
       the capture request's toggle from the lock event, so the ECO holds
       that register with a spare mux2 where ENG_RST's next value is 1.
     - Bench lock run, ENG_RST in the lock event's cycle: LOCK_TS,
       LOCK_PHASE and LOCK_INFO latched, LOCK_TIME held, LOCK_TIME_VALID 0
       (pass)
   * - V4
     - An ENG_RST that lands one edge after the lock edge leaves LOCK high for
       one core_clk cycle. ``status_lock`` and ``status_irq`` then carry a
       10 ns pulse into 10 pF. The port budget gives a 20 ns maximum and no
       minimum, and rise and fall differ, so the board may see the pulse
       shortened or not at all, while LOCK_TIME_VALID is set for it.
     - Low
     - The specification states that LOCK can be high for a single core_clk
       cycle, and that the modem must take a lock it did not see at the pin
       from LOCK_TIME_VALID and the lock results.
     - Bench lock run, ENG_RST one cycle after the lock: a one-cycle pulse
       on ``status_lock`` with ``status_irq`` held by SEARCH_DONE, and the
       capture completing (pass). ENG_RST landing two edges and one edge
       before LOCK would rise and at that edge is run too, each with LOCK_TS
       checked against the lock results (pass). Landings further from the
       lock edge were not run
   * - V5
     - A LOCK_TIME capture takes up to about 25 core_clk cycles after LOCK
       rises (four adc_clk periods and the acknowledge). A CTRL write of 0x3
       (ADC_RST and ENG_RST) accepted in that time would clear the capture
       handshake through the ADC soft reset, and an accepted START would
       clear LOCK_TIME_VALID before the capture sets it. The finding assumed
       that BUSY can fall within a capture, which it cannot.
     - Low
     - None needed. BUSY stays 1 from LOCK rising until the verification
       pass has left the grid, which takes the FFT of the lanes above LANES / 2,
       32 cycles a lane: at least 352 cycles at LANES = 24 and 480 at
       LANES = 32. A write that lands during a capture has BUSY judged
       before its own ENG_RST takes effect, so ADC_RST and START in it are
       refused with WRITE_IGNORED. After an ENG_RST that drops BUSY the next
       write lands more than 4 us later. Every capture therefore completes,
       as the interface states (Requests that meet).
     - The FFT read schedule of ``psum_buffer``, the drain of
       ``search_ctrl`` and the refusals of ``reg_file``, read on the RTL.
       The bench's lock run with ENG_RST one cycle after LOCK shows the
       capture completing after ENG_RST has dropped BUSY (pass)
   * - V6
     - A host clear of LOCK and an ENG_RST write cannot land in one cycle,
       because each frame makes one access and two writes land more than
       4 us apart. No lock event can meet the edge at which ENG_RST falls,
       because the sequencers are in reset until then. A core reset during or
       just after ENG_RST clears CTRL and LOCK together, and every input of
       the new gate then comes from reset registers.
     - Low
     - None needed. The frame spacing and the reset values, which the
       revision keeps, settle every case.
     - The existing resets run and the four-state run (pass on the revised
       RTL); no new case was added for it
   * - V7
     - The soft resets are masked in the test modes, but the plan gates LOCK
       with ENG_RST unmasked. In scan_capture a 1 shifted into ENG_RST makes
       LOCK and ``status_irq`` capture 0. An RTL that writes the clear with
       the masked soft reset differs from the ECO whenever ``test_mode`` is
       1, and equivalence fails. The Resets section, which Clock gating cites
       for the mask, does not state it.
     - Medium
     - The specification states the mask in Resets, and that the LOCK clear
       is a next-state term, not a reset, and is not masked by
       ``test_mode``. The ECO then adds no load to the ``test_mode`` tree. In
       scan_shift the flops take their scan inputs and no spare is on a
       chain, so shift is unchanged.
     - Sign-off equivalence, compared with ``scan_en`` at 0 (pass, run 16),
       the scan shift simulation (pass), and the proof of the clear on the
       register file with every input free, ``test_mode`` and the lock event
       included (tests/formal/run_eng_rst_lock.sh, k-induction, pass). A
       bench run in scan_capture was not made
   * - V8
     - The interface says only that a crossing is seen within three cycles,
       not at which core_clk edge a write lands after its 40th SCLK rising
       edge. The bench then cannot aim ENG_RST at the lock edge. A one-cycle
       pulse on ``status_lock`` fits both ENG_RST landing one edge late and a
       mutant in which the event wins or the clear uses the ENG_RST output,
       so those mutants survive. The interface also says that a host access
       in the first cycle after ENG_RST falls is served, but at the minimum
       frame timing the next request comes about 95 core_clk cycles later.
     - Medium
     - The interface names the next frame as the first access after ENG_RST
       falls. The bench aims ENG_RST at the lock edge by watching the
       request inside the chip, and checks only registers and pins.
     - Bench lock run, with the ENG_RST write placed on the lock cycle
       from the pins alone (pass), and sign-off mutants on the revised RTL
       (100%, control 95%). A hand-made mutant of the hold term (ENG_RST's
       next value without its hold, so the clear acts only in the write's
       cycle) survives the bench, since in the functional mode the sequencers
       are in reset while ENG_RST is 1. The register file proof with a free
       lock event refutes it with a counterexample and passes on the design
       (tests/formal/run_eng_rst_lock.sh, in ``make test``)
   * - V9
     - Neither document defines ``host_req``, ``host_write`` or the address
       register, or the edge at which the read-data register loads. If it
       loads one edge after the request, the forced bits land on the wrong
       edge. The read before then gets bits 1 and 0 overwritten, and the ID
       read still returns revision 1. READ0 also has to match exactly the
       condition under which the base selects the ID, or other reads change.
     - Medium
     - The specification names the request, write flag and address
       registers and the edge at which read data loads. The ECO finds every
       register by its name, and the equivalence check proves the patched
       read-data inputs against the revised RTL.
     - Sign-off equivalence against the revised RTL (pass, run 16), and
       the ID check in every bench run (pass)
   * - V10
     - READ0 has nine literals, eight inverted, so the listed kinds need
       eight two-input gates for it and two more for bits 0 and 1, ten in all
       (for example two each of nor2, or2, and2, a21o as an OR, and mux2
       with one input left on its tie). A cluster holds one of each, so the
       ID change uses two clusters. LOCK needs an AND with an inverted input
       (inv and and2, or mux2) and, with the select of V1, another mux2, so
       a third cluster near STATUS and CTRL. The spread guarantees one
       cluster within 150 um of each register, not two. With cover diamonds
       of 125 um the next cluster is about 250 um away, and the nine inputs
       come from SPI and core registers that need not share one diamond.
     - Medium
     - The ECO chooses clusters by the pins of each change rather than by one
       register, and lifts dont_touch only from the spares it uses and their
       tie nets. The specification states the 150 um bound per register and
       not per fix.
     - Spare spread on the base (141.9 um worst, run 15), and the spares
       used by the ECO: 13 of four clusters, at most 236 um from the centre
       of the cells each joins (run 16)
   * - V11
     - The address path to read-data bits 0 and 1 crosses five spares, the
       request path two and the LOCK path up to three, each a _1 cell
       driving 150 to 250 um. At a few tenths of a nanosecond a stage at
       slow this adds up to about 2 ns, which fits the period only if the
       base paths into those bits have that slack, and the plan gives none.
       The new loads also slow ``host_req`` and the old LOCK net toward
       their other loads, the configuration gate's enable among them. For
       hold, ENG_RST behind the configuration gate reaches STATUS.LOCK on the
       ungated clock through one or two spares, a short path between two
       clock branches, and the ECO cannot add a hold buffer.
     - Medium
     - Sign-off times every changed path in all three modes at both corners
       on the revision, and the run record lists the changed endpoints. A
       hold miss there would be mended only with spare inverter pairs or a
       longer route, so the hold buffer share stays as on the base.
     - Sign-off setup and hold in every mode at both corners on the
       revision (worst +1.415 and +0.087 ns, run 16), and the changed-path
       timing script: worst setup +3.926 ns and hold +0.282 ns through the
       spares
   * - V12
     - The value ENG_RST takes at a write edge is the SPI-held write data, so
       the LOCK change adds paths from the spi_sclk domain into STATUS.LOCK
       and ``status_irq``, endpoints that no SPI path reached before. READ0
       adds gates on the paths from the held address and write flag into
       read data. In func these are covered only if the SPI crossing
       exception reaches the new endpoints. In scan_capture the SPI flops run
       on core_clk, so the same paths are single-cycle paths at 10 ns.
     - Medium
     - The revision's constraints cover the new endpoints under the existing
       written reason (held data stable while the request crosses), and the
       crossings check accepts them as qualified by the request. In
       scan_capture they are timed for setup and hold like any core_clk
       path.
     - Sign-off crossings (14 of 14) and constrained (26 of 26) on the
       revision, and the changed-path timing in scan_capture at both
       corners (run 16)
   * - V13
     - Clock nets above the leaves route on Metal2 to Metal5 like signals,
       and the plan lets the router change other nets where it must. A
       reroute of a clock net or of the Metal5 trunk leg moves insertion and
       skew. Antenna repair by diode insertion adds a cell, which the
       revision forbids, so a long new route to a spare input can be fixed
       only by a change of layer.
     - Medium
     - The ECO routes on Metal2 to Metal5, below the trunk's spine and the
       power straps, and stops on any antenna fault instead of adding a
       diode. Clock nets are not fixed against rip-up; the frozen clock-tree
       check and the insertion and skew script show whether any moved.
     - Sign-off frozen (clock tree, base layers) and antenna checks (pass),
       and the insertion and skew script in every mode at both corners
       (within 3 ps of the base, run 16). The router rewrote 35 clock nets'
       wires (README, Open)
   * - V14
     - The plan names no layers and keeps unchanged ones only where the
       router allows. A spare's pins are on Metal1 and its tie connection
       must be cut, so Metal1 and Via1 change in nearly every case, and a
       router free to use Metal1 to Metal5 can change nine masks (Metal1 to
       Metal5, Via1 to Via4). Metal fill is not mentioned. If the GDS step
       fills the revision afresh, the fill on TopMetal1 and TopMetal2 changes
       and their masks with it.
     - High
     - The ECO's router stays on Metal2 to Metal5, so TopVia1, TopMetal1,
       TopVia2 and TopMetal2 are held, and the frozen check names them. The
       fill of each metal layer is drawn from that layer's own shapes, so a
       layer without a changed wire gets the same fill. The layers that do
       change are the revision's masks, listed by the GDS comparison.
     - The GDS layer comparison against the base (run 16): Metal1 to
       Metal5 and Via1 to Via4 changed with their fill, TopVia1, TopMetal1,
       TopVia2, TopMetal2 and the front-end layers unchanged; sign-off DRC
       on the revision (clean). Holding Metal4 and Metal5 is open
