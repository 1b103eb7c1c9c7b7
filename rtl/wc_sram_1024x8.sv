// 1024x8 SRAM macro with registered read data
module wc_sram_1024x8 (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       enable0,
  input  logic       write0,
  input  logic [9:0] address0,
  input  logic [7:0] write_data0,
  output logic [7:0] read_data0,
  input  logic       enable1,
  input  logic [9:0] address1,
  output logic [7:0] read_data1
);

  logic       clock0;
  logic       clock1;
  logic       chip_select0_n;
  logic       write0_n;
  logic       chip_select1_n;
  logic [7:0] macro_data0;
  logic [7:0] macro_data1;

  // port clocks
  // The macro's clock pins draw the same energy on every edge, selected or
  // not, so a port's clock runs only in the cycles that access it and in the
  // cycle after. The macro latches its chip select on the rising edge and
  // keeps the word line on while the clock stays low, so the edge after an
  // access must find the port deselected. Reset runs every port's clock.
  logic port0_close;
  logic port1_close;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port0_close <= 1'b1;
      port1_close <= 1'b1;
    end else begin
      port0_close <= enable0;
      port1_close <= enable1;
    end
  end

  wc_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (enable0 || port0_close),
    .test_mode (test_mode),
    .gated_clk (clock0)
  );

  wc_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (enable1 || port1_close),
    .test_mode (test_mode),
    .gated_clk (clock1)
  );

  assign chip_select0_n = !enable0;
  assign write0_n = !write0;
  assign chip_select1_n = !enable1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clock0),
    .csb0   (chip_select0_n),
    .web0   (write0_n),
    .wmask0 (1'b1),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_data0),
    .clk1   (clock1),
    .csb1   (chip_select1_n),
    .addr1  (address1),
    .dout1  (macro_data1)
  );

  // read data registers
  // The macro drives dout after the falling edge that follows the latching
  // edge. We take it at the next rising edge, and only after a read, because
  // the pins carry no valid word otherwise.
  logic read0_pending;
  logic read1_pending;

  always_ff @(posedge clk) begin
    read0_pending <= enable0 && !write0;
    read1_pending <= enable1;
    if (read0_pending) begin
      read_data0 <= macro_data0;
    end
    if (read1_pending) begin
      read_data1 <= macro_data1;
    end
  end

  // same-address check
  always_ff @(posedge clk) begin
    assert (!(enable0 && write0 && enable1 && address0 == address1))
      else $error("%m: write and read of address %0d in one cycle", address0);
  end

endmodule
