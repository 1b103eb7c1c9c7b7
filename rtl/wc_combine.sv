// Antenna combination and demapping in the centre of the block. The aligned
// lane products are summed into z and Q, the thresholds are scaled by Q, and
// each component is demapped into a level and up to three distances. The
// decision goes back to the lanes and the decision memory, and the distances
// leave as rounded and saturated soft values into the output queue.
module wc_combine
  import wc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  beat_tag_t   tag0,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [ANTENNAS-1:0][28:0] forward_i,
  input  logic [ANTENNAS-1:0][28:0] forward_q,
  input  logic [ANTENNAS-1:0][30:0] forward_power,

  output decision_t   decision,
  output logic        decision_valid,
  output logic        decision_write,
  output logic [9:0]  decision_address,

  output logic        out_valid,
  output logic        out_bubble,
  output logic [29:0] out_soft,
  output logic [2:0]  out_channel,
  output logic [5:0]  out_subcarrier,
  output logic        out_kind
);

  localparam int CROSS = stage_forward(LANES) + 1;
  localparam int SUM = CROSS + 1;
  localparam int SCALE = SUM + 1;
  localparam int DECIDE = stage_decision(LANES);

  if (DECIDE != SCALE + 1) begin : gen_stage_check
    $error("combine stages do not meet the decision stage");
  end

  // tag fields that the centre needs, with the soft-value shift xmin + S
  typedef struct packed {
    logic [5:0] subcarrier;
    logic       trained;
    logic [1:0] modulation;
    logic       bank;
    logic       lts_positive;
    logic [5:0] soft_shift;
  } symbol_fields_t;

  // A status beat has no subcarrier, settings or shift of its own, so its
  // status word travels in their place.
  typedef union packed {
    symbol_fields_t symbol;
    logic [16:0]    status;
  } centre_fields_t;

  typedef struct packed {
    logic [1:0]     action;
    logic [2:0]     channel;
    centre_fields_t fields;
  } centre_tag_t;

  logic [DECIDE:1] valid_pipe;
  centre_tag_t     tag_pipe [1:DECIDE];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DECIDE-1:1], tag0.valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[1].action <= tag0.action;
    tag_pipe[1].channel <= tag0.channel;
    if (tag0.action == ACTION_STATUS) begin
      tag_pipe[1].fields.status <= tag0.status;
    end else begin
      tag_pipe[1].fields.symbol.subcarrier <= tag0.subcarrier;
      tag_pipe[1].fields.symbol.trained <= tag0.trained;
      tag_pipe[1].fields.symbol.modulation <= tag0.modulation;
      tag_pipe[1].fields.symbol.bank <= tag0.bank;
      tag_pipe[1].fields.symbol.lts_positive <= tag0.lts_positive;
      tag_pipe[1].fields.symbol.soft_shift <= 6'(tag0.min_exponent) + 6'(tag0.shift);
    end
    for (int s = 2; s <= DECIDE; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  // tags of the values held in each stage's registers
  logic [1:0]     scale_action;
  logic [2:0]     scale_channel;
  /* verilator lint_off UNUSEDSIGNAL */
  symbol_fields_t scale_fields;
  centre_tag_t    decide_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scale_action = tag_pipe[SCALE].action;
  assign scale_channel = tag_pipe[SCALE].channel;
  assign scale_fields = tag_pipe[SCALE].fields.symbol;
  assign decide_tag = tag_pipe[DECIDE];

  // crossing from the lanes
  logic [ANTENNAS-1:0][28:0] cross_i;
  logic [ANTENNAS-1:0][28:0] cross_q;
  logic [ANTENNAS-1:0][30:0] cross_power;

  always_ff @(posedge clk) begin
    cross_i <= forward_i;
    cross_q <= forward_q;
    cross_power <= forward_power;
  end

  // antenna sums
  logic signed [30:0] sum_zi;
  logic signed [30:0] sum_zq;
  logic        [32:0] sum_power;

  always_ff @(posedge clk) begin
    sum_zi <= 31'($signed(cross_i[0])) + 31'($signed(cross_i[1]))
              + 31'($signed(cross_i[2])) + 31'($signed(cross_i[3]));
    sum_zq <= 31'($signed(cross_q[0])) + 31'($signed(cross_q[1]))
              + 31'($signed(cross_q[2])) + 31'($signed(cross_q[3]));
    sum_power <= 33'(cross_power[0]) + 33'(cross_power[1])
                 + 33'(cross_power[2]) + 33'(cross_power[3]);
  end

  // Threshold scale QT = Q * T as shifted terms, 2591 = 2^11 + 2^9 + 2^5 - 1
  // and 1264 = 2^10 + 2^8 - 2^4. Either negative term is inverted here and
  // its +1 added once below.
  logic        is_qam64;
  logic [44:0] power_wide;
  logic [44:0] term_high;
  logic [44:0] term_mid;
  logic [44:0] term_low;
  logic [44:0] term_unit;

  assign is_qam64 = tag_pipe[SUM].fields.symbol.modulation == MOD_QAM64;
  assign power_wide = 45'(sum_power);
  assign term_high = is_qam64 ? (power_wide << 10) : (power_wide << 11);
  assign term_mid = is_qam64 ? (power_wide << 8) : (power_wide << 9);
  assign term_low = is_qam64 ? ~(power_wide << 4) : (power_wide << 5);
  assign term_unit = is_qam64 ? '0 : ~power_wide;

  logic        [44:0] scale_qt;
  logic signed [30:0] scale_zi;
  logic signed [30:0] scale_zq;
  logic        [30:0] scale_ai;
  logic        [30:0] scale_aq;

  always_ff @(posedge clk) begin
    scale_qt <= term_high + term_mid + term_low + term_unit + 45'd1;
    scale_zi <= sum_zi;
    scale_zq <= sum_zq;
    scale_ai <= sum_zi[30] ? 31'(-sum_zi) : 31'(sum_zi);
    scale_aq <= sum_zq[30] ? 31'(-sum_zq) : 31'(sum_zq);
  end

  // Thresholds. With QT = 4096 t1 + r, t3 = asr(3 QT, 12) equals t1 + t2 + c,
  // where c is 1 for r in 1366..2047 and 2731..4095. This saves the second
  // constant product in the scale stage.
  logic [32:0] t1;
  logic [33:0] t2;
  logic [11:0] remainder;
  logic        t3_carry;
  logic [34:0] t3;

  assign t1 = scale_qt[44:12];
  assign t2 = scale_qt[44:11];
  assign remainder = scale_qt[11:0];
  assign t3_carry = (remainder >= 12'd1366 && !remainder[11]) || remainder >= 12'd2731;
  assign t3 = 35'(t1) + 35'(t2) + 35'(t3_carry);

  // levels and distances per component
  logic signed [34:0] distance_t1_i;
  logic signed [34:0] distance_t2_i;
  logic signed [34:0] distance_e_i;
  logic        [2:0]  index_i;
  logic signed [34:0] distance_t1_q;
  logic signed [34:0] distance_t2_q;
  logic signed [34:0] distance_e_q;
  logic        [2:0]  index_q;

  wc_combine_demap u_demap_i (
    .modulation (scale_fields.modulation),
    .negative   (scale_zi[30]),
    .magnitude  (scale_ai),
    .t1         (t1),
    .t2         (t2),
    .t3         (t3),
    .distance_t1 (distance_t1_i),
    .distance_t2 (distance_t2_i),
    .distance_e  (distance_e_i),
    .index      (index_i)
  );

  wc_combine_demap u_demap_q (
    .modulation (scale_fields.modulation),
    .negative   (scale_zq[30]),
    .magnitude  (scale_aq),
    .t1         (t1),
    .t2         (t2),
    .t3         (t3),
    .distance_t1 (distance_t1_q),
    .distance_t2 (distance_t2_q),
    .distance_e  (distance_e_q),
    .index      (index_q)
  );

  // distances in soft-value order, 0 where unused or untrained
  logic             soft_beat;
  logic [5:0][34:0] distance_next;

  assign soft_beat = scale_action == ACTION_DATA && scale_fields.trained;

  always_comb begin
    distance_next = '0;
    if (soft_beat) begin
      distance_next[0] = 35'(scale_zi);
      case (scale_fields.modulation)
        MOD_BPSK: begin
        end
        MOD_QPSK: begin
          distance_next[1] = 35'(scale_zq);
        end
        MOD_QAM16: begin
          distance_next[1] = distance_t1_i;
          distance_next[2] = 35'(scale_zq);
          distance_next[3] = distance_t1_q;
        end
        default: begin
          distance_next[1] = distance_t2_i;
          distance_next[2] = distance_e_i;
          distance_next[3] = 35'(scale_zq);
          distance_next[4] = distance_t2_q;
          distance_next[5] = distance_e_q;
        end
      endcase
    end
  end

  // decision of the beat
  decision_t decision_next;
  logic      symbol_beat;

  assign symbol_beat = scale_action == ACTION_DATA || scale_action == ACTION_TRAINING;

  always_comb begin
    if (scale_action == ACTION_TRAINING) begin
      decision_next.modulation = MOD_BPSK;
      decision_next.q_index = 3'd0;
      decision_next.i_index = scale_fields.lts_positive ? 3'd4 : 3'd3;
    end else begin
      decision_next.modulation = scale_fields.modulation;
      decision_next.q_index = (scale_fields.modulation == MOD_BPSK) ? 3'd0 : index_q;
      decision_next.i_index = index_i;
    end
  end

  logic [5:0][34:0] distance;
  logic             decision_flag;

  always_ff @(posedge clk) begin
    distance <= distance_next;
    decision <= decision_next;
    decision_address <= {scale_fields.bank, scale_channel, scale_fields.subcarrier};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision_flag <= 1'b0;
    end else begin
      decision_flag <= valid_pipe[SCALE] && symbol_beat;
    end
  end

  assign decision_valid = decision_flag;
  assign decision_write = decision_flag;

  // soft values on the way into the queue
  logic [5:0][4:0] soft_values;

  for (genvar b = 0; b < 6; b++) begin : gen_soft
    wc_combine_soft u_soft (
      .distance (distance[b]),
      .shift    (decide_tag.fields.symbol.soft_shift),
      .result   (soft_values[b])
    );
  end

  always_comb begin
    out_valid = valid_pipe[DECIDE];
    out_bubble = !(decide_tag.action == ACTION_DATA || decide_tag.action == ACTION_STATUS);
    out_channel = decide_tag.channel;
    if (decide_tag.action == ACTION_STATUS) begin
      out_kind = 1'b1;
      out_subcarrier = '0;
      out_soft = {13'b0, decide_tag.fields.status};
    end else begin
      out_kind = 1'b0;
      out_subcarrier = decide_tag.fields.symbol.subcarrier;
      out_soft = soft_values;
    end
  end

endmodule
