module tde_glcm_sweep
  import tde_pkg::*;
#(
  // lanes 2k and 2k + 1 read one bin of the two matrices when the lane count is even
  localparam int WEIGHT_UNITS = (GLCM_LANES % 2 == 0) ? GLCM_LANES / 2 : GLCM_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,

  input  logic                        last_taken,
  input  logic                        drained,
  input  logic                        results_free,
  output logic                        streaming,
  output logic                        flushing,
  output logic                        clearing,
  output logic                        start,

  output logic [3:0]                  read,
  output logic [3:0][8:0]             read_word,
  output logic [3:0]                  clear,
  output logic [3:0][8:0]             clear_word,

  output logic [WEIGHT_UNITS-1:0][4:0] unit_i,
  output logic [WEIGHT_UNITS-1:0][4:0] unit_j,
  output logic [GLCM_LANES-1:0][1:0]  lane_select,
  output logic [GLCM_LANES-1:0]       lane_matrix,
  output logic [GLCM_LANES-1:0]       lane_matrix_late,
  output logic                        accumulate,
  output logic                        accumulate_late,
  output logic                        accumulate_last
);

  localparam int BINS = 2 * LEVELS * LEVELS;
  localparam int SWEEP_CYCLES = (BINS + GLCM_LANES - 1) / GLCM_LANES;
  localparam int INDEX_BITS = $clog2(SWEEP_CYCLES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SWEEP_CYCLES - 1);
  localparam logic [INDEX_BITS-1:0] LAST_CLEAR = INDEX_BITS'(REF_WORDS - 1);
  // low bits of the sweep cycle that fix the bank of every lane
  localparam int PHASE_BITS = (GLCM_LANES % 2 == 0) ? 1 : 2;

  typedef enum logic [1:0] {
    CLEAR,
    STREAM,
    FLUSH,
    SWEEP
  } state_t;

  state_t                  state;
  logic [INDEX_BITS-1:0]   index;
  logic [INDEX_BITS-1:0]   index_read;
  logic                    read_done;
  logic                    data_done;
  logic                    product_done;
  logic                    late_done;
  logic                    last_read;
  logic                    last_data;
  logic                    last_product;
  logic                    last_late;
  logic [GLCM_LANES-1:0][4:0] lane_i;
  logic [GLCM_LANES-1:0][4:0] lane_j;
  logic [PHASE_BITS-1:0]   phase_data;
  logic                    sweeping;
  logic                    index_end;
  logic [3:0][8:0]         swept_word;

  // bin s = GLCM_LANES * t + l lies in bank s % 4 (bit 0 the matrix) at word s / 4, so the
  // lanes of one cycle read distinct banks; with three lanes the last cycle wraps to word 0 of
  // bank 0, which is already cleared and adds nothing
  function automatic logic [10:0] bin_index(input logic [INDEX_BITS-1:0] cycle, input int lane);
    return 11'(GLCM_LANES * cycle + lane);
  endfunction

  assign clearing = state == CLEAR;
  assign streaming = state == STREAM;
  assign flushing = state == FLUSH;
  assign sweeping = state == SWEEP;
  assign start = flushing & drained & results_free;
  assign index_end = index == (clearing ? LAST_CLEAR : LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      index <= '0;
    end else if (hold) begin
      state <= CLEAR;
      index <= '0;
    end else begin
      case (state)
        CLEAR, SWEEP: begin
          index <= index + 1'b1;
          if (index_end) begin
            state <= STREAM;
            index <= '0;
          end
        end
        STREAM: begin
          if (last_taken) begin
            state <= FLUSH;
          end
        end
        default: begin
          if (start) begin
            state <= SWEEP;
          end
        end
      endcase
    end
  end

  // sweep stages: read issued, data registered, first and second products registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      data_done <= 1'b0;
      product_done <= 1'b0;
      late_done <= 1'b0;
      last_read <= 1'b0;
      last_data <= 1'b0;
      last_product <= 1'b0;
      last_late <= 1'b0;
    end else if (hold) begin
      read_done <= 1'b0;
      data_done <= 1'b0;
      product_done <= 1'b0;
      late_done <= 1'b0;
      last_read <= 1'b0;
      last_data <= 1'b0;
      last_product <= 1'b0;
      last_late <= 1'b0;
    end else begin
      read_done <= sweeping;
      data_done <= read_done;
      product_done <= data_done;
      late_done <= product_done;
      last_read <= sweeping & index_end;
      last_data <= last_read;
      last_product <= last_data;
      last_late <= last_product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_read <= '0;
      phase_data <= '0;
    end else begin
      index_read <= index;
      phase_data <= index_read[PHASE_BITS-1:0];
    end
  end

  assign accumulate = product_done;
  assign accumulate_late = late_done;
  assign accumulate_last = last_late;

  // bank reads now, and the clear of each read word one cycle later
  always_comb begin
    read = '0;
    read_word = '0;
    clear = {4{clearing & ~hold}};
    swept_word = '0;
    for (int lane = 0; lane < GLCM_LANES; lane++) begin
      logic [10:0] bin_now;
      logic [10:0] bin_read;
      logic [10:0] bin_data;
      logic [9:0]  bin;
      bin_now = bin_index(index, lane);
      bin_read = bin_index(index_read, lane);
      bin_data = bin_index(INDEX_BITS'(phase_data), lane);
      for (int b = 0; b < 4; b++) begin
        read[b] = read[b] | (sweeping & (bin_now[1:0] == 2'(b)));
        read_word[b] = read_word[b] | (bin_now[10:2] & {9{bin_now[1:0] == 2'(b)}});
        clear[b] = clear[b] | (read_done & (bin_read[1:0] == 2'(b)));
        swept_word[b] = swept_word[b] | (bin_read[10:2] & {9{bin_read[1:0] == 2'(b)}});
      end
      bin = bin_of(bin_read[1], bin_read[10:2]);
      lane_i[lane] = bin[9:5];
      lane_j[lane] = bin[4:0];
      lane_select[lane] = bin_data[1:0];
    end
    for (int b = 0; b < 4; b++) begin
      clear_word[b] = read_done ? swept_word[b] : index[8:0];
    end
  end

  for (genvar unit = 0; unit < WEIGHT_UNITS; unit++) begin : g_unit
    assign unit_i[unit] = lane_i[(GLCM_LANES % 2 == 0) ? 2 * unit : unit];
    assign unit_j[unit] = lane_j[(GLCM_LANES % 2 == 0) ? 2 * unit : unit];
  end

  // matrix of each lane at the two accumulate stages
  generate
    if (GLCM_LANES % 2 == 0) begin : g_even
      for (genvar lane = 0; lane < GLCM_LANES; lane++) begin : g_lane
        assign lane_matrix[lane] = lane[0];
        assign lane_matrix_late[lane] = lane[0];
      end
    end else begin : g_odd
      logic parity_product;
      logic parity_late;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          parity_product <= 1'b0;
          parity_late <= 1'b0;
        end else begin
          parity_product <= phase_data[0];
          parity_late <= parity_product;
        end
      end

      for (genvar lane = 0; lane < GLCM_LANES; lane++) begin : g_lane
        assign lane_matrix[lane] = parity_product ^ lane[0];
        assign lane_matrix_late[lane] = parity_late ^ lane[0];
      end
    end
  endgenerate

endmodule
