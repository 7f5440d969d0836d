`timescale 1ns / 1ps

// Measured window of a bench run, seen at the ports of tde_top_tb alone. A streaming run
// counts from the first test beat taken to the edge after its last descriptor word, and
// the memory BIST run from the fall of ref_ready that the first BIST_START causes to the
// rise of irq at its end. With +power_stop_ps the run stops at that time, which an earlier
// run of the same bench found, so that its activity ends with the window.
module power_window;
  string kind;
  real stop_ps;
  realtime first = -1.0;
  realtime last = -1.0;
  longint edges = 0;
  longint first_edge = 0;
  longint last_edge = 0;
  bit closing = 0;
  bit ref_ready_seen = 0;
  bit irq_low_seen = 0;

  initial begin
    kind = "stream";
    void'($value$plusargs("power_window=%s", kind));
    if (kind != "stream" && kind != "bist")
      $fatal(1, "power window: unknown kind %s", kind);
  end

  initial
    if ($value$plusargs("power_stop_ps=%f", stop_ps)) begin
      #(stop_ps / 1000.0);
      $display("POWER_STOP %0d", longint'(stop_ps));
      $finish;
    end

  // mid-cycle, where every port holds the value of the next edge
  always @(negedge tde_top_tb.clk) begin
    edges++;
    if (kind == "stream") begin
      if (first < 0.0 && tde_top_tb.pix_valid === 1'b1 && tde_top_tb.pix_ready === 1'b1) begin
        first = $realtime;
        first_edge = edges;
      end
      if (closing) begin
        last = $realtime;
        last_edge = edges;
        closing = 0;
      end
      if (first >= 0.0 && tde_top_tb.desc_valid === 1'b1 && tde_top_tb.desc_ready === 1'b1 &&
          tde_top_tb.desc_last === 1'b1) begin
        last = -1.0;
        closing = 1;
      end
    end else begin
      if (tde_top_tb.ref_ready === 1'b1)
        ref_ready_seen = 1;
      if (first < 0.0 && ref_ready_seen && tde_top_tb.ref_ready === 1'b0) begin
        first = $realtime;
        first_edge = edges;
      end
      if (first >= 0.0 && last < 0.0) begin
        if (tde_top_tb.irq === 1'b0)
          irq_low_seen = 1;
        else if (irq_low_seen && tde_top_tb.irq === 1'b1) begin
          last = $realtime;
          last_edge = edges;
        end
      end
    end
  end

  final
    $display("POWER_WINDOW %s %0d %0d %0d", kind, longint'(first * 1000.0), longint'(last * 1000.0),
             last_edge - first_edge);
endmodule
