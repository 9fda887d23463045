// One reference window bank with its input registers beside the macro
module window_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= access;
      write_q <= access & write;
    end
  end

  // address and data hold between accesses to keep the macro pins quiet
  always_ff @(posedge clk) begin
    if (access) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (access && write) begin
      write_data_q <= write_data;
    end
  end

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (access_q)
  );

endmodule
