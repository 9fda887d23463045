module input_transition (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire data_buffered;

  BUFx2_ASAP7_75t_L buffer (.A(data_in), .Y(data_buffered));
  DFFHQNx1_ASAP7_75t_L register (.CLK(clk), .D(data_buffered), .QN(data_out));
endmodule
