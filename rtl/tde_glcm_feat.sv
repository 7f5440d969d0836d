module tde_glcm_feat
  import tde_pkg::*;
#(
  localparam int COUNT_BITS = 12
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                hold,
  input  logic                                scan_en,

  input  logic                                start,
  input  logic                                accumulate,
  input  logic                                accumulate_late,
  input  logic                                accumulate_last,
  input  logic [GLCM_LANES-1:0]               lane_matrix,
  input  logic [GLCM_LANES-1:0]               lane_matrix_late,
  input  logic [GLCM_LANES-1:0][COUNT_BITS-1:0] lane_count,
  input  logic [GLCM_LANES-1:0][16:0]         lane_sum_i,
  input  logic [GLCM_LANES-1:0][16:0]         lane_sum_j,
  input  logic [GLCM_LANES-1:0][21:0]         lane_sum_ii,
  input  logic [GLCM_LANES-1:0][21:0]         lane_sum_jj,
  input  logic [GLCM_LANES-1:0][21:0]         lane_sum_ij,
  input  logic [GLCM_LANES-1:0][23:0]         lane_energy,
  input  logic [GLCM_LANES-1:0][27:0]         lane_homogeneity,
  output logic                                results_free,

  output logic                                feat_valid,
  input  logic                                feat_ready,
  output logic [63:0]                         feat_data,
  output logic                                feat_last
);

  // result registers, one set per matrix (0 test, 1 reference)
  logic [1:0][COUNT_BITS-1:0] count;
  logic [1:0][16:0]           sum_i;
  logic [1:0][16:0]           sum_j;
  logic [1:0][21:0]           sum_ii;
  logic [1:0][21:0]           sum_jj;
  logic [1:0][21:0]           sum_ij;
  logic [1:0][23:0]           energy;
  logic [1:0][27:0]           homogeneity;

  logic [1:0][COUNT_BITS-1:0] add_count;
  logic [1:0][16:0]           add_sum_i;
  logic [1:0][16:0]           add_sum_j;
  logic [1:0][21:0]           add_sum_ii;
  logic [1:0][21:0]           add_sum_jj;
  logic [1:0][21:0]           add_sum_ij;
  logic [1:0][23:0]           add_energy;
  logic [1:0][27:0]           add_homogeneity;

  logic                       result_clk;
  logic                       late_clk;
  logic                       output_clk;
  logic                       loading;
  logic                       load;
  logic                       next_matrix;
  logic [2:0]                 next_part;
  logic [21:0]                contrast;
  logic [63:0]                word;
  logic [27:0]                word_high;
  logic [23:0]                word_low;

  // lane sums per matrix
  always_comb begin
    add_count = '0;
    add_sum_i = '0;
    add_sum_j = '0;
    add_sum_ii = '0;
    add_sum_jj = '0;
    add_sum_ij = '0;
    add_energy = '0;
    add_homogeneity = '0;
    for (int m = 0; m < 2; m++) begin
      for (int lane = 0; lane < GLCM_LANES; lane++) begin
        logic take;
        logic take_late;
        take = lane_matrix[lane] == m[0];
        take_late = lane_matrix_late[lane] == m[0];
        add_count[m] = add_count[m] + (lane_count[lane] & {COUNT_BITS{take}});
        add_sum_i[m] = add_sum_i[m] + (lane_sum_i[lane] & {17{take}});
        add_sum_j[m] = add_sum_j[m] + (lane_sum_j[lane] & {17{take}});
        add_sum_ii[m] = add_sum_ii[m] + (lane_sum_ii[lane] & {22{take_late}});
        add_sum_jj[m] = add_sum_jj[m] + (lane_sum_jj[lane] & {22{take_late}});
        add_sum_ij[m] = add_sum_ij[m] + (lane_sum_ij[lane] & {22{take_late}});
        add_energy[m] = add_energy[m] + (lane_energy[lane] & {24{take}});
        add_homogeneity[m] = add_homogeneity[m] + (lane_homogeneity[lane] & {28{take}});
      end
    end
  end

  // accumulate straight into the result registers, cleared when a sweep starts
  tde_clkgate u_result_gate (
    .clk(clk),
    .enable(start | accumulate),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sum_i <= '0;
      sum_j <= '0;
      energy <= '0;
      homogeneity <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        count[m] <= (count[m] + add_count[m]) & {COUNT_BITS{~start}};
        sum_i[m] <= (sum_i[m] + add_sum_i[m]) & {17{~start}};
        sum_j[m] <= (sum_j[m] + add_sum_j[m]) & {17{~start}};
        energy[m] <= (energy[m] + add_energy[m]) & {24{~start}};
        homogeneity[m] <= (homogeneity[m] + add_homogeneity[m]) & {28{~start}};
      end
    end
  end

  // second products arrive a cycle after the first
  tde_clkgate u_late_gate (
    .clk(clk),
    .enable(start | accumulate_late),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ii <= '0;
      sum_jj <= '0;
      sum_ij <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        sum_ii[m] <= (sum_ii[m] + add_sum_ii[m]) & {22{~start}};
        sum_jj[m] <= (sum_jj[m] + add_sum_jj[m]) & {22{~start}};
        sum_ij[m] <= (sum_ij[m] + add_sum_ij[m]) & {22{~start}};
      end
    end
  end

  // read-out sequence: five words of the test matrix, then five of the reference
  assign load = loading | (feat_valid & feat_ready & ~feat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_free <= 1'b1;
      loading <= 1'b0;
      feat_valid <= 1'b0;
      feat_last <= 1'b0;
      next_matrix <= 1'b0;
      next_part <= '0;
    end else if (hold) begin
      results_free <= 1'b1;
      loading <= 1'b0;
      feat_valid <= 1'b0;
      feat_last <= 1'b0;
    end else begin
      loading <= accumulate_late & accumulate_last;
      if (start) begin
        results_free <= 1'b0;
        next_matrix <= 1'b0;
        next_part <= '0;
      end
      if (load) begin
        feat_valid <= 1'b1;
        feat_last <= next_matrix & (next_part == 3'd4);
        next_part <= (next_part == 3'd4) ? 3'd0 : next_part + 3'd1;
        next_matrix <= next_matrix | (next_part == 3'd4);
      end else if (feat_valid & feat_ready) begin
        feat_valid <= 1'b0;
        feat_last <= 1'b0;
        results_free <= 1'b1;
      end
    end
  end

  // contrast from the moments: d * d = i * i + j * j - 2 * i * j
  assign contrast = sum_ii[next_matrix] + sum_jj[next_matrix] - {sum_ij[next_matrix][20:0], 1'b0};

  always_comb begin
    case (next_part)
      3'd0: word = {32'(contrast), 32'(count[next_matrix])};
      3'd1: word = {32'(homogeneity[next_matrix]), 32'(energy[next_matrix])};
      3'd2: word = {32'(sum_j[next_matrix]), 32'(sum_i[next_matrix])};
      3'd3: word = {32'(sum_jj[next_matrix]), 32'(sum_ii[next_matrix])};
      default: word = {32'd0, 32'(sum_ij[next_matrix])};
    endcase
  end

  tde_clkgate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // no moment reaches bit 28 of the upper half or bit 24 of the lower half
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_high <= '0;
      word_low <= '0;
    end else begin
      word_high <= word[59:32];
      word_low <= word[23:0];
    end
  end

  assign feat_data = {4'd0, word_high, 8'd0, word_low};

endmodule
