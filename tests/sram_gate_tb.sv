// Port clock gates of the SRAM wrappers against the macro's chip-select latch
//
// The macro latches csb on each rising edge of a port clock and keeps that
// port's word line on while the clock is low. Every access must therefore get
// its edge, and a port clock may stop only after an edge that latched the port
// deselected. Random enables drive both wrappers for 20,000 cycles.
`timescale 1ns/1ps
module sram_gate_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic enable_a0;
  logic enable_a1;
  logic enable_b0;
  logic enable_b1;
  logic [31:0] read_a0;
  logic [31:0] read_a1;
  logic [7:0]  read_b0;
  logic [7:0]  read_b1;
  int          errors = 0;

  logic        running = 1'b0;

  always #5 clk = !clk;

  // bursts and single accesses, as the beats come, from registers on clk as in the design
  always_ff @(posedge clk) begin
    enable_a0 <= running && ($urandom % 4) == 0;
    enable_a1 <= running && ($urandom % 3) == 0;
    enable_b0 <= running && ($urandom % 5) < 2;
    enable_b1 <= running && ($urandom % 2) == 0;
  end

  wc_sram_512x32 #(.USE_PORT1(1'b1)) u_wide (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (1'b0),
    .enable0     (enable_a0),
    .write0      (1'b1),
    .address0    (9'd3),
    .write_data0 ('0),
    .read_data0  (read_a0),
    .enable1     (enable_a1),
    .address1    (9'd4),
    .read_data1  (read_a1)
  );

  wc_sram_1024x8 u_narrow (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (1'b0),
    .enable0     (enable_b0),
    .write0      (1'b1),
    .address0    (10'd3),
    .write_data0 ('0),
    .read_data0  (read_b0),
    .enable1     (enable_b1),
    .address1    (10'd4),
    .read_data1  (read_b1)
  );

  port_watch #(.NAME("512x32 port 0")) u_watch_a0 (
    .clk(clk), .reset_n(reset_n), .port_clk(u_wide.clock0), .csb(u_wide.chip_select0_n), .enable(enable_a0));
  port_watch #(.NAME("512x32 port 1")) u_watch_a1 (
    .clk(clk), .reset_n(reset_n), .port_clk(u_wide.clock1), .csb(u_wide.chip_select1_n), .enable(enable_a1));
  port_watch #(.NAME("1024x8 port 0")) u_watch_b0 (
    .clk(clk), .reset_n(reset_n), .port_clk(u_narrow.clock0), .csb(u_narrow.chip_select0_n), .enable(enable_b0));
  port_watch #(.NAME("1024x8 port 1")) u_watch_b1 (
    .clk(clk), .reset_n(reset_n), .port_clk(u_narrow.clock1), .csb(u_narrow.chip_select1_n), .enable(enable_b1));

  initial begin
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    running = 1'b1;
    repeat (20000) @(posedge clk);
    running = 1'b0;
    @(posedge clk);
    errors = u_watch_a0.errors + u_watch_a1.errors + u_watch_b0.errors + u_watch_b1.errors;
    if (errors == 0) $display("SRAM GATE PASS");
    else $display("SRAM GATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// one port: the macro's chip-select latch, checked at every rising edge of clk
module port_watch #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic reset_n,
  input logic port_clk,
  input logic csb,
  input logic enable
);

  logic selected = 1'b0;
  logic wanted = 1'b0;
  int   errors = 0;

  always @(posedge port_clk) selected <= !csb;
  always @(negedge clk) wanted <= enable;

  always @(posedge clk) begin
    #1;
    if (reset_n && wanted && !port_clk) begin
      $display("SRAM GATE FAIL %s: an access at %0t got no clock edge", NAME, $time);
      errors++;
    end
    if (reset_n && !port_clk && selected) begin
      $display("SRAM GATE FAIL %s: the clock stopped at %0t with the word line on", NAME, $time);
      errors++;
    end
  end

endmodule
