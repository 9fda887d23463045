// Four-state reset simulation of the whole top, which must show no unknown control output after reset
`timescale 1ps / 1ps

module fourstate_tb;

logic clk = 1'b0;
logic ring_clk = 1'b0;
logic rst_n = 1'b0;
logic ring_rst_n = 1'b0;
logic scan_en = 1'b0;
logic [15:0] scan_in = 'x;
wire [15:0] scan_out;
logic fetch_valid = 1'b0;
wire fetch_ready;
logic [255:0] fetch_data = 'x;
logic cur_valid = 1'b0;
wire cur_ready;
logic [127:0] cur_data = 'x;
logic seed_valid = 1'b0;
wire seed_ready;
logic [95:0] seed_data = 'x;
wire result_valid;
logic result_ready = 1'b1;
wire [127:0] result_data;
wire filter_valid;
logic filter_ready = 1'b1;
wire [31:0] filter_data;
logic ring_in_valid = 1'b0;
wire ring_in_ready;
logic ring_in_start = 1'b0;
logic [7:0] ring_in_data = 'x;
wire ring_out_valid;
logic ring_out_ready = 1'b1;
wire ring_out_start;
wire [7:0] ring_out_data;
logic ring_scan_in = 1'bx;
wire ring_scan_out;

brezice_gdr dut (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out),
  .fetch_valid(fetch_valid),
  .fetch_ready(fetch_ready),
  .fetch_data(fetch_data),
  .cur_valid(cur_valid),
  .cur_ready(cur_ready),
  .cur_data(cur_data),
  .seed_valid(seed_valid),
  .seed_ready(seed_ready),
  .seed_data(seed_data),
  .result_valid(result_valid),
  .result_ready(result_ready),
  .result_data(result_data),
  .filter_valid(filter_valid),
  .filter_ready(filter_ready),
  .filter_data(filter_data),
  .ring_clk(ring_clk),
  .ring_rst_n(ring_rst_n),
  .ring_in_valid(ring_in_valid),
  .ring_in_ready(ring_in_ready),
  .ring_in_start(ring_in_start),
  .ring_in_data(ring_in_data),
  .ring_out_valid(ring_out_valid),
  .ring_out_ready(ring_out_ready),
  .ring_out_start(ring_out_start),
  .ring_out_data(ring_out_data),
  .ring_scan_in(ring_scan_in),
  .ring_scan_out(ring_scan_out)
);

// 1.111 ns core clock, 8 ns ring clock
always begin
  #555 clk = 1'b1;
  #556 clk = 1'b0;
end

always #4000 ring_clk = ~ring_clk;

int core_edges = 0;
int ring_edges = 0;
always @(posedge clk) core_edges = core_edges + 1;
always @(posedge ring_clk) ring_edges = ring_edges + 1;

// Checks start four edges into the reset: two for the synchronizer, one for the registers
// behind the opened gates, and one spare.
int core_check_from = 4;
int ring_check_from = 4;
int reset_ring_cycles = 6;
int run_ring_cycles = 40;
bit no_reset = 1'b0;

int core_checks = 0;
int ring_checks = 0;
int unknown_count = 0;
int level_count = 0;
bit core_in_reset = 1'b1;
bit ring_in_reset = 1'b1;

task automatic unknown(input string name, input string value, input string domain, input int edges);
  unknown_count++;
  if (unknown_count <= 20)
    $display("MISS %s is %s at %0t ps, %s edge %0d", name, value, $time, domain, edges);
endtask

task automatic level(input string name, input string domain, input int edges);
  level_count++;
  if (level_count <= 20)
    $display("MISS %s is high in reset at %0t ps, %s edge %0d", name, $time, domain, edges);
endtask

// Every coarse gate must pass clock edges during the reset, so that its registers see it.
int gated_edges_in_reset [5] = '{0, 0, 0, 0, 0};
string gate_names [5] = '{"u_cg_search", "u_cg_read", "u_cg_cur", "u_cg_gate", "u_cg_fill"};

always @(posedge dut.u_cg_search.clk_out) if (core_in_reset && core_edges >= core_check_from) gated_edges_in_reset[0]++;
always @(posedge dut.u_cg_read.clk_out) if (core_in_reset && core_edges >= core_check_from) gated_edges_in_reset[1]++;
always @(posedge dut.u_cg_cur.clk_out) if (core_in_reset && core_edges >= core_check_from) gated_edges_in_reset[2]++;
always @(posedge dut.u_cg_gate.clk_out) if (core_in_reset && core_edges >= core_check_from) gated_edges_in_reset[3]++;
always @(posedge dut.u_cg_fill.clk_out) if (core_in_reset && core_edges >= core_check_from) gated_edges_in_reset[4]++;

// Short traffic after the idle phase: two pictures, so that the second has a clean reference
// column and its blocks run a real search on known data through the gated units.
localparam int TRAFFIC_BLOCKS = 16;
localparam int TRAFFIC_STRIPS = 2;

int results_seen = 0;
int filters_seen = 0;
int data_unknown = 0;
int results_no_legal = 0;

function automatic logic [15:0] lane(input int x, input int y);
  int cx = x < 0 ? 0 : x;
  int cy = y < 0 ? 0 : (y > 127 ? 127 : y);
  return {6'b0, 8'((cx * 29 + cy * 53) ^ ((cx * cy) >> 2)), 2'b00};
endfunction

task automatic seed_put(input logic [95:0] beat);
  @(negedge clk);
  seed_valid = 1'b1;
  seed_data = beat;
  while (seed_ready !== 1'b1) @(negedge clk);
  @(posedge clk);
endtask

task automatic seed_source();
  logic [95:0] beat;
  seed_put({3'd0, 93'b0});
  seed_put({3'd1, 73'b0, 8'd0, 12'd0});
  seed_put({3'd0, 93'b0});
  seed_put({3'd1, 73'b0, 8'd0, 12'd0});
  for (int block = 0; block < TRAFFIC_BLOCKS; block++) begin
    beat = '0;
    beat[95:93] = 3'd3;
    beat[11:0] = 12'(8 * (block / 8));
    beat[23:12] = 12'(8 * (block % 8));
    beat[35:24] = 12'(block % 3);
    beat[47:36] = 12'(-(block % 2));
    beat[55:48] = 8'(block / 8);
    seed_put(beat);
  end
  @(negedge clk);
  seed_valid = 1'b0;
  seed_data = 'x;
endtask

task automatic cur_source();
  for (int block = 0; block < TRAFFIC_BLOCKS; block++) begin
    for (int row = 0; row < 8; row++) begin
      @(negedge clk);
      cur_valid = 1'b1;
      for (int column = 0; column < 8; column++)
        cur_data[16 * column +: 16] = lane(8 * (block / 8) + column + 2, 8 * (block % 8) + row + 1);
      while (cur_ready !== 1'b1) @(negedge clk);
      @(posedge clk);
    end
  end
  @(negedge clk);
  cur_valid = 1'b0;
  cur_data = 'x;
endtask

task automatic fetch_source();
  for (int strip = 0; strip < TRAFFIC_STRIPS; strip++) begin
    for (int row = 0; row < 128; row++) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        fetch_valid = 1'b1;
        for (int column = 0; column < 16; column++)
          fetch_data[16 * column +: 16] = lane(32 * strip + 16 * beat + column, row - 32);
        while (fetch_ready !== 1'b1) @(negedge clk);
        @(posedge clk);
      end
    end
  end
  @(negedge clk);
  fetch_valid = 1'b0;
  fetch_data = 'x;
endtask

always @(negedge clk) begin
  if (!core_in_reset && result_valid === 1'b1) begin
    results_seen++;
    if (result_data[69] === 1'b1) results_no_legal++;
    if ($isunknown(result_data)) begin
      data_unknown++;
      if (data_unknown <= 10) $display("MISS result beat %0d has unknown bits: %h", results_seen, result_data);
    end
  end
  if (!core_in_reset && filter_valid === 1'b1) begin
    filters_seen++;
    if ($isunknown(filter_data)) begin
      data_unknown++;
      if (data_unknown <= 10) $display("MISS filter beat %0d has unknown bits: %h", filters_seen, filter_data);
    end
  end
end

// mid-cycle sampling of the core outputs
always @(negedge clk) begin
  if (core_edges >= core_check_from) begin
    core_checks++;
    if ($isunknown(fetch_ready)) unknown("fetch_ready", $sformatf("%b", fetch_ready), "core", core_edges);
    if ($isunknown(cur_ready)) unknown("cur_ready", $sformatf("%b", cur_ready), "core", core_edges);
    if ($isunknown(seed_ready)) unknown("seed_ready", $sformatf("%b", seed_ready), "core", core_edges);
    if ($isunknown(result_valid)) unknown("result_valid", $sformatf("%b", result_valid), "core", core_edges);
    if ($isunknown(filter_valid)) unknown("filter_valid", $sformatf("%b", filter_valid), "core", core_edges);
    if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out), "core", core_edges);
    if (core_in_reset) begin
      if (fetch_ready === 1'b1) level("fetch_ready", "core", core_edges);
      if (cur_ready === 1'b1) level("cur_ready", "core", core_edges);
      if (seed_ready === 1'b1) level("seed_ready", "core", core_edges);
      if (result_valid === 1'b1) level("result_valid", "core", core_edges);
      if (filter_valid === 1'b1) level("filter_valid", "core", core_edges);
    end
  end
end

always @(negedge ring_clk) begin
  if (ring_edges >= ring_check_from) begin
    ring_checks++;
    if ($isunknown(ring_in_ready)) unknown("ring_in_ready", $sformatf("%b", ring_in_ready), "ring", ring_edges);
    if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid), "ring", ring_edges);
    if ($isunknown(ring_out_start)) unknown("ring_out_start", $sformatf("%b", ring_out_start), "ring", ring_edges);
    if ($isunknown(ring_scan_out)) unknown("ring_scan_out", $sformatf("%b", ring_scan_out), "ring", ring_edges);
    if (ring_in_reset && ring_in_ready === 1'b1) level("ring_in_ready", "ring", ring_edges);
  end
end

initial begin
  bit pass;
  bit traffic_done;
  int traffic_cycles;
  int gates_closed;

  void'($value$plusargs("core_check_from=%d", core_check_from));
  void'($value$plusargs("ring_check_from=%d", ring_check_from));
  void'($value$plusargs("reset_ring_cycles=%d", reset_ring_cycles));
  no_reset = $test$plusargs("no_reset");
  if (no_reset) begin
    $display("NOTE +no_reset: both resets stay high");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;
  end
  $display("NOTE checks from core edge %0d and ring edge %0d, resets low for %0d ring cycles", core_check_from,
           ring_check_from, reset_ring_cycles);

  repeat (reset_ring_cycles) @(negedge ring_clk);
  ring_rst_n = 1'b1;
  ring_in_reset = 1'b0;
  @(negedge clk);
  rst_n = 1'b1;
  core_in_reset = 1'b0;
  $display("NOTE resets released at %0t ps, core edge %0d, ring edge %0d", $time, core_edges, ring_edges);

  repeat (run_ring_cycles) @(negedge ring_clk);
  gates_closed = 0;
  foreach (gated_edges_in_reset[gate]) begin
    $display("NOTE %s passed %0d clock edges in reset", gate_names[gate], gated_edges_in_reset[gate]);
    if (gated_edges_in_reset[gate] == 0) begin
      gates_closed++;
      $display("MISS %s passed no clock edge while the core was in reset", gate_names[gate]);
    end
  end
  $display("NOTE idle: %0d core samples and %0d ring samples, seed_ready %b, fetch_ready %b, cur_ready %b, ring_in_ready %b",
           core_checks, ring_checks, seed_ready, fetch_ready, cur_ready, ring_in_ready);

  fork
    seed_source();
    cur_source();
    fetch_source();
  join_none
  traffic_cycles = 0;
  while ((results_seen < TRAFFIC_BLOCKS || filters_seen < TRAFFIC_BLOCKS) && traffic_cycles < 20000) begin
    @(negedge clk);
    traffic_cycles++;
  end
  repeat (100) @(negedge clk);
  traffic_done = results_seen == TRAFFIC_BLOCKS && filters_seen == TRAFFIC_BLOCKS;
  $display("NOTE traffic: %0d of %0d results (%0d without a legal vector) and %0d filter beats in %0d cycles",
           results_seen, TRAFFIC_BLOCKS, results_no_legal, filters_seen, traffic_cycles);
  if (!traffic_done) $display("FAIL fourstate: the traffic did not complete");

  pass = core_checks > 0 && ring_checks > 0 && unknown_count == 0 && level_count == 0 && data_unknown == 0 &&
         gates_closed == 0 && traffic_done;
  if (core_checks == 0 || ring_checks == 0) $display("FAIL fourstate: nothing was sampled");
  if (pass)
    $display("PASS fourstate: no unknown control output or output beat, none active in reset, every gate open in reset");
  else
    $display("FAIL fourstate: %0d unknown control output samples, %0d active in reset, %0d unknown output beats, %0d gates closed in reset",
             unknown_count, level_count, data_unknown, gates_closed);
  if (!pass) $fatal(1, "fourstate");
  $finish;
end

endmodule
