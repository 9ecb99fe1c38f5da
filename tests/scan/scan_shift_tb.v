`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 4;
  localparam MAX_CYCLES = 8192;
  localparam MARGIN = 256;         // bits compared beyond the longest chain
  localparam PERIOD = 40.0;        // 25 MHz shift clock
  localparam SHIFT_OUTPUT_MAX = 8.0;
  localparam CAPTURE_PERIOD = 10.0;
  localparam CAPTURE_OUTPUT_MAX = 2.0;
  localparam CAPTURE_MULTICYCLE = 2;
  localparam CAPTURES = 3;
  localparam UNLOAD_CYCLES = 4;    // shift cycles after each capture

  // PORTS
  // spi_cs_n high clears the SPI bit counter and input shift register
  // asynchronously, and test_mode does not bypass that reset, so the tester
  // must hold spi_cs_n low for the whole shift. adc_clk and spi_sclk stay low
  // while the test clock muxes select core_clk.
  reg        core_clk = 1'b0;
  reg        core_rst_n = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg        adc_clk = 1'b0;
  reg        adc_valid = 1'b0;
  reg  [7:0] adc_i = 8'd0;
  reg  [7:0] adc_q = 8'd0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b0;
  reg        spi_mosi = 1'b0;
  reg  [3:0] scan_in = 4'd0;
  wire       spi_miso;
  wire       status_irq;
  wire       status_lock;
  wire [3:0] scan_out;

  omegna_acq dut (
    .adc_clk     (adc_clk),
    .adc_valid   (adc_valid),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .status_irq  (status_irq),
    .status_lock (status_lock),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The shift and capture loops below drive core_clk themselves, since the
  // capture pulse is at the functional period and the clock then stops.

  // EXPECTED LATENCY
  // One plusarg per chain, in shift cycles. A negative value marks a chain
  // that the chain report and the netlist could not give.
  integer latency [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer cycle;
  integer longest;
  integer argument;
  integer present;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      argument = -1;
      case (chain)
        0: present = $value$plusargs("latency0=%d", argument);
        1: present = $value$plusargs("latency1=%d", argument);
        2: present = $value$plusargs("latency2=%d", argument);
        3: present = $value$plusargs("latency3=%d", argument);
      endcase
      latency[chain] = argument;
      if (latency[chain] > longest)
        longest = latency[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN TB ERROR longest chain %0d exceeds the testbench limit", longest);
      $finish;
    end
  end

  // PATTERN
  // Each chain gets a lone one in zeros, a lone zero in ones and then a
  // PRBS-15 sequence from its own seed, so data crossing between chains
  // shows as wrong data.
  reg [MAX_CYCLES-1:0] stimulus [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] observed [0:CHAINS-1];
  reg [14:0] prbs;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      prbs = 15'h1234 + 15'd977 * chain;
      for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
        if (cycle < 64)
          stimulus[chain][cycle] = (cycle == 16 + 8 * chain);
        else if (cycle < 128)
          stimulus[chain][cycle] = (cycle != 80 + 8 * chain);
        else begin
          stimulus[chain][cycle] = prbs[14];
          prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
        end
      end
    end
  end

  // OUTPUT EVENTS
  // Zero-delay cells change an output only at a clock edge. A change at any
  // other time, or after the launching edge and before the strobe, means the
  // tester would read a value other than the one the edge launched.
  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  realtime output_change [0:CHAINS];
  integer strobe_errors = 0;
  integer errors;
  integer mismatches;
  integer unknowns;
  integer first_bad;
  integer delay;
  integer found;
  integer bit_index;
  integer strobes = 0;
  integer output_index;

  always @(core_clk) begin
    last_edge = $realtime;
    if (core_clk)
      last_rise = $realtime;
  end

  always @(scan_out[0]) output_change[0] = $realtime;
  always @(scan_out[1]) output_change[1] = $realtime;
  always @(scan_out[2]) output_change[2] = $realtime;
  always @(scan_out[3]) output_change[3] = $realtime;
  always @(spi_miso) output_change[CHAINS] = $realtime;

  function [8*12-1:0] output_name(input integer index);
    begin
      case (index)
        0: output_name = "scan_out[0]";
        1: output_name = "scan_out[1]";
        2: output_name = "scan_out[2]";
        3: output_name = "scan_out[3]";
        default: output_name = "spi_miso";
      endcase
    end
  endfunction

  // The strobe must fall inside the window that the constraints of the mode
  // time: no earlier than the required time after the last rising edge, and
  // with every output unchanged since the last clock edge.
  task check_strobe(input realtime required, input [8*8-1:0] phase);
    begin
      strobes = strobes + 1;
      if ($realtime - last_rise < required) begin
        strobe_errors = strobe_errors + 1;
        if (strobe_errors <= 10)
          $display("SCAN TB FAIL strobe in %0s at %0.3f ns is %0.3f ns after the launching edge, before the %0.3f ns that the constraints allow",
                   phase, $realtime, $realtime - last_rise, required);
      end
      for (output_index = 0; output_index <= CHAINS; output_index = output_index + 1)
        if (output_change[output_index] > last_edge) begin
          strobe_errors = strobe_errors + 1;
          if (strobe_errors <= 10)
            $display("SCAN TB FAIL strobe in %0s at %0.3f ns: %0s changed at %0.3f ns, after the last clock edge at %0.3f ns",
                     phase, $realtime, output_name(output_index), output_change[output_index], last_edge);
        end
    end
  endtask

  // SHIFT
  // scan_in changes 5 ns after the rising edge and scan_out is sampled 5 ns
  // before the next one, as a tester would strobe it.
  task shift_cycle(input integer index, input integer record);
    begin
      core_clk = 1'b1;
      #5;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stimulus[chain][index % MAX_CYCLES];
      #(PERIOD / 2 - 5);
      core_clk = 1'b0;
      #(PERIOD / 2 - 5);
      check_strobe(PERIOD - SHIFT_OUTPUT_MAX, "shift");
      if (record)
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          observed[chain][index] = scan_out[chain];
      #5;
    end
  endtask

  // CAPTURE
  // The tester pulses core_clk once at the capture period with scan_en low,
  // holds the clock low, raises scan_en and strobes scan_out and spi_miso
  // capture_strobe ns after the capture edge, at the strobe point of the
  // following shift cycle, whose first edge comes one shift period after the
  // capture edge. The multicycle paths of the scan capture constraints rely on
  // this strobe: it must come no earlier than two capture periods less the
  // output delay after the capture edge, and the outputs must still hold the
  // value that the capture edge launched (spi_miso and falling-edge chain
  // ends launch on the falling edge of the pulse).
  integer capture_strobe;
  integer capture;
  integer unload;
  integer capture_unknowns = 0;
  reg [CHAINS:0] launched;
  reg [CHAINS:0] strobed;

  task capture_cycle;
    begin
      #10;
      scan_en = 1'b0;
      #(PERIOD - 10);
      fork
        begin
          core_clk = 1'b1;
          #(CAPTURE_PERIOD / 2);
          core_clk = 1'b0;
        end
        begin
          #(CAPTURE_PERIOD / 2 + 0.001);
          launched = {spi_miso, scan_out};
        end
        begin
          #(CAPTURE_PERIOD);
          scan_en = 1'b1;
        end
        begin
          #(capture_strobe);
          check_strobe(CAPTURE_MULTICYCLE * CAPTURE_PERIOD - CAPTURE_OUTPUT_MAX, "capture");
          strobed = {spi_miso, scan_out};
        end
        #(PERIOD);
      join
      if (strobed !== launched) begin
        strobe_errors = strobe_errors + 1;
        $display("SCAN TB FAIL capture %0d: strobed {spi_miso, scan_out} = %b, the capture edge launched %b",
                 capture, strobed, launched);
      end
      for (output_index = 0; output_index <= CHAINS; output_index = output_index + 1)
        if (strobed[output_index] !== 1'b0 && strobed[output_index] !== 1'b1)
          capture_unknowns = capture_unknowns + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("capture_strobe=%d", capture_strobe))
      capture_strobe = 35;
    if (capture_strobe >= PERIOD) begin
      $display("SCAN TB ERROR capture strobe %0d ns is not before the first shift edge at %0.1f ns", capture_strobe, PERIOD);
      $finish;
    end
    #1;
    #(PERIOD / 2 - 1);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      shift_cycle(cycle, 1);
    check;
    for (capture = 0; capture < CAPTURES; capture = capture + 1) begin
      capture_cycle;
      for (unload = 0; unload < UNLOAD_CYCLES; unload = unload + 1)
        shift_cycle(cycles + unload, 0);
    end
    if (strobe_errors == 0)
      $display("SCAN TB PASS strobes: %0d shift and capture strobes in their windows, %0d captures strobed at %0d ns after the capture edge hold the launched value (%0d unknown bits)",
               strobes, CAPTURES, capture_strobe, capture_unknowns);
    else
      errors = errors + 1;
    $display("SCAN TB DONE %0d chains, %0d cycles, %0d failing", CHAINS, cycles, errors);
    $finish;
  end

  // CHECK
  task check;
    begin
      errors = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (latency[chain] < 0) begin
          $display("SCAN TB FAIL chain %0d: no expected latency (chain missing from the report or netlist)", chain);
          errors = errors + 1;
        end
        mismatches = 0;
        unknowns = 0;
        first_bad = -1;
        for (bit_index = (latency[chain] < 0 ? 0 : latency[chain]); bit_index < cycles; bit_index = bit_index + 1) begin
          if (observed[chain][bit_index] !== 1'b0 && observed[chain][bit_index] !== 1'b1)
            unknowns = unknowns + 1;
          if (latency[chain] >= 0 && observed[chain][bit_index] !== stimulus[chain][bit_index - latency[chain]]) begin
            mismatches = mismatches + 1;
            if (first_bad < 0)
              first_bad = bit_index;
          end
        end
        if (latency[chain] >= 0 && mismatches == 0 && unknowns == 0) begin
          $display("SCAN TB PASS chain %0d: scan_out is scan_in delayed by %0d cycles over %0d bits",
                   chain, latency[chain], cycles - latency[chain]);
        end else begin
          errors = errors + 1;
          find_delay;
          if (latency[chain] >= 0)
            $display("SCAN TB FAIL chain %0d: %0d of %0d bits wrong, %0d unknown, first at cycle %0d (got %b)",
                     chain, mismatches, cycles - latency[chain], unknowns, first_bad, observed[chain][first_bad]);
          if (found >= 0 && latency[chain] >= 0)
            $display("SCAN TB FAIL chain %0d: output fits a delay of %0d cycles, expected %0d (%s chain)",
                     chain, found, latency[chain], (found > latency[chain] ? "long" : "short"));
          else if (found >= 0)
            $display("SCAN TB FAIL chain %0d: output fits a delay of %0d cycles", chain, found);
          else
            $display("SCAN TB FAIL chain %0d: no delay fits the output, so the chain is broken", chain);
        end
      end
    end
  endtask

  // The smallest delay at which at least 64 output bits, all known, match the
  // input, used only to say how a failing chain is wrong.
  task find_delay;
    begin
      found = -1;
      for (delay = 0; delay + 64 <= cycles && found < 0; delay = delay + 1) begin
        found = delay;
        for (bit_index = delay; bit_index < cycles && found >= 0; bit_index = bit_index + 1)
          if (observed[chain][bit_index] !== stimulus[chain][bit_index - delay])
            found = -1;
      end
    end
  endtask

endmodule
