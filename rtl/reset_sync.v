// Reset synchronizer with asynchronous assertion and release on clk.
module reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  // held released in scan mode
  wire clear_n = rst_in_n | scan_mode;

  reg sync_first;
  reg sync_second;
  reg hold_first;
  reg hold_second;

  // SYNCHRONIZER
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // DOMAIN REGISTERS
  always @(posedge clk) begin
    hold_first <= sync_second;
    hold_second <= hold_first;
  end

  assign rst_out_n = hold_second | scan_mode;

endmodule
