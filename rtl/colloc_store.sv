// Collocated vector store: one 256x64 macro behind its input registers
module colloc_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= request;
      we_q <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      address_q <= address;
    end
    if (request && write) begin
      write_data_q <= write_data;
    end
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
