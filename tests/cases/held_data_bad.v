// A bad input for unheld_data_ends in scripts/sta_common.tcl, written for
// that check: d_held reaches the D input of a scan flop whose SE the scan
// enable holds at 1 through a buffer, d_plain the D input of a flop without
// scan, d_unheld the D input of a scan flop whose SE is free, and d_out an
// output port, so the check must list the last three ports.
module held_data_bad (clk, scan_en, free_en, si, d_held, d_plain, d_unheld, d_out, q_held, q_plain, q_unheld, q_out);
  input clk;
  input scan_en;
  input free_en;
  input si;
  input d_held;
  input d_plain;
  input d_unheld;
  input d_out;
  output q_held;
  output q_plain;
  output q_unheld;
  output q_out;
  wire enable;
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  SDFHx1_ASAP7_75t_R held_flop (.CLK(clk), .D(d_held), .SE(enable), .SI(si), .QN(q_held));
  DFFHQNx1_ASAP7_75t_R plain_flop (.CLK(clk), .D(d_plain), .QN(q_plain));
  SDFHx1_ASAP7_75t_R unheld_flop (.CLK(clk), .D(d_unheld), .SE(free_en), .SI(si), .QN(q_unheld));
  BUFx2_ASAP7_75t_R out_buffer (.A(d_out), .Y(q_out));
endmodule
