// Workload run of the top-level bench, included inside each unit bench module

// The top-level bench drives the block and checks every output beat against the model. The
// run script gives it +test=workload, so the unit benches watch the same sustained stream.
brezice_gdr_tb bench ();

int edge_count = 0;
int results_seen = 0;
int output_stalls = 0;

// Handshakes are sampled at the rising edge, before the design's registers move.
always @(posedge bench.clk) begin
  edge_count <= edge_count + 1;
  if (bench.rst_n && bench.result_valid === 1'b1 && bench.result_ready) results_seen++;
  if (bench.rst_n && bench.outputs_on && ((bench.result_valid === 1'b1 && !bench.result_ready) ||
                                          (bench.filter_valid === 1'b1 && !bench.filter_ready)))
    output_stalls++;
end

function automatic int candidates();
  return bench.dut.CANDIDATES;
endfunction

function automatic int passes_per_block();
  return (64 + candidates() - 1) / candidates();
endfunction

bit workload_delivered = 1'b0;

// The top-level bench ends the run with $finish a few hundred cycles after the last beat, and
// a final block cannot set the exit status, so each bench gives its verdict before that.
task automatic wait_for_workload();
  wait (bench.streams_on && bench.result_index == bench.result_end && bench.filter_index == bench.filter_end);
  repeat (20) @(posedge bench.clk);
  workload_delivered = 1'b1;
endtask

final
  if (!workload_delivered)
    $display("FAIL the run ended after %0d of %0d results and %0d of %0d filter beats, before the unit verdict",
             bench.result_index, bench.result_end, bench.filter_index, bench.filter_end);

// run summary at the verdict
function automatic bit workload_ok();
  bit ok;
  ok = !bench.failed && bench.errors == 0 && results_seen > 0 && output_stalls == 0;
  $display("NOTE run %s at %0d candidates (%0d passes): %0d results, %0d output stalls, %0d core cycles",
           bench.test, candidates(), passes_per_block(), results_seen, output_stalls, edge_count);
  if (bench.failed)
    $display("FAIL the top-level bench failed the run");
  else if (bench.errors != 0)
    $display("FAIL the top-level bench found %0d beats that differ from the model", bench.errors);
  else if (results_seen == 0)
    $display("FAIL the run gave no result beat");
  if (output_stalls != 0)
    $display("FAIL an output was held back in %0d cycles, so the run was not the sustained stream", output_stalls);
  return ok;
endfunction
