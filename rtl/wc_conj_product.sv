// Two-stage products conj(a) b and |a|^2, whose final sums are left for the caller's register
module wc_conj_product (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [23:0] b,
  output logic [28:0] product_i,
  output logic [28:0] product_q,
  output logic [30:0] power
);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;

  assign a_i = signed'(a[15:0]);
  assign a_q = signed'(a[31:16]);
  assign b_i = signed'(b[11:0]);
  assign b_q = signed'(b[23:12]);

  // partial products
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic        [30:0] square_i;
  logic        [30:0] square_q;

  always_ff @(posedge clk) begin
    product_ii <= 28'(a_i) * 28'(b_i);
    product_qq <= 28'(a_q) * 28'(b_q);
    product_iq <= 28'(a_i) * 28'(b_q);
    product_qi <= 28'(a_q) * 28'(b_i);
    square_i <= 31'(a_i) * 31'(a_i);
    square_q <= 31'(a_q) * 31'(a_q);
  end

  // sums
  // Both squares stay below 2^30 and their sum below 2^31 for values within
  // +-32767, the range of mantissas and validation estimates.
  assign product_i = 29'(product_ii) + 29'(product_qq);
  assign product_q = 29'(product_iq) - 29'(product_qi);
  assign power = square_i + square_q;

endmodule
