// Reference window of 128 x 128 samples held in eight banks. Fetch beats pass
// a skid buffer into a four-beat write buffer, and one write cycle stores the
// two strip rows in all eight banks whenever no read is requested. A read
// registers one address per bank, and the rotated 64-sample segment is
// registered two edges later. The fill guard holds back the first beat of a
// strip while a block in flight may still read the strip it replaces.
module window_buffer (
  input  logic         clk,
  input  logic         clk_read,
  input  logic         clk_fill,
  input  logic         reset_n,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [255:0] fetch_data,
  output logic         fill_clock_enable,

  input  logic [7:0]   taken_tag,
  input  logic         intake_tag_valid,
  input  logic [7:0]   intake_tag,
  input  logic [3:0]   search_tag_valid,
  input  logic [31:0]  search_tag,
  output logic [7:0]   fill_strip,

  input  logic         read_enable,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_context,
  input  logic [6:0]   read_row,
  input  logic [3:0]   read_group,
  output logic         read_data_valid,
  output logic         read_data_first,
  output logic         read_data_last,
  output logic         read_data_context,
  output logic [511:0] read_data
);

  // port skid buffer
  logic [127:0] fetch_samples;
  logic [1:0][127:0] skid_data_q;
  logic [1:0]   skid_full_q;
  logic [1:0]   skid_full_next;
  logic         skid_write_q;
  logic         skid_read_q;
  logic         skid_write_next;
  logic         skid_read_next;
  logic         fetch_ready_q;
  logic         skid_push;
  logic         skid_pop;
  logic [127:0] skid_head;

  // write buffer and strip position
  logic [3:0][127:0] write_beat_q;
  logic [2:0]   beat_count_q;
  logic [2:0]   beat_count_next;
  logic [5:0]   row_pair_q;
  logic [7:0]   fill_strip_q;
  logic [7:0]   fill_strip_next;
  logic         buffer_full;
  logic         strip_start;
  logic         buffer_take;
  logic         write_go;
  logic         strip_done;
  logic         fill_clock_enable_q;
  logic         strip_start_next;

  // fill guard
  logic         guard_open_q;
  logic         guard_open_next;
  logic [7:0]   seed_margin;
  logic         seed_ok;
  logic [4:0]   block_tag_valid;
  logic [4:0][7:0] block_tag;
  logic [4:0]   block_ok;

  // bank access
  logic [2:0]   read_rotate;
  logic [7:0]   bank_access;
  logic [7:0]   bank_write;
  logic [7:0][7:0]  bank_address;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;

  // read pipeline
  logic         read1_valid_q;
  logic         read1_first_q;
  logic         read1_last_q;
  logic         read1_context_q;
  logic [2:0]   read1_rotate_q;
  logic         read2_valid_q;
  logic         read2_first_q;
  logic         read2_last_q;
  logic         read2_context_q;
  logic [2:0]   read2_rotate_q;
  logic         read_data_valid_q;
  logic         read_data_first_q;
  logic         read_data_last_q;
  logic         read_data_context_q;
  logic [511:0] read_data_q;
  logic [511:0] rotated_data;

  // stored samples are bits [9:2] of each lane
  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    assign fetch_samples[8*lane +: 8] = fetch_data[16*lane + 2 +: 8];
  end

  // Skid buffer of two slots. The write pointer names the slot that takes a
  // beat and the read pointer selects the head, so the wide selects come
  // straight from flops. Only fetch_valid enters the slot enables, which
  // keeps the port registers still while the port is idle.
  assign skid_push = fetch_valid & fetch_ready_q;
  assign skid_pop = skid_full_q[skid_read_q] & buffer_take;
  assign skid_write_next = skid_write_q ^ skid_push;
  assign skid_read_next = skid_read_q ^ skid_pop;
  assign skid_head = skid_data_q[skid_read_q];

  always_comb begin
    skid_full_next = skid_full_q;
    if (skid_pop) begin
      skid_full_next[skid_read_q] = 1'b0;
    end
    if (skid_push) begin
      skid_full_next[skid_write_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_full_q <= 2'b00;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      fetch_ready_q <= 1'b0;
    end else begin
      skid_full_q <= skid_full_next;
      skid_write_q <= skid_write_next;
      skid_read_q <= skid_read_next;
      fetch_ready_q <= ~skid_full_next[skid_write_next];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && !skid_write_q) begin
      skid_data_q[0] <= fetch_samples;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && skid_write_q) begin
      skid_data_q[1] <= fetch_samples;
    end
  end

  assign fetch_ready = fetch_ready_q;

  // write buffer
  assign buffer_full = beat_count_q[2];
  assign strip_start = (beat_count_q == 3'd0) & (row_pair_q == 6'd0);
  assign buffer_take = ~buffer_full & (~strip_start | guard_open_q);
  assign write_go = buffer_full & ~read_enable;
  assign strip_done = write_go & (row_pair_q == 6'd63);
  assign fill_strip_next = strip_done ? fill_strip_q + 8'd1 : fill_strip_q;
  assign strip_start_next = (beat_count_next == 3'd0) & ((row_pair_q + {5'd0, write_go}) == 6'd0);

  always_comb begin
    beat_count_next = beat_count_q;
    if (write_go) begin
      beat_count_next = 3'd0;
    end
    if (skid_pop) begin
      beat_count_next = beat_count_q + 3'd1;
    end
  end

  // The beat slot under the count takes the skid head in every cycle and
  // counts as filled only on a pop, which keeps the 128-bit enables on flops.
  always_ff @(posedge clk_fill) begin
    for (int beat = 0; beat < 4; beat++) begin
      if (beat_count_q == 3'(beat)) begin
        write_beat_q[beat] <= skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count_q <= 3'd0;
      row_pair_q <= 6'd0;
      fill_strip_q <= 8'd0;
      fill_clock_enable_q <= 1'b0;
    end else begin
      beat_count_q <= beat_count_next;
      fill_strip_q <= fill_strip_next;
      fill_clock_enable_q <= (skid_full_next != 2'b00) & ~beat_count_next[2] & (~strip_start_next | guard_open_next);
      if (write_go) begin
        row_pair_q <= row_pair_q + 6'd1;
      end
    end
  end

  assign fill_clock_enable = fill_clock_enable_q;
  assign fill_strip = fill_strip_q;

  // Fill guard for the strip that is next at the following edge. Strip F may
  // start once a SEED naming F-1 or later was taken and every block in flight
  // names F-1 or later. The guard is registered, which only delays a start.
  assign seed_margin = taken_tag - fill_strip_next + 8'd1;
  assign seed_ok = ~seed_margin[7];
  assign block_tag_valid = {search_tag_valid, intake_tag_valid};
  assign block_tag = {search_tag, intake_tag};

  for (genvar slot = 0; slot < 5; slot++) begin : gen_guard
    logic [7:0] margin;
    assign margin = block_tag[slot] - fill_strip_next + 8'd2;
    assign block_ok[slot] = ~block_tag_valid[slot] | (~margin[7] & (margin != 8'd0));
  end

  assign guard_open_next = seed_ok & (&block_ok);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      guard_open_q <= 1'b0;
    end else begin
      guard_open_q <= guard_open_next;
    end
  end

  // Bank addressing. Group g of window row r sits in bank (g + 4r) mod 8 at
  // address 2r + g/8, so the segment word k comes from bank (G + 4r + k) mod 8.
  assign read_rotate = read_group[2:0] + {read_row[0], 2'b00};

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic [2:0] word;
    logic [4:0] group;
    logic       odd_row;
    logic [7:0] read_address;
    logic [7:0] write_address;

    assign word = 3'(bank) - read_rotate;
    assign group = {1'b0, read_group} + {2'b00, word};
    assign read_address = {read_row, group[3]};

    assign odd_row = (bank >= 4) ^ fill_strip_q[0];
    assign write_address = {row_pair_q, odd_row, fill_strip_q[1]};

    assign bank_access[bank] = read_enable | write_go;
    assign bank_write[bank] = ~read_enable;
    assign bank_address[bank] = read_enable ? read_address : write_address;
    assign bank_write_data[bank] = odd_row ? write_beat_q[2 + bank / 2 % 2][64*(bank % 2) +: 64] : write_beat_q[bank / 2 % 2][64*(bank % 2) +: 64];

    window_bank u_bank (
      .clk        (clk),
      .reset_n    (reset_n),
      .access     (bank_access[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
      read_data_valid_q <= 1'b0;
    end else begin
      read1_valid_q <= read_enable;
      read2_valid_q <= read1_valid_q;
      read_data_valid_q <= read2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read1_first_q <= read_first;
      read1_last_q <= read_last;
      read1_context_q <= read_context;
      read1_rotate_q <= read_rotate;
    end
  end

  always_ff @(posedge clk) begin
    if (read1_valid_q) begin
      read2_first_q <= read1_first_q;
      read2_last_q <= read1_last_q;
      read2_context_q <= read1_context_q;
      read2_rotate_q <= read1_rotate_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_first_q <= 1'b0;
      read_data_last_q <= 1'b0;
      read_data_context_q <= 1'b0;
    end else if (read2_valid_q) begin
      read_data_first_q <= read2_first_q;
      read_data_last_q <= read2_last_q;
      read_data_context_q <= read2_context_q;
    end
  end

  // bank rotation
  for (genvar word = 0; word < 8; word++) begin : gen_rotate
    logic [2:0] source;
    assign source = read2_rotate_q + 3'(word);
    assign rotated_data[64*word +: 64] = bank_read_data[source];
  end

  always_ff @(posedge clk_read) begin
    if (read2_valid_q) begin
      read_data_q <= rotated_data;
    end
  end

  assign read_data_valid = read_data_valid_q;
  assign read_data_first = read_data_first_q;
  assign read_data_last = read_data_last_q;
  assign read_data_context = read_data_context_q;
  assign read_data = read_data_q;

endmodule
