module omegna_acq_tb;

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h03;
  localparam logic [6:0] ADDR_ADC_CFG = 7'h04;
  localparam logic [6:0] ADDR_NCO_FREQ = 7'h05;
  localparam logic [6:0] ADDR_CODE_TAPS = 7'h06;
  localparam logic [6:0] ADDR_CODE_FILL = 7'h07;
  localparam logic [6:0] ADDR_CODE_LEN = 7'h08;
  localparam logic [6:0] ADDR_CODE_BASE = 7'h09;
  localparam logic [6:0] ADDR_SEARCH_CFG = 7'h0A;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h0B;
  localparam logic [6:0] ADDR_VERIFY_THRESHOLD = 7'h0C;
  localparam logic [6:0] ADDR_SEARCH_TS = 7'h10;
  localparam logic [6:0] ADDR_SEARCH_DROP = 7'h11;
  localparam logic [6:0] ADDR_VERIFY_TS = 7'h12;
  localparam logic [6:0] ADDR_VERIFY_DROP = 7'h13;
  localparam logic [6:0] ADDR_PEAK_COUNT = 7'h14;
  localparam logic [6:0] ADDR_PEAK0 = 7'h18;
  localparam logic [6:0] ADDR_LOCK_PHASE = 7'h20;
  localparam logic [6:0] ADDR_LOCK_INFO = 7'h21;
  localparam logic [6:0] ADDR_LOCK_TS = 7'h22;
  localparam logic [6:0] ADDR_LOCK_TIME = 7'h23;
  localparam logic [6:0] ADDR_GRID_PTR = 7'h30;
  localparam logic [6:0] ADDR_GRID_DATA = 7'h31;

  localparam logic [31:0] CTRL_ADC_RST = 32'h0000_0001;
  localparam logic [31:0] CTRL_ENG_RST = 32'h0000_0002;
  localparam logic [31:0] CTRL_VERIFY_EN = 32'h0000_0004;
  localparam logic [31:0] CTRL_START = 32'h0000_0100;

  localparam logic [31:0] SEARCH_DONE = 32'h0000_0001;
  localparam logic [31:0] LOCK = 32'h0000_0002;
  localparam logic [31:0] NO_LOCK = 32'h0000_0004;
  localparam logic [31:0] DROP = 32'h0000_0008;
  localparam logic [31:0] WRITE_IGNORED = 32'h0000_0010;
  localparam logic [31:0] EVENTS = 32'h0000_001F;
  localparam logic [31:0] BUSY = 32'h0000_0100;
  localparam logic [31:0] VERIFYING = 32'h0000_0200;
  localparam logic [31:0] BUF0_FULL = 32'h0000_0400;
  localparam logic [31:0] BUF1_FULL = 32'h0000_0800;
  localparam logic [31:0] LOCK_TIME_VALID = 32'h0000_1000;

  // BUS TIMING
  localparam real SPI_HALF = 50.0;
  localparam real SPI_LEAD = 50.0;
  localparam real SPI_LAG = 50.0;
  localparam real SPI_CS_HIGH = 100.0;
  localparam real SPI_CS_RESET = 50.0;
  localparam real SPI_MOSI_DELAY = 20.0;
  localparam real SPI_FRAME_TO_LAST_EDGE = SPI_LEAD + 39 * 2 * SPI_HALF;
  localparam real ADC_HALF = 25.0;
  localparam real ADC_LAUNCH = 5.0;
  localparam real CORE_RESET = 100.0;
  localparam real ADC_RST_LATENCY = 40.0;   // last SCLK edge of a CTRL write to the register, about four core cycles

  // The front end leaves its reset two adc_clk edges after ADC_RST falls (the two flops of its reset_sync), so with the
  // clock stopped during the release the third edge after the restart is capture edge 0.
  localparam int ADC_SYNC_EDGES = 2;

  localparam int SNAPSHOT = 4096;
  localparam int MAX_LINES = 65536;
  localparam logic [39:0] LIST_END = 40'hFF_FFFF_FFFF;

  // PADS
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic adc_clk = 0;
  logic adc_valid = 0;
  logic [7:0] adc_i = 0;
  logic [7:0] adc_q = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_in = 0;
  wire spi_miso;
  wire status_irq;
  wire status_lock;
  wire [3:0] scan_out;

  omegna_acq dut (
    .adc_clk,
    .adc_valid,
    .adc_i,
    .adc_q,
    .core_clk,
    .core_rst_n,
    .spi_sclk,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .status_irq,
    .status_lock,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // RUN STATE
  string test_name = "workload";
  int seed = 1;
  int checks = 0;
  int failures = 0;
  int lanes = 32;
  logic [31:0] random_state = 32'h2545_F491;

  // CORE CLOCK
  real core_period = 10.0;
  longint core_cycles = 0;
  bit core_hold = 0;   // holds core_clk low from its next falling edge

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (!(core_hold && !core_clk)) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) core_cycles = core_cycles + 1;

  // STATUS PIN MONITORS
  longint irq_rise_cycle = 0;
  longint irq_fall_cycle = 0;
  int irq_rise_edge = 0;
  longint lock_rise_cycle = 0;
  longint lock_fall_cycle = 0;
  int lock_rise_edge = 0;
  int lock_rises = 0;

  always @(posedge status_irq) begin
    irq_rise_cycle = core_cycles;
    irq_rise_edge = adc_edge;
  end

  always @(negedge status_irq) irq_fall_cycle = core_cycles;

  always @(posedge status_lock) begin
    lock_rise_cycle = core_cycles;
    lock_rise_edge = adc_edge;
    lock_rises = lock_rises + 1;
  end

  always @(negedge status_lock) lock_fall_cycle = core_cycles;

  // scan_out stays low in func mode.
  int scan_out_cycles = 0;
  int scan_out_high = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && !test_mode) begin
      scan_out_cycles = scan_out_cycles + 1;
      if (scan_out != 0) scan_out_high = scan_out_high + 1;
    end
  end

  // CHECKS
  function automatic void check(string what, logic [31:0] got, logic [31:0] expected);
    checks = checks + 1;
    if (got === expected) begin
      $display("  ok   %s = 0x%08h", what, got);
    end else begin
      failures = failures + 1;
      $display("  FAIL %s = 0x%08h, expected 0x%08h", what, got, expected);
    end
  endfunction

  function automatic void check_range(string what, longint got, longint low, longint high);
    checks = checks + 1;
    if (got >= low && got <= high) begin
      $display("  ok   %s = %0d (%0d to %0d)", what, got, low, high);
    end else begin
      failures = failures + 1;
      $display("  FAIL %s = %0d, expected %0d to %0d", what, got, low, high);
    end
  endfunction

  function automatic void check_true(string what, bit good, string detail);
    checks = checks + 1;
    if (good) begin
      $display("  ok   %s%s", what, detail);
    end else begin
      failures = failures + 1;
      $display("  FAIL %s%s", what, detail);
    end
  endfunction

  // Summary line of a group whose members were counted one by one.
  function automatic void summary(bit good, string text);
    if (good) $display("  ok   %s", text);
    else $display("  FAIL %s", text);
  endfunction

  task automatic finish_run();
    if (failures == 0 && checks > 0) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed in test %s", failures, checks, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string why);
    failures = failures + 1;
    $display("  FAIL %s", why);
    finish_run();
  endtask

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ADC CLOCK
  bit adc_enable = 1;
  bit adc_stopped = 1;
  bit adc_on_core = 0;   // test mode: the stream follows core_clk

  initial forever begin
    adc_stopped = 1;
    wait (adc_enable);
    adc_stopped = 0;
    #(ADC_HALF) adc_clk = 1;
    #(ADC_HALF) adc_clk = 0;
  end

  // ADC STREAM
  // The stream is a list of segments: IDLE lines have adc_valid low, CASE lines come from the case's adc.hex, NOISE lines
  // are valid random samples and ZERO lines valid zero samples. A segment of -1 lines lasts until the list is replaced.
  typedef enum int {IDLE, CASE, NOISE, ZERO} source_t;
  int plan_source [$];
  int plan_lines [$];
  bit plan_mark [$];
  int adc_edge = -1000000;   // capture edge index of the latest adc_clk rising edge
  int mark_edge = -1;        // capture edge of the first line of the marked segment
  int case_edge = -1;        // capture edge of the case's first line
  int case_line = 0;

  function automatic void plan_clear();
    mark_edge = -1;
    plan_source.delete();
    plan_lines.delete();
    plan_mark.delete();
  endfunction

  function automatic void plan_add(source_t source, int lines, bit mark = 0);
    plan_source.push_back(source);
    plan_lines.push_back(lines);
    plan_mark.push_back(mark);
  endfunction

  function automatic logic [16:0] next_line(int capture_edge);
    logic [16:0] word = 0;
    while (plan_lines.size() != 0 && plan_lines[0] == 0) begin
      void'(plan_source.pop_front());
      void'(plan_lines.pop_front());
      void'(plan_mark.pop_front());
    end
    if (capture_edge < 0 || !(adc_enable || adc_on_core) || plan_lines.size() == 0) return 0;
    if (plan_mark[0]) begin
      mark_edge = capture_edge;
      plan_mark[0] = 0;
    end
    case (plan_source[0])
      CASE: begin
        if (case_line == 0) case_edge = capture_edge;
        word = case_adc[case_line];
        case_line = case_line + 1;
      end
      NOISE: word = {1'b1, next_random()[15:0]};
      ZERO: word = {1'b1, 16'h0000};
      default: word = 0;
    endcase
    if (plan_lines[0] > 0) plan_lines[0] = plan_lines[0] - 1;
    return word;
  endfunction

  // A line is launched after the rising edge before the one that samples it.
  always @(posedge adc_clk) begin
    adc_edge = adc_edge + 1;
    #(ADC_LAUNCH);
    {adc_valid, adc_i, adc_q} = next_line(adc_edge + 1);
  end

  // In test mode the front end samples the pads on core_clk, and lines are launched 1 ns after its rising edge.
  always @(posedge core_clk) begin
    if (adc_on_core) begin
      adc_edge = adc_edge + 1;
      #1;
      {adc_valid, adc_i, adc_q} = next_line(adc_edge + 1);
    end
  end

  task automatic adc_stop();
    adc_enable = 0;
    wait (adc_stopped);
    #(ADC_HALF);
    {adc_valid, adc_i, adc_q} = 0;
  endtask

  task automatic wait_edge(int capture_edge);
    while (adc_edge < capture_edge) begin
      @(posedge adc_clk);
      #1;
    end
  endtask

  // SPI HOST
  realtime spi_cs_rise_time = 0;
  real spi_cs_high = SPI_CS_HIGH;
  int spi_edge = 0;                // rising edges so far in the current frame
  longint spi_last_edge_cycle = 0; // core_clk edges counted at the last rising SCLK edge
  realtime spi_last_edge_time = 0;
  int spi_last_edge_adc = 0;
  int miso_frames = 0;
  int miso_errors = 0;

  // Mode 0, most significant bit first, at the minimum lead, lag and CS-high times. A nonzero stop ends the frame
  // after that many rising edges.
  task automatic spi_frame(input int bits, input logic [47:0] mosi_bits, output logic [47:0] miso_bits, input int stop = 0);
    int length = (stop > 0) ? stop : bits;
    miso_bits = 0;
    if ($realtime < spi_cs_rise_time + spi_cs_high) #(spi_cs_rise_time + spi_cs_high - $realtime);
    spi_cs_high = SPI_CS_HIGH;
    spi_edge = 0;
    spi_cs_n = 0;
    spi_mosi = mosi_bits[bits - 1];
    #(SPI_LEAD);
    for (int n = 0; n < length; n++) begin
      spi_sclk = 1;
      miso_bits[bits - 1 - n] = spi_miso;
      spi_edge = n + 1;
      spi_last_edge_cycle = core_cycles;
      spi_last_edge_time = $realtime;
      spi_last_edge_adc = adc_edge;
      #(SPI_HALF);
      spi_sclk = 0;
      if (n + 1 < length) begin
        #(SPI_MOSI_DELAY);
        spi_mosi = mosi_bits[bits - 2 - n];
        #(SPI_HALF - SPI_MOSI_DELAY);
      end
    end
    #(SPI_LAG);
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_cs_rise_time = $realtime;
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(40, {8'h00, 1'b0, addr, data}, miso_bits);
  endtask

  // MISO must be low through the command and dummy bytes. The bit sampled at the first rising edge is left out: it
  // was launched by the previous frame, and no path runs from spi_cs_n to spi_miso.
  task automatic reg_read(input logic [6:0] addr, output logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(48, {1'b1, addr, 40'h0}, miso_bits);
    data = miso_bits[31:0];
    miso_frames = miso_frames + 1;
    if (miso_bits[46:32] != 0) begin
      miso_errors = miso_errors + 1;
      if (miso_errors <= 4) $display("  FAIL MISO high during the command or dummy byte of a read of 0x%02h: 0x%04h", addr, miso_bits[47:32]);
    end
  endtask

  // Starts the frame at a given time, so that its last rising edge falls at edge_time.
  task automatic reg_write_at(input realtime edge_time, input logic [6:0] addr, input logic [31:0] data);
    if (edge_time - SPI_FRAME_TO_LAST_EDGE < spi_cs_rise_time + SPI_CS_HIGH || edge_time - SPI_FRAME_TO_LAST_EDGE < $realtime)
      abort_run($sformatf("write at %0t cannot be placed", edge_time));
    #(edge_time - SPI_FRAME_TO_LAST_EDGE - $realtime);
    reg_write(addr, data);
  endtask

  // Starts a read frame so that its 8th rising edge, after which the register is fetched, falls at fetch_time.
  task automatic reg_read_at(input realtime fetch_time, input logic [6:0] addr, output logic [31:0] data);
    realtime frame_time = fetch_time - SPI_LEAD - 14 * SPI_HALF;
    if (frame_time < spi_cs_rise_time + SPI_CS_HIGH || frame_time < $realtime)
      abort_run($sformatf("read at %0t cannot be placed", fetch_time));
    #(frame_time - $realtime);
    reg_read(addr, data);
  endtask

  task automatic expect_reg(string what, logic [6:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(addr, value);
    check(what, value & mask, expected & mask);
  endtask

  // REGISTER TABLE
  function automatic string reg_name(logic [6:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_IRQ_EN: return "IRQ_EN";
      ADDR_ADC_CFG: return "ADC_CFG";
      ADDR_NCO_FREQ: return "NCO_FREQ";
      ADDR_CODE_TAPS: return "CODE_TAPS";
      ADDR_CODE_FILL: return "CODE_FILL";
      ADDR_CODE_LEN: return "CODE_LEN";
      ADDR_CODE_BASE: return "CODE_BASE";
      ADDR_SEARCH_CFG: return "SEARCH_CFG";
      ADDR_THRESHOLD: return "THRESHOLD";
      ADDR_VERIFY_THRESHOLD: return "VERIFY_THRESHOLD";
      ADDR_SEARCH_TS: return "SEARCH_TS";
      ADDR_SEARCH_DROP: return "SEARCH_DROP";
      ADDR_VERIFY_TS: return "VERIFY_TS";
      ADDR_VERIFY_DROP: return "VERIFY_DROP";
      ADDR_PEAK_COUNT: return "PEAK_COUNT";
      ADDR_LOCK_PHASE: return "LOCK_PHASE";
      ADDR_LOCK_INFO: return "LOCK_INFO";
      ADDR_LOCK_TS: return "LOCK_TS";
      ADDR_LOCK_TIME: return "LOCK_TIME";
      ADDR_GRID_PTR: return "GRID_PTR";
      ADDR_GRID_DATA: return "GRID_DATA";
      default: begin
        if (addr >= ADDR_PEAK0 && addr <= ADDR_PEAK0 + 7) return $sformatf("PEAK%0d", addr - ADDR_PEAK0);
        return $sformatf("address 0x%02h", addr);
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [6:0] addr);
    case (addr)
      ADDR_ID: return {16'h0AC9, 8'(lanes), 8'h02};
      ADDR_CTRL: return 32'h0000_0005;
      ADDR_CODE_LEN: return 32'd1023;
      ADDR_SEARCH_CFG: return 32'h0000_0003;
      ADDR_THRESHOLD: return 32'h0000_FFFF;
      ADDR_VERIFY_THRESHOLD: return 32'h0000_FFFF;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [6:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0007;
      ADDR_IRQ_EN: return 32'h0000_001F;
      ADDR_ADC_CFG: return 32'h0000_0073;
      ADDR_NCO_FREQ: return 32'hFFFF_FFFF;
      ADDR_CODE_TAPS: return 32'h03FF_03FF;
      ADDR_CODE_FILL: return 32'h03FF_03FF;
      ADDR_CODE_LEN: return 32'h0000_03FF;
      ADDR_CODE_BASE: return 32'h0000_07FF;
      ADDR_SEARCH_CFG: return 32'h0000_0073;
      ADDR_THRESHOLD: return 32'h0000_FFFF;
      ADDR_VERIFY_THRESHOLD: return 32'h0000_FFFF;
      ADDR_GRID_PTR: return 32'h0000_0FFF;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_listed(logic [6:0] addr);
    return addr <= ADDR_VERIFY_THRESHOLD || (addr >= ADDR_SEARCH_TS && addr <= ADDR_PEAK_COUNT) ||
           (addr >= ADDR_PEAK0 && addr <= ADDR_LOCK_TIME) || addr == ADDR_GRID_PTR || addr == ADDR_GRID_DATA;
  endfunction

  function automatic bit is_search_reg(logic [6:0] addr);
    return addr >= ADDR_NCO_FREQ && addr <= ADDR_VERIFY_THRESHOLD;
  endfunction

  // Registers whose reset value is a plain constant (GRID_DATA reads the grid memory, STATUS is checked on its own).
  function automatic bit has_fixed_reset(logic [6:0] addr);
    return addr != ADDR_GRID_DATA && addr != ADDR_STATUS;
  endfunction

  task automatic check_reset_values(string when);
    logic [31:0] value;
    int wrong = 0;
    for (int a = 0; a < 128; a++) begin
      if (is_listed(7'(a)) && has_fixed_reset(7'(a))) begin
        reg_read(7'(a), value);
        checks = checks + 1;
        if (value !== reset_value(7'(a))) begin
          failures = failures + 1;
          wrong = wrong + 1;
          $display("  FAIL %s %s = 0x%08h, reset value 0x%08h", when, reg_name(7'(a)), value, reset_value(7'(a)));
        end
      end
    end
    summary(wrong == 0, $sformatf("%s every register at its reset value", when));
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lanes = int'(id[15:8]);
    check("ID name and revision", {id[31:16], 8'h00, id[7:0]}, 32'h0AC9_0002);
    check_range("ID LANES", lanes, 24, 32);
  endtask

  // CASE FILES
  logic [16:0] case_adc [0:MAX_LINES - 1];
  logic [39:0] case_regs [0:63];
  logic [15:0] case_grid [0:8191];
  logic [31:0] case_peaks [0:8];
  logic [39:0] case_expect [0:63];
  logic [31:0] case_timing [0:7];
  string case_name = "";
  logic [31:0] case_ctrl = 0;
  int case_lines = 0;
  int case_decim = 0;

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int n = 0; n < 64; n++) begin
      case_regs[n] = LIST_END;
      case_expect[n] = LIST_END;
    end
    for (int n = 0; n < 8; n++) case_timing[n] = 32'hFFFF_FFFF;
    $readmemh({folder, "adc.hex"}, case_adc);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "grid.hex"}, case_grid);
    $readmemh({folder, "peaks.hex"}, case_peaks);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "timing.hex"}, case_timing);
    case_lines = int'(case_timing[5]);
    case_decim = int'(case_timing[4]);
    case_ctrl = 32'hFFFF_FFFF;
    for (int n = 0; n < 64 && case_regs[n] != LIST_END; n++)
      if (case_regs[n][38:32] == ADDR_CTRL) case_ctrl = case_regs[n][31:0];
    if (case_lines <= 0 || case_lines > MAX_LINES || case_decim > 3 || case_ctrl == 32'hFFFF_FFFF)
      abort_run($sformatf("case %s: timing.hex or regs.hex unusable", name));
    $display("case %s: %0d stream lines, DECIM %0d, CTRL 0x%0h", name, case_lines, case_decim, case_ctrl);
  endtask

  task automatic case_check_lanes();
    check_range({"LANES assumed by case ", case_name}, case_timing[0], lanes, lanes);
  endtask

  // Holds the front end in reset, writes the case's registers and reads each one back.
  task automatic case_configure();
    logic [31:0] value;
    logic [6:0] addr;
    int wrong = 0;
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    for (int n = 0; n < 64 && case_regs[n] != LIST_END; n++) reg_write(case_regs[n][38:32], case_regs[n][31:0]);
    for (int n = 0; n < 64 && case_regs[n] != LIST_END; n++) begin
      addr = case_regs[n][38:32];
      reg_read(addr, value);
      checks = checks + 1;
      if (value !== (case_regs[n][31:0] & field_mask(addr))) begin
        failures = failures + 1;
        wrong = wrong + 1;
        $display("  FAIL %s read back 0x%08h after writing 0x%08h", reg_name(addr), value, case_regs[n][31:0]);
      end
    end
    summary(wrong == 0, $sformatf("case %s registers read back", case_name));
  endtask

  // Releases the front end with adc_clk stopped, so that the bench knows which edge is capture edge 0. The clock
  // restarts on a 50 ns boundary, so a repeated run keeps the phase of core_clk against adc_clk.
  task automatic adc_release(logic [31:0] ctrl);
    adc_stop();
    reg_write(ADDR_CTRL, ctrl & ~CTRL_ADC_RST);
    #200;
    #(grid_time($realtime) - $realtime);
    adc_edge = -ADC_SYNC_EDGES - 1;
    mark_edge = -1;
    adc_enable = 1;
  endtask

  task automatic case_stream(source_t after, int lead_noise = 0, int gap = 0);
    plan_clear();
    if (lead_noise > 0) plan_add(NOISE, lead_noise);
    if (gap > 0) plan_add(IDLE, gap);
    plan_add(CASE, case_lines, 1);
    plan_add(after, -1);
    case_line = 0;
    case_edge = -1;
    adc_release(case_ctrl);
  endtask

  function automatic int sample_count(int capture_edge);
    return capture_edge >>> case_decim;
  endfunction

  // Waits until the snapshot that starts at a given edge is complete, and checks that the core sees it.
  task automatic wait_snapshot(int first_edge, logic [31:0] buffer);
    logic [31:0] status;
    wait_edge(first_edge + (SNAPSHOT << case_decim) + 16);
    reg_read(ADDR_STATUS, status);
    check("STATUS buffers before START", status & (BUSY | BUF0_FULL | BUF1_FULL), buffer);
  endtask

  longint start_cycle = 0;
  realtime start_time = 0;
  int start_edge = 0;

  task automatic search_start(logic [31:0] ctrl);
    reg_write(ADDR_CTRL, (ctrl & ~CTRL_ADC_RST) | CTRL_START);
    start_cycle = spi_last_edge_cycle;
    start_time = spi_last_edge_time;
    start_edge = spi_last_edge_adc;
  endtask

  task automatic wait_irq(string what, longint limit);
    longint deadline = core_cycles + limit;
    while (!status_irq && core_cycles < deadline) @(posedge core_clk);
    if (!status_irq) abort_run($sformatf("no status_irq for %s within %0d cycles", what, limit));
  endtask

  task automatic wait_idle(string what, int limit_reads);
    logic [31:0] status;
    for (int n = 0; n < limit_reads; n++) begin
      reg_read(ADDR_STATUS, status);
      if (!(status & BUSY)) return;
    end
    abort_run($sformatf("engine still busy after %s", what));
  endtask

  // RESULT CHECKS
  task automatic check_expect_list();
    for (int n = 0; n < 64 && case_expect[n] != LIST_END; n++) begin
      logic [6:0] addr = case_expect[n][38:32];
      logic [31:0] mask = (addr == ADDR_STATUS) ? EVENTS : 32'hFFFF_FFFF;
      expect_reg({case_name, " ", reg_name(addr)}, addr, case_expect[n][31:0], mask);
    end
  endtask

  task automatic check_peaks();
    expect_reg({case_name, " PEAK_COUNT"}, ADDR_PEAK_COUNT, case_peaks[0]);
    for (int n = 0; n < 8; n++) expect_reg({case_name, " ", reg_name(ADDR_PEAK0 + 7'(n))}, ADDR_PEAK0 + 7'(n), case_peaks[n + 1]);
  endtask

  task automatic check_timestamps();
    logic [31:0] search_ts;
    logic [31:0] verify_ts;
    reg_read(ADDR_SEARCH_TS, search_ts);
    check({case_name, " SEARCH_TS against the bench's sample count"}, search_ts, sample_count(case_edge + int'(case_timing[1])));
    expect_reg({case_name, " SEARCH_DROP"}, ADDR_SEARCH_DROP, 0);
    if (case_timing[2] != 32'hFFFF_FFFF) begin
      reg_read(ADDR_VERIFY_TS, verify_ts);
      check({case_name, " VERIFY_TS - SEARCH_TS"}, verify_ts - search_ts, case_timing[3]);
      check({case_name, " VERIFY_TS against the bench's sample count"}, verify_ts, sample_count(case_edge + int'(case_timing[2])));
      expect_reg({case_name, " VERIFY_DROP"}, ADDR_VERIFY_DROP, 0);
    end
  endtask

  // Reads rows of the grid through GRID_PTR and GRID_DATA and compares every cell.
  task automatic check_grid(int first_row, int rows);
    logic [31:0] data;
    int wrong = 0;
    int row;
    int bin;
    reg_write(ADDR_GRID_PTR, 32'(first_row * 8));
    for (int pointer = first_row * 8; pointer < (first_row + rows) * 8; pointer++) begin
      reg_read(ADDR_GRID_DATA, data);
      row = pointer / 8;
      bin = (pointer % 8) * 2;
      for (int half = 0; half < 2; half++) begin
        logic [15:0] cell_bits = half ? data[31:16] : data[15:0];
        logic [15:0] expected = case_grid[16 * row + bin + half];
        if (cell_bits !== expected) begin
          wrong = wrong + 1;
          if (wrong <= 8) $display("  FAIL %s grid row %0d bin %0d = 0x%04h, expected 0x%04h", case_name, row, bin + half, cell_bits, expected);
        end
      end
    end
    checks = checks + 1;
    if (wrong != 0) failures = failures + 1;
    summary(wrong == 0, $sformatf("%s grid rows %0d to %0d: %0d of %0d cells differ", case_name, first_row,
                                  first_row + rows - 1, wrong, rows * 16));
    expect_reg("GRID_PTR after the grid read", ADDR_GRID_PTR, ((first_row + rows) * 8) % 4096);
  endtask

  task automatic check_peak_rows();
    int count = int'(case_peaks[0]);
    for (int n = 1; n <= count && n <= 8; n++) begin
      int row = int'(case_peaks[n][25:16]);
      if (row < 512) check_grid(row, 1);
    end
  endtask

  // PEAKS FROM THE GRID
  // The peak list that a threshold gives, from the case's grid: cells are offered by row and then by FFT output slot,
  // and a new cell goes behind every kept cell of equal or greater value.
  logic [31:0] derived_peaks [0:8];

  function automatic void derive_peaks(logic [15:0] threshold);
    int count = 0;
    for (int n = 0; n < 9; n++) derived_peaks[n] = 0;
    for (int row = 0; row < 512; row++) begin
      for (int slot = 0; slot < 16; slot++) begin
        logic [3:0] bin = {slot[0], slot[1], slot[2], slot[3]};
        logic [15:0] value = case_grid[16 * row + int'(bin)];
        int at = count;
        if (value < threshold) continue;
        while (at > 0 && derived_peaks[at][15:0] < value) at--;
        if (at >= 8) continue;
        for (int m = (count < 8) ? count : 7; m > at; m--) derived_peaks[m + 1] = derived_peaks[m];
        derived_peaks[at + 1] = {bin, 2'b00, 10'(row), value};
        if (count < 8) count++;
      end
    end
    derived_peaks[0] = 32'(count);
  endfunction

  // The value of the n-th largest cell of the case's grid.
  function automatic logic [15:0] nth_largest(int n);
    logic [15:0] top [0:15];
    for (int m = 0; m < 16; m++) top[m] = 0;
    for (int line = 0; line < 8192; line++) begin
      logic [15:0] value = case_grid[line];
      int at = n - 1;
      if (value <= top[n - 1]) continue;
      while (at > 0 && top[at - 1] < value) begin
        top[at] = top[at - 1];
        at--;
      end
      top[at] = value;
    end
    return top[n - 1];
  endfunction

  task automatic check_derived_peaks(string what);
    expect_reg({what, " PEAK_COUNT"}, ADDR_PEAK_COUNT, derived_peaks[0]);
    for (int n = 0; n < 8; n++) expect_reg({what, " ", reg_name(ADDR_PEAK0 + 7'(n))}, ADDR_PEAK0 + 7'(n), derived_peaks[n + 1]);
  endtask

  // One search on the case's first snapshot, from the case's own register list.
  task automatic case_search(source_t after, int lead_noise = 0, int gap = 0, logic [31:0] irq_enable = SEARCH_DONE,
                             int threshold = -1);
    case_configure();
    if (threshold >= 0) reg_write(ADDR_THRESHOLD, 32'(threshold));
    reg_write(ADDR_IRQ_EN, irq_enable);
    case_stream(after, lead_noise, gap);
    wait_snapshot(lead_noise + gap + int'(case_timing[1]), BUF0_FULL);
    search_start(case_ctrl);
    wait_irq("SEARCH_DONE", 400000);
    $display("  search done after %0d core_clk cycles", irq_rise_cycle - start_cycle);
  endtask

  task automatic check_search_results(int grid_first_row, int grid_rows);
    wait_idle("the search", 200);
    check_expect_list();
    check_peaks();
    check_timestamps();
    if (grid_rows > 0) check_grid(grid_first_row, grid_rows);
  endtask

  // TESTS
  int grid_rows = 0;        // +grid_rows=N reads N rows of a case grid from row 0, else a test's own choice

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] status;
    load_case("workload");
    read_lanes();
    $display("FIGURE lanes %0d", lanes);
    case_check_lanes();
    case_search(IDLE);

    // search_cycles counts the core_clk rising edges after the 40th SCLK rising edge of the START write, up to and
    // including the edge whose register output raises status_irq. IRQ_EN holds SEARCH_DONE alone.
    $display("FIGURE search_cycles %0d", irq_rise_cycle - start_cycle);

    reg_read(ADDR_STATUS, status);
    check("STATUS after the search", status & (EVENTS | BUSY | VERIFYING), SEARCH_DONE);
    check_search_results(0, 512);
  endtask

  // ONE CASE, NO VERIFICATION
  task automatic test_case(string name);
    logic [15:0] threshold;
    int wrong;
    load_case(name);
    read_lanes();
    case_check_lanes();
    case_search(IDLE);
    wait_idle("the search", 200);
    check_expect_list();
    check_peaks();
    check_timestamps();
    if (grid_rows > 0) check_grid(0, grid_rows);
    else begin
      check_grid(0, 2);
      check_grid(512 - lanes, lanes);
      check_peak_rows();
    end

    // A second search with the threshold at the twelfth largest cell, so that the sort drops entries. The bench's
    // own peak list for the case threshold must first agree with the model's.
    threshold = nth_largest(12);
    for (int n = 0; n < 16; n++) if (case_regs[n][38:32] == ADDR_THRESHOLD) derive_peaks(case_regs[n][15:0]);
    wrong = 0;
    for (int n = 0; n < 9; n++) wrong += (derived_peaks[n] != case_peaks[n]);
    check_true("peak list derived from the grid at the case threshold", wrong == 0, " agrees with the model");
    derive_peaks(threshold);
    $display("search at THRESHOLD 0x%04h, %0d peaks", threshold, derived_peaks[0]);
    case_search(IDLE, 0, 0, SEARCH_DONE, int'(threshold));
    wait_idle("the search", 200);
    check_derived_peaks({case_name, " at the lower threshold"});
  endtask

  // LOCK AND NO LOCK
  task automatic test_lock(bit locks);
    logic [31:0] status;
    logic [31:0] verify_ts;
    logic [31:0] lock_ts;
    logic [31:0] lock_time;
    logic [31:0] refill_ts;
    logic [31:0] drops;
    logic [31:0] lock_phase;
    logic [31:0] lock_info;
    int done_edge;
    int tail;
    longint limit;
    longint lock_cycles;
    longint write_latency;

    load_case(locks ? "lock" : "nolock");
    read_lanes();
    case_check_lanes();
    if (case_decim != 0) abort_run("the lock checks assume DECIM 0");

    // Valid samples continue past the case stream, so the search buffer is refilled before verification starts and
    // samples are dropped while both buffers are full.
    case_configure();
    reg_write(ADDR_IRQ_EN, SEARCH_DONE | (locks ? LOCK : NO_LOCK));
    case_stream(NOISE);
    wait_snapshot(int'(case_timing[1]), BUF0_FULL);
    search_start(case_ctrl);
    wait_irq("SEARCH_DONE", 200000);
    done_edge = irq_rise_edge;
    $display("  search done after %0d core_clk cycles, at sample %0d", irq_rise_cycle - start_cycle, done_edge);
    reg_read(ADDR_STATUS, status);
    check("STATUS just after SEARCH_DONE", status & (EVENTS | BUSY | VERIFYING), SEARCH_DONE | BUSY | VERIFYING);

    limit = core_cycles + 10 * 4 * 1024 + 20000;
    while ((status & BUSY) && core_cycles < limit) reg_read(ADDR_STATUS, status);
    if (status & BUSY) abort_run("verification did not end");

    // Keep the refilled search buffer as the only full one: stop the stream once it is complete.
    if (locks) begin
      for (int n = 0; n < 200 && !(status & BUF0_FULL); n++) reg_read(ADDR_STATUS, status);
      plan_clear();
      plan_add(IDLE, -1);
      check("STATUS buffers after verification", status & (BUF0_FULL | BUF1_FULL), BUF0_FULL);
    end

    check_expect_list();
    check_peaks();
    check_timestamps();
    reg_read(ADDR_VERIFY_TS, verify_ts);
    reg_read(ADDR_LOCK_TS, lock_ts);
    if (locks) check("LOCK_TS = VERIFY_TS", lock_ts, verify_ts);
    else check("LOCK_TS without lock", lock_ts, 0);
    lock_cycles = lock_rise_cycle - start_cycle;
    check("status_lock", status_lock, locks);
    check("status_lock rising edges", lock_rises, locks);
    check("status_irq", status_irq, 1);
    reg_read(ADDR_STATUS, status);
    check("STATUS LOCK_TIME_VALID", status & LOCK_TIME_VALID, locks ? LOCK_TIME_VALID : 0);

    // LOCK_TIME less 3 adc_clk periods marks the rise of status_lock within one adc_clk period.
    reg_read(ADDR_LOCK_TIME, lock_time);
    if (locks) check_range("LOCK_TIME - 3 against the sample count at status_lock rising", longint'(lock_time) - 3,
                           lock_rise_edge - 1, lock_rise_edge + 1);
    else check("LOCK_TIME without lock", lock_time, 0);

    if (grid_rows > 0) check_grid(0, grid_rows);
    else begin
      check_grid(0, lanes);
      check_peak_rows();
    end

    reg_read(ADDR_LOCK_PHASE, lock_phase);
    reg_read(ADDR_LOCK_INFO, lock_info);

    // Events clear by writing 1, and the pins follow. The clear of LOCK is placed a whole number of core_clk periods
    // after the START frame, so the latency from its last SCLK edge to status_lock holds for writes placed the same
    // way in the reruns below.
    reg_write(ADDR_STATUS, SEARCH_DONE);
    #(20 * core_period);
    check("status_irq with the lock event still set", status_irq, 1);
    reg_write_at(start_time + real'(periods_ahead()) * core_period, ADDR_STATUS, LOCK | NO_LOCK);
    #(20 * core_period);
    write_latency = lock_fall_cycle - spi_last_edge_cycle;
    check("status_irq after clearing every event", status_irq, 0);
    check("status_lock after clearing LOCK", status_lock, 0);
    expect_reg("STATUS events after clearing", ADDR_STATUS, 0, EVENTS);

    // The refill record shows the samples dropped while both buffers were full. Every period from the end of the
    // verification snapshot to the refill was valid, so the count is the distance of the two timestamps. The
    // release comes after the last pass has been replayed and before SEARCH_DONE, that is within one pass and the
    // FFT of every lane.
    if (locks) begin
      reg_write(ADDR_IRQ_EN, DROP);
      search_start(case_ctrl & ~CTRL_VERIFY_EN);
      reg_read(ADDR_SEARCH_TS, refill_ts);
      reg_read(ADDR_SEARCH_DROP, drops);
      reg_read(ADDR_STATUS, status);
      expect_reg("PEAK_COUNT cleared by START", ADDR_PEAK_COUNT, 0);
      expect_reg("PEAK0 cleared by START", ADDR_PEAK0, 0);
      expect_reg("LOCK_PHASE cleared by START", ADDR_LOCK_PHASE, 0);
      expect_reg("LOCK_INFO cleared by START", ADDR_LOCK_INFO, 0);
      expect_reg("LOCK_TS cleared by START", ADDR_LOCK_TS, 0);
      expect_reg("VERIFY_TS cleared by START", ADDR_VERIFY_TS, 0);
      expect_reg("LOCK_TIME kept by START", ADDR_LOCK_TIME, lock_time);
      expect_reg("STATUS LOCK_TIME_VALID cleared by START", ADDR_STATUS, 0, LOCK_TIME_VALID);
      reg_write(ADDR_CTRL, CTRL_ENG_RST);
      reg_write(ADDR_CTRL, 0);
      tail = int'((4 * 1024 + 32 * lanes + 512) * core_period / (2 * ADC_HALF));
      check_range("search buffer refill began before SEARCH_DONE, samples", done_edge - longint'(refill_ts), 1, tail);
      check("drops while both buffers were full", drops, refill_ts - verify_ts - SNAPSHOT);
      check_range("drops while both buffers were full, bounded by the stream", drops,
                  done_edge - tail - longint'(verify_ts) - SNAPSHOT, done_edge - longint'(verify_ts) - SNAPSHOT);
      check("STATUS DROP on taking the refilled buffer", status & DROP, DROP);
      check("status_irq on DROP", status_irq, 1);
      lock_early_clear(lock_cycles);
      if (write_latency < 1 || write_latency > 20) abort_run($sformatf("write latency of %0d cycles to status_lock", write_latency));
      $display("  a write reaches status_lock %0d core_clk edges after its last SCLK edge", write_latency);
      lock_engine_reset(lock_cycles, write_latency, lock_phase, lock_info, verify_ts);
    end
  endtask

  // LOCK CLEARED BEFORE LOCK_TIME IS CAPTURED
  // The case runs again with the same stream and the same clock phases, so LOCK rises in the same cycle after START.
  // A clear of LOCK is written to land a few cycles after that rise, well before the capture 2 to 4 adc_clk periods
  // later.
  task automatic lock_early_clear(longint lock_cycles);
    logic [31:0] status;
    logic [31:0] lock_time;
    longint width;
    $display("LOCK cleared before LOCK_TIME is captured");
    case_configure();
    reg_write(ADDR_IRQ_EN, 0);
    case_stream(NOISE);
    wait_snapshot(int'(case_timing[1]), BUF0_FULL);
    search_start(case_ctrl);
    reg_write_at(start_time + (real'(lock_cycles) + 2.0) * core_period, ADDR_STATUS, LOCK);
    #(20 * core_period);
    width = lock_fall_cycle - lock_rise_cycle;
    check_range("status_lock rises in the same cycle after START", lock_rise_cycle - start_cycle, lock_cycles, lock_cycles);
    check_range("status_lock pulse cut by the clear, cycles", width, 1, 9);
    wait_idle("verification", 100);
    reg_read(ADDR_STATUS, status);
    check("STATUS after the early clear", status & (LOCK | LOCK_TIME_VALID), LOCK_TIME_VALID);
    reg_read(ADDR_LOCK_TIME, lock_time);
    check_range("LOCK_TIME - 3 against the sample count at status_lock rising", longint'(lock_time) - 3,
                lock_rise_edge - 1, lock_rise_edge + 1);
  endtask

  // ENGINE SOFT RESET AGAINST LOCK
  // The lock case runs five more times with the stream and clock phases of the first run, so the lock event falls in
  // the same cycle after START. A CTRL write whose last SCLK edge is placed a whole number of core_clk periods after
  // the START frame takes effect write_latency edges later, which places ENG_RST against the event to the cycle.
  // The first four reruns start 1,000 samples later than the first run, before the verification snapshot is complete,
  // so that a capture there gives a LOCK_TIME other than the one held from before.
  logic [31:0] kept_values [0:127];

  function automatic longint periods_ahead();
    return longint'($ceil(($realtime + SPI_FRAME_TO_LAST_EDGE + 2 * SPI_CS_HIGH - start_time) / core_period));
  endfunction

  function automatic bit is_kept(logic [6:0] addr);
    return is_listed(addr) && addr != ADDR_CTRL && addr != ADDR_STATUS && addr != ADDR_GRID_DATA;
  endfunction

  task automatic read_kept();
    for (int a = 0; a < 128; a++) if (is_kept(7'(a))) reg_read(7'(a), kept_values[a]);
  endtask

  task automatic check_kept(string when);
    logic [31:0] value;
    int wrong = 0;
    for (int a = 0; a < 128; a++) begin
      if (!is_kept(7'(a))) continue;
      reg_read(7'(a), value);
      checks = checks + 1;
      if (value !== kept_values[a]) begin
        failures = failures + 1;
        wrong = wrong + 1;
        $display("  FAIL %s %s = 0x%08h, was 0x%08h", when, reg_name(7'(a)), value, kept_values[a]);
      end
    end
    summary(wrong == 0, $sformatf("%s every result and configuration register kept", when));
  endtask

  // LOCK_TS reads VERIFY_TS while lock results are latched and 0 while none are. The lock case's VERIFY_THRESHOLD is
  // 5000, so latched results never leave LOCK_INFO at 0.
  task automatic check_lock_ts_rule(string when);
    logic [31:0] lock_info;
    logic [31:0] lock_ts;
    logic [31:0] verify_ts;
    reg_read(ADDR_LOCK_INFO, lock_info);
    reg_read(ADDR_LOCK_TS, lock_ts);
    reg_read(ADDR_VERIFY_TS, verify_ts);
    if (lock_info != 0) check({when, " LOCK_TS with the lock results latched, VERIFY_TS"}, lock_ts, verify_ts);
    else check({when, " LOCK_TS with no lock results"}, lock_ts, 0);
  endtask

  task automatic lock_rerun(logic [31:0] irq_enable, int delay_edges);
    case_configure();
    reg_write(ADDR_IRQ_EN, irq_enable);
    case_stream(NOISE);
    wait_snapshot(int'(case_timing[1]), BUF0_FULL);
    wait_edge(adc_edge + delay_edges);
    reg_write(ADDR_STATUS, EVENTS);
    search_start(case_ctrl);
  endtask

  task automatic lock_engine_reset(longint lock_cycles, longint write_latency, logic [31:0] lock_phase,
                                   logic [31:0] lock_info, logic [31:0] lock_ts);
    logic [31:0] ctrl = case_ctrl & ~CTRL_ADC_RST;
    logic [31:0] status;
    logic [31:0] status_locked;
    logic [31:0] value;
    logic [31:0] held_time;
    int rises;

    reg_read(ADDR_LOCK_TIME, held_time);

    // ENG_RST AHEAD OF THE LOCK EVENT
    // Verification decides the lock one edge before status_lock rises, and that edge latches the lock results. An
    // ENG_RST that lands there keeps LOCK at 0 but leaves the results latched, so LOCK_TS must read VERIFY_TS. One
    // edge earlier the engine stops before the decision, and nothing is latched.
    for (int ahead = 2; ahead >= 1; ahead--) begin
      bit latched = (ahead == 1);
      string when;
      if (latched) begin
        when = "event edge:";
        $display("ENG_RST written to land at the lock event, one edge before LOCK would rise");
      end else begin
        when = "edge before the event:";
        $display("ENG_RST written to land one edge before the lock event");
      end
      lock_rerun(LOCK, 1000);
      rises = lock_rises;
      reg_write_at(start_time + real'(lock_cycles - ahead - write_latency) * core_period, ADDR_CTRL, ctrl | CTRL_ENG_RST);
      #(20 * core_period);
      check({when, " status_lock rising edges"}, lock_rises - rises, 0);
      reg_read(ADDR_STATUS, status);
      check({when, " STATUS with ENG_RST at 1"}, status & (EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID), SEARCH_DONE);
      expect_reg({when, " CTRL"}, ADDR_CTRL, ctrl | CTRL_ENG_RST);
      expect_reg({when, " LOCK_TIME held"}, ADDR_LOCK_TIME, held_time);
      expect_reg({when, " VERIFY_TS"}, ADDR_VERIFY_TS, lock_ts);
      expect_reg({when, " LOCK_PHASE"}, ADDR_LOCK_PHASE, latched ? lock_phase : 0);
      expect_reg({when, " LOCK_INFO"}, ADDR_LOCK_INFO, latched ? lock_info : 0);
      expect_reg({when, " LOCK_TS"}, ADDR_LOCK_TS, latched ? lock_ts : 0);
      check_lock_ts_rule(when);
      reg_write(ADDR_CTRL, ctrl);
      expect_reg({when, " STATUS after ENG_RST falls"}, ADDR_STATUS, SEARCH_DONE, EVENTS | BUSY | LOCK_TIME_VALID);
      check_lock_ts_rule({when, " after ENG_RST falls:"});
      check({when, " status_lock rising edges after ENG_RST falls"}, lock_rises - rises, 0);
    end

    // ENG_RST IN THE CYCLE OF THE LOCK EVENT
    // ENG_RST keeps the event from raising LOCK, so no capture starts. The lock results and LOCK_TS still take the
    // event's values.
    $display("ENG_RST written in the cycle that verification raises LOCK");
    lock_rerun(LOCK, 1000);
    rises = lock_rises;
    reg_write_at(start_time + real'(lock_cycles - write_latency) * core_period, ADDR_CTRL, ctrl | CTRL_ENG_RST);
    #(20 * core_period);
    check("event cycle: status_lock rising edges", lock_rises - rises, 0);
    check_true("event cycle: status_irq low since START", irq_rise_cycle < start_cycle && status_irq == 0,
               $sformatf(" (last rise %0d cycles after START, now %0d)", irq_rise_cycle - start_cycle, status_irq));
    reg_read(ADDR_STATUS, status);
    check("event cycle: STATUS with ENG_RST at 1", status & (EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID), SEARCH_DONE);
    expect_reg("event cycle: CTRL", ADDR_CTRL, ctrl | CTRL_ENG_RST);
    expect_reg("event cycle: LOCK_TIME held", ADDR_LOCK_TIME, held_time);
    expect_reg("event cycle: LOCK_PHASE latched", ADDR_LOCK_PHASE, lock_phase);
    expect_reg("event cycle: LOCK_INFO latched", ADDR_LOCK_INFO, lock_info);
    expect_reg("event cycle: LOCK_TS latched", ADDR_LOCK_TS, lock_ts);
    check_lock_ts_rule("event cycle:");
    reg_write(ADDR_CTRL, ctrl);
    expect_reg("event cycle: STATUS after ENG_RST falls", ADDR_STATUS, SEARCH_DONE, EVENTS | BUSY | LOCK_TIME_VALID);
    check("event cycle: status_lock after ENG_RST falls", status_lock, 0);

    // ENG_RST ONE CYCLE AFTER THE EVENT, CAPTURE IN FLIGHT
    // The one-cycle pulse shows that the write above met the event's own cycle. SEARCH_DONE is enabled and pending,
    // so status_irq stays high.
    $display("ENG_RST written one cycle after LOCK rises, while LOCK_TIME is captured");
    lock_rerun(SEARCH_DONE | LOCK, 1000);
    reg_write_at(start_time + real'(lock_cycles + 1 - write_latency) * core_period, ADDR_CTRL, ctrl | CTRL_ENG_RST);
    #(20 * core_period);
    check_range("capture: status_lock rises in the same cycle after START", lock_rise_cycle - start_cycle, lock_cycles,
                lock_cycles);
    check_range("capture: status_lock pulse, cycles (-1 if it has not fallen)",
                (lock_fall_cycle > lock_rise_cycle) ? lock_fall_cycle - lock_rise_cycle : -1, 1, 1);
    check_true("capture: status_irq high from SEARCH_DONE on", status_irq && irq_rise_cycle > start_cycle &&
               irq_rise_cycle < lock_rise_cycle && irq_fall_cycle < irq_rise_cycle,
               $sformatf(" (now %0d, rose %0d and fell %0d cycles before LOCK)", status_irq,
                         lock_rise_cycle - irq_rise_cycle, lock_rise_cycle - irq_fall_cycle));
    reg_read(ADDR_STATUS, status);
    check("capture: STATUS with ENG_RST at 1", status & (EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID),
          SEARCH_DONE | LOCK_TIME_VALID);
    reg_read(ADDR_LOCK_TIME, value);
    check_range("capture: LOCK_TIME - 3 against the sample count at status_lock rising", longint'(value) - 3,
                lock_rise_edge - 1, lock_rise_edge + 1);
    expect_reg("capture: LOCK_PHASE kept", ADDR_LOCK_PHASE, lock_phase);
    expect_reg("capture: LOCK_INFO kept", ADDR_LOCK_INFO, lock_info);
    expect_reg("capture: LOCK_TS kept", ADDR_LOCK_TS, lock_ts);
    check_lock_ts_rule("capture:");

    // FIRST ACCESS AFTER ENG_RST FALLS
    rises = lock_rises;
    reg_write(ADDR_CTRL, ctrl);
    expect_reg("first frame after ENG_RST falls: STATUS", ADDR_STATUS, SEARCH_DONE | LOCK_TIME_VALID,
               EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID);
    reg_write(ADDR_IRQ_EN, LOCK);
    expect_reg("first frames after ENG_RST falls: IRQ_EN written", ADDR_IRQ_EN, LOCK);
    #(200 * core_period);
    check("after ENG_RST falls: status pins", {status_irq, status_lock}, 0);
    check("after ENG_RST falls: status_lock rising edges", lock_rises - rises, 0);

    // ENG_RST WHILE LOCK IS HIGH
    // The next verification raises LOCK again. IRQ_EN holds LOCK alone, so status_irq falls with it.
    $display("ENG_RST written while LOCK is high, LOCK the only enabled event");
    rises = lock_rises;
    lock_rerun(LOCK, 0);
    wait_idle("verification", 400);
    check_range("next verification: status_lock rises in the same cycle after START", lock_rise_cycle - start_cycle,
                lock_cycles, lock_cycles);
    check("next verification: status_lock rising edges", lock_rises - rises, 1);
    check("next verification: status pins", {status_irq, status_lock}, 2'b11);
    reg_read(ADDR_STATUS, status_locked);
    check("next verification: STATUS", status_locked & (EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID),
          SEARCH_DONE | LOCK | LOCK_TIME_VALID);
    read_kept();

    reg_write(ADDR_CTRL, ctrl ^ CTRL_VERIFY_EN);
    reg_write(ADDR_CTRL, ctrl);
    check("status pins after CTRL writes with ENG_RST at 0", {status_irq, status_lock}, 2'b11);

    reg_write_at(start_time + real'(periods_ahead()) * core_period, ADDR_CTRL, ctrl | CTRL_ENG_RST);
    #(20 * core_period);
    check("ENG_RST: status pins", {status_irq, status_lock}, 0);
    check_range("ENG_RST: status_lock fall, cycles after the write's last SCLK edge (-1 if none)",
                (lock_fall_cycle > spi_last_edge_cycle) ? lock_fall_cycle - spi_last_edge_cycle : -1,
                write_latency, write_latency);
    check_range("ENG_RST: status_irq fall, cycles after the write's last SCLK edge (-1 if none)",
                (irq_fall_cycle > spi_last_edge_cycle) ? irq_fall_cycle - spi_last_edge_cycle : -1,
                write_latency, write_latency);
    reg_read(ADDR_STATUS, status);
    check("ENG_RST: STATUS", status & (EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID), status_locked & (EVENTS | LOCK_TIME_VALID) & ~LOCK);
    check_kept("ENG_RST:");
    reg_write(ADDR_CTRL, ctrl);
    expect_reg("first frame after ENG_RST falls: STATUS", ADDR_STATUS, status_locked & ~LOCK,
               EVENTS | BUSY | VERIFYING | LOCK_TIME_VALID);
    check_kept("after ENG_RST:");
    check("after ENG_RST: status pins", {status_irq, status_lock}, 0);
    check("after ENG_RST: status_lock rising edges", lock_rises - rises, 1);
  endtask

  // SPI AND REGISTERS
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] first_search_ts;
    logic [31:0] status;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
    logic [6:0] unlisted [8] = '{7'h0D, 7'h0F, 7'h15, 7'h17, 7'h24, 7'h2F, 7'h32, 7'h7F};
    int cut_edges [4] = '{3, 20, 36, 39};
    int wrong;
    longint search_cycles;
    longint write_latency;
    int ended_set;
    int ended_clear;
    int reads_busy;
    int reads_done;

    read_lanes();

    // RESET VALUES
    wrong = 0;
    for (int a = 0; a < 128; a++) begin
      if (a == ADDR_GRID_DATA) continue;
      reg_read(7'(a), value);
      checks = checks + 1;
      if (value !== reset_value(7'(a))) begin
        failures = failures + 1;
        wrong = wrong + 1;
        $display("  FAIL %s = 0x%08h after reset, expected 0x%08h", reg_name(7'(a)), value, reset_value(7'(a)));
      end
    end
    summary(wrong == 0, "all 127 addresses but GRID_DATA read their reset values");
    reg_read(ADDR_GRID_DATA, value);
    expect_reg("GRID_PTR after one GRID_DATA read", ADDR_GRID_PTR, 1);
    reg_write(ADDR_GRID_PTR, 32'hFFF);
    reg_read(ADDR_GRID_DATA, value);
    expect_reg("GRID_PTR wraps after 0xFFF", ADDR_GRID_PTR, 0);

    // WRITE AND READ BACK, BACK TO BACK
    wrong = 0;
    for (int p = 0; p < 4; p++) begin
      for (int a = ADDR_IRQ_EN; a <= ADDR_GRID_PTR; a++) begin
        if (field_mask(7'(a)) == 0) continue;
        reg_write(7'(a), patterns[p]);
        reg_read(7'(a), value);
        checks = checks + 1;
        if (value !== (patterns[p] & field_mask(7'(a)))) begin
          failures = failures + 1;
          wrong = wrong + 1;
          $display("  FAIL %s = 0x%08h after writing 0x%08h", reg_name(7'(a)), value, patterns[p]);
        end
      end
    end
    summary(wrong == 0, "read/write registers hold four patterns, masked to their fields");
    reg_write(ADDR_CTRL, CTRL_ADC_RST | CTRL_ENG_RST | CTRL_VERIFY_EN);
    expect_reg("CTRL all bits", ADDR_CTRL, 32'h7);
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    expect_reg("CTRL ADC_RST alone", ADDR_CTRL, CTRL_ADC_RST);

    // READ-ONLY AND UNLISTED ADDRESSES IGNORE WRITES
    wrong = 0;
    for (int a = 0; a < 128; a++) begin
      logic [6:0] addr = 7'(a);
      bit listed_read_only = is_listed(addr) && field_mask(addr) == 0 && addr != ADDR_STATUS && addr != ADDR_GRID_DATA;
      bit sampled = 0;
      for (int n = 0; n < 8; n++) sampled |= (unlisted[n] == addr);
      if (!listed_read_only && !sampled) continue;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_read(addr, value);
      checks = checks + 1;
      if (value !== reset_value(addr)) begin
        failures = failures + 1;
        wrong = wrong + 1;
        $display("  FAIL %s = 0x%08h after a write of ones", reg_name(addr), value);
      end
    end
    summary(wrong == 0, "read-only and unlisted addresses keep their values when written");
    reg_write(ADDR_GRID_PTR, 32'h55);
    reg_write(ADDR_GRID_DATA, 32'hFFFF_FFFF);
    expect_reg("GRID_PTR after a write to GRID_DATA", ADDR_GRID_PTR, 32'h55);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg("STATUS after writing ones", ADDR_STATUS, 0);

    // WRITES IGNORED WHILE IDLE
    reg_write(ADDR_ADC_CFG, 32'h21);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_ADC_CFG, 32'h52);
    expect_reg("ADC_CFG written while ADC_RST is 0", ADDR_ADC_CFG, 32'h21);
    expect_reg("STATUS WRITE_IGNORED for ADC_CFG", ADDR_STATUS, WRITE_IGNORED, EVENTS);
    reg_write(ADDR_IRQ_EN, WRITE_IGNORED);
    #(20 * core_period);
    check("status_irq on WRITE_IGNORED", status_irq, 1);
    reg_write(ADDR_IRQ_EN, EVENTS & ~WRITE_IGNORED);
    #(20 * core_period);
    check("status_irq with WRITE_IGNORED not enabled", status_irq, 0);
    reg_write(ADDR_IRQ_EN, WRITE_IGNORED);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    #(20 * core_period);
    check("status_irq after clearing WRITE_IGNORED", status_irq, 0);
    reg_write(ADDR_IRQ_EN, 0);
    expect_reg("STATUS WRITE_IGNORED cleared by writing 1", ADDR_STATUS, 0, EVENTS);
    reg_write(ADDR_CTRL, CTRL_ENG_RST | CTRL_START);
    reg_read(ADDR_STATUS, status);
    check("START with ENG_RST in one write: STATUS", status & (EVENTS | BUSY), WRITE_IGNORED);
    expect_reg("START with ENG_RST in one write: CTRL", ADDR_CTRL, CTRL_ENG_RST);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    reg_write(ADDR_CTRL, CTRL_ENG_RST | CTRL_START);
    expect_reg("START while ENG_RST is 1: STATUS", ADDR_STATUS, WRITE_IGNORED, EVENTS | BUSY);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    reg_write(ADDR_CTRL, CTRL_ADC_RST);

    // A SEARCH TO BE BUSY WITH
    reg_write(ADDR_ADC_CFG, 32'h30);
    reg_write(ADDR_NCO_FREQ, 32'h0123_4567);
    reg_write(ADDR_CODE_TAPS, 32'h03A6_0204);
    reg_write(ADDR_CODE_FILL, 32'h03FF_03FF);
    reg_write(ADDR_CODE_LEN, 1023);
    reg_write(ADDR_CODE_BASE, 0);
    reg_write(ADDR_SEARCH_CFG, 32'h3);
    reg_write(ADDR_THRESHOLD, 32'hFFFF);
    reg_write(ADDR_VERIFY_THRESHOLD, 32'hFFFF);
    reg_write(ADDR_IRQ_EN, 0);
    case_decim = 0;
    plan_clear();
    plan_add(NOISE, -1, 1);
    adc_release(CTRL_VERIFY_EN);
    wait_snapshot(0, BUF0_FULL);
    reg_write(ADDR_GRID_PTR, 32'h123);
    search_start(CTRL_VERIFY_EN);
    reg_read(ADDR_SEARCH_TS, first_search_ts);
    check("SEARCH_TS of the first snapshot", first_search_ts, 0);

    // WRITES IGNORED WHILE BUSY
    for (int a = ADDR_NCO_FREQ; a <= ADDR_VERIFY_THRESHOLD; a++) begin
      logic [31:0] old;
      reg_read(7'(a), old);
      reg_write(7'(a), ~old);
      expect_reg({reg_name(7'(a)), " written while BUSY"}, 7'(a), old);
      expect_reg({"STATUS after writing ", reg_name(7'(a)), " while BUSY"}, ADDR_STATUS, WRITE_IGNORED | BUSY, EVENTS | BUSY);
      reg_write(ADDR_STATUS, WRITE_IGNORED);
    end
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    expect_reg("CTRL after ADC_RST while BUSY (VERIFY_EN written, ADC_RST ignored)", ADDR_CTRL, 0);
    expect_reg("STATUS after ADC_RST while BUSY", ADDR_STATUS, WRITE_IGNORED | BUSY, EVENTS | BUSY);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    reg_write(ADDR_CTRL, CTRL_VERIFY_EN);
    reg_write(ADDR_CTRL, CTRL_VERIFY_EN | CTRL_START);
    expect_reg("STATUS after START while BUSY", ADDR_STATUS, WRITE_IGNORED | BUSY, EVENTS | BUSY);
    expect_reg("SEARCH_TS after START while BUSY", ADDR_SEARCH_TS, first_search_ts);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    reg_write(ADDR_ADC_CFG, 32'h11);
    expect_reg("ADC_CFG written while BUSY", ADDR_ADC_CFG, 32'h30);
    expect_reg("STATUS after ADC_CFG while BUSY", ADDR_STATUS, WRITE_IGNORED | BUSY, EVENTS | BUSY);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    expect_reg("GRID_DATA while BUSY", ADDR_GRID_DATA, 0);
    expect_reg("GRID_PTR after GRID_DATA while BUSY", ADDR_GRID_PTR, 32'h123);
    reg_write(ADDR_IRQ_EN, SEARCH_DONE | LOCK | NO_LOCK);
    expect_reg("IRQ_EN written while BUSY", ADDR_IRQ_EN, SEARCH_DONE | LOCK | NO_LOCK);

    // ENGINE RESET STOPS THE SEARCH WITHOUT EVENTS
    reg_write(ADDR_CTRL, CTRL_VERIFY_EN | CTRL_ENG_RST);
    expect_reg("STATUS after ENG_RST during a search", ADDR_STATUS, 0, EVENTS | BUSY | VERIFYING);
    reg_write(ADDR_CTRL, CTRL_VERIFY_EN);
    expect_reg("SEARCH_TS kept through ENG_RST", ADDR_SEARCH_TS, first_search_ts);
    #(70000 * core_period);
    check("status_irq after a stopped search", status_irq, 0);
    expect_reg("STATUS long after ENG_RST", ADDR_STATUS, 0, EVENTS | BUSY);

    // EVENT AGAINST CLEAR IN ONE CYCLE
    // Both frames are placed on a 50 ns grid, so their SCLK edges keep one phase against core_clk and the search length
    // and the write latency measured first hold for every attempt. Offset j puts the clear j cycles after SEARCH_DONE.
    reg_write(ADDR_SEARCH_CFG, 0);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    search_w1c_start();
    wait_irq("SEARCH_DONE", 100000);
    search_cycles = irq_rise_cycle - start_cycle;
    reg_write_at(grid_time($realtime + SPI_FRAME_TO_LAST_EDGE + 2 * SPI_CS_HIGH), ADDR_STATUS, SEARCH_DONE);
    #(20 * core_period);
    write_latency = irq_fall_cycle - spi_last_edge_cycle;
    check("status_irq falls after clearing SEARCH_DONE", status_irq, 0);
    $display("  search takes %0d cycles to status_irq, a clear %0d cycles", search_cycles, write_latency);
    ended_set = 0;
    ended_clear = 0;
    for (int j = -2; j <= 2; j++) begin
      bit rose;
      longint width;
      search_w1c_start();
      reg_write_at(start_time + (real'(search_cycles - write_latency) + real'(j)) * core_period, ADDR_STATUS, SEARCH_DONE);
      #(20 * core_period);
      rose = irq_rise_cycle > start_cycle;
      width = (rose && irq_fall_cycle > irq_rise_cycle) ? irq_fall_cycle - irq_rise_cycle : -1;
      wait_idle("the search", 100);
      reg_read(ADDR_STATUS, status);
      if (status & SEARCH_DONE) ended_set++;
      else ended_clear++;
      check_true($sformatf("clear at offset %0d: SEARCH_DONE never lost", j), (status & SEARCH_DONE) || rose,
                 $sformatf(" (rose %0d, pulse %0d, bit %0d)", rose, width, (status & SEARCH_DONE) != 0));
      if (j <= 0) check($sformatf("clear at offset %0d: event wins, SEARCH_DONE", j), status & SEARCH_DONE, SEARCH_DONE);
      else check($sformatf("clear at offset %0d: status_irq pulse in cycles", j), 32'(width), 32'(j));
      reg_write(ADDR_STATUS, SEARCH_DONE);
    end
    check_true("clear sweep straddles the event", ended_set > 0 && ended_clear > 0,
               $sformatf(": %0d ended set, %0d cleared", ended_set, ended_clear));

    // STATUS READ AS A SEARCH ENDS
    // Reads are placed one core_clk period apart from search to search, so that together they sample every edge
    // around the end of the search. With VERIFY_EN at 0, BUSY must not read 0 before SEARCH_DONE reads 1.
    reads_busy = 0;
    reads_done = 0;
    for (int k = -8; k <= 0; k++) begin
      search_w1c_start();
      reg_read_at(start_time + real'(search_cycles + k) * core_period, ADDR_STATUS, status);
      if (status & BUSY) reads_busy++;
      if (status & SEARCH_DONE) reads_done++;
      check_true($sformatf("STATUS read placed %0d cycles from status_irq rising: BUSY or SEARCH_DONE", k),
                 busy_or_done(status), $sformatf(" (STATUS 0x%08h)", status));
      wait_idle("the search", 100);
      reg_write(ADDR_STATUS, SEARCH_DONE);
    end
    check_true("STATUS reads straddle the end of the search", reads_busy > 0 && reads_done > 0,
               $sformatf(": %0d busy, %0d done", reads_busy, reads_done));

    // START AS A SEARCH ENDS
    // A START placed like the clears above lands at offset j from the edge that sets SEARCH_DONE. BUSY falls at that
    // edge, and a START landing there is still judged busy, so it is refused like the one before it. The START after
    // it is accepted and keeps SEARCH_DONE clear until its own search has ended, which may wait for the other buffer
    // to fill. DROP is masked, since the stream keeps running while both buffers are full.
    reg_write(ADDR_IRQ_EN, SEARCH_DONE | WRITE_IGNORED);
    for (int j = -1; j <= 1; j++) begin
      string when = $sformatf("START at offset %0d:", j);
      logic [31:0] view = (EVENTS & ~DROP) | BUSY;
      longint fill_cycles = longint'(SNAPSHOT * 2 * ADC_HALF / core_period);
      longint accept_cycle;
      bit accepted;
      int reads = 0;
      search_w1c_start();
      reg_write_at(start_time + (real'(search_cycles - write_latency) + real'(j)) * core_period, ADDR_CTRL, CTRL_START);
      accept_cycle = spi_last_edge_cycle;
      #(20 * core_period);
      reg_read(ADDR_STATUS, status);
      accepted = (status & BUSY) != 0;
      if (accepted) $display("  START at offset %0d accepted, STATUS 0x%08h", j, status);
      else $display("  START at offset %0d refused, STATUS 0x%08h", j, status);
      if (j <= 0) check({when, " refused, STATUS"}, status & view, SEARCH_DONE | WRITE_IGNORED);
      else check({when, " accepted, STATUS"}, status & view, BUSY);
      check({when, " status_irq"}, status_irq, j <= 0);

      wrong = busy_or_done(status) ? 0 : 1;
      while ((status & BUSY) && reads < 100) begin
        reg_read(ADDR_STATUS, status);
        reads++;
        if (!busy_or_done(status)) wrong++;
      end
      check_true({when, " SEARCH_DONE clear while BUSY, set once BUSY falls"}, wrong == 0 && !(status & BUSY),
                 $sformatf(" (%0d of %0d reads wrong, last STATUS 0x%08h)", wrong, reads + 1, status));
      if (accepted) check_range({when, " status_irq rises after a whole search, cycles"}, irq_rise_cycle - accept_cycle,
                                search_cycles, search_cycles + fill_cycles);
      reg_write(ADDR_STATUS, EVENTS);
    end

    // VERIFY_EN WRITTEN WHILE BUSY
    // The engine reads VERIFY_EN one edge before SEARCH_DONE is set, long after this write. No cell reaches THRESHOLD,
    // so NO_LOCK follows at once and no verification buffer is taken.
    reg_write(ADDR_IRQ_EN, NO_LOCK);
    search_w1c_start();
    reg_write(ADDR_CTRL, CTRL_VERIFY_EN);
    expect_reg("CTRL VERIFY_EN written while BUSY", ADDR_CTRL, CTRL_VERIFY_EN);
    wait_irq("NO_LOCK", 100000);
    wait_idle("the search", 100);
    expect_reg("STATUS after a search without peaks", ADDR_STATUS, SEARCH_DONE | NO_LOCK, SEARCH_DONE | LOCK | NO_LOCK | BUSY | VERIFYING);
    expect_reg("PEAK_COUNT without peaks", ADDR_PEAK_COUNT, 0);
    expect_reg("VERIFY_TS without verification", ADDR_VERIFY_TS, 0);
    expect_reg("LOCK_TS without lock", ADDR_LOCK_TS, 0);
    reg_write(ADDR_STATUS, EVENTS);
    reg_write(ADDR_CTRL, 0);

    // CORE RESET IN THE MIDDLE OF A FRAME
    foreach (cut_edges[p]) begin
      int cut_edge = cut_edges[p];
      fork
        reg_write(ADDR_IRQ_EN, 32'h1F);
        begin
          wait (spi_edge == cut_edge);
          #10;
          core_rst_n = 0;
          #(CORE_RESET);
          core_rst_n = 1;
        end
      join
      check($sformatf("status pins after a core reset at SCLK edge %0d", cut_edge), {status_irq, status_lock}, 0);
      expect_reg($sformatf("IRQ_EN after a write cut by a core reset at SCLK edge %0d", cut_edge), ADDR_IRQ_EN, 0);
      reg_write(ADDR_IRQ_EN, 32'h15);
      expect_reg("IRQ_EN written by the next frame", ADDR_IRQ_EN, 32'h15);
    end
    fork
      reg_read(ADDR_GRID_DATA, value);
      begin
        wait (spi_edge == 2);
        #10;
        core_rst_n = 0;
        #(CORE_RESET);
        core_rst_n = 1;
      end
    join
    expect_reg("GRID_PTR after a GRID_DATA read cut by a core reset", ADDR_GRID_PTR, 0);
    check_reset_values("after the core resets");
  endtask

  // The next 50 ns boundary at or after a time.
  function automatic realtime grid_time(realtime at);
    return $ceil(at / 50.0) * 50.0;
  endfunction

  // With VERIFY_EN at 0 the engine is busy exactly until SEARCH_DONE is set.
  function automatic bit busy_or_done(logic [31:0] status);
    return (status & (BUSY | SEARCH_DONE)) == BUSY || (status & (BUSY | SEARCH_DONE)) == SEARCH_DONE;
  endfunction

  // Waits for a full buffer, then starts a search whose last SCLK edge falls on the 50 ns grid.
  task automatic search_w1c_start();
    logic [31:0] status;
    for (int n = 0; n < 100; n++) begin
      reg_read(ADDR_STATUS, status);
      if (status & (BUF0_FULL | BUF1_FULL)) break;
    end
    if (!(status & (BUF0_FULL | BUF1_FULL))) abort_run("no full buffer for the next search");
    reg_write_at(grid_time($realtime + SPI_FRAME_TO_LAST_EDGE + 2 * SPI_CS_HIGH), ADDR_CTRL, CTRL_START);
    start_cycle = spi_last_edge_cycle;
    start_time = spi_last_edge_time;
  endtask

  // RESETS
  task automatic core_reset_pulse();
    core_rst_n = 0;
    #(CORE_RESET);
    core_rst_n = 1;
  endtask

  // A write to IRQ_EN cut after a number of SCLK edges, with spi_cs_n high for the framing reset's minimum only.
  task automatic cut_frame(int edges, logic [31:0] data);
    logic [47:0] miso_bits;
    spi_frame(40, {8'h00, 1'b0, ADDR_IRQ_EN, data}, miso_bits, edges);
    spi_cs_high = SPI_CS_RESET;
  endtask

  task automatic test_resets();
    logic [31:0] status;
    void'($value$plusargs("rounds=%d", rounds_per_seed));
    load_case("lastpass");
    read_lanes();
    case_check_lanes();

    // CORE RESET IN MID-SEARCH, FIRST FRAME AT ITS END
    $display("core reset during a search, ADC stream and SPI idle");
    case_configure();
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    case_stream(NOISE);
    wait_snapshot(0, BUF0_FULL);
    search_start(case_ctrl);
    #(8000 * core_period);
    core_rst_n = 0;
    #(CORE_RESET / 2);
    check("status pins during the core reset", {status_irq, status_lock}, 0);
    #(CORE_RESET / 2);
    core_rst_n = 1;
    spi_cs_rise_time = $realtime - SPI_CS_HIGH;
    expect_reg("ID read by a frame that starts as the core reset ends", ADDR_ID, reset_value(ADDR_ID));
    expect_reg("STATUS after the core reset", ADDR_STATUS, 0);
    check_reset_values("after a core reset in mid-search");

    // SEARCH AFTER THE CORE RESET, FIRST SAMPLE AT THE ADC RESET'S END
    $display("search after the core reset");
    case_search(NOISE);
    check_search_results(0, 0);
    check_peak_rows();

    // ADC RESET IN MID-REFILL
    $display("ADC soft reset while the front end refills the released buffer");
    reg_read(ADDR_STATUS, status);
    check("a buffer is being refilled", (status & (BUF0_FULL | BUF1_FULL)) != (BUF0_FULL | BUF1_FULL), 1);
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    expect_reg("STATUS in ADC reset", ADDR_STATUS, 0, BUSY | BUF0_FULL | BUF1_FULL);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_CTRL, CTRL_ADC_RST);

    // ADC RESET IN MID-SEARCH IS IGNORED
    $display("ADC soft reset during a search");
    case_configure();
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    case_stream(NOISE);
    wait_snapshot(0, BUF0_FULL);
    search_start(case_ctrl);
    reg_write(ADDR_STATUS, EVENTS);
    reg_write(ADDR_CTRL, (case_ctrl & ~CTRL_ADC_RST) | CTRL_ADC_RST);
    expect_reg("CTRL after ADC_RST during a search", ADDR_CTRL, case_ctrl & ~CTRL_ADC_RST);
    expect_reg("STATUS after ADC_RST during a search", ADDR_STATUS, BUSY | WRITE_IGNORED, BUSY | EVENTS);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    wait_irq("SEARCH_DONE", 400000);
    check_search_results(0, 0);
    check_peak_rows();

    // ENGINE RESET IN MID-SEARCH, START AT ITS END
    // The stream stops after the case, so the second buffer never completes and the stopped search's buffer stays the
    // older full one.
    $display("engine soft reset during the fill and during a search");
    case_configure();
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    case_stream(IDLE);
    wait_edge(SNAPSHOT / 2);
    reg_write(ADDR_CTRL, CTRL_ENG_RST);
    reg_write(ADDR_CTRL, 0);
    wait_snapshot(0, BUF0_FULL);
    search_start(case_ctrl);
    #(6000 * core_period);
    reg_write(ADDR_CTRL, CTRL_ENG_RST);
    reg_read(ADDR_STATUS, status);
    check("STATUS after ENG_RST during a search", status & (EVENTS | BUSY | BUF0_FULL), BUF0_FULL);
    reg_write(ADDR_CTRL, CTRL_ENG_RST | CTRL_START);
    expect_reg("STATUS after START with ENG_RST", ADDR_STATUS, WRITE_IGNORED, EVENTS | BUSY);
    reg_write(ADDR_STATUS, WRITE_IGNORED);
    reg_write(ADDR_CTRL, 0);
    search_start(case_ctrl);
    wait_irq("SEARCH_DONE", 400000);
    check_search_results(0, 0);
    check_peak_rows();

    // RESETS TOGETHER FROM A RANDOM STATE
    for (int round = 0; round < rounds_per_seed; round++) random_round(round);
  endtask

  // SPI FRAMING RESET
  // Frames cut by spi_cs_n, each followed by the next frame after the framing reset's minimum of 50 ns. A read is
  // made at the 8th rising edge, so a GRID_DATA read cut later still advances GRID_PTR.
  task automatic test_framing();
    logic [47:0] miso_bits;
    int write_cuts [4] = '{1, 8, 16, 39};
    int read_cuts [4] = '{5, 7, 8, 47};
    read_lanes();
    reg_write(ADDR_IRQ_EN, 32'h3);
    foreach (write_cuts[n]) begin
      int edges = write_cuts[n];
      cut_frame(edges, 32'h1C);
      expect_reg($sformatf("IRQ_EN after a write cut at SCLK edge %0d", edges), ADDR_IRQ_EN, 32'h3);
    end
    foreach (read_cuts[n]) begin
      int edges = read_cuts[n];
      reg_write(ADDR_GRID_PTR, 32'h40);
      spi_frame(48, {1'b1, ADDR_GRID_DATA, 40'h0}, miso_bits, edges);
      spi_cs_high = SPI_CS_RESET;
      expect_reg($sformatf("GRID_PTR after a GRID_DATA read cut at SCLK edge %0d", edges), ADDR_GRID_PTR,
                 (edges < 8) ? 32'h40 : 32'h41);
    end
    spi_frame(48, {8'h00, 1'b0, ADDR_IRQ_EN, 32'h0000_0006, 8'hFF}, miso_bits);
    expect_reg("IRQ_EN after a write with 8 extra bits", ADDR_IRQ_EN, 32'h6);
    spi_frame(48, {1'b1, ADDR_IRQ_EN, 40'h0}, miso_bits);
    check("IRQ_EN read by a read frame", miso_bits[31:0], 32'h6);
  endtask

  task automatic random_traffic(output bit busy, output logic [31:0] irq_enable, output logic [31:0] search_ts);
    logic [31:0] status;
    int decim = random_below(2);
    busy = 0;
    search_ts = 0;
    irq_enable = next_random() & EVENTS;
    case_decim = decim;
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    reg_write(ADDR_ADC_CFG, {25'h0, 3'(random_below(8)), 2'b00, 2'(decim)});
    reg_write(ADDR_NCO_FREQ, next_random());
    reg_write(ADDR_CODE_TAPS, next_random() & 32'h03FF_03FF);
    reg_write(ADDR_CODE_FILL, next_random() & 32'h03FF_03FF);
    reg_write(ADDR_CODE_LEN, 2 + random_below(1022));
    reg_write(ADDR_CODE_BASE, random_below(4));
    reg_write(ADDR_SEARCH_CFG, next_random() & 32'h73);
    reg_write(ADDR_THRESHOLD, next_random() & 32'hFFFF);
    reg_write(ADDR_VERIFY_THRESHOLD, next_random() & 32'hFFFF);
    reg_write(ADDR_IRQ_EN, irq_enable);
    plan_clear();
    plan_add(NOISE, -1, 1);
    adc_release(next_random() & CTRL_VERIFY_EN);
    wait_edge((SNAPSHOT << decim) + 16 + random_below(SNAPSHOT << decim));
    if (random_below(4) != 0) begin
      reg_read(ADDR_STATUS, status);
      if (status & (BUF0_FULL | BUF1_FULL)) begin
        reg_write(ADDR_CTRL, CTRL_START | (next_random() & CTRL_VERIFY_EN));
        reg_read(ADDR_SEARCH_TS, search_ts);
        reg_read(ADDR_STATUS, status);
        busy = (status & BUSY) != 0;
      end
    end
    #(random_below(20000) * 1.0);
  endtask

  int rounds_per_seed = 8;

  task automatic random_round(int round);
    logic [31:0] irq_enable;
    logic [31:0] search_ts;
    bit busy;
    bit with_core;
    bit with_adc;
    bit with_engine;
    bit with_cs;
    int combination = 1 + (((seed - 1) * rounds_per_seed + round) % 15);
    {with_core, with_adc, with_engine, with_cs} = 4'(combination);
    $display("round %0d: core %0d, ADC %0d, engine %0d, spi_cs_n %0d", round, with_core, with_adc, with_engine, with_cs);
    random_traffic(busy, irq_enable, search_ts);
    $display("  traffic left the engine %s", busy ? "busy" : "idle");

    // Soft resets are written back to back, so each lasts one frame gap, the least that SPI can make. The engine is
    // reset first, so that the ADC reset is never refused for a busy engine.
    fork
      begin
        if (with_cs) cut_frame(1 + random_below(39), ~irq_enable & EVENTS);
        if (with_engine) reg_write(ADDR_CTRL, CTRL_ENG_RST);
        if (with_adc) reg_write(ADDR_CTRL, with_engine ? (CTRL_ENG_RST | CTRL_ADC_RST) : CTRL_ADC_RST);
        if (with_adc || with_engine) reg_write(ADDR_CTRL, 0);
      end
      if (with_core) begin
        #(random_below(with_cs ? 4000 : 12000) * 1.0);
        core_reset_pulse();
      end
    join
    #(20 * core_period);

    if (with_core) begin
      check("status pins after the core reset", {status_irq, status_lock}, 0);
      expect_reg("IRQ_EN after the core reset", ADDR_IRQ_EN, 0);
      expect_reg("SEARCH_TS after the core reset", ADDR_SEARCH_TS, 0);
      expect_reg("NCO_FREQ after the core reset", ADDR_NCO_FREQ, 0);
      expect_reg("SEARCH_CFG after the core reset", ADDR_SEARCH_CFG, reset_value(ADDR_SEARCH_CFG));
      expect_reg("THRESHOLD after the core reset", ADDR_THRESHOLD, reset_value(ADDR_THRESHOLD));
    end else begin
      if (with_cs) expect_reg("IRQ_EN after the cut frame", ADDR_IRQ_EN, irq_enable);
      expect_reg("SEARCH_TS kept", ADDR_SEARCH_TS, search_ts);
      if (with_adc && !with_engine && busy) expect_reg("STATUS after ADC_RST while busy", ADDR_STATUS, WRITE_IGNORED, WRITE_IGNORED);
    end
    if (with_core || with_engine) expect_reg("STATUS BUSY after the resets", ADDR_STATUS, 0, BUSY);
    if (with_core || with_adc && (with_engine || !busy)) expect_reg("STATUS buffers after the resets", ADDR_STATUS, 0, BUF0_FULL | BUF1_FULL);

    // Recover and run the case.
    reg_write(ADDR_CTRL, CTRL_ENG_RST);
    reg_write(ADDR_CTRL, CTRL_ENG_RST | CTRL_ADC_RST);
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    expect_reg("STATUS before the case", ADDR_STATUS, 0, BUSY | BUF0_FULL | BUF1_FULL);
    reg_write(ADDR_STATUS, EVENTS);
    case_decim = int'(case_timing[4]);
    case_search(IDLE);
    check_search_results(0, 0);
    check_peak_rows();
  endtask

  // RESET EDGE SWEEPS
  realtime edge0_time = 0;
  always @(posedge adc_clk) if (adc_edge == 0) edge0_time = $realtime;

  task automatic test_sweep();
    logic [31:0] value;
    int first = 0;
    int points = 42;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("points=%d", points));
    read_lanes();

    // CORE RESET ACROSS THE SPI TRANSFER TOGGLE
    // The reset edge moves in 2.5 ns steps from 20 ns before the last SCLK edge of a write to 60 ns after it. Whether
    // or not the write was performed, the core reset clears the register, and no stale transfer may land after it.
    for (int k = 0; k <= 32; k++) begin
      real offset = -20.0 + 2.5 * k;
      fork
        reg_write(ADDR_GRID_PTR, 32'hA5A);
        begin
          wait (spi_edge == 39);
          #(2 * SPI_HALF + offset);
          core_reset_pulse();
        end
      join
      #(20 * core_period);
      reg_read(ADDR_GRID_PTR, value);
      check($sformatf("GRID_PTR after a core reset %0.1f ns from the last SCLK edge", offset), value, 0);
      reg_write(ADDR_GRID_PTR, 32'(k));
      expect_reg("GRID_PTR written by the next frame", ADDR_GRID_PTR, 32'(k));
    end

    // ADC AND CORE RESETS ACROSS THE FULL AND RELEASE TOGGLES
    // Sample 8191 completes buffer 1 and flips its full toggle. The idle engine then sees both buffers full and
    // releases buffer 0, whose release toggle reaches the front end about three adc_clk edges later. The reset lands
    // from 40 ns before that sample's edge to 160 ns after it in 10 ns steps, once by core_rst_n and once by a CTRL
    // write. Each fill after a reset must again complete buffer 0 first, and only after 4,096 samples.
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    reg_write(ADDR_ADC_CFG, 32'h30);
    case_decim = 0;
    for (int k = first; k < first + points; k++) begin
      real offset = -40.0 + 10.0 * (k / 2);
      realtime full_time;
      bit by_core = (k % 2 == 0);
      plan_clear();
      plan_add(NOISE, 2 * SNAPSHOT + 200, 1);
      plan_add(IDLE, -1);
      adc_release(0);
      wait_edge(SNAPSHOT - 300);
      expect_reg("STATUS before buffer 0 is complete", ADDR_STATUS, 0, BUF0_FULL | BUF1_FULL | BUSY);
      wait_edge(SNAPSHOT + 50);
      expect_reg("STATUS after buffer 0 is complete", ADDR_STATUS, BUF0_FULL, BUF0_FULL | BUF1_FULL | BUSY);
      wait_edge(2 * SNAPSHOT - 300);
      full_time = edge0_time + (2 * SNAPSHOT - 1) * 2 * ADC_HALF;
      if (by_core) begin
        #(full_time + offset - $realtime);
        core_reset_pulse();
      end else begin
        reg_write_at(full_time + offset - ADC_RST_LATENCY, ADDR_CTRL, CTRL_ADC_RST);
      end
      #(40 * core_period);
      expect_reg($sformatf("STATUS after %s %0.0f ns from the edge of sample 8191", by_core ? "core_rst_n" : "ADC_RST", offset),
                 ADDR_STATUS, 0, BUF0_FULL | BUF1_FULL | BUSY);
      reg_write(ADDR_CTRL, CTRL_ADC_RST);
      reg_write(ADDR_ADC_CFG, 32'h30);
    end

    // One complete fill after the sweep: one full buffer, and its record starts at sample 0.
    plan_clear();
    plan_add(NOISE, SNAPSHOT + 200, 1);
    plan_add(IDLE, -1);
    adc_release(0);
    wait_edge(SNAPSHOT - 300);
    expect_reg("STATUS before the last fill completes", ADDR_STATUS, 0, BUF0_FULL | BUF1_FULL);
    wait_snapshot(0, BUF0_FULL);
    search_start(0);
    expect_reg("SEARCH_TS of the first fill after the sweep", ADDR_SEARCH_TS, 0);
    expect_reg("SEARCH_DROP of the first fill after the sweep", ADDR_SEARCH_DROP, 0);
    reg_write(ADDR_CTRL, CTRL_ENG_RST);
    reg_write(ADDR_CTRL, 0);

    // PEAKS OF EQUAL ZERO CELLS
    // Zero samples give 0 in every cell, and THRESHOLD 0 flags them all. Each cell then goes behind the kept ones,
    // so the table holds the first eight offered (row 0 in FFT output order) and not an empty slot among them.
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    reg_write(ADDR_ADC_CFG, 32'h30);
    reg_write(ADDR_SEARCH_CFG, 32'h0);
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_STATUS, EVENTS);
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    plan_clear();
    plan_add(ZERO, SNAPSHOT + 200, 1);
    plan_add(IDLE, -1);
    adc_release(0);
    wait_snapshot(0, BUF0_FULL);
    search_start(0);
    wait_irq("SEARCH_DONE of the zero stream", 100000);
    wait_idle("the zero-stream search", 20);

    case_name = "zero stream";
    for (int n = 0; n < 8192; n++) case_grid[n] = 0;
    check_grid(0, 1);
    check_grid(511, 1);
    derive_peaks(0);
    check_derived_peaks("zero stream at THRESHOLD 0");
  endtask

  // BUFFERS
  task automatic test_buffers();
    logic [31:0] status;
    logic [31:0] search_ts;
    logic [31:0] drops;
    int resume_edge;
    int start_sample;
    load_case("lastpass");
    read_lanes();
    case_check_lanes();

    // adc_valid GAP IN THE FIRST SNAPSHOT
    // 1,500 valid samples, three invalid ones, then the case: the snapshot restarts at the case's first line.
    $display("adc_valid gap in the first snapshot");
    case_search(IDLE, 1500, 3);
    check("case starts after the gap", case_edge, 1503);
    check_search_results(0, 0);
    check_peak_rows();

    // BOTH BUFFERS FULL
    // A full-length search holds buffer 0 while buffer 1 fills, and 1,000 more valid samples are then dropped. The
    // stream pauses until SEARCH_DONE, so the refill of buffer 0 starts at a sample the bench knows.
    $display("both buffers full during a search");
    reg_write(ADDR_CTRL, CTRL_ADC_RST);
    reg_write(ADDR_ADC_CFG, 32'h30);
    reg_write(ADDR_SEARCH_CFG, 32'h3);
    reg_write(ADDR_THRESHOLD, 32'hFFFF);
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    reg_write(ADDR_STATUS, EVENTS);
    case_decim = 0;
    plan_clear();
    plan_add(NOISE, 2 * SNAPSHOT + 1000, 1);
    plan_add(IDLE, -1);
    adc_release(0);
    wait_snapshot(0, BUF0_FULL);
    search_start(0);
    wait_edge(2 * SNAPSHOT + 100);
    reg_read(ADDR_STATUS, status);
    check("STATUS with both buffers full", status & (BUSY | BUF0_FULL | BUF1_FULL), BUSY | BUF0_FULL | BUF1_FULL);
    wait_irq("SEARCH_DONE", 100000);
    plan_clear();
    plan_add(NOISE, -1, 1);
    wait (mark_edge >= 0);
    resume_edge = mark_edge;
    wait_edge(resume_edge + SNAPSHOT + 64);
    reg_write(ADDR_IRQ_EN, DROP);
    search_start(0);
    reg_read(ADDR_SEARCH_TS, search_ts);
    check("SEARCH_TS of the refilled buffer", search_ts, resume_edge);
    expect_reg("SEARCH_DROP of the refilled buffer", ADDR_SEARCH_DROP, 1000);
    expect_reg("STATUS DROP", ADDR_STATUS, DROP, DROP);
    check("status_irq on DROP", status_irq, 1);
    reg_write(ADDR_CTRL, CTRL_ENG_RST);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_STATUS, EVENTS);

    // IDLE RELEASE
    // With the engine idle and samples arriving, the older buffer is released whenever both are full, so a start
    // finds the newest complete snapshot. Between two snapshots the front end drops only the samples that arrive
    // while the full toggle and the release cross (three cycles of each clock at most), hence 1 to 6.
    $display("idle release");
    wait_edge(resume_edge + 5 * SNAPSHOT + random_below(SNAPSHOT));
    reg_write(ADDR_IRQ_EN, 0);
    search_start(0);
    start_sample = start_edge;
    reg_read(ADDR_SEARCH_TS, search_ts);
    reg_read(ADDR_SEARCH_DROP, drops);
    reg_read(ADDR_STATUS, status);
    check_range("samples from SEARCH_TS to START", start_sample - longint'(search_ts), SNAPSHOT, 2 * SNAPSHOT + 6);
    check_range("SEARCH_DROP after idle releases", drops, 1, 6);
    check("STATUS DROP after idle releases", status & DROP, DROP);
    reg_write(ADDR_CTRL, CTRL_ENG_RST);
    reg_write(ADDR_CTRL, 0);
  endtask

  // TEST MODE
  // With test_mode high the ADC and SPI logic run on core_clk and core_rst_n reaches every flop directly. The bench
  // switches modes only while core_clk, adc_clk and spi_sclk are all low, so no clock mux makes an edge.
  task automatic set_test_mode(bit on);
    @(negedge core_clk);
    #1;
    test_mode = on;
  endtask

  // An SPI frame in test mode: bits change after the falling edge of core_clk and are sampled at its rising edge, as
  // with SCLK in mode 0.
  task automatic core_frame(input int bits, input logic [47:0] mosi_bits, output logic [47:0] miso_bits);
    miso_bits = 0;
    spi_edge = 0;
    @(negedge core_clk);
    spi_cs_n = 0;
    spi_mosi = mosi_bits[bits - 1];
    for (int n = 0; n < bits; n++) begin
      @(posedge core_clk);
      miso_bits[bits - 1 - n] = spi_miso;
      spi_edge = n + 1;
      @(negedge core_clk);
      if (n + 1 < bits) spi_mosi = mosi_bits[bits - 2 - n];
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    repeat (8) @(negedge core_clk);
    spi_cs_rise_time = $realtime;
  endtask

  task automatic core_write(input logic [6:0] addr, input logic [31:0] data);
    logic [47:0] miso_bits;
    core_frame(40, {8'h00, 1'b0, addr, data}, miso_bits);
  endtask

  task automatic core_read(input logic [6:0] addr, output logic [31:0] data);
    logic [47:0] miso_bits;
    core_frame(48, {1'b1, addr, 40'h0}, miso_bits);
    data = miso_bits[31:0];
    miso_frames = miso_frames + 1;
    if (miso_bits[46:32] != 0) begin
      miso_errors = miso_errors + 1;
      if (miso_errors <= 4) $display("  FAIL MISO high during the command or dummy byte of a test-mode read of 0x%02h: 0x%04h", addr, miso_bits[47:32]);
    end
  endtask

  task automatic core_expect(string what, logic [6:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    core_read(addr, value);
    check({"test mode: ", what}, value & mask, expected & mask);
  endtask

  // A GRID_DATA read in test mode, cut after a number of rising edges by a core reset with core_clk stopped. The
  // read is made at the 8th edge, and the grid request crosses reg_file a few cycles later, so cuts from the 8th to
  // the 16th edge catch every stage of it.
  task automatic core_read_cut(int edges);
    logic [7:0] command = {1'b1, ADDR_GRID_DATA};
    spi_edge = 0;
    @(negedge core_clk);
    spi_cs_n = 0;
    spi_mosi = 1'b1;
    for (int n = 0; n < edges; n++) begin
      @(posedge core_clk);
      spi_edge = n + 1;
      @(negedge core_clk);
      spi_mosi = (n + 1 < 8) ? command[6 - n] : 1'b0;
    end
    core_hold = 1;
    #(core_period);
    core_rst_n = 0;
    #(CORE_RESET);
    core_rst_n = 1;
    #(core_period);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(SPI_CS_RESET);
    core_hold = 0;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic test_testmode();
    logic [31:0] data;
    int lead = 100;
    int gap = 3;
    load_case("lastpass");
    read_lanes();
    case_check_lanes();
    if (case_decim != 0) abort_run("the test-mode capture assumes DECIM 0");

    // CAPTURE ON CORE_CLK
    // The front end leaves ADC_RST with adc_clk stopped, so it is still held by its synchronizer when test mode
    // bypasses it, and capture edge 0 is the first rising edge of core_clk in test mode. Noise, a gap and then one
    // snapshot of the case are streamed, so the snapshot restarts at the case's first line.
    $display("snapshot captured on core_clk in test mode");
    case_configure();
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    adc_stop();
    reg_write(ADDR_CTRL, case_ctrl & ~CTRL_ADC_RST);
    #200;
    expect_reg("STATUS before test mode", ADDR_STATUS, 0, BUSY | BUF0_FULL | BUF1_FULL);
    plan_clear();
    plan_add(NOISE, lead, 1);
    plan_add(IDLE, gap);
    plan_add(CASE, SNAPSHOT);
    plan_add(IDLE, -1);
    case_line = 0;
    case_edge = -1;
    set_test_mode(1);
    adc_edge = -1;
    adc_on_core = 1;
    {adc_valid, adc_i, adc_q} = next_line(0);
    while (adc_edge < lead + gap + SNAPSHOT + 16) @(posedge core_clk);
    check("test mode: case starts after the gap, core_clk edges", case_edge, lead + gap);

    // SPI ON CORE_CLK
    core_expect("STATUS with the snapshot captured", ADDR_STATUS, BUF0_FULL, BUSY | BUF0_FULL | BUF1_FULL);
    core_write(ADDR_IRQ_EN, SEARCH_DONE | DROP);
    core_expect("IRQ_EN written and read", ADDR_IRQ_EN, SEARCH_DONE | DROP);
    core_expect("ID", ADDR_ID, reset_value(ADDR_ID));
    @(negedge core_clk);
    adc_on_core = 0;
    {adc_valid, adc_i, adc_q} = 0;
    set_test_mode(0);

    // SEARCH IN FUNC MODE
    // The idle engine keeps the captured buffer, since the other one never fills.
    expect_reg("IRQ_EN written in test mode", ADDR_IRQ_EN, SEARCH_DONE | DROP);
    reg_write(ADDR_IRQ_EN, SEARCH_DONE);
    expect_reg("STATUS after test mode", ADDR_STATUS, BUF0_FULL, BUSY | BUF0_FULL | BUF1_FULL | EVENTS);
    search_start(case_ctrl);
    wait_irq("SEARCH_DONE", 400000);
    check_search_results(0, 0);
    check_peak_rows();

    // CORE RESET WITH CORE_CLK STOPPED
    // core_rst_n must clear every flop without a clock edge, since no synchronizer stands in the way in test mode.
    // A GRID_DATA read cut by the reset makes no access, so GRID_PTR reads 0 once the clock runs again.
    $display("core reset with core_clk stopped in test mode");
    set_test_mode(1);
    core_write(ADDR_GRID_PTR, 32'h40);
    core_read(ADDR_GRID_DATA, data);
    core_expect("GRID_PTR after one GRID_DATA read", ADDR_GRID_PTR, 32'h41);
    for (int edges = 8; edges <= 16; edges++) begin
      core_write(ADDR_IRQ_EN, EVENTS);
      core_read_cut(edges);
      core_expect($sformatf("GRID_PTR after a GRID_DATA read cut at edge %0d", edges), ADDR_GRID_PTR, 0);
      core_expect("IRQ_EN after the core reset", ADDR_IRQ_EN, 0);
    end
    set_test_mode(0);
    #(20 * core_period);
    check("status pins after the test-mode resets", {status_irq, status_lock}, 0);
    check_reset_values("after the test-mode resets");
  endtask

  // MAIN
  initial begin
    real watchdog_ms = 60.0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h2545_F491;
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    void'($value$plusargs("grid_rows=%d", grid_rows));
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    fork
      begin
        #(watchdog_ms * 1.0e6);
        abort_run($sformatf("watchdog: test %s still running after %0.1f ms", test_name, watchdog_ms));
      end
    join_none

    // Both resets get an edge at power-up: the spi_sclk domain has no clock during the reset, and its flops start
    // from any state.
    #1;
    core_rst_n = 0;
    spi_cs_n = 1;
    #(CORE_RESET * 2);
    core_rst_n = 1;
    #(10 * core_period);
    lock_rises = 0;

    if (test_name == "workload") test_workload();
    else if (test_name == "lock") test_lock(1);
    else if (test_name == "nolock") test_lock(0);
    else if (test_name == "spi") test_spi();
    else if (test_name == "resets") test_resets();
    else if (test_name == "sweep") test_sweep();
    else if (test_name == "framing") test_framing();
    else if (test_name == "buffers") test_buffers();
    else if (test_name == "testmode") test_testmode();
    else if (test_name == "lastpass") test_case("lastpass");
    else if (test_name == "decim") test_case("decim");
    else abort_run({"unknown test ", test_name});
    check_true("scan_out low in func mode", scan_out_high == 0, $sformatf(": high in %0d of %0d cycles", scan_out_high, scan_out_cycles));
    if (miso_frames > 0) check_true("MISO low in command and dummy bytes", miso_errors == 0,
                                     $sformatf(": %0d of %0d read frames wrong", miso_errors, miso_frames));
    finish_run();
  end

endmodule
