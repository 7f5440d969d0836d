`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_design::*;

  localparam realtime PERIOD = 8.333;
  localparam realtime FIRST_EDGE = 4.167;
  localparam realtime FRAME = 6 * PERIOD;
  localparam realtime TOLERANCE = 0.002;
  localparam int AFTER_CAPTURE = 12;

  logic                clk = 1'b0;
  logic                tclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  int                  edge_count = 0;

  // clk at 120 MHz, tclk at clk / 6 with its rising edge on a rising edge of clk
  always begin
    #(FIRST_EDGE) clk = 1'b1;
    #(PERIOD - FIRST_EDGE) clk = 1'b0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count % 3 == 0) begin
      tclk <= ~tclk;
    end
  end

`ifdef SCAN_TOP
  tde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(1'b0),
    .presetn(rst_n),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_ready(),
    .pix_data(16'd0),
    .ref_valid(1'b0),
    .ref_ready(),
    .ref_data(64'd0),
    .desc_valid(),
    .desc_ready(1'b0),
    .desc_data(),
    .desc_last(),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr(),
    .irq()
  );
`else
  // The partition alone gets its clock as the hub gives it: one pulse a frame
  // in shift, every edge while scan_en is low.
  logic hub_slot = 1'b0;
  logic hub_enable;
  logic glcm_clk;

  always @(posedge clk) begin
    hub_slot <= edge_count % 6 == 0;
  end

  always_latch begin
    if (!clk) begin
      hub_enable = hub_slot | ~(test_mode & scan_en);
    end
  end

  assign glcm_clk = clk & hub_enable;

  tde_glcm dut (
    .clk(glcm_clk),
    .rst_n(rst_n),
    .bc_valid(1'b0),
    .bc_ready(),
    .bc_data('0),
    .cfg_offset(2'd0),
    .feat_valid(),
    .feat_ready(1'b0),
    .feat_data(),
    .feat_last(),
    .bist_cmd('0),
    .bist_fail(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // clock pins of each group
  logic [PROBES-1:0] probe_clock;

  scan_probes u_probes (
    .clock(probe_clock)
  );

  bit      counting = 1'b0;
  int      frames_counted = 0;
  int      pulses [PROBES];
  int      captures [PROBES];
  int      slot [PROBES];
  int      slot_errors [PROBES];
  int      interval_errors [PROBES];
  realtime first_pulse [PROBES];
  realtime last_pulse [PROBES];

  function automatic int edge_index(realtime at);
    return int'((at - FIRST_EDGE) / PERIOD);
  endfunction

  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    initial begin
      pulses[probe] = 0;
      captures[probe] = 0;
      slot[probe] = -1;
      slot_errors[probe] = 0;
      interval_errors[probe] = 0;
      first_pulse[probe] = -1.0;
      last_pulse[probe] = -1.0;
    end

    always @(posedge probe_clock[probe]) begin
      if (!scan_en) begin
        captures[probe]++;
      end
      if (counting) begin
        pulses[probe]++;
        if (slot[probe] < 0) begin
          slot[probe] = edge_index($realtime) % 6;
          first_pulse[probe] = $realtime;
        end else if (edge_index($realtime) % 6 != slot[probe]) begin
          slot_errors[probe]++;
        end
        if (last_pulse[probe] >= 0.0 && ($realtime - last_pulse[probe] - FRAME > TOLERANCE
            || FRAME - ($realtime - last_pulse[probe]) > TOLERANCE)) begin
          interval_errors[probe]++;
        end
        last_pulse[probe] = $realtime;
      end else begin
        last_pulse[probe] = -1.0;
      end
    end
  end

`ifdef SCAN_TOP
  // The top's spare flip-flops, six of which hold the test patch saturation flag from
  // release 1.2 on, must also take their data input on the capture pulse.
  localparam int SPARES = 8;
  wire [SPARES-1:0] spare_clock = {dut.spare_flop_7_0.CLK, dut.spare_flop_6_0.CLK, dut.spare_flop_5_0.CLK,
                                   dut.spare_flop_4_0.CLK, dut.spare_flop_3_0.CLK, dut.spare_flop_2_0.CLK,
                                   dut.spare_flop_1_0.CLK, dut.spare_flop_0_0.CLK};
  wire [SPARES-1:0] spare_data = {dut.spare_flop_7_0.D, dut.spare_flop_6_0.D, dut.spare_flop_5_0.D,
                                  dut.spare_flop_4_0.D, dut.spare_flop_3_0.D, dut.spare_flop_2_0.D,
                                  dut.spare_flop_1_0.D, dut.spare_flop_0_0.D};
  wire [SPARES-1:0] spare_out = {dut.spare_flop_7_0.Q, dut.spare_flop_6_0.Q, dut.spare_flop_5_0.Q,
                                 dut.spare_flop_4_0.Q, dut.spare_flop_3_0.Q, dut.spare_flop_2_0.Q,
                                 dut.spare_flop_1_0.Q, dut.spare_flop_0_0.Q};
  int spare_captures [SPARES];
  int spare_errors [SPARES];
  bit spare_value [SPARES];

  for (genvar spare = 0; spare < SPARES; spare++) begin : g_spare
    initial begin
      spare_captures[spare] = 0;
      spare_errors[spare] = 0;
    end

    always @(posedge spare_clock[spare]) begin
      if (!scan_en) begin
        logic expected;
        expected = spare_data[spare];
        #2;
        spare_captures[spare]++;
        spare_value[spare] = expected;
        if (spare_out[spare] !== expected) begin
          spare_errors[spare]++;
        end
      end
    end
  end
`endif

  // patterns, one generator a chain
  bit [31:0] state [CHAINS];
  bit        pending [CHAINS][$];
  int        compared = 0;
  int        compared_chain [CHAINS];
  int        mismatches = 0;
  int        failures = 0;

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // One frame begins on the falling edge before the first group's pulse: the
  // chains are read there and the next bits are applied.
  task automatic frame(input bit capture);
    logic [CHAINS-1:0] observed;
    observed = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pending[chain].size() == CHAIN_LENGTH[chain]) begin
        bit expected;
        expected = pending[chain].pop_front() ^ CHAIN_INVERT[chain];
        compared++;
        compared_chain[chain]++;
        if (observed[chain] !== expected) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH chain %0d at %0t: scan_out %b, expected %b", chain, $realtime, observed[chain], expected);
          end
        end
      end
      scan_in[chain] = next_bit(chain);
      pending[chain].push_back(scan_in[chain]);
    end
    repeat (5) @(negedge clk);
    if (capture) begin
      scan_en = 1'b0;
    end
    @(negedge clk);
    scan_en = 1'b1;
  endtask

  initial begin
    int reference_slot;
    int group_slot [GROUPS];
    realtime group_pulse [GROUPS];

    $timeformat(-9, 3, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 * (chain + 1);
      compared_chain[chain] = 0;
    end

    // reset, then a few frames to find the first group's slot
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (24) @(negedge clk);
    counting = 1'b1;
    repeat (24) @(negedge clk);
    counting = 1'b0;
    reference_slot = -1;
    for (int probe = 0; probe < PROBES; probe++) begin
      if (PROBE_GROUP[probe] == 0 && slot[probe] >= 0 && reference_slot < 0) begin
        reference_slot = slot[probe];
      end
      pulses[probe] = 0;
      slot[probe] = -1;
      slot_errors[probe] = 0;
      interval_errors[probe] = 0;
    end
    if (reference_slot < 0) begin
      $fatal(1, "FAIL no clock pulse at group %0d in shift mode", 0);
    end
    while (edge_index($realtime) % 6 != (reference_slot + 5) % 6) begin
      @(negedge clk);
    end

    // load, then unload while loading a second pattern
    counting = 1'b1;
    for (int number = 0; number < 2 * LONGEST; number++) begin
      frame(1'b0);
      frames_counted++;
    end

    // capture on the empty slot of one frame
    counting = 1'b0;
    frame(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pending[chain].delete();
    end
    counting = 1'b1;
    for (int number = 0; number < AFTER_CAPTURE; number++) begin
      frame(1'b0);
      frames_counted++;
    end
    counting = 1'b0;

    // every bit of every chain
    $display("chains: %0d, longest %0d flops, %0d bits compared, %0d mismatches", CHAINS, LONGEST, compared,
             mismatches);
    if (mismatches > 0) begin
      failures++;
      $display("FAIL shift: %0d of %0d bits differ", mismatches, compared);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared_chain[chain] < CHAIN_LENGTH[chain]) begin
        failures++;
        $display("FAIL chain %0d: %0d bits compared, %0d flops", chain, compared_chain[chain], CHAIN_LENGTH[chain]);
      end
    end

    // one pulse a frame at every clock pin, in its group's slot
    for (int group = 0; group < GROUPS; group++) begin
      group_slot[group] = -1;
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      int group;
      group = PROBE_GROUP[probe];
      if (pulses[probe] != frames_counted || slot_errors[probe] > 0 || interval_errors[probe] > 0) begin
        failures++;
        $display("FAIL clock %s: %0d pulses in %0d frames, %0d off its slot, %0d off the 50 ns interval",
                 PROBE_NAME[probe], pulses[probe], frames_counted, slot_errors[probe], interval_errors[probe]);
      end else if (group_slot[group] < 0) begin
        group_slot[group] = slot[probe];
        group_pulse[group] = first_pulse[probe];
      end else if (slot[probe] != group_slot[group]) begin
        failures++;
        $display("FAIL clock %s: slot %0d, its group's other pins slot %0d", PROBE_NAME[probe], slot[probe],
                 group_slot[group]);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("group %0d: slot %0d, first pulse at %.3f ns", group, group_slot[group], group_pulse[group]);
      if (group_slot[group] < 0) begin
        failures++;
        $display("FAIL group %0d: no clock pin with one pulse a frame", group);
      end
      if (group > 0 && group_slot[group] >= 0 && group_slot[group - 1] >= 0) begin
        realtime spacing;
        spacing = group_pulse[group] - group_pulse[group - 1];
        $display("group %0d: %.3f ns after group %0d", group, spacing, group - 1);
        if (spacing - PERIOD > TOLERANCE || PERIOD - spacing > TOLERANCE) begin
          failures++;
          $display("FAIL group %0d pulses %.3f ns after group %0d, not %.3f ns", group, spacing, group - 1, PERIOD);
        end
      end
    end

    // one capture in every group
    for (int group = 0; group < GROUPS; group++) begin
      int watched;
      int once;
      watched = 0;
      once = 0;
      for (int probe = 0; probe < PROBES; probe++) begin
        if (PROBE_GROUP[probe] == group) begin
          watched++;
          once += captures[probe] == 1;
          if (captures[probe] > 1 || (!PROBE_GATED[probe] && captures[probe] != 1)) begin
            failures++;
            $display("FAIL capture at %s: %0d pulses with scan_en low", PROBE_NAME[probe], captures[probe]);
          end
        end
      end
      $display("group %0d: %0d of %0d clock pins captured once", group, once, watched);
      if (once == 0) begin
        failures++;
        $display("FAIL group %0d did not capture", group);
      end
    end

`ifdef SCAN_TOP
    // each spare flop captured its data input once
    for (int spare = 0; spare < SPARES; spare++) begin
      $display("spare_flop_%0d_0: %0d captures, data %0b", spare, spare_captures[spare], spare_value[spare]);
      if (spare_captures[spare] != 1 || spare_errors[spare] > 0) begin
        failures++;
        $display("FAIL spare_flop_%0d_0: %0d captures, %0d of them not its data input", spare, spare_captures[spare],
                 spare_errors[spare]);
      end
    end
`endif

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d frames, %0d clock pins in %0d groups", CHAINS, frames_counted,
               PROBES, GROUPS);
    end else begin
      $error("FAIL scan shift: %0d failures", failures);
    end
    $finish;
  end

endmodule
