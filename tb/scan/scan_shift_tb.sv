// Scan shift of the brezice_gdr netlist: both clocks at the shift period, stimulus from a hex file
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;

  real period_ns;
  int cycles;
  string stimulus;
  logic [16:0] stimulus_mem [MAX_CYCLES];

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic ring_scan_in = 1'b0;
  logic ring_scan_out;

  brezice_gdr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fetch_valid    (1'b0),
    .fetch_ready    (),
    .fetch_data     (256'd0),
    .cur_valid      (1'b0),
    .cur_ready      (),
    .cur_data       (128'd0),
    .seed_valid     (1'b0),
    .seed_ready     (),
    .seed_data      (96'd0),
    .result_valid   (),
    .result_ready   (1'b0),
    .result_data    (),
    .filter_valid   (),
    .filter_ready   (1'b0),
    .filter_data    (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_start  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_start (),
    .ring_out_data  (),
    .ring_scan_in   (ring_scan_in),
    .ring_scan_out  (ring_scan_out)
  );

  // Both scan clocks come from one generator, so their edges coincide.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Outputs are read on the falling edge after each rising edge, and the next bit is applied there.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +stimulus=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus, stimulus_mem, 0, cycles - 1);
    $display("SCAN start: %0d cycles of %0.3f ns", cycles, period_ns);
    for (int k = 0; k <= cycles; k++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", k, {ring_scan_out, scan_out});
      if (k < cycles) {ring_scan_in, scan_in} = stimulus_mem[k];
    end
    $display("SCAN end");
    $finish;
  end

endmodule
