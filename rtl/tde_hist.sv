module tde_hist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic [1:0]       in_valid,
  input  logic             in_last,
  input  logic [1:0][10:0] in_magnitude,
  input  logic [1:0][2:0]  in_octant,

  input  logic             release_pair,
  output logic [7:0][22:0] histogram
);

  // 3,844 interior centres of at most 2,040 each stay below 2^23, so a bin
  // needs 23 bits within one pair; the descriptor pads it to 32
  localparam int BIN_BITS = 23;

  logic [7:0][BIN_BITS-1:0] bin;
  logic [7:0][BIN_BITS-1:0] sum;
  logic [7:0][1:0]          hit;
  logic                     pair_end;
  logic                     held_free;
  logic                     copy_waiting;
  logic                     copy;

  // octant decode and add
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      hit[k][0] = in_valid[0] & (in_octant[0] == 3'(k));
      hit[k][1] = in_valid[1] & (in_octant[1] == 3'(k));
      sum[k] = bin[k]
             + (hit[k][0] ? BIN_BITS'(in_magnitude[0]) : '0)
             + (hit[k][1] ? BIN_BITS'(in_magnitude[1]) : '0);
    end
  end

  // hand-over to the descriptor
  // A finished pair moves to the held set at once, or when the descriptor
  // releases the previous one. The next pair cannot start before that
  // release, so the accumulator is idle while the copy waits.
  assign pair_end = in_valid[0] & in_last;
  assign copy = (pair_end & held_free) | (copy_waiting & release_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_free <= 1'b1;
      copy_waiting <= 1'b0;
    end else if (flush) begin
      held_free <= 1'b1;
      copy_waiting <= 1'b0;
    end else begin
      held_free <= (held_free | release_pair) & ~copy;
      copy_waiting <= (copy_waiting | pair_end) & ~copy;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bin
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin[k] <= '0;
      end else if (flush || copy) begin
        bin[k] <= '0;
      end else if (hit[k] != 2'b00) begin
        bin[k] <= sum[k];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        histogram[k] <= '0;
      end else if (copy) begin
        histogram[k] <= sum[k];
      end
    end
  end

  // a waiting pair has no updates until it is copied
  idle_while_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !(copy_waiting && in_valid != 2'b00));

endmodule
