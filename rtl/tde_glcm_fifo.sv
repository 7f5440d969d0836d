module tde_glcm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [POINTER_BITS:0] used
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;

  // entries load through their own clock gates
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    tde_clkgate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_BITS'(k))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= push_data;
      end
    end

    assign entry[k] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else if (hold) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      used <= used + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head_valid = used != '0;
  assign head_data = entry[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && used == (POINTER_BITS + 1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
