module tde_glcm_weight
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  i,
  input  logic [4:0]  j,

  output logic [4:0]  weight_i,
  output logic [4:0]  weight_j,
  output logic [15:0] weight_homogeneity,
  output logic [4:0]  late_i,
  output logic [4:0]  late_j
);

  // floor(65535 / (1 + d * d))
  localparam logic [15:0] HOMOGENEITY_WEIGHT [32] = '{
    16'd65535, 16'd32767, 16'd13107, 16'd6553, 16'd3855, 16'd2520, 16'd1771, 16'd1310,
    16'd1008, 16'd799, 16'd648, 16'd537, 16'd451, 16'd385, 16'd332, 16'd289,
    16'd255, 16'd225, 16'd201, 16'd181, 16'd163, 16'd148, 16'd135, 16'd123,
    16'd113, 16'd104, 16'd96, 16'd89, 16'd83, 16'd77, 16'd72, 16'd68
  };

  logic [4:0] distance;

  assign distance = (i > j) ? i - j : j - i;

  // weights beside the memory data register, then again beside the first products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_j <= '0;
      weight_homogeneity <= '0;
      late_i <= '0;
      late_j <= '0;
    end else begin
      weight_i <= i;
      weight_j <= j;
      weight_homogeneity <= HOMOGENEITY_WEIGHT[distance];
      late_i <= weight_i;
      late_j <= weight_j;
    end
  end

endmodule
