// Snapshot replay at one sample per cycle into the carrier wipe and the lane broadcast.
module replay #(
  parameter int LANES = 32,
  localparam int GROUPS = (LANES + 7) / 8
) (
  input  logic                engine_clk,
  input  logic                eng_rst_n,

  // PASS COMMAND
  input  logic                pass_start,
  input  logic                pass_buffer,
  input  logic [9:0]          pass_row_base,
  input  logic                pass_verify,
  input  logic                pass_restore,
  input  logic [1:0]          dwell_m1,
  output logic                replay_busy,

  // SNAPSHOT READ PORT
  output logic                snap_rd_en,
  output logic                snap_rd_sel,
  output logic [9:0]          snap_rd_addr,
  input  logic [31:0]         snap_rd_data,

  // CARRIER WIPE
  output logic                nco_valid,
  output logic                nco_first,
  output logic [3:0]          nco_i,
  output logic [3:0]          nco_q,
  input  logic [7:0]          wiped_i,
  input  logic [7:0]          wiped_q,

  // CODE GENERATOR
  output logic                code_step,
  output logic                code_restore,
  output logic                code_save,

  // LANE BROADCAST
  output logic [8*GROUPS-1:0] lane_i,
  output logic [8*GROUPS-1:0] lane_q,
  output logic [GROUPS-1:0]   lane_first,
  output logic [GROUPS-1:0]   lane_last,

  // SEGMENT AND INTERVAL
  output logic [3:0]          seg_index,
  output logic                seg_bank,
  output logic [9:0]          seg_row_base,
  output logic                seg_first_interval,
  output logic                seg_last_interval,
  output logic                seg_verify,
  output logic                interval_done
);

  // Stage numbers count cycles from the sample counter (stage 0) to the lanes (stage 7).

  // SAMPLE COUNTER
  logic        run;
  logic [11:0] count;
  logic [11:0] count_last;

  assign count_last = {dwell_m1, 10'h3FF};

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      run <= 1'b0;
      count <= 12'd0;
    end else if (pass_start) begin
      run <= 1'b1;
      count <= 12'd0;
    end else if (run) begin
      if (count == count_last) begin
        run <= 1'b0;
      end
      count <= count + 12'd1;
    end
  end

  // STAGE FLAGS
  // valid[s] and first[s] describe the sample in stage s, and byteN is its place in the word.
  logic [6:1] valid;
  logic [6:1] first;
  logic [1:0] byte1;
  logic [1:0] byte2;
  logic [1:0] byte3;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      valid <= '0;
      first <= '0;
      byte1 <= 2'd0;
      byte2 <= 2'd0;
      byte3 <= 2'd0;
    end else begin
      valid <= {valid[5:1], run};
      first <= {first[5:1], run && count == 12'd0};
      byte1 <= count[1:0];
      byte2 <= byte1;
      byte3 <= byte2;
    end
  end

  // SNAPSHOT READ, STAGE 1
  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      snap_rd_en <= 1'b0;
      snap_rd_sel <= 1'b0;
      snap_rd_addr <= 10'd0;
    end else begin
      snap_rd_en <= run && count[1:0] == 2'd0;
      snap_rd_sel <= pass_buffer;
      snap_rd_addr <= count[11:2];
    end
  end

  // CAPTURE AT DOUT, STAGE 2 TO 3
  logic [31:0] word;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      word <= 32'd0;
    end else if (valid[2] && byte2 == 2'd0) begin
      word <= snap_rd_data;
    end
  end

  // SAMPLE SELECT, STAGE 3 TO 4
  logic [7:0] sample_byte;

  assign sample_byte = word[8*byte3 +: 8];

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      nco_valid <= 1'b0;
      nco_first <= 1'b0;
      nco_i <= 4'd0;
      nco_q <= 4'd0;
    end else begin
      nco_valid <= valid[3];
      nco_first <= first[3];
      nco_i <= valid[3] ? sample_byte[3:0] : 4'd0;
      nco_q <= valid[3] ? sample_byte[7:4] : 4'd0;
    end
  end

  // CODE CONTROL
  // The code state moves when stage 6 passes its sample to stage 7, so these are set from stage 5.
  logic [11:0] lane_count;            // sample index in stage 7
  logic [11:0] lane_count_next;       // sample index in stage 6

  assign lane_count_next = first[6] ? 12'd0 : lane_count + 12'd1;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      code_step <= 1'b0;
      code_restore <= 1'b0;
      code_save <= 1'b0;
    end else begin
      code_step <= valid[5] && !first[5];
      code_restore <= valid[5] && first[5] && pass_restore;
      code_save <= valid[6] && lane_count_next == 12'(LANES);
    end
  end

  // LANE STAGE 7
  logic lane_valid;
  logic bank_next;

  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      lane_valid <= 1'b0;
      lane_count <= 12'd0;
      seg_index <= 4'd0;
      seg_bank <= 1'b0;
      bank_next <= 1'b0;
      seg_row_base <= 10'd0;
      seg_first_interval <= 1'b0;
      seg_last_interval <= 1'b0;
      seg_verify <= 1'b0;
      interval_done <= 1'b0;
    end else begin
      lane_valid <= valid[6];
      interval_done <= valid[6] && lane_count_next[9:0] == 10'h3FF;
      if (valid[6]) begin
        lane_count <= lane_count_next;
        seg_index <= lane_count_next[9:6];
        seg_first_interval <= lane_count_next[11:10] == 2'd0;
        seg_last_interval <= lane_count_next[11:10] == dwell_m1;
        if (first[6]) begin
          seg_row_base <= pass_row_base;
          seg_verify <= pass_verify;
        end
        // The bank parity runs on across passes and restarts with the first pass of a search
        if (first[6] && !pass_restore && !pass_verify) begin
          seg_bank <= 1'b0;
          bank_next <= 1'b1;
        end else if (lane_count_next[9:0] == 10'd0) begin
          seg_bank <= bank_next;
          bank_next <= !bank_next;
        end
      end
    end
  end

  // BROADCAST COPIES
  // Flat synthesis would merge equal registers, so every group copy is kept.
  (* keep *) logic [8*GROUPS-1:0] bcast_i;
  (* keep *) logic [8*GROUPS-1:0] bcast_q;
  (* keep *) logic [GROUPS-1:0]   bcast_first;
  (* keep *) logic [GROUPS-1:0]   bcast_last;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    (* keep *)
    always_ff @(posedge engine_clk or negedge eng_rst_n) begin
      if (!eng_rst_n) begin
        bcast_i[8*g +: 8] <= 8'd0;
        bcast_q[8*g +: 8] <= 8'd0;
        bcast_first[g] <= 1'b0;
        bcast_last[g] <= 1'b0;
      end else begin
        bcast_i[8*g +: 8] <= wiped_i;
        bcast_q[8*g +: 8] <= wiped_q;
        bcast_first[g] <= valid[6] && lane_count_next[5:0] == 6'd0;
        bcast_last[g] <= valid[6] && lane_count_next[5:0] == 6'd63;
      end
    end
  end

  assign lane_i = bcast_i;
  assign lane_q = bcast_q;
  assign lane_first = bcast_first;
  assign lane_last = bcast_last;

  // BUSY
  // Held through stage 7 so that it overlaps the dump that follows the last sample.
  always_ff @(posedge engine_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      replay_busy <= 1'b0;
    end else begin
      replay_busy <= pass_start || run || (|valid) || lane_valid;
    end
  end

endmodule
