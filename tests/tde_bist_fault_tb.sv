`timescale 1ns / 1ps

module tde_bist_fault_tb;

  localparam bit [11:0] CMD = 12'h00C;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] IRQ_STATUS = 12'h014;
  localparam bit [11:0] IRQ_ENABLE = 12'h018;
  localparam bit [11:0] BIST_FAIL = 12'h01C;
  localparam bit [11:0] BIST_SIG0 = 12'h030;

  // fault-free signatures: staging memory 0x71C6, line buffers 0xA0CE, partitions 0x64F4

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [39:0] scan_in;
  wire [39:0] scan_out;
  wire pix_ready;
  wire ref_ready;
  wire desc_valid;
  wire [63:0] desc_data;
  wire desc_last;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  tde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tclk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_data(16'h0000),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(64'h0),
    .desc_valid(desc_valid),
    .desc_ready(1'b1),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq)
  );

  real period_ns;
  int errors = 0;
  int partition;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.37;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    @(posedge pclk);
    if (pready !== 1'b1 || pslverr !== 1'b0)
      fail($sformatf("access to %h: pready %b pslverr %b", address, pready, pslverr));
    read_data = prdata;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    apb_access(0, address, 0, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  function automatic bit [15:0] partition_signature(bit [31:0] sig1, bit [31:0] sig2, bit [31:0] sig3, int p);
    case (p)
      0: return sig1[31:16];
      1: return sig2[15:0];
      2: return sig2[31:16];
      default: return sig3[15:0];
    endcase
  endfunction

  initial begin
    bit [31:0] unused;
    bit [31:0] signatures [4];
    longint start;
    partition = 2;
    void'($value$plusargs("fault_partition=%d", partition));
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    #100.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    #1.0;

    // one run, from the ready engine
    wait (ref_ready === 1'b1);
    apb_access(1, IRQ_ENABLE, 2, unused);
    apb_access(1, CMD, 1, unused);
    start = 0;
    while (irq !== 1'b1 && start < 24000) begin
      @(posedge clk);
      start++;
    end
    if (irq !== 1'b1) begin
      fail("no irq within 24,000 cycles of BIST_START");
    end else begin
      #1500.0;
      apb_expect(STATUS, 32'h0000_000C, 32'h0000_000E, "STATUS after the run");
      apb_expect(BIST_FAIL, 32'(1 << (3 + partition)), 32'h7F, "BIST_FAIL");
      for (int k = 0; k < 4; k++)
        apb_access(0, BIST_SIG0 + 12'(4 * k), 0, signatures[k]);
      $display("BIST_SIG0 to 3: %h %h %h %h", signatures[0], signatures[1], signatures[2], signatures[3]);
      if (signatures[0] != 32'hA0CE_71C6 || signatures[1][15:0] != 16'hA0CE)
        fail($sformatf("top memories' signatures %h %h, not fault-free", signatures[0], signatures[1][15:0]));
      for (int p = 0; p < 4; p++)
        if ((partition_signature(signatures[1], signatures[2], signatures[3], p) != 16'h64F4) != (p == partition))
          fail($sformatf("partition %0d signature %h", p, partition_signature(signatures[1], signatures[2],
                                                                               signatures[3], p)));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400_000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
