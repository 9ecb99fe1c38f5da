`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 4;
  localparam MAX_CYCLES = 8192;
  localparam MARGIN = 256;         // bits compared beyond the longest chain
  localparam PERIOD = 40.0;        // 25 MHz shift clock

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

  always #(PERIOD / 2) core_clk = ~core_clk;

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

  // SHIFT
  // scan_in changes 5 ns after the rising edge and scan_out is sampled 5 ns
  // before the next one, as a tester would strobe it.
  initial begin
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge core_clk);
      #5;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stimulus[chain][cycle];
      #(PERIOD - 10);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        observed[chain][cycle] = scan_out[chain];
    end
    check;
    $finish;
  end

  // CHECK
  integer errors;
  integer mismatches;
  integer unknowns;
  integer first_bad;
  integer delay;
  integer found;
  integer bit_index;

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
      $display("SCAN TB DONE %0d chains, %0d cycles, %0d failing", CHAINS, cycles, errors);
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
