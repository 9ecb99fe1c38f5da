// Pipelined 16-point radix-2^2 single-path delay feedback FFT, one point a cycle.
module fft16 (
  input  logic        engine_clk,
  input  logic        eng_rst_n,
  input  logic        test_mode,

  input  logic        fft_in_valid,
  input  logic [15:0] fft_in_re,
  input  logic [15:0] fft_in_im,
  input  logic [9:0]  fft_in_row,
  input  logic        fft_in_first_interval,
  input  logic        fft_in_last_interval,
  input  logic        fft_in_masked,
  input  logic        fft_in_verify,

  output logic        fft_out_valid,
  output logic [19:0] fft_out_re,
  output logic [19:0] fft_out_im,
  output logic [3:0]  fft_out_bin,
  output logic [9:0]  fft_out_row,
  output logic        fft_out_first_interval,
  output logic        fft_out_last_interval,
  output logic        fft_out_masked,
  output logic        fft_out_verify,
  output logic        fft_busy
);

  // Every stage counts the valid points at its own input, so a stage that has
  // finished a lane rests in its fill phase and flushes its delay line while
  // the next lane is still on its way.

  // STAGE 1: BUTTERFLY OVER x(m), x(m+8)

  logic [3:0]  count1;
  logic        butterfly1;
  logic [16:0] in_re;
  logic [16:0] in_im;
  logic [16:0] delay1_re [8];
  logic [16:0] delay1_im [8];
  logic [7:0]  valid1_line;
  logic [16:0] next1_re;
  logic [16:0] next1_im;
  logic [16:0] push1_re;
  logic [16:0] push1_im;
  logic        stage1_valid;
  logic [16:0] stage1_re;
  logic [16:0] stage1_im;

  assign butterfly1 = fft_in_valid & count1[3];
  assign in_re = {fft_in_re[15], fft_in_re};
  assign in_im = {fft_in_im[15], fft_in_im};

  always_comb begin
    if (butterfly1) begin
      next1_re = delay1_re[7] + in_re;
      next1_im = delay1_im[7] + in_im;
      push1_re = delay1_re[7] - in_re;
      push1_im = delay1_im[7] - in_im;
    end else begin
      next1_re = delay1_re[7];
      next1_im = delay1_im[7];
      push1_re = in_re;
      push1_im = in_im;
    end
  end

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      count1 <= '0;
      valid1_line <= '0;
      stage1_valid <= 1'b0;
      stage1_re <= '0;
      stage1_im <= '0;
    end else begin
      if (fft_in_valid) begin
        count1 <= count1 + 4'd1;
      end
      valid1_line <= {valid1_line[6:0], fft_in_valid};
      stage1_valid <= valid1_line[7];
      stage1_re <= next1_re;
      stage1_im <= next1_im;
    end
  end

  // The delay line shifts only while a valid point enters or is still in it.
  // Between lanes it holds entries that the valid line marks as empty.
  logic delay1_clk;

  clock_gate u_delay1_gate (
    .clk         (engine_clk),
    .enable      (fft_in_valid | (|valid1_line) | !eng_rst_n),
    .test_enable (test_mode),
    .gated_clk   (delay1_clk)
  );

  always_ff @(posedge delay1_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        delay1_re[i] <= '0;
        delay1_im[i] <= '0;
      end
    end else begin
      delay1_re[0] <= push1_re;
      delay1_im[0] <= push1_im;
      for (int i = 1; i < 8; i++) begin
        delay1_re[i] <= delay1_re[i-1];
        delay1_im[i] <= delay1_im[i-1];
      end
    end
  end

  // STAGE 2: BUTTERFLY WITH -i ROTATION

  logic [3:0]  count2;
  logic        butterfly2;
  logic [16:0] turn2_re;
  logic [16:0] turn2_im;
  logic [16:0] delay2_re [4];
  logic [16:0] delay2_im [4];
  logic [3:0]  valid2_line;
  logic [16:0] next2_re;
  logic [16:0] next2_im;
  logic [16:0] push2_re;
  logic [16:0] push2_im;
  logic        stage2_valid;
  logic [16:0] stage2_re;
  logic [16:0] stage2_im;

  assign butterfly2 = stage1_valid & count2[2];

  // -i x (a + ib) = b - ia, applied to the second half of the k1 = 1 block
  always_comb begin
    if (count2[3]) begin
      turn2_re = stage1_im;
      turn2_im = -stage1_re;
    end else begin
      turn2_re = stage1_re;
      turn2_im = stage1_im;
    end
  end

  always_comb begin
    if (butterfly2) begin
      next2_re = delay2_re[3] + turn2_re;
      next2_im = delay2_im[3] + turn2_im;
      push2_re = delay2_re[3] - turn2_re;
      push2_im = delay2_im[3] - turn2_im;
    end else begin
      next2_re = delay2_re[3];
      next2_im = delay2_im[3];
      push2_re = stage1_re;
      push2_im = stage1_im;
    end
  end

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      count2 <= '0;
      valid2_line <= '0;
      stage2_valid <= 1'b0;
      stage2_re <= '0;
      stage2_im <= '0;
    end else begin
      if (stage1_valid) begin
        count2 <= count2 + 4'd1;
      end
      valid2_line <= {valid2_line[2:0], stage1_valid};
      stage2_valid <= valid2_line[3];
      stage2_re <= next2_re;
      stage2_im <= next2_im;
    end
  end

  logic delay2_clk;

  clock_gate u_delay2_gate (
    .clk         (engine_clk),
    .enable      (stage1_valid | (|valid2_line) | !eng_rst_n),
    .test_enable (test_mode),
    .gated_clk   (delay2_clk)
  );

  always_ff @(posedge delay2_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        delay2_re[i] <= '0;
        delay2_im[i] <= '0;
      end
    end else begin
      delay2_re[0] <= push2_re;
      delay2_im[0] <= push2_im;
      for (int i = 1; i < 4; i++) begin
        delay2_re[i] <= delay2_re[i-1];
        delay2_im[i] <= delay2_im[i-1];
      end
    end
  end

  // TWIDDLE SELECT
  // Point j = 8 k1 + 4 k2 + n3 is rotated by W^e with e = n3 (k1 + 2 k2).
  // For the seven angles that occur, each component of H x W^e is one of
  // 1024 p, 946 p + 392 q or 724 p + 724 q, with p and q taken from +-Hr and
  // +-Hi. This reproduces the CT/ST table exactly and keeps the rounding on
  // the exact sum. The select is decoded while the point enters the register.

  localparam logic [1:0] PASS = 2'd0;  // 1024 p
  localparam logic [1:0] ODD  = 2'd1;  // 946 p + 392 q
  localparam logic [1:0] DIAG = 2'd2;  // 724 p + 724 q

  logic [3:0] count_twiddle;
  logic [3:0] angle;
  logic [1:0] mode;
  logic [3:0] pick_re;                 // {p from Hi, p negated, q from Hi, q negated}
  logic [3:0] pick_im;

  always_comb begin
    case (count_twiddle)
      4'd5:    angle = 4'd2;
      4'd6:    angle = 4'd4;
      4'd7:    angle = 4'd6;
      4'd9:    angle = 4'd1;
      4'd10:   angle = 4'd2;
      4'd11:   angle = 4'd3;
      4'd13:   angle = 4'd3;
      4'd14:   angle = 4'd6;
      4'd15:   angle = 4'd9;
      default: angle = 4'd0;
    endcase
  end

  always_comb begin
    case (angle)
      4'd1: begin
        mode = ODD;
        pick_re = 4'b0010;
        pick_im = 4'b1001;
      end
      4'd2: begin
        mode = DIAG;
        pick_re = 4'b0010;
        pick_im = 4'b1001;
      end
      4'd3: begin
        mode = ODD;
        pick_re = 4'b1000;
        pick_im = 4'b0110;
      end
      4'd4: begin
        mode = PASS;
        pick_re = 4'b1000;
        pick_im = 4'b0100;
      end
      4'd6: begin
        mode = DIAG;
        pick_re = 4'b1001;
        pick_im = 4'b1101;
      end
      4'd9: begin
        mode = ODD;
        pick_re = 4'b0111;
        pick_im = 4'b1100;
      end
      default: begin
        mode = PASS;
        pick_re = 4'b0000;
        pick_im = 4'b1000;
      end
    endcase
  end

  logic [1:0] select_mode;
  logic [3:0] select_re;
  logic [3:0] select_im;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      count_twiddle <= '0;
      select_mode <= PASS;
      select_re <= '0;
      select_im <= '0;
    end else begin
      if (valid2_line[3]) begin
        count_twiddle <= count_twiddle + 4'd1;
      end
      select_mode <= mode;
      select_re <= pick_re;
      select_im <= pick_im;
    end
  end

  // TWIDDLE PRODUCTS
  // A negated operand is taken as its complement, and the missing ones are
  // made up by a constant term that also holds the rounding 512 and the +1
  // of every complemented term. The eleven terms are reduced to a carry-save
  // pair here and added in the next cycle, so no carry chain runs in front
  // of the tree.
  // 946 = 1024 - 64 - 16 + 2, 392 = 512 - 128 + 8, 724 = 1024 - 256 - 32 - 8 - 4.

  function automatic logic [55:0] compress(input logic [27:0] a,
                                           input logic [27:0] b,
                                           input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[26:0], 1'b0};
  endfunction

  function automatic logic [55:0] product_terms(input logic [1:0] product_mode,
                                                input logic [17:0] p,
                                                input logic [17:0] q,
                                                input logic p_negated,
                                                input logic q_negated);
    logic        odd;
    logic        diag;
    logic [27:0] pw;
    logic [27:0] qw;
    logic [11:0] constant;
    logic [27:0] term [11];
    logic [55:0] level1a;
    logic [55:0] level1b;
    logic [55:0] level1c;
    logic [55:0] level2a;
    logic [55:0] level2b;
    logic [55:0] level3a;
    logic [55:0] level3b;
    logic [55:0] level4;
    odd = product_mode == ODD;
    diag = product_mode == DIAG;
    pw = {{10{p[17]}}, p};
    qw = {{10{q[17]}}, q};
    case (product_mode)
      ODD:     constant = 12'd512 + 12'd3 + (p_negated ? 12'd946 : 12'd0) + (q_negated ? 12'd392 : 12'd0);
      DIAG:    constant = 12'd512 + 12'd8 + (p_negated ? 12'd724 : 12'd0) + (q_negated ? 12'd724 : 12'd0);
      default: constant = 12'd512 + (p_negated ? 12'd1024 : 12'd0);
    endcase
    term[0] = pw << 10;
    term[1] = odd ? ~(pw << 6) : diag ? ~(pw << 8) : '0;
    term[2] = odd ? ~(pw << 4) : diag ? ~(pw << 5) : '0;
    term[3] = odd ? pw << 1 : diag ? ~(pw << 3) : '0;
    term[4] = diag ? ~(pw << 2) : '0;
    term[5] = odd ? qw << 9 : diag ? qw << 10 : '0;
    term[6] = odd ? ~(qw << 7) : diag ? ~(qw << 8) : '0;
    term[7] = odd ? qw << 3 : diag ? ~(qw << 5) : '0;
    term[8] = diag ? ~(qw << 3) : '0;
    term[9] = diag ? ~(qw << 2) : '0;
    term[10] = {16'd0, constant};
    level1a = compress(term[0], term[1], term[2]);
    level1b = compress(term[3], term[4], term[5]);
    level1c = compress(term[6], term[7], term[8]);
    level2a = compress(level1a[55:28], level1a[27:0], level1b[55:28]);
    level2b = compress(level1b[27:0], level1c[55:28], level1c[27:0]);
    level3a = compress(level2a[55:28], level2a[27:0], level2b[55:28]);
    level3b = compress(level2b[27:0], term[9], term[10]);
    level4 = compress(level3a[55:28], level3a[27:0], level3b[55:28]);
    return compress(level4[55:28], level4[27:0], level3b[27:0]);
  endfunction

  logic [17:0] h_re;
  logic [17:0] h_im;
  logic [17:0] p_re;
  logic [17:0] q_re;
  logic [17:0] p_im;
  logic [17:0] q_im;

  assign h_re = {stage2_re[16], stage2_re};
  assign h_im = {stage2_im[16], stage2_im};
  assign p_re = (select_re[3] ? h_im : h_re) ^ {18{select_re[2]}};
  assign q_re = (select_re[1] ? h_im : h_re) ^ {18{select_re[0]}};
  assign p_im = (select_im[3] ? h_im : h_re) ^ {18{select_im[2]}};
  assign q_im = (select_im[1] ? h_im : h_re) ^ {18{select_im[0]}};

  logic        product_valid;
  logic [55:0] partial_re;             // {sum, carry}
  logic [55:0] partial_im;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      product_valid <= 1'b0;
      partial_re <= '0;
      partial_im <= '0;
    end else begin
      product_valid <= stage2_valid;
      partial_re <= product_terms(select_mode, p_re, q_re, select_re[2], select_re[0]);
      partial_im <= product_terms(select_mode, p_im, q_im, select_im[2], select_im[0]);
    end
  end

  // TWIDDLE SUM AND ROUNDING

  logic [27:0] total_re;
  logic [27:0] total_im;

  assign total_re = partial_re[55:28] + partial_re[27:0];
  assign total_im = partial_im[55:28] + partial_im[27:0];

  logic        twiddle_valid;
  logic [17:0] twiddle_re;
  logic [17:0] twiddle_im;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      twiddle_valid <= 1'b0;
      twiddle_re <= '0;
      twiddle_im <= '0;
    end else begin
      twiddle_valid <= product_valid;
      twiddle_re <= total_re[27:10];
      twiddle_im <= total_im[27:10];
    end
  end

  // STAGE 3: BUTTERFLY OVER Y(d), Y(d+2)

  logic [1:0]  count3;
  logic        butterfly3;
  logic [18:0] in3_re;
  logic [18:0] in3_im;
  logic [18:0] delay3_re [2];
  logic [18:0] delay3_im [2];
  logic [1:0]  valid3_line;
  logic [18:0] next3_re;
  logic [18:0] next3_im;
  logic [18:0] push3_re;
  logic [18:0] push3_im;
  logic        stage3_valid;
  logic [18:0] stage3_re;
  logic [18:0] stage3_im;

  assign butterfly3 = twiddle_valid & count3[1];
  assign in3_re = {twiddle_re[17], twiddle_re};
  assign in3_im = {twiddle_im[17], twiddle_im};

  always_comb begin
    if (butterfly3) begin
      next3_re = delay3_re[1] + in3_re;
      next3_im = delay3_im[1] + in3_im;
      push3_re = delay3_re[1] - in3_re;
      push3_im = delay3_im[1] - in3_im;
    end else begin
      next3_re = delay3_re[1];
      next3_im = delay3_im[1];
      push3_re = in3_re;
      push3_im = in3_im;
    end
  end

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      count3 <= '0;
      valid3_line <= '0;
      stage3_valid <= 1'b0;
      stage3_re <= '0;
      stage3_im <= '0;
      for (int i = 0; i < 2; i++) begin
        delay3_re[i] <= '0;
        delay3_im[i] <= '0;
      end
    end else begin
      if (twiddle_valid) begin
        count3 <= count3 + 2'd1;
      end
      valid3_line <= {valid3_line[0], twiddle_valid};
      delay3_re[0] <= push3_re;
      delay3_im[0] <= push3_im;
      delay3_re[1] <= delay3_re[0];
      delay3_im[1] <= delay3_im[0];
      stage3_valid <= valid3_line[1];
      stage3_re <= next3_re;
      stage3_im <= next3_im;
    end
  end

  // STAGE 4: BUTTERFLY WITH -i ROTATION

  logic [1:0]  count4;
  logic        butterfly4;
  logic [19:0] turn4_re;
  logic [19:0] turn4_im;
  logic [19:0] delay4_re;
  logic [19:0] delay4_im;
  logic        valid4_line;
  logic [19:0] next4_re;
  logic [19:0] next4_im;
  logic [19:0] push4_re;
  logic [19:0] push4_im;

  assign butterfly4 = stage3_valid & count4[0];

  always_comb begin
    if (count4[1]) begin
      turn4_re = {stage3_im[18], stage3_im};
      turn4_im = -{stage3_re[18], stage3_re};
    end else begin
      turn4_re = {stage3_re[18], stage3_re};
      turn4_im = {stage3_im[18], stage3_im};
    end
  end

  always_comb begin
    if (butterfly4) begin
      next4_re = delay4_re + turn4_re;
      next4_im = delay4_im + turn4_im;
      push4_re = delay4_re - turn4_re;
      push4_im = delay4_im - turn4_im;
    end else begin
      next4_re = delay4_re;
      next4_im = delay4_im;
      push4_re = {stage3_re[18], stage3_re};
      push4_im = {stage3_im[18], stage3_im};
    end
  end

  // OUTPUT REGISTER
  // The output slot s carries bin bitrev4(s). The sideband is copied from the
  // input copy at slot 0, before the next lane can overwrite it.

  logic [3:0]  slot;
  logic        side_first;
  logic        side_last;
  logic        side_masked;
  logic        side_verify;
  logic [9:0]  side_row;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      count4 <= '0;
      valid4_line <= 1'b0;
      delay4_re <= '0;
      delay4_im <= '0;
      slot <= '0;
      fft_out_valid <= 1'b0;
      fft_out_re <= '0;
      fft_out_im <= '0;
      fft_out_bin <= '0;
    end else begin
      if (stage3_valid) begin
        count4 <= count4 + 2'd1;
      end
      valid4_line <= stage3_valid;
      delay4_re <= push4_re;
      delay4_im <= push4_im;
      if (valid4_line) begin
        slot <= slot + 4'd1;
      end
      fft_out_valid <= valid4_line;
      fft_out_re <= next4_re;
      fft_out_im <= next4_im;
      fft_out_bin <= {slot[0], slot[1], slot[2], slot[3]};
    end
  end

  // SIDEBAND

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      side_row <= '0;
      side_first <= 1'b0;
      side_last <= 1'b0;
      side_masked <= 1'b0;
      side_verify <= 1'b0;
      fft_out_row <= '0;
      fft_out_first_interval <= 1'b0;
      fft_out_last_interval <= 1'b0;
      fft_out_masked <= 1'b0;
      fft_out_verify <= 1'b0;
    end else begin
      if (fft_in_valid && count1 == 4'd0) begin
        side_row <= fft_in_row;
        side_first <= fft_in_first_interval;
        side_last <= fft_in_last_interval;
        side_masked <= fft_in_masked;
        side_verify <= fft_in_verify;
      end
      if (valid4_line && slot == 4'd0) begin
        fft_out_row <= side_row;
        fft_out_first_interval <= side_first;
        fft_out_last_interval <= side_last;
        fft_out_masked <= side_masked;
        fft_out_verify <= side_verify;
      end
    end
  end

  // BUSY

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      fft_busy <= 1'b0;
    end else begin
      fft_busy <= fft_in_valid
                | (|valid1_line) | stage1_valid
                | (|valid2_line) | stage2_valid
                | product_valid | twiddle_valid
                | (|valid3_line) | stage3_valid
                | valid4_line | fft_out_valid;
    end
  end

endmodule
