// Scan flush of a stitched wimble_chest netlist, with chain lengths and polarities as plusargs
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD_NS = 40.0;
  localparam int  EXTRA_BITS = 96;
  localparam int  MAX_CYCLES = 65536;
  localparam int  MAX_REPORTS = 10;

  // design under test, in shift mode
  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        fft_ready;
  logic        dec_valid;
  logic [29:0] dec_soft;
  logic [2:0]  dec_channel;
  logic [5:0]  dec_subcarrier;
  logic        dec_kind;

  wimble_chest dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .fft_valid      (1'b0),
    .fft_ready      (fft_ready),
    .fft_data       (96'b0),
    .fft_channel    (3'b0),
    .fft_subcarrier (6'b0),
    .fft_kind       (2'b0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_soft       (dec_soft),
    .dec_channel    (dec_channel),
    .dec_subcarrier (dec_subcarrier),
    .dec_kind       (dec_kind),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // chain settings
  int length [CHAINS];
  bit invert [CHAINS];
  int flag;
  int longest = 0;
  int shortest = MAX_CYCLES;

  // Each chain gets its own pattern, so two crossed chains cannot pass.
  function automatic bit pattern(int chain, int cycle);
    int unsigned state = chain * 32'h9e37_79b1 + cycle;
    state ^= state >> 16;
    state *= 32'h85eb_ca6b;
    state ^= state >> 13;
    state *= 32'hc2b2_ae35;
    state ^= state >> 16;
    return state[0];
  endfunction

  int failures = 0;
  int compared = 0;
  bit expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $fatal(1, "scan_flush: missing plusarg");
      end
      flag = 0;
      void'($value$plusargs($sformatf("invert_%0d=%%d", chain), flag));
      invert[chain] = flag != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
    if (longest + EXTRA_BITS > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: chains of %0d flops exceed the %0d cycles allowed", longest, MAX_CYCLES);
      $fatal(1, "scan_flush: chains too long");
    end

    // Bit k enters at edge k + 1, so it is seen at scan_out after edge k + length.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            failures++;
            if (failures <= MAX_REPORTS)
              $display("scan_flush: chain %0d cycle %0d: scan_out=%b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains of %0d to %0d flops, %0d bits back in order", CHAINS, shortest, longest, compared);
      $finish;
    end
    $display("SCAN FLUSH FAIL: %0d of %0d bits wrong", failures, compared);
    $fatal(1, "scan_flush failed");
  end

endmodule
