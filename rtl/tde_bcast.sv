module tde_bcast
  import tde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic [3:0]          bc_ready,
  output logic                partitions_ready,
  output logic                advance,
  output logic                banks_ready,

  input  logic                beat_valid,
  input  logic [5:0]          row,
  input  logic [4:0]          colpair,
  input  logic [1:0][4:0]     test_current,
  input  logic [1:0][4:0]     ref_current,
  input  logic [1:0][4:0]     test_above_next,
  input  logic [1:0][4:0]     ref_above_next,
  input  logic                beats_held,

  output logic                bc_valid,
  output logic [BC_BITS-1:0]  bc_data,
  output logic [31:0]         fe_stalls
);

  logic                       load;
  logic [BC_PATCH_BITS-1:0]   test_patch;
  logic [BC_PATCH_BITS-1:0]   ref_patch;
  logic [4:0]                 test_spare;
  logic [4:0]                 ref_spare;
  logic [10:0]                position;

  // partition readiness
  assign partitions_ready = &bc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= partitions_ready;
    end
  end

  // The partitions hold bc_ready low from reset, and from the start of a
  // memory test, until their banks are cleared, so the first ready after
  // either marks the end of the bank clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
    end else if (flush) begin
      banks_ready <= 1'b0;
    end else if (advance) begin
      banks_ready <= 1'b1;
    end
  end

  // hub register
  // The row above moves along by one column pair a beat: c-1, c and c+1
  // are the previous beat's c+1, c+2 and c+3.
  assign load = advance & beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else if (flush) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_patch <= '0;
      ref_patch <= '0;
      test_spare <= '0;
      ref_spare <= '0;
      position <= '0;
    end else if (load) begin
      test_patch <= {test_above_next[0], test_spare, test_patch[29:25], test_patch[24:20], test_current};
      ref_patch <= {ref_above_next[0], ref_spare, ref_patch[29:25], ref_patch[24:20], ref_current};
      test_spare <= test_above_next[1];
      ref_spare <= ref_above_next[1];
      position <= {colpair, row};
    end
  end

  assign bc_data[BC_TEST_LSB +: BC_PATCH_BITS] = test_patch;
  assign bc_data[BC_REF_LSB +: BC_PATCH_BITS] = ref_patch;
  assign bc_data[BC_ROW_LSB +: 11] = position;

  // stall count, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_stalls <= '0;
    end else if (beats_held && !advance && fe_stalls != '1) begin
      fe_stalls <= fe_stalls + 32'd1;
    end
  end

endmodule
