module tde_quant (
  input  logic [7:0] pixel,
  input  logic [2:0] qoffset,
  output logic [4:0] level
);

  logic carry;

  // the offset only reaches the level through a carry out of the low three bits
  assign carry = {1'b0, pixel[2:0]} + {1'b0, qoffset} > 4'd7;

  // saturate at 255, which keeps the top level at 31
  assign level = (&pixel[7:3]) ? 5'd31 : pixel[7:3] + {4'd0, carry};

endmodule
