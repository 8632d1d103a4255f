--- a/rtl/arauca_wfg.sv
+++ b/rtl/arauca_wfg.sv
@@ -82,6 +82,7 @@
 
   // sync bus
   logic [TIME_WIDTH-1:0] local_time;
+  logic [TIME_WIDTH-1:0] next_time;
   logic cmd_valid;
   logic [3:0] cmd;
 
@@ -96,6 +97,7 @@
     .sync_out_strobe(sync_out_strobe),
     .sync_out_cmd(sync_out_cmd),
     .local_time(local_time),
+    .next_time(next_time),
     .cmd_valid(cmd_valid),
     .cmd(cmd)
   );
@@ -585,6 +587,7 @@
     .rst_n(core_reset_n),
     .scan_en(scan_en),
     .local_time(local_time),
+    .next_time(next_time),
     .cfg_learn_element(cfg_learn_element),
     .cfg_learn_shift(cfg_learn_shift),
     .cfg_lb_delay(cfg_lb_delay),
--- a/rtl/wfg_learner.sv
+++ b/rtl/wfg_learner.sv
@@ -1,8 +1,8 @@
 // Loopback learner: adapts one element's coefficient once per learned pulse by a block-LMS step.
 //
-// We keep the element's reference in a delay line of 256 frames and read it back when its
-// loopback sample arrives L + X cycles later. Each pair in the pulse's window feeds four products
-// through one two-stage multiplier into two saturating accumulators. At U = S + len + L + X + 12
+// We keep the element's reference in a delay line of 256 frames and read it back in the cycle in
+// which its loopback sample arrives, L + X cycles later. Each pair in the pulse's window feeds four
+// products through one two-stage multiplier into two saturating accumulators. At U = S + len + L + X + 12
 // the scaled sums are added to the coefficient captured from the feeder and sent back as a write,
 // unless a pulse start, ABORT, ARM or an APB write to that coefficient has dropped the update.
 module wfg_learner
@@ -13,6 +13,7 @@
   input  logic scan_en,
 
   input  logic [TIME_WIDTH-1:0] local_time,
+  input  logic [TIME_WIDTH-1:0] next_time,
   input  logic [5:0] cfg_learn_element,
   input  logic [5:0] cfg_learn_shift,
   input  logic [11:0] cfg_lb_delay,
@@ -141,6 +142,8 @@
   logic fresh;
   logic captured;
   logic update_due;
+  logic update_now;
+  logic learn_busy;
   logic capture_coef;
   logic cw_hit;
   logic dropped;
@@ -165,7 +168,7 @@
 
   assign cw_hit = (write_match & (captured | capture_coef)) | (capture_coef & (|recent_write));
   assign dropped = active & (sq_pulse_start | sq_drop);
-  assign finish = active & update_due & ~dropped & ~cw_hit;
+  assign finish = active & update_now & ~dropped & ~cw_hit;
 
   // The window registers below still hold the previous pulse's values in the cycle after a
   // start, so that cycle is masked.
@@ -180,7 +183,7 @@
         active <= 1'b1;
         captured <= 1'b0;
       end else begin
-        if (dropped | cw_hit | update_due) begin
+        if (dropped | cw_hit | update_now) begin
           active <= 1'b0;
         end
         if (capture_coef) begin
@@ -215,14 +218,19 @@
 
   // U follows the cycle in which since_start, which lags local time by one cycle, equals
   // len + 10. A start in that cycle opens a new window, so it must not mark the next one as U.
+  // A time jump after HALT can bring U before the last pair's products are in the sums, and then
+  // the decision waits for them.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_due <= 1'b0;
     end else begin
-      update_due <= active & ~fresh & ~sq_pulse_start & (since_start == TIME_WIDTH'(update_offset));
+      update_due <= (update_due & learn_busy & ~sq_pulse_start)
+                    | (active & ~fresh & ~sq_pulse_start & (since_start == TIME_WIDTH'(update_offset)));
     end
   end
 
+  assign update_now = update_due & ~learn_busy;
+
   // Loopback port registers
 
   logic [15:0] loop_i;
@@ -245,17 +253,37 @@
 
   logic [11:0] write_time;
   logic [11:0] read_time;
+  logic [7:0] write_frame;
+  logic [7:0] write_line;
   logic write_phase;
   logic read_phase;
   logic write_pending;
   logic [7:0] write_address;
   logic read_done;
 
-  // sample time of the reference on lr_* now, and of the loopback sample at the ports next cycle
+  // Sample time of the reference on lr_* now, and one past the sample time of the loopback
+  // sample at the ports now. The line keeps the reference of sample t in the frame of t + 1.
   assign write_time = local_time[11:0] - 12'(REF_TAP_DELAY);
   assign read_time = local_time[11:0] + read_offset;
   assign write_phase = active & (write_time[3:0] == ln_element[3:0]);
-  assign read_phase = active & (read_time[3:0] == ln_element[3:0]);
+  assign read_phase = active & (read_time[3:0] == ln_element[3:0] + 4'd1);
+
+  // Frame of the local time, taken at the pulse start and counted from there, so that the
+  // references still in the tiles when the sequence stops, and the zeros after them, keep their
+  // frames when the time jumps after the stop, and a jump back cannot overwrite the window. Jumps
+  // move the local time by whole frames, so the slot still follows it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_frame <= '0;
+    end else if (learn_begin) begin
+      write_frame <= next_time[11:4];
+    end else if (local_time[3:0] == 4'd15) begin
+      write_frame <= write_frame + 8'd1;
+    end
+  end
+
+  // In the write slot the reference's t + 1 is 16 cycles behind the counted time.
+  assign write_line = write_frame - 8'd1;
 
   // Outside the sequence the tap has no valid sample and we store zero, so a pair whose
   // reference was never sent adds nothing.
@@ -284,7 +312,7 @@
       end else if (write_phase) begin
         refdly_en <= 1'b1;
         refdly_we <= 1'b1;
-        refdly_addr <= write_time[11:4];
+        refdly_addr <= write_line;
       end else if (write_pending) begin
         refdly_en <= 1'b1;
         refdly_we <= 1'b1;
@@ -295,7 +323,7 @@
       end
       write_pending <= read_phase & write_phase;
       if (read_phase & write_phase) begin
-        write_address <= write_time[11:4];
+        write_address <= write_line;
       end
     end
   end
@@ -412,11 +440,13 @@
 
   // Pairing and products
   //
-  // A pair is the loopback sample of the cycle after a delay-line read, when its sample time lies
-  // in the window. Its reference stands at the pins one cycle later, the error is formed in that
-  // cycle, and the four products leave the operand registers in the next four cycles.
+  // A pair is the loopback sample registered in the cycle in which the delay line is read for it,
+  // when its sample time lies in the window. Its reference stands at the pins two cycles later,
+  // the error is formed in that cycle, and the four products leave the operand registers in the
+  // next four cycles.
 
   logic pair;
+  logic pair_wait;
   logic pair_ready;
   logic [1:0] step;
   logic stepping;
@@ -427,10 +457,11 @@
   logic product_valid;
   logic product_im;
 
-  assign pair = active & ~fresh & read_done & loop_valid & in_window;
+  assign pair = active & ~fresh & refdly_en & ~refdly_we & loop_valid & in_window;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      pair_wait <= 1'b0;
       pair_ready <= 1'b0;
       stepping <= 1'b0;
       step <= '0;
@@ -441,6 +472,7 @@
       product_valid <= 1'b0;
       product_im <= 1'b0;
     end else if (sq_pulse_start) begin
+      pair_wait <= 1'b0;
       pair_ready <= 1'b0;
       stepping <= 1'b0;
       step <= '0;
@@ -451,7 +483,8 @@
       product_valid <= 1'b0;
       product_im <= 1'b0;
     end else begin
-      pair_ready <= pair;
+      pair_wait <= pair;
+      pair_ready <= pair_wait;
       if (pair_ready) begin
         stepping <= 1'b1;
         step <= '0;
@@ -494,6 +527,10 @@
     end
   end
 
+  // products of a pair still on their way to the coefficient
+  assign learn_busy = pair_wait | pair_ready | stepping | operand_valid | partial_valid | product_valid
+                    | (|update_follow);
+
   logic signed [15:0] held_i;
   logic signed [15:0] held_q;
 
@@ -694,7 +731,7 @@
       ev_learn_done <= (lu_req & lu_ack) | (finish & ~captured);
       ev_learn_skipped <= dropped | (finish & captured & lu_req);
       ev_learn_cancelled <= cw_hit;
-      st_learn_pending <= learn_begin | (active & ~dropped & ~cw_hit & ~update_due)
+      st_learn_pending <= learn_begin | (active & ~dropped & ~cw_hit & ~update_now)
                           | (finish & captured) | (lu_req & ~lu_ack);
     end
   end
--- a/rtl/wfg_sync.sv
+++ b/rtl/wfg_sync.sv
@@ -19,6 +19,7 @@
   output logic [3:0] sync_out_cmd,
 
   output logic [TIME_WIDTH-1:0] local_time,
+  output logic [TIME_WIDTH-1:0] next_time,
   output logic cmd_valid,
   output logic [3:0] cmd
 );
@@ -62,6 +63,9 @@
     endcase
   end
 
+  // local time of the next cycle, at the decoder's input
+  assign next_time = tap[WORD_WIDTH-1:5];
+
   // decoder
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/tb/mutants/miter_learner_reset.sv
+++ b/tb/mutants/miter_learner_reset.sv
@@ -13,6 +13,7 @@
   input  logic scan_en,
 
   input  logic [TIME_WIDTH-1:0] local_time,
+  input  logic [TIME_WIDTH-1:0] next_time,
   input  logic [5:0] cfg_learn_element,
   input  logic [5:0] cfg_learn_shift,
   input  logic [11:0] cfg_lb_delay,
@@ -146,6 +147,17 @@
       `SAME(update_due)
       `SAME(capture_armed)
       `SAME(write_address)
+      `SAME(write_frame)
+      `SAME(length)
+      `SAME(loop_valid)
+      `SAME(pair_wait)
+      `SAME(pair_ready)
+      `SAME(stepping)
+      `SAME(step)
+      `SAME(operand_valid)
+      `SAME(partial_valid)
+      `SAME(product_valid)
+      `SAME(update_follow)
       `SAME(u_setup_gate.u_cell.enable)
       `SAME(u_track_gate.u_cell.enable)
 
