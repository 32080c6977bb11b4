// Clock select between the functional clock and the scan clock.
module clock_mux (
  input  clk_func,
  input  clk_scan,
  input  scan_mode,
  output clk_out
);

  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule
