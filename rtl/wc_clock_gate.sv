// Clock gate around the kit's scan-enabled gating cell
module wc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
