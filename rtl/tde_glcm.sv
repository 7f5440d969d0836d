module tde_glcm
  import tde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        bc_valid,
  output logic                        bc_ready,
  input  logic [BC_BITS-1:0]          bc_data,
  input  logic [1:0]                  cfg_offset,

  output logic                        feat_valid,
  input  logic                        feat_ready,
  output logic [63:0]                 feat_data,
  output logic                        feat_last,

  input  logic [BIST_CMD_BITS-1:0]    bist_cmd,
  output logic                        bist_fail,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS_GLCM-1:0] scan_in,
  output logic [SCAN_CHAINS_GLCM-1:0] scan_out
);

  localparam int COUNT_BITS = 12;
  localparam int BUFFER_DEPTH = 16;
  localparam int READY_FREE = 6;
  // beat in the buffer: last, slot valids, then the two bins of each matrix
  localparam int BEAT_BITS = 43;
  localparam int WEIGHT_UNITS = (GLCM_LANES % 2 == 0) ? GLCM_LANES / 2 : GLCM_LANES;

  logic [BIST_CMD_BITS-1:0]    bist_command;
  logic                        hold;
  logic                        shift_hold;

  logic                        beat_valid;
  logic [BC_BITS-1:0]          beat;

  logic                        first_valid;
  logic                        second_valid;
  logic [9:0]                  test_first;
  logic [9:0]                  test_second;
  logic [9:0]                  ref_first;
  logic [9:0]                  ref_second;
  logic                        last;

  logic                        head_valid;
  logic [BEAT_BITS-1:0]        head;
  logic [$clog2(BUFFER_DEPTH):0] used;
  logic [$clog2(BUFFER_DEPTH):0] occupancy;

  logic                        streaming;
  logic                        flushing;
  logic                        clearing;
  logic                        start;
  logic                        advance;
  logic                        stall;
  logic                        drained;
  logic                        results_free;

  logic                        test_conflict;
  logic                        ref_conflict;
  logic                        test_empty;
  logic                        ref_empty;
  logic [3:0]                  update_valid;
  logic [3:0][8:0]             update_word;
  logic [3:0][7:0]             update_count;

  logic [3:0]                  sweep_read;
  logic [3:0][8:0]             sweep_word;
  logic [3:0]                  clear;
  logic [3:0][8:0]             clear_word;
  logic [3:0][COUNT_BITS-1:0]  bank_data;
  logic [3:0]                  bank_busy;
  logic [3:0]                  bank_fail;
  logic [3:0][15:0]            bank_signature;
  logic [15:0]                 signature;

  logic [WEIGHT_UNITS-1:0][4:0]  unit_i;
  logic [WEIGHT_UNITS-1:0][4:0]  unit_j;
  logic [WEIGHT_UNITS-1:0][4:0]  weight_i;
  logic [WEIGHT_UNITS-1:0][4:0]  weight_j;
  logic [WEIGHT_UNITS-1:0][15:0] weight_homogeneity;
  logic [WEIGHT_UNITS-1:0][4:0]  late_i;
  logic [WEIGHT_UNITS-1:0][4:0]  late_j;
  logic [GLCM_LANES-1:0][1:0]  lane_select;
  logic [GLCM_LANES-1:0]       lane_matrix;
  logic [GLCM_LANES-1:0]       lane_matrix_late;
  logic                        accumulate;
  logic                        accumulate_late;
  logic                        accumulate_last;
  logic [GLCM_LANES-1:0][COUNT_BITS-1:0] lane_count;
  logic [GLCM_LANES-1:0][16:0] lane_sum_i;
  logic [GLCM_LANES-1:0][16:0] lane_sum_j;
  logic [GLCM_LANES-1:0][21:0] lane_sum_ii;
  logic [GLCM_LANES-1:0][21:0] lane_sum_jj;
  logic [GLCM_LANES-1:0][21:0] lane_sum_ij;
  logic [GLCM_LANES-1:0][23:0] lane_energy;
  logic [GLCM_LANES-1:0][27:0] lane_homogeneity;

  assign scan_out = '0;
  assign shift_hold = test_mode & scan_en;

  // memory bist command, registered on entry; a run holds the data path in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_command <= '0;
    end else begin
      bist_command <= bist_cmd;
    end
  end

  assign hold = bist_command[BIST_ACTIVE];

  // broadcast beat, registered on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bc_valid & ~hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= bc_data;
    end
  end

  tde_glcm_pair u_pair (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat(beat),
    .offset(cfg_offset),
    .first_valid(first_valid),
    .second_valid(second_valid),
    .test_first(test_first),
    .test_second(test_second),
    .ref_first(ref_first),
    .ref_second(ref_second),
    .last(last)
  );

  // input buffer of formed updates
  tde_glcm_fifo #(
    .WIDTH(BEAT_BITS),
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .scan_en(scan_en),
    .push(beat_valid),
    .push_data({last, second_valid, first_valid, ref_second, ref_first, test_second, test_first}),
    .pop(advance),
    .head_valid(head_valid),
    .head_data(head),
    .used(used)
  );

  // the beat in the entry register counts as taken, so five more beats fit once bc_ready falls
  assign occupancy = used + $bits(used)'(beat_valid) - $bits(used)'(advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_ready <= 1'b0;
    end else begin
      bc_ready <= ~hold & ~clearing & (occupancy + $bits(used)'(bc_valid) <= $bits(used)'(BUFFER_DEPTH - READY_FREE));
    end
  end

  // pending-increment tables; a beat waits while either matrix has two write-outs for one bank
  assign stall = test_conflict | ref_conflict;
  assign advance = head_valid & streaming & ~stall;

  tde_glcm_pend u_pend_test (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .advance(advance),
    .first_valid(head[40]),
    .first_bin(head[9:0]),
    .second_valid(head[41]),
    .second_bin(head[19:10]),
    .flush(flushing),
    .stall(stall),
    .conflict(test_conflict),
    .empty(test_empty),
    .bank_valid({update_valid[2], update_valid[0]}),
    .bank_word({update_word[2], update_word[0]}),
    .bank_count({update_count[2], update_count[0]})
  );

  tde_glcm_pend u_pend_ref (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .advance(advance),
    .first_valid(head[40]),
    .first_bin(head[29:20]),
    .second_valid(head[41]),
    .second_bin(head[39:30]),
    .flush(flushing),
    .stall(stall),
    .conflict(ref_conflict),
    .empty(ref_empty),
    .bank_valid({update_valid[3], update_valid[1]}),
    .bank_word({update_word[3], update_word[1]}),
    .bank_count({update_count[3], update_count[1]})
  );

  assign drained = test_empty & ref_empty & ~|bank_busy;

  tde_glcm_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .last_taken(advance & head[42]),
    .drained(drained),
    .results_free(results_free),
    .streaming(streaming),
    .flushing(flushing),
    .clearing(clearing),
    .start(start),
    .read(sweep_read),
    .read_word(sweep_word),
    .clear(clear),
    .clear_word(clear_word),
    .unit_i(unit_i),
    .unit_j(unit_j),
    .lane_select(lane_select),
    .lane_matrix(lane_matrix),
    .lane_matrix_late(lane_matrix_late),
    .accumulate(accumulate),
    .accumulate_late(accumulate_late),
    .accumulate_last(accumulate_last)
  );

  // banks: index 0 test bank 0, 1 reference bank 0, 2 test bank 1, 3 reference bank 1
  tde_glcm_bank u_bank_test0 (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .shift_hold(shift_hold),
    .update_valid(update_valid[0]),
    .update_word(update_word[0]),
    .update_count(update_count[0]),
    .sweep_read(sweep_read[0]),
    .sweep_word(sweep_word[0]),
    .clear(clear[0]),
    .clear_word(clear_word[0]),
    .data(bank_data[0]),
    .busy(bank_busy[0]),
    .bist_cmd(bist_command),
    .bist_fail(bank_fail[0]),
    .bist_signature(bank_signature[0])
  );

  tde_glcm_bank u_bank_ref0 (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .shift_hold(shift_hold),
    .update_valid(update_valid[1]),
    .update_word(update_word[1]),
    .update_count(update_count[1]),
    .sweep_read(sweep_read[1]),
    .sweep_word(sweep_word[1]),
    .clear(clear[1]),
    .clear_word(clear_word[1]),
    .data(bank_data[1]),
    .busy(bank_busy[1]),
    .bist_cmd(bist_command),
    .bist_fail(bank_fail[1]),
    .bist_signature(bank_signature[1])
  );

  tde_glcm_bank u_bank_test1 (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .shift_hold(shift_hold),
    .update_valid(update_valid[2]),
    .update_word(update_word[2]),
    .update_count(update_count[2]),
    .sweep_read(sweep_read[2]),
    .sweep_word(sweep_word[2]),
    .clear(clear[2]),
    .clear_word(clear_word[2]),
    .data(bank_data[2]),
    .busy(bank_busy[2]),
    .bist_cmd(bist_command),
    .bist_fail(bank_fail[2]),
    .bist_signature(bank_signature[2])
  );

  tde_glcm_bank u_bank_ref1 (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .shift_hold(shift_hold),
    .update_valid(update_valid[3]),
    .update_word(update_word[3]),
    .update_count(update_count[3]),
    .sweep_read(sweep_read[3]),
    .sweep_word(sweep_word[3]),
    .clear(clear[3]),
    .clear_word(clear_word[3]),
    .data(bank_data[3]),
    .busy(bank_busy[3]),
    .bist_cmd(bist_command),
    .bist_fail(bank_fail[3]),
    .bist_signature(bank_signature[3])
  );

  // bin weights, shared by the two lanes of a bin when the lane count is even
  for (genvar unit = 0; unit < WEIGHT_UNITS; unit++) begin : g_unit
    tde_glcm_weight u_weight (
      .clk(clk),
      .rst_n(rst_n),
      .i(unit_i[unit]),
      .j(unit_j[unit]),
      .weight_i(weight_i[unit]),
      .weight_j(weight_j[unit]),
      .weight_homogeneity(weight_homogeneity[unit]),
      .late_i(late_i[unit]),
      .late_j(late_j[unit])
    );
  end

  // statistics lanes
  for (genvar lane = 0; lane < GLCM_LANES; lane++) begin : g_lane
    localparam int UNIT = (GLCM_LANES % 2 == 0) ? lane / 2 : lane;

    tde_glcm_mac u_mac (
      .clk(clk),
      .rst_n(rst_n),
      .bank_data(bank_data),
      .bank_select(lane_select[lane]),
      .weight_i(weight_i[UNIT]),
      .weight_j(weight_j[UNIT]),
      .weight_homogeneity(weight_homogeneity[UNIT]),
      .late_i(late_i[UNIT]),
      .late_j(late_j[UNIT]),
      .count(lane_count[lane]),
      .sum_i(lane_sum_i[lane]),
      .sum_j(lane_sum_j[lane]),
      .sum_ii(lane_sum_ii[lane]),
      .sum_jj(lane_sum_jj[lane]),
      .sum_ij(lane_sum_ij[lane]),
      .energy(lane_energy[lane]),
      .homogeneity(lane_homogeneity[lane])
    );
  end

  tde_glcm_feat u_feat (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .scan_en(scan_en),
    .start(start),
    .accumulate(accumulate),
    .accumulate_late(accumulate_late),
    .accumulate_last(accumulate_last),
    .lane_matrix(lane_matrix),
    .lane_matrix_late(lane_matrix_late),
    .lane_count(lane_count),
    .lane_sum_i(lane_sum_i),
    .lane_sum_j(lane_sum_j),
    .lane_sum_ii(lane_sum_ii),
    .lane_sum_jj(lane_sum_jj),
    .lane_sum_ij(lane_sum_ij),
    .lane_energy(lane_energy),
    .lane_homogeneity(lane_homogeneity),
    .results_free(results_free),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_last(feat_last)
  );

  // fail flag, or one signature bit per cycle during read-out
  // bank signatures in the order test 0, test 1, reference 0, reference 1
  assign signature = misr_step(misr_step(misr_step(bank_signature[0], bank_signature[2]), bank_signature[1]),
                               bank_signature[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_command[BIST_OP_LSB +: 2] == BIST_OP_SIGNATURE) begin
      bist_fail <= signature[bist_command[BIST_ADDR_LSB +: 4]];
    end else begin
      bist_fail <= |bank_fail;
    end
  end

endmodule
