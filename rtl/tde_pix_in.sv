module tde_pix_in
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_data,

  input  logic        cfg_valid,
  input  logic [2:0]  cfg_qoffset,
  input  logic [15:0] cfg_tag,
  input  logic        bist_start,
  input  logic        bist_busy,
  input  logic        banks_ready,
  input  logic        partitions_ready,
  input  logic        advance,
  input  logic        ref_full_next,
  input  logic        pair_release,
  output logic        port_allow,
  output logic        core_ready,

  output logic [10:0] next_beat,
  output logic        s1_valid,
  output logic [10:0] s1_beat,
  output logic        s2_valid,
  output logic [10:0] s2_beat,
  output logic [15:0] s2_pixels,
  output logic [2:0]  s2_qoffset,

  input  logic        desc_slot,
  output logic [2:0]  desc_qoffset,
  output logic [15:0] desc_tag
);

  logic             transfer;
  logic [10:0]      beat_next;
  logic             accept_slot;
  logic [1:0]       pairs_open;
  logic [1:0]       pairs_open_next;
  logic             needs_reference;
  logic             pair_allowed;
  logic             ready_next;
  logic [1:0][2:0]  slot_qoffset;
  logic [1:0][15:0] slot_tag;
  logic             s1_slot;
  logic [15:0]      s1_pixels;
  logic             s2_slot;

  assign transfer = pix_valid & pix_ready;

  // port readiness
  // Beats 2045 to 2047 need no staging word, so they are taken after the
  // stream has read word 511 and the flag has cleared for the next reference.
  assign port_allow = cfg_valid & ~bist_start & ~bist_busy & banks_ready;
  assign beat_next = next_beat + 11'(transfer);
  assign pairs_open_next = pairs_open + 2'(transfer && next_beat == 11'd0) - 2'(pair_release);
  assign needs_reference = (beat_next[10:2] != 9'd511) | (beat_next[1:0] == 2'd0);
  assign pair_allowed = (beat_next != 11'd0) | (pairs_open_next != 2'd2);
  assign ready_next = port_allow & partitions_ready & (ref_full_next | ~needs_reference) & pair_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      next_beat <= '0;
      accept_slot <= 1'b0;
      pairs_open <= '0;
    end else if (flush) begin
      pix_ready <= 1'b0;
      next_beat <= '0;
      accept_slot <= 1'b0;
      pairs_open <= '0;
    end else begin
      pix_ready <= ready_next;
      next_beat <= beat_next;
      pairs_open <= pairs_open_next;
      if (transfer && next_beat == 11'h7FF) begin
        accept_slot <= ~accept_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= cfg_valid & ~bist_busy & banks_ready;
    end
  end

  // settings of each open pair, taken with its beat 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_qoffset <= '0;
      slot_tag <= '0;
    end else if (transfer && next_beat == 11'd0) begin
      slot_qoffset[accept_slot] <= cfg_qoffset;
      slot_tag[accept_slot] <= cfg_tag;
    end
  end

  assign desc_qoffset = slot_qoffset[desc_slot];
  assign desc_tag = slot_tag[desc_slot];

  // stage 1: beat taken, its memory words are read on the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= transfer;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_beat <= '0;
      s1_slot <= 1'b0;
      s1_pixels <= '0;
    end else if (transfer) begin
      s1_beat <= next_beat;
      s1_slot <= accept_slot;
      s1_pixels <= pix_data;
    end
  end

  // stage 2: memory words captured, window and levels formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_beat <= '0;
      s2_slot <= 1'b0;
      s2_pixels <= '0;
    end else if (advance && s1_valid) begin
      s2_beat <= s1_beat;
      s2_slot <= s1_slot;
      s2_pixels <= s1_pixels;
    end
  end

  assign s2_qoffset = slot_qoffset[s2_slot];

  // pix_ready and advance come from the same partition readiness on the same edge
  ready_implies_advance: assert property (@(posedge clk) disable iff (!rst_n)
    !pix_ready || advance);

endmodule
