// Validation of the raw estimates. The antennas' products conj(Hv) P are summed
// into z' and Q' and demapped with thresholds scaled by Q', in the modulation
// that the previous symbol's decision word holds for the same channel and
// subcarrier. A data beat is accepted when its levels equal that word's, and a
// training beat always is. The decision memory lives here: port 0 stores each
// beat's decision and port 1 reads the previous symbol's word in the same cycle.
module wc_validate
  import wc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_tag_t                 tag0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  decision_t                 decision,
  input  logic                      decision_write,
  input  logic [9:0]                decision_address,
  input  logic [ANTENNAS-1:0][28:0] check_i,
  input  logic [ANTENNAS-1:0][28:0] check_q,
  input  logic [ANTENNAS-1:0][28:0] check_power,
  output logic                      accept
);

  localparam int READ = stage_decision(LANES);
  localparam int WORD = READ + 2;
  localparam int CROSS = stage_check(LANES) + 1;
  localparam int SUM = CROSS + 1;
  localparam int SCALE = SUM + 1;

  if (SCALE + 1 != stage_accept(LANES)) begin : gen_stage_check
    $error("validation stages do not meet the accept stage");
  end

  // beat kinds along the pipeline
  logic [SUM:1]   data_pipe;
  logic [SCALE:1] training_pipe;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_pipe <= '0;
      training_pipe <= '0;
    end else begin
      data_pipe <= {data_pipe[SUM-1:1], tag0.valid && tag0.action == ACTION_DATA};
      training_pipe <= {training_pipe[SCALE-1:1], tag0.valid && tag0.action == ACTION_TRAINING};
    end
  end

  // decision memory
  // The read of a beat goes out with its own write, to the other bank, so the
  // two ports never meet on one address. A read one cycle earlier or later
  // can meet a write of its channel where one symbol breaks into another.
  decision_t previous_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wc_sram_1024x8 u_decisions (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable0     (decision_write),
    .write0      (1'b1),
    .address0    (decision_address),
    .write_data0 (decision),
    .read_data0  (write_port_data),
    .enable1     (data_pipe[READ]),
    .address1    ({!decision_address[9], decision_address[8:0]}),
    .read_data1  (previous_word)
  );

  decision_t word_pipe [WORD+1:SCALE];

  always_ff @(posedge clk) begin
    word_pipe[WORD+1] <= previous_word;
    for (int n = WORD + 2; n <= SCALE; n++) begin
      word_pipe[n] <= word_pipe[n-1];
    end
  end

  // crossing
  logic                      cross_clk;
  logic [ANTENNAS-1:0][28:0] cross_i;
  logic [ANTENNAS-1:0][28:0] cross_q;
  logic [ANTENNAS-1:0][28:0] cross_power;

  wc_clock_gate u_cross_gate (
    .clk       (clk),
    .enable    (data_pipe[CROSS-1]),
    .test_mode (test_mode),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_i <= check_i;
    cross_q <= check_q;
    cross_power <= check_power;
  end

  // sums z' and Q'
  logic               sum_clk;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic        [30:0] sum_power;

  wc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (data_pipe[CROSS]),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= 31'(signed'(cross_i[0])) + 31'(signed'(cross_i[1]))
             + 31'(signed'(cross_i[2])) + 31'(signed'(cross_i[3]));
    sum_q <= 31'(signed'(cross_q[0])) + 31'(signed'(cross_q[1]))
             + 31'(signed'(cross_q[2])) + 31'(signed'(cross_q[3]));
    sum_power <= 31'(cross_power[0]) + 31'(cross_power[1])
                 + 31'(cross_power[2]) + 31'(cross_power[3]);
  end

  // thresholds and magnitudes
  // Only t1 matters for 16-QAM and all three for 64-QAM, so t2 and t3 are
  // formed with the 64-QAM constant alone.
  logic        scale_clk;
  logic [30:0] threshold_1;
  logic [30:0] threshold_2;
  logic [30:0] threshold_3;
  logic [30:0] magnitude_i;
  logic [30:0] magnitude_q;
  logic        negative_i;
  logic        negative_q;

  wc_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (data_pipe[SUM]),
    .test_mode (test_mode),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (word_pipe[SUM].modulation == MOD_QAM16) begin
      threshold_1 <= 31'((43'(sum_power) * 43'(THRESHOLD_QAM16)) >> 12);
    end else begin
      threshold_1 <= 31'((43'(sum_power) * 43'(THRESHOLD_QAM64)) >> 12);
    end
    threshold_2 <= 31'((43'(sum_power) * 43'(THRESHOLD_QAM64)) >> 11);
    threshold_3 <= 31'((43'(sum_power) * 43'(3 * THRESHOLD_QAM64)) >> 12);
    magnitude_i <= sum_i[30] ? 31'(-sum_i) : sum_i;
    magnitude_q <= sum_q[30] ? 31'(-sum_q) : sum_q;
    negative_i <= sum_i[30];
    negative_q <= sum_q[30];
  end

  // levels against the stored word
  function automatic logic [2:0] level_index(logic [1:0] modulation, logic negative,
                                             logic [30:0] magnitude, logic [30:0] t1,
                                             logic [30:0] t2, logic [30:0] t3);
    logic [1:0] steps;
    case (modulation)
      MOD_QAM16: steps = {1'b0, magnitude >= t1};
      MOD_QAM64: steps = 2'(magnitude >= t1) + 2'(magnitude >= t2) + 2'(magnitude >= t3);
      default:   steps = 2'd0;
    endcase
    return negative ? 3'd3 - 3'(steps) : 3'd4 + 3'(steps);
  endfunction

  decision_t stored;
  logic [2:0] index_i;
  logic [2:0] index_q;
  logic       levels_equal;

  assign stored = word_pipe[SCALE];
  assign index_i = level_index(stored.modulation, negative_i, magnitude_i, threshold_1, threshold_2, threshold_3);
  assign index_q = level_index(stored.modulation, negative_q, magnitude_q, threshold_1, threshold_2, threshold_3);
  assign levels_equal = index_i == stored.i_index
                        && (stored.modulation == MOD_BPSK || index_q == stored.q_index);

  always_ff @(posedge clk) begin
    accept <= training_pipe[SCALE] || levels_equal;
  end

endmodule
