module tde_sobel (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,

  input  logic            in_valid,
  input  logic            in_last,
  input  logic [2:0][7:0] top,
  input  logic [7:0]      middle_left,
  input  logic [7:0]      middle_right,
  input  logic [2:0][7:0] bottom,

  output logic            out_valid,
  output logic            out_last,
  output logic [10:0]     magnitude,
  output logic [2:0]      octant
);

  logic signed [10:0] gx_next;
  logic signed [10:0] gy_next;
  logic signed [10:0] gx;
  logic signed [10:0] gy;
  logic               gradient_valid;
  logic               gradient_last;
  logic [9:0]         abs_x;
  logic [9:0]         abs_y;

  // gradients
  assign gx_next = ($signed({3'd0, top[2]}) + $signed({2'd0, middle_right, 1'b0}) + $signed({3'd0, bottom[2]}))
                 - ($signed({3'd0, top[0]}) + $signed({2'd0, middle_left, 1'b0}) + $signed({3'd0, bottom[0]}));
  assign gy_next = ($signed({3'd0, bottom[0]}) + $signed({2'd0, bottom[1], 1'b0}) + $signed({3'd0, bottom[2]}))
                 - ($signed({3'd0, top[0]}) + $signed({2'd0, top[1], 1'b0}) + $signed({3'd0, top[2]}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
      gradient_last <= 1'b0;
    end else if (flush) begin
      gradient_valid <= 1'b0;
      gradient_last <= 1'b0;
    end else begin
      gradient_valid <= in_valid;
      gradient_last <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gx <= '0;
      gy <= '0;
    end else if (in_valid) begin
      gx <= gx_next;
      gy <= gy_next;
    end
  end

  // magnitude and octant
  // Both gradients lie within +-1020, so their absolute values fit ten bits.
  assign abs_x = gx[10] ? 10'(-gx) : 10'(gx);
  assign abs_y = gy[10] ? 10'(-gy) : 10'(gy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= gradient_valid;
      out_last <= gradient_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      octant <= '0;
    end else if (gradient_valid) begin
      magnitude <= {1'b0, abs_x} + {1'b0, abs_y};
      octant <= {gy[10], gx[10], abs_x > abs_y};
    end
  end

endmodule
