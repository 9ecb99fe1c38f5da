// SPI mode 0 slave with a toggle handshake into the core clock domain.
module spi_slave (
  // SPI CLOCK DOMAIN
  input  logic        spi_clk_int,
  input  logic        spi_rst_n,      // raw core_rst_n
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // CORE CLOCK DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  output logic        host_req,       // one cycle per accepted frame
  output logic        host_write,
  output logic [6:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic [31:0] host_rdata      // held by the core until the next request
);

  // FRAMING
  // cs_n high clears the frame state asynchronously. No other flop of this unit sees cs_n.
  logic        frame_rst_n;
  logic [5:0]  bit_count;   // rising edges in this frame, stops at 48
  logic [30:0] shift_in;
  logic [7:0]  command;

  assign frame_rst_n = !spi_cs_n;
  assign command = {shift_in[6:0], spi_mosi};

  always_ff @(posedge spi_clk_int or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift_in <= 31'd0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // A core reset clears the flag, and only the first edge of a frame sets it again
  logic frame_valid;

  always_ff @(posedge spi_clk_int or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_valid <= 1'b0;
    end else if (bit_count == 6'd0) begin
      frame_valid <= 1'b1;
    end
  end

  // HELD REQUEST
  logic        held_write;
  logic [6:0]  held_addr;
  logic [31:0] held_data;
  logic        transfer_toggle;

  always_ff @(posedge spi_clk_int or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      held_write <= 1'b0;
      held_addr <= 7'd0;
      held_data <= 32'd0;
      transfer_toggle <= 1'b0;
    end else if (frame_valid) begin
      if (bit_count == 6'd7) begin
        held_write <= !command[7];
        held_addr <= command[6:0];
        if (command[7]) begin
          transfer_toggle <= !transfer_toggle;
        end
      end

      if (bit_count == 6'd39 && held_write) begin
        held_data <= {shift_in[30:0], spi_mosi};
        transfer_toggle <= !transfer_toggle;
      end
    end
  end

  // MISO
  // Launched on falling edges. Zero through the command and dummy bytes, then the
  // held read data from the falling edge after the 16th rising edge.
  logic [31:0] shift_out;
  logic        read_frame;

  assign read_frame = frame_valid && shift_in[15];

  always_ff @(negedge spi_clk_int or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift_out <= 32'd0;
    end else if (bit_count < 6'd16) begin
      shift_out <= 32'd0;
    end else if (bit_count == 6'd16 && read_frame) begin
      shift_out <= host_rdata;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

  // CORE SIDE
  logic transfer_seen;
  logic transfer_done;

  sync_2ff u_transfer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (transfer_toggle),
    .q     (transfer_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      transfer_done <= 1'b0;
      host_req <= 1'b0;
    end else begin
      transfer_done <= transfer_seen;
      host_req <= transfer_seen != transfer_done;
    end
  end

  assign host_write = held_write;
  assign host_addr = held_addr;
  assign host_wdata = held_data;

endmodule
