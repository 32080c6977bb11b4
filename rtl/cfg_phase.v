// Core-side view of the cfg clock phase and of the cfg reset.
module cfg_phase (
  input cfg_clk,
  input cfg_reset_n,
  input core_clk,
  input core_reset_n,
  output reg cfg_edge,                // this core cycle began on a cfg edge
  output reg locked,                  // phase known, commands and events may pass
  output reg cfg_in_reset
);

  reg cfg_toggle;
  reg toggle_sampled;
  reg toggle_delayed;

  // CFG TOGGLE
  always @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  // CFG RESET SEEN FROM THE CORE
  // Sampled without a core reset, because the core must see the cfg reset while it is itself in reset.
  always @(posedge core_clk) begin
    cfg_in_reset <= ~cfg_reset_n;
  end

  // PHASE
  // The toggle and its core sample agree just before a core edge that is also a cfg edge.
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      toggle_sampled <= 1'b0;
      toggle_delayed <= 1'b0;
      cfg_edge <= 1'b0;
    end else begin
      toggle_sampled <= cfg_toggle;
      toggle_delayed <= toggle_sampled;
      cfg_edge <= ~(cfg_toggle ^ toggle_sampled);
    end
  end

  // LOCK
  // The toggle stands still in cfg reset, so the phase is trusted again only once a toggle has been sampled.
  always @(posedge core_clk) begin
    if (!core_reset_n || cfg_in_reset) begin
      locked <= 1'b0;
    end else if (toggle_sampled ^ toggle_delayed) begin
      locked <= 1'b1;
    end
  end

endmodule
