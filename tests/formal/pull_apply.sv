// Step B: the original and the mutated config_sync, each with its boundary tracker, on shared inputs
module pull_apply #(parameter bit MUTANT = 0) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_clk,
  input  logic [4:0]  committed_width,
  input  logic [4:0]  committed_height,
  input  logic [4:0]  committed_step,
  input  logic [2:0]  committed_filter_enable,
  input  logic        commit_flag,
  input  logic        picture_start,
  output logic        commit_flag_clear,
  output logic        status_write,
  output logic [15:0] status_data,
  output logic        config_valid,
  output logic        picture_done,
  output logic [4:0]  width,
  output logic [4:0]  height,
  output logic [2:0]  filter_enable,
  output logic [4:0]  cur_bnd,
  output logic [4:0]  ref_bnd,
  output logic [5:0]  picture_count,
  output logic        current_map,
  output logic        rewrite_active,
  output logic        rewrite_map_write,
  output logic        rewrite_store_write,
  output logic [7:0]  rewrite_address,
  output logic        rewrite_low_flag,
  output logic        rewrite_high_flag
);
  logic config_pending, config_apply;
  logic [4:0] pulled_width, pulled_height, pulled_step;
  logic [2:0] pulled_filter_enable;

  if (MUTANT) begin : gen_mutant
    config_sync_mutant u_config_sync (.*, .status_cur(cur_bnd), .status_ref(ref_bnd), .status_pictures(picture_count));
  end else begin : gen_original
    config_sync u_config_sync (.*, .status_cur(cur_bnd), .status_ref(ref_bnd), .status_pictures(picture_count));
  end
  boundary_tracker u_boundary_tracker (.*);
endmodule

module pull_apply_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_clk,
  input  logic [4:0]  committed_width,
  input  logic [4:0]  committed_height,
  input  logic [4:0]  committed_step,
  input  logic [2:0]  committed_filter_enable,
  input  logic        commit_flag,
  input  logic        picture_start
);
  localparam int BITS = 1 + 1 + 16 + 1 + 1 + 5 + 5 + 3 + 5 + 5 + 6 + 1 + 1 + 1 + 1 + 8 + 1 + 1;
  logic [BITS-1:0] original, mutant;

  pull_apply #(.MUTANT(0)) u_original (.*,
    .commit_flag_clear (original[0]), .status_write (original[1]), .status_data (original[17:2]),
    .config_valid (original[18]), .picture_done (original[19]), .width (original[24:20]),
    .height (original[29:25]), .filter_enable (original[32:30]), .cur_bnd (original[37:33]),
    .ref_bnd (original[42:38]), .picture_count (original[48:43]), .current_map (original[49]),
    .rewrite_active (original[50]), .rewrite_map_write (original[51]), .rewrite_store_write (original[52]),
    .rewrite_address (original[60:53]), .rewrite_low_flag (original[61]), .rewrite_high_flag (original[62]));

  pull_apply #(.MUTANT(1)) u_mutant (.*,
    .commit_flag_clear (mutant[0]), .status_write (mutant[1]), .status_data (mutant[17:2]),
    .config_valid (mutant[18]), .picture_done (mutant[19]), .width (mutant[24:20]),
    .height (mutant[29:25]), .filter_enable (mutant[32:30]), .cur_bnd (mutant[37:33]),
    .ref_bnd (mutant[42:38]), .picture_count (mutant[48:43]), .current_map (mutant[49]),
    .rewrite_active (mutant[50]), .rewrite_map_write (mutant[51]), .rewrite_store_write (mutant[52]),
    .rewrite_address (mutant[60:53]), .rewrite_low_flag (mutant[61]), .rewrite_high_flag (mutant[62]));

  // the seed intake's guarantee, proven in intake_valid
  logic seen_q = 1'b0;
  always_ff @(posedge clk) begin
    if (!reset_n) seen_q <= 1'b0;
    else if (original[18]) seen_q <= 1'b1;
  end

  always_comb begin
    if (picture_start) assume (seen_q);
    assert (original == mutant);
  end
endmodule
