// Merge and filter gate: merge verdicts and filter flags, in stream order.
// Each event from the seed intake reads the flag maps and the collocated
// store in its first stage, the macros answer in the second, the flag bit and
// store word are registered in the third, and the fourth updates the verdict
// of the open block. A block's verdict goes into the queue when its merge
// list ends. COLLOC events write the store in the first stage, so a later
// SEED reads the new word. The boundary tracker takes the macros over while
// it rewrites a map, when the intake holds the stream.
module merge_filter_gate (
  input  logic        clk,
  input  logic        clk_gate,
  input  logic        reset_n,
  output logic        gate_clock_enable,
  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [58:0] event_beat,
  input  logic [2:0]  event_merge_index,
  input  logic        event_last,
  input  logic [4:0]  width,
  input  logic [4:0]  height,
  input  logic [2:0]  filter_enable,
  input  logic [4:0]  cur_bnd,
  input  logic [4:0]  ref_bnd,
  input  logic        current_map,
  input  logic        rewrite_active,
  input  logic        rewrite_map_write,
  input  logic        rewrite_store_write,
  input  logic [7:0]  rewrite_address,
  input  logic        rewrite_low_flag,
  input  logic        rewrite_high_flag,
  output logic        verdict_valid,
  input  logic        verdict_pop,
  output logic [4:0]  verdict_kept,
  output logic        verdict_temporal_kept,
  output logic [11:0] verdict_temporal_x,
  output logic [11:0] verdict_temporal_y,
  output logic        verdict_temporal_valid,
  output logic [8:0]  verdict_block_x,
  output logic [8:0]  verdict_block_y,
  output logic        verdict_clean,
  output logic        verdict_left_edge,
  output logic        verdict_right_edge,
  output logic        verdict_deblock_off,
  output logic        verdict_sao_off,
  output logic        verdict_alf_off
);

  localparam logic [1:0] EVENT_SEED   = 2'd0;
  localparam logic [1:0] EVENT_MERGE  = 2'd1;
  localparam logic [1:0] EVENT_COLLOC = 2'd2;

  localparam int VERDICT_BITS = 55;
  localparam int STAGE_BITS = 48;

  // event decode
  logic               event_seed;
  logic               event_merge;
  logic               event_colloc;
  logic [11:0]        block_x;
  logic [11:0]        boundary;
  logic [12:0]        block_right;
  logic               block_clean;
  logic               boundary_exists;
  logic               left_edge;
  logic               right_edge;
  logic               edge_flag;
  logic signed [13:0] reference_limit;
  logic signed [13:0] merge_vector_x;
  logic               merge_inside;
  logic               merge_vector_ok;
  logic [4:0]         lookup_row;
  logic [8:0]         lookup_sum;
  logic [7:0]         lookup_address;
  logic               lookup_half;
  logic               open_clean_q;
  logic signed [13:0] open_limit_q;

  // macro requests
  logic               read_current;
  logic               read_collocated;
  logic               map0_request;
  logic               map1_request;
  logic [7:0]         map_address;
  logic [127:0]       map_pattern;
  logic [127:0]       map0_write_data;
  logic [127:0]       map1_write_data;
  logic [127:0]       map0_read_data;
  logic [127:0]       map1_read_data;
  logic               store_request;
  logic               store_write;
  logic [7:0]         store_address;
  logic [63:0]        store_write_data;
  logic [63:0]        store_read_data;

  // pipeline
  logic                  stage1_valid_q;
  logic                  stage2_valid_q;
  logic                  stage3_valid_q;
  logic                  clock_enable_q;
  logic [STAGE_BITS-1:0] stage1_next;
  logic [STAGE_BITS-1:0] stage1_q;
  logic [STAGE_BITS-1:0] stage2_q;
  logic [STAGE_BITS-1:0] stage3_q;
  logic [127:0]          stage2_map_word;
  logic                  stage3_flag_q;
  logic [24:0]           stage3_store_q;

  // stage 3 fields
  logic [1:0]         stage3_kind;
  logic [2:0]         stage3_index;
  logic               stage3_last;
  logic               stage3_clean;
  logic               stage3_merge_pass;
  logic signed [13:0] stage3_limit;
  logic [23:0]        stage3_seed_fields;
  logic signed [13:0] temporal_x_wide;
  logic               temporal_kept;
  logic               merge_kept;
  logic               push;

  // verdicts
  logic [VERDICT_BITS-1:0] open_verdict_q;
  logic [VERDICT_BITS-1:0] verdict_next;
  logic [VERDICT_BITS-1:0] queue_q [8];
  logic [VERDICT_BITS-1:0] queue_head;
  logic [2:0]              write_pointer_q;
  logic [2:0]              read_pointer_q;
  logic [3:0]              count_q;

  // event decode
  assign event_seed = event_valid & (event_kind == EVENT_SEED);
  assign event_merge = event_valid & (event_kind == EVENT_MERGE);
  assign event_colloc = event_valid & (event_kind == EVENT_COLLOC);

  // SEED: clean test, virtual boundary edges, reference limit
  assign block_x = event_beat[11:0];
  assign boundary = {cur_bnd, 7'd0};
  assign block_right = {1'b0, block_x} + 13'd8;
  assign block_clean = (block_right <= {1'b0, boundary});
  assign boundary_exists = (cur_bnd != 5'd0) & (cur_bnd < width);
  assign left_edge = boundary_exists & (block_x == boundary);
  assign right_edge = boundary_exists & (block_right == {1'b0, boundary});
  assign edge_flag = left_edge | right_edge;

  // Both tests against the reference boundary become one signed compare of
  // the vector with 128 * REF - bx - 11. With REF = 0 even the padding left of
  // the picture is unclean, so the limit drops below every 12-bit vector.
  assign reference_limit = (ref_bnd == 5'd0) ? -14'sd2048 : $signed({2'd0, ref_bnd, 7'd0}) - $signed({2'd0, block_x}) - 14'sd11;

  always_ff @(posedge clk) begin
    if (event_seed) begin
      open_clean_q <= block_clean;
      open_limit_q <= reference_limit;
    end
  end

  // MERGE: source inside the picture, vector left of the reference boundary
  assign merge_vector_x = {{2{event_beat[35]}}, event_beat[35:24]};
  assign merge_inside = (event_beat[11:7] < width) & (event_beat[23:19] < height);
  assign merge_vector_ok = (merge_vector_x < open_limit_q);

  // Map word 15 * (y >> 7) + (x >> 8) for the SEED and the MERGE source alike
  assign lookup_row = event_beat[23:19];
  assign lookup_sum = {lookup_row, 4'd0} - {4'd0, lookup_row} + {5'd0, event_beat[11:8]};
  assign lookup_address = lookup_sum[7:0];
  // Every flag of one CTU is equal, so bit 0 of the CTU's half-word stands
  // for the flag at 8 * ((y >> 4) & 7) + ((x >> 4) & 7).
  assign lookup_half = event_beat[7];

  // macro requests
  assign read_current = event_merge & open_clean_q;
  assign read_collocated = event_seed & block_clean;

  // The first rewrite after a core reset also clears the collocated map, so
  // that the first picture never reads flags from before the reset.
  assign map0_request = rewrite_active ? (current_map ? rewrite_store_write : rewrite_map_write) : ((read_current & ~current_map) | (read_collocated & current_map));
  assign map1_request = rewrite_active ? (current_map ? rewrite_map_write : rewrite_store_write) : ((read_current & current_map) | (read_collocated & ~current_map));
  assign map_address = rewrite_active ? rewrite_address : lookup_address;
  assign map_pattern = {{64{rewrite_high_flag}}, {64{rewrite_low_flag}}};
  assign map0_write_data = current_map ? 128'd0 : map_pattern;
  assign map1_write_data = current_map ? map_pattern : 128'd0;

  assign store_request = rewrite_active ? rewrite_store_write : (event_colloc | event_seed);
  assign store_write = rewrite_active | event_colloc;

  always_comb begin
    if (rewrite_active) begin
      store_address = rewrite_address;
      store_write_data = 64'd0;
    end else if (event_colloc) begin
      store_address = event_beat[7:0];
      store_write_data = {39'd0, event_beat[32:8]};
    end else begin
      store_address = {event_beat[18:15], event_beat[6:3]};
      store_write_data = {39'd0, event_beat[32:8]};
    end
  end

  flag_map u_flag_map0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (map0_request),
    .write      (rewrite_active),
    .address    (map_address),
    .write_data (map0_write_data),
    .read_data  (map0_read_data)
  );

  flag_map u_flag_map1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (map1_request),
    .write      (rewrite_active),
    .address    (map_address),
    .write_data (map1_write_data),
    .read_data  (map1_read_data)
  );

  colloc_store u_colloc_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (store_request),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // stage 1, beside the macro input registers
  assign stage1_next = {
    event_kind,
    event_merge_index,
    event_last,
    event_merge ? current_map : ~current_map,
    lookup_half,
    event_merge ? open_clean_q : block_clean,
    merge_inside & merge_vector_ok,
    reference_limit,
    block_x[11:3],
    event_beat[23:15],
    block_clean,
    left_edge,
    right_edge,
    edge_flag & filter_enable[0],
    edge_flag & filter_enable[1],
    edge_flag & filter_enable[2]
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      clock_enable_q <= 1'b0;
    end else begin
      stage1_valid_q <= event_valid & ~event_colloc;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      clock_enable_q <= (event_valid & ~event_colloc) | stage1_valid_q | stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      stage1_q <= stage1_next;
    end
  end

  // stage 2, macros answer
  always_ff @(posedge clk_gate) begin
    if (stage1_valid_q) begin
      stage2_q <= stage1_q;
    end
  end

  assign stage2_map_word = stage2_q[41] ? map1_read_data : map0_read_data;

  // stage 3, flag bit and store word
  always_ff @(posedge clk_gate) begin
    if (stage2_valid_q) begin
      stage3_q <= stage2_q;
      stage3_flag_q <= stage2_map_word[{stage2_q[40], 6'd0}];
      stage3_store_q <= store_read_data[24:0];
    end
  end

  // stage 4, verdict update
  assign stage3_kind = stage3_q[47:46];
  assign stage3_index = stage3_q[45:43];
  assign stage3_last = stage3_q[42];
  assign stage3_clean = stage3_q[39];
  assign stage3_merge_pass = stage3_q[38];
  assign stage3_limit = stage3_q[37:24];
  assign stage3_seed_fields = stage3_q[23:0];

  assign temporal_x_wide = {{2{stage3_store_q[11]}}, stage3_store_q[11:0]};
  assign temporal_kept = stage3_store_q[24] & (~stage3_clean | (stage3_flag_q & (temporal_x_wide < stage3_limit)));
  assign merge_kept = ~stage3_clean | (stage3_merge_pass & stage3_flag_q);

  always_comb begin
    verdict_next = open_verdict_q;
    if (stage3_kind == EVENT_SEED) begin
      verdict_next = {5'd0, temporal_kept, stage3_store_q[11:0], stage3_store_q[23:12], stage3_store_q[24], stage3_seed_fields};
    end else if (stage3_kind == EVENT_MERGE) begin
      verdict_next[50 + stage3_index] = merge_kept;
    end
  end

  assign push = stage3_valid_q & stage3_last;

  always_ff @(posedge clk_gate) begin
    if (stage3_valid_q) begin
      open_verdict_q <= verdict_next;
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : gen_queue
    always_ff @(posedge clk_gate) begin
      if (push && write_pointer_q == entry) begin
        queue_q[entry] <= verdict_next;
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (verdict_pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      if (push && !verdict_pop) begin
        count_q <= count_q + 4'd1;
      end else if (verdict_pop && !push) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  assign queue_head = queue_q[read_pointer_q];

  assign gate_clock_enable = clock_enable_q;
  assign verdict_valid = (count_q != 4'd0);
  assign verdict_kept = queue_head[54:50];
  assign verdict_temporal_kept = queue_head[49];
  assign verdict_temporal_x = queue_head[48:37];
  assign verdict_temporal_y = queue_head[36:25];
  assign verdict_temporal_valid = queue_head[24];
  assign verdict_block_x = queue_head[23:15];
  assign verdict_block_y = queue_head[14:6];
  assign verdict_clean = queue_head[5];
  assign verdict_left_edge = queue_head[4];
  assign verdict_right_edge = queue_head[3];
  assign verdict_deblock_off = queue_head[2];
  assign verdict_sao_off = queue_head[1];
  assign verdict_alf_off = queue_head[0];

endmodule
