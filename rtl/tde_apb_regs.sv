module tde_apb_regs
  import tde_pkg::*;
(
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         clk,
  input  logic         rst_n,
  output logic [2:0]   cfg_qoffset,
  output logic [15:0]  cfg_tag,
  output logic         cfg_valid,
  output logic         bist_start,
  input  logic         core_ready,
  input  logic         ref_full,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [6:0]   bist_fail,
  input  logic [111:0] bist_signature,
  input  logic [15:0]  pair_count,
  input  logic [31:0]  fe_stalls
);

  localparam logic [31:0] ID_VALUE = 32'h5444_4501;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CFG = 10'h001;
  localparam logic [9:0] ADDR_TAG = 10'h002;
  localparam logic [9:0] ADDR_CMD = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h007;
  localparam logic [9:0] ADDR_FE_STALLS = 10'h008;
  localparam logic [9:0] ADDR_BIST_SIG0 = 10'h00C;
  localparam logic [9:0] ADDR_BIST_SIG1 = 10'h00D;
  localparam logic [9:0] ADDR_BIST_SIG2 = 10'h00E;
  localparam logic [9:0] ADDR_BIST_SIG3 = 10'h00F;

  // status snapshot: ready, ref full, bist busy, done, fail flags, signatures, pair count, stalls
  localparam int STATUS_BITS = 4 + 7 + 112 + 16 + 32;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_PAIR_LSB = 123;
  localparam int CONFIG_BITS = 1 + 16 + 3;

  // apb register file
  logic [2:0]   qoffset;
  logic [15:0]  tag;
  logic         bist_request;
  logic         config_pending;
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;
  logic         apb_up;

  // copies of core state
  logic         ready_copy;
  logic         ref_full_copy;
  logic         bist_busy_copy;
  logic         bist_done_copy;
  logic [6:0]   bist_fail_copy;
  logic [111:0] signature_copy;
  logic [15:0]  pair_count_copy;
  logic [31:0]  fe_stalls_copy;
  logic         status_seeded;
  logic [1:0]   event_delay [3];

  // crossings
  logic                   config_ready;
  logic                   config_take;
  logic [CONFIG_BITS-1:0] config_data;
  logic                   status_done;
  logic                   status_take;
  logic [STATUS_BITS-1:0] status_snap;
  logic                   apb_up_sync;
  logic                   core_init;
  logic                   core_init_sync;

  // core side
  logic [1:0]   stage_count;
  logic [2:0]   stage_qoffset;
  logic [15:0]  stage_tag;
  logic         stage_bist;
  logic         commit;
  logic         first_transfer;
  logic         status_seen;

  // access decode
  logic         setup;
  logic         respond;
  logic         write_access;
  logic         mapped;
  logic         writable;
  logic         readable;
  logic         access_error;
  logic [31:0]  read_data;
  logic         write_cfg;
  logic         write_tag;
  logic         write_cmd;
  logic         write_irq_status;
  logic         write_irq_enable;

  assign setup = psel & ~penable;
  assign write_access = psel & penable & pready & pwrite & ~pslverr;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b0;
    readable = 1'b1;
    case (paddr[11:2])
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CFG: begin
        read_data[2:0] = qoffset;
        writable = 1'b1;
      end
      ADDR_TAG: begin
        read_data[15:0] = tag;
        writable = 1'b1;
      end
      ADDR_CMD: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_data[0] = ready_copy & ~core_init_sync;
        read_data[1] = bist_busy_copy;
        read_data[2] = bist_done_copy;
        read_data[3] = |bist_fail_copy;
        read_data[4] = ref_full_copy;
        read_data[31:16] = pair_count_copy;
      end
      ADDR_IRQ_STATUS: begin
        read_data[1:0] = irq_status;
        writable = 1'b1;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[1:0] = irq_enable;
        writable = 1'b1;
      end
      ADDR_BIST_FAIL: begin
        read_data[6:0] = bist_fail_copy;
      end
      ADDR_FE_STALLS: begin
        read_data = fe_stalls_copy;
      end
      ADDR_BIST_SIG0: begin
        read_data = signature_copy[31:0];
      end
      ADDR_BIST_SIG1: begin
        read_data = signature_copy[63:32];
      end
      ADDR_BIST_SIG2: begin
        read_data = signature_copy[95:64];
      end
      ADDR_BIST_SIG3: begin
        read_data[15:0] = signature_copy[111:96];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_error = ~mapped | (pwrite ? ~writable : ~readable);

  // response, registered in the setup phase
  // An access whose setup phase fell in reset gets one wait state, and its
  // response is registered in the first access cycle instead.
  assign respond = setup | (psel & penable & ~pready);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      pready <= 1'b0;
    end else begin
      pready <= respond;
      if (respond) begin
        prdata <= read_data;
        pslverr <= access_error;
      end
    end
  end

  // writes, in the access phase
  assign write_cfg = write_access & (paddr[11:2] == ADDR_CFG);
  assign write_tag = write_access & (paddr[11:2] == ADDR_TAG);
  assign write_cmd = write_access & (paddr[11:2] == ADDR_CMD);
  assign write_irq_status = write_access & (paddr[11:2] == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_access & (paddr[11:2] == ADDR_IRQ_ENABLE);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      qoffset <= '0;
      tag <= '0;
      irq_enable <= '0;
      apb_up <= 1'b0;
    end else begin
      apb_up <= 1'b1;
      if (write_cfg) begin
        qoffset <= pwdata[2:0];
      end
      if (write_tag) begin
        tag <= pwdata[15:0];
      end
      if (write_irq_enable) begin
        irq_enable <= pwdata[1:0];
      end
    end
  end

  // transfer requests
  // The pending flag resets to 1, so the reset values are pushed to the core
  // after every APB reset. BIST_START is moved, not copied, into a transfer,
  // so each request rides in exactly one transfer.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_pending <= 1'b1;
      bist_request <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~config_ready) | write_cfg | write_tag | write_cmd | core_init_sync;
      bist_request <= (bist_request & ~(config_pending & config_ready)) | (write_cmd & pwdata[0]);
    end
  end

  tde_cdc_handshake #(
    .WIDTH(CONFIG_BITS)
  ) u_config (
    .src_clk(apb_clk),
    .src_rst_n(apb_rst_n),
    .src_load(config_pending),
    .src_data({bist_request, tag, qoffset}),
    .src_ready(config_ready),
    .src_done(),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_take(config_take),
    .dst_data(config_data)
  );

  tde_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_apb_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(apb_up),
    .sync_out(apb_up_sync)
  );

  // core shadows
  // A transfer is staged and committed three cycles later, and only if the
  // APB domain was seen out of reset throughout. An APB reset that hit the
  // holding register while it was sampled is then always caught.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_qoffset <= '0;
      stage_tag <= '0;
      stage_bist <= 1'b0;
    end else if (config_take) begin
      stage_qoffset <= config_data[2:0];
      stage_tag <= config_data[18:3];
      stage_bist <= config_data[19];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else if (!apb_up_sync) begin
      stage_count <= '0;
    end else if (config_take) begin
      stage_count <= 2'd3;
    end else if (stage_count != 2'd0) begin
      stage_count <= stage_count - 2'd1;
    end
  end

  assign commit = apb_up_sync & (stage_count == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_qoffset <= '0;
      cfg_tag <= '0;
    end else if (commit) begin
      cfg_qoffset <= stage_qoffset;
      cfg_tag <= stage_tag;
    end
  end

  // The first transfer after a core reset may repeat one that the core took
  // before the reset, so its BIST request is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      bist_start <= 1'b0;
      first_transfer <= 1'b1;
    end else begin
      cfg_valid <= apb_up_sync & (cfg_valid | commit);
      bist_start <= commit & stage_bist & ~first_transfer;
      if (commit) begin
        first_transfer <= 1'b0;
      end
    end
  end

  // core initialization, seen by the apb side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen <= 1'b0;
      core_init <= 1'b1;
    end else begin
      if (status_done) begin
        status_seen <= 1'b1;
      end
      core_init <= first_transfer | ~status_seen;
    end
  end

  tde_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_init_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .async_in(core_init),
    .sync_out(core_init_sync)
  );

  // status snapshot, republished continuously
  tde_cdc_handshake #(
    .WIDTH(STATUS_BITS)
  ) u_status (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_load(1'b1),
    .src_data({fe_stalls, pair_count, bist_signature, bist_fail, bist_done, bist_busy, ref_full, core_ready}),
    .src_ready(),
    .src_done(status_done),
    .dst_clk(apb_clk),
    .dst_rst_n(apb_rst_n),
    .dst_take(status_take),
    .dst_data(status_snap)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready_copy <= 1'b0;
      ref_full_copy <= 1'b0;
      bist_busy_copy <= 1'b0;
      bist_done_copy <= 1'b0;
      bist_fail_copy <= '0;
      signature_copy <= '0;
      pair_count_copy <= '0;
      fe_stalls_copy <= '0;
    end else if (status_take) begin
      {fe_stalls_copy, pair_count_copy, signature_copy, bist_fail_copy, bist_done_copy, bist_busy_copy, ref_full_copy, ready_copy} <= status_snap;
    end
  end

  // interrupt events
  // The first copy after an APB reset only seeds the comparison. Events are
  // delayed three cycles and dropped while a core reset is seen, because a
  // copy taken as the core enters reset can hold a mix of old and reset values.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_seeded <= 1'b0;
      event_delay[0] <= '0;
      event_delay[1] <= '0;
      event_delay[2] <= '0;
    end else begin
      if (status_take) begin
        status_seeded <= 1'b1;
      end
      event_delay[0][0] <= status_take & status_seeded & ~core_init_sync & (status_snap[STATUS_PAIR_LSB +: 16] != pair_count_copy);
      event_delay[0][1] <= status_take & status_seeded & ~core_init_sync & status_snap[STATUS_DONE] & ~bist_done_copy;
      event_delay[1] <= event_delay[0] & {2{~core_init_sync}};
      event_delay[2] <= event_delay[1] & {2{~core_init_sync}};
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(pwdata[1:0] & {2{write_irq_status}})) | (event_delay[2] & {2{~core_init_sync}});
      irq <= |(irq_status & irq_enable);
    end
  end

  // handshake rules
  shadow_stable: assert property (@(posedge clk) disable iff (!rst_n)
    $past(commit) || (cfg_qoffset == $past(cfg_qoffset) && cfg_tag == $past(cfg_tag)));

  single_stage: assert property (@(posedge clk) disable iff (!rst_n)
    !config_take || stage_count == 2'd0);

  start_with_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !bist_start || cfg_valid);

  valid_after_commit: assert property (@(posedge clk) disable iff (!rst_n)
    !(cfg_valid && !$past(cfg_valid)) || $past(commit));

endmodule
