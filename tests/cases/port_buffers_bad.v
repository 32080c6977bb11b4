// A bad input for scripts/port_buffers.tcl, written for that check: the input
// d_bare drives a gate, the output q_bare leaves a flop, and the output q_two
// has a second load, so the check must fail on those three ports and pass
// clk, held, d_buffered and q_buffered.
module port_buffers_bad (clk, held, d_bare, d_buffered, q_bare, q_buffered, q_two);
  input clk;
  input held;
  input d_bare;
  input d_buffered;
  output q_bare;
  output q_buffered;
  output q_two;
  wire d_in;
  wire gated;
  wire q_reg;
  AND2x2_ASAP7_75t_R gate (.A(d_bare), .B(held), .Y(gated));
  BUFx2_ASAP7_75t_R input_buffer (.A(d_buffered), .Y(d_in));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(gated), .QN(q_bare));
  DFFHQNx1_ASAP7_75t_R flop_buffered (.CLK(clk), .D(d_in), .QN(q_reg));
  BUFx2_ASAP7_75t_R output_buffer (.A(q_reg), .Y(q_buffered));
  BUFx2_ASAP7_75t_R two_buffer (.A(q_reg), .Y(q_two));
  INVx1_ASAP7_75t_R second_load (.A(q_two), .Y());
endmodule
