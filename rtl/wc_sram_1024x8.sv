// 1024x8 SRAM macro with registered read data
module wc_sram_1024x8 (
  input  logic       clk,
  input  logic       enable0,
  input  logic       write0,
  input  logic [9:0] address0,
  input  logic [7:0] write_data0,
  output logic [7:0] read_data0,
  input  logic       enable1,
  input  logic [9:0] address1,
  output logic [7:0] read_data1
);

  logic       chip_select0_n;
  logic       write0_n;
  logic       chip_select1_n;
  logic [7:0] macro_data0;
  logic [7:0] macro_data1;

  assign chip_select0_n = !enable0;
  assign write0_n = !write0;
  assign chip_select1_n = !enable1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (chip_select0_n),
    .web0   (write0_n),
    .wmask0 (1'b1),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_data0),
    .clk1   (clk),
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
