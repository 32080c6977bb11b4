// Core event held until a cfg clock edge has taken it.
module event_hold (
  input clk,
  input locked,
  input cfg_edge,
  input set,
  output reg held
);

  // A held event is taken by the cfg edge that ends a core cycle not begun on a cfg edge.
  always @(posedge clk) begin
    if (!locked) begin
      held <= 1'b0;
    end else begin
      held <= set | (held & cfg_edge);
    end
  end

endmodule
