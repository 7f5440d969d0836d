module tde_mbist_ctrl
  import tde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  input  logic         desc_busy,
  output logic         bist_active,
  output logic [15:0]  bist_cmd,
  input  logic [2:0]   top_fail,
  input  logic [47:0]  top_signature,
  input  logic [3:0]   glcm_fail,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [6:0]   fail_flags,
  output logic [111:0] signatures
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CLEAR,
    ENABLE,
    MARCH,
    DRAIN,
    READOUT,
    DISABLE
  } state_t;

  // collars show a read result at most eight cycles after the command
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;
  localparam logic [3:0] READOUT_CYCLES = 4'd9;

  state_t      state;
  state_t      state_next;
  logic [3:0]  timer;
  logic [3:0]  timer_next;
  logic [2:0]  element;
  logic [2:0]  element_next;
  logic        step;
  logic        step_next;

  // command bus fields
  logic        cmd_active;
  logic        cmd_enable;
  logic [1:0]  cmd_op;
  logic        cmd_port;
  logic        cmd_background;
  logic [8:0]  cmd_address;
  logic        cmd_clear;
  logic        active_next;
  logic        enable_next;
  logic [1:0]  op_next;
  logic        port_next;
  logic        background_next;
  logic [8:0]  address_next;
  logic        clear_next;

  logic        single_op;
  logic        descending;
  logic        last_address;
  logic        capture;
  logic        latch_results;

  // march c- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (cmd_address == 9'd0) : (cmd_address == 9'd511);

  always_comb begin
    state_next = state;
    timer_next = timer;
    element_next = element;
    step_next = step;
    active_next = cmd_active;
    enable_next = cmd_enable;
    port_next = cmd_port;
    address_next = cmd_address;
    clear_next = 1'b0;
    capture = 1'b0;
    latch_results = 1'b0;

    case (state)
      IDLE: begin
        if (bist_start) begin
          state_next = WAIT;
        end
      end

      WAIT: begin
        if (!desc_busy) begin
          state_next = CLEAR;
          active_next = 1'b1;
          clear_next = 1'b1;
        end
      end

      // two idle cycles after EN rises, as the macros require
      CLEAR: begin
        state_next = ENABLE;
        enable_next = 1'b1;
        timer_next = 4'd1;
      end

      ENABLE: begin
        timer_next = timer - 4'd1;
        if (timer == 4'd0) begin
          state_next = MARCH;
          element_next = 3'd0;
          step_next = 1'b0;
          port_next = 1'b0;
          address_next = 9'd0;
        end
      end

      MARCH: begin
        if (!single_op && !step) begin
          step_next = 1'b1;
        end else begin
          step_next = 1'b0;
          if (!last_address) begin
            address_next = descending ? cmd_address - 9'd1 : cmd_address + 9'd1;
          end else if (element != 3'd5) begin
            element_next = element + 3'd1;
            address_next = (element == 3'd2) | (element == 3'd3) ? 9'd511 : 9'd0;
          end else if (!cmd_port) begin
            element_next = 3'd0;
            port_next = 1'b1;
            address_next = 9'd0;
          end else begin
            state_next = DRAIN;
            timer_next = DRAIN_CYCLES;
          end
        end
      end

      DRAIN: begin
        timer_next = timer - 4'd1;
        if (timer == 4'd0) begin
          state_next = READOUT;
          latch_results = 1'b1;
          address_next = 9'd0;
          timer_next = READOUT_CYCLES;
        end
      end

      // one signature bit of every partition, each held for ten cycles
      READOUT: begin
        timer_next = timer - 4'd1;
        if (timer == 4'd0) begin
          capture = 1'b1;
          timer_next = READOUT_CYCLES;
          address_next = cmd_address + 9'd1;
          if (cmd_address[3:0] == 4'd15) begin
            state_next = DISABLE;
            enable_next = 1'b0;
          end
        end
      end

      DISABLE: begin
        state_next = IDLE;
        active_next = 1'b0;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // operation of the next command
  always_comb begin
    op_next = BIST_OP_IDLE;
    background_next = 1'b0;
    if (state_next == MARCH) begin
      if (element_next == 3'd0) begin
        op_next = BIST_OP_WRITE;
      end else if (element_next == 3'd5) begin
        op_next = BIST_OP_READ;
      end else begin
        op_next = step_next ? BIST_OP_WRITE : BIST_OP_READ;
        background_next = step_next ? element_next[0] : ~element_next[0];
      end
    end else if (state_next == READOUT) begin
      op_next = BIST_OP_SIGNATURE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      element <= '0;
      step <= 1'b0;
      cmd_active <= 1'b0;
      cmd_enable <= 1'b0;
      cmd_op <= BIST_OP_IDLE;
      cmd_port <= 1'b0;
      cmd_background <= 1'b0;
      cmd_address <= '0;
      cmd_clear <= 1'b0;
    end else begin
      state <= state_next;
      timer <= timer_next;
      element <= element_next;
      step <= step_next;
      cmd_active <= active_next;
      cmd_enable <= enable_next;
      cmd_op <= op_next;
      cmd_port <= port_next;
      cmd_background <= background_next;
      cmd_address <= address_next;
      cmd_clear <= clear_next;
    end
  end

  assign bist_cmd[BIST_ACTIVE] = cmd_active;
  assign bist_cmd[BIST_EN] = cmd_enable;
  assign bist_cmd[BIST_OP_LSB +: 2] = cmd_op;
  assign bist_cmd[BIST_PORT] = cmd_port;
  assign bist_cmd[BIST_BACKGROUND] = cmd_background;
  assign bist_cmd[BIST_ADDR_LSB +: 9] = cmd_address;
  assign bist_cmd[BIST_CLEAR] = cmd_clear;
  assign bist_active = cmd_active;

  // run status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else if (state == IDLE) begin
      if (bist_start) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
      end
    end else if (state == DISABLE) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
      signatures <= '0;
    end else if (latch_results) begin
      fail_flags <= {glcm_fail, top_fail};
      signatures[47:0] <= top_signature;
    end else if (capture) begin
      for (int p = 0; p < 4; p++) begin
        signatures[48 + 16 * p +: 16] <= {glcm_fail[p], signatures[49 + 16 * p +: 15]};
      end
    end
  end

  // command bus rules
  logic memory_op;
  assign memory_op = (cmd_op == BIST_OP_READ) | (cmd_op == BIST_OP_WRITE);

  enable_edge_idle: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_enable == $past(cmd_enable) || (!memory_op && !$past(memory_op)));

  enable_edge_idle_after: assert property (@(posedge clk) disable iff (!rst_n)
    $past(cmd_enable) == $past(cmd_enable, 2) || !memory_op);

  enable_inside_active: assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_enable || cmd_active);

  operations_enabled: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_op == BIST_OP_IDLE || cmd_enable);

endmodule
