Second routed chip: balanced tree, gated scan outputs, pin-based budgets
=======================================================================

This run took the whole flow again with the fixes from the sign-off of run
03 and the tree of run 04: the chain ends reach their pads through an AND
with test_mode, every port budget counts from the clock's edge at its pin,
the MISO strobe in scan capture is one period late, the SRAM pins hang on
copies of the engine gate, the ungated flops are balanced against the engine
flops, early branches that find no late enough tap are padded, and clock
nets over a fanout of 8 are split. It ran in the flow variant ``pass3`` on
4 threads (2 through placement) beside the sign-off of run 03.

A first attempt of this run also timed the scan enable and the ADC and SPI
inputs from the pin in the flow's own SDC. Hold repair after the tree then
met 728 failing endpoints, mostly scan enable pins and pad-driven ADC inputs,
and inserted no buffer at all::

    [INFO RSZ-0046] Found 728 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.1% |  -1.009 | -13.723 | u_adc_frontend.pad_q[5]$_DFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow's SDC now times the scan enable from the mean flop arrival again
and leaves the ADC and SPI inputs at their functional budgets, and the run
was restarted from the tree on the same placement::

    Clock: 11 balancing buffers, engine flops 3.166 ns, ungated flops 3.176 ns
    Clock: u_clock_ctrl.u_adc_clk_mux.u_cell/A1 target 1.441 ns, 1 tries, 4 padding buffers
    Clock: 2 buffers split clock nets over a fanout of 8
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 94 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner, func)
     - Run 03
     - This run
   * - Setup WNS, TNS
     - +0.979 ns, 0
     - +1.058 ns, 0
   * - Hold WNS, TNS (slow and fast)
     - +0.036 ns, 0
     - -0.005 ns, -0.008 ns
   * - Hold buffers (own script)
     - 
     - 156, 0.43% of cell area
   * - Standard-cell area
     - 588,368 um2
     - 585,683 um2
   * - Utilization (own script)
     - 52.8%
     - 52.68%
   * - Overflow, router violations, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Slew violations in the flow's report
     - 11
     - 120

The slew count rose because the six gate copies take their SCE input from
the test_mode pad net, which the pad now drives to six distant SRAMs and the
four scan output gates (2.9 ns of slew). The net is constant in every mode,
but the electrical check counts it. A gate copy also drives its SRAM clock
pin directly, and psum1 A_CLK sees 1.03 ns against the SRAM's 0.6 ns.
Both want a buffer: one on test_mode for the copies, one after each copy.

Not rerun here: the pad straps were narrowed to 24 um and kept clear of
pdngen's vias and of the ring after this run's placement, and were checked
for shorts between VDD and VSS only, not yet by the deck.

Sign-off of this layout (``signoff run signoff/omegna_acq.toml -D
variant=pass3 -j 6``, extra DRC rules left out) gave 25 checks passed and
fails in slack, electrical, routing, drc and record, each listed in
signoff/pending. LVS, the grid, IR drop, power, crossings, equivalence, the
gate-level runs, clocks, sdc and constrained passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - slow
     - typical
     - fast
   * - Setup WNS, func
     - +0.876 ns
     - +2.922 ns
     - +3.586 ns
   * - Hold WNS, func
     - -0.061 ns
     - +0.019 ns
     - +0.036 ns
   * - Setup WNS, scan_shift
     - +1.945 ns
     - +5.186 ns
     - +7.066 ns
   * - Setup WNS, scan_capture
     - -2.958 ns
     - +1.211 ns
     - +3.175 ns
   * - Hold WNS, scan_shift and scan_capture
     - -2.100 ns
     - -1.347 ns
     - -0.920 ns
   * - Mean core_clk arrival, func
     - 2.49 ns
     - 1.61 ns
     - 1.10 ns

Own scripts on the same layout and parasitics: insertion 2.88 ns and skew
0.38 ns in func at slow (1.27 ns and 0.16 ns fast), 3.20 ns and 0.78 ns in
the scan modes at slow, where the falling-edge MISO flops arrive last.
Utilization 52.68%, hold buffers 0.43% of cell area. The SRAM clock pins sit
0.63 to 1.22 ns ahead of their launching flops at slow and 0.27 to 0.53 ns at
fast. Power is 7.62 mW on the workload and the static drop 1.65 mV (0.14%)
with the sixteen core supply pads as the only sources. DRC left 48 markers:
density (Activ 31.0%, GatPoly 11.4%, Metal1 33.3%, Metal2 29.6%, 12 windows)
and 32 at the pad straps.
