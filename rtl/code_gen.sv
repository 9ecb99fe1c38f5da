// Gold code generator with the lane delay line and the saved start state of the next pass.
module code_gen #(
  parameter int LANES = 32
) (
  input  logic             engine_clk,
  input  logic             eng_rst_n,

  // CONFIGURATION
  input  logic [9:0]       g1_taps,
  input  logic [9:0]       g2_taps,
  input  logic [9:0]       g1_fill,
  input  logic [9:0]       g2_fill,
  input  logic [9:0]       code_len,

  // SEEK
  input  logic             seek_start,
  input  logic [10:0]      seek_base,
  output logic             code_ready,

  // PASS CONTROL FROM REPLAY
  input  logic             code_step,
  input  logic             code_restore,
  input  logic             code_save,

  output logic [LANES-1:0] lane_code
);

  function automatic logic [9:0] lfsr_step(input logic [9:0] state, input logic [9:0] taps);
    return {state[8:0], ^(state & taps)};
  endfunction

  typedef enum logic [1:0] {
    READY,
    CHIPS,
    FILL
  } seek_state_t;

  // GENERATOR STATE
  // The generator sits LANES - 1 half chips ahead of lane 0 and the delay line holds the rest.
  logic [9:0]       g1;
  logic [9:0]       g2;
  logic [10:0]      half;             // half chip of the generator output
  logic [LANES-2:0] line;             // line[k] is the generator output k + 1 samples ago
  logic             gen_bit;

  logic [9:0]       save_g1;
  logic [9:0]       save_g2;
  logic [10:0]      save_half;
  logic [LANES-2:0] save_line;

  seek_state_t      state;
  logic [9:0]       chips_left;
  logic             odd_base;
  logic [5:0]       fill_left;

  assign gen_bit = g1[9] ^ g2[9];

  // HALF-CHIP AND CHIP STEPS
  // 2L is not a power of two, so the position wraps by compare and the registers reload their fills.
  logic [10:0] last_half;
  logic        half_wrap;
  logic        chip_wrap;
  logic [10:0] half_next;
  logic [9:0]  g1_half;
  logic [9:0]  g2_half;

  assign last_half = {code_len, 1'b0} - 11'd1;
  assign half_wrap = half == last_half;
  assign chip_wrap = half[10:1] == code_len - 10'd1;

  always_comb begin
    if (half_wrap) begin
      half_next = 11'd0;
      g1_half = g1_fill;
      g2_half = g2_fill;
    end else begin
      half_next = half + 11'd1;
      g1_half = half[0] ? lfsr_step(g1, g1_taps) : g1;
      g2_half = half[0] ? lfsr_step(g2, g2_taps) : g2;
    end
  end

  // SEEK AND RUN
  logic step_half;

  assign step_half = (state == FILL) || (state == READY && code_step && !code_restore);

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      state <= READY;
      chips_left <= 10'd0;
      odd_base <= 1'b0;
      fill_left <= 6'd0;
      g1 <= 10'd0;
      g2 <= 10'd0;
      half <= 11'd0;
      line <= '0;
    end else if (seek_start) begin
      state <= CHIPS;
      chips_left <= seek_base[10:1];
      odd_base <= seek_base[0];
      fill_left <= 6'(LANES - 1);
      g1 <= g1_fill;
      g2 <= g2_fill;
      half <= 11'd0;
    end else begin
      case (state)
        CHIPS: begin
          if (chips_left != 10'd0) begin
            chips_left <= chips_left - 10'd1;
            if (chip_wrap) begin
              half <= 11'd0;
              g1 <= g1_fill;
              g2 <= g2_fill;
            end else begin
              half <= half + 11'd2;
              g1 <= lfsr_step(g1, g1_taps);
              g2 <= lfsr_step(g2, g2_taps);
            end
          end else begin
            // An odd base is the second half of the same chip
            half <= {half[10:1], odd_base};
            state <= FILL;
          end
        end

        FILL: begin
          fill_left <= fill_left - 6'd1;
          if (fill_left == 6'd1) begin
            state <= READY;
          end
        end

        default: begin
          if (code_restore) begin
            g1 <= save_g1;
            g2 <= save_g2;
            half <= save_half;
            line <= save_line;
          end
        end
      endcase

      if (step_half) begin
        g1 <= g1_half;
        g2 <= g2_half;
        half <= half_next;
        line <= {line[LANES-3:0], gen_bit};
      end
    end
  end

  // NEXT PASS START STATE
  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      save_g1 <= 10'd0;
      save_g2 <= 10'd0;
      save_half <= 11'd0;
      save_line <= '0;
    end else if (code_save) begin
      save_g1 <= g1;
      save_g2 <= g2;
      save_half <= half;
      save_line <= line;
    end
  end

  assign code_ready = state == READY;

  // LANE TAPS
  for (genvar j = 0; j < LANES - 1; j++) begin : gen_tap
    assign lane_code[j] = line[LANES-2-j];
  end

  assign lane_code[LANES-1] = gen_bit;

endmodule
