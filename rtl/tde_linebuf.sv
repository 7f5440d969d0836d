module tde_linebuf
  import tde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     shift_hold,

  input  logic                     read_enable,
  input  logic [4:0]               read_colpair,
  input  logic                     capture,
  input  logic                     write_enable,
  input  logic [4:0]               write_colpair,
  input  logic [15:0]              pixels,

  output logic [3:0][7:0]          row_top,
  output logic [3:0][7:0]          row_middle,
  output logic [3:0][7:0]          row_bottom,
  output logic [15:0]              above_next,

  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic                     bist_fail,
  output logic [15:0]              bist_signature
);

  logic [31:0]              read_data;
  logic [31:0]              port_a_data;
  logic [31:0]              next_word;
  logic [31:0]              current_word;
  logic [15:0]              previous_top;
  logic [15:0]              previous_middle;
  logic [15:0]              previous_bottom;
  logic [BIST_CMD_BITS-1:0] bist_cmd_q;
  logic                     capture_clk;

  logic                     bist_en;
  logic                     a_bist_men;
  logic                     a_bist_wen;
  logic                     a_bist_ren;
  logic [7:0]               a_bist_addr;
  logic [31:0]              a_bist_din;
  logic                     b_bist_men;
  logic                     b_bist_wen;
  logic                     b_bist_ren;
  logic [7:0]               b_bist_addr;
  logic [31:0]              b_bist_din;

  // line memory
  // Word cp holds columns 2cp and 2cp+1 of the two rows above the current
  // one, the older row in bits 15:0. Each beat reads the word of the next
  // column pair on port B and writes its own word back on port A.
  tde_sram_2p256x32 u_sram (
    .clk(clk),
    .shift_hold(shift_hold),
    .a_men(write_enable),
    .a_wen(1'b1),
    .a_ren(1'b0),
    .a_addr({3'd0, write_colpair}),
    .a_din({pixels, current_word[31:16]}),
    .a_dout(port_a_data),
    .b_men(read_enable),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr({3'd0, read_colpair}),
    .b_din(32'd0),
    .b_dout(read_data),
    .bist_en(bist_en),
    .a_bist_men(a_bist_men),
    .a_bist_wen(a_bist_wen),
    .a_bist_ren(a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din(a_bist_din),
    .b_bist_men(b_bist_men),
    .b_bist_wen(b_bist_wen),
    .b_bist_ren(b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din(b_bist_din)
  );

  // read words
  // Port B reads only on edges that also move stage 1, so its output still
  // holds the word of the beat in stage 1 when that beat moves on. The
  // capture registers take their own clock gate, so no logic follows the
  // macro output.
  tde_clkgate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
      current_word <= '0;
    end else begin
      next_word <= read_data;
      current_word <= next_word;
    end
  end

  // columns c-2 and c-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_top <= '0;
      previous_middle <= '0;
      previous_bottom <= '0;
    end else if (write_enable) begin
      previous_top <= current_word[15:0];
      previous_middle <= current_word[31:16];
      previous_bottom <= pixels;
    end
  end

  // window rows r-2, r-1 and r over columns c-2 to c+1
  assign row_top = {current_word[15:0], previous_top};
  assign row_middle = {current_word[31:16], previous_middle};
  assign row_bottom = {pixels, previous_bottom};
  assign above_next = next_word[31:16];

  // memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd_q <= '0;
    end else begin
      bist_cmd_q <= bist_cmd;
    end
  end

  tde_mbist_collar #(
    .WIDTH(32),
    .DEPTH(256),
    .TWO_PORT(1'b1)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_cmd(bist_cmd_q),
    .bist_en(bist_en),
    .a_bist_men(a_bist_men),
    .a_bist_wen(a_bist_wen),
    .a_bist_ren(a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din(a_bist_din),
    .b_bist_men(b_bist_men),
    .b_bist_wen(b_bist_wen),
    .b_bist_ren(b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din(b_bist_din),
    .a_read(1'b0),
    .b_read(1'b0),
    .a_dout(port_a_data),
    .b_dout(read_data),
    .a_data(),
    .b_data(),
    .fail(bist_fail),
    .signature(bist_signature)
  );

  // the write of a beat never meets the read of the same word
  no_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && write_colpair == read_colpair));

endmodule
