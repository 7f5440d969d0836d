`timescale 1ns / 1ps

package sram_fault_pkg;
  bit claimed;
endpackage

// stands in for the kit's 512x16 two-port macro in the memory fault bench only
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  localparam logic [8:0] STUCK_ADDRESS = 9'h0A5;
  localparam logic [15:0] STUCK_BIT = 16'h0020;

  logic [15:0] memory [512];
  bit faulty;

  // the first instance inside the chosen partition gets a bit stuck at one
  initial begin
    string path;
    string scope;
    scope = "u_glcm2";
    void'($value$plusargs("fault_scope=%s", scope));
    path = $sformatf("%m");
    for (int k = 0; k + scope.len() <= path.len(); k++)
      if (path.substr(k, k + scope.len() - 1) == scope && !sram_fault_pkg::claimed) begin
        sram_fault_pkg::claimed = 1;
        faulty = 1;
        $display("stuck bit %h at word %h in %s", STUCK_BIT, STUCK_ADDRESS, path);
      end
  end

  // port A
  wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // port B
  wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [15:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  function automatic logic [15:0] stored(logic [8:0] address, logic [15:0] value);
    if (faulty && address == STUCK_ADDRESS)
      return value | STUCK_BIT;
    return value;
  endfunction

  always @(posedge a_clk)
    if (a_men && a_wen) begin
      memory[a_addr] <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      if (a_ren)
        A_DOUT <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_addr];
    end

  always @(posedge b_clk)
    if (b_men && b_wen) begin
      memory[b_addr] <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      if (b_ren)
        B_DOUT <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men && b_ren) begin
      B_DOUT <= memory[b_addr];
    end

endmodule
