// Activity of the brezice_gdr netlist for power: the sustained workload, or ports idle after set-up
`timescale 1ns/1ps

module power_tb;

  localparam int SEED_DEPTH = 8192;
  localparam int CUR_DEPTH = 8192;
  localparam int STRIP_DEPTH = 16384;
  localparam int FETCH_DEPTH = 1024;
  localparam int RESULT_DEPTH = 2048;

  // clocks

  real period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(period_ns / 2.0) clk = ~clk;
  initial forever #4 ring_clk = ~ring_clk;

  // design

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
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
  logic [127:0] result_data;
  logic filter_valid;
  logic [31:0] filter_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_start = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;
  logic ring_scan_out;

  brezice_gdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .result_ready   (1'b1),
    .result_data    (result_data),
    .filter_valid   (filter_valid),
    .filter_ready   (1'b1),
    .filter_data    (filter_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .ring_scan_in   (1'b0),
    .ring_scan_out  (ring_scan_out)
  );

  // vectors

  string run;
  string cases;
  string vcd;
  int window;
  logic [31:0] counts_mem [64];
  logic [31:0] config_mem [64];
  logic [95:0] seed_mem [SEED_DEPTH];
  logic [127:0] cur_mem [CUR_DEPTH];
  logic [255:0] strip_mem [STRIP_DEPTH];
  logic [15:0] fetch_mem [FETCH_DEPTH];
  logic [127:0] result_mem [RESULT_DEPTH];

  // streams: beats change on falling edges and move on rising edges

  bit streams_on = 1'b0;
  int cycle = 0;
  int seed_index = 0;
  int seed_end = 0;
  int cur_index = 0;
  int cur_end = 0;
  int fetch_beat = 0;
  int fetch_beats = 0;
  int result_index = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    cycle++;

    if (seed_valid && seed_ready) seed_index++;
    seed_valid = streams_on && seed_index < seed_end;
    if (seed_valid) seed_data = seed_mem[seed_index];

    if (cur_valid && cur_ready) cur_index++;
    cur_valid = streams_on && cur_index < cur_end;
    if (cur_valid) cur_data = cur_mem[cur_index];

    if (fetch_valid && fetch_ready) fetch_beat++;
    fetch_valid = streams_on && fetch_beat < fetch_beats;
    if (fetch_valid) fetch_data = strip_mem[256 * int'(fetch_mem[fetch_beat / 256]) + fetch_beat % 256];

    if (result_valid === 1'b1 && rst_n) begin
      if (result_data !== result_mem[result_index]) mismatches++;
      result_index++;
    end
  end

  // configuration ring: write frames, bytes offered on falling edges

  task automatic ring_byte(bit start, logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data = value;
    do @(posedge ring_clk); while (!ring_in_ready);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
  endtask

  task automatic ring_write(logic [6:0] address, logic [15:0] data);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b0, {1'b1, address});
    ring_byte(1'b0, data[15:8]);
    ring_byte(1'b0, data[7:0]);
  endtask

  task automatic watchdog(int limit);
    if (cycle > limit) begin
      $display("POWER ERROR: stuck at cycle %0d with %0d results", cycle, result_index);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("run=%s", run) || !$value$plusargs("vcd=%s", vcd)) begin
      $display("POWER ERROR: +run=workload|idle and +vcd=FILE are needed");
      $finish;
    end
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("window=%d", window)) window = 2000;
    $readmemh({cases, "/", run, "/counts.hex"}, counts_mem);
    $readmemh({cases, "/", run, "/config.hex"}, config_mem);
    $readmemh({cases, "/", run, "/seed.hex"}, seed_mem);
    $readmemh({cases, "/", run, "/cur.hex"}, cur_mem);
    $readmemh({cases, "/", run, "/fetch.hex"}, fetch_mem);
    $readmemh({cases, "/", run, "/result.hex"}, result_mem);
    $readmemh({cases, "/strips.hex"}, strip_mem);

    // Registers without a reset start unknown, and the netlist's gates do not
    // mask them where the RTL does (the fill guard reads the pass tags before
    // they are loaded), so we shift zeros through every scan chain with both
    // resets held until all chain outputs are known. scan_en changes on a
    // falling edge of ring_clk, which never meets a rising edge of clk.
    // Icarus gives $isunknown of a concatenation as 1, hence the reduction.
    scan_en = 1'b1;
    do begin
      @(negedge ring_clk);
      if (cycle > 10000) begin
        $display("POWER ERROR: scan outputs still unknown at cycle %0d", cycle);
        $finish;
      end
    end while ((^{ring_scan_out, scan_out}) === 1'bx);
    scan_en = 1'b0;
    $display("POWER scan fill %0d cycles", cycle);

    // both resets, then the run's first configuration set and its pull
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_write(7'h01, {8'd0, config_mem[0][31:24]});
    ring_write(7'h02, {8'd0, config_mem[0][23:16]});
    ring_write(7'h03, {8'd0, config_mem[0][15:8]});
    ring_write(7'h04, {8'd0, config_mem[0][7:0]});
    ring_write(7'h05, 16'h0001);
    repeat (100) @(posedge ring_clk);

    // the steady state of the dense picture, or ports idle
    if (run == "workload") begin
      seed_end = int'(counts_mem[9]);
      cur_end = int'(counts_mem[11]);
      fetch_beats = 256 * int'(counts_mem[13]);
      streams_on = 1'b1;
      while (result_index < int'(counts_mem[1]) + 16) begin
        @(posedge clk);
        watchdog(100000);
      end
    end else begin
      repeat (200) @(posedge clk);
    end

    $display("POWER window from %0.3f ns, cycle %0d, result %0d", $realtime, cycle, result_index);
    $dumpfile(vcd);
    $dumpvars(2, dut);
    repeat (window) @(posedge clk);
    $dumpflush;
    $display("POWER window to %0.3f ns, %0d cycles of %0.3f ns, result %0d", $realtime, window, period_ns,
             result_index);
    $display("POWER results %0d, mismatches %0d", result_index, mismatches);
    $display("POWER end");
    $finish;
  end

endmodule
