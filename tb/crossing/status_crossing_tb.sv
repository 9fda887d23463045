// Timed bench of the STATUS return of config_sync under short core resets
`timescale 1ns/1ps

module status_crossing_tb;

  localparam int RESETS = 400;
  localparam int PHASE_STEP_PS = 173;
  localparam int SETTLE_RING_CYCLES = 10;
  localparam int COMMIT_INTERVAL = 37;
  localparam int STATUS_OFFSETS = 6;
  localparam int RING_PERIOD_PS = 8000;
  localparam realtime RING_PERIOD = RING_PERIOD_PS / 1000.0;

  // clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  realtime core_period = 1.111;
  realtime stable_bar;
  int core_high_ps;
  int core_low_ps;

  // After a core reset that meets a pull in flight, the core can reload its word four clk periods
  // after a ring edge, and the ring side write it under an older request one ring period after
  // that edge. The bar is that time, but never below the crossing's max-delay bound of one clk
  // period. +clk_period=NS and +bar=NS override the core clock and the bar.
  initial begin
    void'($value$plusargs("clk_period=%f", core_period));
    core_high_ps = $rtoi(core_period * 500.0);
    core_low_ps = $rtoi(core_period * 1000.0 + 0.5) - core_high_ps;
    stable_bar = RING_PERIOD - 4 * core_period;
    if (stable_bar < core_period) stable_bar = core_period;
    void'($value$plusargs("bar=%f", stable_bar));
  end

  // clk starts off the ring grid, so edges of the two clocks seldom coincide
  initial begin
    #0.137;
    forever begin
      #(core_high_ps / 1000.0) clk = 1'b1;
      #(core_low_ps / 1000.0) clk = 1'b0;
    end
  end

  initial forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;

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

  // ring side: a COMMIT write raises the flag now and then or on request, and the pull clears it
  int ring_cycles = 0;
  bit periodic_commits = 1'b1;
  bit commit_request = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycles++;
    if ((periodic_commits && ring_cycles % COMMIT_INTERVAL == 0) || commit_request) begin
      commit_flag <= 1'b1;
      committed_width <= committed_width + 5'd1;
      commit_request <= 1'b0;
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

  localparam int GROUPS = 5;

  bit measuring = 1'b0;
  int group = 0;
  string group_name [GROUPS];
  int resets [GROUPS];
  int pulls_at_once [GROUPS];
  int captures [GROUPS];
  int older_request [GROUPS];
  int within_core [GROUPS];
  int below_bar [GROUPS];
  realtime closest [GROUPS];

  initial begin
    group_name[0] = "no resets";
    group_name[1] = "one-cycle resets";
    group_name[2] = "three-cycle resets";
    group_name[3] = "one-cycle resets in a pull";
    group_name[4] = "three-cycle resets in a pull";
    for (int g = 0; g < GROUPS; g++) begin
      resets[g] = 0;
      pulls_at_once[g] = 0;
      captures[g] = 0;
      older_request[g] = 0;
      within_core[g] = 0;
      below_bar[g] = 0;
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
      if (age < core_period) within_core[group]++;

      // The ring side samples a request two of its edges before the write, so a younger word
      // was loaded after the request that the write answers.
      if (age < 2 * RING_PERIOD) older_request[group]++;

      if (age < stable_bar) begin
        below_bar[group]++;
        if (below_bar[group] <= 3)
          $display("%s: word changed %0.3f ns before the capture at %0.3f ns", group_name[group], age, capture);
      end
    end
  end

  // core resets

  task automatic pulse_reset(int edges);
    @(negedge clk);
    reset_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    resets[group]++;
  endtask

  task automatic core_reset(int edges, int phase_ps);
    @(posedge ring_clk);
    #(phase_ps / 1000.0);
    pulse_reset(edges);
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  // Commit a set some ring edges after a STATUS write, so that the pull meets every step of the
  // status handshake, and reset the core from the edge at which the ring side sees the pull request.
  task automatic core_reset_in_pull(int edges, int offset, int phase_ps);
    do @(posedge ring_clk); while (status_write !== 1'b1);
    repeat (offset) @(posedge ring_clk);
    commit_request = 1'b1;
    @(posedge commit_flag_clear);
    #(phase_ps / 1000.0);
    pulse_reset(edges);
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  // A pull that starts after the release needs at least two ring periods, so one that completes
  // sooner was in flight at the reset.
  realtime release_time = 0.0;

  always @(posedge reset_n) release_time = $realtime;

  always @(posedge config_valid)
    if (measuring && $realtime - release_time < 2 * RING_PERIOD) pulls_at_once[group]++;

  initial begin
    #2ms;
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
    $display("clk %0.3f ns, ring_clk %0.3f ns, bar %0.3f ns", core_period, RING_PERIOD, stable_bar);
    measuring = 1'b1;

    group = 0;
    repeat (RESETS * SETTLE_RING_CYCLES) @(posedge ring_clk);

    group = 1;
    for (int i = 0; i < RESETS; i++) core_reset(1, (i * PHASE_STEP_PS) % RING_PERIOD_PS);

    group = 2;
    for (int i = 0; i < RESETS; i++) core_reset(3, (i * PHASE_STEP_PS) % RING_PERIOD_PS);

    periodic_commits = 1'b0;
    group = 3;
    for (int i = 0; i < RESETS; i++)
      core_reset_in_pull(1, i % STATUS_OFFSETS, (i * PHASE_STEP_PS) % RING_PERIOD_PS);

    group = 4;
    for (int i = 0; i < RESETS; i++)
      core_reset_in_pull(3, i % STATUS_OFFSETS, (i * PHASE_STEP_PS) % RING_PERIOD_PS);
    measuring = 1'b0;

    total = 0;
    young = 0;
    for (int g = 0; g < GROUPS; g++) begin
      $display("%s: %0d resets, %0d pulls completed at once, %0d STATUS writes, %0d under an older request, closest word change %0.3f ns before its capture, %0d within %0.3f ns, %0d within %0.3f ns",
               group_name[g], resets[g], pulls_at_once[g], captures[g], older_request[g], closest[g],
               within_core[g], core_period, below_bar[g], stable_bar);
      total += captures[g];
      young += below_bar[g];
    end

    if (captures[0] < RESETS || captures[1] < RESETS || captures[2] < RESETS || captures[3] < RESETS || captures[4] < RESETS)
      $display("FAIL: too few STATUS writes to judge the crossing");
    else if (young != 0)
      $display("FAIL: %0d of %0d STATUS writes took a word younger than %0.3f ns", young, total, stable_bar);
    else if (pulls_at_once[3] < RESETS / 4 || pulls_at_once[4] < RESETS / 4)
      $display("FAIL: too few core resets met a pull in flight");
    else
      $display("PASS: all %0d STATUS writes took a word stable for at least %0.3f ns", total, stable_bar);
    $finish;
  end

endmodule
