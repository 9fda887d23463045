// Window read latency, measured at the window buffer's ports on the workload run
`timescale 1ps / 1ps

module window_latency_tb;

`include "unit_workload.svh"

typedef struct {
  int edge_number;
  logic context_id;
  logic first;
  logic last;
} request_t;

int expected_latency = 2;
request_t requests [$];
int latency_count = 0;
int latency_worst = -1;
int latency_best = 1 << 30;
int latency_misses = 0;
int order_misses = 0;
int late_reported = -1;
int histogram [int];

task automatic report_miss(input string text);
  if (latency_misses + order_misses <= 10) $display("MISS %s", text);
endtask

// Sampled at the falling edge: data valid now was registered by the last rising edge, and a
// request present now is registered by the next one.
always @(negedge bench.clk) begin
  if (bench.rst_n) begin
    if (bench.dut.u_window_buffer.read_data_valid === 1'b1) begin
      if (requests.size() == 0) begin
        order_misses++;
        report_miss($sformatf("read data at edge %0d without a request", edge_count));
      end else begin
        request_t request;
        int latency;
        request = requests.pop_front();
        latency = edge_count - request.edge_number;
        latency_count++;
        histogram[latency] = histogram.exists(latency) ? histogram[latency] + 1 : 1;
        if (latency > latency_worst) latency_worst = latency;
        if (latency < latency_best) latency_best = latency;
        if (latency != expected_latency) begin
          latency_misses++;
          report_miss($sformatf("read requested at edge %0d returned at edge %0d, %0d edges",
                                request.edge_number, edge_count, latency));
        end
        if (bench.dut.u_window_buffer.read_data_context !== request.context_id ||
            bench.dut.u_window_buffer.read_data_first !== request.first ||
            bench.dut.u_window_buffer.read_data_last !== request.last) begin
          order_misses++;
          report_miss($sformatf("read data at edge %0d has context/first/last %b%b%b, its request %b%b%b",
                                edge_count, bench.dut.u_window_buffer.read_data_context,
                                bench.dut.u_window_buffer.read_data_first, bench.dut.u_window_buffer.read_data_last,
                                request.context_id, request.first, request.last));
        end
      end
    end

    // a request older than the expected latency without data
    if (requests.size() != 0 && edge_count - requests[0].edge_number > expected_latency &&
        late_reported != requests[0].edge_number) begin
      late_reported = requests[0].edge_number;
      latency_misses++;
      report_miss($sformatf("read requested at edge %0d has no data at edge %0d", requests[0].edge_number,
                            edge_count));
    end

    if (bench.dut.u_window_buffer.read_enable === 1'b1) begin
      request_t request;
      request.edge_number = edge_count + 1;
      request.context_id = bench.dut.u_window_buffer.read_context;
      request.first = bench.dut.u_window_buffer.read_first;
      request.last = bench.dut.u_window_buffer.read_last;
      requests.push_back(request);
    end else if (bench.dut.u_window_buffer.read_enable !== 1'b0) begin
      order_misses++;
      report_miss($sformatf("read_enable is %b at edge %0d", bench.dut.u_window_buffer.read_enable,
                            edge_count + 1));
    end
  end
end

initial begin
  bit ok;
  bit pass;

  if ($value$plusargs("latency=%d", expected_latency))
    $display("NOTE expected window read latency set to %0d", expected_latency);
  wait_for_workload();

  ok = workload_ok();
  if (requests.size() != 0) begin
    latency_misses += requests.size();
    $display("MISS %0d reads never returned data, the oldest requested at edge %0d", requests.size(),
             requests[0].edge_number);
  end

  foreach (histogram[latency]) $display("NOTE latency %0d edges: %0d reads", latency, histogram[latency]);
  if (latency_count > 0) $display("FIGURE window_read_latency_cycles %0d", latency_worst);
  pass = ok && latency_count > 0 && latency_misses == 0 && order_misses == 0;
  if (latency_count == 0)
    $display("FAIL window read latency: no read was measured");
  else if (pass)
    $display("PASS window read latency: %0d reads, every one %0d edges", latency_count, expected_latency);
  else
    $display("FAIL window read latency: %0d reads, %0d to %0d edges against %0d, %0d latency misses, %0d order misses",
             latency_count, latency_best, latency_worst, expected_latency, latency_misses, order_misses);
  if (!pass) $fatal(1, "window read latency");
end

endmodule
