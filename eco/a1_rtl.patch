Respin A1 change to rtl/ of A0, written by git diff. Apply it to a copy of the tree with patch -p1 at its root.

diff --git a/rtl/wc_combine.sv b/rtl/wc_combine.sv
index 632701c..da66639 100644
--- a/rtl/wc_combine.sv
+++ b/rtl/wc_combine.sv
@@ -2,7 +2,9 @@
 // lane products are summed into z and Q, the thresholds are scaled by Q, and
 // each component is demapped into a level and up to three distances. The
 // decision goes back to the lanes and the decision memory, and the distances
-// leave as rounded and saturated soft values into the output queue.
+// leave as rounded and saturated soft values into the output queue. Q also
+// gives validation the power term of its accept bit, and the status word
+// takes the sticky pilot-failure bit here.
 module wc_combine
   import wc_pkg::*;
 #(
@@ -29,7 +31,10 @@ module wc_combine
   output logic [29:0] out_soft,
   output logic [2:0]  out_channel,
   output logic [5:0]  out_subcarrier,
-  output logic        out_kind
+  output logic        out_kind,
+
+  output logic        power_low,
+  input  logic        pilot_failed
 );
 
   localparam int CROSS = stage_forward(LANES) + 1;
@@ -66,6 +71,7 @@ module wc_combine
 
   logic [DECIDE:1] valid_pipe;
   centre_tag_t     tag_pipe [1:DECIDE];
+  logic            pilot_failure;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -91,6 +97,9 @@ module wc_combine
     for (int s = 2; s <= DECIDE; s++) begin
       tag_pipe[s] <= tag_pipe[s-1];
     end
+    // Only a status beat reads this bit in the last stage, so it takes the
+    // pilot-failure bit in every cycle, as it was before the edge.
+    tag_pipe[DECIDE].fields.status[STATUS_PILOT] <= pilot_failure;
   end
 
   // tags of the values held in each stage's registers
@@ -131,6 +140,23 @@ module wc_combine
                  + 33'(cross_power[2]) + 33'(cross_power[3]);
   end
 
+  // block exponent of each stage's beat
+  logic [3:0] min_exponent_pipe [1:SUM];
+
+  always_ff @(posedge clk) begin
+    min_exponent_pipe[1] <= tag0.min_exponent;
+    for (int s = 2; s <= SUM; s++) begin
+      min_exponent_pipe[s] <= min_exponent_pipe[s-1];
+    end
+  end
+
+  // power term of the accept bit
+  // Q counts the old estimate's power in units of 2^-xmin, so a fixed floor of
+  // 2^POWER_FLOOR_EXPONENT in units of H is Q >= 2^(POWER_FLOOR_EXPONENT + xmin).
+  always_ff @(posedge clk) begin
+    power_low <= (sum_power >> (POWER_FLOOR_EXPONENT + int'(min_exponent_pipe[SUM]))) == '0;
+  end
+
   // Threshold scale QT = Q * T as shifted terms, 2591 = 2^11 + 2^9 + 2^5 - 1
   // and 1264 = 2^10 + 2^8 - 2^4. Either negative term is inverted here and
   // its +1 added once below.
@@ -283,6 +309,21 @@ module wc_combine
   assign decision_valid = decision_flag;
   assign decision_write = decision_flag;
 
+  // sticky pilot failure
+  // The flag lives in a spare flop without a reset pin, so reset clears it
+  // through the hold term. The set is gated by the smoothing unit's writing
+  // pipe, which is reset, so it stays low while reset is asserted.
+  logic pilot_clear;
+
+  assign pilot_clear = valid_pipe[SCALE] && scale_action == ACTION_STATUS
+                       && tag_pipe[SCALE].fields.status[STATUS_PILOT];
+
+  /* verilator lint_off SYNCASYNCNET */
+  always_ff @(posedge clk) begin
+    pilot_failure <= pilot_failed || (reset_n && pilot_failure && !pilot_clear);
+  end
+  /* verilator lint_on SYNCASYNCNET */
+
   // soft values on the way into the queue
   logic [5:0][4:0] soft_values;
 
diff --git a/rtl/wc_pkg.sv b/rtl/wc_pkg.sv
index fd8338b..fe17596 100644
--- a/rtl/wc_pkg.sv
+++ b/rtl/wc_pkg.sv
@@ -29,6 +29,17 @@ package wc_pkg;
   localparam logic [4:0] DEFAULT_SHIFT = 5'd18;
   localparam logic [3:0] TRAINING_EXPONENT = 4'd4;
 
+  // pilot subcarriers, logical index
+  function automatic logic pilot_subcarrier(logic [5:0] subcarrier);
+    return subcarrier == 6'd5 || subcarrier == 6'd19 || subcarrier == 6'd32 || subcarrier == 6'd46;
+  endfunction
+
+  // status word bit of the pilot-failure flag
+  localparam int STATUS_PILOT = 9;
+
+  // floor of an old estimate's antenna-summed power, as a power of two in units of H
+  localparam int POWER_FLOOR_EXPONENT = 6;
+
   // long training sequence, bit k set where LTS(k) = +1
   localparam logic [51:0] LTS_POSITIVE = 52'b1111_0101_0011_0000_0101_0110_0111_1101_0110_0111_1110_1011_0011;
 
diff --git a/rtl/wc_scheduler.sv b/rtl/wc_scheduler.sv
index 8992f62..dbb4989 100644
--- a/rtl/wc_scheduler.sv
+++ b/rtl/wc_scheduler.sv
@@ -143,10 +143,7 @@ module wc_scheduler
   logic      pilot;
   beat_tag_t tag_next;
 
-  assign pilot = fft_subcarrier == 6'd5
-                 || fft_subcarrier == 6'd19
-                 || fft_subcarrier == 6'd32
-                 || fft_subcarrier == 6'd46;
+  assign pilot = pilot_subcarrier(fft_subcarrier);
 
   always_comb begin
     tag_next.valid = accepted;
@@ -169,7 +166,9 @@ module wc_scheduler
     tag_next.first = opens;
     tag_next.last = closes;
     tag_next.lts_positive = (fft_subcarrier <= 6'(LAST_SUBCARRIER)) && LTS_POSITIVE[fft_subcarrier];
-    tag_next.status = {fft_data[6:2], fft_data[1:0], 1'b0, malformed_error, order_error, trained};
+    // Bit 9 carries the clear bit to combine, which puts the pilot-failure
+    // bit in its place when it forms the status word.
+    tag_next.status = {fft_data[6:2], fft_data[1:0], fft_data[7], malformed_error, order_error, trained};
   end
 
   // input register
diff --git a/rtl/wc_smooth.sv b/rtl/wc_smooth.sv
index 5954762..d702dc2 100644
--- a/rtl/wc_smooth.sv
+++ b/rtl/wc_smooth.sv
@@ -22,7 +22,8 @@ module wc_smooth
   input  logic [27:0]               raw_estimate_i,
   input  logic [27:0]               raw_estimate_q,
   input  logic                      accept,
-  output logic [CHANNELS-1:0][3:0]  write_exponent
+  output logic [CHANNELS-1:0][3:0]  write_exponent,
+  output logic                      pilot_beat
 );
 
   // Behind the update stage come the window, sum, scale, mean, exponent and
@@ -105,6 +106,9 @@ module wc_smooth
     end
   end
 
+  // writing beat of a pilot subcarrier in the last stage before the accept register
+  assign pilot_beat = writing_pipe[UPDATE-2] && pilot_subcarrier(tag_pipe[UPDATE-2].subcarrier);
+
   // estimate memory
   // Only data beats of trained channels read. A data symbol that breaks into
   // its own channel's writing symbol is untrained, and its reads could meet a
diff --git a/rtl/wc_validate.sv b/rtl/wc_validate.sv
index 749e219..d6dc639 100644
--- a/rtl/wc_validate.sv
+++ b/rtl/wc_validate.sv
@@ -1,9 +1,10 @@
 // Validation of the raw estimates. The antennas' products conj(Hv) P are summed
 // into z' and Q' and demapped with thresholds scaled by Q', in the modulation
 // that the previous symbol's decision word holds for the same channel and
-// subcarrier. A data beat is accepted when its levels equal that word's, and a
-// training beat always is. The decision memory lives here: port 0 stores each
-// beat's decision and port 1 reads the previous symbol's word in the same cycle.
+// subcarrier. A data beat is accepted when its levels equal that word's and
+// combine found enough estimate power, and a training beat always is. The
+// decision memory lives here: port 0 stores each beat's decision and port 1
+// reads the previous symbol's word in the same cycle.
 module wc_validate
   import wc_pkg::*;
 #(
@@ -21,7 +22,10 @@ module wc_validate
   input  logic [ANTENNAS-1:0][28:0] check_i,
   input  logic [ANTENNAS-1:0][28:0] check_q,
   input  logic [ANTENNAS-1:0][28:0] check_power,
-  output logic                      accept
+  input  logic                      power_low,
+  input  logic                      pilot_beat,
+  output logic                      accept,
+  output logic                      pilot_failed
 );
 
   localparam int READ = stage_decision(LANES);
@@ -29,6 +33,7 @@ module wc_validate
   localparam int CROSS = stage_check(LANES) + 1;
   localparam int SUM = CROSS + 1;
   localparam int SCALE = SUM + 1;
+  localparam int POWER = stage_decision(LANES) - 1;
 
   if (SCALE + 1 != stage_accept(LANES)) begin : gen_stage_check
     $error("validation stages do not meet the accept stage");
@@ -178,8 +183,18 @@ module wc_validate
   assign levels_equal = index_i == stored.i_index
                         && (stored.modulation == MOD_BPSK || index_q == stored.q_index);
 
+  // power term from combine's scale stage
+  logic [SCALE:POWER+1] power_low_pipe;
+
   always_ff @(posedge clk) begin
-    accept <= training_pipe[SCALE] || levels_equal;
+    power_low_pipe <= {power_low_pipe[SCALE-1:POWER+1], power_low};
   end
 
+  always_ff @(posedge clk) begin
+    accept <= training_pipe[SCALE] || (levels_equal && !power_low_pipe[SCALE]);
+  end
+
+  // A pilot fails on the levels alone, whatever its power.
+  assign pilot_failed = pilot_beat && !training_pipe[SCALE] && !levels_equal;
+
 endmodule
diff --git a/rtl/wimble_chest.sv b/rtl/wimble_chest.sv
index c883239..198dec7 100644
--- a/rtl/wimble_chest.sv
+++ b/rtl/wimble_chest.sv
@@ -84,6 +84,9 @@ module wimble_chest #(
   logic [ANTENNAS-1:0][27:0] raw_estimate_i;
   logic [ANTENNAS-1:0][27:0] raw_estimate_q;
   logic                      accept;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [ANTENNAS-1:0]       pilot_beat;
+  /* verilator lint_on UNUSEDSIGNAL */
 
   for (genvar a = 0; a < ANTENNAS; a++) begin : gen_antenna
     wc_store_writer u_store (
@@ -107,7 +110,8 @@ module wimble_chest #(
       .raw_estimate_i (raw_estimate_i[a]),
       .raw_estimate_q (raw_estimate_q[a]),
       .accept         (accept),
-      .write_exponent (write_exponent[a])
+      .write_exponent (write_exponent[a]),
+      .pilot_beat     (pilot_beat[a])
     );
   end
 
@@ -173,6 +177,12 @@ module wimble_chest #(
   end
 
   // centre: combination and validation
+  // The pilot check takes antenna 1's tag pipe, which ends at the north end of
+  // the channel beside the decision memory, close to the respin spare cells.
+  localparam int PILOT_ANTENNA = 1;
+
+  logic        power_low;
+  logic        pilot_failed;
   logic        decision_write;
   logic [9:0]  decision_address;
   logic        out_valid;
@@ -199,7 +209,9 @@ module wimble_chest #(
     .out_soft         (out_soft),
     .out_channel      (out_channel),
     .out_subcarrier   (out_subcarrier),
-    .out_kind         (out_kind)
+    .out_kind         (out_kind),
+    .power_low        (power_low),
+    .pilot_failed     (pilot_failed)
   );
 
   wc_validate #(.LANES(LANES)) u_validate (
@@ -213,7 +225,10 @@ module wimble_chest #(
     .check_i          (check_i),
     .check_q          (check_q),
     .check_power      (check_power),
-    .accept           (accept)
+    .power_low        (power_low),
+    .pilot_beat       (pilot_beat[PILOT_ANTENNA]),
+    .accept           (accept),
+    .pilot_failed     (pilot_failed)
   );
 
   // east edge
