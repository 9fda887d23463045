// Seed intake: parses the seed stream and collects each block's rows.
// Seed beats wait in a two-entry port buffer and are parsed one a cycle,
// in stream order. A PICTURE beat takes the last pulled configuration set
// into its buffer entry as it crosses the port, so that the set it applies
// is the one pulled before it was taken, however long it waits behind other
// beats. PICTURE goes to the boundary tracker with that set and holds the
// stream until the rewrite is done, ROW sets the band, and COLLOC, SEED and MERGE go
// on as events to the merge and filter gate. A SEED beat becomes the pending
// block, which is offered to the search side once its eight rows are present
// and the result packer grants a credit. A new SEED waits while a block is
// pending, and a beat that ends a merge list early first sends a close event.
module seed_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [95:0]  seed_data,
  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,
  output logic         admit_valid,
  input  logic         admit_ready,
  output logic [11:0]  admit_bx,
  output logic [11:0]  admit_by,
  output logic [11:0]  admit_seed_x,
  output logic [11:0]  admit_seed_y,
  output logic [7:0]   admit_tag,
  output logic [11:0]  admit_band_y,
  output logic [7:0]   admit_first,
  output logic [4:0]   admit_cur_bnd,
  output logic [4:0]   admit_ref_bnd,
  output logic [511:0] admit_block,
  output logic         block_admitted,
  input  logic         admit_credit,
  output logic [7:0]   taken_tag,
  output logic         intake_tag_valid,
  output logic [7:0]   intake_tag,
  input  logic         config_valid,
  input  logic [4:0]   pulled_width,
  input  logic [4:0]   pulled_height,
  input  logic [4:0]   pulled_step,
  input  logic [2:0]   pulled_filter_enable,
  input  logic [4:0]   cur_bnd,
  input  logic [4:0]   ref_bnd,
  output logic         picture_start,
  output logic [4:0]   picture_width,
  output logic [4:0]   picture_height,
  output logic [4:0]   picture_step,
  output logic [2:0]   picture_filter_enable,
  input  logic         picture_done,
  output logic         event_valid,
  output logic [1:0]   event_kind,
  output logic [58:0]  event_beat,
  output logic [2:0]   event_merge_index,
  output logic         event_last
);

  localparam logic [2:0] TYPE_PICTURE = 3'd0;
  localparam logic [2:0] TYPE_ROW     = 3'd1;
  localparam logic [2:0] TYPE_COLLOC  = 3'd2;
  localparam logic [2:0] TYPE_SEED    = 3'd3;
  localparam logic [2:0] TYPE_MERGE   = 3'd4;

  localparam logic [1:0] EVENT_SEED   = 2'd0;
  localparam logic [1:0] EVENT_MERGE  = 2'd1;
  localparam logic [1:0] EVENT_COLLOC = 2'd2;
  localparam logic [1:0] EVENT_CLOSE  = 2'd3;

  // seed port buffer
  logic        seed_ready_q;
  logic [61:0] head_q;
  logic [61:0] tail_q;
  logic [1:0]  count_q;
  logic [61:0] port_entry;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [61:0] head;
  logic        head_valid;
  logic [2:0]  head_type;

  // parser state
  logic        picture_hold_q;
  logic        picture_hold_next;
  logic        picture_start_q;
  logic [17:0] picture_set_q;
  logic [2:0]  merges_due_q;
  logic [2:0]  merge_index_q;
  logic [11:0] band_y_q;
  logic [7:0]  first_q;
  logic [7:0]  taken_tag_q;

  logic        event_valid_q;
  logic [1:0]  event_kind_q;
  logic [58:0] event_beat_q;
  logic [2:0]  event_merge_index_q;
  logic        event_last_q;

  logic        stream_go;
  logic        list_open;
  logic        close_list;
  logic        take_merge;
  logic        take_picture;
  logic        take_row;
  logic        take_colloc;
  logic        take_seed;
  logic        emit;
  logic [1:0]  emit_kind;
  logic        emit_last;
  logic [2:0]  seed_merges;

  // pending block
  logic        pending_valid_q;
  logic [11:0] pending_bx_q;
  logic [11:0] pending_by_q;
  logic [11:0] pending_seed_x_q;
  logic [11:0] pending_seed_y_q;
  logic [7:0]  pending_tag_q;
  logic [11:0] pending_band_y_q;
  logic [7:0]  pending_first_q;
  logic [4:0]  pending_cur_bnd_q;
  logic [4:0]  pending_ref_bnd_q;

  // current block rows
  logic         cur_ready_q;
  logic [3:0]   rows_q;
  logic [3:0]   rows_next;
  logic         row_accept;
  logic [63:0]  row_samples;
  logic [511:0] block_q;

  logic         admit;

  // seed port buffer
  assign push = seed_valid & seed_ready_q;
  // A PICTURE beat carries no field, so its entry holds the pulled set.
  always_comb begin
    port_entry = {seed_data[95:93], seed_data[58:0]};
    if (seed_data[95:93] == TYPE_PICTURE) begin
      port_entry[17:0] = {pulled_width, pulled_height, pulled_step, pulled_filter_enable};
    end
  end
  assign head = head_q;
  assign head_valid = (count_q != 2'd0);
  assign head_type = head_q[61:59];

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
    end
  end

  // The head stays in one register, so the parser decodes it without a mux.
  always_ff @(posedge clk) begin
    if (pop && count_q == 2'd2) begin
      head_q <= tail_q;
    end else if (push && (count_q == 2'd0 || (pop && count_q == 2'd1))) begin
      head_q <= port_entry;
    end
    if (push && (count_q == 2'd2 || (!pop && count_q == 2'd1))) begin
      tail_q <= port_entry;
    end
  end

  // The port also stays not ready while the tracker rewrites a map, and
  // until the first configuration pull after a core reset has completed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_ready_q <= 1'b0;
    end else begin
      seed_ready_q <= config_valid & ~picture_hold_next & (count_next != 2'd2);
    end
  end

  // beat parsing
  assign stream_go = head_valid & ~picture_hold_q;
  assign list_open = (merges_due_q != 3'd0);
  assign close_list = stream_go & list_open & (head_type != TYPE_MERGE);
  assign take_merge = stream_go & list_open & (head_type == TYPE_MERGE);
  assign take_picture = stream_go & ~list_open & (head_type == TYPE_PICTURE);
  assign take_row = stream_go & ~list_open & (head_type == TYPE_ROW);
  assign take_colloc = stream_go & ~list_open & (head_type == TYPE_COLLOC);
  assign take_seed = stream_go & ~list_open & (head_type == TYPE_SEED) & ~pending_valid_q;

  // Stray MERGE beats and reserved types are taken and dropped.
  assign pop = stream_go & ~close_list & ~(~list_open & (head_type == TYPE_SEED) & pending_valid_q);

  assign seed_merges = (head[58:56] > 3'd5) ? 3'd5 : head[58:56];

  assign emit = close_list | take_merge | take_colloc | take_seed;

  always_comb begin
    emit_kind = EVENT_COLLOC;
    emit_last = 1'b0;
    if (close_list) begin
      emit_kind = EVENT_CLOSE;
      emit_last = 1'b1;
    end else if (take_merge) begin
      emit_kind = EVENT_MERGE;
      emit_last = (merges_due_q == 3'd1);
    end else if (take_seed) begin
      emit_kind = EVENT_SEED;
      emit_last = (seed_merges == 3'd0);
    end
  end

  assign picture_hold_next = take_picture | (picture_hold_q & ~picture_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picture_hold_q <= 1'b0;
      picture_start_q <= 1'b0;
      merges_due_q <= 3'd0;
      merge_index_q <= 3'd0;
      band_y_q <= 12'd0;
      first_q <= 8'd0;
      taken_tag_q <= 8'hFF;
      event_valid_q <= 1'b0;
    end else begin
      picture_hold_q <= picture_hold_next;
      picture_start_q <= take_picture;
      event_valid_q <= emit;
      if (close_list) begin
        merges_due_q <= 3'd0;
      end else if (take_merge) begin
        merges_due_q <= merges_due_q - 3'd1;
        merge_index_q <= merge_index_q + 3'd1;
      end else if (take_seed) begin
        merges_due_q <= seed_merges;
        merge_index_q <= 3'd0;
      end
      if (take_row) begin
        band_y_q <= head[11:0];
        first_q <= head[19:12];
      end
      if (take_seed) begin
        taken_tag_q <= head[55:48];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_picture) begin
      picture_set_q <= head[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      event_kind_q <= emit_kind;
      event_beat_q <= head[58:0];
      event_merge_index_q <= merge_index_q;
      event_last_q <= emit_last;
    end
  end

  // pending block
  assign admit = pending_valid_q & rows_q[3] & admit_credit;
  assign block_admitted = admit & admit_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid_q <= 1'b0;
    end else if (take_seed) begin
      pending_valid_q <= 1'b1;
    end else if (block_admitted) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_seed) begin
      pending_bx_q <= head[11:0];
      pending_by_q <= head[23:12];
      pending_seed_x_q <= head[35:24];
      pending_seed_y_q <= head[47:36];
      pending_tag_q <= head[55:48];
      pending_band_y_q <= band_y_q;
      pending_first_q <= first_q;
      pending_cur_bnd_q <= cur_bnd;
      pending_ref_bnd_q <= ref_bnd;
    end
  end

  // current block rows, bits [9:2] of each lane
  assign row_accept = cur_valid & cur_ready_q;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      row_samples[8 * column +: 8] = cur_data[16 * column + 2 +: 8];
    end
  end

  always_comb begin
    rows_next = rows_q;
    if (block_admitted) begin
      rows_next = 4'd0;
    end else if (row_accept) begin
      rows_next = rows_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_q <= 4'd0;
      cur_ready_q <= 1'b0;
    end else begin
      rows_q <= rows_next;
      cur_ready_q <= ~rows_next[3];
    end
  end

  for (genvar row = 0; row < 8; row++) begin : gen_row
    always_ff @(posedge clk) begin
      if (row_accept && rows_q[2:0] == row) begin
        block_q[64 * row +: 64] <= row_samples;
      end
    end
  end

  assign seed_ready = seed_ready_q;
  assign cur_ready = cur_ready_q;

  assign admit_valid = admit;
  assign admit_bx = pending_bx_q;
  assign admit_by = pending_by_q;
  assign admit_seed_x = pending_seed_x_q;
  assign admit_seed_y = pending_seed_y_q;
  assign admit_tag = pending_tag_q;
  assign admit_band_y = pending_band_y_q;
  assign admit_first = pending_first_q;
  assign admit_cur_bnd = pending_cur_bnd_q;
  assign admit_ref_bnd = pending_ref_bnd_q;
  assign admit_block = block_q;

  assign taken_tag = taken_tag_q;
  assign intake_tag_valid = pending_valid_q;
  assign intake_tag = pending_tag_q;

  assign picture_start = picture_start_q;
  assign picture_width = picture_set_q[17:13];
  assign picture_height = picture_set_q[12:8];
  assign picture_step = picture_set_q[7:3];
  assign picture_filter_enable = picture_set_q[2:0];
  assign event_valid = event_valid_q;
  assign event_kind = event_kind_q;
  assign event_beat = event_beat_q;
  assign event_merge_index = event_merge_index_q;
  assign event_last = event_last_q;

endmodule
