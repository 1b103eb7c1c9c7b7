// 512x32 SRAM macro with registered read data
module wc_sram_512x32 #(
  parameter bit USE_PORT1 = 1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        enable0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        enable1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  logic        clock0;
  logic        chip_select0_n;
  logic        write0_n;
  logic [31:0] macro_data0;
  logic        clock1;
  logic        chip_select1_n;
  logic [8:0]  macro_address1;
  // port 1 is tied off in the symbol stores
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  // port clocks
  // The macro's clock pins draw the same energy on every edge, selected or
  // not, so a port's clock runs only in the cycles that access it and in the
  // cycle after. The macro latches its chip select on the rising edge and
  // keeps the word line on while the clock stays low, so the edge after an
  // access must find the port deselected. Reset runs every port's clock.
  logic port0_close;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port0_close <= 1'b1;
    end else begin
      port0_close <= enable0;
    end
  end

  wc_clock_gate u_gate0 (
    .clk       (clk),
    .enable    (enable0 || port0_close),
    .test_mode (test_mode),
    .gated_clk (clock0)
  );
  assign chip_select0_n = !enable0;
  assign write0_n = !write0;

  if (USE_PORT1) begin : gen_port1
    logic port1_close;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        port1_close <= 1'b1;
      end else begin
        port1_close <= enable1;
      end
    end

    wc_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (enable1 || port1_close),
      .test_mode (test_mode),
      .gated_clk (clock1)
    );

    assign chip_select1_n = !enable1;
    assign macro_address1 = address1;
  end else begin : gen_port1_tied
    assign clock1 = 1'b0;
    assign chip_select1_n = 1'b1;
    assign macro_address1 = '0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock0),
    .csb0   (chip_select0_n),
    .web0   (write0_n),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_data0),
    .clk1   (clock1),
    .csb1   (chip_select1_n),
    .addr1  (macro_address1),
    .dout1  (macro_data1)
  );

  // read data register
  // The macro drives dout after the falling edge that follows the latching
  // edge. We take it at the next rising edge, and only after a read, because
  // the pins carry no valid word otherwise.
  logic read0_pending;

  always_ff @(posedge clk) begin
    read0_pending <= enable0 && !write0;
    if (read0_pending) begin
      read_data0 <= macro_data0;
    end
  end

  if (USE_PORT1) begin : gen_read1
    logic read1_pending;

    always_ff @(posedge clk) begin
      read1_pending <= enable1;
      if (read1_pending) begin
        read_data1 <= macro_data1;
      end
    end
  end else begin : gen_read1_tied
    assign read_data1 = '0;
  end

  // same-address check
  always_ff @(posedge clk) begin
    assert (!(enable0 && write0 && !chip_select1_n && address0 == address1))
      else $error("%m: write and read of address %0d in one cycle", address0);
  end

endmodule
