// Two search contexts that take turns in 9-cycle slots: eight row reads and
// one cycle left to the fill. A context runs PASSES passes of its block, each
// centered on the running best, and the next block of a context is admitted
// while its last pass is still in the search array, so it starts in the very
// next slot. Blocks start in admission order, only once strip T is complete,
// and each block reports its result two slots after its last pass began.
module pass_sequencer #(
  parameter int CANDIDATES = 16,
  parameter int INDEX_BITS = (CANDIDATES > 16) ? 5 : 4
) (
  input  logic                  clk,
  input  logic                  clk_cur,
  input  logic                  reset_n,

  input  logic                  admit_valid,
  output logic                  admit_ready,
  input  logic [11:0]           admit_bx,
  input  logic [11:0]           admit_by,
  input  logic [11:0]           admit_seed_x,
  input  logic [11:0]           admit_seed_y,
  input  logic [7:0]            admit_tag,
  input  logic [11:0]           admit_band_y,
  input  logic [7:0]            admit_first,
  input  logic [4:0]            admit_cur_bnd,
  input  logic [4:0]            admit_ref_bnd,
  input  logic [511:0]          admit_block,

  output logic                  cur_clock_enable,
  output logic                  search_clock_enable,
  output logic                  read_clock_enable,

  output logic                  done_valid,
  output logic [11:0]           done_x,
  output logic [11:0]           done_y,
  output logic [13:0]           done_cost,
  output logic                  done_no_legal,
  output logic                  done_clamped,
  output logic                  done_clean,

  output logic                  check_load,
  output logic                  check_context,
  output logic [11:0]           check_bx,
  output logic [11:0]           check_by,
  output logic [11:0]           check_seed_x,
  output logic [11:0]           check_seed_y,
  output logic [7:0]            check_tag,
  output logic [11:0]           check_band_y,
  output logic [7:0]            check_first,
  output logic [4:0]            check_cur_bnd,
  output logic [4:0]            check_ref_bnd,
  input  logic [29:0]           seed_center_x,
  input  logic [29:0]           seed_center_y,
  input  logic [1:0]            block_clean,
  input  logic [1:0]            block_no_legal,
  input  logic [1:0]            block_clamped,
  output logic                  mask_start,
  output logic                  mask_context,
  output logic                  mask_step2,
  output logic [14:0]           mask_x0,
  output logic [14:0]           mask_y,

  input  logic [7:0]            fill_strip,
  output logic [3:0]            search_tag_valid,
  output logic [31:0]           search_tag,
  output logic                  read_enable,
  output logic                  read_first,
  output logic                  read_last,
  output logic                  read_context,
  output logic [6:0]            read_row,
  output logic [3:0]            read_group,

  output logic [2:0]            segment_offset,
  output logic                  segment_step2,
  output logic [63:0]           segment_block_row,
  input  logic                  pass_best_valid,
  input  logic                  pass_best_context,
  input  logic                  pass_best_found,
  input  logic [13:0]           pass_best_cost,
  input  logic [INDEX_BITS-1:0] pass_best_index
);

  localparam int HALF = CANDIDATES / 2;
  localparam int PASSES = (64 + CANDIDATES - 1) / CANDIDATES;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [14:0] SPAN_STEP1 = 15'(HALF);
  localparam logic [14:0] SPAN_STEP2 = 15'(2 * HALF);

  // slot counter
  logic [3:0]  phase_q;
  logic        owner_q;
  logic [3:0]  phase_next;
  logic        owner_next;
  logic        slot_end;
  logic        decide_time;

  // admission
  logic        admit_ready_q;
  logic        admit_context_q;
  logic        cur_clock_enable_q;
  logic        take;
  logic [1:0]  take_into;
  logic [1:0]  load_into;
  logic [1:0]  loaded_next;
  logic        prefer_first;
  logic        ready_next;
  logic        context_next;
  logic        next_ticket_q;
  logic        start_ticket_q;
  logic        check_load_q;
  logic        check_context_q;

  // context state
  logic [1:0]        loaded_q;
  logic [1:0]        running_q;
  logic [1:0]        settle_load_q;
  logic [1:0]        settle_clamp_q;
  logic [1:0]        ticket_q;
  logic [1:0][2:0]   pass_q;
  logic [1:0][11:0]  bx_q;
  logic [1:0][11:0]  by_q;
  logic [1:0][11:0]  seed_x_q;
  logic [1:0][11:0]  seed_y_q;
  logic [1:0][7:0]   tag_q;
  logic [1:0][11:0]  band_y_q;
  logic [1:0][7:0]   first_q;
  logic [1:0][4:0]   cur_bnd_q;
  logic [1:0][4:0]   ref_bnd_q;
  logic [1:0][511:0] block_q;
  logic [1:0][14:0]  center_x_q;
  logic [1:0][14:0]  center_y_q;
  logic [1:0]        best_valid_q;
  logic [1:0][14:0]  best_x_q;
  logic [1:0][14:0]  best_y_q;
  logic [1:0][13:0]  best_cost_q;
  logic [1:0]        retire_valid_q;
  logic [1:0][11:0]  retire_bx_q;
  logic [1:0][11:0]  retire_by_q;
  logic [1:0][11:0]  retire_seed_x_q;
  logic [1:0][11:0]  retire_seed_y_q;
  logic [1:0][7:0]   retire_tag_q;
  logic [1:0]        retire_no_legal_q;
  logic [1:0]        retire_clamped_q;
  logic [1:0]        retire_clean_q;

  logic [1:0]        decide;
  logic [1:0]        release_now;
  logic [1:0]        start;
  logic [1:0]        strip_ready;
  logic [1:0]        result_here;
  logic [1:0]        better;
  logic [1:0][14:0]  found_x;
  logic [1:0][14:0]  found_y;

  // pass setup
  logic        setup_context;
  logic        setup_go;
  logic [2:0]  setup_pass;
  logic        setup_step2;
  logic [14:0] setup_dy;
  logic [14:0] setup_x0;
  logic [14:0] setup_y;
  logic [6:0]  setup_column;
  logic [11:0] setup_band_y;
  logic [7:0]  setup_first;

  // read requests and side band
  logic        read_enable_q;
  logic        read_first_q;
  logic        read_last_q;
  logic        read_context_q;
  logic [6:0]  read_row_q;
  logic [3:0]  read_group_q;
  logic [2:0]  read_offset_q;
  logic        read_step2_q;
  logic [2:0]  read_index_q;
  logic        side1_valid_q;
  logic        side1_context_q;
  logic [2:0]  side1_index_q;
  logic [2:0]  side1_offset_q;
  logic        side1_step2_q;
  logic        side2_valid_q;
  logic        side2_context_q;
  logic [2:0]  side2_index_q;
  logic [2:0]  side2_offset_q;
  logic        side2_step2_q;
  logic [511:0] side_block;
  logic [63:0] segment_block_row_q;
  logic [7:2]  active_q;
  logic        read_clock_enable_q;
  logic        search_clock_enable_q;

  // checker requests
  logic        mask_start_q;
  logic        mask_context_q;
  logic        mask_step2_q;
  logic [14:0] mask_x0_q;
  logic [14:0] mask_y_q;

  // results
  logic        done_context;
  logic        done_go;
  logic        done_valid_q;
  logic [11:0] done_x_q;
  logic [11:0] done_y_q;
  logic [13:0] done_cost_q;
  logic        done_no_legal_q;
  logic        done_clamped_q;
  logic        done_clean_q;
  logic [14:0] vector_x;
  logic [14:0] vector_y;

  // vertical offset of pass k; passes 0 to 2 step by 2, the others by 1
  logic [7:0][14:0] pass_dy;

  assign pass_dy = {15'd0, 15'd1, -15'd2, 15'd3, -15'd1, 15'd2, -15'd4, 15'd0};

  // Slot counter. Context 0 reads in phases 0 to 7 of its own slots and
  // context 1 in the other slots; phase 8 is left to the fill.
  assign slot_end = (phase_q == 4'd8);
  assign decide_time = (phase_q == 4'd7);
  assign phase_next = slot_end ? 4'd0 : phase_q + 4'd1;
  assign owner_next = slot_end ? ~owner_q : owner_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= 4'd0;
      owner_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      owner_q <= owner_next;
    end
  end

  // Admission. A block taken at least three edges before its context's
  // decision edge starts in the next slot of that context, so an empty
  // context whose decision comes sooner is preferred.
  assign take = admit_valid & admit_ready_q;
  assign take_into[0] = take & ~admit_context_q;
  assign take_into[1] = take & admit_context_q;
  assign load_into[0] = admit_ready_q & ~admit_context_q;
  assign load_into[1] = admit_ready_q & admit_context_q;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_context_events
    logic [7:0] strip_margin;
    assign decide[slot] = (owner_q != 1'(slot)) & decide_time;
    assign release_now[slot] = (owner_q == 1'(slot)) & slot_end & running_q[slot] & (pass_q[slot] == LAST_PASS);
    assign strip_margin = fill_strip - tag_q[slot];
    assign strip_ready[slot] = ~strip_margin[7] & (strip_margin != 8'd0);
    assign start[slot] = decide[slot] & loaded_q[slot] & ~running_q[slot] & ~settle_load_q[slot] & ~settle_clamp_q[slot] & strip_ready[slot] & (ticket_q[slot] == start_ticket_q);
    assign loaded_next[slot] = (loaded_q[slot] & ~release_now[slot]) | take_into[slot];
  end

  assign prefer_first = owner_next ? (phase_next <= 4'd4) : (phase_next >= 4'd5);
  assign ready_next = admit_valid & ~take & ~(loaded_next[0] & loaded_next[1]);
  assign context_next = (loaded_next[0] | loaded_next[1]) ? loaded_next[0] : ~prefer_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admit_ready_q <= 1'b0;
      cur_clock_enable_q <= 1'b0;
      admit_context_q <= 1'b0;
      next_ticket_q <= 1'b0;
      start_ticket_q <= 1'b0;
      check_load_q <= 1'b0;
    end else begin
      admit_ready_q <= ready_next;
      cur_clock_enable_q <= ready_next;
      admit_context_q <= context_next;
      check_load_q <= take;
      if (take) begin
        next_ticket_q <= ~next_ticket_q;
      end
      if (|start) begin
        start_ticket_q <= ~start_ticket_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      check_context_q <= admit_context_q;
    end
  end

  assign admit_ready = admit_ready_q;
  assign cur_clock_enable = cur_clock_enable_q;

  // context control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded_q <= 2'b00;
      running_q <= 2'b00;
      settle_load_q <= 2'b00;
      settle_clamp_q <= 2'b00;
      retire_valid_q <= 2'b00;
      best_valid_q <= 2'b00;
    end else begin
      loaded_q <= loaded_next;
      settle_load_q <= take_into;
      settle_clamp_q <= settle_load_q;
      for (int slot = 0; slot < 2; slot++) begin
        if (start[slot]) begin
          running_q[slot] <= 1'b1;
        end else if (release_now[slot]) begin
          running_q[slot] <= 1'b0;
        end
        if (release_now[slot]) begin
          retire_valid_q[slot] <= 1'b1;
        end else if (done_go && done_context == 1'(slot)) begin
          retire_valid_q[slot] <= 1'b0;
        end
        if (better[slot]) begin
          best_valid_q[slot] <= 1'b1;
        end else if (done_go && done_context == 1'(slot)) begin
          best_valid_q[slot] <= 1'b0;
        end
      end
    end
  end

  // Block fields. A ready context copies the offered block in every ready
  // cycle, because admit_valid stays high until the take, and so the wide
  // enables come from flops alone.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load_into[slot]) begin
        ticket_q[slot] <= next_ticket_q;
        bx_q[slot] <= admit_bx;
        by_q[slot] <= admit_by;
        seed_x_q[slot] <= admit_seed_x;
        seed_y_q[slot] <= admit_seed_y;
        tag_q[slot] <= admit_tag;
        band_y_q[slot] <= admit_band_y;
        first_q[slot] <= admit_first;
        cur_bnd_q[slot] <= admit_cur_bnd;
        ref_bnd_q[slot] <= admit_ref_bnd;
      end
    end
  end

  always_ff @(posedge clk_cur) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load_into[slot]) begin
        block_q[slot] <= admit_block;
      end
    end
  end

  assign check_load = check_load_q;
  assign check_context = check_context_q;
  assign check_bx = bx_q[check_context_q];
  assign check_by = by_q[check_context_q];
  assign check_seed_x = seed_x_q[check_context_q];
  assign check_seed_y = seed_y_q[check_context_q];
  assign check_tag = tag_q[check_context_q];
  assign check_band_y = band_y_q[check_context_q];
  assign check_first = first_q[check_context_q];
  assign check_cur_bnd = cur_bnd_q[check_context_q];
  assign check_ref_bnd = ref_bnd_q[check_context_q];

  // Pass loop, m+7: running best and next center. The pass result of a
  // context arrives on its decision edge, which is also where a new block
  // loads its clamped seed as the first center.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_best
    logic [2:0]  pass;
    logic        step2;
    logic [14:0] step_offset;
    logic [14:0] index_offset;

    assign pass = pass_q[slot];
    assign step2 = (pass < 3'd3);
    assign index_offset = 15'(pass_best_index) - 15'(HALF);
    assign step_offset = step2 ? {index_offset[13:0], 1'b0} : index_offset;
    assign found_x[slot] = center_x_q[slot] + step_offset;
    assign result_here[slot] = pass_best_valid & (pass_best_context == 1'(slot));
    assign better[slot] = result_here[slot] & pass_best_found & (~best_valid_q[slot] | (pass_best_cost < best_cost_q[slot]));

    assign found_y[slot] = center_y_q[slot] + pass_dy[pass];
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (start[slot]) begin
        center_x_q[slot] <= seed_center_x[15*slot +: 15];
        center_y_q[slot] <= seed_center_y[15*slot +: 15];
      end else if (better[slot]) begin
        center_x_q[slot] <= found_x[slot];
        center_y_q[slot] <= found_y[slot];
      end
      if (better[slot]) begin
        best_x_q[slot] <= found_x[slot];
        best_y_q[slot] <= found_y[slot];
        best_cost_q[slot] <= pass_best_cost;
      end
      if (start[slot]) begin
        pass_q[slot] <= 3'd0;
      end else if (decide[slot] && running_q[slot]) begin
        pass_q[slot] <= pass_q[slot] + 3'd1;
      end
    end
  end

  // the block leaves its fields once its last row was read
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (release_now[slot]) begin
        retire_bx_q[slot] <= bx_q[slot];
        retire_by_q[slot] <= by_q[slot];
        retire_seed_x_q[slot] <= seed_x_q[slot];
        retire_seed_y_q[slot] <= seed_y_q[slot];
        retire_tag_q[slot] <= tag_q[slot];
        retire_no_legal_q[slot] <= block_no_legal[slot];
        retire_clamped_q[slot] <= block_clamped[slot];
        retire_clean_q[slot] <= block_clean[slot];
      end
    end
  end

  assign search_tag_valid = {retire_valid_q, loaded_q};
  assign search_tag = {retire_tag_q, tag_q};

  // Pass loop, m+8: window group, offset and row of the first read. The
  // window column of picture column x is (x + 32 * FIRST) mod 128 and the
  // window row of picture row y is (y - BAND_Y + 32) mod 128.
  assign setup_context = ~owner_q;
  assign setup_go = slot_end & running_q[setup_context];
  assign setup_pass = pass_q[setup_context];
  assign setup_step2 = (setup_pass < 3'd3);

  assign setup_dy = pass_dy[setup_pass];

  assign setup_band_y = band_y_q[setup_context];
  assign setup_first = first_q[setup_context];
  assign setup_x0 = center_x_q[setup_context] - (setup_step2 ? SPAN_STEP2 : SPAN_STEP1);
  assign setup_y = center_y_q[setup_context] + setup_dy;
  assign setup_column = setup_x0[6:0] + {setup_first[1:0], 5'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= 1'b0;
      mask_start_q <= 1'b0;
    end else begin
      mask_start_q <= setup_go;
      if (setup_go) begin
        read_enable_q <= 1'b1;
      end else if (read_enable_q && read_index_q == 3'd7) begin
        read_enable_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_go) begin
      read_first_q <= 1'b1;
      read_last_q <= 1'b0;
      read_context_q <= setup_context;
      read_row_q <= setup_y[6:0] - setup_band_y[6:0] + 7'd32;
      read_group_q <= setup_column[6:3];
      read_offset_q <= setup_x0[2:0];
      read_step2_q <= setup_step2;
      read_index_q <= 3'd0;
    end else if (read_enable_q) begin
      read_first_q <= 1'b0;
      read_last_q <= (read_index_q == 3'd6);
      read_row_q <= read_row_q + 7'd1;
      read_index_q <= read_index_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_go) begin
      mask_context_q <= setup_context;
      mask_step2_q <= setup_step2;
      mask_x0_q <= setup_x0;
      mask_y_q <= setup_y;
    end
  end

  assign read_enable = read_enable_q;
  assign read_first = read_first_q;
  assign read_last = read_last_q;
  assign read_context = read_context_q;
  assign read_row = read_row_q;
  assign read_group = read_group_q;
  assign mask_start = mask_start_q;
  assign mask_context = mask_context_q;
  assign mask_step2 = mask_step2_q;
  assign mask_x0 = mask_x0_q;
  assign mask_y = mask_y_q;

  // Side band of each read. The aligner offset and step leave one edge ahead
  // of the segment, so that the search array can hold them in its own flops
  // beside the aligner. The current block row is registered with the segment.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side1_valid_q <= 1'b0;
      side2_valid_q <= 1'b0;
      active_q <= '0;
      read_clock_enable_q <= 1'b0;
      search_clock_enable_q <= 1'b0;
    end else begin
      side1_valid_q <= read_enable_q;
      side2_valid_q <= side1_valid_q;
      active_q <= {active_q[6:2], side2_valid_q};
      read_clock_enable_q <= side1_valid_q;
      search_clock_enable_q <= side1_valid_q | side2_valid_q | (|active_q);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable_q) begin
      side1_context_q <= read_context_q;
      side1_index_q <= read_index_q;
      side1_offset_q <= read_offset_q;
      side1_step2_q <= read_step2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (side1_valid_q) begin
      side2_context_q <= side1_context_q;
      side2_index_q <= side1_index_q;
      side2_offset_q <= side1_offset_q;
      side2_step2_q <= side1_step2_q;
    end
  end

  assign side_block = block_q[side2_context_q];

  always_ff @(posedge clk) begin
    if (side2_valid_q) begin
      segment_block_row_q <= side_block[64*side2_index_q +: 64];
    end
  end

  assign segment_offset = side2_offset_q;
  assign segment_step2 = side2_step2_q;
  assign segment_block_row = segment_block_row_q;
  assign read_clock_enable = read_clock_enable_q;
  assign search_clock_enable = search_clock_enable_q;

  // Result, one edge after the last update of the running best. A block
  // without a legal position returns its own seed.
  assign done_context = ~owner_q;
  assign done_go = slot_end & retire_valid_q[done_context];
  assign vector_x = best_x_q[done_context] - {3'b000, retire_bx_q[done_context]};
  assign vector_y = best_y_q[done_context] - {3'b000, retire_by_q[done_context]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid_q <= 1'b0;
      done_x_q <= 12'd0;
      done_y_q <= 12'd0;
      done_cost_q <= 14'd0;
      done_no_legal_q <= 1'b0;
      done_clamped_q <= 1'b0;
      done_clean_q <= 1'b0;
    end else begin
      done_valid_q <= done_go;
      if (done_go) begin
        done_no_legal_q <= retire_no_legal_q[done_context];
        done_clamped_q <= retire_clamped_q[done_context];
        done_clean_q <= retire_clean_q[done_context];
        if (retire_no_legal_q[done_context]) begin
          done_x_q <= retire_seed_x_q[done_context];
          done_y_q <= retire_seed_y_q[done_context];
          done_cost_q <= 14'd16383;
        end else begin
          done_x_q <= vector_x[11:0];
          done_y_q <= vector_y[11:0];
          done_cost_q <= best_cost_q[done_context];
        end
      end
    end
  end

  assign done_valid = done_valid_q;
  assign done_x = done_x_q;
  assign done_y = done_y_q;
  assign done_cost = done_cost_q;
  assign done_no_legal = done_no_legal_q;
  assign done_clamped = done_clamped_q;
  assign done_clean = done_clean_q;

endmodule
