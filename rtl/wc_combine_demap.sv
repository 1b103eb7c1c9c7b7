// Level and distances of one component against the scaled thresholds
module wc_combine_demap
  import wc_pkg::*;
(
  input  logic        [1:0]  modulation,
  input  logic               negative,
  input  logic        [30:0] magnitude,
  input  logic        [32:0] t1,
  input  logic        [33:0] t2,
  input  logic        [34:0] t3,
  output logic signed [34:0] distance_t1,
  output logic signed [34:0] distance_t2,
  output logic signed [34:0] distance_e,
  output logic        [2:0]  index
);

  logic signed [35:0] a;
  logic signed [35:0] t1_wide;
  logic signed [35:0] t2_wide;
  logic signed [35:0] t3_wide;
  logic               above_t1;
  logic               above_t2;
  logic               above_t3;

  assign a = 36'(magnitude);
  assign t1_wide = 36'(t1);
  assign t2_wide = 36'(t2);
  assign t3_wide = 36'(t3);
  assign above_t1 = a >= t1_wide;
  assign above_t2 = a >= t2_wide;
  assign above_t3 = a >= t3_wide;

  // distances
  assign distance_t1 = 35'(t1_wide - a);
  assign distance_t2 = 35'(t2_wide - a);
  assign distance_e = above_t2 ? 35'(t3_wide - a) : 35'(a - t1_wide);

  // level index, (L + 7) / 2
  logic [1:0] steps;

  always_comb begin
    case (modulation)
      MOD_QAM16: steps = {1'b0, above_t1};
      MOD_QAM64: steps = 2'(above_t1) + 2'(above_t2) + 2'(above_t3);
      default: steps = 2'd0;
    endcase
  end

  assign index = negative ? {1'b0, ~steps} : {1'b1, steps};

endmodule
