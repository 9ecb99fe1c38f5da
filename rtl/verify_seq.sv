// Verification sequencer: phase advance, one centred pass per candidate, LOCK or NO_LOCK.
module verify_seq #(
  parameter int LANES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,        // synchronized chip reset, results only
  input  logic        eng_rst_n,
  input  logic        test_mode,

  // CONFIGURATION
  input  logic        start,
  input  logic [9:0]  code_len,
  input  logic [10:0] code_base,
  input  logic [15:0] verify_threshold,

  // CANDIDATES AND TIMESTAMPS
  input  logic [3:0]  peak_count,
  input  logic [79:0] peak_row,
  input  logic [31:0] peak_bin,
  input  logic [31:0] search_ts,
  input  logic [31:0] verify_ts,

  // FINAL CELLS
  input  logic        final_valid,
  input  logic [9:0]  final_row,
  input  logic [3:0]  final_bin,
  input  logic [15:0] final_value,

  // SEQUENCING WITH SEARCH_CTRL
  input  logic        verify_start,
  output logic        verify_pass_req,
  output logic [10:0] verify_base,
  output logic        verify_end,

  // EVENTS AND RESULTS
  output logic        evt_lock,
  output logic        evt_no_lock,
  output logic [10:0] lock_phase,
  output logic [3:0]  lock_bin,
  output logic [15:0] lock_mag,
  output logic [2:0]  lock_cand,
  output logic        lock_latched       // a lock event since the last START: LOCK_TS is valid
);

  localparam int CENTRE = LANES / 2;

  typedef enum logic [2:0] {
    IDLE,
    ADVANCE,
    PHASE,
    BASE,
    RESULT,
    NEXT
  } state_t;

  state_t      state;
  logic [2:0]  cand;
  logic [10:0] advance;              // ADV in half chips
  logic [10:0] phase;                // advanced phase of the candidate
  logic [9:0]  cand_row;
  logic [3:0]  cand_bin;

  assign cand_row = peak_row[10*cand +: 10];
  assign cand_bin = peak_bin[4*cand +: 4];

  // SEQUENCER CLOCK
  // Open from the search start, which clears the results, through a
  // verification and the edge that clears its last event pulse.
  logic verify_clk;
  logic verify_clk_en;

  clock_gate u_verify_gate (
    .clk         (core_clk),
    .enable      (verify_clk_en),
    .test_enable (test_mode),
    .gated_clk   (verify_clk)
  );

  // SERIAL REMAINDER
  // Restoring division by 2L, one dividend bit per cycle, because 2L is not a power of two.
  logic [31:0] mod_shift;
  logic [10:0] mod_rem;
  logic [5:0]  mod_count;
  logic        mod_load;
  logic [31:0] mod_value;
  logic        mod_done;
  logic [11:0] modulus;
  logic [11:0] trial;

  assign modulus = {1'b0, code_len, 1'b0};
  assign trial = {mod_rem, mod_shift[31]};
  assign mod_done = mod_count == 6'd32;

  always_ff @(posedge verify_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      mod_shift <= 32'd0;
      mod_rem <= 11'd0;
      mod_count <= 6'd32;
    end else if (mod_load) begin
      mod_shift <= mod_value;
      mod_rem <= 11'd0;
      mod_count <= 6'd0;
    end else if (!mod_done) begin
      mod_shift <= {mod_shift[30:0], 1'b0};
      mod_rem <= (trial >= modulus) ? 11'(trial - modulus) : trial[10:0];
      mod_count <= mod_count + 6'd1;
    end
  end

  // DIVIDENDS
  // The base puts the candidate on lane LANES / 2. Adding (2L - 1) x LANES / 2 subtracts LANES / 2
  // modulo 2L even when 2L is smaller than LANES / 2.
  logic [31:0] ts_difference;
  logic [12:0] phase_sum;
  logic [16:0] base_sum;
  logic [16:0] centre_offset;

  assign ts_difference = verify_ts - search_ts;
  assign phase_sum = 13'(code_base) + 13'(cand_row) + 13'(advance);
  assign centre_offset = 17'(modulus - 12'd1) * 17'(CENTRE);
  assign base_sum = 17'(mod_rem) + centre_offset;

  // SEQUENCER
  assign verify_clk_en = start | verify_start | (state != IDLE) | !mod_done
                       | verify_pass_req | verify_end | evt_lock | evt_no_lock
                       | !eng_rst_n | !core_rst_n;

  logic lock_now;
  logic last_cand;
  logic result_seen;

  assign result_seen = state == RESULT && final_valid && final_row == 10'(CENTRE) && final_bin == cand_bin;
  assign lock_now = result_seen && final_value >= verify_threshold;
  assign last_cand = 4'(cand) + 4'd1 >= peak_count;

  always_comb begin
    mod_load = 1'b0;
    mod_value = ts_difference;
    case (state)
      IDLE: begin
        mod_load = verify_start && peak_count != 4'd0;
        mod_value = ts_difference;
      end
      PHASE: begin
        mod_load = mod_done;
        mod_value = 32'(base_sum);
      end
      NEXT: begin
        mod_load = 1'b1;
        mod_value = 32'(phase_sum);
      end
      default: begin
        mod_load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge verify_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      state <= IDLE;
      cand <= 3'd0;
      advance <= 11'd0;
      phase <= 11'd0;
      verify_pass_req <= 1'b0;
      verify_base <= 11'd0;
      verify_end <= 1'b0;
      evt_lock <= 1'b0;
      evt_no_lock <= 1'b0;
    end else begin
      verify_pass_req <= 1'b0;
      verify_end <= 1'b0;
      evt_lock <= 1'b0;
      evt_no_lock <= 1'b0;

      case (state)
        IDLE: begin
          if (verify_start) begin
            cand <= 3'd0;
            if (peak_count == 4'd0) begin
              evt_no_lock <= 1'b1;
              verify_end <= 1'b1;
            end else begin
              state <= ADVANCE;
            end
          end
        end

        ADVANCE: begin
          if (mod_done) begin
            advance <= mod_rem;
            state <= NEXT;
          end
        end

        PHASE: begin
          if (mod_done) begin
            phase <= mod_rem;
            state <= BASE;
          end
        end

        BASE: begin
          if (mod_done) begin
            verify_base <= mod_rem;
            verify_pass_req <= 1'b1;
            state <= RESULT;
          end
        end

        RESULT: begin
          if (result_seen) begin
            if (lock_now) begin
              evt_lock <= 1'b1;
              verify_end <= 1'b1;
              state <= IDLE;
            end else if (last_cand) begin
              evt_no_lock <= 1'b1;
              verify_end <= 1'b1;
              state <= IDLE;
            end else begin
              cand <= cand + 3'd1;
              state <= NEXT;
            end
          end
        end

        NEXT: begin
          state <= PHASE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LOCK RESULTS
  // The results and the flag behind LOCK_TS are latched at one edge by one
  // event, so an engine soft reset cannot latch the one without the other.
  always_ff @(posedge verify_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lock_phase <= 11'd0;
      lock_bin <= 4'd0;
      lock_mag <= 16'd0;
      lock_cand <= 3'd0;
      lock_latched <= 1'b0;
    end else if (start) begin
      lock_phase <= 11'd0;
      lock_bin <= 4'd0;
      lock_mag <= 16'd0;
      lock_cand <= 3'd0;
      lock_latched <= 1'b0;
    end else if (lock_now) begin
      lock_phase <= phase;
      lock_bin <= cand_bin;
      lock_mag <= final_value;
      lock_cand <= cand;
      lock_latched <= 1'b1;
    end
  end

endmodule
