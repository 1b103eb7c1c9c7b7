// Four-state reset check of wimble_chest, which must leave every output known after reset from an unknown start
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 9.259;
  localparam int  RESET_CYCLES = 4;
  localparam int  READY_LIMIT = 20;
  localparam int  DRAIN_CYCLES = 40;
  localparam int  CYCLE_LIMIT = 2000;
  localparam int  MAX_REPORTS = 10;
  localparam bit [2:0] CHANNEL = 3'd2;
  localparam bit [1:0] KIND_DATA = 2'd0, KIND_TRAINING = 2'd1;

  // long training sequence, logical index 0 at the left
  localparam bit [51:0] LTS_PLUS = 52'b1100110101111110011010111110011010100000110010101111;

  // design under test
  logic        clk = 1'b0;
  logic        rst_n;
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [95:0] fft_data = '0;
  logic [2:0]  fft_channel = '0;
  logic [5:0]  fft_subcarrier = '0;
  logic [1:0]  fft_kind = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [29:0] dec_soft;
  logic [2:0]  dec_channel;
  logic [5:0]  dec_subcarrier;
  logic        dec_kind;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  wimble_chest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .fft_channel    (fft_channel),
    .fft_subcarrier (fft_subcarrier),
    .fft_kind       (fft_kind),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_soft       (dec_soft),
    .dec_channel    (dec_channel),
    .dec_subcarrier (dec_subcarrier),
    .dec_kind       (dec_kind),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // failures
  int failures = 0;

  function automatic void miss(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("reset_xcheck: %0.1f ns: %s", $realtime, message);
  endfunction

  // output checks
  // Outputs are sampled at the falling edge, half a cycle after the registers load.
  bit  controls_armed = 1'b0;
  bit  outputs_armed = 1'b0;
  int  cycle = 0;
  int  output_beats = 0;

  always @(negedge clk) begin
    cycle++;
    if (controls_armed && $isunknown({fft_ready, dec_valid}))
      miss($sformatf("cycle %0d: fft_ready=%b dec_valid=%b", cycle, fft_ready, dec_valid));
    if (outputs_armed && $isunknown({dec_soft, dec_channel, dec_subcarrier, dec_kind, scan_out}))
      miss($sformatf("cycle %0d: dec_soft=%h dec_channel=%b dec_subcarrier=%b dec_kind=%b scan_out=%h",
                     cycle, dec_soft, dec_channel, dec_subcarrier, dec_kind, scan_out));
    if (dec_valid === 1'b1 && dec_ready)
      output_beats++;
  end

  // beats
  task automatic offer(bit [1:0] kind, bit [5:0] subcarrier, bit [95:0] data);
    int waited = 0;
    fft_valid = 1'b1;
    fft_kind = kind;
    fft_channel = CHANNEL;
    fft_subcarrier = subcarrier;
    fft_data = data;
    do begin
      @(posedge clk);
      waited++;
    end while (fft_ready !== 1'b1 && waited < READY_LIMIT);
    if (fft_ready !== 1'b1)
      miss($sformatf("beat of kind %0d, subcarrier %0d not taken in %0d cycles", kind, subcarrier, READY_LIMIT));
    @(negedge clk);
    fft_valid = 1'b0;
    fft_data = '0;
  endtask

  function automatic bit [95:0] training_sample(int subcarrier);
    bit [11:0] level = LTS_PLUS[51 - subcarrier] ? 12'sd900 : -12'sd900;
    bit [95:0] data = '0;
    for (int antenna = 0; antenna < 4; antenna++)
      data[24 * antenna +: 12] = level + 12'(antenna * 37);
    return data;
  endfunction

  // sequence
  // Reset falls from unknown just after time 0, so every process already waits on its edge.
  initial begin
    #1 rst_n = 1'b0;
    @(posedge clk);
    controls_armed = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    outputs_armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int subcarrier = 0; subcarrier < 52; subcarrier++)
      offer(KIND_TRAINING, 6'(subcarrier), training_sample(subcarrier));
    offer(KIND_DATA, 6'd0, training_sample(0));
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (output_beats == 0)
      miss("the data beat never left the block");
    if (failures == 0) begin
      $display("RESET XCHECK PASS: outputs known through reset and 53 beats, %0d output beat(s) in %0d cycles",
               output_beats, cycle);
      $finish;
    end
    $display("RESET XCHECK FAIL: %0d unknown or missing outputs", failures);
    $fatal(1, "reset_xcheck failed");
  end

  // time-out
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    $display("RESET XCHECK FAIL: no result after %0d cycles", CYCLE_LIMIT);
    $fatal(1, "reset_xcheck timed out");
  end

endmodule
