module tde_glcm_pend
  import tde_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,

  input  logic            advance,
  input  logic            first_valid,
  input  logic [9:0]      first_bin,
  input  logic            second_valid,
  input  logic [9:0]      second_bin,
  input  logic            flush,
  input  logic            stall,
  output logic            conflict,
  output logic            empty,

  output logic [1:0]      bank_valid,
  output logic [1:0][8:0] bank_word,
  output logic [1:0][7:0] bank_count
);

  localparam int ENTRIES = 8;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam logic [7:0] SATURATION = 8'd254;

  // bit of the age triangle that says entry a was last used before entry b (a < b)
  function automatic int pair_index(input int a, input int b);
    return a * (2 * ENTRIES - a - 1) / 2 + (b - a - 1);
  endfunction

  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][9:0]       entry_bin;
  logic [ENTRIES-1:0][7:0]       entry_count;
  logic [PAIRS-1:0]              age;

  logic [ENTRIES-1:0]            entry_valid_next;
  logic [ENTRIES-1:0][9:0]       entry_bin_next;
  logic [ENTRIES-1:0][7:0]       entry_count_next;
  logic [PAIRS-1:0]              age_next;

  logic                          out_first_valid;
  logic [9:0]                    out_first_bin;
  logic [7:0]                    out_first_count;
  logic                          out_second_valid;
  logic [9:0]                    out_second_bin;
  logic [7:0]                    out_second_count;

  // beat lookup
  logic                          first_active;
  logic                          second_active;
  logic                          same;
  logic [ENTRIES-1:0]            first_hit;
  logic [ENTRIES-1:0]            second_match;
  logic [ENTRIES-1:0]            second_hit;
  logic [ENTRIES-1:0][7:0]       sum;
  logic [ENTRIES-1:0]            saturate;
  logic [1:0]                    first_amount;
  logic                          first_miss;
  logic                          second_miss;
  logic [ENTRIES-1:0]            free;
  logic                          any_free;
  logic [ENTRIES-1:0]            first_free;
  logic [ENTRIES-1:0]            least_recent;
  logic                          first_evict;
  logic [ENTRIES-1:0]            first_alloc;
  logic [ENTRIES-1:0]            first_saturate;
  logic [ENTRIES-1:0]            first_busy;
  logic [ENTRIES-1:0]            second_free;
  logic                          any_second_free;
  logic [ENTRIES-1:0]            second_free_first;
  logic [ENTRIES-1:0]            second_victim;
  logic                          second_evict;
  logic [ENTRIES-1:0]            second_alloc;
  logic [ENTRIES-1:0]            second_saturate;
  logic [ENTRIES-1:0]            second_busy;

  // write-outs of the beat
  logic                          beat_first_valid;
  logic [9:0]                    beat_first_bin;
  logic [7:0]                    beat_first_count;
  logic                          beat_second_valid;
  logic [9:0]                    beat_second_bin;
  logic [7:0]                    beat_second_count;

  // flush picks, one entry per bank
  logic [ENTRIES-1:0]            entry_bank;
  logic [1:0][ENTRIES-1:0]       flush_pick;
  logic [ENTRIES-1:0]            first_take;
  logic [ENTRIES-1:0]            second_take;
  logic                          do_flush;

  logic                          first_bank;
  logic                          second_bank;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    result = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (vector[k]) begin
        result = '0;
        result[k] = 1'b1;
      end
    end
    return result;
  endfunction

  // candidate used before every other candidate
  function automatic logic [ENTRIES-1:0] least_recent_of(input logic [ENTRIES-1:0] candidate,
                                                         input logic [PAIRS-1:0] order);
    logic [ENTRIES-1:0] result;
    for (int a = 0; a < ENTRIES; a++) begin
      result[a] = candidate[a];
      for (int b = 0; b < ENTRIES; b++) begin
        if (a < b) begin
          result[a] = result[a] & (~candidate[b] | order[pair_index(a, b)]);
        end else if (a > b) begin
          result[a] = result[a] & (~candidate[b] | ~order[pair_index(b, a)]);
        end
      end
    end
    return result;
  endfunction

  // lookup of both updates against the table as it stands
  assign first_active = first_valid & advance;
  assign second_active = second_valid & advance;
  assign same = first_active & second_active & (first_bin == second_bin);
  assign first_amount = same ? 2'd2 : 2'd1;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      first_hit[k] = entry_valid[k] & first_active & (entry_bin[k] == first_bin);
      second_match[k] = entry_valid[k] & second_active & ~same & (entry_bin[k] == second_bin);
      sum[k] = entry_count[k] + (first_hit[k] ? {6'd0, first_amount} : 8'd1);
      saturate[k] = sum[k] >= SATURATION;
    end
  end

  assign free = ~entry_valid;
  assign any_free = |free;
  assign first_free = lowest(free);
  assign least_recent = least_recent_of({ENTRIES{1'b1}}, age);

  // first update: hit, or a free entry, or evict the least recently used
  assign first_miss = first_active & ~|first_hit;
  assign first_evict = first_miss & ~any_free;
  assign first_alloc = first_miss ? (any_free ? first_free : least_recent) : '0;
  assign first_saturate = first_hit & saturate;
  assign first_busy = first_alloc | (first_hit & ~saturate);

  // second update sees the table after the first: its entry may have been evicted,
  // and an entry freed by saturation is free again
  assign second_hit = second_match & ~(least_recent & {ENTRIES{first_evict}});
  assign second_miss = second_active & ~same & ~|second_hit;
  assign second_free = (free & ~first_alloc) | first_saturate;
  assign any_second_free = |second_free;
  assign second_free_first = lowest(second_free);
  assign second_victim = least_recent_of(~first_busy, age);
  assign second_evict = second_miss & ~any_second_free;
  assign second_alloc = second_miss ? (any_second_free ? second_free_first : second_victim) : '0;
  assign second_saturate = second_hit & saturate;
  assign second_busy = second_alloc | (second_hit & ~saturate);

  // flush: the lowest valid entry of each bank
  assign do_flush = flush & ~stall;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_bank[k] = bank_of(entry_bin[k][9:5], entry_bin[k][4:0]);
    end
    flush_pick[0] = lowest(entry_valid & ~entry_bank) & {ENTRIES{do_flush}};
    flush_pick[1] = lowest(entry_valid & entry_bank) & {ENTRIES{do_flush}};
  end

  // write-outs: an evicted entry, a saturated one, or one entry of each bank in the flush
  assign first_take = (least_recent & {ENTRIES{first_evict}}) | flush_pick[0];
  assign second_take = (second_victim & {ENTRIES{second_evict}}) | flush_pick[1];

  always_comb begin
    beat_first_valid = |{first_take, first_saturate};
    beat_second_valid = |{second_take, second_saturate};
    beat_first_bin = '0;
    beat_first_count = '0;
    beat_second_bin = '0;
    beat_second_count = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      beat_first_bin = beat_first_bin | (entry_bin[k] & {10{first_take[k] | first_saturate[k]}});
      beat_first_count = beat_first_count | (entry_count[k] & {8{first_take[k]}})
                                          | (sum[k] & {8{first_saturate[k]}});
      beat_second_bin = beat_second_bin | (entry_bin[k] & {10{second_take[k] | second_saturate[k]}});
      beat_second_count = beat_second_count | (entry_count[k] & {8{second_take[k]}})
                                            | (sum[k] & {8{second_saturate[k]}});
    end
  end

  // table update
  always_comb begin
    entry_valid_next = entry_valid & ~flush_pick[0] & ~flush_pick[1];
    entry_bin_next = entry_bin;
    entry_count_next = entry_count;
    age_next = age;
    for (int k = 0; k < ENTRIES; k++) begin
      if (first_alloc[k]) begin
        entry_valid_next[k] = 1'b1;
        entry_bin_next[k] = first_bin;
        entry_count_next[k] = {6'd0, first_amount};
      end else if (second_alloc[k]) begin
        entry_valid_next[k] = 1'b1;
        entry_bin_next[k] = second_bin;
        entry_count_next[k] = 8'd1;
      end else if (first_hit[k] | second_hit[k]) begin
        entry_valid_next[k] = ~saturate[k];
        entry_count_next[k] = sum[k];
      end
    end
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        if (second_busy[a] | second_busy[b]) begin
          age_next[pair_index(a, b)] = second_busy[b];
        end else if (first_busy[a] | first_busy[b]) begin
          age_next[pair_index(a, b)] = first_busy[b];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_bin <= '0;
      entry_count <= '0;
      age <= '0;
    end else if (hold) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_bin <= entry_bin_next;
      entry_count <= entry_count_next;
      age <= age_next;
    end
  end

  // write-out registers; on a stall the second write-out of a conflicting pair waits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first_valid <= 1'b0;
      out_first_bin <= '0;
      out_first_count <= '0;
      out_second_valid <= 1'b0;
      out_second_bin <= '0;
      out_second_count <= '0;
    end else if (hold) begin
      out_first_valid <= 1'b0;
      out_second_valid <= 1'b0;
    end else if (stall) begin
      out_first_valid <= conflict;
      out_first_bin <= out_second_bin;
      out_first_count <= out_second_count;
      out_second_valid <= 1'b0;
    end else begin
      out_first_valid <= beat_first_valid;
      out_first_bin <= beat_first_bin;
      out_first_count <= beat_first_count;
      out_second_valid <= beat_second_valid;
      out_second_bin <= beat_second_bin;
      out_second_count <= beat_second_count;
    end
  end

  // routing to the banks
  assign first_bank = bank_of(out_first_bin[9:5], out_first_bin[4:0]);
  assign second_bank = bank_of(out_second_bin[9:5], out_second_bin[4:0]);
  assign conflict = out_first_valid & out_second_valid & (first_bank == second_bank);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (out_first_valid && (first_bank == h[0])) begin
        bank_valid[h] = 1'b1;
        bank_word[h] = word_of(out_first_bin[9:5], out_first_bin[4:0]);
        bank_count[h] = out_first_count;
      end else begin
        bank_valid[h] = out_second_valid & (second_bank == h[0]);
        bank_word[h] = word_of(out_second_bin[9:5], out_second_bin[4:0]);
        bank_count[h] = out_second_count;
      end
    end
  end

  assign empty = ~|entry_valid & ~out_first_valid & ~out_second_valid;

  assert property (@(posedge clk) disable iff (!rst_n) !(advance && (flush || stall)));

endmodule
