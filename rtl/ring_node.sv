// Configuration ring node and the register file of the ring domain.
// Every accepted byte of a frame leaves through one output register, so the
// input is ready only while that register is empty. A frame whose hop count
// arrives at zero is executed here and leaves with its done bit set; a read
// replaces the two data bytes and a write takes effect on the data low byte.
// After a ring reset, and after each complete frame, bytes are dropped until
// the next start marker.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,
  output logic [4:0]  committed_width,
  output logic [4:0]  committed_height,
  output logic [4:0]  committed_step,
  output logic [2:0]  committed_filter_enable,
  output logic        commit_flag,
  input  logic        commit_flag_clear,
  input  logic        status_write,
  input  logic [15:0] status_data
);

  localparam logic [15:0] BLOCK_ID = 16'h6D47;

  localparam logic [6:0] ADDRESS_ID            = 7'h00;
  localparam logic [6:0] ADDRESS_WIDTH         = 7'h01;
  localparam logic [6:0] ADDRESS_HEIGHT        = 7'h02;
  localparam logic [6:0] ADDRESS_STEP          = 7'h03;
  localparam logic [6:0] ADDRESS_FILTER_ENABLE = 7'h04;
  localparam logic [6:0] ADDRESS_COMMIT        = 7'h05;
  localparam logic [6:0] ADDRESS_STATUS        = 7'h06;

  localparam logic [4:0] DEFAULT_WIDTH         = 5'd30;
  localparam logic [4:0] DEFAULT_HEIGHT        = 5'd17;
  localparam logic [4:0] DEFAULT_STEP          = 5'd1;
  localparam logic [2:0] DEFAULT_FILTER_ENABLE = 3'd7;

  logic        ready_q;
  logic        out_valid_q;
  logic        out_start_q;
  logic [7:0]  out_data_q;

  logic        in_frame_q;
  logic [1:0]  byte_index_q;
  logic        execute_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [7:0]  data_high_q;
  logic [7:0]  read_value_q;

  logic [15:0] shadow_width_q;
  logic [15:0] shadow_height_q;
  logic [15:0] shadow_step_q;
  logic [15:0] shadow_filter_enable_q;
  logic [15:0] write_value;
  logic [4:0]  committed_width_q;
  logic [4:0]  committed_height_q;
  logic [4:0]  committed_step_q;
  logic [2:0]  committed_filter_enable_q;
  logic        commit_flag_q;
  logic [15:0] status_q;

  logic        accept;
  logic        take_byte;
  logic [1:0]  position;
  logic        hop_done;
  logic [6:0]  hop_count;
  logic        hop_here;
  logic [15:0] register_value;
  logic [7:0]  forward_data;
  logic        register_write;
  logic        out_valid_next;

  // byte classification
  assign accept = ring_in_valid & ready_q;
  assign take_byte = accept & (ring_in_start | in_frame_q);
  assign position = ring_in_start ? 2'd0 : byte_index_q;

  assign hop_done = ring_in_data[7];
  assign hop_count = ring_in_data[6:0];
  assign hop_here = ~hop_done & (hop_count == 7'd0);

  // register read
  always_comb begin
    case (address_q)
      ADDRESS_ID:            register_value = BLOCK_ID;
      ADDRESS_WIDTH:         register_value = shadow_width_q;
      ADDRESS_HEIGHT:        register_value = shadow_height_q;
      ADDRESS_STEP:          register_value = shadow_step_q;
      ADDRESS_FILTER_ENABLE: register_value = shadow_filter_enable_q;
      ADDRESS_COMMIT:        register_value = {15'd0, commit_flag_q};
      ADDRESS_STATUS:        register_value = status_q;
      default:               register_value = 16'd0;
    endcase
  end

  // forwarded byte
  always_comb begin
    forward_data = ring_in_data;
    case (position)
      2'd0: begin
        if (hop_here) begin
          forward_data = 8'h80;
        end else if (!hop_done) begin
          forward_data = {1'b0, hop_count - 7'd1};
        end
      end
      2'd2: begin
        if (execute_q && !write_q) begin
          forward_data = register_value[15:8];
        end
      end
      2'd3: begin
        if (execute_q && !write_q) begin
          forward_data = read_value_q;
        end
      end
      default: begin
        forward_data = ring_in_data;
      end
    endcase
  end

  assign register_write = take_byte & (position == 2'd3) & execute_q & write_q;

  // output register
  assign out_valid_next = take_byte | (out_valid_q & ~ring_out_ready);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
      ready_q <= ~out_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_start_q <= 1'b0;
    end else if (take_byte) begin
      out_start_q <= ring_in_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_byte) begin
      out_data_q <= forward_data;
    end
  end

  // frame state
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_frame_q <= 1'b0;
      byte_index_q <= 2'd0;
      execute_q <= 1'b0;
    end else if (take_byte) begin
      in_frame_q <= (position != 2'd3);
      byte_index_q <= position + 2'd1;
      if (position == 2'd0) begin
        execute_q <= hop_here;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_byte && position == 2'd1) begin
      write_q <= ring_in_data[7];
      address_q <= ring_in_data[6:0];
    end
    if (take_byte && position == 2'd2) begin
      data_high_q <= ring_in_data;
      read_value_q <= register_value[7:0];
    end
  end

  // Shadow registers keep all 16 written bits, and the committed set takes
  // only the field bits.
  assign write_value = {data_high_q, ring_in_data};

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shadow_width_q <= {11'd0, DEFAULT_WIDTH};
      shadow_height_q <= {11'd0, DEFAULT_HEIGHT};
      shadow_step_q <= {11'd0, DEFAULT_STEP};
      shadow_filter_enable_q <= {13'd0, DEFAULT_FILTER_ENABLE};
    end else if (register_write) begin
      if (address_q == ADDRESS_WIDTH) begin
        shadow_width_q <= write_value;
      end
      if (address_q == ADDRESS_HEIGHT) begin
        shadow_height_q <= write_value;
      end
      if (address_q == ADDRESS_STEP) begin
        shadow_step_q <= write_value;
      end
      if (address_q == ADDRESS_FILTER_ENABLE) begin
        shadow_filter_enable_q <= write_value;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      committed_width_q <= DEFAULT_WIDTH;
      committed_height_q <= DEFAULT_HEIGHT;
      committed_step_q <= DEFAULT_STEP;
      committed_filter_enable_q <= DEFAULT_FILTER_ENABLE;
    end else if (register_write && address_q == ADDRESS_COMMIT) begin
      committed_width_q <= shadow_width_q[4:0];
      committed_height_q <= shadow_height_q[4:0];
      committed_step_q <= shadow_step_q[4:0];
      committed_filter_enable_q <= shadow_filter_enable_q[2:0];
    end
  end

  // A commit in the same cycle as a pull keeps the flag, because the pull
  // took the set from before the commit.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      commit_flag_q <= 1'b1;
    end else if (register_write && address_q == ADDRESS_COMMIT) begin
      commit_flag_q <= 1'b1;
    end else if (commit_flag_clear) begin
      commit_flag_q <= 1'b0;
    end
  end

  // status from the core
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_q <= 16'd0;
    end else if (status_write) begin
      status_q <= status_data;
    end
  end

  assign ring_in_ready = ready_q;
  assign ring_out_valid = out_valid_q;
  assign ring_out_start = out_start_q;
  assign ring_out_data = out_data_q;

  assign committed_width = committed_width_q;
  assign committed_height = committed_height_q;
  assign committed_step = committed_step_q;
  assign committed_filter_enable = committed_filter_enable_q;
  assign commit_flag = commit_flag_q;

endmodule
