package wc_pkg;

  // sizes
  localparam int CHANNELS = 7;
  localparam int ANTENNAS = 4;
  localparam int SUBCARRIERS = 52;
  localparam int LAST_SUBCARRIER = SUBCARRIERS - 1;

  // input beat kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // what an accepted beat does in the pipeline
  localparam logic [1:0] ACTION_DATA = 2'd0;
  localparam logic [1:0] ACTION_TRAINING = 2'd1;
  localparam logic [1:0] ACTION_STATUS = 2'd2;
  localparam logic [1:0] ACTION_BUBBLE = 2'd3;

  // modulation codes
  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;
  localparam logic [1:0] MOD_QAM64 = 2'd3;

  // settings after reset
  localparam logic [1:0] DEFAULT_MODULATION = MOD_BPSK;
  localparam logic [4:0] DEFAULT_SHIFT = 5'd18;
  localparam logic [3:0] TRAINING_EXPONENT = 4'd4;

  // long training sequence, bit k set where LTS(k) = +1
  localparam logic [51:0] LTS_POSITIVE = 52'b1111_0101_0011_0000_0101_0110_0111_1101_0110_0111_1110_1011_0011;

  // threshold constants, 2K with 12 fractional bits
  localparam logic [11:0] THRESHOLD_QAM16 = 12'd2591;
  localparam logic [11:0] THRESHOLD_QAM64 = 12'd1264;

  // pipeline stages after the acceptance edge
  // With two lanes each crossing through a lane takes one more cycle.
  localparam int STAGE_READ_DATA = 2;

  function automatic int lane_delay(int lanes);
    return (lanes == 2) ? 1 : 0;
  endfunction

  function automatic int stage_forward(int lanes);
    return 4 + lane_delay(lanes);
  endfunction

  function automatic int stage_decision(int lanes);
    return 8 + lane_delay(lanes);
  endfunction

  function automatic int stage_output(int lanes);
    return 9 + lane_delay(lanes);
  endfunction

  function automatic int stage_raw_estimate(int lanes);
    return 12 + 2 * lane_delay(lanes);
  endfunction

  function automatic int stage_check(int lanes);
    return 14 + 2 * lane_delay(lanes);
  endfunction

  function automatic int stage_accept(int lanes);
    return 18 + 2 * lane_delay(lanes);
  endfunction

  // control that travels with every accepted beat
  typedef struct packed {
    logic valid;
    logic [1:0] action;
    logic [2:0] channel;
    logic [5:0] subcarrier;
    logic trained;
    logic [1:0] modulation;
    logic [4:0] shift;
    logic bank;
    logic [ANTENNAS-1:0][3:0] read_exponent;
    logic [3:0] min_exponent;
    logic first;
    logic last;
    logic lts_positive;
    logic [16:0] status;
  } beat_tag_t;

  // decision memory word
  typedef struct packed {
    logic [1:0] modulation;
    logic [2:0] q_index;
    logic [2:0] i_index;
  } decision_t;

endpackage
