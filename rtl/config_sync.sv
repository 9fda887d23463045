// Crossings between the ring domain and the core.
// The core pulls the committed set by a four-phase handshake after its own
// reset and whenever the synchronized commit flag is set. The ring side takes
// a copy of the set when it sees the request rise and holds it until the next
// request, so the core captures stable data on the synchronized acknowledge.
// Status returns by a second four-phase handshake that runs all the time,
// with the core's copy held stable while its request is high. A core reset
// clears the status request and holds off the status load until the first
// pull has completed. A pull in flight at the reset can complete at once,
// and the ring side can then write STATUS under its older request, from a
// word loaded at least one ring period less four clk periods earlier.
module config_sync (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ring_clk,
  input  logic [4:0]  committed_width,
  input  logic [4:0]  committed_height,
  input  logic [4:0]  committed_step,
  input  logic [2:0]  committed_filter_enable,
  input  logic        commit_flag,
  output logic        commit_flag_clear,
  output logic        status_write,
  output logic [15:0] status_data,
  output logic        config_valid,
  output logic [4:0]  pulled_width,
  output logic [4:0]  pulled_height,
  output logic [4:0]  pulled_step,
  output logic [2:0]  pulled_filter_enable,
  input  logic [4:0]  status_cur,
  input  logic [4:0]  status_ref,
  input  logic [5:0]  status_pictures
);

  logic        config_req_q;
  logic        config_release_q;
  logic        config_valid_q;
  logic [4:0]  pulled_width_q;
  logic [4:0]  pulled_height_q;
  logic [4:0]  pulled_step_q;
  logic [2:0]  pulled_filter_enable_q;
  logic        config_req_ring;
  logic        config_ack_q;
  logic        config_ack_core;
  logic        commit_flag_core;
  logic [4:0]  hold_width_q;
  logic [4:0]  hold_height_q;
  logic [4:0]  hold_step_q;
  logic [2:0]  hold_filter_enable_q;
  logic        pull_start;
  logic        pull_capture;

  logic        status_req_q;
  logic        status_req_ring;
  logic        status_ack_q;
  logic        status_ack_core;
  logic        status_load;
  logic [15:0] status_hold_q;

  // configuration pull, core side
  synchronizer u_sync_config_ack (
    .clk      (clk),
    .data_in  (config_ack_q),
    .data_out (config_ack_core)
  );

  synchronizer u_sync_commit_flag (
    .clk      (clk),
    .data_in  (commit_flag),
    .data_out (commit_flag_core)
  );

  // A new request waits for the acknowledge of an older one to fall, which
  // matters after a core reset that cut a handshake short.
  assign pull_start = ~config_req_q & ~config_release_q & ~config_ack_core & (~config_valid_q | commit_flag_core);
  assign pull_capture = config_req_q & config_ack_core;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_req_q <= 1'b0;
      config_release_q <= 1'b0;
      config_valid_q <= 1'b0;
    end else begin
      if (pull_start) begin
        config_req_q <= 1'b1;
      end else if (pull_capture) begin
        config_req_q <= 1'b0;
      end
      if (pull_capture) begin
        config_release_q <= 1'b1;
      end else if (!config_ack_core) begin
        config_release_q <= 1'b0;
      end
      if (pull_capture) begin
        config_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pull_capture) begin
      pulled_width_q <= hold_width_q;
      pulled_height_q <= hold_height_q;
      pulled_step_q <= hold_step_q;
      pulled_filter_enable_q <= hold_filter_enable_q;
    end
  end

  // configuration pull, ring side
  synchronizer u_sync_config_req (
    .clk      (ring_clk),
    .data_in  (config_req_q),
    .data_out (config_req_ring)
  );

  // The acknowledge and the copy are left out of the ring reset, so a pull in
  // flight completes; the flag that the reset sets brings the defaults next.
  always_ff @(posedge ring_clk) begin
    config_ack_q <= config_req_ring;
    if (commit_flag_clear) begin
      hold_width_q <= committed_width;
      hold_height_q <= committed_height;
      hold_step_q <= committed_step;
      hold_filter_enable_q <= committed_filter_enable;
    end
  end

  assign commit_flag_clear = config_req_ring & ~config_ack_q;

  // status return, core side
  synchronizer u_sync_status_ack (
    .clk      (clk),
    .data_in  (status_ack_q),
    .data_out (status_ack_core)
  );

  assign status_load = reset_n & config_valid_q & ~status_req_q & ~status_ack_core;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_req_q <= 1'b0;
    end else if (status_load) begin
      status_req_q <= 1'b1;
    end else if (status_ack_core) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold_q <= {status_pictures, status_ref, status_cur};
    end
  end

  // status return, ring side
  synchronizer u_sync_status_req (
    .clk      (ring_clk),
    .data_in  (status_req_q),
    .data_out (status_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    status_ack_q <= status_req_ring;
  end

  assign status_write = status_req_ring & ~status_ack_q;
  assign status_data = status_hold_q;

  assign config_valid = config_valid_q;
  assign pulled_width = pulled_width_q;
  assign pulled_height = pulled_height_q;
  assign pulled_step = pulled_step_q;
  assign pulled_filter_enable = pulled_filter_enable_q;

endmodule
