// Cost evaluation of one pass for every candidate. Each returned row segment
// is aligned to the candidates, its absolute differences against the current
// block row are compressed into one shared set of redundant accumulators, and
// after the last row the final adders and a two-stage compare pick the legal
// candidate with the lowest cost. Both contexts share the pipeline, because
// their rows arrive nine cycles apart.
module search_array #(
  parameter int CANDIDATES = 16,
  parameter int INDEX_BITS = (CANDIDATES > 16) ? 5 : 4
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  segment_valid,
  input  logic                  segment_first,
  input  logic                  segment_last,
  input  logic                  segment_context,
  input  logic [511:0]          segment_data,
  input  logic [2:0]            segment_offset,
  input  logic                  segment_step2,
  input  logic [63:0]           segment_block_row,

  input  logic [CANDIDATES-1:0] legal_mask0,
  input  logic [CANDIDATES-1:0] legal_mask1,

  output logic                  pass_best_valid,
  output logic                  pass_best_context,
  output logic                  pass_best_found,
  output logic [13:0]           pass_best_cost,
  output logic [INDEX_BITS-1:0] pass_best_index
);

  localparam int GROUPS = (CANDIDATES + 3) / 4;
  localparam logic [14:0] NO_KEY = 15'h7fff;

  // aligner stage
  logic [7:0]               offset_select_q;
  logic                     step2_q;
  logic [64*CANDIDATES-1:0] aligned;
  logic                     align_valid_q;
  logic                     align_first_q;
  logic                     align_last_q;
  logic                     align_context_q;
  logic [64*CANDIDATES-1:0] align_sample_q;
  logic [63:0]              align_block_q;

  // absolute difference stage
  logic                     difference_valid_q;
  logic                     difference_first_q;
  logic                     difference_last_q;
  logic                     difference_context_q;
  logic [64*CANDIDATES-1:0] difference_q;

  // accumulator stage
  logic                     accumulate_valid_q;
  logic                     accumulate_last_q;
  logic                     accumulate_context_q;
  logic [CANDIDATES-1:0][13:0] accumulate_sum_q;
  logic [CANDIDATES-1:0][13:0] accumulate_carry_q;
  logic [CANDIDATES-1:0][13:0] next_sum;
  logic [CANDIDATES-1:0][13:0] next_carry;

  // final adder stage
  logic                     sad_valid_q;
  logic                     sad_context_q;
  logic [CANDIDATES-1:0][14:0] sad_key_q;

  // compare stages
  logic [CANDIDATES-1:0]    legal;
  logic [4*GROUPS-1:0][14:0] candidate_key;
  logic [GROUPS-1:0][14:0]  group_key;
  logic [GROUPS-1:0][1:0]   group_index;
  logic                     group_valid_q;
  logic                     group_context_q;
  logic [GROUPS-1:0][14:0]  group_key_q;
  logic [GROUPS-1:0][1:0]   group_index_q;
  logic [GROUPS-1:0][4:0]   winner_index;
  logic [14:0]              final_key;
  logic [4:0]               final_index;
  logic                     pass_valid_q;
  logic                     pass_context_q;
  logic [14:0]              pass_key_q;
  logic [4:0]               pass_index_q;

  // m+1: aligner select
  // Offset and step arrive one edge ahead of their segment. Decoded here,
  // the select lines start at local flops, which the flow may duplicate.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 8; position++) begin
      offset_select_q[position] <= (segment_offset == 3'(position));
    end
    step2_q <= segment_step2;
  end

  aligner #(.CANDIDATES(CANDIDATES)) u_aligner (
    .segment       (segment_data),
    .offset_select (offset_select_q),
    .step2         (step2_q),
    .samples       (aligned)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      align_first_q <= segment_first;
      align_last_q <= segment_last;
      align_context_q <= segment_context;
    end
  end

  // The coarse gate already limits these wide registers to busy cycles, and
  // a load without valid data is harmless, so they carry no enable.
  always_ff @(posedge clk) begin
    align_sample_q <= aligned;
    align_block_q <= segment_block_row;
  end

  // m+2: absolute differences
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      difference_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= align_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid_q) begin
      difference_first_q <= align_first_q;
      difference_last_q <= align_last_q;
      difference_context_q <= align_context_q;
    end
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : gen_difference
    for (genvar sample = 0; sample < 8; sample++) begin : gen_sample
      logic [8:0] delta;
      logic [7:0] magnitude;
      assign delta = {1'b0, align_sample_q[64*candidate + 8*sample +: 8]} - {1'b0, align_block_q[8*sample +: 8]};
      assign magnitude = (delta[7:0] ^ {8{delta[8]}}) + {7'd0, delta[8]};

      always_ff @(posedge clk) begin
        difference_q[64*candidate + 8*sample +: 8] <= magnitude;
      end
    end
  end

  // m+3: carry-save compression into the redundant accumulators
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : gen_tree
    sad_tree u_sad_tree (
      .difference (difference_q[64*candidate +: 64]),
      .accumulate (~difference_first_q),
      .sum_in     (accumulate_sum_q[candidate]),
      .carry_in   (accumulate_carry_q[candidate]),
      .sum_out    (next_sum[candidate]),
      .carry_out  (next_carry[candidate])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulate_valid_q <= 1'b0;
    end else begin
      accumulate_valid_q <= difference_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid_q) begin
      accumulate_last_q <= difference_last_q;
      accumulate_context_q <= difference_context_q;
      accumulate_sum_q <= next_sum;
      accumulate_carry_q <= next_carry;
    end
  end

  // m+4: final carry-propagate adders and the legality mask
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sad_valid_q <= 1'b0;
    end else begin
      sad_valid_q <= accumulate_valid_q & accumulate_last_q;
    end
  end

  // A masked candidate gets the all-ones key, above any real cost, so its
  // unknown window data never reaches the compare.
  assign legal = accumulate_context_q ? legal_mask1 : legal_mask0;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : gen_final_adder
    logic [13:0] sad;
    assign sad = accumulate_sum_q[candidate] + accumulate_carry_q[candidate];

    always_ff @(posedge clk) begin
      if (accumulate_valid_q && accumulate_last_q) begin
        sad_key_q[candidate] <= legal[candidate] ? {1'b0, sad} : NO_KEY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid_q && accumulate_last_q) begin
      sad_context_q <= accumulate_context_q;
    end
  end

  // m+5: compare within groups of four
  for (genvar candidate = 0; candidate < 4 * GROUPS; candidate++) begin : gen_key
    if (candidate < CANDIDATES) begin : gen_real
      assign candidate_key[candidate] = sad_key_q[candidate];
    end else begin : gen_pad
      assign candidate_key[candidate] = NO_KEY;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [3:0][1:0] local_index;

    for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
      assign local_index[entry] = 2'(entry);
    end

    best_select #(.ENTRIES(4), .PAYLOAD_BITS(2)) u_best_select (
      .key          (candidate_key[4*group +: 4]),
      .payload      (local_index),
      .best_key     (group_key[group]),
      .best_payload (group_index[group])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= sad_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sad_valid_q) begin
      group_context_q <= sad_context_q;
      group_key_q <= group_key;
      group_index_q <= group_index;
    end
  end

  // m+6: compare of the group winners
  for (genvar group = 0; group < GROUPS; group++) begin : gen_winner
    assign winner_index[group] = {3'(group), group_index_q[group]};
  end

  best_select #(.ENTRIES(GROUPS), .PAYLOAD_BITS(5)) u_best_select (
    .key          (group_key_q),
    .payload      (winner_index),
    .best_key     (final_key),
    .best_payload (final_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= group_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid_q) begin
      pass_context_q <= group_context_q;
      pass_key_q <= final_key;
      pass_index_q <= final_index;
    end
  end

  assign pass_best_valid = pass_valid_q;
  assign pass_best_context = pass_context_q;
  assign pass_best_found = ~pass_key_q[14];
  assign pass_best_cost = pass_key_q[13:0];
  assign pass_best_index = pass_index_q[INDEX_BITS-1:0];

endmodule
