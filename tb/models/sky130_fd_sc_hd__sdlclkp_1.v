// Behavioural model of sky130_fd_sc_hd__sdlclkp_1 for simulation without the kit's primitives
module sky130_fd_sc_hd__sdlclkp_1 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latched;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
