module tde_glcm_mac
  import tde_pkg::*;
#(
  localparam int COUNT_BITS = 12
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [3:0][COUNT_BITS-1:0] bank_data,
  input  logic [1:0]                 bank_select,
  input  logic [4:0]                 weight_i,
  input  logic [4:0]                 weight_j,
  input  logic [15:0]                weight_homogeneity,
  input  logic [4:0]                 late_i,
  input  logic [4:0]                 late_j,

  output logic [COUNT_BITS-1:0]      count,
  output logic [16:0]                sum_i,
  output logic [16:0]                sum_j,
  output logic [23:0]                energy,
  output logic [27:0]                homogeneity,
  output logic [21:0]                sum_ii,
  output logic [21:0]                sum_jj,
  output logic [21:0]                sum_ij
);

  logic [COUNT_BITS-1:0] value;

  assign value = bank_data[bank_select];

  // first products of the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sum_i <= '0;
      sum_j <= '0;
      energy <= '0;
      homogeneity <= '0;
    end else begin
      count <= value;
      sum_i <= 17'(value * weight_i);
      sum_j <= 17'(value * weight_j);
      energy <= 24'(value * value);
      homogeneity <= 28'(value * weight_homogeneity);
    end
  end

  // second products from the first ones, narrower than a multiply by a square
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ii <= '0;
      sum_jj <= '0;
      sum_ij <= '0;
    end else begin
      sum_ii <= 22'(sum_i * late_i);
      sum_jj <= 22'(sum_j * late_j);
      sum_ij <= 22'(sum_i * late_j);
    end
  end

endmodule
