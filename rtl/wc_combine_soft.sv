// One soft value, clamp(rnd(d, n), 15)
module wc_combine_soft (
  input  logic signed [34:0] distance,
  input  logic        [5:0]  shift,
  output logic        [4:0]  result
);

  // We shift 2d right by n and round on the last bit, since rnd(d, n) equals
  // floor((asr(2d, n) + 1) / 2) for every n, 0 included.
  logic signed [35:0] shifted;
  logic        [4:0]  rounded;

  assign shifted = $signed({distance, 1'b0}) >>> shift;
  assign rounded = shifted[5:1] + 5'(shifted[0]);

  always_comb begin
    if (shifted >= 36'sd29) begin
      result = 5'd15;
    end else if (shifted <= -36'sd30) begin
      result = 5'(-5'sd15);
    end else begin
      result = rounded;
    end
  end

endmodule
