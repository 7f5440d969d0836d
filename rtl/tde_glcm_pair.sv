module tde_glcm_pair
  import tde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat_valid,
  input  logic [BC_BITS-1:0] beat,
  input  logic [1:0]         offset,

  output logic               first_valid,
  output logic               second_valid,
  output logic [9:0]         test_first,
  output logic [9:0]         test_second,
  output logic [9:0]         ref_first,
  output logic [9:0]         ref_second,
  output logic               last
);

  logic [5:0] row;
  logic [4:0] column_pair;
  logic       top_row;
  logic       left_edge;
  logic       right_edge;
  logic [4:0] test_held;
  logic [4:0] ref_held;

  assign row = beat[BC_ROW_LSB +: 6];
  assign column_pair = beat[BC_COLPAIR_LSB +: 5];
  assign top_row = row == 6'd0;
  assign left_edge = column_pair == 5'd0;
  assign right_edge = column_pair == 5'd31;
  assign last = (row == 6'd63) & right_edge;

  // last current-row pixel of the previous beat, for the 0 degree pair (c-1, c)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_held <= '0;
      ref_held <= '0;
    end else if (beat_valid) begin
      test_held <= beat[BC_TEST_LSB + 5 +: 5];
      ref_held <= beat[BC_REF_LSB + 5 +: 5];
    end
  end

  // no update whose neighbour lies outside the patch
  always_comb begin
    case (offset)
      2'd0: begin
        first_valid = ~left_edge;
        second_valid = 1'b1;
      end
      2'd1: begin
        first_valid = ~top_row;
        second_valid = ~top_row & ~right_edge;
      end
      2'd2: begin
        first_valid = ~top_row;
        second_valid = ~top_row;
      end
      default: begin
        first_valid = ~top_row & ~left_edge;
        second_valid = ~top_row;
      end
    endcase
  end

  function automatic logic [19:0] pairs(input logic [29:0] window, input logic [4:0] held,
                                        input logic [1:0] offset_select);
    logic [4:0] current;
    logic [4:0] next;
    logic [4:0] above_left;
    logic [4:0] above;
    logic [4:0] above_right;
    logic [4:0] above_far;
    current = window[4:0];
    next = window[9:5];
    above_left = window[14:10];
    above = window[19:15];
    above_right = window[24:20];
    above_far = window[29:25];
    case (offset_select)
      2'd0: return {current, next, held, current};
      2'd1: return {next, above_far, current, above_right};
      2'd2: return {next, above_right, current, above};
      default: return {next, above, current, above_left};
    endcase
  endfunction

  assign {test_second, test_first} = pairs(beat[BC_TEST_LSB +: BC_PATCH_BITS], test_held, offset);
  assign {ref_second, ref_first} = pairs(beat[BC_REF_LSB +: BC_PATCH_BITS], ref_held, offset);

endmodule
