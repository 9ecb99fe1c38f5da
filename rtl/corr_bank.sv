// Correlator lanes with their dump chain into the partial-sum buffer.
module corr_bank #(
  parameter int LANES = 32,
  localparam int GROUPS = (LANES + 7) / 8
) (
  input  logic                  engine_clk,
  input  logic                  eng_rst_n,
  input  logic                  test_mode,

  // BROADCAST FROM REPLAY
  input  logic [8*GROUPS-1:0]   lane_i,
  input  logic [8*GROUPS-1:0]   lane_q,
  input  logic [GROUPS-1:0]     lane_first,
  input  logic [GROUPS-1:0]     lane_last,
  input  logic [3:0]            seg_index,
  input  logic                  seg_bank,

  // CODE TAPS
  input  logic [LANES-1:0]      lane_code,

  // PARTIAL-SUM WRITES
  output logic                  psum_wr_en,
  output logic                  psum_wr_bank,
  output logic [8:0]            psum_wr_addr,
  output logic [31:0]           psum_wr_data,
  output logic                  dump_busy
);

  // DUMP LOAD COPIES
  // One load strobe per group of eight lanes, kept apart so that each drives only its own group.
  (* keep *) logic [GROUPS-1:0] dump_load;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_load
    (* keep *)
    always_ff @(posedge engine_clk or negedge eng_rst_n) begin
      if (!eng_rst_n) begin
        dump_load[g] <= 1'b0;
      end else begin
        dump_load[g] <= lane_last[g];
      end
    end
  end

  // DUMP CHAIN CLOCKS
  // A group's dump registers take an edge only at its load and while the
  // chain shifts out into the psum buffer, LANES edges after the load.
  logic [GROUPS-1:0] dump_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_dump_gate
    clock_gate u_dump_gate (
      .clk         (engine_clk),
      .enable      (dump_load[g] | psum_wr_en | !eng_rst_n),
      .test_enable (test_mode),
      .gated_clk   (dump_clk[g])
    );
  end

  // LANES
  logic [13:0] chain_i [LANES+1];
  logic [13:0] chain_q [LANES+1];

  assign chain_i[LANES] = 14'd0;
  assign chain_q[LANES] = 14'd0;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    corr_lane u_lane (
      .engine_clk (engine_clk),
      .dump_clk   (dump_clk[j/8]),
      .eng_rst_n  (eng_rst_n),
      .sample_i   (lane_i[8*(j/8) +: 8]),
      .sample_q   (lane_q[8*(j/8) +: 8]),
      .code       (lane_code[j]),
      .first      (lane_first[j/8]),
      .dump_load  (dump_load[j/8]),
      .chain_in_i (chain_i[j+1]),
      .chain_in_q (chain_q[j+1]),
      .dump_i     (chain_i[j]),
      .dump_q     (chain_q[j])
    );
  end

  // WRITE SEQUENCE
  // Lane 0 sits at the chain end, so lane j is written j cycles after the load.
  logic [3:0] dump_seg;
  logic       dump_bank;
  logic [4:0] write_lane;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      dump_seg <= 4'd0;
      dump_bank <= 1'b0;
    end else if (lane_last[0]) begin
      dump_seg <= seg_index;
      dump_bank <= seg_bank;
    end
  end

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      psum_wr_en <= 1'b0;
      write_lane <= 5'd0;
    end else if (dump_load[0]) begin
      psum_wr_en <= 1'b1;
      write_lane <= 5'd0;
    end else if (psum_wr_en) begin
      if (write_lane == 5'(LANES - 1)) begin
        psum_wr_en <= 1'b0;
      end else begin
        write_lane <= write_lane + 5'd1;
      end
    end
  end

  // The segment and bank hold for 64 cycles, well past the LANES write cycles.
  assign psum_wr_bank = dump_bank;
  assign psum_wr_addr = {write_lane, dump_seg};
  assign psum_wr_data = {{2{chain_q[0][13]}}, chain_q[0], {2{chain_i[0][13]}}, chain_i[0]};
  assign dump_busy = dump_load[0] | psum_wr_en;

endmodule
