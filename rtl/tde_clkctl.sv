module tde_clkctl (
  input  logic       clk,
  input  logic       tclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_top,
  output logic [3:0] clk_glcm
);

  logic       frame_toggle;
  logic       frame_sync;
  logic       frame_last;
  logic [4:0] slot;
  logic       shift;
  logic [4:0] group_enable;

  // frame strobe
  always_ff @(posedge tclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else begin
      frame_toggle <= ~frame_toggle;
    end
  end

  tde_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_frame_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(frame_toggle),
    .sync_out(frame_sync)
  );

  // slot sequence
  // Slot 0 opens the top and slots 1 to 4 the partitions. Slot 5 is the
  // empty cycle before the next tclk edge restarts the sequence, so it needs
  // no register of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last <= 1'b0;
      slot <= '0;
    end else begin
      frame_last <= frame_sync;
      if (frame_sync != frame_last) begin
        slot <= 5'b00001;
      end else begin
        slot <= {slot[3:0], 1'b0};
      end
    end
  end

  // group gates
  // scan_en comes straight from the pin, so the gates open for capture on
  // the same edge as the scan enable pins switch.
  assign shift = test_mode & scan_en;
  assign group_enable = slot | {5{~shift}};

  tde_clkgate u_gate_top (
    .clk(clk),
    .enable(group_enable[0]),
    .test_enable(1'b0),
    .gated_clk(clk_top)
  );

  for (genvar k = 0; k < 4; k++) begin : g_glcm
    tde_clkgate u_gate (
      .clk(clk),
      .enable(group_enable[k + 1]),
      .test_enable(1'b0),
      .gated_clk(clk_glcm[k])
    );
  end

endmodule
