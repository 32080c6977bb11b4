// Gated read register placed beside one SRAM.
module read_register #(
  parameter WIDTH = 64
) (
  input clk,
  input enable,
  input write,
  input [WIDTH-1:0] read_data,
  output reg [WIDTH-1:0] word
);

  reg loaded;                         // a read was issued on the last edge

  // SELECT FROM THE MEMORY INPUTS
  always @(posedge clk) begin
    loaded <= enable & ~write;
  end

  // GATED WORD
  always @(posedge clk) begin
    word <= {WIDTH{loaded}} & read_data;
  end

endmodule
