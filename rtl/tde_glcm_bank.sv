module tde_glcm_bank
  import tde_pkg::*;
#(
  localparam int COUNT_BITS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,
  input  logic                     shift_hold,

  input  logic                     update_valid,
  input  logic [8:0]               update_word,
  input  logic [7:0]               update_count,

  input  logic                     sweep_read,
  input  logic [8:0]               sweep_word,
  input  logic                     clear,
  input  logic [8:0]               clear_word,
  output logic [COUNT_BITS-1:0]    data,
  output logic                     busy,

  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic                     bist_fail,
  output logic [15:0]              bist_signature
);

  // read stage: update read on port b at this edge
  logic                  read_valid;
  logic [8:0]            read_word;
  logic [7:0]            read_count;
  logic                  read_forward_newer;
  logic                  read_forward_older;

  // add stage: sum formed and written on port a
  logic                  add_valid;
  logic [8:0]            add_word;
  logic [7:0]            add_count;
  logic                  add_forward_newer;
  logic                  add_forward_older;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] sum;
  logic [COUNT_BITS-1:0] sum_newer;
  logic [COUNT_BITS-1:0] sum_older;

  // macro pins
  logic                  b_men;
  logic [8:0]            b_addr;
  logic                  a_men;
  logic [8:0]            a_addr;
  logic [15:0]           a_din;
  logic [15:0]           a_dout;
  logic [15:0]           b_dout;
  logic [15:0]           b_data;

  logic                  bist_en;
  logic                  a_bist_men;
  logic                  a_bist_wen;
  logic                  a_bist_ren;
  logic [8:0]            a_bist_addr;
  logic [15:0]           a_bist_din;
  logic                  b_bist_men;
  logic                  b_bist_wen;
  logic                  b_bist_ren;
  logic [8:0]            b_bist_addr;
  logic [15:0]           b_bist_din;

  // port b reads, port a writes
  assign b_men = update_valid | sweep_read;
  assign b_addr = update_valid ? update_word : sweep_word;
  assign a_men = add_valid | clear;
  assign a_addr = add_valid ? add_word : clear_word;
  assign a_din = {{(16 - COUNT_BITS){1'b0}}, sum & {COUNT_BITS{add_valid}}};

  // the macro has no read-during-write handling, so an update compares its word with both
  // updates still in flight and later takes the newer matching sum instead of the memory data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end else if (hold) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_count <= '0;
      read_forward_newer <= 1'b0;
      read_forward_older <= 1'b0;
      add_word <= '0;
      add_forward_newer <= 1'b0;
      add_forward_older <= 1'b0;
      add_count <= '0;
      sum_newer <= '0;
      sum_older <= '0;
    end else begin
      read_word <= update_word;
      read_count <= update_count;
      read_forward_newer <= read_valid & (read_word == update_word);
      read_forward_older <= add_valid & (add_word == update_word);
      add_word <= read_word;
      add_forward_newer <= read_forward_newer;
      add_forward_older <= read_forward_older;
      add_count <= read_count;
      sum_newer <= sum;
      sum_older <= sum_newer;
    end
  end

  // forwarding mux and adder
  always_comb begin
    if (add_forward_newer) begin
      base = sum_newer;
    end else if (add_forward_older) begin
      base = sum_older;
    end else begin
      base = b_data[COUNT_BITS-1:0];
    end
  end

  assign sum = base + COUNT_BITS'(add_count);
  assign data = b_data[COUNT_BITS-1:0];
  assign busy = read_valid | add_valid;

  tde_sram_2p512x16 u_sram (
    .clk(clk),
    .shift_hold(shift_hold),
    .a_men(a_men),
    .a_wen(a_men),
    .a_ren(1'b0),
    .a_addr(a_addr),
    .a_din(a_din),
    .a_dout(a_dout),
    .b_men(b_men),
    .b_wen(1'b0),
    .b_ren(b_men),
    .b_addr(b_addr),
    .b_din(16'h0000),
    .b_dout(b_dout),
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

  tde_mbist_collar #(
    .WIDTH(16),
    .DEPTH(512),
    .TWO_PORT(1'b1)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_cmd(bist_cmd),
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
    .b_read(b_men),
    .a_dout(a_dout),
    .b_dout(b_dout),
    .a_data(),
    .b_data(b_data),
    .fail(bist_fail),
    .signature(bist_signature)
  );

  // a read that meets a write of the same word must be an update that forwards that write
  assert property (@(posedge clk) disable iff (!rst_n)
    !(b_men && a_men && (b_addr == a_addr)) || (update_valid && add_valid && (add_word == update_word)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(add_valid && clear) && !(update_valid && sweep_read));

endmodule
