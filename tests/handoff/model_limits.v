module model_limits (clk, fetch_valid, result_valid);
  input clk;
  input fetch_valid;
  output result_valid;

  brezice_gdr block (.clk(clk), .fetch_valid(fetch_valid), .result_valid(result_valid));
endmodule
