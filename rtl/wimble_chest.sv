// Decision-directed channel tracker for four antennas and seven 802.11p channels.
// Beats from the FFT are equalized with the previous symbol's estimates and leave
// as soft values after a fixed latency. Their decisions come back as a raw
// estimate per antenna, which is validated against the previous symbol and
// smoothed into the estimate memory.
//
// The lane count is a parameter; a configuration that builds the two-lane derivative from the
// sources alone, with no parameter override, sets it with the define WC_LANES.
`ifndef WC_LANES
`define WC_LANES 4
`endif
module wimble_chest #(
  parameter int LANES = `WC_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [95:0] fft_data,
  input  logic [2:0]  fft_channel,
  input  logic [5:0]  fft_subcarrier,
  input  logic [1:0]  fft_kind,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [29:0] dec_soft,
  output logic [2:0]  dec_channel,
  output logic [5:0]  dec_subcarrier,
  output logic        dec_kind,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  import wc_pkg::*;

  localparam int SHARE = ANTENNAS / LANES;

  if (LANES != 4 && LANES != 2) begin : gen_lanes_check
    $error("LANES must be 4 or 2");
  end

  // reset
  logic reset_n;

  wc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // scheduler
  beat_tag_t   tag0;
  logic [95:0] samples0;
  logic [8:0]  address0;
  logic        credit_return;
  logic [ANTENNAS-1:0][CHANNELS-1:0][3:0] write_exponent;

  wc_scheduler #(.LANES(LANES)) u_scheduler (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_channel    (fft_channel),
    .fft_subcarrier (fft_subcarrier),
    .fft_kind       (fft_kind),
    .credit_return  (credit_return),
    .write_exponent (write_exponent),
    .tag0           (tag0),
    .samples0       (samples0),
    .address0       (address0)
  );

  // per antenna: symbol store and estimate memory with smoothing
  logic [ANTENNAS-1:0][23:0] sample2;
  logic [ANTENNAS-1:0][23:0] previous2;
  logic [ANTENNAS-1:0][31:0] estimate2;
  logic [ANTENNAS-1:0][27:0] raw_estimate_i;
  logic [ANTENNAS-1:0][27:0] raw_estimate_q;
  logic                      accept;

  for (genvar a = 0; a < ANTENNAS; a++) begin : gen_antenna
    wc_store_writer u_store (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_mode (test_mode),
      .tag0      (tag0),
      .address0  (address0),
      .sample0   (samples0[24*a +: 24]),
      .sample2   (sample2[a]),
      .previous2 (previous2[a])
    );

    wc_smooth #(.LANES(LANES), .ANTENNA(a)) u_smooth (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .tag0           (tag0),
      .address0       (address0),
      .estimate2      (estimate2[a]),
      .raw_estimate_i (raw_estimate_i[a]),
      .raw_estimate_q (raw_estimate_q[a]),
      .accept         (accept),
      .write_exponent (write_exponent[a])
    );
  end

  // lanes
  logic [ANTENNAS-1:0][28:0] forward_i;
  logic [ANTENNAS-1:0][28:0] forward_q;
  logic [ANTENNAS-1:0][30:0] forward_power;
  logic [ANTENNAS-1:0][28:0] check_i;
  logic [ANTENNAS-1:0][28:0] check_q;
  logic [ANTENNAS-1:0][28:0] check_power;
  decision_t                 decision;
  logic                      decision_valid;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [SHARE-1:0][23:0] lane_sample;
    logic [SHARE-1:0][23:0] lane_previous;
    logic [SHARE-1:0][31:0] lane_estimate;
    logic [SHARE-1:0][27:0] lane_raw_i;
    logic [SHARE-1:0][27:0] lane_raw_q;
    logic [SHARE-1:0][28:0] lane_forward_i;
    logic [SHARE-1:0][28:0] lane_forward_q;
    logic [SHARE-1:0][30:0] lane_forward_power;
    logic [SHARE-1:0][28:0] lane_check_i;
    logic [SHARE-1:0][28:0] lane_check_q;
    logic [SHARE-1:0][28:0] lane_check_power;
    logic [SHARE-1:0][1:0]  lane_antenna;

    for (genvar s = 0; s < SHARE; s++) begin : gen_share
      assign lane_antenna[s] = 2'(l + s * LANES);
      assign lane_sample[s] = sample2[l + s * LANES];
      assign lane_previous[s] = previous2[l + s * LANES];
      assign lane_estimate[s] = estimate2[l + s * LANES];
      assign raw_estimate_i[l + s * LANES] = lane_raw_i[s];
      assign raw_estimate_q[l + s * LANES] = lane_raw_q[s];
      assign forward_i[l + s * LANES] = lane_forward_i[s];
      assign forward_q[l + s * LANES] = lane_forward_q[s];
      assign forward_power[l + s * LANES] = lane_forward_power[s];
      assign check_i[l + s * LANES] = lane_check_i[s];
      assign check_q[l + s * LANES] = lane_check_q[s];
      assign check_power[l + s * LANES] = lane_check_power[s];
    end

    wc_eq_lane #(.LANES(LANES)) u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .tag0           (tag0),
      .antenna        (lane_antenna),
      .sample2        (lane_sample),
      .previous2      (lane_previous),
      .estimate2      (lane_estimate),
      .forward_i      (lane_forward_i),
      .forward_q      (lane_forward_q),
      .forward_power  (lane_forward_power),
      .decision       (decision),
      .decision_valid (decision_valid),
      .raw_estimate_i (lane_raw_i),
      .raw_estimate_q (lane_raw_q),
      .check_i        (lane_check_i),
      .check_q        (lane_check_q),
      .check_power    (lane_check_power)
    );
  end

  // centre: combination and validation
  logic        decision_write;
  logic [9:0]  decision_address;
  logic        out_valid;
  logic        out_bubble;
  logic [29:0] out_soft;
  logic [2:0]  out_channel;
  logic [5:0]  out_subcarrier;
  logic        out_kind;

  wc_combine #(.LANES(LANES)) u_combine (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .tag0             (tag0),
    .forward_i        (forward_i),
    .forward_q        (forward_q),
    .forward_power    (forward_power),
    .decision         (decision),
    .decision_valid   (decision_valid),
    .decision_write   (decision_write),
    .decision_address (decision_address),
    .out_valid        (out_valid),
    .out_bubble       (out_bubble),
    .out_soft         (out_soft),
    .out_channel      (out_channel),
    .out_subcarrier   (out_subcarrier),
    .out_kind         (out_kind)
  );

  wc_validate #(.LANES(LANES)) u_validate (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .tag0             (tag0),
    .decision         (decision),
    .decision_write   (decision_write),
    .decision_address (decision_address),
    .check_i          (check_i),
    .check_q          (check_q),
    .check_power      (check_power),
    .accept           (accept)
  );

  // east edge
  wc_out_queue u_out_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .out_valid      (out_valid),
    .out_bubble     (out_bubble),
    .out_soft       (out_soft),
    .out_channel    (out_channel),
    .out_subcarrier (out_subcarrier),
    .out_kind       (out_kind),
    .credit_return  (credit_return),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_soft       (dec_soft),
    .dec_channel    (dec_channel),
    .dec_subcarrier (dec_subcarrier),
    .dec_kind       (dec_kind)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
