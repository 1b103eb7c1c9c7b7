// Self-checking testbench of wimble_chest, one run per +test=NAME.
// The run's beats, resets and decoder stalls come from tests/cases/NAME.stim.hex,
// and every output beat is compared bit for bit, in order, with
// tests/cases/NAME.expect.hex. Beside the values we check the latency, the
// output queue, the credit pool against decoder stalls and the reset sequence.
`timescale 1ns / 1ps

module wimble_chest_tb;

  // The bench takes the lane count from the define that sets the block's own
  // default. WC_BENCH_LANES overrides it for the bench alone, to run a bench of
  // one lane count against a block of the other.
`ifdef WC_BENCH_LANES
  localparam int LANES = `WC_BENCH_LANES;
`elsif WC_LANES
  localparam int LANES = `WC_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int LATENCY = (LANES == 2) ? 10 : 9;
  localparam int RELEASE_EDGES = 4;
  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 16384;
  // A decoder stall reaches fft_ready within one credit round trip, which the
  // specification leaves to placement; we allow up to 64 cycles.
  localparam int STALL_WINDOW = 64;
  localparam int DRAIN_CYCLES = 200;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int MAX_FAILURES = 20;

  // file records
  localparam bit [3:0] OP_BEAT = 4'd0, OP_RESET = 4'd1, OP_END = 4'd2, OP_HEADER = 4'd3, OP_EMPTY = 4'hf;
  localparam bit [3:0] EXPECT_OUTPUT = 4'd0, EXPECT_RESET = 4'd1, EXPECT_END = 4'd2;
  localparam bit [3:0] FLAG_PERIOD_START = 4'd1, FLAG_PERIOD_END = 4'd2;
  localparam int HEADER_FIGURES = 1, HEADER_FULL_RATE_STALLS = 2;

  typedef struct packed {
    logic [3:0]  op;
    logic [3:0]  flags;
    logic [11:0] gap;
    logic [7:0]  stall;
    logic [3:0]  kind;
    logic [3:0]  channel;
    logic [7:0]  subcarrier;
    logic [95:0] data;
  } stim_t;

  typedef struct packed {
    logic [3:0]  op;
    logic [19:0] index;
    logic [3:0]  kind;
    logic [3:0]  channel;
    logic [7:0]  subcarrier;
    logic [31:0] value;
  } expect_t;

  typedef enum int {READY_ALWAYS, READY_FILE, READY_RANDOM} ready_mode_t;

  // design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic [15:0] scan_out;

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
    .scan_in        (16'b0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // run settings
  string       test_name = "";
  real         period_ns = 9.259;
  bit          seeded = 1'b0;
  int unsigned seed = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int          header = 0;
  longint      cycle_limit = 0;

  logic [139:0] stim_mem [STIM_DEPTH];
  logic [71:0]  expect_mem [EXPECT_DEPTH];
  longint       accept_edge [STIM_DEPTH];
  bit           exact_needed [STIM_DEPTH];

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %s: %s", test_name, message);
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $fatal(1, "wimble_chest_tb: %s failed", test_name);
    end
  endfunction

  // Own xorshift generators, one for the FFT side and one for the decoder,
  // so a run repeats exactly whatever the simulator's process order.
  int unsigned input_random = 32'h2545_f491;
  int unsigned decoder_random = 32'h9e37_79b9;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // shared between driver and monitor
  int     drive_index = 0;
  int     resets_driven = 0;
  int     stall_request = 0;
  bit     driver_done = 1'b0;
  longint cycle = 0;
  int     expect_pointer = 0;
  bit     holding = 1'b0;

  // stimulus driver, on falling edges

  task automatic idle_inputs();
    fft_valid = 1'b0;
    if (seeded) begin
      fft_data = {next_random(input_random), next_random(input_random), next_random(input_random)};
      {fft_kind, fft_channel, fft_subcarrier} = 11'(next_random(input_random));
    end else begin
      fft_data = '0;
      {fft_kind, fft_channel, fft_subcarrier} = '0;
    end
  endtask

  function automatic int extra_gap();
    int unsigned r;
    if (!seeded) return 0;
    r = next_random(input_random);
    return (r[2:0] == 3'd0) ? int'(r[4:3]) + 1 : 0;
  endfunction

  task automatic offer(int index);
    stim_t record;
    int gap;
    record = stim_t'(stim_mem[index]);
    gap = int'(record.gap) + extra_gap();
    repeat (gap) begin
      idle_inputs();
      @(negedge clk);
    end
    drive_index = index;
    fft_valid = 1'b1;
    fft_data = record.data;
    fft_channel = record.channel[2:0];
    fft_subcarrier = record.subcarrier[5:0];
    fft_kind = record.kind[1:0];
    do @(negedge clk); while (accept_edge[index] < 0);
  endtask

  // Reset is asserted and released away from both clock edges.
  task automatic pulse_reset(int index);
    stim_t record;
    record = stim_t'(stim_mem[index]);
    repeat (int'(record.gap)) begin
      idle_inputs();
      @(negedge clk);
    end
    idle_inputs();
    #(period_ns * 0.2);
    resets_driven++;
    rst_n = 1'b0;
    repeat (int'(record.data[15:0])) @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  // decoder, on falling edges

  int random_stall = 0;
  int pressure = 0;

  always @(negedge clk) begin : decoder
    int unsigned r;
    case (ready_mode)
      READY_RANDOM: begin
        r = next_random(decoder_random);
        if (cycle % 512 == 0) pressure = int'(r[31:30]);
        if (random_stall > 0) begin
          dec_ready = 1'b0;
          random_stall--;
        end else begin
          case (pressure)
            0: dec_ready = 1'b1;
            1: dec_ready = r[2:0] != 3'd0;
            2: dec_ready = r[0];
            default: begin
              dec_ready = 1'b1;
              if (r[4:0] == 5'd0) begin
                random_stall = int'(r[7:5]);
                dec_ready = 1'b0;
              end
            end
          endcase
        end
      end
      READY_FILE: begin
        if (stall_request > 0) begin
          dec_ready = 1'b0;
          stall_request--;
        end else begin
          dec_ready = 1'b1;
        end
      end
      default: dec_ready = 1'b1;
    endcase
  end

  // monitor, on rising edges

  int     reset_edges = 0;
  int     release_edges = 0;
  int     discards_done = 0;
  logic [39:0] held = '0;
  longint take_edge = -1;
  longint max_latency = 0;
  int     outputs_seen = 0;
  int     beats_accepted = 0;
  int     stuck = 0;

  // symbol periods
  longint period_start = -1;
  longint period_cycles = 0;
  int     periods = 0;

  // decoder stalls and the credit pool
  int     stall_run = 0;
  longint last_stall_edge = -1;
  longint episode_end [$];
  int     episode_length [$];
  bit     awaiting_drop = 1'b0;
  int     ready_low_run = 0;
  longint ready_low_start = 0;
  bit     recovered = 1'b0;
  bit     ready_before = 1'b0;

  function automatic string fields_text(logic [39:0] f);
    return $sformatf("kind %0d channel %0d subcarrier %0d soft %08h", f[39], f[38:36], f[35:30], f[29:0]);
  endfunction

  function automatic void discard_to_marker();
    expect_t entry;
    entry = expect_t'(expect_mem[expect_pointer]);
    while (entry.op == EXPECT_OUTPUT && expect_pointer < EXPECT_DEPTH - 1) begin
      expect_pointer++;
      entry = expect_t'(expect_mem[expect_pointer]);
    end
    if (entry.op == EXPECT_RESET) expect_pointer++;
    else fail($sformatf("reset %0d has no marker in the expected outputs", discards_done + 1));
    discards_done++;
  endfunction

  // Longest decoder stall that ended within the window before edge t, or is still on.
  function automatic int recent_stall(longint t);
    int longest;
    longest = stall_run;
    foreach (episode_end[i])
      if (episode_end[i] >= t - STALL_WINDOW && episode_length[i] > longest) longest = episode_length[i];
    return longest;
  endfunction

  function automatic void new_output(longint appear, logic [39:0] seen);
    expect_t entry;
    logic [39:0] wanted;
    longint t, due, handed;
    entry = expect_t'(expect_mem[expect_pointer]);
    if (entry.op != EXPECT_OUTPUT) begin
      fail($sformatf("extra output beat after edge %0d: %s", appear, fields_text(seen)));
      return;
    end
    expect_pointer++;
    outputs_seen++;

    wanted = {entry.kind[0], entry.channel[2:0], entry.subcarrier[5:0], entry.value[29:0]};
    if (seen !== wanted)
      fail($sformatf("output %0d (beat %0d): expected %s, seen %s",
                     outputs_seen, entry.index, fields_text(wanted), fields_text(seen)));

    t = accept_edge[entry.index];
    if (t < 0) begin
      fail($sformatf("output %0d appeared before beat %0d was accepted", outputs_seen, entry.index));
      return;
    end
    if (appear - t > max_latency) max_latency = appear - t;

    // latency and queue order
    due = t + LATENCY;
    handed = (take_edge > due) ? take_edge : due;
    if (appear < due)
      fail($sformatf("beat %0d accepted at edge %0d left after edge %0d, before t+%0d",
                     entry.index, t, appear, LATENCY));
    else if (appear != handed && take_edge <= due)
      fail($sformatf("beat %0d accepted at edge %0d left after edge %0d with the queue empty, expected edge %0d",
                     entry.index, t, appear, due));
    else if (appear != handed)
      fail($sformatf("beat %0d left after edge %0d, but the decoder took its predecessor at edge %0d",
                     entry.index, appear, take_edge));

    // decoder stall rules
    if (ready_mode == READY_FILE) begin
      if (appear - due > recent_stall(t))
        fail($sformatf("beat %0d left %0d cycles late, longest recent stall %0d cycles",
                       entry.index, appear - due, recent_stall(t)));
      if (exact_needed[entry.index] && last_stall_edge < t && appear != due)
        fail($sformatf("beat %0d accepted at edge %0d after fft_ready recovered left %0d cycles late",
                       entry.index, t, appear - due));
    end
  endfunction

  function automatic void check_acceptance();
    stim_t record;
    if (!(fft_valid && fft_ready)) return;
    record = stim_t'(stim_mem[drive_index]);
    if (record.op != OP_BEAT || accept_edge[drive_index] >= 0) begin
      fail($sformatf("unexpected acceptance at edge %0d of record %0d", cycle, drive_index));
      return;
    end
    accept_edge[drive_index] = cycle;
    beats_accepted++;
    exact_needed[drive_index] = recovered;
    if (ready_mode == READY_FILE) stall_request += int'(record.stall);

    if (record.flags & FLAG_PERIOD_START) period_start = cycle;
    if ((record.flags & FLAG_PERIOD_END) && period_start >= 0) begin
      period_cycles += cycle - period_start + 1;
      periods++;
      period_start = -1;
    end
  endfunction

  function automatic void check_output();
    logic [39:0] seen;
    expect_t entry;
    seen = {dec_kind, dec_channel, dec_subcarrier, dec_soft};
    if (dec_valid !== 1'b1) begin
      if (dec_valid !== 1'b0) fail($sformatf("dec_valid is %b at edge %0d", dec_valid, cycle));
      if (seen !== '0) fail($sformatf("output fields %s while dec_valid is low", fields_text(seen)));
      holding = 1'b0;

      // an accepted beat overdue with the queue empty is lost
      entry = expect_t'(expect_mem[expect_pointer]);
      if (entry.op == EXPECT_OUTPUT && accept_edge[entry.index] >= 0
          && cycle - 1 > accept_edge[entry.index] + LATENCY) begin
        fail($sformatf("output of beat %0d missing, due after edge %0d: %s", entry.index,
                       accept_edge[entry.index] + LATENCY,
                       fields_text({entry.kind[0], entry.channel[2:0], entry.subcarrier[5:0], entry.value[29:0]})));
        expect_pointer++;
      end
      return;
    end

    if (holding) begin
      if (seen !== held)
        fail($sformatf("output changed from %s to %s while the decoder stalled", fields_text(held), fields_text(seen)));
    end else begin
      new_output(cycle - 1, seen);
    end
    if (dec_ready) begin
      take_edge = cycle;
      holding = 1'b0;
    end else begin
      holding = 1'b1;
      held = seen;
    end
  endfunction

  // With two lanes fft_ready is high at most every other edge, so a low run of
  // one cycle is the alternation and a stall of s cycles adds s to it.
  function automatic void check_credit_two_lanes();
    int stall;
    if (fft_ready && ready_before)
      fail($sformatf("fft_ready high at two edges in a row, %0d and %0d", cycle - 1, cycle));
    ready_before = fft_ready;

    if (!fft_ready) begin
      if (ready_low_run == 0) ready_low_start = cycle;
      ready_low_run++;
      if (ready_mode == READY_ALWAYS && ready_low_run == 2)
        fail($sformatf("fft_ready low at edges %0d and %0d with dec_ready held high", cycle - 1, cycle));
    end else if (ready_low_run > 0) begin
      if (ready_mode == READY_FILE && ready_low_run > 1) begin
        stall = recent_stall(ready_low_start);
        if (stall == 0)
          fail($sformatf("fft_ready low for %0d cycles from edge %0d without a decoder stall",
                         ready_low_run, ready_low_start));
        else if (ready_low_run > stall + 1)
          fail($sformatf("fft_ready low for %0d cycles after a stall of %0d", ready_low_run, stall));
        else if ((header & HEADER_FULL_RATE_STALLS) && ready_low_run != stall + 1)
          fail($sformatf("fft_ready low for %0d cycles after a stall of %0d at full rate", ready_low_run, stall));
        awaiting_drop = 1'b0;
        recovered = stall_run == 0;
      end
      ready_low_run = 0;
    end
  endfunction

  function automatic void check_credit();
    bit stall_now;
    int stall;
    stall_now = dec_valid && !dec_ready;
    if (stall_now) begin
      stall_run++;
      last_stall_edge = cycle;
      recovered = 1'b0;
    end else if (stall_run > 0) begin
      episode_end.push_back(cycle - 1);
      episode_length.push_back(stall_run);
      if (episode_end.size() > 8) begin
        void'(episode_end.pop_front());
        void'(episode_length.pop_front());
      end
      stall_run = 0;
      awaiting_drop = 1'b1;
    end

    if (LANES == 2) check_credit_two_lanes();
    else if (!fft_ready) begin
      if (ready_low_run == 0) ready_low_start = cycle;
      ready_low_run++;
      if (ready_mode == READY_ALWAYS)
        fail($sformatf("fft_ready low at edge %0d with dec_ready held high", cycle));
    end else if (ready_low_run > 0) begin
      if (ready_mode == READY_FILE) begin
        stall = recent_stall(ready_low_start);
        if (stall == 0)
          fail($sformatf("fft_ready low for %0d cycles from edge %0d without a decoder stall",
                         ready_low_run, ready_low_start));
        else if (ready_low_run > stall)
          fail($sformatf("fft_ready low for %0d cycles after a stall of %0d", ready_low_run, stall));
        else if ((header & HEADER_FULL_RATE_STALLS) && ready_low_run != stall)
          fail($sformatf("fft_ready low for %0d cycles after a stall of %0d at full rate", ready_low_run, stall));
        awaiting_drop = 1'b0;
        recovered = stall_run == 0;
      end
      ready_low_run = 0;
    end

    // at full rate every stall must reach fft_ready
    if ((header & HEADER_FULL_RATE_STALLS) && awaiting_drop && episode_end.size() > 0
        && cycle > episode_end[$] + STALL_WINDOW) begin
      fail($sformatf("fft_ready did not fall after the stall of %0d cycles ending at edge %0d",
                     episode_length[$], episode_end[$]));
      awaiting_drop = 1'b0;
    end
  endfunction

  function automatic void clear_after_reset();
    holding = 1'b0;
    take_edge = -1;
    period_start = -1;
    stall_run = 0;
    stall_request = 0;
    episode_end.delete();
    episode_length.delete();
    awaiting_drop = 1'b0;
    ready_low_run = 0;
    recovered = 1'b0;
    ready_before = 1'b0;
    stuck = 0;
  endfunction

  function automatic void check_progress();
    expect_t entry;
    entry = expect_t'(expect_mem[expect_pointer]);
    if ((fft_valid && !fft_ready) || (dec_valid && !dec_ready)
        || (entry.op == EXPECT_OUTPUT && accept_edge[entry.index] >= 0))
      stuck = (fft_valid && fft_ready) || (dec_valid && dec_ready) ? 0 : stuck + 1;
    else
      stuck = 0;
    if (stuck > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles at edge %0d, waiting for output %0d", stuck, cycle, outputs_seen + 1));
      $fatal(1, "wimble_chest_tb: %s hangs", test_name);
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $fatal(1, "wimble_chest_tb: %s ran out of time", test_name);
    end
  endfunction

  always @(posedge clk) begin : monitor
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      // the reset at time 0 is judged once it has acted
      if (resets_driven > 0 || reset_edges > 1) begin
        if (fft_ready !== 1'b0) fail($sformatf("fft_ready %b during reset at edge %0d", fft_ready, cycle));
        if (dec_valid !== 1'b0) fail($sformatf("dec_valid %b during reset at edge %0d", dec_valid, cycle));
      end
      while (discards_done < resets_driven) discard_to_marker();
      clear_after_reset();
    end else begin
      reset_edges = 0;
      if (release_edges <= RELEASE_EDGES) release_edges++;
      if (release_edges <= RELEASE_EDGES) begin
        if (fft_ready !== 1'b0)
          fail($sformatf("fft_ready high before edge %0d after reset release", RELEASE_EDGES + 1));
        if (dec_valid !== 1'b0)
          fail($sformatf("dec_valid high at edge %0d after reset release", release_edges));
      end else begin
        if (release_edges == RELEASE_EDGES + 1) begin
          if (fft_ready !== 1'b1)
            fail($sformatf("fft_ready not high right after edge %0d after reset release", RELEASE_EDGES));
          release_edges++;
        end
        check_acceptance();
        check_output();
        check_credit();
      end
      check_progress();
    end
  end

  // Outputs come from registers, so they may only change right after a rising edge.
  logic [41:0] settled = '0;
  bit          settled_valid = 1'b0;

  always @(posedge clk) begin : registered_outputs
    if (settled_valid && rst_n && {fft_ready, dec_valid, dec_kind, dec_channel, dec_subcarrier, dec_soft} !== settled)
      fail($sformatf("outputs changed between rising edges before edge %0d", cycle));
    #(period_ns * 0.1);
    settled = {fft_ready, dec_valid, dec_kind, dec_channel, dec_subcarrier, dec_soft};
    settled_valid = rst_n;
  end

  // run control

  function automatic bit load_files();
    stim_t   record;
    expect_t entry;
    longint  budget;
    bit      stalls_in_file;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = {OP_EMPTY, 136'b0};
      accept_edge[i] = -1;
      exact_needed[i] = 1'b0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = {OP_EMPTY, 68'b0};
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_mem);

    record = stim_t'(stim_mem[0]);
    if (record.op != OP_HEADER) begin
      fail($sformatf("tests/cases/%s.stim.hex is missing or has no header", test_name));
      return 1'b0;
    end
    header = int'(record.data[31:0]);

    budget = 0;
    stalls_in_file = 1'b0;
    for (int i = 1; i < STIM_DEPTH; i++) begin
      record = stim_t'(stim_mem[i]);
      if (record.op == OP_END) break;
      if (record.op != OP_BEAT && record.op != OP_RESET) begin
        fail($sformatf("stimulus record %0d has op %0h", i, record.op));
        return 1'b0;
      end
      budget += record.gap + 1 + record.stall + (record.op == OP_RESET ? record.data[15:0] + 8 : 0);
      if (record.stall != 0) stalls_in_file = 1'b1;
      if (i == STIM_DEPTH - 1) begin
        fail("stimulus has no end record");
        return 1'b0;
      end
    end

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      entry = expect_t'(expect_mem[i]);
      if (entry.op == EXPECT_END) break;
      if (entry.op != EXPECT_OUTPUT && entry.op != EXPECT_RESET) begin
        fail($sformatf("tests/cases/%s.expect.hex is missing or has a bad record %0d", test_name, i));
        return 1'b0;
      end
    end

    if (seeded) ready_mode = READY_RANDOM;
    else if (stalls_in_file) ready_mode = READY_FILE;
    else ready_mode = READY_ALWAYS;
    cycle_limit = (seeded ? 4 : 2) * budget + 20000;
    return 1'b1;
  endfunction

  task automatic finish_run();
    if (failures == 0 && (header & HEADER_FIGURES) != 0) begin
      if (periods == 0) fail("no full symbol period was measured");
      else begin
        $display("FIGURE latency_cycles %0d", max_latency);
        if (period_cycles % periods == 0)
          $display("FIGURE symbol_cycles %0d", period_cycles / periods);
        else
          $display("FIGURE symbol_cycles %0.2f", real'(period_cycles) / periods);
      end
    end
    $display("run %s: %0d beats accepted, %0d outputs checked, %0d resets, %0d cycles, largest latency %0d",
             test_name, beats_accepted, outputs_seen, resets_driven, cycle, max_latency);
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $fatal(1, "wimble_chest_tb: %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    stim_t   record;
    expect_t entry;
    int      index;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $fatal(1, "wimble_chest_tb: no run named");
    end
    if (LANES != 2 && LANES != 4) begin
      $display("BENCH FAIL %s: no checks for %0d lanes", test_name, LANES);
      $fatal(1, "wimble_chest_tb: %s cannot run", test_name);
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      seeded = 1'b1;
      input_random = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
      decoder_random = seed * 32'h85eb_ca6b + 32'hc2b2_ae35;
      if (input_random == 0) input_random = 1;
      if (decoder_random == 0) decoder_random = 1;
    end

    rst_n = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    if (!load_files()) begin
      $display("BENCH FAIL %s: cannot run", test_name);
      $fatal(1, "wimble_chest_tb: %s cannot run", test_name);
    end
    if (LANES == 2)
      $display("run %s: period %0.3f ns, decoder %s, two lanes", test_name, period_ns, ready_mode.name());
    else
      $display("run %s: period %0.3f ns, decoder %s", test_name, period_ns, ready_mode.name());

    // reset at time 0, released between edges
    repeat (5) @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;

    index = 1;
    forever begin
      record = stim_t'(stim_mem[index]);
      if (record.op == OP_END) break;
      if (record.op == OP_BEAT) offer(index);
      else pulse_reset(index);
      index++;
    end
    idle_inputs();
    driver_done = 1'b1;

    // every expected output must arrive, then nothing more
    forever begin
      entry = expect_t'(expect_mem[expect_pointer]);
      if (entry.op == EXPECT_END && !holding && !dec_valid) break;
      @(posedge clk);
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

endmodule
