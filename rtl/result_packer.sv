// Result packer: result and filter beats in block order.
// Search results wait in a four-entry queue and leave paired with the head
// of the gate's verdict queue, loading both output registers together. The
// search side cannot be held back once a block has started, so a block is
// only admitted while a queue entry is free for it (the admission credit).
module result_packer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         done_valid,
  input  logic [11:0]  done_x,
  input  logic [11:0]  done_y,
  input  logic [13:0]  done_cost,
  input  logic         done_no_legal,
  input  logic         done_clamped,
  input  logic         done_clean,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         filter_valid,
  input  logic         filter_ready,
  output logic [31:0]  filter_data,
  input  logic         verdict_valid,
  output logic         verdict_pop,
  input  logic [4:0]   verdict_kept,
  input  logic         verdict_temporal_kept,
  input  logic [11:0]  verdict_temporal_x,
  input  logic [11:0]  verdict_temporal_y,
  input  logic         verdict_temporal_valid,
  input  logic [8:0]   verdict_block_x,
  input  logic [8:0]   verdict_block_y,
  input  logic         verdict_clean,
  input  logic         verdict_left_edge,
  input  logic         verdict_right_edge,
  input  logic         verdict_deblock_off,
  input  logic         verdict_sao_off,
  input  logic         verdict_alf_off,
  input  logic         block_admitted,
  output logic         admit_credit
);

  localparam int DEPTH = 4;

  logic [40:0]  done_queue_q [DEPTH];
  logic [40:0]  done_head;
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   done_count_q;
  logic [2:0]   credit_count_q;
  logic [2:0]   credit_count_next;
  logic         credit_q;

  logic         result_valid_q;
  logic [89:0]  result_q;
  logic         filter_valid_q;
  logic [23:0]  filter_q;
  logic         output_room;
  logic         pop;

  // search results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      done_count_q <= 3'd0;
    end else begin
      if (done_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (done_valid && !pop) begin
        done_count_q <= done_count_q + 3'd1;
      end else if (pop && !done_valid) begin
        done_count_q <= done_count_q - 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_done
    always_ff @(posedge clk) begin
      if (done_valid && write_pointer_q == entry) begin
        done_queue_q[entry] <= {done_x, done_y, done_cost, done_no_legal, done_clamped, done_clean};
      end
    end
  end

  assign done_head = done_queue_q[read_pointer_q];

  // pairing
  assign output_room = (~result_valid_q | result_ready) & (~filter_valid_q | filter_ready);
  assign pop = (done_count_q != 3'd0) & verdict_valid & output_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
      filter_valid_q <= 1'b0;
    end else begin
      result_valid_q <= pop | (result_valid_q & ~result_ready);
      filter_valid_q <= pop | (filter_valid_q & ~filter_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      result_q <= {
        verdict_block_y,
        verdict_block_x,
        done_head[0],
        done_head[1],
        done_head[2],
        verdict_temporal_valid,
        verdict_temporal_y,
        verdict_temporal_x,
        verdict_temporal_kept,
        verdict_kept,
        done_head[16:3],
        done_head[28:17],
        done_head[40:29]
      };
      filter_q <= {
        verdict_clean,
        verdict_alf_off,
        verdict_sao_off,
        verdict_deblock_off,
        verdict_right_edge,
        verdict_left_edge,
        verdict_block_y,
        verdict_block_x
      };
    end
  end

  // admission credit
  always_comb begin
    credit_count_next = credit_count_q;
    if (block_admitted && !pop) begin
      credit_count_next = credit_count_q + 3'd1;
    end else if (pop && !block_admitted) begin
      credit_count_next = credit_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count_q <= 3'd0;
      credit_q <= 1'b0;
    end else begin
      credit_count_q <= credit_count_next;
      credit_q <= (credit_count_next < 3'(DEPTH));
    end
  end

  assign verdict_pop = pop;
  assign admit_credit = credit_q;
  assign result_valid = result_valid_q;
  assign result_data = {38'd0, result_q};
  assign filter_valid = filter_valid_q;
  assign filter_data = {8'd0, filter_q};

endmodule
