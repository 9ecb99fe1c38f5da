// Search sequencer: passes, snapshot buffer ownership, engine clock and search events.
module search_ctrl #(
  parameter int LANES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,        // synchronized chip reset, results only
  input  logic        eng_rst_n,
  input  logic        hs_rst_n,
  input  logic        test_mode,

  // HOST
  input  logic        start,
  input  logic [10:0] code_base,
  input  logic [1:0]  dwell_m1,
  input  logic        verify_en,
  input  logic        grid_rd_pending,
  output logic        busy,
  output logic        verifying,
  output logic        engine_clk_en,
  output logic        evt_search_done,
  output logic        evt_drop,

  // RESULTS
  output logic [31:0] search_ts,
  output logic [15:0] search_drop,
  output logic [31:0] verify_ts,
  output logic [15:0] verify_drop,

  // SNAPSHOT BUFFERS
  input  logic [1:0]  buf_full,
  input  logic [31:0] buf_ts0,
  input  logic [31:0] buf_ts1,
  input  logic [15:0] buf_drop0,
  input  logic [15:0] buf_drop1,
  output logic [1:0]  buf_release,

  // ENGINE
  output logic        peak_clear,
  output logic        seek_start,
  output logic [10:0] seek_base,
  input  logic        code_ready,
  output logic        pass_start,
  output logic        pass_buffer,
  output logic [9:0]  pass_row_base,
  output logic        pass_verify,
  output logic        pass_restore,
  input  logic        replay_busy,
  input  logic        dump_busy,
  input  logic        psum_busy,
  input  logic        backend_busy,
  input  logic [3:0]  peak_count,

  // VERIFICATION
  output logic        verify_start,
  input  logic        verify_pass_req,
  input  logic [10:0] verify_base,
  input  logic        verify_end
);

  localparam int PASSES = (512 + LANES - 1) / LANES;

  typedef enum logic [3:0] {
    IDLE,
    SEARCH_TAKE,
    SEARCH_SEEK,
    SEARCH_RUN,
    SEARCH_REPLAY,
    SEARCH_DRAIN,
    VERIFY_TAKE,
    VERIFY_WAIT,
    VERIFY_SEEK,
    VERIFY_END,
    FINAL_DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  pass_index;
  logic [11:0] pass_timer;           // cycles since the last pass start
  logic [11:0] pass_last_cycle;
  logic        verify_taken;
  logic        engine_idle;
  logic        engine_idle_seen;
  logic        drained;

  // BUFFER HANDSHAKE STATE
  logic        oldest;               // next buffer in fill order
  logic [1:0]  release_holdoff;
  logic        release_now;
  logic        idle_release;
  logic        take_ready;

  assign pass_last_cycle = {dwell_m1, 10'h3FF};
  assign take_ready = buf_full[oldest];

  // Both engine halves and the back end must be quiet for two cycles in a row, because the busy flags
  // of consecutive stages overlap by a cycle or two only.
  assign engine_idle = !replay_busy && !dump_busy && !psum_busy && !backend_busy;
  assign drained = engine_idle && engine_idle_seen;

  // SEQUENCER
  always_ff @(posedge core_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      verifying <= 1'b0;
      pass_index <= 5'd0;
      pass_timer <= 12'd0;
      verify_taken <= 1'b0;
      engine_idle_seen <= 1'b0;
      peak_clear <= 1'b0;
      seek_start <= 1'b0;
      seek_base <= 11'd0;
      pass_start <= 1'b0;
      pass_buffer <= 1'b0;
      pass_row_base <= 10'd0;
      pass_verify <= 1'b0;
      pass_restore <= 1'b0;
      verify_start <= 1'b0;
      evt_search_done <= 1'b0;
    end else begin
      peak_clear <= 1'b0;
      seek_start <= 1'b0;
      pass_start <= 1'b0;
      verify_start <= 1'b0;
      evt_search_done <= 1'b0;
      engine_idle_seen <= engine_idle;
      pass_timer <= pass_timer + 12'd1;

      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            peak_clear <= 1'b1;
            seek_start <= 1'b1;
            seek_base <= code_base;
            verify_taken <= 1'b0;
            state <= SEARCH_TAKE;
          end
        end

        SEARCH_TAKE: begin
          if (take_ready) begin
            pass_buffer <= oldest;
            state <= SEARCH_SEEK;
          end
        end

        // code_ready is stale in the cycle that carries seek_start
        SEARCH_SEEK: begin
          if (code_ready && !seek_start) begin
            pass_start <= 1'b1;
            pass_index <= 5'd0;
            pass_timer <= 12'd0;
            pass_row_base <= 10'd0;
            pass_verify <= 1'b0;
            pass_restore <= 1'b0;
            state <= (PASSES == 1) ? SEARCH_REPLAY : SEARCH_RUN;
          end
        end

        // Passes follow each other without a gap, every DWELL x 1,024 cycles
        SEARCH_RUN: begin
          if (pass_timer == pass_last_cycle) begin
            pass_start <= 1'b1;
            pass_index <= pass_index + 5'd1;
            pass_timer <= 12'd0;
            pass_row_base <= pass_row_base + 10'(LANES);
            pass_restore <= 1'b1;
            if (pass_index == 5'(PASSES - 2)) begin
              state <= SEARCH_REPLAY;
            end
          end
        end

        SEARCH_REPLAY: begin
          if (!replay_busy && !pass_start) begin
            state <= SEARCH_DRAIN;
          end
        end

        SEARCH_DRAIN: begin
          if (drained) begin
            evt_search_done <= 1'b1;
            if (!verify_en) begin
              busy <= 1'b0;
              state <= IDLE;
            end else if (peak_count == 4'd0) begin
              verifying <= 1'b1;
              verify_start <= 1'b1;
              state <= VERIFY_WAIT;
            end else begin
              verifying <= 1'b1;
              state <= VERIFY_TAKE;
            end
          end
        end

        VERIFY_TAKE: begin
          if (take_ready) begin
            pass_buffer <= oldest;
            verify_taken <= 1'b1;
            verify_start <= 1'b1;
            state <= VERIFY_WAIT;
          end
        end

        VERIFY_WAIT: begin
          if (verify_end) begin
            state <= VERIFY_END;
          end else if (verify_pass_req) begin
            seek_start <= 1'b1;
            seek_base <= verify_base;
            state <= VERIFY_SEEK;
          end
        end

        VERIFY_SEEK: begin
          if (code_ready && !seek_start) begin
            pass_start <= 1'b1;
            pass_timer <= 12'd0;
            pass_row_base <= 10'd0;
            pass_verify <= 1'b1;
            pass_restore <= 1'b0;
            state <= VERIFY_WAIT;
          end
        end

        VERIFY_END: begin
          if (!replay_busy && !pass_start) begin
            state <= FINAL_DRAIN;
          end
        end

        FINAL_DRAIN: begin
          if (drained) begin
            busy <= 1'b0;
            verifying <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUFFER RELEASE
  // The search buffer goes back once the last pass has been replayed, the verification buffer at the
  // end of verification. The buffer in use is always the oldest one.
  assign release_now = (state == SEARCH_REPLAY && !replay_busy && !pass_start) ||
                       (state == VERIFY_END && !replay_busy && !pass_start && verify_taken);

  // The full flags follow a release one or two cycles late, so the idle rule waits that long.
  assign idle_release = state == IDLE && buf_full == 2'b11 && release_holdoff == 2'd0;

  always_ff @(posedge core_clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      oldest <= 1'b0;
      buf_release <= 2'b00;
      release_holdoff <= 2'd0;
    end else if (release_now || idle_release) begin
      oldest <= !oldest;
      buf_release <= oldest ? 2'b10 : 2'b01;
      release_holdoff <= 2'd3;
    end else begin
      buf_release <= 2'b00;
      if (release_holdoff != 2'd0) begin
        release_holdoff <= release_holdoff - 2'd1;
      end
    end
  end

  // RECORD COPIES AND DROP EVENT
  logic take_search;
  logic take_verify;

  assign take_search = state == SEARCH_TAKE && take_ready;
  assign take_verify = state == VERIFY_TAKE && take_ready;

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      ((start && state == IDLE) | take_search | take_verify | !core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_ts <= 32'd0;
      search_drop <= 16'd0;
      verify_ts <= 32'd0;
      verify_drop <= 16'd0;
    end else if (start && state == IDLE) begin
      search_ts <= 32'd0;
      search_drop <= 16'd0;
      verify_ts <= 32'd0;
      verify_drop <= 16'd0;
    end else if (take_search) begin
      search_ts <= oldest ? buf_ts1 : buf_ts0;
      search_drop <= oldest ? buf_drop1 : buf_drop0;
    end else if (take_verify) begin
      verify_ts <= oldest ? buf_ts1 : buf_ts0;
      verify_drop <= oldest ? buf_drop1 : buf_drop0;
    end
  end

  always_ff @(posedge core_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      evt_drop <= 1'b0;
    end else if (take_search) begin
      evt_drop <= (oldest ? buf_drop1 : buf_drop0) != 16'd0;
    end else if (take_verify) begin
      evt_drop <= (oldest ? buf_drop1 : buf_drop0) != 16'd0;
    end else begin
      evt_drop <= 1'b0;
    end
  end

  // ENGINE CLOCK ENABLE
  // The gate stays open for eight cycles after an engine reset so that the gated flops see clock edges.
  logic [3:0] restart_count;

  always_ff @(posedge core_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      restart_count <= 4'd8;
      engine_clk_en <= 1'b1;
    end else begin
      if (restart_count != 4'd0) begin
        restart_count <= restart_count - 4'd1;
      end
      engine_clk_en <= (state != IDLE) || start || grid_rd_pending || (restart_count > 4'd1);
    end
  end

endmodule
