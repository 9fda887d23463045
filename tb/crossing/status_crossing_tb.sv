// Timed bench of the STATUS return of config_sync under short core resets
`timescale 1ns/1ps

module status_crossing_tb;

  localparam int RESETS = 400;
  localparam int PHASE_STEP_PS = 173;
  localparam int SETTLE_RING_CYCLES = 10;
  localparam int COMMIT_INTERVAL = 37;
  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime RING_PERIOD = 8.0;

  // A word is loaded as its request rises, and the ring side sees a request only at its second
  // edge after that, so a word captured under its own request is always older than one ring
  // period. A younger word was reloaded under a request that the ring side already held.
  localparam realtime STABLE_BAR = RING_PERIOD;

  // clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // clk starts off the ring grid, so edges of the two clocks seldom coincide
  initial begin
    #0.137;
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial forever #4 ring_clk = ~ring_clk;

  // design

  logic        reset_n = 1'b0;
  logic [4:0]  committed_width = 5'd30;
  logic [4:0]  committed_height = 5'd17;
  logic [4:0]  committed_step = 5'd1;
  logic [2:0]  committed_filter_enable = 3'd7;
  logic        commit_flag = 1'b1;
  logic        commit_flag_clear;
  logic        status_write;
  logic [15:0] status_data;
  logic        config_valid;
  logic [4:0]  pulled_width;
  logic [4:0]  pulled_height;
  logic [4:0]  pulled_step;
  logic [2:0]  pulled_filter_enable;
  logic [15:0] status_source = 16'd0;

  config_sync dut (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .ring_clk                (ring_clk),
    .committed_width         (committed_width),
    .committed_height        (committed_height),
    .committed_step          (committed_step),
    .committed_filter_enable (committed_filter_enable),
    .commit_flag             (commit_flag),
    .commit_flag_clear       (commit_flag_clear),
    .status_write            (status_write),
    .status_data             (status_data),
    .config_valid            (config_valid),
`ifdef CONFIG_PENDING_PORTS
    .config_pending          (),
    .config_apply            (1'b0),
`endif
    .pulled_width            (pulled_width),
    .pulled_height           (pulled_height),
    .pulled_step             (pulled_step),
    .pulled_filter_enable    (pulled_filter_enable),
    .status_cur              (status_source[4:0]),
    .status_ref              (status_source[9:5]),
    .status_pictures         (status_source[15:10])
  );

  // status inputs change at every core edge, so every reload changes the word
  always @(posedge clk) status_source <= status_source + 16'd1;

  // ring side: a COMMIT write raises the flag now and then, and the pull clears it
  int ring_cycles = 0;

  always @(posedge ring_clk) begin
    ring_cycles++;
    if (ring_cycles % COMMIT_INTERVAL == 0) begin
      commit_flag <= 1'b1;
      committed_width <= committed_width + 5'd1;
    end else if (commit_flag_clear) begin
      commit_flag <= 1'b0;
    end
  end

  // word changes and captures

  realtime last_change = 0.0;
  realtime prior_change = 0.0;

  always @(status_data) begin
    prior_change = last_change;
    last_change = $realtime;
  end

  bit measuring = 1'b0;
  int group = 0;
  string group_name [3];
  int resets [3];
  int captures [3];
  int within_core [3];
  int within_ring [3];
  realtime closest [3];

  initial begin
    group_name[0] = "no resets";
    group_name[1] = "one-cycle resets";
    group_name[2] = "three-cycle resets";
    for (int g = 0; g < 3; g++) begin
      resets[g] = 0;
      captures[g] = 0;
      within_core[g] = 0;
      within_ring[g] = 0;
      closest[g] = 1.0e9;
    end
  end

  // ring_node writes STATUS at the ring edge at which status_write is high
  always @(posedge ring_clk) begin
    realtime capture;
    realtime age;
    if (measuring && status_write !== 1'b0) begin
      capture = $realtime;
      if (status_write !== 1'b1) begin
        $display("FAIL: status_write is unknown at %0.3f ns", capture);
        $finish;
      end
      // a change in the same time step as the capture edge lands after this block has woken
      #0.001;
      age = (last_change <= capture) ? capture - last_change : capture - prior_change;
      captures[group]++;
      if (age < closest[group]) closest[group] = age;
      if (age < CORE_PERIOD) within_core[group]++;
      if (age < STABLE_BAR) begin
        within_ring[group]++;
        if (within_ring[group] <= 3)
          $display("%s: word changed %0.3f ns before the capture at %0.3f ns", group_name[group], age, capture);
      end
    end
  end

  // core resets

  task automatic core_reset(int edges, int phase_ps);
    @(posedge ring_clk);
    #(phase_ps / 1000.0);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    resets[group]++;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  initial begin
    #1ms;
    $display("FAIL: time-out");
    $finish;
  end

  initial begin
    int total;
    int young;

    // the ring-side synchronizers start unknown, so the core stays in reset until they hold values
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    reset_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    if (config_valid !== 1'b1) begin
      $display("FAIL: the first pull after reset did not complete");
      $finish;
    end
    measuring = 1'b1;

    group = 0;
    repeat (RESETS * SETTLE_RING_CYCLES) @(posedge ring_clk);

    group = 1;
    for (int i = 0; i < RESETS; i++) core_reset(1, (i * PHASE_STEP_PS) % 8000);

    group = 2;
    for (int i = 0; i < RESETS; i++) core_reset(3, (i * PHASE_STEP_PS) % 8000);
    measuring = 1'b0;

    total = 0;
    young = 0;
    for (int g = 0; g < 3; g++) begin
      $display("%s: %0d resets, %0d STATUS writes, closest word change %0.3f ns before its capture, %0d within %0.3f ns, %0d within %0.1f ns",
               group_name[g], resets[g], captures[g], closest[g], within_core[g], CORE_PERIOD, within_ring[g], STABLE_BAR);
      total += captures[g];
      young += within_ring[g];
    end

    if (captures[0] < RESETS || captures[1] < RESETS || captures[2] < RESETS)
      $display("FAIL: too few STATUS writes to judge the crossing");
    else if (young != 0)
      $display("FAIL: %0d of %0d STATUS writes took a word younger than %0.1f ns", young, total, STABLE_BAR);
    else
      $display("PASS: all %0d STATUS writes took a word stable for at least %0.1f ns", total, STABLE_BAR);
    $finish;
  end

endmodule
