// Ping-pong snapshot buffers with their records and ownership toggles.
module snapshot_buffer (
  input  logic        adc_clk_int,
  input  logic        adc_rst_n,
  input  logic        core_clk,
  input  logic        engine_clk,    // read port, with the replay registers
  input  logic        hs_rst_n,

  // WRITE SIDE FROM THE FRONT END
  input  logic        wr_en,
  input  logic        wr_sel,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        fill_done,
  input  logic        record_load,
  input  logic        record_sel,
  input  logic [31:0] record_ts,
  input  logic [15:0] record_drop,
  output logic [1:0]  buf_free,      // combinational from ADC-side flops

  // READ PORT
  input  logic        snap_rd_en,
  input  logic        snap_rd_sel,
  input  logic [9:0]  snap_rd_addr,
  output logic [31:0] snap_rd_data,  // SRAM output through a 2:1 mux

  // CORE-SIDE HANDSHAKE
  output logic [1:0]  buf_full,      // combinational from core-side flops
  output logic        buf0_full,
  output logic        buf1_full,
  output logic [31:0] buf_ts0,
  output logic [31:0] buf_ts1,
  output logic [15:0] buf_drop0,
  output logic [15:0] buf_drop1,
  input  logic [1:0]  buf_release
);

  // MEMORIES
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read_sel;  // buffer of the last read

  snap_ram u_snap0 (
    .wr_clk  (adc_clk_int),
    .wr_en   (wr_en && !wr_sel),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (engine_clk),
    .rd_en   (snap_rd_en && !snap_rd_sel),
    .rd_addr (snap_rd_addr),
    .rd_data (dout0)
  );

  snap_ram u_snap1 (
    .wr_clk  (adc_clk_int),
    .wr_en   (wr_en && wr_sel),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (engine_clk),
    .rd_en   (snap_rd_en && snap_rd_sel),
    .rd_addr (snap_rd_addr),
    .rd_data (dout1)
  );

  // The select follows the read, so the mux output holds with the SRAM output
  always_ff @(posedge engine_clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      read_sel <= 1'b0;
    end else if (snap_rd_en) begin
      read_sel <= snap_rd_sel;
    end
  end

  assign snap_rd_data = read_sel ? dout1 : dout0;

  // RECORDS, ADC SIDE
  // A record changes only while its buffer is free, so the core reads it only while full.
  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      buf_ts0 <= 32'd0;
      buf_ts1 <= 32'd0;
      buf_drop0 <= 16'd0;
      buf_drop1 <= 16'd0;
    end else if (record_load) begin
      if (record_sel) begin
        buf_ts1 <= record_ts;
        buf_drop1 <= record_drop;
      end else begin
        buf_ts0 <= record_ts;
        buf_drop0 <= record_drop;
      end
    end
  end

  // FULL TOGGLES, ADC SIDE
  logic [1:0] full_toggle;
  logic [1:0] release_seen;  // release toggles after the synchronizer

  always_ff @(posedge adc_clk_int or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      full_toggle <= 2'b00;
    end else if (fill_done) begin
      full_toggle[wr_sel] <= !full_toggle[wr_sel];
    end
  end

  assign buf_free = ~(full_toggle ^ release_seen);

  // RELEASE TOGGLES, CORE SIDE
  logic [1:0] release_toggle;
  logic [1:0] full_seen;  // full toggles after the synchronizer

  always_ff @(posedge core_clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      release_toggle <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (buf_release[b] && buf_full[b]) begin
          release_toggle[b] <= !release_toggle[b];
        end
      end
    end
  end

  assign buf_full = full_seen ^ release_toggle;
  assign buf0_full = buf_full[0];
  assign buf1_full = buf_full[1];

  // SYNCHRONIZERS
  for (genvar b = 0; b < 2; b++) begin : gen_sync
    sync_2ff u_full_sync (
      .clk   (core_clk),
      .rst_n (hs_rst_n),
      .d     (full_toggle[b]),
      .q     (full_seen[b])
    );

    sync_2ff u_release_sync (
      .clk   (adc_clk_int),
      .rst_n (adc_rst_n),
      .d     (release_toggle[b]),
      .q     (release_seen[b])
    );
  end

endmodule
