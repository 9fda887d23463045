// Two-flop synchronizer for an external reset, asserted and released on the clock
module reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= async_reset_n;
    sync_q <= meta_q;
  end

  assign sync_reset_n = sync_q;

endmodule
