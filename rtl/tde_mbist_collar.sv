module tde_mbist_collar
  import tde_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int DEPTH = 512,
  parameter bit TWO_PORT = 1'b1,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,

  output logic                     bist_en,
  output logic                     a_bist_men,
  output logic                     a_bist_wen,
  output logic                     a_bist_ren,
  output logic [ADDR_BITS-1:0]     a_bist_addr,
  output logic [WIDTH-1:0]         a_bist_din,
  output logic                     b_bist_men,
  output logic                     b_bist_wen,
  output logic                     b_bist_ren,
  output logic [ADDR_BITS-1:0]     b_bist_addr,
  output logic [WIDTH-1:0]         b_bist_din,

  input  logic                     a_read,
  input  logic                     b_read,
  input  logic [WIDTH-1:0]         a_dout,
  input  logic [WIDTH-1:0]         b_dout,
  output logic [WIDTH-1:0]         a_data,
  output logic [WIDTH-1:0]         b_data,

  output logic                     fail,
  output logic [15:0]              signature
);

  logic [1:0]           op;
  logic                 port;
  logic                 background;
  logic [8:0]           address;
  logic                 clear;
  logic                 in_range;
  logic                 access;
  logic                 read;
  logic                 port_b;

  logic                 read_issued;
  logic                 a_load;
  logic                 read_background_issued;
  logic                 read_check;
  logic                 read_background_check;

  logic [WIDTH-1:0]     word;
  logic [15:0]          compacted;
  logic                 mismatch;
  logic [15:0]          signature_next;

  // command fields
  assign op = bist_cmd[BIST_OP_LSB +: 2];
  assign port = bist_cmd[BIST_PORT];
  assign background = bist_cmd[BIST_BACKGROUND];
  assign address = bist_cmd[BIST_ADDR_LSB +: 9];
  assign clear = bist_cmd[BIST_CLEAR];

  // a 256-word macro skips the upper half of the address range
  assign in_range = (DEPTH == 512) | ~address[8];
  assign access = ((op == BIST_OP_WRITE) | (op == BIST_OP_READ)) & in_range;
  assign read = (op == BIST_OP_READ) & in_range;
  assign port_b = TWO_PORT & port;

  // macro pins
  assign bist_en = bist_cmd[BIST_EN];
  assign a_bist_men = access & ~port_b;
  assign a_bist_wen = op == BIST_OP_WRITE;
  assign a_bist_ren = op == BIST_OP_READ;
  assign a_bist_addr = address[ADDR_BITS-1:0];
  assign a_bist_din = {WIDTH{background}};

  generate
    if (TWO_PORT) begin : g_port_b
      assign b_bist_men = access & port_b;
      assign b_bist_wen = a_bist_wen;
      assign b_bist_ren = a_bist_ren;
      assign b_bist_addr = a_bist_addr;
      assign b_bist_din = a_bist_din;

      logic read_port_issued;
      logic read_port_check;
      logic b_load;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          b_load <= 1'b0;
          b_data <= '0;
          read_port_issued <= 1'b0;
          read_port_check <= 1'b0;
        end else begin
          b_load <= b_read | (read & port);
          if (b_load) begin
            b_data <= b_dout;
          end
          read_port_issued <= port;
          read_port_check <= read_port_issued;
        end
      end

      assign word = read_port_check ? b_data : a_data;
    end else begin : g_single
      assign b_bist_men = 1'b0;
      assign b_bist_wen = 1'b0;
      assign b_bist_ren = 1'b0;
      assign b_bist_addr = '0;
      assign b_bist_din = '0;
      assign b_data = '0;
      assign word = a_data;
    end
  endgenerate

  // read data straight into a register, the macro output is late
  // The register loads only after a read, so a port that is never read keeps its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_load <= 1'b0;
      a_data <= '0;
    end else begin
      a_load <= a_read | (read & ~port_b);
      if (a_load) begin
        a_data <= a_dout;
      end
    end
  end

  // read tracking: issued with the macro access, checked a cycle after the data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_background_issued <= 1'b0;
      read_check <= 1'b0;
      read_background_check <= 1'b0;
    end else begin
      read_issued <= read;
      read_background_issued <= background;
      read_check <= read_issued;
      read_background_check <= read_background_issued;
    end
  end

  // compare and compaction
  assign mismatch = word != {WIDTH{read_background_check}};

  // one signature step per 16-bit slice, lowest slice first
  always_comb begin
    compacted = signature;
    for (int slice = 0; slice < WIDTH / 16; slice++) begin
      compacted = misr_step(compacted, word[16*slice +: 16]);
    end
  end

  assign signature_next = compacted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      signature <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      signature <= '0;
    end else if (read_check) begin
      fail <= fail | mismatch;
      signature <= signature_next;
    end
  end

endmodule
