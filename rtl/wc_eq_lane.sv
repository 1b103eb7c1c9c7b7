// Equalizer lane. On the way forward it forms conj(M) Y and |M|^2 of its
// antennas, aligned to the beat's smallest read exponent, for the combination
// in the centre. On the way back it remodulates the beat's decision into the
// raw estimate Y conj(L) R and forms the validation products conj(Hv) P with
// the previous symbol's samples. With two lanes one datapath serves both
// antennas on consecutive cycles, and the first result waits in its own
// register so that both leave together.
module wc_eq_lane
  import wc_pkg::*;
#(
  parameter int  LANES = 4,
  localparam int SHARE = ANTENNAS / LANES
) (
  input  logic                   clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   reset_n,
  input  logic                   test_mode,
  input  beat_tag_t              tag0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SHARE-1:0][1:0]  antenna,
  input  logic [SHARE-1:0][23:0] sample2,
  input  logic [SHARE-1:0][23:0] previous2,
  input  logic [SHARE-1:0][31:0] estimate2,
  output logic [SHARE-1:0][28:0] forward_i,
  output logic [SHARE-1:0][28:0] forward_q,
  output logic [SHARE-1:0][30:0] forward_power,
  input  decision_t              decision,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   decision_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SHARE-1:0][27:0] raw_estimate_i,
  output logic [SHARE-1:0][27:0] raw_estimate_q,
  output logic [SHARE-1:0][28:0] check_i,
  output logic [SHARE-1:0][28:0] check_q,
  output logic [SHARE-1:0][28:0] check_power
);

  // stages of the first antenna of the lane
  localparam int PRODUCT = STAGE_READ_DATA + 1;
  localparam int FORWARD = PRODUCT + 1;
  localparam int DECISION = stage_decision(LANES) + 1;
  localparam int REMODULATE = DECISION + 1;
  localparam int RATIO = REMODULATE + 1;
  localparam int RAW = RATIO + 1;
  localparam int CHECK = RAW + 2;

  if (FORWARD + SHARE - 1 != stage_forward(LANES)
      || RAW + SHARE - 1 != stage_raw_estimate(LANES)
      || CHECK + SHARE - 1 != stage_check(LANES)) begin : gen_stage_check
    $error("lane stages do not meet the pipeline contract");
  end

  // Which antenna the shared datapath holds. With one antenna per lane the
  // select is constant and the output registers load in every cycle.
  logic forward_select_first;

  if (SHARE == 1) begin : gen_single
    assign forward_select_first = 1'b1;
  end else begin : gen_shared
    // The scheduler leaves at least one cycle between beats, so a beat at
    // the read data stage marks the first antenna's cycle.
    logic [PRODUCT:1]        valid_pipe;
    logic [CHECK-1:DECISION] decision_pipe;
    logic                    forward_load_first;
    logic                    raw_load_first;
    logic                    check_load_first;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_pipe <= '0;
        decision_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[PRODUCT-1:1], tag0.valid};
        decision_pipe <= {decision_pipe[CHECK-2:DECISION], decision_valid};
      end
    end

    assign forward_select_first = valid_pipe[STAGE_READ_DATA];
    assign forward_load_first = valid_pipe[PRODUCT];
    assign raw_load_first = decision_pipe[RAW-1];
    assign check_load_first = decision_pipe[CHECK-1];
  end

  // exponents to the read data stage, and one further for the second antenna
  localparam int EXPONENT_LAST = STAGE_READ_DATA + SHARE - 1;

  logic [SHARE-1:0][3:0] exponent_pipe [1:EXPONENT_LAST];
  logic [3:0]            min_exponent_pipe [1:EXPONENT_LAST];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARE; s++) begin
      exponent_pipe[1][s] <= tag0.read_exponent[antenna[s]];
    end
    min_exponent_pipe[1] <= tag0.min_exponent;
    for (int n = 2; n <= EXPONENT_LAST; n++) begin
      exponent_pipe[n] <= exponent_pipe[n-1];
      min_exponent_pipe[n] <= min_exponent_pipe[n-1];
    end
  end

  // antenna select
  logic [23:0] sample_serial;
  logic [23:0] previous_serial;
  logic [31:0] estimate_serial;
  logic [3:0]  exponent_serial;
  logic [3:0]  min_exponent_serial;

  assign sample_serial = forward_select_first ? sample2[0] : sample2[SHARE-1];
  assign previous_serial = forward_select_first ? previous2[0] : previous2[SHARE-1];
  assign estimate_serial = forward_select_first ? estimate2[0] : estimate2[SHARE-1];
  assign exponent_serial = forward_select_first ? exponent_pipe[STAGE_READ_DATA][0]
                                                : exponent_pipe[EXPONENT_LAST][SHARE-1];
  assign min_exponent_serial = forward_select_first ? min_exponent_pipe[STAGE_READ_DATA]
                                                    : min_exponent_pipe[EXPONENT_LAST];

  // alignment shifts x - xmin and 2x - xmin
  logic [3:0] shift_product;
  logic [4:0] shift_power;

  always_ff @(posedge clk) begin
    shift_product <= exponent_serial - min_exponent_serial;
    shift_power <= {exponent_serial, 1'b0} - 5'(min_exponent_serial);
  end

  // forward products conj(M) Y and |M|^2
  logic [28:0] forward_sum_i;
  logic [28:0] forward_sum_q;
  logic [30:0] forward_sum_power;
  logic [28:0] forward_next_i;
  logic [28:0] forward_next_q;
  logic [30:0] forward_next_power;

  wc_conj_product u_forward (
    .clk       (clk),
    .a         (estimate_serial),
    .b         (sample_serial),
    .product_i (forward_sum_i),
    .product_q (forward_sum_q),
    .power     (forward_sum_power)
  );

  assign forward_next_i = signed'(forward_sum_i) >>> shift_product;
  assign forward_next_q = signed'(forward_sum_q) >>> shift_product;
  assign forward_next_power = forward_sum_power >> shift_power;

  // samples wait for the decision, previous samples for the validation estimate
  logic [23:0] sample_delay [PRODUCT:DECISION];
  logic [23:0] previous_delay [PRODUCT:RAW];

  always_ff @(posedge clk) begin
    sample_delay[PRODUCT] <= sample_serial;
    for (int n = PRODUCT + 1; n <= DECISION; n++) begin
      sample_delay[n] <= sample_delay[n-1];
    end
    previous_delay[PRODUCT] <= previous_serial;
    for (int n = PRODUCT + 1; n <= RAW; n++) begin
      previous_delay[n] <= previous_delay[n-1];
    end
  end

  // decision crossing
  // With two lanes the decision must stay for the second antenna, while the
  // combination register behind it moves on in every cycle.
  decision_t decision_cross;

  if (SHARE == 1) begin : gen_decision_free
    always_ff @(posedge clk) begin
      decision_cross <= decision;
    end
  end else begin : gen_decision_held
    always_ff @(posedge clk) begin
      if (decision_valid) begin
        decision_cross <= decision;
      end
    end
  end

  // levels of the decision
  logic signed [3:0] level_i;
  logic signed [3:0] level_q;
  logic        [6:0] energy;

  assign level_i = signed'({decision_cross.i_index, 1'b0} - 4'd7);
  assign level_q = (decision_cross.modulation == MOD_BPSK) ? 4'sd0
                                                           : signed'({decision_cross.q_index, 1'b0} - 4'd7);
  assign energy = 7'(8'(level_i) * 8'(level_i) + 8'(level_q) * 8'(level_q));

  // reciprocal 1 / (K s), 14 fractional bits
  function automatic logic [15:0] reciprocal(logic [1:0] modulation, logic [6:0] size);
    logic [15:0] value;
    case (modulation)
      MOD_BPSK: value = 16'd16384;
      MOD_QPSK: value = 16'd11585;
      MOD_QAM16: begin
        case (size)
          7'd2:    value = 16'd25905;
          7'd10:   value = 16'd5181;
          default: value = 16'd2878;
        endcase
      end
      default: begin
        case (size)
          7'd2:    value = 16'd53090;
          7'd10:   value = 16'd10618;
          7'd18:   value = 16'd5899;
          7'd26:   value = 16'd4084;
          7'd34:   value = 16'd3123;
          7'd50:   value = 16'd2124;
          7'd58:   value = 16'd1831;
          7'd74:   value = 16'd1435;
          default: value = 16'd1083;
        endcase
      end
    endcase
    return value;
  endfunction

  // remodulation g = Y conj(L)
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [15:0] remodulated_i;
  logic signed [15:0] remodulated_q;
  logic        [15:0] reciprocal_value;

  assign sample_i = signed'(sample_delay[DECISION][11:0]);
  assign sample_q = signed'(sample_delay[DECISION][23:12]);

  always_ff @(posedge clk) begin
    remodulated_i <= 16'(sample_i) * 16'(level_i) + 16'(sample_q) * 16'(level_q);
    remodulated_q <= 16'(sample_q) * 16'(level_i) - 16'(sample_i) * 16'(level_q);
    reciprocal_value <= reciprocal(decision_cross.modulation, energy);
  end

  // r = g R
  // |g| R stays below 2^28 for every level pair in the table.
  logic signed [28:0] ratio_i;
  logic signed [28:0] ratio_q;

  always_ff @(posedge clk) begin
    ratio_i <= 29'(remodulated_i) * 29'(signed'({1'b0, reciprocal_value}));
    ratio_q <= 29'(remodulated_q) * 29'(signed'({1'b0, reciprocal_value}));
  end

  // raw and validation estimates
  // rnd(r, 2) stays below 2^26, so the clamp to 2^27 - 1 never acts and is
  // left out. rnd(r, 12) does exceed 32767 and is clamped.
  function automatic logic [15:0] clamp_estimate(logic signed [16:0] value);
    logic [15:0] result;
    if (value > 17'sd32767) begin
      result = 16'd32767;
    end else if (value < -17'sd32767) begin
      result = 16'(-32767);
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  logic [27:0] raw_next_i;
  logic [27:0] raw_next_q;
  logic [15:0] validation_i;
  logic [15:0] validation_q;

  assign raw_next_i = 28'((ratio_i + 29'sd2) >>> 2);
  assign raw_next_q = 28'((ratio_q + 29'sd2) >>> 2);

  always_ff @(posedge clk) begin
    validation_i <= clamp_estimate(17'((ratio_i + 29'sd2048) >>> 12));
    validation_q <= clamp_estimate(17'((ratio_q + 29'sd2048) >>> 12));
  end

  // validation products conj(Hv) P and |Hv|^2
  logic [28:0] check_sum_i;
  logic [28:0] check_sum_q;
  logic [30:0] check_sum_power;
  logic [28:0] check_next_power;

  wc_conj_product u_check (
    .clk       (clk),
    .a         ({validation_q, validation_i}),
    .b         (previous_delay[RAW]),
    .product_i (check_sum_i),
    .product_q (check_sum_q),
    .power     (check_sum_power)
  );

  assign check_next_power = 29'(check_sum_power >> 2);

  // output registers, one per antenna
  // The last antenna's register loads in every cycle. With two lanes the first
  // antenna's register loads on its own cycle only and holds while the second
  // antenna passes, behind a clock gate each.
  for (genvar s = 0; s < SHARE; s++) begin : gen_output
    logic forward_clk;
    logic raw_clk;
    logic check_clk;

    if (s == SHARE - 1) begin : gen_free
      assign forward_clk = clk;
      assign raw_clk = clk;
      assign check_clk = clk;
    end else begin : gen_gated
      wc_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (gen_shared.forward_load_first),
        .test_mode (test_mode),
        .gated_clk (forward_clk)
      );

      wc_clock_gate u_raw_gate (
        .clk       (clk),
        .enable    (gen_shared.raw_load_first),
        .test_mode (test_mode),
        .gated_clk (raw_clk)
      );

      wc_clock_gate u_check_gate (
        .clk       (clk),
        .enable    (gen_shared.check_load_first),
        .test_mode (test_mode),
        .gated_clk (check_clk)
      );
    end

    logic [28:0] bank_forward_i;
    logic [28:0] bank_forward_q;
    logic [30:0] bank_forward_power;
    logic [27:0] bank_raw_i;
    logic [27:0] bank_raw_q;
    logic [28:0] bank_check_i;
    logic [28:0] bank_check_q;
    logic [28:0] bank_check_power;

    always_ff @(posedge forward_clk) begin
      bank_forward_i <= forward_next_i;
      bank_forward_q <= forward_next_q;
      bank_forward_power <= forward_next_power;
    end

    always_ff @(posedge raw_clk) begin
      bank_raw_i <= raw_next_i;
      bank_raw_q <= raw_next_q;
    end

    always_ff @(posedge check_clk) begin
      bank_check_i <= check_sum_i;
      bank_check_q <= check_sum_q;
      bank_check_power <= check_next_power;
    end

    assign forward_i[s] = bank_forward_i;
    assign forward_q[s] = bank_forward_q;
    assign forward_power[s] = bank_forward_power;
    assign raw_estimate_i[s] = bank_raw_i;
    assign raw_estimate_q[s] = bank_raw_q;
    assign check_i[s] = bank_check_i;
    assign check_q[s] = bank_check_q;
    assign check_power[s] = bank_check_power;
  end

endmodule
