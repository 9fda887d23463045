// Step A: the seed intake starts a picture only after config_valid has been high since the last reset
module intake_valid (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         seed_valid,
  input  logic [95:0]  seed_data,
  input  logic         cur_valid,
  input  logic [127:0] cur_data,
  input  logic         admit_ready,
  input  logic         admit_credit,
  input  logic         config_valid,
  input  logic [4:0]   cur_bnd,
  input  logic [4:0]   ref_bnd,
  input  logic         picture_done
);
  logic seed_ready, cur_ready, admit_valid, block_admitted, intake_tag_valid, picture_start;
  logic event_valid, event_last;
  logic [11:0] admit_bx, admit_by, admit_seed_x, admit_seed_y, admit_band_y;
  logic [7:0] admit_tag, admit_first, taken_tag, intake_tag;
  logic [4:0] admit_cur_bnd, admit_ref_bnd;
  logic [511:0] admit_block;
  logic [1:0] event_kind;
  logic [58:0] event_beat;
  logic [2:0] event_merge_index;

  seed_intake u_seed_intake (.*);

  logic seen_q = 1'b0;
  always_ff @(posedge clk) begin
    if (!reset_n) seen_q <= 1'b0;
    else if (config_valid) seen_q <= 1'b1;
  end

  always_comb begin
    if (picture_start) assert (seen_q);
  end
endmodule
