module tde_desc
  import tde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 hold,

  input  logic                 pair_done,
  input  logic [7:0][22:0]     test_histogram,
  input  logic [7:0][22:0]     ref_histogram,
  input  logic [15:0]          tag,
  input  logic [2:0]           qoffset,
  output logic                 slot,
  output logic                 pair_released,

  input  logic [3:0]           feat_valid,
  output logic [3:0]           feat_ready,
  input  logic [3:0][63:0]     feat_data,
  input  logic [3:0]           feat_last,

  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [63:0]          desc_data,
  output logic                 desc_last,

  output logic                 busy,
  output logic [15:0]          pair_count
);

  logic [1:0]       pairs_ready;
  logic [5:0]       word;
  logic             sending;
  logic             start;
  logic [1:0]       partition;
  logic             feature_word;
  logic [1:0]       bin_pair;
  logic [7:0][22:0] histogram;
  logic [63:0]      word_data;
  logic             word_valid;
  logic             push;
  logic             take;
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_last;
  logic             last_word;
  logic             pair_release;

  // A descriptor starts once its histograms are complete and every partition
  // offers its features, so its 49 words leave without a gap. The previous
  // descriptor has been accepted by then, so PAIR_COUNT is its sequence number.
  assign start = ~busy & (pairs_ready != 2'd0) & (&feat_valid) & ~hold;
  assign sending = busy & (word != 6'(DESC_WORDS));

  // word source
  assign feature_word = word >= 6'd9;
  assign partition = (word >= 6'd39) ? 2'd3 : (word >= 6'd29) ? 2'd2 : (word >= 6'd19) ? 2'd1 : 2'd0;
  assign histogram = (word >= 6'd5) ? ref_histogram : test_histogram;
  assign bin_pair = (word >= 6'd5) ? 2'(word - 6'd5) : 2'(word - 6'd1);

  always_comb begin
    if (word == 6'd0) begin
      word_data = {DESC_VERSION, 8'(DESC_WORDS), 13'd0, qoffset, pair_count, tag};
    end else if (!feature_word) begin
      word_data = {9'd0, histogram[{bin_pair, 1'b1}], 9'd0, histogram[{bin_pair, 1'b0}]};
    end else begin
      word_data = feat_data[partition];
    end
  end

  assign word_valid = sending & (~feature_word | feat_valid[partition]);
  assign push = word_valid & ~skid_valid;
  assign last_word = word == 6'(DESC_WORDS - 1);

  always_comb begin
    feat_ready = '0;
    feat_ready[partition] = sending & feature_word & ~skid_valid;
  end

  // descriptor state
  assign take = desc_valid & desc_ready;
  assign pair_release = take & desc_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_ready <= '0;
      busy <= 1'b0;
      word <= '0;
      slot <= 1'b0;
    end else if (flush) begin
      pairs_ready <= '0;
      busy <= 1'b0;
      word <= '0;
      slot <= 1'b0;
    end else begin
      pairs_ready <= pairs_ready + 2'(pair_done) - 2'(pair_release);
      if (start) begin
        busy <= 1'b1;
        word <= '0;
      end else if (pair_release) begin
        busy <= 1'b0;
        slot <= ~slot;
      end
      if (push) begin
        word <= word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (pair_release) begin
      pair_count <= pair_count + 16'd1;
    end
  end

  // the release leaves on a register, so desc_ready reaches no other unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_released <= 1'b0;
    end else begin
      pair_released <= pair_release;
    end
  end

  // output register with a skid entry, so desc_ready only reaches registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      desc_valid <= 1'b0;
      desc_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!desc_valid || take) begin
      desc_valid <= skid_valid | push;
      desc_last <= skid_valid ? skid_last : push & last_word;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_data <= '0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (!desc_valid || take) begin
      if (skid_valid) begin
        desc_data <= skid_data;
      end else if (push) begin
        desc_data <= word_data;
      end
    end else if (push) begin
      skid_data <= word_data;
      skid_last <= last_word;
    end
  end

  // features arrive in descriptor order, the last word of each partition with feat_last
  feature_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && feature_word) || feat_last[partition] == (word == 6'd18 + 6'(10 * partition)));

  no_early_release: assert property (@(posedge clk) disable iff (!rst_n)
    !pair_release || (busy && !sending));

endmodule
