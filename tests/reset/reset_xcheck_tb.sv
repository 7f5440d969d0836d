`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD = 8.333;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int RUN_CYCLES = 1500;
  localparam int SCAN_CHAINS = 40;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic        pix_valid = 1'b0;
  wire         pix_ready;
  logic [15:0] pix_data = '0;
  logic        ref_valid = 1'b0;
  wire         ref_ready;
  logic [63:0] ref_data = '0;
  wire         desc_valid;
  logic        desc_ready = 1'b1;
  wire  [63:0] desc_data;
  wire         desc_last;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  // pclk is asynchronous to clk: its own period, and a phase that no clk edge shares
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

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
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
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

  // control outputs by clock
  localparam int CORE_SIGNALS = 20;
  localparam int APB_SIGNALS = 3;

  logic core_outputs [CORE_SIGNALS];
  logic apb_outputs [APB_SIGNALS];

  assign core_outputs = '{
    pix_ready, ref_ready, desc_valid, desc_last,
    dut.u_glcm0.bc_ready, dut.u_glcm0.feat_valid, dut.u_glcm0.feat_last, dut.u_glcm0.bist_fail,
    dut.u_glcm1.bc_ready, dut.u_glcm1.feat_valid, dut.u_glcm1.feat_last, dut.u_glcm1.bist_fail,
    dut.u_glcm2.bc_ready, dut.u_glcm2.feat_valid, dut.u_glcm2.feat_last, dut.u_glcm2.bist_fail,
    dut.u_glcm3.bc_ready, dut.u_glcm3.feat_valid, dut.u_glcm3.feat_last, dut.u_glcm3.bist_fail
  };

  assign apb_outputs = '{pready, pslverr, irq};

  localparam string CORE_NAMES [CORE_SIGNALS] = '{
    "pix_ready", "ref_ready", "desc_valid", "desc_last",
    "u_glcm0.bc_ready", "u_glcm0.feat_valid", "u_glcm0.feat_last", "u_glcm0.bist_fail",
    "u_glcm1.bc_ready", "u_glcm1.feat_valid", "u_glcm1.feat_last", "u_glcm1.bist_fail",
    "u_glcm2.bc_ready", "u_glcm2.feat_valid", "u_glcm2.feat_last", "u_glcm2.bist_fail",
    "u_glcm3.bc_ready", "u_glcm3.feat_valid", "u_glcm3.feat_last", "u_glcm3.bist_fail"
  };

  localparam string APB_NAMES [APB_SIGNALS] = '{"pready", "pslverr", "irq"};

  bit        core_checked = 1'b0;
  bit        apb_checked = 1'b0;
  string     phase = "release of both";
  int        core_unknown [CORE_SIGNALS];
  int        apb_unknown [APB_SIGNALS];
  int        scan_unknown [SCAN_CHAINS];
  int        reports = 0;
  int        core_samples = 0;
  int        apb_samples = 0;

  always @(posedge clk) begin
    if (core_checked) begin
      core_samples++;
      for (int signal = 0; signal < CORE_SIGNALS; signal++) begin
        if ($isunknown(core_outputs[signal])) begin
          core_unknown[signal]++;
          if (reports++ < 20) begin
            $display("UNKNOWN %s after the %s, at %0t: %b", CORE_NAMES[signal], phase, $realtime, core_outputs[signal]);
          end
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          scan_unknown[chain]++;
          if (reports++ < 20) begin
            $display("UNKNOWN scan_out[%0d] after the %s, at %0t: %b", chain, phase, $realtime, scan_out[chain]);
          end
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      for (int signal = 0; signal < APB_SIGNALS; signal++) begin
        if ($isunknown(apb_outputs[signal])) begin
          apb_unknown[signal]++;
          if (reports++ < 20) begin
            $display("UNKNOWN %s after the %s, at %0t: %b", APB_NAMES[signal], phase, $realtime, apb_outputs[signal]);
          end
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic run_with_accesses();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h004, 32'd3);
    apb_access(1'b1, 12'h018, 32'd3);
    apb_access(1'b0, 12'h010, '0);
    repeat (RUN_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h010, '0);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int signal = 0; signal < CORE_SIGNALS; signal++) begin
      core_unknown[signal] = 0;
    end
    for (int signal = 0; signal < APB_SIGNALS; signal++) begin
      apb_unknown[signal] = 0;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_unknown[chain] = 0;
    end

    // both resets from an unknown start, each at its minimum length
    fork
      begin
        #(4 * CLK_PERIOD);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(4 * PCLK_PERIOD);
        presetn = 1'b1;
        apb_checked = 1'b1;
      end
    join
    run_with_accesses();

    // the core alone, then the APB domain alone
    phase = "core reset alone";
    #1.7;
    rst_n = 1'b0;
    #(4 * CLK_PERIOD);
    rst_n = 1'b1;
    run_with_accesses();

    phase = "APB reset alone";
    #2.3;
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
    run_with_accesses();

    $display("samples: %0d on clk, %0d on pclk", core_samples, apb_samples);
    $display("ready after the last release: pix_ready %b, ref_ready %b, pready %b", pix_ready, ref_ready, pready);
    begin
      int unknown;
      unknown = 0;
      for (int signal = 0; signal < CORE_SIGNALS; signal++) begin
        if (core_unknown[signal] > 0) begin
          $display("FAIL %s unknown on %0d clk edges", CORE_NAMES[signal], core_unknown[signal]);
          unknown++;
        end
      end
      for (int signal = 0; signal < APB_SIGNALS; signal++) begin
        if (apb_unknown[signal] > 0) begin
          $display("FAIL %s unknown on %0d pclk edges", APB_NAMES[signal], apb_unknown[signal]);
          unknown++;
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (scan_unknown[chain] > 0) begin
          $display("FAIL scan_out[%0d] unknown on %0d clk edges", chain, scan_unknown[chain]);
          unknown++;
        end
      end
      if (unknown == 0) begin
        $display("PASS reset check: %0d control outputs and %0d scan outputs known after each release",
                 CORE_SIGNALS + APB_SIGNALS, SCAN_CHAINS);
      end else begin
        $error("FAIL reset check: %0d outputs unknown", unknown);
      end
    end
    $finish;
  end

endmodule
