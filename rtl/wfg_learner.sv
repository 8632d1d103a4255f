// Loopback learner: adapts one element's coefficient once per learned pulse by a block-LMS step.
//
// We keep the element's reference in a delay line of 256 frames and read it back in the cycle in
// which its loopback sample arrives, L + X cycles later. Each pair in the pulse's window feeds four
// products through one two-stage multiplier into two saturating accumulators. At U = S + len + L + X + 12
// the scaled sums are added to the coefficient captured from the feeder and sent back as a write,
// unless a pulse start, ABORT, ARM or an APB write to that coefficient has dropped the update.
module wfg_learner
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [TIME_WIDTH-1:0] local_time,
  input  logic [TIME_WIDTH-1:0] next_time,
  input  logic [5:0] cfg_learn_element,
  input  logic [5:0] cfg_learn_shift,
  input  logic [11:0] cfg_lb_delay,

  input  logic sq_pulse_start,
  input  logic sq_learn,
  input  logic [1:0] sq_channel,
  input  logic [22:0] sq_length,
  input  logic sq_drop,

  input  logic [15:0] lb_i,
  input  logic [15:0] lb_q,
  input  logic lb_valid,

  output logic [5:0] ln_element,
  input  logic lr_valid,
  input  logic [15:0] lr_i,
  input  logic [15:0] lr_q,
  input  logic lc_valid,
  input  logic [1:0] lc_channel,
  input  logic [15:0] lc_re,
  input  logic [15:0] lc_im,
  input  logic cw_valid,
  input  logic [1:0] cw_channel,
  input  logic [5:0] cw_element,
  output logic lu_req,
  output logic lu_pending,
  output logic [1:0] lu_channel,
  output logic [5:0] lu_element,
  output logic [15:0] lu_re,
  output logic [15:0] lu_im,
  input  logic lu_ack,

  output logic st_learn_pending,
  output logic ev_learn_done,
  output logic ev_learn_skipped,
  output logic ev_learn_cancelled,

  input  logic cap_req,
  input  logic [9:0] tbl_index,
  output logic cap_ack,
  output logic cap_err,
  output logic [31:0] cap_rdata,

  output logic refdly_en,
  output logic refdly_we,
  output logic [7:0] refdly_addr,
  output logic [31:0] refdly_din,
  output logic [31:0] refdly_bm,
  input  logic [31:0] refdly_dout,

  output logic capture_en,
  output logic capture_we,
  output logic [7:0] capture_addr,
  output logic [31:0] capture_din,
  output logic [31:0] capture_bm,
  input  logic [31:0] capture_dout,

  // memory test
  input  logic mbist_busy,
  input  logic mbist_start,
  input  logic refdly_bist_read,
  input  logic capture_bist_read,
  output logic [31:0] ln_reference,
  output logic ln_quiet
);

  localparam logic [11:0] DELAY_MIN = 12'd16;
  localparam logic [11:0] DELAY_MAX = 12'd4064;

  // The reference for sample t is written at about t + REF_TAP_DELAY + 2 and read at t + L + X,
  // so the tap may lag the sample by at most L + 16 - 3 cycles.
  assert property (@(posedge clk) REF_TAP_DELAY >= 0 && REF_TAP_DELAY <= START_LATENCY + 13);
  assert property (@(posedge clk) COEF_TAP_DELAY >= 1 && COEF_TAP_DELAY <= 16);

  // Pulse start

  logic learn_begin;
  logic [11:0] delay;
  logic [12:0] lead;

  assign learn_begin = sq_pulse_start & sq_learn & ~sq_drop;

  always_comb begin
    if (cfg_lb_delay < DELAY_MIN) begin
      delay = DELAY_MIN;
    end else if (cfg_lb_delay > DELAY_MAX) begin
      delay = DELAY_MAX;
    end else begin
      delay = cfg_lb_delay;
    end
  end

  assign lead = 13'(delay) + 13'(START_LATENCY);

  // settings of the followed pulse, written once a learned pulse
  logic setup_clk;
  logic [5:0] shift;
  logic [1:0] channel;
  logic [22:0] length;
  logic [TIME_WIDTH-1:0] window_start;
  logic [11:0] read_offset;
  logic [TIME_WIDTH-1:0] update_time;

  wfg_clock_gate u_setup_gate (
    .clk(clk),
    .enable(learn_begin),
    .test_enable(scan_en),
    .gclk(setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_element <= '0;
      shift <= '0;
      channel <= '0;
      length <= '0;
      window_start <= '0;
      read_offset <= '0;
      update_time <= '0;
    end else begin
      ln_element <= cfg_learn_element;
      shift <= cfg_learn_shift;
      channel <= sq_channel;
      length <= sq_length;
      window_start <= local_time + TIME_WIDTH'(lead);
      read_offset <= 12'd1 - lead[11:0];
      update_time <= local_time + TIME_WIDTH'(lead) + TIME_WIDTH'(sq_length) + TIME_WIDTH'(12);
    end
  end

  // Learn state

  logic active;
  logic fresh;
  logic captured;
  logic late_write;
  logic [TIME_WIDTH-1:0] update_left;
  logic update_ahead;
  logic update_due;
  logic learn_busy;
  logic capture_coef;
  logic cw_hit;
  logic dropped;
  logic finish;

  logic write_match;
  logic [1:0] recent_write;

  // U against the local time of this cycle. A jump over U leaves the update pending, and what
  // comes after U then drops or cancels nothing. A coefficient write seen past U cancels the
  // update only if the time comes back to U.
  assign update_left = update_time - local_time;
  assign update_ahead = ~update_left[TIME_WIDTH-1];
  assign update_due = active & (local_time == update_time);

  // Past U no pulse of this learn can still read the coefficient, so a read there belongs to a
  // later pulse (after a jump over U) and is not captured.
  assign capture_coef = active & ~captured & update_ahead & lc_valid & (lc_channel == channel);
  assign write_match = active & cw_valid & (cw_channel == channel) & (cw_element == ln_element);

  // The feeder reports its coefficient read three cycles after the read and an APB write one
  // cycle after the write. A write reported in the two cycles before lc_valid therefore came
  // after the read, and counts as after the capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_write <= '0;
    end else begin
      recent_write <= {recent_write[0], write_match};
    end
  end

  // a write is reported a cycle after it is performed, so it is judged by that cycle's local time
  logic before_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      before_update <= 1'b0;
    end else begin
      before_update <= update_ahead & (local_time != update_time);
    end
  end

  assign cw_hit = (before_update & ((write_match & (captured | capture_coef))
                                    | (capture_coef & (|recent_write))))
                | (update_due & (late_write | (write_match & captured & ~before_update)));
  assign dropped = active & update_ahead & (sq_pulse_start | sq_drop);
  assign finish = update_due & ~dropped & ~cw_hit;

  // The window registers below still hold the previous pulse's values in the cycle after a
  // start, so that cycle is masked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      fresh <= 1'b0;
      captured <= 1'b0;
      late_write <= 1'b0;
    end else begin
      fresh <= learn_begin;
      if (learn_begin) begin
        active <= 1'b1;
        captured <= 1'b0;
        late_write <= 1'b0;
      end else begin
        if (dropped | cw_hit | update_due | mbist_start) begin
          active <= 1'b0;
        end
        if (capture_coef) begin
          captured <= 1'b1;
        end
        if (write_match & captured & ~before_update) begin
          late_write <= 1'b1;
        end
      end
    end
  end

  // time since the window opened, local time of the previous cycle minus S + L + X
  logic track_clk;
  logic [TIME_WIDTH-1:0] since_start;
  logic capture_armed;
  logic in_window;

  wfg_clock_gate u_track_gate (
    .clk(clk),
    .enable(active | capture_armed),
    .test_enable(scan_en),
    .gclk(track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
    end else begin
      since_start <= local_time - window_start;
    end
  end

  assign in_window = (since_start[TIME_WIDTH-1:23] == '0) & (since_start[22:0] < length);

  // Loopback port registers, deaf while the memory test runs

  logic [15:0] loop_i;
  logic [15:0] loop_q;
  logic loop_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_i <= '0;
      loop_q <= '0;
      loop_valid <= 1'b0;
    end else begin
      loop_i <= lb_i;
      loop_q <= lb_q;
      loop_valid <= lb_valid & ~mbist_busy;
    end
  end

  // Reference delay line

  logic [11:0] write_time;
  logic [11:0] read_time;
  logic [7:0] write_frame;
  logic [7:0] write_line;
  logic write_phase;
  logic read_phase;
  logic write_pending;
  logic [7:0] write_address;
  logic read_done;

  // Sample time of the reference on lr_* now, and one past the sample time of the loopback
  // sample at the ports now. The line keeps the reference of sample t in the frame of t + 1.
  assign write_time = local_time[11:0] - 12'(REF_TAP_DELAY);
  assign read_time = local_time[11:0] + read_offset;
  assign write_phase = active & (write_time[3:0] == ln_element[3:0]);
  assign read_phase = active & (read_time[3:0] == ln_element[3:0] + 4'd1);

  // Frame of the local time, taken at the pulse start and counted from there, so that the
  // references still in the tiles when the sequence stops, and the zeros after them, keep their
  // frames when the time jumps after the stop, and a jump back cannot overwrite the window. Jumps
  // move the local time by whole frames, so the slot still follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= '0;
    end else if (learn_begin) begin
      write_frame <= next_time[11:4];
    end else if (local_time[3:0] == 4'd15) begin
      write_frame <= write_frame + 8'd1;
    end
  end

  // In the write slot the reference's t + 1 is 16 cycles behind the counted time.
  assign write_line = write_frame - 8'd1;

  // Outside the sequence the tap has no valid sample and we store zero, so a pair whose
  // reference was never sent adds nothing.
  always_ff @(posedge clk) begin
    if (write_phase) begin
      refdly_din <= lr_valid ? {lr_q, lr_i} : 32'd0;
    end
  end

  // One read and one write a frame. When both fall in one cycle the read goes first and the
  // write follows in the next cycle, which is free because reads are 16 cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refdly_en <= 1'b0;
      refdly_we <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      refdly_en <= read_phase | write_phase | write_pending;
      refdly_we <= ~read_phase & (write_phase | write_pending);
      write_pending <= read_phase & write_phase;
    end
  end

  // The address and data at the pins have no reset, so a reset can end an access but not move it.
  always_ff @(posedge clk) begin
    if (read_phase) begin
      refdly_addr <= read_time[11:4];
    end else if (write_phase) begin
      refdly_addr <= write_line;
    end else if (write_pending) begin
      refdly_addr <= write_address;
    end
    if (read_phase & write_phase) begin
      write_address <= write_line;
    end
  end

  assign refdly_bm = '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= refdly_en & ~refdly_we;
    end
  end

  // Capture table

  logic capture_open;
  logic capture_opening;
  logic capture_write;
  logic [7:0] capture_count;
  logic capture_pending;
  logic [7:0] capture_entry;
  logic capture_grant;
  logic capture_read_done;

  assign capture_opening = capture_armed & ~fresh & ~since_start[TIME_WIDTH-1];
  assign capture_write = loop_valid & (capture_open | capture_opening);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_armed <= 1'b0;
      capture_open <= 1'b0;
      capture_count <= '0;
    end else if (learn_begin) begin
      capture_armed <= 1'b1;
      capture_open <= 1'b0;
      capture_count <= '0;
    end else begin
      if (capture_opening) begin
        capture_armed <= 1'b0;
        capture_open <= 1'b1;
      end
      if (capture_write) begin
        capture_count <= capture_count + 8'd1;
        if (capture_count == 8'd255) begin
          capture_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= capture_write;
    end
  end

  // The write's address, data and a copy of its flag have no reset. The copy selects the address
  // and holds off the APB grant, so a reset can only end the write.
  logic capture_pending_steady;

  always_ff @(posedge clk) begin
    capture_pending_steady <= capture_write;
    if (capture_write) begin
      capture_entry <= capture_count;
      capture_din <= {loop_q, loop_i};
    end
  end

  wfg_table_port u_capture_port (
    .clk(clk),
    .rst_n(rst_n),
    .req(cap_req),
    .free(~capture_pending_steady),
    .grant(capture_grant),
    .ack(cap_ack),
    .err(cap_err)
  );

  // the capture write has the macro; an APB read takes a cycle without one
  assign capture_en = capture_pending | capture_grant;
  assign capture_we = capture_pending;
  assign capture_addr = capture_pending_steady ? capture_entry : tbl_index[7:0];
  assign capture_bm = '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_done <= 1'b0;
    end else begin
      capture_read_done <= capture_grant;
    end
  end

  // SRAM read registers, at the macro pins

  logic pin_clk;
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;

  wfg_clock_gate u_pin_gate (
    .clk(clk),
    .enable(read_done | capture_read_done | refdly_bist_read | capture_bist_read),
    .test_enable(scan_en),
    .gclk(pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_i <= '0;
      reference_q <= '0;
      cap_rdata <= '0;
    end else begin
      reference_i <= refdly_dout[15:0];
      reference_q <= refdly_dout[31:16];
      cap_rdata <= capture_dout;
    end
  end

  assign ln_reference = {reference_q, reference_i};

  // Pairing and products
  //
  // A pair is the loopback sample registered in the cycle in which the delay line is read for it,
  // when its sample time lies in the window. Its reference stands at the pins two cycles later,
  // the error is formed in that cycle, and the four products leave the operand registers in the
  // next four cycles.

  logic pair;
  logic pair_wait;
  logic pair_ready;
  logic [1:0] step;
  logic stepping;
  logic operand_valid;
  logic operand_im;
  logic partial_valid;
  logic partial_im;
  logic product_valid;
  logic product_im;

  assign pair = active & ~fresh & refdly_en & ~refdly_we & loop_valid & in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_wait <= 1'b0;
      pair_ready <= 1'b0;
      stepping <= 1'b0;
      step <= '0;
      operand_valid <= 1'b0;
      operand_im <= 1'b0;
      partial_valid <= 1'b0;
      partial_im <= 1'b0;
      product_valid <= 1'b0;
      product_im <= 1'b0;
    end else if (sq_pulse_start) begin
      pair_wait <= 1'b0;
      pair_ready <= 1'b0;
      stepping <= 1'b0;
      step <= '0;
      operand_valid <= 1'b0;
      operand_im <= 1'b0;
      partial_valid <= 1'b0;
      partial_im <= 1'b0;
      product_valid <= 1'b0;
      product_im <= 1'b0;
    end else begin
      pair_wait <= pair;
      pair_ready <= pair_wait;
      if (pair_ready) begin
        stepping <= 1'b1;
        step <= '0;
      end else if (stepping) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          stepping <= 1'b0;
        end
      end
      operand_valid <= stepping;
      operand_im <= step[1];
      partial_valid <= operand_valid;
      partial_im <= operand_im;
      product_valid <= partial_valid;
      product_im <= partial_im;
    end
  end

  // arithmetic registers run on a clock that stops between pairs
  logic mac_clk;
  logic mac_enable;
  logic [1:0] update_follow;

  assign mac_enable = pair | pair_ready | stepping | operand_valid | partial_valid | product_valid
                    | learn_begin | capture_coef | (|update_follow);

  wfg_clock_gate u_mac_gate (
    .clk(clk),
    .enable(mac_enable),
    .test_enable(scan_en),
    .gclk(mac_clk)
  );

  // the scaled sum and the new coefficient follow each change of the sums or the coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_follow <= '0;
    end else begin
      update_follow <= {update_follow[0], product_valid | learn_begin | capture_coef};
    end
  end

  // products of a pair still on their way to the coefficient
  assign learn_busy = pair | pair_wait | pair_ready | stepping | operand_valid | partial_valid
                    | product_valid | (|update_follow);

  logic signed [15:0] held_i;
  logic signed [15:0] held_q;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
    end else if (pair) begin
      held_i <= loop_i;
      held_q <= loop_q;
    end
  end

  // error d = r - l, and -d_re for the one subtracted product
  logic signed [16:0] error_re;
  logic signed [16:0] error_im;
  logic signed [16:0] error_re_negated;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_re <= '0;
      error_im <= '0;
      error_re_negated <= '0;
      factor_re <= '0;
      factor_im <= '0;
    end else if (pair_ready) begin
      error_re <= 17'(reference_i) - 17'(held_i);
      error_im <= 17'(reference_q) - 17'(held_q);
      error_re_negated <= 17'(held_i) - 17'(reference_i);
      factor_re <= reference_i;
      factor_im <= reference_q;
    end
  end

  // G_re += d_re r_re, G_re += d_im r_im, G_im += d_im r_re, G_im += (-d_re) r_im
  logic signed [16:0] operand_a;
  logic signed [15:0] operand_b;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (stepping) begin
      case (step)
        2'd0: begin
          operand_a <= error_re;
          operand_b <= factor_re;
        end
        2'd1: begin
          operand_a <= error_im;
          operand_b <= factor_im;
        end
        2'd2: begin
          operand_a <= error_im;
          operand_b <= factor_re;
        end
        default: begin
          operand_a <= error_re_negated;
          operand_b <= factor_im;
        end
      endcase
    end
  end

  // Multiplier stage one: the 17 x 16 product split at operand_b's byte boundary into a signed
  // high-byte product and a product with the low byte taken as unsigned.
  localparam int PARTIAL_WIDTH = 26;

  logic signed [7:0] operand_b_high;
  logic signed [8:0] operand_b_low;
  logic signed [PARTIAL_WIDTH-1:0] partial_high;
  logic signed [PARTIAL_WIDTH-1:0] partial_low;

  assign operand_b_high = operand_b[15:8];
  assign operand_b_low = {1'b0, operand_b[7:0]};

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
    end else if (operand_valid) begin
      partial_high <= PARTIAL_WIDTH'(operand_a) * PARTIAL_WIDTH'(operand_b_high);
      partial_low <= PARTIAL_WIDTH'(operand_a) * PARTIAL_WIDTH'(operand_b_low);
    end
  end

  // multiplier stage two: exact 33-bit product
  logic signed [32:0] product;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (partial_valid) begin
      product <= (33'(partial_high) <<< 8) + 33'(partial_low);
    end
  end

  // accumulators
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [40:0] sum_next;

  function automatic logic signed [39:0] saturate40(input logic signed [40:0] value);
    if (value[40] != value[39]) begin
      return value[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end
    return value[39:0];
  endfunction

  assign sum_next = (product_im ? 41'(sum_im) : 41'(sum_re)) + 41'(product);

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (learn_begin) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (product_valid & ~product_im) begin
      sum_re <= saturate40(sum_next);
    end else if (product_valid) begin
      sum_im <= saturate40(sum_next);
    end
  end

  // Update

  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else if (capture_coef) begin
      coef_re <= lc_re;
      coef_im <= lc_im;
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value[39:15] != {25{value[39]}}) begin
      return value[39] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] step_re;
  logic signed [15:0] step_im;
  logic signed [15:0] updated_re;
  logic signed [15:0] updated_im;

  always_ff @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_re <= '0;
      step_im <= '0;
      updated_re <= '0;
      updated_im <= '0;
    end else begin
      step_re <= saturate16(sum_re >>> shift);
      step_im <= saturate16(sum_im >>> shift);
      updated_re <= saturate16(40'(coef_re) + 40'(step_re));
      updated_im <= saturate16(40'(coef_im) + 40'(step_im));
    end
  end

  // Write request and events. A pulse that ends before its element's first slot gives no
  // coefficient read and no pair, and finishes without a write.
  //
  // After a jump ahead, U can come while a pair's products are still in the pipeline. The update
  // is then decided at U and only its write waits for them. An APB write of the coefficient
  // performed after U wins, so its report withdraws the held write, in the request's first cycle
  // too. The first held cycle sees the report of a write performed at U, which the update
  // overwrites, so the watch starts a cycle later. It compares the APB index a cycle ahead, as
  // the feeder takes it at the grant, so that lu_req gets only one more gate.
  //
  // lu_req enables the write and falls with a reset. lu_pending, a copy of it without reset,
  // selects the write's pins and holds off APB, which a reset must not let in instead. The word,
  // the watch and the feeder's cw_valid have no reset either, and the watch and cw_valid fall at
  // the first edge inside a reset.
  logic update_request;
  logic update_request_next;
  logic update_request_steady;
  logic update_load;
  logic write_held;
  logic held_watch;
  logic held_overwritten;

  assign held_overwritten = held_watch & cw_valid;
  assign lu_req = update_request & ~held_overwritten;
  assign lu_pending = update_request_steady & ~held_overwritten;

  assign update_load = ((finish & captured) | write_held) & ~learn_busy & ~update_request & ~held_overwritten;
  assign update_request_next = update_load | (update_request & ~lu_ack & ~held_overwritten);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_request <= 1'b0;
      write_held <= 1'b0;
    end else begin
      update_request <= update_request_next;
      if (finish & captured & learn_busy) begin
        write_held <= 1'b1;
      end else if (lu_ack | held_overwritten) begin
        write_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    update_request_steady <= update_request_next;
    if (update_load) begin
      lu_channel <= channel;
      lu_element <= ln_element;
      lu_re <= updated_re;
      lu_im <= updated_im;
    end
    held_watch <= write_held & ~lu_ack & ~held_overwritten & (tbl_index[7:6] == channel)
                  & (tbl_index[5:0] == ln_element);
  end

  // A memory test may start with no write on its way, no pair in flight, the capture closed, and
  // no update pending unless the time has jumped past its U. Such a start cancels that update.
  assign ln_quiet = ~update_request & ~write_held & ~learn_busy & ~capture_armed & ~capture_open
                    & ~(active & update_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_learn_done <= 1'b0;
      ev_learn_skipped <= 1'b0;
      ev_learn_cancelled <= 1'b0;
      st_learn_pending <= 1'b0;
    end else begin
      ev_learn_done <= (update_request & lu_ack & ~write_held) | (finish & (~captured | learn_busy));
      ev_learn_skipped <= dropped | (finish & captured & update_request);
      ev_learn_cancelled <= cw_hit | (mbist_start & active);
      st_learn_pending <= learn_begin | (active & ~dropped & ~cw_hit & ~update_due & ~mbist_start)
                          | (finish & captured) | (update_request & ~lu_ack & ~write_held);
    end
  end

endmodule
