// Shared workload of the window read unit benches, included inside the bench module

parameter int CANDIDATES = 16;
localparam int PASSES = (64 + CANDIDATES - 1) / CANDIDATES;

// picture of 2 x 1 CTUs, one band of 64 rows
localparam int WIDTH_CTUS = 2;
localparam int HEIGHT_CTUS = 1;
localparam int PICTURE_WIDTH = 128 * WIDTH_CTUS;
localparam int PICTURE_HEIGHT = 128 * HEIGHT_CTUS;
localparam int BAND_Y = 0;
localparam int FIRST_STRIP = 0;
localparam int STRIPS = PICTURE_WIDTH / 32;
localparam int BLOCKS = (PICTURE_WIDTH / 8) * 8;
localparam int MERGES = 2;
localparam longint WATCHDOG_PS = 400_000_000;

logic clk = 1'b0;
logic ring_clk = 1'b0;
logic rst_n = 1'b0;
logic ring_rst_n = 1'b0;
logic scan_en = 1'b0;
logic [15:0] scan_in = '0;
wire [15:0] scan_out;
logic fetch_valid = 1'b0;
wire fetch_ready;
logic [255:0] fetch_data = '0;
logic cur_valid = 1'b0;
wire cur_ready;
logic [127:0] cur_data = '0;
logic seed_valid = 1'b0;
wire seed_ready;
logic [95:0] seed_data = '0;
wire result_valid;
logic result_ready = 1'b1;
wire [127:0] result_data;
wire filter_valid;
logic filter_ready = 1'b1;
wire [31:0] filter_data;
logic ring_in_valid = 1'b0;
wire ring_in_ready;
logic ring_in_start = 1'b0;
logic [7:0] ring_in_data = '0;
wire ring_out_valid;
logic ring_out_ready = 1'b1;
wire ring_out_start;
wire [7:0] ring_out_data;
logic ring_scan_in = 1'b0;
wire ring_scan_out;

// 1.111 ns core clock, 8 ns ring clock
always begin
  #555 clk = 1'b1;
  #556 clk = 1'b0;
end

always #4000 ring_clk = ~ring_clk;

brezice_gdr #(.CANDIDATES(CANDIDATES)) dut (.*);

int edge_count = 0;
always @(posedge clk) edge_count <= edge_count + 1;

// test picture
function automatic int clip(input int value, input int low, input int high);
  return value < low ? low : (value > high ? high : value);
endfunction

function automatic logic [7:0] reference_sample(input int x, input int y);
  int cx = clip(x, 0, PICTURE_WIDTH - 1);
  int cy = clip(y, 0, PICTURE_HEIGHT - 1);
  return 8'((cx * 29 + cy * 53) ^ ((cx * cy) >> 2) ^ (cy << 3));
endfunction

// the current picture is the reference moved by (3, -2), so dirty blocks find a real minimum
function automatic logic [7:0] current_sample(input int x, input int y);
  return reference_sample(x + 3, y - 2);
endfunction

function automatic logic [15:0] lane(input logic [7:0] sample);
  return {6'b0, sample, 2'b01};
endfunction

function automatic int block_x(input int block);
  return 8 * (block / 8);
endfunction

function automatic int block_y(input int block);
  return BAND_Y + 8 * (block % 8);
endfunction

function automatic logic [7:0] block_tag(input int block);
  int strip = (block_x(block) + 24) / 32;
  return 8'(FIRST_STRIP + (strip > STRIPS - 1 ? STRIPS - 1 : strip));
endfunction

// seed stream beats
function automatic logic [95:0] picture_beat();
  return {3'd0, 93'b0};
endfunction

function automatic logic [95:0] row_beat(input int band_y, input logic [7:0] first);
  logic [95:0] beat = '0;
  beat[95:93] = 3'd1;
  beat[11:0] = 12'(band_y);
  beat[19:12] = first;
  return beat;
endfunction

function automatic logic [95:0] colloc_beat(input int position, input int mv_x, input int mv_y);
  logic [95:0] beat = '0;
  beat[95:93] = 3'd2;
  beat[7:0] = 8'(position);
  beat[19:8] = 12'(mv_x);
  beat[31:20] = 12'(mv_y);
  beat[32] = 1'b1;
  return beat;
endfunction

function automatic logic [95:0] seed_beat(input int bx, input int by, input int seed_x, input int seed_y,
                                          input logic [7:0] tag, input int merges);
  logic [95:0] beat = '0;
  beat[95:93] = 3'd3;
  beat[11:0] = 12'(bx);
  beat[23:12] = 12'(by);
  beat[35:24] = 12'(seed_x);
  beat[47:36] = 12'(seed_y);
  beat[55:48] = tag;
  beat[58:56] = 3'(merges);
  return beat;
endfunction

function automatic logic [95:0] merge_beat(input int src_x, input int src_y, input int mv_x, input int mv_y);
  logic [95:0] beat = '0;
  beat[95:93] = 3'd4;
  beat[11:0] = 12'(src_x);
  beat[23:12] = 12'(src_y);
  beat[35:24] = 12'(mv_x);
  beat[47:36] = 12'(mv_y);
  return beat;
endfunction

// Inputs change at the falling edge. Every ready leaves from a register, so the value seen
// at the falling edge is the one the next rising edge uses.
task automatic ring_put(input logic start, input logic [7:0] data);
  @(negedge ring_clk);
  ring_in_valid = 1'b1;
  ring_in_start = start;
  ring_in_data = data;
  while (!ring_in_ready) @(negedge ring_clk);
  @(posedge ring_clk);
endtask

task automatic ring_idle();
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_start = 1'b0;
endtask

task automatic ring_write(input logic [6:0] address, input logic [15:0] value);
  ring_put(1'b1, 8'h00);
  ring_put(1'b0, {1'b1, address});
  ring_put(1'b0, value[15:8]);
  ring_put(1'b0, value[7:0]);
  ring_idle();
endtask

logic [7:0] ring_frame [4];
int ring_frame_bytes = 0;
int ring_reads_seen = 0;
logic [15:0] ring_read_value = '0;

always @(negedge ring_clk) begin
  if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_ready) begin
    if (ring_out_start) ring_frame_bytes = 0;
    if (ring_frame_bytes < 4) ring_frame[ring_frame_bytes] = ring_out_data;
    ring_frame_bytes++;
    if (ring_frame_bytes == 4 && !ring_frame[1][7]) begin
      ring_read_value = {ring_frame[2], ring_frame[3]};
      ring_reads_seen++;
    end
  end
end

task automatic ring_read(input logic [6:0] address, output logic [15:0] value, output bit answered);
  int reads_before = ring_reads_seen;
  ring_put(1'b1, 8'h00);
  ring_put(1'b0, {1'b0, address});
  ring_put(1'b0, 8'h00);
  ring_put(1'b0, 8'h00);
  ring_idle();
  answered = 1'b0;
  repeat (20) begin
    if (ring_reads_seen != reads_before) begin
      answered = 1'b1;
      break;
    end
    @(negedge ring_clk);
  end
  value = ring_read_value;
endtask

// sources
task automatic seed_put(input logic [95:0] beat);
  @(negedge clk);
  seed_valid = 1'b1;
  seed_data = beat;
  while (!seed_ready) @(negedge clk);
  @(posedge clk);
endtask

task automatic seed_source();
  seed_put(picture_beat());
  seed_put(row_beat(BAND_Y, 8'(FIRST_STRIP)));
  for (int block = 0; block < BLOCKS; block++) begin
    int bx = block_x(block);
    int by = block_y(block);
    int position = 16 * ((by & 127) >> 3) + ((bx & 127) >> 3);
    seed_put(seed_beat(bx, by, (block % 5) - 2, (block % 3) - 1, block_tag(block), MERGES));
    seed_put(merge_beat(bx > 0 ? bx - 8 : bx, by, 3, -2));
    seed_put(merge_beat(bx, by > 0 ? by - 8 : by, 4, -1));
    seed_put(colloc_beat(position, 2, -2));
  end
  @(negedge clk);
  seed_valid = 1'b0;
endtask

task automatic cur_source();
  for (int block = 0; block < BLOCKS; block++) begin
    for (int row = 0; row < 8; row++) begin
      @(negedge clk);
      cur_valid = 1'b1;
      for (int column = 0; column < 8; column++)
        cur_data[16 * column +: 16] = lane(current_sample(block_x(block) + column, block_y(block) + row));
      while (!cur_ready) @(negedge clk);
      @(posedge clk);
    end
  end
  @(negedge clk);
  cur_valid = 1'b0;
endtask

task automatic fetch_source();
  for (int strip = 0; strip < STRIPS; strip++) begin
    for (int row = 0; row < 128; row++) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        fetch_valid = 1'b1;
        for (int column = 0; column < 16; column++)
          fetch_data[16 * column +: 16] =
            lane(reference_sample(32 * (strip - FIRST_STRIP) + 16 * beat + column, BAND_Y - 32 + row));
        while (!fetch_ready) @(negedge clk);
        @(posedge clk);
      end
    end
  end
  @(negedge clk);
  fetch_valid = 1'b0;
endtask

int results_seen = 0;
int filters_seen = 0;
int results_no_legal = 0;

always @(negedge clk) begin
  if (rst_n && result_valid === 1'b1 && result_ready) begin
    results_seen++;
    if (result_data[69]) results_no_legal++;
  end
  if (rst_n && filter_valid === 1'b1 && filter_ready) filters_seen++;
end

bit workload_done = 1'b0;
bit workload_ok = 1'b0;

initial begin
  #WATCHDOG_PS;
  $display("FAIL watchdog at %0t ps: %0d of %0d results, %0d filter beats", $time, results_seen, BLOCKS,
           filters_seen);
  $fatal(1, "watchdog");
end

// resets, configuration over the ring, then the three streams
task automatic run_workload();
  logic [15:0] value;
  bit answered;
  bit pulled = 1'b0;

  repeat (4) @(negedge ring_clk);
  ring_rst_n = 1'b1;
  @(negedge clk);
  rst_n = 1'b1;

  ring_read(7'h00, value, answered);
  if (answered) $display("NOTE ring ID read returned 0x%04h", value);
  else $display("NOTE ring ID read got no answer");
  ring_write(7'h01, 16'(WIDTH_CTUS));
  ring_write(7'h02, 16'(HEIGHT_CTUS));
  ring_write(7'h03, 16'd1);
  ring_write(7'h04, 16'd7);
  ring_write(7'h05, 16'd0);
  repeat (50) begin
    ring_read(7'h05, value, answered);
    if (answered && !value[0]) begin
      pulled = 1'b1;
      break;
    end
  end
  if (!pulled) begin
    $display("FAIL the commit flag never cleared, so the configuration was not pulled");
    $fatal(1, "no configuration pull");
  end

  fork
    seed_source();
    cur_source();
    fetch_source();
  join_none
  wait (results_seen >= BLOCKS && filters_seen >= BLOCKS);
  repeat (100) @(negedge clk);

  ring_read(7'h06, value, answered);
  $display("NOTE %0d blocks, %0d results (%0d without a legal vector), %0d filter beats, STATUS 0x%04h (CUR %0d, REF %0d), %0d core cycles",
           BLOCKS, results_seen, results_no_legal, filters_seen, value, value[4:0], value[9:5], edge_count);
  workload_ok = (results_seen == BLOCKS && filters_seen == BLOCKS);
  if (!workload_ok) $display("FAIL extra output beats: %0d results, %0d filter beats", results_seen, filters_seen);
  workload_done = 1'b1;
endtask
