module brezice_gdr #(
  parameter int CANDIDATES = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [255:0] fetch_data,
  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [95:0]  seed_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         filter_valid,
  input  logic         filter_ready,
  output logic [31:0]  filter_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_start,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic         ring_out_start,
  output logic [7:0]   ring_out_data,
  input  logic         ring_scan_in,
  output logic         ring_scan_out
);

  // resets
  logic reset_n;
  logic ring_reset_n;

  reset_synchronizer u_sync_rst (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (reset_n)
  );

  reset_synchronizer u_sync_ring_rst (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .sync_reset_n  (ring_reset_n)
  );

  // ring and configuration
  logic [4:0]  cur_bnd;
  logic [4:0]  ref_bnd;
  logic [5:0]  picture_count;
  logic [4:0]  committed_width;
  logic [4:0]  committed_height;
  logic [4:0]  committed_step;
  logic [2:0]  committed_filter_enable;
  logic        commit_flag;
  logic        commit_flag_clear;
  logic        status_write;
  logic [15:0] status_data;
  logic        config_valid;
  logic [4:0]  pulled_width;
  logic [4:0]  pulled_height;
  logic [4:0]  pulled_step;
  logic [2:0]  pulled_filter_enable;

  ring_node u_ring_node (
    .ring_clk                (ring_clk),
    .ring_reset_n            (ring_reset_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_ready           (ring_in_ready),
    .ring_in_start           (ring_in_start),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_ready          (ring_out_ready),
    .ring_out_start          (ring_out_start),
    .ring_out_data           (ring_out_data),
    .committed_width         (committed_width),
    .committed_height        (committed_height),
    .committed_step          (committed_step),
    .committed_filter_enable (committed_filter_enable),
    .commit_flag             (commit_flag),
    .commit_flag_clear       (commit_flag_clear),
    .status_write            (status_write),
    .status_data             (status_data)
  );

  config_sync u_config_sync (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .ring_clk                (ring_clk),
    .committed_width         (committed_width),
    .committed_height        (committed_height),
    .committed_step          (committed_step),
    .committed_filter_enable (committed_filter_enable),
    .commit_flag             (commit_flag),
    .commit_flag_clear       (commit_flag_clear),
    .status_write            (status_write),
    .status_data             (status_data),
    .config_valid            (config_valid),
    .pulled_width            (pulled_width),
    .pulled_height           (pulled_height),
    .pulled_step             (pulled_step),
    .pulled_filter_enable    (pulled_filter_enable),
    .status_cur              (cur_bnd),
    .status_ref              (ref_bnd),
    .status_pictures         (picture_count)
  );

  // picture state
  logic        picture_start;
  logic        picture_done;
  logic [4:0]  picture_width;
  logic [4:0]  picture_height;
  logic [4:0]  picture_step;
  logic [2:0]  picture_filter_enable;
  logic [4:0]  width;
  logic [4:0]  height;
  logic [2:0]  filter_enable;
  logic        current_map;
  logic        rewrite_active;
  logic        rewrite_map_write;
  logic        rewrite_store_write;
  logic [7:0]  rewrite_address;
  logic        rewrite_low_flag;
  logic        rewrite_high_flag;

  boundary_tracker u_boundary_tracker (
    .clk                  (clk),
    .reset_n              (reset_n),
    .picture_start        (picture_start),
    .picture_done         (picture_done),
    .picture_width         (picture_width),
    .picture_height        (picture_height),
    .picture_step          (picture_step),
    .picture_filter_enable (picture_filter_enable),
    .width                (width),
    .height               (height),
    .filter_enable        (filter_enable),
    .cur_bnd              (cur_bnd),
    .ref_bnd              (ref_bnd),
    .picture_count        (picture_count),
    .current_map          (current_map),
    .rewrite_active       (rewrite_active),
    .rewrite_map_write    (rewrite_map_write),
    .rewrite_store_write  (rewrite_store_write),
    .rewrite_address      (rewrite_address),
    .rewrite_low_flag     (rewrite_low_flag),
    .rewrite_high_flag    (rewrite_high_flag)
  );

  // seed intake
  logic         admit_valid;
  logic         admit_ready;
  logic [11:0]  admit_bx;
  logic [11:0]  admit_by;
  logic [11:0]  admit_seed_x;
  logic [11:0]  admit_seed_y;
  logic [7:0]   admit_tag;
  logic [11:0]  admit_band_y;
  logic [7:0]   admit_first;
  logic [4:0]   admit_cur_bnd;
  logic [4:0]   admit_ref_bnd;
  logic [511:0] admit_block;
  logic         block_admitted;
  logic         admit_credit;
  logic [7:0]   taken_tag;
  logic         intake_tag_valid;
  logic [7:0]   intake_tag;
  logic         event_valid;
  logic [1:0]   event_kind;
  logic [58:0]  event_beat;
  logic [2:0]   event_merge_index;
  logic         event_last;

  seed_intake u_seed_intake (
    .clk               (clk),
    .reset_n           (reset_n),
    .seed_valid        (seed_valid),
    .seed_ready        (seed_ready),
    .seed_data         (seed_data),
    .cur_valid         (cur_valid),
    .cur_ready         (cur_ready),
    .cur_data          (cur_data),
    .admit_valid       (admit_valid),
    .admit_ready       (admit_ready),
    .admit_bx          (admit_bx),
    .admit_by          (admit_by),
    .admit_seed_x      (admit_seed_x),
    .admit_seed_y      (admit_seed_y),
    .admit_tag         (admit_tag),
    .admit_band_y      (admit_band_y),
    .admit_first       (admit_first),
    .admit_cur_bnd     (admit_cur_bnd),
    .admit_ref_bnd     (admit_ref_bnd),
    .admit_block       (admit_block),
    .block_admitted    (block_admitted),
    .admit_credit      (admit_credit),
    .taken_tag         (taken_tag),
    .intake_tag_valid  (intake_tag_valid),
    .intake_tag        (intake_tag),
    .config_valid      (config_valid),
    .pulled_width      (pulled_width),
    .pulled_height     (pulled_height),
    .pulled_step       (pulled_step),
    .pulled_filter_enable (pulled_filter_enable),
    .cur_bnd           (cur_bnd),
    .ref_bnd           (ref_bnd),
    .picture_start     (picture_start),
    .picture_width     (picture_width),
    .picture_height    (picture_height),
    .picture_step      (picture_step),
    .picture_filter_enable (picture_filter_enable),
    .picture_done      (picture_done),
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_beat        (event_beat),
    .event_merge_index (event_merge_index),
    .event_last        (event_last)
  );

  // merge and filter gate
  logic        clk_gate;
  logic        gate_clock_enable;
  logic        verdict_valid;
  logic        verdict_pop;
  logic [4:0]  verdict_kept;
  logic        verdict_temporal_kept;
  logic [11:0] verdict_temporal_x;
  logic [11:0] verdict_temporal_y;
  logic        verdict_temporal_valid;
  logic [8:0]  verdict_block_x;
  logic [8:0]  verdict_block_y;
  logic        verdict_clean;
  logic        verdict_left_edge;
  logic        verdict_right_edge;
  logic        verdict_deblock_off;
  logic        verdict_sao_off;
  logic        verdict_alf_off;

  clock_gate u_cg_gate (
    .clk_in      (clk),
    .enable      (gate_clock_enable | ~reset_n),
    .test_enable (scan_en),
    .clk_out     (clk_gate)
  );

  merge_filter_gate u_merge_filter_gate (
    .clk                    (clk),
    .clk_gate               (clk_gate),
    .reset_n                (reset_n),
    .gate_clock_enable      (gate_clock_enable),
    .event_valid            (event_valid),
    .event_kind             (event_kind),
    .event_beat             (event_beat),
    .event_merge_index      (event_merge_index),
    .event_last             (event_last),
    .width                  (width),
    .height                 (height),
    .filter_enable          (filter_enable),
    .cur_bnd                (cur_bnd),
    .ref_bnd                (ref_bnd),
    .current_map            (current_map),
    .rewrite_active         (rewrite_active),
    .rewrite_map_write      (rewrite_map_write),
    .rewrite_store_write    (rewrite_store_write),
    .rewrite_address        (rewrite_address),
    .rewrite_low_flag       (rewrite_low_flag),
    .rewrite_high_flag      (rewrite_high_flag),
    .verdict_valid          (verdict_valid),
    .verdict_pop            (verdict_pop),
    .verdict_kept           (verdict_kept),
    .verdict_temporal_kept  (verdict_temporal_kept),
    .verdict_temporal_x     (verdict_temporal_x),
    .verdict_temporal_y     (verdict_temporal_y),
    .verdict_temporal_valid (verdict_temporal_valid),
    .verdict_block_x        (verdict_block_x),
    .verdict_block_y        (verdict_block_y),
    .verdict_clean          (verdict_clean),
    .verdict_left_edge      (verdict_left_edge),
    .verdict_right_edge     (verdict_right_edge),
    .verdict_deblock_off    (verdict_deblock_off),
    .verdict_sao_off        (verdict_sao_off),
    .verdict_alf_off        (verdict_alf_off)
  );

  // search side (done_* from whichever unit drives them)
  logic        done_valid;
  logic [11:0] done_x;
  logic [11:0] done_y;
  logic [13:0] done_cost;
  logic        done_no_legal;
  logic        done_clamped;
  logic        done_clean;

  // search side
  logic         fill_clock_enable;
  logic         read_clock_enable;
  logic         cur_clock_enable;
  logic         search_clock_enable;
  logic         clk_fill;
  logic         clk_read;
  logic         clk_cur;
  logic         clk_search;
  logic [7:0]   fill_strip;
  logic [3:0]   search_tag_valid;
  logic [31:0]  search_tag;
  logic         read_enable;
  logic         read_first;
  logic         read_last;
  logic         read_context;
  logic [6:0]   read_row;
  logic [3:0]   read_group;
  logic         read_data_valid;
  logic         read_data_first;
  logic         read_data_last;
  logic         read_data_context;
  logic [511:0] read_data;
  logic [2:0]   segment_offset;
  logic         segment_step2;
  logic [63:0]  segment_block_row;
  logic         check_load;
  logic         check_context;
  logic [11:0]  check_bx;
  logic [11:0]  check_by;
  logic [11:0]  check_seed_x;
  logic [11:0]  check_seed_y;
  logic [7:0]   check_tag;
  logic [11:0]  check_band_y;
  logic [7:0]   check_first;
  logic [4:0]   check_cur_bnd;
  logic [4:0]   check_ref_bnd;
  logic [29:0]  seed_center_x;
  logic [29:0]  seed_center_y;
  logic [1:0]   block_clean;
  logic [1:0]   block_no_legal;
  logic [1:0]   block_clamped;
  logic         mask_start;
  logic         mask_context;
  logic         mask_step2;
  logic [14:0]  mask_x0;
  logic [14:0]  mask_y;
  logic [CANDIDATES-1:0] legal_mask0;
  logic [CANDIDATES-1:0] legal_mask1;
  logic         pass_best_valid;
  logic         pass_best_context;
  logic         pass_best_found;
  logic [13:0]  pass_best_cost;
  logic [((CANDIDATES > 16) ? 5 : 4)-1:0] pass_best_index;

  // coarse gates of the search side
  clock_gate u_cg_fill (
    .clk_in      (clk),
    .enable      (fill_clock_enable | ~reset_n),
    .test_enable (scan_en),
    .clk_out     (clk_fill)
  );

  clock_gate u_cg_read (
    .clk_in      (clk),
    .enable      (read_clock_enable | ~reset_n),
    .test_enable (scan_en),
    .clk_out     (clk_read)
  );

  clock_gate u_cg_cur (
    .clk_in      (clk),
    .enable      (cur_clock_enable | ~reset_n),
    .test_enable (scan_en),
    .clk_out     (clk_cur)
  );

  clock_gate u_cg_search (
    .clk_in      (clk),
    .enable      (search_clock_enable | ~reset_n),
    .test_enable (scan_en),
    .clk_out     (clk_search)
  );

  window_buffer u_window_buffer (
    .clk               (clk),
    .clk_read          (clk_read),
    .clk_fill          (clk_fill),
    .reset_n           (reset_n),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_data        (fetch_data),
    .fill_clock_enable (fill_clock_enable),
    .taken_tag         (taken_tag),
    .intake_tag_valid  (intake_tag_valid),
    .intake_tag        (intake_tag),
    .search_tag_valid  (search_tag_valid),
    .search_tag        (search_tag),
    .fill_strip        (fill_strip),
    .read_enable       (read_enable),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_context      (read_context),
    .read_row          (read_row),
    .read_group        (read_group),
    .read_data_valid   (read_data_valid),
    .read_data_first   (read_data_first),
    .read_data_last    (read_data_last),
    .read_data_context (read_data_context),
    .read_data         (read_data)
  );

  pass_sequencer #(.CANDIDATES(CANDIDATES)) u_pass_sequencer (
    .clk                 (clk),
    .clk_cur             (clk_cur),
    .reset_n             (reset_n),
    .admit_valid         (admit_valid),
    .admit_ready         (admit_ready),
    .admit_bx            (admit_bx),
    .admit_by            (admit_by),
    .admit_seed_x        (admit_seed_x),
    .admit_seed_y        (admit_seed_y),
    .admit_tag           (admit_tag),
    .admit_band_y        (admit_band_y),
    .admit_first         (admit_first),
    .admit_cur_bnd       (admit_cur_bnd),
    .admit_ref_bnd       (admit_ref_bnd),
    .admit_block         (admit_block),
    .cur_clock_enable    (cur_clock_enable),
    .search_clock_enable (search_clock_enable),
    .read_clock_enable   (read_clock_enable),
    .done_valid          (done_valid),
    .done_x              (done_x),
    .done_y              (done_y),
    .done_cost           (done_cost),
    .done_no_legal       (done_no_legal),
    .done_clamped        (done_clamped),
    .done_clean          (done_clean),
    .check_load          (check_load),
    .check_context       (check_context),
    .check_bx            (check_bx),
    .check_by            (check_by),
    .check_seed_x        (check_seed_x),
    .check_seed_y        (check_seed_y),
    .check_tag           (check_tag),
    .check_band_y        (check_band_y),
    .check_first         (check_first),
    .check_cur_bnd       (check_cur_bnd),
    .check_ref_bnd       (check_ref_bnd),
    .seed_center_x       (seed_center_x),
    .seed_center_y       (seed_center_y),
    .block_clean         (block_clean),
    .block_no_legal      (block_no_legal),
    .block_clamped       (block_clamped),
    .mask_start          (mask_start),
    .mask_context        (mask_context),
    .mask_step2          (mask_step2),
    .mask_x0             (mask_x0),
    .mask_y              (mask_y),
    .fill_strip          (fill_strip),
    .search_tag_valid    (search_tag_valid),
    .search_tag          (search_tag),
    .read_enable         (read_enable),
    .read_first          (read_first),
    .read_last           (read_last),
    .read_context        (read_context),
    .read_row            (read_row),
    .read_group          (read_group),
    .segment_offset      (segment_offset),
    .segment_step2       (segment_step2),
    .segment_block_row   (segment_block_row),
    .pass_best_valid     (pass_best_valid),
    .pass_best_context   (pass_best_context),
    .pass_best_found     (pass_best_found),
    .pass_best_cost      (pass_best_cost),
    .pass_best_index     (pass_best_index)
  );

  search_array #(.CANDIDATES(CANDIDATES)) u_search_array (
    .clk               (clk_search),
    .reset_n           (reset_n),
    .segment_valid     (read_data_valid),
    .segment_first     (read_data_first),
    .segment_last      (read_data_last),
    .segment_context   (read_data_context),
    .segment_data      (read_data),
    .segment_offset    (segment_offset),
    .segment_step2     (segment_step2),
    .segment_block_row (segment_block_row),
    .legal_mask0       (legal_mask0),
    .legal_mask1       (legal_mask1),
    .pass_best_valid   (pass_best_valid),
    .pass_best_context (pass_best_context),
    .pass_best_found   (pass_best_found),
    .pass_best_cost    (pass_best_cost),
    .pass_best_index   (pass_best_index)
  );

  constraint_checker #(.CANDIDATES(CANDIDATES)) u_constraint_checker (
    .clk            (clk),
    .reset_n        (reset_n),
    .check_load     (check_load),
    .check_context  (check_context),
    .check_bx       (check_bx),
    .check_by       (check_by),
    .check_seed_x   (check_seed_x),
    .check_seed_y   (check_seed_y),
    .check_tag      (check_tag),
    .check_band_y   (check_band_y),
    .check_first    (check_first),
    .check_cur_bnd  (check_cur_bnd),
    .check_ref_bnd  (check_ref_bnd),
    .seed_center_x  (seed_center_x),
    .seed_center_y  (seed_center_y),
    .block_clean    (block_clean),
    .block_no_legal (block_no_legal),
    .block_clamped  (block_clamped),
    .mask_start     (mask_start),
    .mask_context   (mask_context),
    .mask_step2     (mask_step2),
    .mask_x0        (mask_x0),
    .mask_y         (mask_y),
    .legal_mask0    (legal_mask0),
    .legal_mask1    (legal_mask1)
  );

  // results
  result_packer u_result_packer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .done_valid             (done_valid),
    .done_x                 (done_x),
    .done_y                 (done_y),
    .done_cost              (done_cost),
    .done_no_legal          (done_no_legal),
    .done_clamped           (done_clamped),
    .done_clean             (done_clean),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_data            (result_data),
    .filter_valid           (filter_valid),
    .filter_ready           (filter_ready),
    .filter_data            (filter_data),
    .verdict_valid          (verdict_valid),
    .verdict_pop            (verdict_pop),
    .verdict_kept           (verdict_kept),
    .verdict_temporal_kept  (verdict_temporal_kept),
    .verdict_temporal_x     (verdict_temporal_x),
    .verdict_temporal_y     (verdict_temporal_y),
    .verdict_temporal_valid (verdict_temporal_valid),
    .verdict_block_x        (verdict_block_x),
    .verdict_block_y        (verdict_block_y),
    .verdict_clean          (verdict_clean),
    .verdict_left_edge      (verdict_left_edge),
    .verdict_right_edge     (verdict_right_edge),
    .verdict_deblock_off    (verdict_deblock_off),
    .verdict_sao_off        (verdict_sao_off),
    .verdict_alf_off        (verdict_alf_off),
    .block_admitted         (block_admitted),
    .admit_credit           (admit_credit)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;
  assign ring_scan_out = 1'b0;

endmodule
