module tde_top
  import tde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   tclk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   pix_valid,
  output logic                   pix_ready,
  input  logic [15:0]            pix_data,

  input  logic                   ref_valid,
  output logic                   ref_ready,
  input  logic [63:0]            ref_data,

  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [63:0]            desc_data,
  output logic                   desc_last,

  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic                   irq
);

  // clocks and resets
  logic                     clk_top;
  logic [3:0]               clk_glcm;
  logic                     core_rst_n;
  logic                     apb_clk;
  logic                     apb_rst_n;
  logic                     shift_hold;

  // configuration and status
  logic [2:0]               cfg_qoffset;
  logic [15:0]              cfg_tag;
  logic                     cfg_valid;
  logic                     core_ready;
  logic [15:0]              pair_count;
  logic [31:0]              fe_stalls;

  // memory test
  logic                     bist_start;
  logic                     bist_active;
  logic [BIST_CMD_BITS-1:0] bist_cmd;
  logic                     bist_busy;
  logic                     bist_done;
  logic [6:0]               bist_fail_flags;
  logic [111:0]             bist_signatures;
  logic [2:0]               top_fail;
  logic [2:0][15:0]         top_signature;
  logic [3:0]               glcm_fail;

  // stream control
  logic                     port_allow;
  logic                     banks_ready;
  logic                     partitions_ready;
  logic                     advance;
  logic                     ref_full;
  logic                     ref_full_next;
  logic [10:0]              next_beat;
  logic                     s1_valid;
  logic [10:0]              s1_beat;
  logic                     s2_valid;
  logic [10:0]              s2_beat;
  logic [15:0]              test_pixels;
  logic [15:0]              ref_pixels;
  logic [2:0]               qoffset;
  logic                     capture;
  logic                     beat_write;
  logic                     centre_valid;
  logic                     pair_last;

  // windows and levels
  logic [3:0][7:0]          test_top;
  logic [3:0][7:0]          test_middle;
  logic [3:0][7:0]          test_bottom;
  logic [3:0][7:0]          ref_top;
  logic [3:0][7:0]          ref_middle;
  logic [3:0][7:0]          ref_bottom;
  logic [15:0]              test_above;
  logic [15:0]              ref_above;
  logic [1:0][4:0]          test_level;
  logic [1:0][4:0]          ref_level;
  logic [1:0][4:0]          test_above_level;
  logic [1:0][4:0]          ref_above_level;

  // gradients
  logic [1:0]               test_grad_valid;
  logic [1:0]               ref_grad_valid;
  logic                     test_grad_last;
  logic                     ref_grad_last;
  logic [1:0][10:0]         test_magnitude;
  logic [1:0][10:0]         ref_magnitude;
  logic [1:0][2:0]          test_octant;
  logic [1:0][2:0]          ref_octant;

  // descriptor
  logic [7:0][22:0]         test_histogram;
  logic [7:0][22:0]         ref_histogram;
  logic                     desc_slot;
  logic [2:0]               desc_qoffset;
  logic [15:0]              desc_tag;
  logic                     pair_released;
  logic                     desc_busy;

  // partitions
  logic                     bc_valid;
  logic [BC_BITS-1:0]       bc_data;
  logic [3:0]               bc_ready;
  logic [3:0]               feat_valid;
  logic [3:0]               feat_ready;
  logic [3:0][63:0]         feat_data;
  logic [3:0]               feat_last;

  assign shift_hold = test_mode & scan_en;

  // clock hub and resets
  tde_clkctl u_clkctl (
    .clk(clk),
    .tclk(tclk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_top(clk_top),
    .clk_glcm(clk_glcm)
  );

  tde_rst_sync u_rst_sync_core (
    .clk(clk_top),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  tde_clkmux u_apb_clkmux (
    .clk0(pclk),
    .clk1(clk_top),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  tde_rst_sync u_rst_sync_apb (
    .clk(apb_clk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // registers
  tde_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .clk(clk_top),
    .rst_n(core_rst_n),
    .cfg_qoffset(cfg_qoffset),
    .cfg_tag(cfg_tag),
    .cfg_valid(cfg_valid),
    .bist_start(bist_start),
    .core_ready(core_ready),
    .ref_full(ref_full),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail_flags),
    .bist_signature(bist_signatures),
    .pair_count(pair_count),
    .fe_stalls(fe_stalls)
  );

  tde_mbist_ctrl u_mbist_ctrl (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .bist_start(bist_start),
    .desc_busy(desc_busy),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .top_fail(top_fail),
    .top_signature(top_signature),
    .glcm_fail(glcm_fail),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .fail_flags(bist_fail_flags),
    .signatures(bist_signatures)
  );

  // pixel input and stage registers
  tde_pix_in u_pix_in (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .cfg_valid(cfg_valid),
    .cfg_qoffset(cfg_qoffset),
    .cfg_tag(cfg_tag),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .banks_ready(banks_ready),
    .partitions_ready(partitions_ready),
    .advance(advance),
    .ref_full_next(ref_full_next),
    .pair_release(pair_released),
    .port_allow(port_allow),
    .core_ready(core_ready),
    .next_beat(next_beat),
    .s1_valid(s1_valid),
    .s1_beat(s1_beat),
    .s2_valid(s2_valid),
    .s2_beat(s2_beat),
    .s2_pixels(test_pixels),
    .s2_qoffset(qoffset),
    .desc_slot(desc_slot),
    .desc_qoffset(desc_qoffset),
    .desc_tag(desc_tag)
  );

  // memory words of a beat are read on the edge that takes it and captured
  // on the edge that moves it to stage 2
  assign capture = advance & s1_valid;
  assign beat_write = advance & s2_valid;

  tde_ref_stage u_ref_stage (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .scan_en(scan_en),
    .shift_hold(shift_hold),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .port_allow(port_allow),
    .read_enable(pix_ready && next_beat[1:0] == 2'd0),
    .read_word(next_beat[10:2]),
    .capture(capture && s1_beat[1:0] == 2'd0),
    .capture_word(s1_beat[10:2]),
    .select(s2_beat[1:0]),
    .pixels(ref_pixels),
    .full(ref_full),
    .full_next(ref_full_next),
    .bist_cmd(bist_cmd),
    .bist_fail(top_fail[0]),
    .bist_signature(top_signature[0])
  );

  // line buffers
  tde_linebuf u_linebuf_test (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .shift_hold(shift_hold),
    .read_enable(pix_ready),
    .read_colpair(next_beat[4:0] + 5'd1),
    .capture(capture),
    .write_enable(beat_write),
    .write_colpair(s2_beat[4:0]),
    .pixels(test_pixels),
    .row_top(test_top),
    .row_middle(test_middle),
    .row_bottom(test_bottom),
    .above_next(test_above),
    .bist_cmd(bist_cmd),
    .bist_fail(top_fail[1]),
    .bist_signature(top_signature[1])
  );

  tde_linebuf u_linebuf_ref (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .shift_hold(shift_hold),
    .read_enable(pix_ready),
    .read_colpair(next_beat[4:0] + 5'd1),
    .capture(capture),
    .write_enable(beat_write),
    .write_colpair(s2_beat[4:0]),
    .pixels(ref_pixels),
    .row_top(ref_top),
    .row_middle(ref_middle),
    .row_bottom(ref_bottom),
    .above_next(ref_above),
    .bist_cmd(bist_cmd),
    .bist_fail(top_fail[2]),
    .bist_signature(top_signature[2])
  );

  // quantizers
  tde_quant u_quant_test0 (
    .pixel(test_pixels[7:0]),
    .qoffset(qoffset),
    .level(test_level[0])
  );

  tde_quant u_quant_test1 (
    .pixel(test_pixels[15:8]),
    .qoffset(qoffset),
    .level(test_level[1])
  );

  tde_quant u_quant_ref0 (
    .pixel(ref_pixels[7:0]),
    .qoffset(qoffset),
    .level(ref_level[0])
  );

  tde_quant u_quant_ref1 (
    .pixel(ref_pixels[15:8]),
    .qoffset(qoffset),
    .level(ref_level[1])
  );

  tde_quant u_quant_test_above0 (
    .pixel(test_above[7:0]),
    .qoffset(qoffset),
    .level(test_above_level[0])
  );

  tde_quant u_quant_test_above1 (
    .pixel(test_above[15:8]),
    .qoffset(qoffset),
    .level(test_above_level[1])
  );

  tde_quant u_quant_ref_above0 (
    .pixel(ref_above[7:0]),
    .qoffset(qoffset),
    .level(ref_above_level[0])
  );

  tde_quant u_quant_ref_above1 (
    .pixel(ref_above[15:8]),
    .qoffset(qoffset),
    .level(ref_above_level[1])
  );

  // gradients, two centres a beat and patch: (r-1, c-1) and (r-1, c)
  assign centre_valid = beat_write && s2_beat[10:5] >= 6'd2 && s2_beat[4:0] != 5'd0;
  assign pair_last = s2_beat == 11'h7FF;

  tde_sobel u_sobel_test0 (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .in_valid(centre_valid),
    .in_last(pair_last),
    .top(test_top[2:0]),
    .middle_left(test_middle[0]),
    .middle_right(test_middle[2]),
    .bottom(test_bottom[2:0]),
    .out_valid(test_grad_valid[0]),
    .out_last(test_grad_last),
    .magnitude(test_magnitude[0]),
    .octant(test_octant[0])
  );

  tde_sobel u_sobel_test1 (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .in_valid(centre_valid),
    .in_last(pair_last),
    .top(test_top[3:1]),
    .middle_left(test_middle[1]),
    .middle_right(test_middle[3]),
    .bottom(test_bottom[3:1]),
    .out_valid(test_grad_valid[1]),
    .out_last(),
    .magnitude(test_magnitude[1]),
    .octant(test_octant[1])
  );

  tde_sobel u_sobel_ref0 (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .in_valid(centre_valid),
    .in_last(pair_last),
    .top(ref_top[2:0]),
    .middle_left(ref_middle[0]),
    .middle_right(ref_middle[2]),
    .bottom(ref_bottom[2:0]),
    .out_valid(ref_grad_valid[0]),
    .out_last(ref_grad_last),
    .magnitude(ref_magnitude[0]),
    .octant(ref_octant[0])
  );

  tde_sobel u_sobel_ref1 (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .in_valid(centre_valid),
    .in_last(pair_last),
    .top(ref_top[3:1]),
    .middle_left(ref_middle[1]),
    .middle_right(ref_middle[3]),
    .bottom(ref_bottom[3:1]),
    .out_valid(ref_grad_valid[1]),
    .out_last(),
    .magnitude(ref_magnitude[1]),
    .octant(ref_octant[1])
  );

  // histograms
  tde_hist u_hist_test (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .in_valid(test_grad_valid),
    .in_last(test_grad_last),
    .in_magnitude(test_magnitude),
    .in_octant(test_octant),
    .release_pair(pair_released),
    .histogram(test_histogram)
  );

  tde_hist u_hist_ref (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .in_valid(ref_grad_valid),
    .in_last(ref_grad_last),
    .in_magnitude(ref_magnitude),
    .in_octant(ref_octant),
    .release_pair(pair_released),
    .histogram(ref_histogram)
  );

  // broadcast hub
  tde_bcast u_bcast (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .bc_ready(bc_ready),
    .partitions_ready(partitions_ready),
    .advance(advance),
    .banks_ready(banks_ready),
    .beat_valid(s2_valid),
    .row(s2_beat[10:5]),
    .colpair(s2_beat[4:0]),
    .test_current(test_level),
    .ref_current(ref_level),
    .test_above_next(test_above_level),
    .ref_above_next(ref_above_level),
    .beats_held(s1_valid | s2_valid),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .fe_stalls(fe_stalls)
  );

  // descriptor
  tde_desc u_desc (
    .clk(clk_top),
    .rst_n(core_rst_n),
    .flush(bist_active),
    .hold(bist_start | bist_busy),
    .pair_done(test_grad_valid[0] & test_grad_last),
    .test_histogram(test_histogram),
    .ref_histogram(ref_histogram),
    .tag(desc_tag),
    .qoffset(desc_qoffset),
    .slot(desc_slot),
    .pair_released(pair_released),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .busy(desc_busy),
    .pair_count(pair_count)
  );

  // partitions, one per offset
  tde_glcm u_glcm0 (
    .clk(clk_glcm[0]),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_ready(bc_ready[0]),
    .bc_data(bc_data),
    .cfg_offset(2'd0),
    .feat_valid(feat_valid[0]),
    .feat_ready(feat_ready[0]),
    .feat_data(feat_data[0]),
    .feat_last(feat_last[0]),
    .bist_cmd(bist_cmd),
    .bist_fail(glcm_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM])
  );

  tde_glcm u_glcm1 (
    .clk(clk_glcm[1]),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_ready(bc_ready[1]),
    .bc_data(bc_data),
    .cfg_offset(2'd1),
    .feat_valid(feat_valid[1]),
    .feat_ready(feat_ready[1]),
    .feat_data(feat_data[1]),
    .feat_last(feat_last[1]),
    .bist_cmd(bist_cmd),
    .bist_fail(glcm_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM])
  );

  tde_glcm u_glcm2 (
    .clk(clk_glcm[2]),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_ready(bc_ready[2]),
    .bc_data(bc_data),
    .cfg_offset(2'd2),
    .feat_valid(feat_valid[2]),
    .feat_ready(feat_ready[2]),
    .feat_data(feat_data[2]),
    .feat_last(feat_last[2]),
    .bist_cmd(bist_cmd),
    .bist_fail(glcm_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM])
  );

  tde_glcm u_glcm3 (
    .clk(clk_glcm[3]),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_ready(bc_ready[3]),
    .bc_data(bc_data),
    .cfg_offset(2'd3),
    .feat_valid(feat_valid[3]),
    .feat_ready(feat_ready[3]),
    .feat_data(feat_data[3]),
    .feat_last(feat_last[3]),
    .bist_cmd(bist_cmd),
    .bist_fail(glcm_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM]),
    .scan_out(scan_out[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_GLCM +: SCAN_CHAINS_GLCM])
  );

  // the top's chains are stitched after placement
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

endmodule
