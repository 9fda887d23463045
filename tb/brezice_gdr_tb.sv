// Top-level testbench of brezice_gdr; the run is chosen by +test=NAME (see tests/gen_cases.py)
`timescale 1ns/1ps

module brezice_gdr_tb;

  localparam int SEED_DEPTH = 8192;
  localparam int CUR_DEPTH = 8192;
  localparam int STRIP_DEPTH = 16384;
  localparam int FETCH_DEPTH = 1024;
  localparam int RESULT_DEPTH = 2048;
  localparam int RING_DEPTH = 4096;

  localparam logic [15:0] ID_VALUE = 16'h6D47;
  localparam logic [31:0] DEFAULT_SET = {8'd30, 8'd17, 8'd1, 8'd7};

  // At the bench's clock periods a PICTURE beat released 18 or more cycles after the last
  // COMMIT byte takes the new set, so the beats that meet the pull start at 13.
  localparam int PULL_FIRST_DELAY = 13;

  // clocks

  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #4 ring_clk = ~ring_clk;

  // design

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fetch_valid = 1'b0;
  logic fetch_ready;
  logic [255:0] fetch_data = '0;
  logic cur_valid = 1'b0;
  logic cur_ready;
  logic [127:0] cur_data = '0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  logic [95:0] seed_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [127:0] result_data;
  logic filter_valid;
  logic filter_ready = 1'b0;
  logic [31:0] filter_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;
  logic ring_scan_out;

  brezice_gdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .cur_valid      (cur_valid),
    .cur_ready      (cur_ready),
    .cur_data       (cur_data),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .seed_data      (seed_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .filter_valid   (filter_valid),
    .filter_ready   (filter_ready),
    .filter_data    (filter_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .ring_scan_in   (1'b0),
    .ring_scan_out  (ring_scan_out)
  );

  // vectors

  string test;
  string folder;
  logic [31:0] counts_mem [512];
  logic [95:0] seed_mem [SEED_DEPTH];
  logic [127:0] cur_mem [CUR_DEPTH];
  logic [255:0] strip_mem [STRIP_DEPTH];
  logic [15:0] fetch_mem [FETCH_DEPTH];
  logic [127:0] result_mem [RESULT_DEPTH];
  logic [31:0] filter_mem [RESULT_DEPTH];
  logic [31:0] config_mem [256];
  logic [31:0] gaps_mem [4096];

  int segments;
  int alternate_results = 0;
  int alternate_configs = 0;

  function automatic int segment_word(int segment, int index);
    return int'(counts_mem[8 + 12 * segment + index]);
  endfunction

  // run state, written by the main sequence one step after a rising edge

  int cycle = 0;
  int errors = 0;
  int last_progress = 0;
  int cycle_limit = 200000;
  bit streams_on = 1'b0;
  bit outputs_on = 1'b0;
  bit halt = 1'b0;
  bit backpressure = 1'b0;
  bit results_held = 1'b0;
  bit abort_gates = 1'b0;
  int reset_cycles = 0;

  int seed_index = 0;
  int seed_end = 0;
  int gap_index = 0;
  int gap_wait = 0;
  int pictures_sent = 0;
  int pictures_allowed = 0;
  int picture_cycle = 0;
  bit seed_at_picture = 1'b0;
  bit seed_fire = 1'b0;
  int seed_moved [SEED_DEPTH];

  int cur_index = 0;
  int cur_end = 0;
  bit cur_fire = 1'b0;

  int fetch_base = 0;
  int fetch_beat = 0;
  int fetch_beats = 0;
  bit fetch_fire = 1'b0;

  int result_index = 0;
  int result_end = 0;
  int filter_index = 0;
  int filter_end = 0;
  int result_cycle [RESULT_DEPTH];
  bit result_hold = 1'b0;
  logic [127:0] result_held = '0;
  bit filter_hold = 1'b0;
  logic [31:0] filter_held = '0;

  logic [31:0] lfsr_result = 32'h1234_5678;
  logic [31:0] lfsr_filter = 32'h9ABC_DEF1;
  logic [31:0] lfsr_ring = 32'h0F0F_3C3C;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  bit failed = 1'b0;

  // $finish ends the run only after the current time step, so the pass line checks the flag
  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (cycle %0d, test %s)", reason, cycle, test);
    failed = 1'b1;
    $finish;
  endtask

  task automatic mismatch(string reason);
    $display("mismatch: %s (cycle %0d)", reason, cycle);
    errors++;
    if (errors >= 4) fail("too many mismatches");
  endtask

  // result and filter decode for mismatch reports

  task automatic compare_result(int index, logic [127:0] got, logic [127:0] want);
    if (got === want) return;
    $display("result %0d of block (%0d, %0d): got %h expected %h", index, 8 * want[80:72], 8 * want[89:81],
             got, want);
    if (got[11:0] !== want[11:0]) $display("  vector x %0d, expected %0d", $signed(got[11:0]), $signed(want[11:0]));
    if (got[23:12] !== want[23:12]) $display("  vector y %0d, expected %0d", $signed(got[23:12]), $signed(want[23:12]));
    if (got[37:24] !== want[37:24]) $display("  cost %0d, expected %0d", got[37:24], want[37:24]);
    if (got[42:38] !== want[42:38]) $display("  kept spatial %b, expected %b", got[42:38], want[42:38]);
    if (got[43] !== want[43]) $display("  temporal kept %b, expected %b", got[43], want[43]);
    if (got[67:44] !== want[67:44]) $display("  temporal vector %h, expected %h", got[67:44], want[67:44]);
    if (got[68] !== want[68]) $display("  temporal valid %b, expected %b", got[68], want[68]);
    if (got[69] !== want[69]) $display("  no legal %b, expected %b", got[69], want[69]);
    if (got[70] !== want[70]) $display("  seed clamped %b, expected %b", got[70], want[70]);
    if (got[71] !== want[71]) $display("  clean %b, expected %b", got[71], want[71]);
    if (got[89:72] !== want[89:72]) $display("  block position %h, expected %h", got[89:72], want[89:72]);
    if (got[127:90] !== want[127:90]) $display("  upper bits %h, expected 0", got[127:90]);
    mismatch("result beat differs from the model");
  endtask

  task automatic compare_filter(int index, logic [31:0] got, logic [31:0] want);
    if (got === want) return;
    $display("filter %0d of block (%0d, %0d): got %h expected %h (edges %b%b, off %b, clean %b)", index,
             8 * want[8:0], 8 * want[17:9], got, want, got[19], got[18], got[22:20], got[23]);
    mismatch("filter beat differs from the model");
  endtask

  // A picture whose PICTURE beat met a pull may run on the old or the new set, but on one of
  // them throughout: its beats match either the expected list or the alternate list.
  bit [1:0] picture_sets [256];

  function automatic int picture_of(int index);
    int picture;
    picture = 0;
    while (counts_mem[257 + picture] != 32'hFFFF_FFFF && int'(counts_mem[257 + picture]) <= index) picture++;
    return picture;
  endfunction

  task automatic check_result(int index, logic [127:0] got);
    int picture;
    bit [1:0] fits;
    if (alternate_results == 0) begin
      compare_result(index, got, result_mem[index]);
      return;
    end
    picture = picture_of(index);
    fits = {got === result_mem[alternate_results + index], got === result_mem[index]};
    if ((fits & picture_sets[picture]) != 2'b00) picture_sets[picture] &= fits;
    else if (fits != 2'b00) mismatch($sformatf("result %0d: picture %0d mixes the old and the new set", index, picture));
    else compare_result(index, got, result_mem[picture_sets[picture][0] ? index : alternate_results + index]);
  endtask

  task automatic check_filter(int index, logic [31:0] got);
    int picture;
    bit [1:0] fits;
    if (alternate_results == 0) begin
      compare_filter(index, got, filter_mem[index]);
      return;
    end
    picture = picture_of(index);
    fits = {got === filter_mem[alternate_results + index], got === filter_mem[index]};
    if ((fits & picture_sets[picture]) != 2'b00) picture_sets[picture] &= fits;
    else if (fits != 2'b00) mismatch($sformatf("filter %0d: picture %0d mixes the old and the new set", index, picture));
    else compare_filter(index, got, filter_mem[picture_sets[picture][0] ? index : alternate_results + index]);
  endtask

  // core-side streams and monitors: beats change on falling edges and move on rising edges

  always @(negedge clk) begin
    cycle++;

    if (!rst_n) reset_cycles++;
    else reset_cycles = 0;
    if (reset_cycles > 4 && (seed_ready || cur_ready || fetch_ready || result_valid || filter_valid))
      fail("a core port is ready or valid while the core is in reset");

    // seed stream
    if (seed_fire) begin
      if (seed_mem[seed_index][95:93] == 3'd0) begin
        pictures_sent++;
        picture_cycle = cycle;
      end
      seed_moved[seed_index] = cycle;
      seed_index++;
      seed_valid = 1'b0;
      last_progress = cycle;
      if (gap_index < 4096 && gaps_mem[gap_index] != 32'hFFFF_FFFF && int'(gaps_mem[gap_index][31:12]) == seed_index) begin
        gap_wait = int'(gaps_mem[gap_index][11:0]);
        gap_index++;
      end
    end
    if (halt) seed_valid = 1'b0;
    seed_at_picture = 1'b0;
    if (!seed_valid && streams_on && !halt && seed_index < seed_end) begin
      if (gap_wait > 0) gap_wait--;
      else if (seed_mem[seed_index][95:93] == 3'd0 && pictures_sent >= pictures_allowed) seed_at_picture = 1'b1;
      else begin
        seed_valid = 1'b1;
        seed_data = seed_mem[seed_index];
      end
    end
    seed_fire = seed_valid && seed_ready;

    // current block stream
    if (cur_fire) begin
      cur_index++;
      cur_valid = 1'b0;
    end
    if (halt) cur_valid = 1'b0;
    if (!cur_valid && streams_on && !halt && cur_index < cur_end) begin
      cur_valid = 1'b1;
      cur_data = cur_mem[cur_index];
    end
    cur_fire = cur_valid && cur_ready;

    // fetch stream
    if (fetch_fire) begin
      fetch_beat++;
      fetch_valid = 1'b0;
    end
    if (halt) fetch_valid = 1'b0;
    if (!fetch_valid && streams_on && !halt && fetch_beat < fetch_beats) begin
      fetch_valid = 1'b1;
      fetch_data = strip_mem[256 * int'(fetch_mem[fetch_base + fetch_beat / 256]) + fetch_beat % 256];
    end
    fetch_fire = fetch_valid && fetch_ready;

    // result and filter outputs
    if (!outputs_on) begin
      result_ready = 1'b0;
      filter_ready = 1'b0;
    end else if (backpressure) begin
      lfsr_result = lfsr_next(lfsr_result);
      lfsr_filter = lfsr_next(lfsr_filter);
      // phases of 1500 cycles, some long enough to fill the output queues
      case ((cycle / 1500) % 6)
        0: begin
          result_ready = lfsr_result[7:0] < 8'd180;
          filter_ready = lfsr_filter[7:0] < 8'd200;
        end
        1: begin
          result_ready = 1'b0;
          filter_ready = lfsr_filter[7:0] < 8'd230;
        end
        2: begin
          result_ready = lfsr_result[7:0] < 8'd245;
          filter_ready = 1'b0;
        end
        3: begin
          result_ready = lfsr_result[4:0] == 5'd0;
          filter_ready = lfsr_filter[4:0] == 5'd0;
        end
        4: begin
          result_ready = 1'b1;
          filter_ready = 1'b1;
        end
        default: begin
          result_ready = lfsr_result[7:0] < 8'd40;
          filter_ready = lfsr_filter[7:0] < 8'd30;
        end
      endcase
    end else begin
      result_ready = !results_held;
      filter_ready = 1'b1;
    end

    if (rst_n && outputs_on) begin
      if (result_hold && (!result_valid || result_data !== result_held))
        fail("result beat changed or dropped before it moved");
      if (filter_hold && (!filter_valid || filter_data !== filter_held))
        fail("filter beat changed or dropped before it moved");
    end
    result_hold = result_valid && !result_ready && rst_n && outputs_on;
    result_held = result_data;
    filter_hold = filter_valid && !filter_ready && rst_n && outputs_on;
    filter_held = filter_data;

    if (!outputs_on) begin
    end else if (result_valid === 1'bx || filter_valid === 1'bx) begin
      fail("result or filter valid is unknown");
    end else begin
      if (result_valid && result_ready) begin
        if (result_index >= result_end) fail("result beat beyond the expected list");
        check_result(result_index, result_data);
        result_cycle[result_index] = cycle;
        result_index++;
        last_progress = cycle;
      end
      if (filter_valid && filter_ready) begin
        if (filter_index >= filter_end) fail("filter beat beyond the expected list");
        check_filter(filter_index, filter_data);
        filter_index++;
        last_progress = cycle;
      end
    end

    if (cycle > cycle_limit) fail("cycle limit reached");
    if (streams_on && cycle - last_progress > 40000) fail("watchdog: no beat moved for 40000 cycles");
  end

  // main-sequence timing: one step after a rising edge, clear of the stream processes

  task automatic core_step(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic ring_step(int count = 1);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  // configuration ring: the bench is the node before and after the design

  logic [7:0] tx_byte [RING_DEPTH];
  bit tx_start [RING_DEPTH];
  int tx_write = 0;
  int tx_read = 0;
  bit ring_in_fire = 1'b0;
  bit ring_random = 1'b0;
  bit ring_monitor_on = 1'b0;

  logic [7:0] expect_byte [RING_DEPTH];
  logic [7:0] expect_mask [RING_DEPTH];
  bit expect_start [RING_DEPTH];
  int expect_capture [RING_DEPTH];
  int expect_write = 0;
  int expect_read = 0;
  logic [7:0] captured [64];
  int capture_next = 0;
  int ring_reset_cycles = 0;

  logic [15:0] shadow [8];
  logic [31:0] committed = DEFAULT_SET;
  bit flag_pending = 1'b1;
  logic [15:0] status_expect = '0;
  bit status_check = 1'b0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) ring_reset_cycles++;
    else ring_reset_cycles = 0;
    if (ring_reset_cycles > 3 && ring_in_ready) fail("ring_in_ready is high during a ring reset");

    if (ring_in_fire) tx_read++;
    ring_in_valid = tx_read < tx_write;
    ring_in_start = ring_in_valid ? tx_start[tx_read % RING_DEPTH] : 1'b0;
    ring_in_data = ring_in_valid ? tx_byte[tx_read % RING_DEPTH] : 8'd0;
    ring_in_fire = ring_in_valid && ring_in_ready;

    if (!ring_monitor_on) begin
      ring_out_ready = 1'b0;
    end else if (ring_random) begin
      lfsr_ring = lfsr_next(lfsr_ring);
      ring_out_ready = lfsr_ring[7:0] < 8'd150;
    end else begin
      ring_out_ready = 1'b1;
    end
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (expect_read >= expect_write) fail($sformatf("unexpected ring byte %h", ring_out_data));
      else begin
        int slot;
        slot = expect_read % RING_DEPTH;
        if (ring_out_start !== expect_start[slot] || ((ring_out_data ^ expect_byte[slot]) & expect_mask[slot]) != 0)
          fail($sformatf("ring byte %0d is %b/%h, expected %b/%h", expect_read, ring_out_start, ring_out_data,
                         expect_start[slot], expect_byte[slot]));
        if (expect_capture[slot] >= 0) captured[expect_capture[slot]] = ring_out_data;
        expect_read++;
      end
    end
  end

  task automatic ring_push(bit start, logic [7:0] value);
    tx_byte[tx_write % RING_DEPTH] = value;
    tx_start[tx_write % RING_DEPTH] = start;
    tx_write++;
  endtask

  task automatic ring_expect(bit start, logic [7:0] value, logic [7:0] mask, int capture);
    expect_byte[expect_write % RING_DEPTH] = value;
    expect_mask[expect_write % RING_DEPTH] = mask;
    expect_start[expect_write % RING_DEPTH] = start;
    expect_capture[expect_write % RING_DEPTH] = capture;
    expect_write++;
  endtask

  function automatic logic [15:0] register_value(logic [6:0] address, output logic [15:0] mask);
    mask = 16'hFFFF;
    case (address)
      7'h00: return ID_VALUE;
      7'h01, 7'h02, 7'h03, 7'h04: return shadow[address[2:0]];
      7'h05: begin
        mask = 16'hFFFE;
        return 16'h0000;
      end
      7'h06: begin
        if (!status_check) mask = 16'h0000;
        return status_expect;
      end
      default: return 16'h0000;
    endcase
  endfunction

  // One frame, or its first `length` bytes, with the output our node must give; returns the capture slot.
  task automatic ring_frame(logic [7:0] hop, logic [7:0] address, logic [15:0] data, output int slot,
                            input int length = 4);
    logic [7:0] hop_out;
    logic [15:0] data_out;
    logic [15:0] mask;
    bit execute;
    mask = 16'hFFFF;
    data_out = data;
    execute = !hop[7] && hop[6:0] == 7'd0;
    if (hop[7]) hop_out = hop;
    else if (hop[6:0] != 7'd0) hop_out = hop - 8'd1;
    else hop_out = hop | 8'h80;
    if (execute && !address[7]) data_out = register_value(address[6:0], mask);
    slot = capture_next;
    capture_next = (capture_next + 2) % 64;

    ring_push(1'b1, hop);
    ring_expect(1'b1, hop_out, 8'hFF, -1);
    if (length > 1) begin
      ring_push(1'b0, address);
      ring_expect(1'b0, address, 8'hFF, -1);
    end
    if (length > 2) begin
      ring_push(1'b0, data[15:8]);
      ring_expect(1'b0, data_out[15:8], mask[15:8], slot);
    end
    if (length > 3) begin
      ring_push(1'b0, data[7:0]);
      ring_expect(1'b0, data_out[7:0], mask[7:0], slot + 1);
      if (execute && address[7]) begin
        if (address[6:0] >= 7'h01 && address[6:0] <= 7'h04) shadow[address[2:0]] = data;
        if (address[6:0] == 7'h05) begin
          committed = {shadow[1][7:0], shadow[2][7:0], shadow[3][7:0], shadow[4][7:0]};
          flag_pending = 1'b1;
        end
      end
    end
  endtask

  task automatic ring_wait();
    int start;
    start = cycle;
    while (expect_read < expect_write || tx_read < tx_write) begin
      ring_step();
      if (cycle - start > 20000) fail("ring frames did not return");
    end
  endtask

  task automatic ring_write(logic [6:0] address, logic [15:0] data);
    int slot;
    ring_frame(8'h00, {1'b1, address}, data, slot);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [15:0] value);
    int slot;
    ring_frame(8'h00, {1'b0, address}, 16'hA5C3, slot);
    ring_wait();
    value = {captured[slot], captured[slot + 1]};
  endtask

  task automatic ring_check(logic [6:0] address);
    logic [15:0] value;
    ring_read(address, value);
  endtask

  task automatic ring_reset_defaults();
    shadow[1] = 16'd30;
    shadow[2] = 16'd17;
    shadow[3] = 16'd1;
    shadow[4] = 16'd7;
    committed = DEFAULT_SET;
    flag_pending = 1'b1;
  endtask

  task automatic program_set(logic [31:0] set);
    ring_write(7'h01, {8'd0, set[31:24]});
    ring_write(7'h02, {8'd0, set[23:16]});
    ring_write(7'h03, {8'd0, set[15:8]});
    ring_write(7'h04, {8'd0, set[7:0]});
    ring_write(7'h05, 16'h0001);
  endtask

  // The first poll comes well after the pull would have ended, so a set that only a later
  // COMMIT read copied would not reach the core.
  task automatic wait_pull();
    logic [15:0] value;
    ring_step(40);
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read(7'h05, value);
      if (value[0] == 1'b0) begin
        flag_pending = 1'b0;
        return;
      end
      ring_step(4);
    end
    fail("the commit flag never cleared");
  endtask

  task automatic check_registers();
    for (int address = 0; address <= 5; address++) ring_check(7'(address));
  endtask

  // segments and pictures

  int segment_pictures_start = 0;
  int segment_pictures_end = 0;

  task automatic load_segment(int segment);
    seed_index = segment_word(segment, 0);
    seed_end = segment_word(segment, 1);
    cur_index = segment_word(segment, 2);
    cur_end = segment_word(segment, 3);
    fetch_base = segment_word(segment, 4);
    fetch_beat = 0;
    fetch_beats = 256 * (segment_word(segment, 5) - segment_word(segment, 4));
    result_index = segment_word(segment, 6);
    result_end = segment_word(segment, 7);
    filter_index = result_index;
    filter_end = result_end;
    segment_pictures_start = segment_word(segment, 8);
    segment_pictures_end = segment_word(segment, 9);
    status_expect = counts_mem[8 + 12 * segment + 10][15:0];
    pictures_sent = 0;
    pictures_allowed = 0;
    gap_wait = 0;
    gap_index = 0;
    while (gaps_mem[gap_index] != 32'hFFFF_FFFF && int'(gaps_mem[gap_index][31:12]) < seed_index) gap_index++;
    if (gaps_mem[gap_index] != 32'hFFFF_FFFF && int'(gaps_mem[gap_index][31:12]) == seed_index) begin
      gap_wait = int'(gaps_mem[gap_index][11:0]);
      gap_index++;
    end
    seed_fire = 1'b0;
    cur_fire = 1'b0;
    fetch_fire = 1'b0;
  endtask

  // Picture k of the segment waits at its PICTURE beat while the ring commits a new set.
  task automatic gate_picture(int k);
    logic [31:0] set;
    set = config_mem[segment_pictures_start + k];
    if (set != committed || flag_pending) begin
      while (!(seed_at_picture && pictures_sent == k && cycle > picture_cycle + 400)) begin
        if (abort_gates) return;
        core_step();
      end
      if (set != committed) program_set(set);
      wait_pull();
    end
    core_step();
    if (!abort_gates) pictures_allowed = k + 1;
  endtask

  task automatic gate_pictures(int from);
    for (int k = from; k < segment_pictures_end - segment_pictures_start; k++) begin
      if (abort_gates) return;
      gate_picture(k);
    end
  endtask

  task automatic wait_results();
    while (result_index < result_end || filter_index < filter_end) core_step();
  endtask

  task automatic check_status();
    ring_step(30);
    status_check = 1'b1;
    ring_check(7'h06);
    status_check = 1'b0;
    ring_check(7'h05);
  endtask

  task automatic bring_up();
    logic [31:0] set;
    ring_reset_defaults();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_step(6);
    ring_rst_n = 1'b1;
    ring_monitor_on = 1'b1;
    core_step(3);
    rst_n = 1'b1;
    outputs_on = 1'b1;
    ring_step(4);
    set = config_mem[0];
    if (set != committed) program_set(set);
    wait_pull();
  endtask

  // runs

  task automatic run_plain();
    load_segment(0);
    streams_on = 1'b1;
    last_progress = cycle;
    fork
      gate_pictures(0);
    join_none
    wait_results();
    check_status();
  endtask

  task automatic report_interval();
    int first_result;
    int last_result;
    int total;
    int count;
    int band_start;
    first_result = int'(counts_mem[1]);
    last_result = int'(counts_mem[2]);
    total = 0;
    count = 0;
    band_start = first_result;
    for (int i = first_result + 1; i < last_result; i++) begin
      if (result_mem[i][89:84] != result_mem[i - 1][89:84]) band_start = i;
      else if (i - band_start >= 4) begin
        total += result_cycle[i] - result_cycle[i - 1];
        count++;
      end
    end
    if (count == 0) fail("no steady-state interval measured");
    $display("steady state: %0d intervals over %0d cycles", count, total);
    $display("FIGURE block_interval_cycles %0.2f", real'(total) / real'(count));
    $display("FIGURE cycles %0d", result_cycle[last_result - 1]);
  endtask

  int released = 0;

  // rst_n is low at exactly one rising edge, and the streams stay halted until the synchronized
  // reset has acted, so no beat is taken by the core just before it.
  task automatic pulse_reset(int segment);
    halt = 1'b1;
    rst_n = 1'b0;
    core_step();
    rst_n = 1'b1;
    released = cycle;
    core_step(3);
    if (committed != config_mem[segment_word(segment, 8)]) fail("the ring set differs from the set after reset");
    load_segment(segment);
    pictures_allowed = 1;
    halt = 1'b0;
    last_progress = cycle;
  endtask

  task automatic run_core_reset();
    int trigger;
    trigger = int'(counts_mem[1]);
    load_segment(0);
    streams_on = 1'b1;
    last_progress = cycle;
    fork
      gate_pictures(0);
    join_none
    // shadow writes without a COMMIT must not reach the core, not even through its own reset
    while (pictures_allowed < 2) core_step();
    ring_step(10);
    ring_write(7'h01, 16'd2);
    ring_write(7'h02, 16'd2);
    ring_write(7'h03, 16'd1);
    ring_write(7'h04, 16'd1);
    check_registers();
    if (result_index >= trigger) fail("the shadow writes came too late for the reset");

    while (result_index < trigger) core_step();
    $display("core reset after %0d of %0d results of the first segment", result_index, result_end);

    // reset in mid-traffic
    abort_gates = 1'b1;
    halt = 1'b1;
    rst_n = 1'b0;
    core_step(4);
    if (committed != config_mem[segment_word(1, 8)]) fail("the ring set differs from the set after reset");
    load_segment(1);
    abort_gates = 1'b0;
    pictures_allowed = 1;
    halt = 1'b0;
    core_step(10);
    $display("core reset released at cycle %0d", cycle);
    rst_n = 1'b1;
    last_progress = cycle;
    fork
      gate_pictures(1);
    join_none
    wait_results();
    check_status();

    // one-cycle resets at each phase of the 9-cycle slot, while both contexts search
    pulse_reset(2);
    for (int phase = 0; phase < 9; phase++) begin
      while (result_index < segment_word(2 + phase, 6) + int'(counts_mem[2])) core_step();
      while ((cycle - released) % 9 != phase) core_step();
      $display("one-cycle core reset at slot phase %0d, cycle %0d", phase, cycle);
      pulse_reset(3 + phase);
    end
    wait_results();
    check_status();
  endtask

  // a frame cut after `length` bytes by a ring reset, then a frame offered in the first cycle after it
  task automatic ring_reset_in_frame(logic [6:0] address, int length, bit stray_bytes);
    int slot;
    ring_frame(8'h00, {1'b1, address}, 16'h0005, slot, length);
    while (tx_read < tx_write) ring_step();
    ring_rst_n = 1'b0;
    ring_step(6);
    expect_read = expect_write;
    ring_reset_defaults();
    if (stray_bytes) begin
      ring_push(1'b0, 8'h00);
      ring_push(1'b0, 8'h04);
    end
    ring_frame(8'h00, 8'h81, 16'h0003, slot);
    ring_rst_n = 1'b1;
    ring_wait();
    check_registers();
  endtask

  task automatic run_ring_reset();
    load_segment(0);
    streams_on = 1'b1;
    last_progress = cycle;
    pictures_allowed = 1;

    while (result_index < int'(counts_mem[1])) core_step();
    ring_reset_in_frame(7'h03, 2, 1'b0);
    if (config_mem[1] != DEFAULT_SET) fail("picture 1 of this run must take the defaults");
    gate_picture(1);

    while (result_index < int'(counts_mem[2])) core_step();
    ring_reset_in_frame(7'h02, 3, 1'b1);
    gate_picture(2);
    gate_picture(3);
    wait_results();
    check_status();
  endtask

  // Picture k waits at its PICTURE beat, with the port idle, until the old set has been pulled,
  // and is released `delay` cycles after the last byte of the COMMIT of the new set went in.
  int meeting_delay [256];

  task automatic meet_pull(int k, int delay);
    int commit_end;
    int picture;
    picture = segment_pictures_start + k;
    while (!(seed_at_picture && pictures_sent == k && cycle > picture_cycle + 400 &&
             result_index >= int'(counts_mem[256 + picture]) && filter_index >= int'(counts_mem[256 + picture])))
      core_step();
    program_set(config_mem[picture]);
    wait_pull();
    program_set(config_mem[alternate_configs + picture]);
    commit_end = tx_write;
    while (tx_read < commit_end) core_step();
    core_step(delay);
    pictures_allowed = k + 1;
    meeting_delay[picture] = delay;
  endtask

  task automatic run_ring_registers();
    int slot;
    logic [15:0] value;
    ring_random = 1'b1;

    // identity, shadows, unused and read-only addresses
    check_registers();
    ring_check(7'h06);
    ring_check(7'h07);
    ring_check(7'h10);
    ring_check(7'h7F);
    ring_write(7'h00, 16'h1234);
    ring_write(7'h06, 16'hFFFF);
    ring_write(7'h09, 16'h00FF);
    ring_check(7'h00);
    ring_check(7'h09);

    // frames for other nodes pass, with the count decreased or unchanged
    ring_frame(8'h03, 8'h00, 16'hBEEF, slot);
    ring_frame(8'h01, 8'h81, 16'h0009, slot);
    ring_frame(8'h80, 8'h81, 16'h000B, slot);
    ring_frame(8'h85, 8'h05, 16'h1111, slot);
    ring_frame(8'h7F, 8'h84, 16'h0000, slot);
    ring_wait();
    check_registers();

    // partial frames are dropped by the next start marker
    ring_frame(8'h00, 8'h81, 16'h0011, slot, 3);
    ring_frame(8'h00, 8'h82, 16'h0012, slot, 1);
    ring_frame(8'h00, 8'h83, 16'h0013, slot, 2);
    check_registers();

    // back-to-back frames keep the ring busy
    for (int i = 0; i < 8; i++) ring_frame(8'h00, 8'h00, 16'(i), slot);
    ring_wait();

    load_segment(0);
    streams_on = 1'b1;
    last_progress = cycle;
    pictures_allowed = 1;

    // a second COMMIT while the first pull may still be in flight
    while (!(seed_at_picture && pictures_sent == 1 && cycle > picture_cycle + 400)) core_step();
    program_set({8'd3, 8'd1, 8'd2, 8'd4});
    program_set(config_mem[1]);
    wait_pull();
    check_registers();
    core_step();
    pictures_allowed = 2;
    gate_picture(2);

    // PICTURE beats that meet the pull of a new set, one cycle later each time
    begin
      int delay;
      int picture;
      int meetings;
      bit [1:0] first_sets [2];
      bit [1:0] last_sets;
      delay = PULL_FIRST_DELAY;
      for (int k = 3; k < segment_pictures_end - segment_pictures_start; k++) begin
        picture = segment_pictures_start + k;
        meeting_delay[picture] = -1;
        if (config_mem[picture] == config_mem[alternate_configs + picture]) gate_picture(k);
        else begin
          meet_pull(k, delay);
          delay++;
        end
      end
      while (seed_index < seed_end) core_step();
      wait_results();
      meetings = 0;
      for (int k = 3; k < segment_pictures_end - segment_pictures_start; k++) begin
        picture = segment_pictures_start + k;
        if (meeting_delay[picture] < 0) continue;
        $display("picture %0d, released %0d cycles after the COMMIT: %s", picture, meeting_delay[picture],
                 picture_sets[picture] == 2'b01 ? "old set" : picture_sets[picture] == 2'b10 ? "new set" : "either");
        if (meetings < 2) first_sets[meetings] = picture_sets[picture];
        last_sets = picture_sets[picture];
        meetings++;
      end
      // the sweep must start at least two cycles ahead of the pull
      if (meetings < 3 || first_sets[0] != 2'b01 || first_sets[1] != 2'b01 || last_sets != 2'b10)
        fail("the released PICTURE beats do not straddle the pull");
    end
    check_status();
  endtask

  // PICTURE beats that wait in the seed port buffer behind blocks, which wait for output room
  // while result_ready is held low, as the ring commits the set of the next picture

  function automatic int picture_position(int k);
    int picture;
    picture = 0;
    for (int i = segment_word(0, 0); i < segment_word(0, 1); i++) begin
      if (seed_mem[i][95:93] == 3'd0) begin
        if (picture == k) return i;
        picture++;
      end
    end
    return -1;
  endfunction

  function automatic int blocks_before(int position);
    int blocks;
    blocks = 0;
    for (int i = segment_word(0, 0); i < position; i++) if (seed_mem[i][95:93] == 3'd3) blocks++;
    return blocks;
  endfunction

  task automatic commit_behind(int k, output int commit_cycle, output int pull_cycle, output int results_then);
    int start;
    int position;
    start = cycle;
    position = picture_position(k);
    while (pictures_sent <= k) begin
      if (cycle - start > 20000) fail($sformatf("the seed port never took PICTURE beat %0d", k));
      core_step();
    end
    core_step(100);
    commit_cycle = cycle;
    results_then = result_index;
    if (results_then >= blocks_before(position)) fail($sformatf("no block waits ahead of PICTURE beat %0d", k));
    program_set(config_mem[segment_pictures_start + k + 1]);
    wait_pull();
    pull_cycle = cycle;
    if (seed_index > position + 1) fail($sformatf("PICTURE beat %0d was processed before COMMIT read 0", k));
    ring_step(8);
    results_held = 1'b0;
  endtask

  // The beat after a PICTURE beat moves in the cycle in which the parser takes the PICTURE beat,
  // and the map rewrite then keeps the port not ready for over 256 cycles. A long wait before
  // the beat after that one therefore dates the processing of the PICTURE beat.
  task automatic check_behind(int k, int commit_cycle, int pull_cycle, int results_then);
    int position;
    int taken;
    int processed;
    position = picture_position(k);
    taken = seed_moved[position];
    processed = seed_moved[position + 1];
    if (taken >= commit_cycle) fail($sformatf("PICTURE beat %0d was taken after the commit began", k));
    if (results_then >= blocks_before(position))
      fail($sformatf("no block waited when PICTURE beat %0d was taken", k));
    if (processed <= pull_cycle) fail($sformatf("PICTURE beat %0d was processed before COMMIT read 0", k));
    if (seed_moved[position + 2] - processed < 200)
      fail($sformatf("no map rewrite began as the beat after PICTURE beat %0d moved", k));
    $display("picture %0d: taken at cycle %0d behind %0d waiting blocks, commit from cycle %0d, COMMIT read 0 at cycle %0d, processed at cycle %0d",
             k, taken, blocks_before(position) - results_then, commit_cycle, pull_cycle, processed);
  endtask

  task automatic run_picture_set();
    int waiting;
    int older;
    int commit_cycle [2];
    int pull_cycle [2];
    int results_then [2];
    int position;
    waiting = int'(counts_mem[1]);
    older = int'(counts_mem[2]);

    load_segment(0);
    results_held = 1'b1;
    pictures_allowed = older - 1;
    streams_on = 1'b1;
    last_progress = cycle;
    commit_behind(waiting, commit_cycle[0], pull_cycle[0], results_then[0]);

    // the picture before the second event takes its set with the port idle and no result out
    position = picture_position(older - 1);
    while (!(seed_at_picture && pictures_sent == older - 1 && result_index >= blocks_before(position))) core_step();
    program_set(config_mem[segment_pictures_start + older - 1]);
    wait_pull();
    results_held = 1'b1;
    core_step();
    pictures_allowed = segment_pictures_end - segment_pictures_start;
    commit_behind(older, commit_cycle[1], pull_cycle[1], results_then[1]);

    wait_results();
    check_behind(waiting, commit_cycle[0], pull_cycle[0], results_then[0]);
    check_behind(older, commit_cycle[1], pull_cycle[1], results_then[1]);
    position = picture_position(older + 1);
    if (position != picture_position(older) + 1) fail($sformatf("PICTURE beat %0d does not follow %0d", older + 1, older));
    $display("picture %0d: taken at cycle %0d, after COMMIT read 0, with picture %0d still in the port buffer",
             older + 1, seed_moved[position], older);
    check_status();
  endtask

  task automatic run_idle();
    logic quiet [6];
    run_plain();
    while (fetch_beat < fetch_beats) core_step();
    core_step(200);
    quiet[0] = seed_ready;
    quiet[1] = cur_ready;
    quiet[2] = fetch_ready;
    quiet[3] = ring_in_ready;
    for (int i = 0; i < 3000; i++) begin
      core_step();
      if (result_valid !== 1'b0 || filter_valid !== 1'b0 || ring_out_valid !== 1'b0)
        fail("an output is valid while the ports are idle");
      if (seed_ready !== quiet[0] || cur_ready !== quiet[1] || fetch_ready !== quiet[2] || ring_in_ready !== quiet[3])
        fail("a ready changed while the ports are idle");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < 4096; i++) gaps_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < RESULT_DEPTH; i++) result_cycle[i] = 0;
    for (int i = 0; i < 64; i++) captured[i] = 8'h00;
    $readmemh({folder, "counts.hex"}, counts_mem);
    $readmemh({folder, "seed.hex"}, seed_mem);
    $readmemh({folder, "cur.hex"}, cur_mem);
    $readmemh({folder, "fetch.hex"}, fetch_mem);
    $readmemh({folder, "result.hex"}, result_mem);
    $readmemh({folder, "filter.hex"}, filter_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "gaps.hex"}, gaps_mem);
    $readmemh("tests/cases/strips.hex", strip_mem);
    segments = int'(counts_mem[0]);
    alternate_results = int'(counts_mem[4]);
    alternate_configs = int'(counts_mem[5]);
    for (int i = 0; i < 256; i++) picture_sets[i] = 2'b11;
    if (segments < 1 || segments > 20) fail({"no vectors for test ", test});
    $display("test %s: %0d segment(s), clock period %0.3f ns", test, segments, period_ns);

    if (test == "backpressure") backpressure = 1'b1;
    if (test == "strip_gaps") cycle_limit = 400000;

    bring_up();
    case (test)
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_registers": run_ring_registers();
      "idle": run_idle();
      "picture_set": run_picture_set();
      default: run_plain();
    endcase

    core_step(100);
    if (test == "workload") report_interval();
    if (errors != 0) fail($sformatf("%0d mismatches", errors));
    if (!failed) begin
      $display("%0d result beats checked in %0d cycles", result_index, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
