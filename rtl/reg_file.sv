// Host register file: control, configuration, status, results and grid read-back.
module reg_file #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         hs_rst_n,
  input  logic         test_mode,

  // HOST REQUESTS
  input  logic         host_req,
  input  logic         host_write,
  input  logic [6:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic [31:0]  host_rdata,

  // CONTROL
  output logic         adc_soft_rst,
  output logic         eng_soft_rst,
  output logic         verify_en,
  output logic         start,

  // ADC CONFIGURATION
  output logic [1:0]   decim,
  output logic [2:0]   qshift,

  // SEARCH CONFIGURATION
  output logic [31:0]  nco_freq,
  output logic [9:0]   g1_taps,
  output logic [9:0]   g2_taps,
  output logic [9:0]   g1_fill,
  output logic [9:0]   g2_fill,
  output logic [9:0]   code_len,
  output logic [10:0]  code_base,
  output logic [1:0]   dwell_m1,
  output logic [2:0]   mag_shift,
  output logic [15:0]  threshold,
  output logic [15:0]  verify_threshold,

  // ENGINE STATUS AND EVENTS
  input  logic         busy,
  input  logic         verifying,
  input  logic         evt_search_done,
  input  logic         evt_lock,
  input  logic         evt_no_lock,
  input  logic         evt_drop,
  input  logic         buf0_full,
  input  logic         buf1_full,

  // RESULTS
  input  logic [31:0]  search_ts,
  input  logic [15:0]  search_drop,
  input  logic [31:0]  verify_ts,
  input  logic [15:0]  verify_drop,
  input  logic [10:0]  lock_phase,
  input  logic [3:0]   lock_bin,
  input  logic [15:0]  lock_mag,
  input  logic [2:0]   lock_cand,
  input  logic         lock_latched,
  input  logic [3:0]   peak_count,
  input  logic [127:0] peak_value,
  input  logic [79:0]  peak_row,
  input  logic [31:0]  peak_bin,

  // GRID READ
  output logic         grid_rd_pending,  // keeps the engine clock running
  output logic         grid_rd_req,
  output logic [11:0]  grid_rd_ptr,
  input  logic         grid_rd_ack,
  input  logic [31:0]  grid_rd_data,

  // LOCK-TIME HANDSHAKE
  output logic         lock_req,
  input  logic         lock_ack,         // ADC clock domain
  input  logic [31:0]  lock_time,        // held by the front end

  // STATUS PINS
  output logic         status_irq,
  output logic         status_lock
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN      = 7'h03;
  localparam logic [6:0] ADDR_ADC_CFG     = 7'h04;
  localparam logic [6:0] ADDR_NCO_FREQ    = 7'h05;
  localparam logic [6:0] ADDR_CODE_TAPS   = 7'h06;
  localparam logic [6:0] ADDR_CODE_FILL   = 7'h07;
  localparam logic [6:0] ADDR_CODE_LEN    = 7'h08;
  localparam logic [6:0] ADDR_CODE_BASE   = 7'h09;
  localparam logic [6:0] ADDR_SEARCH_CFG  = 7'h0A;
  localparam logic [6:0] ADDR_THRESHOLD   = 7'h0B;
  localparam logic [6:0] ADDR_VERIFY_THR  = 7'h0C;
  localparam logic [6:0] ADDR_SEARCH_TS   = 7'h10;
  localparam logic [6:0] ADDR_SEARCH_DROP = 7'h11;
  localparam logic [6:0] ADDR_VERIFY_TS   = 7'h12;
  localparam logic [6:0] ADDR_VERIFY_DROP = 7'h13;
  localparam logic [6:0] ADDR_PEAK_COUNT  = 7'h14;
  localparam logic [6:0] ADDR_LOCK_PHASE  = 7'h20;
  localparam logic [6:0] ADDR_LOCK_INFO   = 7'h21;
  localparam logic [6:0] ADDR_LOCK_TS     = 7'h22;
  localparam logic [6:0] ADDR_LOCK_TIME   = 7'h23;
  localparam logic [6:0] ADDR_GRID_PTR    = 7'h30;
  localparam logic [6:0] ADDR_GRID_DATA   = 7'h31;

  // Revision 2: the engine soft reset clears LOCK (specification, Revisions).
  localparam logic [31:0] ID_VALUE = {16'h0AC9, 8'(LANES), 8'h02};

  // ENGINE BUSY
  // The search-done event is still in flight for one cycle after the
  // sequencer drops busy, and a START accepted in that cycle would meet it.
  // The register file holds the engine busy until SEARCH_DONE is set.
  logic engine_busy;

  assign engine_busy = busy || evt_search_done;

  // REQUEST DECODE
  logic host_wr;
  logic host_rd;
  logic config_wr;
  logic start_wr;
  logic start_ok;
  logic adc_rst_refused;
  logic adc_cfg_refused;
  logic config_refused;
  logic start_refused;
  logic write_ignored;
  logic grid_rd_ok;

  assign host_wr = host_req && host_write;
  assign host_rd = host_req && !host_write;
  assign config_wr = host_wr && host_addr >= ADDR_NCO_FREQ && host_addr <= ADDR_VERIFY_THR;

  assign start_wr = host_wr && host_addr == ADDR_CTRL && host_wdata[8];
  assign start_ok = !engine_busy && !eng_soft_rst && !host_wdata[1];

  assign adc_rst_refused = host_wr && host_addr == ADDR_CTRL && host_wdata[0] && engine_busy;
  assign adc_cfg_refused = host_wr && host_addr == ADDR_ADC_CFG && !adc_soft_rst;
  assign config_refused = config_wr && engine_busy;
  assign start_refused = start_wr && !start_ok;
  assign write_ignored = adc_rst_refused || adc_cfg_refused || config_refused || start_refused;

  // GRID_DATA reads the grid only while the engine is idle and out of reset
  assign grid_rd_ok = !engine_busy && !eng_soft_rst;

  // START PULSE
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      start <= 1'b0;
    end else begin
      start <= start_wr && start_ok;
    end
  end

  // CONTROL AND CONFIGURATION REGISTERS
  // These change only on a host write, so their clock is gated to it.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (host_wr | !core_rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      adc_soft_rst <= 1'b1;
      eng_soft_rst <= 1'b0;
      verify_en <= 1'b1;
      decim <= 2'd0;
      qshift <= 3'd0;
      nco_freq <= 32'd0;
      g1_taps <= 10'd0;
      g2_taps <= 10'd0;
      g1_fill <= 10'd0;
      g2_fill <= 10'd0;
      code_len <= 10'd1023;
      code_base <= 11'd0;
      dwell_m1 <= 2'd3;
      mag_shift <= 3'd0;
      threshold <= 16'hFFFF;
      verify_threshold <= 16'hFFFF;
    end else begin
      if (host_wr) begin
        case (host_addr)
          ADDR_CTRL: begin
            if (!adc_rst_refused) begin
              adc_soft_rst <= host_wdata[0];
            end
            eng_soft_rst <= host_wdata[1];
            verify_en <= host_wdata[2];
          end
          ADDR_ADC_CFG: begin
            if (adc_soft_rst) begin
              decim <= host_wdata[1:0];
              qshift <= host_wdata[6:4];
            end
          end
          default: ;
        endcase

        if (!engine_busy) begin
          case (host_addr)
            ADDR_NCO_FREQ: nco_freq <= host_wdata;
            ADDR_CODE_TAPS: begin
              g1_taps <= host_wdata[9:0];
              g2_taps <= host_wdata[25:16];
            end
            ADDR_CODE_FILL: begin
              g1_fill <= host_wdata[9:0];
              g2_fill <= host_wdata[25:16];
            end
            ADDR_CODE_LEN: code_len <= host_wdata[9:0];
            ADDR_CODE_BASE: code_base <= host_wdata[10:0];
            ADDR_SEARCH_CFG: begin
              dwell_m1 <= host_wdata[1:0];
              mag_shift <= host_wdata[6:4];
            end
            ADDR_THRESHOLD: threshold <= host_wdata[15:0];
            ADDR_VERIFY_THR: verify_threshold <= host_wdata[15:0];
            default: ;
          endcase
        end
      end
    end
  end

  // STATUS
  // Events are ORed in after the clears, so an event in the cycle of its clear wins.
  logic [4:0] status_events;
  logic [4:0] status_sticky;
  logic [4:0] status_clear;
  logic [4:0] status_next;
  logic [4:0] irq_en;
  logic [4:0] irq_en_next;
  logic       search_start;
  logic       eng_soft_rst_next;

  // The value CTRL.ENG_RST takes at this edge. LOCK is 0 in every cycle in
  // which ENG_RST is 1, so the edge that sets ENG_RST clears LOCK, and the
  // soft reset wins over a lock event.
  assign eng_soft_rst_next = (host_wr && host_addr == ADDR_CTRL) ? host_wdata[1] : eng_soft_rst;

  assign search_start = start_wr && start_ok;
  assign status_events = {write_ignored, evt_drop, evt_no_lock, evt_lock, evt_search_done};

  always_comb begin
    status_clear = 5'd0;
    if (host_wr && host_addr == ADDR_STATUS) begin
      status_clear = host_wdata[4:0];
    end
    if (search_start) begin
      status_clear = status_clear | 5'b00111;
    end
    status_next = (status_sticky & ~status_clear) | status_events;
    if (eng_soft_rst_next) begin
      status_next[1] = 1'b0;
    end

    irq_en_next = irq_en;
    if (host_wr && host_addr == ADDR_IRQ_EN) begin
      irq_en_next = host_wdata[4:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      status_sticky <= 5'd0;
      irq_en <= 5'd0;
      status_irq <= 1'b0;
    end else begin
      status_sticky <= status_next;
      irq_en <= irq_en_next;
      status_irq <= |(status_next & irq_en_next);
    end
  end

  assign status_lock = status_sticky[1];

  // LOCK-TIME HANDSHAKE
  logic lock_ack_seen;
  logic lock_ack_done;
  logic lock_time_valid;
  logic [31:0] lock_time_copy;

  sync_2ff u_lock_ack_sync (
    .clk   (core_clk),
    .rst_n (hs_rst_n),
    .d     (lock_ack),
    .q     (lock_ack_seen)
  );

  always_ff @(posedge core_clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      lock_req <= 1'b0;
      lock_ack_done <= 1'b0;
    end else begin
      lock_ack_done <= lock_ack_seen;
      if (status_next[1] && !status_sticky[1]) begin
        lock_req <= !lock_req;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      lock_time_valid <= 1'b0;
      lock_time_copy <= 32'd0;
    end else if (search_start) begin
      lock_time_valid <= 1'b0;
    end else begin
      if (lock_ack_seen != lock_ack_done) begin
        lock_time_valid <= 1'b1;
        lock_time_copy <= lock_time;
      end
    end
  end

  // GRID READ
  // The pending flag opens the engine clock one cycle before the request reaches the grid.
  logic [11:0] grid_ptr;
  logic        grid_launch;

  assign grid_rd_ptr = grid_ptr;

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      grid_ptr <= 12'd0;
      grid_rd_pending <= 1'b0;
      grid_launch <= 1'b0;
      grid_rd_req <= 1'b0;
    end else begin
      grid_rd_req <= grid_launch;
      grid_launch <= 1'b0;

      if (host_rd && host_addr == ADDR_GRID_DATA && grid_rd_ok) begin
        grid_rd_pending <= 1'b1;
        grid_launch <= 1'b1;
      end else if (grid_rd_ack) begin
        grid_rd_pending <= 1'b0;
      end

      if (host_wr && host_addr == ADDR_GRID_PTR) begin
        grid_ptr <= host_wdata[11:0];
      end else if (grid_rd_ack) begin
        grid_ptr <= grid_ptr + 12'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [2:0]  peak_index;

  assign peak_index = host_addr[2:0];

  always_comb begin
    read_value = 32'd0;
    case (host_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {29'd0, verify_en, eng_soft_rst, adc_soft_rst};
      ADDR_STATUS:      read_value = {19'd0, lock_time_valid, buf1_full, buf0_full, verifying, engine_busy,
                                      3'd0, status_sticky};
      ADDR_IRQ_EN:      read_value = {27'd0, irq_en};
      ADDR_ADC_CFG:     read_value = {25'd0, qshift, 2'd0, decim};
      ADDR_NCO_FREQ:    read_value = nco_freq;
      ADDR_CODE_TAPS:   read_value = {6'd0, g2_taps, 6'd0, g1_taps};
      ADDR_CODE_FILL:   read_value = {6'd0, g2_fill, 6'd0, g1_fill};
      ADDR_CODE_LEN:    read_value = {22'd0, code_len};
      ADDR_CODE_BASE:   read_value = {21'd0, code_base};
      ADDR_SEARCH_CFG:  read_value = {25'd0, mag_shift, 2'd0, dwell_m1};
      ADDR_THRESHOLD:   read_value = {16'd0, threshold};
      ADDR_VERIFY_THR:  read_value = {16'd0, verify_threshold};
      ADDR_SEARCH_TS:   read_value = search_ts;
      ADDR_SEARCH_DROP: read_value = {16'd0, search_drop};
      ADDR_VERIFY_TS:   read_value = verify_ts;
      ADDR_VERIFY_DROP: read_value = {16'd0, verify_drop};
      ADDR_PEAK_COUNT:  read_value = {28'd0, peak_count};
      ADDR_LOCK_PHASE:  read_value = {21'd0, lock_phase};
      ADDR_LOCK_INFO:   read_value = {5'd0, lock_cand, 4'd0, lock_bin, lock_mag};
      ADDR_LOCK_TS:     read_value = lock_latched ? verify_ts : 32'd0;
      ADDR_LOCK_TIME:   read_value = lock_time_copy;
      ADDR_GRID_PTR:    read_value = {20'd0, grid_ptr};
      default: begin
        if (host_addr[6:3] == 4'h3) begin
          read_value = {peak_bin[4*peak_index +: 4], 2'd0, peak_row[10*peak_index +: 10],
                        peak_value[16*peak_index +: 16]};
        end
      end
    endcase
  end

  // A grid read answers when the word arrives, or with 0 while the engine is busy
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      host_rdata <= 32'd0;
    end else if (host_rd) begin
      if (host_addr != ADDR_GRID_DATA) begin
        host_rdata <= read_value;
      end else if (!grid_rd_ok) begin
        host_rdata <= 32'd0;
      end
    end else if (grid_rd_ack && grid_rd_pending) begin
      host_rdata <= grid_rd_data;
    end
  end

endmodule
