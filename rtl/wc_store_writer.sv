// Symbol store of one antenna. Each data or training beat writes its sample
// into bank p of its channel, and each data beat reads the previous symbol's
// sample of the same subcarrier from the other bank, so every macro sees at
// most one access per beat.
module wc_store_writer
  import wc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  beat_tag_t   tag0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  address0,
  input  logic [23:0] sample0,
  output logic [23:0] sample2,
  output logic [23:0] previous2
);

  logic symbol_beat;
  logic data_beat;

  assign symbol_beat = tag0.valid && (tag0.action == ACTION_DATA || tag0.action == ACTION_TRAINING);
  assign data_beat = tag0.valid && tag0.action == ACTION_DATA;

  // banks
  logic        enable_a;
  logic        enable_b;
  logic [31:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic [31:0] tied_data_a;
  logic [31:0] tied_data_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign enable_a = symbol_beat && (!tag0.bank || data_beat);
  assign enable_b = symbol_beat && (tag0.bank || data_beat);
  assign write_data = {8'b0, sample0};

  wc_sram_512x32 #(.USE_PORT1(1'b0)) u_bank_a (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable0     (enable_a),
    .write0      (!tag0.bank),
    .address0    (address0),
    .write_data0 (write_data),
    .read_data0  (read_data_a),
    .enable1     (1'b0),
    .address1    ('0),
    .read_data1  (tied_data_a)
  );

  wc_sram_512x32 #(.USE_PORT1(1'b0)) u_bank_b (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .enable0     (enable_b),
    .write0      (tag0.bank),
    .address0    (address0),
    .write_data0 (write_data),
    .read_data0  (read_data_b),
    .enable1     (1'b0),
    .address1    ('0),
    .read_data1  (tied_data_b)
  );

  // The wrappers hold their read data until the next read, so the bank
  // select must follow the reads only, not every beat.
  logic read_pending;
  logic read_bank_pending;
  logic previous_from_b;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_pending <= !tag0.bank;
    if (read_pending) begin
      previous_from_b <= read_bank_pending;
    end
  end

  assign previous2 = previous_from_b ? read_data_b[23:0] : read_data_a[23:0];

  // received sample to stage 2
  logic [23:0] sample1;

  always_ff @(posedge clk) begin
    sample1 <= sample0;
    sample2 <= sample1;
  end

endmodule
