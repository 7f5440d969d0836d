module tde_cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_take,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic [WIDTH-1:0] hold;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             acknowledge;

  // source side
  // The acknowledge synchronizer resets to 1, so that after a source reset
  // no request is raised before the destination is seen to have dropped its
  // acknowledge of a transfer from before the reset.
  tde_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign src_ready = ~request & ~acknowledge_sync;
  assign src_done = request & acknowledge_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      hold <= '0;
    end else if (src_load && src_ready) begin
      request <= 1'b1;
      hold <= src_data;
    end else if (src_done) begin
      request <= 1'b0;
    end
  end

  // destination side
  tde_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign dst_take = request_sync & ~acknowledge;
  assign dst_data = hold;

  // handshake rules
  hold_stable: assert property (@(posedge src_clk) disable iff (!src_rst_n)
    !(request && $past(request)) || hold == $past(hold));

  request_after_acknowledge_low: assert property (@(posedge src_clk) disable iff (!src_rst_n)
    !(request && !$past(request)) || !$past(acknowledge_sync));

endmodule
