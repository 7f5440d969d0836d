module tde_ref_stage
  import tde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic                     scan_en,
  input  logic                     shift_hold,

  input  logic                     ref_valid,
  output logic                     ref_ready,
  input  logic [63:0]              ref_data,
  input  logic                     port_allow,

  input  logic                     read_enable,
  input  logic [8:0]               read_word,
  input  logic                     capture,
  input  logic [8:0]               capture_word,
  input  logic [1:0]               select,
  output logic [15:0]              pixels,
  output logic                     full,
  output logic                     full_next,

  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic                     bist_fail,
  output logic [15:0]              bist_signature
);

  logic                     transfer;
  logic [8:0]               load_word;
  logic                     write_valid;
  logic [8:0]               write_word;
  logic [63:0]              write_data;
  logic                     full_set;
  logic                     full_clear;
  logic [63:0]              read_data;
  logic [63:0]              word;
  logic [BIST_CMD_BITS-1:0] bist_cmd_q;
  logic                     capture_clk;

  logic                     bist_en;
  logic                     bist_men;
  logic                     bist_wen;
  logic                     bist_ren;
  logic [8:0]               bist_addr;
  logic [63:0]              bist_din;

  assign transfer = ref_valid & ref_ready;

  // full flag
  // The flag is set when word 511 is written and cleared when its read data
  // is captured for beat 2044. The macro is not written before that capture,
  // so the read data needs no holding register beside the macro output.
  assign full_set = write_valid & (write_word == 9'd511);
  assign full_clear = capture & (capture_word == 9'd511);
  assign full_next = (full | full_set) & ~full_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
      full <= 1'b0;
      load_word <= '0;
      write_valid <= 1'b0;
    end else if (flush) begin
      ref_ready <= 1'b0;
      full <= 1'b0;
      load_word <= '0;
      write_valid <= 1'b0;
    end else begin
      ref_ready <= port_allow & ~full_next & ~(transfer && load_word == 9'd511);
      full <= full_next;
      load_word <= load_word + 9'(transfer);
      write_valid <= transfer;
    end
  end

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_data <= '0;
    end else if (transfer) begin
      write_word <= load_word;
      write_data <= ref_data;
    end
  end

  // staging memory
  tde_sram_1p512x64 u_sram (
    .clk(clk),
    .shift_hold(shift_hold),
    .men(write_valid | read_enable),
    .wen(write_valid),
    .ren(read_enable),
    .addr(write_valid ? write_word : read_word),
    .din(write_data),
    .dout(read_data),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // read word for four beats, on a gated clock so that no logic follows the macro output
  tde_clkgate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= read_data;
    end
  end

  assign pixels = word[16 * select +: 16];

  // memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd_q <= '0;
    end else begin
      bist_cmd_q <= bist_cmd;
    end
  end

  tde_mbist_collar #(
    .WIDTH(64),
    .DEPTH(512),
    .TWO_PORT(1'b0)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_cmd(bist_cmd_q),
    .bist_en(bist_en),
    .a_bist_men(bist_men),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din(bist_din),
    .b_bist_men(),
    .b_bist_wen(),
    .b_bist_ren(),
    .b_bist_addr(),
    .b_bist_din(),
    .a_read(1'b0),
    .b_read(1'b0),
    .a_dout(read_data),
    .b_dout(64'd0),
    .a_data(),
    .b_data(),
    .fail(bist_fail),
    .signature(bist_signature)
  );

  // one access a cycle on the single port, and never a write over an unread word
  single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && read_enable));

  no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && full));

endmodule
