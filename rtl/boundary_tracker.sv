// Boundary tracker: picture state of the core.
// At each PICTURE beat we apply the configuration set that the seed intake
// tied to that beat when it crossed the seed port, move the reference and
// current boundaries, swap the roles of the two flag maps and rewrite every
// word of the new current map, one word a cycle. The first PICTURE beat after
// a core reset also clears the collocated store and the collocated map in the
// same pass (rewrite_store_write). The seed intake holds the stream until
// picture_done.
module boundary_tracker (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       picture_start,
  output logic       picture_done,
  input  logic [4:0] picture_width,
  input  logic [4:0] picture_height,
  input  logic [4:0] picture_step,
  input  logic [2:0] picture_filter_enable,
  output logic [4:0] width,
  output logic [4:0] height,
  output logic [2:0] filter_enable,
  output logic [4:0] cur_bnd,
  output logic [4:0] ref_bnd,
  output logic [5:0] picture_count,
  output logic       current_map,
  output logic       rewrite_active,
  output logic       rewrite_map_write,
  output logic       rewrite_store_write,
  output logic [7:0] rewrite_address,
  output logic       rewrite_low_flag,
  output logic       rewrite_high_flag
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_MOVE  = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;

  logic [1:0] phase_q;
  logic [4:0] width_q;
  logic [4:0] height_q;
  logic [4:0] step_q;
  logic [2:0] filter_enable_q;
  logic [4:0] cur_q;
  logic [4:0] ref_q;
  logic [5:0] picture_count_q;
  logic       first_picture_q;
  logic       clear_store_q;
  logic       current_map_q;
  logic [7:0] address_q;
  logic [3:0] pair_q;
  logic       done_q;

  logic       restart;
  logic [5:0] advanced;
  logic [4:0] first_cur;
  logic [4:0] next_cur;
  logic       last_word;

  // boundary move
  assign restart = first_picture_q | (cur_q >= width_q);
  assign advanced = {1'b0, cur_q} + {1'b0, step_q};
  assign first_cur = (step_q < width_q) ? step_q : width_q;
  assign next_cur = (advanced < {1'b0, width_q}) ? advanced[4:0] : width_q;

  assign last_word = (address_q == 8'd255);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= PHASE_IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (picture_start) begin
            phase_q <= PHASE_MOVE;
          end
        end
        PHASE_MOVE: begin
          phase_q <= PHASE_WRITE;
        end
        default: begin
          if (last_word) begin
            phase_q <= PHASE_IDLE;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // active configuration; the intake starts a picture only in PHASE_IDLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      width_q <= 5'd30;
      height_q <= 5'd17;
      step_q <= 5'd1;
      filter_enable_q <= 3'd7;
    end else if (picture_start) begin
      width_q <= picture_width;
      height_q <= picture_height;
      step_q <= picture_step;
      filter_enable_q <= picture_filter_enable;
    end
  end

  // boundaries, map roles and picture count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_q <= 5'd0;
      ref_q <= 5'd0;
      picture_count_q <= 6'd0;
      first_picture_q <= 1'b1;
      clear_store_q <= 1'b0;
      current_map_q <= 1'b0;
    end else if (phase_q == PHASE_MOVE) begin
      if (restart) begin
        ref_q <= 5'd0;
        cur_q <= first_cur;
      end else begin
        ref_q <= cur_q;
        cur_q <= next_cur;
      end
      picture_count_q <= picture_count_q + 6'd1;
      first_picture_q <= 1'b0;
      clear_store_q <= first_picture_q;
      current_map_q <= ~current_map_q;
    end
  end

  // rewrite counters
  always_ff @(posedge clk) begin
    if (phase_q == PHASE_MOVE) begin
      address_q <= 8'd0;
      pair_q <= 4'd0;
    end else if (phase_q == PHASE_WRITE) begin
      address_q <= address_q + 8'd1;
      if (pair_q == 4'd14) begin
        pair_q <= 4'd0;
      end else begin
        pair_q <= pair_q + 4'd1;
      end
    end
  end

  assign rewrite_active = (phase_q == PHASE_WRITE);
  assign rewrite_map_write = (phase_q == PHASE_WRITE) & ~last_word;
  assign rewrite_store_write = (phase_q == PHASE_WRITE) & clear_store_q;
  assign rewrite_address = address_q;
  assign rewrite_low_flag = ({pair_q, 1'b0} < cur_q);
  assign rewrite_high_flag = ({pair_q, 1'b1} < cur_q);

  assign picture_done = done_q;
  assign width = width_q;
  assign height = height_q;
  assign filter_enable = filter_enable_q;
  assign cur_bnd = cur_q;
  assign ref_bnd = ref_q;
  assign picture_count = picture_count_q;
  assign current_map = current_map_q;

endmodule
