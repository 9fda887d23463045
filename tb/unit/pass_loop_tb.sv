// Pass loop of both contexts, measured at the window buffer's ports on the workload run
`timescale 1ps / 1ps

module pass_loop_tb;

`include "unit_workload.svh"

int max_loop = 9;
int last_data_edge [2] = '{0, 0};
bit pass_open [2] = '{1'b0, 1'b0};
bit last_data_seen [2] = '{1'b0, 1'b0};
int passes_started [2] = '{0, 0};
int loop_count = 0;
int loop_worst = -1;
int loop_best = 1 << 30;
int loop_misses = 0;
int order_misses = 0;
int histogram [int];

task automatic report_miss(input string text);
  if (loop_misses + order_misses <= 10) $display("MISS %s", text);
endtask

// Sampled at the falling edge: data valid now was registered by the last rising edge, and a
// request present now is registered by the next one. Blocks are told apart by counting
// passes, which the end check of the pass count confirms.
always @(negedge bench.clk) begin
  if (bench.rst_n) begin
    if (bench.dut.u_window_buffer.read_data_valid === 1'b1 && bench.dut.u_window_buffer.read_data_last === 1'b1) begin
      int context_id;
      context_id = int'(bench.dut.u_window_buffer.read_data_context);
      if (!pass_open[context_id]) begin
        order_misses++;
        report_miss($sformatf("context %0d: last data at edge %0d without an open pass", context_id, edge_count));
      end
      pass_open[context_id] = 1'b0;
      last_data_seen[context_id] = 1'b1;
      last_data_edge[context_id] = edge_count;
    end

    if (bench.dut.u_window_buffer.read_enable === 1'b1 && bench.dut.u_window_buffer.read_first === 1'b1) begin
      int context_id;
      int request_edge;
      int pass_number;
      context_id = int'(bench.dut.u_window_buffer.read_context);
      request_edge = edge_count + 1;
      pass_number = passes_started[context_id] % passes_per_block();
      if (pass_open[context_id]) begin
        order_misses++;
        report_miss($sformatf("context %0d: first request at edge %0d before the last data of its previous pass",
                              context_id, request_edge));
      end else if (pass_number != 0) begin
        if (!last_data_seen[context_id]) begin
          order_misses++;
          report_miss($sformatf("context %0d: pass %0d requested at edge %0d with no earlier last data",
                                context_id, pass_number, request_edge));
        end else begin
          int loop;
          loop = request_edge - last_data_edge[context_id];
          loop_count++;
          histogram[loop] = histogram.exists(loop) ? histogram[loop] + 1 : 1;
          if (loop > loop_worst) loop_worst = loop;
          if (loop < loop_best) loop_best = loop;
          if (loop > max_loop) begin
            loop_misses++;
            report_miss($sformatf("context %0d: pass %0d last data at edge %0d, next first request at edge %0d, %0d edges",
                                  context_id, pass_number, last_data_edge[context_id], request_edge, loop));
          end
        end
      end
      passes_started[context_id]++;
      pass_open[context_id] = 1'b1;
      last_data_seen[context_id] = 1'b0;
    end
  end
end

initial begin
  bit ok;
  bit pass;
  int passes;

  if ($value$plusargs("max_loop=%d", max_loop)) $display("NOTE pass loop bound set to %0d", max_loop);
  wait_for_workload();

  ok = workload_ok();
  passes = passes_started[0] + passes_started[1];
  if (passes != passes_per_block() * results_seen) begin
    order_misses++;
    $display("MISS %0d passes started (context 0: %0d, context 1: %0d), expected %0d for %0d blocks",
             passes, passes_started[0], passes_started[1], passes_per_block() * results_seen, results_seen);
  end
  if (loop_count != (passes_per_block() - 1) * results_seen) begin
    order_misses++;
    $display("MISS %0d pass loops measured, expected %0d", loop_count, (passes_per_block() - 1) * results_seen);
  end

  foreach (histogram[loop]) $display("NOTE pass loop %0d edges: %0d times", loop, histogram[loop]);
  if (loop_count > 0) $display("FIGURE pass_loop_cycles %0d", loop_worst);
  pass = ok && loop_count > 0 && loop_misses == 0 && order_misses == 0;
  if (loop_count == 0)
    $display("FAIL pass loop: no pass loop was measured");
  else if (pass)
    $display("PASS pass loop: %0d passes, %0d loops of %0d to %0d edges, bound %0d", passes, loop_count, loop_best,
             loop_worst, max_loop);
  else
    $display("FAIL pass loop: %0d passes, %0d loops, %0d to %0d edges against %0d, %0d loop misses, %0d order misses",
             passes, loop_count, loop_best, loop_worst, max_loop, loop_misses, order_misses);
  if (!pass) $fatal(1, "pass loop");
end

endmodule
