// Learner beside its mutant whose held_q[6] is cleared whenever held keeps its value
//
// Both learners take the same free inputs behind one core reset synchronizer, and the delay line
// and capture table stand as free read data. FREE_LOOPBACK 1 drops the loopback rule after a jump
// by part of a frame, FREE_CAPTURE 1 the timing of the coefficient capture, and either must end
// in a counterexample.
module miter_learner_held
  import wfg_pkg::*;
#(
  parameter bit FREE_LOOPBACK = 1'b0,
  parameter bit FREE_CAPTURE = 1'b0
) (
  input  logic clk,
  input  logic rst_core_n,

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
  input  logic lu_ack,
  input  logic cap_req,
  input  logic [9:0] tbl_index,
  input  logic [31:0] refdly_dout,
  input  logic [31:0] capture_dout,
  input  logic mbist_busy,
  input  logic mbist_start,
  input  logic refdly_bist_read,
  input  logic capture_bist_read
);

  logic core_reset_n;

  wfg_reset_sync u_rst_core_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(1'b0),
    .rst_sync_n(core_reset_n)
  );

  // Scan shift stays off. With scan_en high every clock gate opens and held takes the hold path
  // in each cycle.
  logic scan_en;

  assign scan_en = 1'b0;

  wfg_learner u_original (
    .rst_n(core_reset_n),
    .ln_element(),
    .lu_req(),
    .lu_pending(),
    .lu_channel(),
    .lu_element(),
    .lu_re(),
    .lu_im(),
    .st_learn_pending(),
    .ev_learn_done(),
    .ev_learn_skipped(),
    .ev_learn_cancelled(),
    .cap_ack(),
    .cap_err(),
    .cap_rdata(),
    .refdly_en(),
    .refdly_we(),
    .refdly_addr(),
    .refdly_din(),
    .refdly_bm(),
    .capture_en(),
    .capture_we(),
    .capture_addr(),
    .capture_din(),
    .capture_bm(),
    .ln_reference(),
    .ln_quiet(),
    .*
  );

  wfg_learner_mutant u_mutant (
    .rst_n(core_reset_n),
    .ln_element(),
    .lu_req(),
    .lu_pending(),
    .lu_channel(),
    .lu_element(),
    .lu_re(),
    .lu_im(),
    .st_learn_pending(),
    .ev_learn_done(),
    .ev_learn_skipped(),
    .ev_learn_cancelled(),
    .cap_ack(),
    .cap_err(),
    .cap_rdata(),
    .refdly_en(),
    .refdly_we(),
    .refdly_addr(),
    .refdly_din(),
    .refdly_bm(),
    .capture_en(),
    .capture_we(),
    .capture_addr(),
    .capture_din(),
    .capture_bm(),
    .ln_reference(),
    .ln_quiet(),
    .*
  );

  // The clock toggles at every solver step, so that each cycle takes two steps and the
  // induction's depth counts cycles.
  logic clock_before;

  formal_past_step u_clock_step (
    .d(clk),
    .q(clock_before)
  );

  always_comb begin
    assume (clk != clock_before);
  end

  // start in the core reset, compare from the first edge
  logic compared = 1'b0;

  always_ff @(posedge clk) begin
    compared <= 1'b1;
  end

  always_comb begin
    if (!compared) begin
      assume (!rst_core_n);
    end
  end

  // Registers without reset power up alike in both copies. They hold until the first edge, so
  // we assume them equal while it has not come. The mutated register is left free.
`define START(name) assume (u_original.name == u_mutant.name);

  always_comb begin
    if (!compared) begin
      `START(refdly_din)
      `START(refdly_addr)
      `START(write_address)
      `START(capture_pending_steady)
      `START(capture_entry)
      `START(capture_din)
      `START(update_request_steady)
      `START(lu_channel)
      `START(lu_element)
      `START(lu_re)
      `START(lu_im)
      `START(held_watch)
      `START(u_capture_port.busy)
    end
  end

`undef START

  // Local time and pairs
  //
  // A jump by part of a frame is one after which the local time's slot (t mod 16) no longer
  // follows the cycle count. pair_age counts the cycles since the last pair, and slipped marks a
  // jump by part of a frame since then. jumped marks one since the learned pulse started.
  logic [TIME_WIDTH-1:0] time_before;
  logic part_jump;
  logic jumped;
  logic slipped;
  logic [5:0] pair_age;
  logic pair_before;
  logic capture_before;

  assign part_jump = (local_time[3:0] - time_before[3:0]) != 4'd1;

  always_ff @(posedge clk) begin
    time_before <= local_time;
    pair_before <= u_original.pair;
    capture_before <= u_original.capture_coef;
    if (u_original.learn_begin) begin
      jumped <= 1'b0;
    end else if (part_jump) begin
      jumped <= 1'b1;
    end
    if (u_original.pair) begin
      slipped <= part_jump;
    end else if (part_jump) begin
      slipped <= 1'b1;
    end
    if (!core_reset_n || u_original.learn_begin) begin
      pair_age <= 6'd63;
    end else if (u_original.pair) begin
      pair_age <= 6'd1;
    end else if (pair_age != 6'd63) begin
      pair_age <= pair_age + 6'd1;
    end
  end

  // window's span of local times, S + L + X to S + len + L + X - 1
  logic [TIME_WIDTH-1:0] span_offset;
  logic in_span;

  assign span_offset = local_time - u_original.window_start;
  assign in_span = span_offset < TIME_WIDTH'(u_original.length);

  // Loopback rule. After a jump by part of a frame, and while the update is pending, no loopback
  // sample comes with lb_valid high at a local time in the window's span.
  always_comb begin
    if (!FREE_LOOPBACK) begin
      assume (!((jumped | part_jump) & u_original.active & lb_valid & in_span));
    end
  end

  // Capture timing. The feeder reports the element's first coefficient read of the pulse
  // COEF_TAP_DELAY (15) cycles after that sample's local time, and a pair's loopback sample comes
  // no earlier than its reference cycle, L (20) cycles after its own. So the capture comes at
  // least six cycles ahead of the first pair, and never within a cycle of one.
  always_comb begin
    if (!FREE_CAPTURE) begin
      assume (!(u_original.pair & (u_original.capture_coef | capture_before)));
      assume (!(pair_before & u_original.capture_coef));
    end
  end

`define SAME(name) assert (u_original.name == u_mutant.name);

  // read slot of the delay line: read_phase is active & (phase == 0)
  logic [3:0] phase;

  assign phase = local_time[3:0] + u_original.read_offset[3:0] - u_original.ln_element[3:0] - 4'd1;

  always_comb begin
    if (compared) begin
      // outputs but lu_re and lu_im
      `SAME(ln_element)
      `SAME(lu_req)
      `SAME(lu_pending)
      `SAME(lu_channel)
      `SAME(lu_element)
      `SAME(st_learn_pending)
      `SAME(ev_learn_done)
      `SAME(ev_learn_skipped)
      `SAME(ev_learn_cancelled)
      `SAME(cap_ack)
      `SAME(cap_err)
      `SAME(cap_rdata)
      `SAME(refdly_en)
      `SAME(refdly_we)
      `SAME(refdly_addr)
      `SAME(refdly_din)
      `SAME(refdly_bm)
      `SAME(capture_en)
      `SAME(capture_we)
      `SAME(capture_addr)
      `SAME(capture_din)
      `SAME(capture_bm)

      // Every register and latch but held_q, up to the multiplier's operands. The partial
      // products, the sums, the step and the new coefficient on lu_re and lu_im load through the
      // same logic and clock from registers asserted equal here, so they agree too. With the
      // partial products asserted as well, z3 gave no answer in 9 minutes.
      `SAME(shift)
      `SAME(channel)
      `SAME(length)
      `SAME(window_start)
      `SAME(read_offset)
      `SAME(update_time)
      `SAME(active)
      `SAME(fresh)
      `SAME(captured)
      `SAME(late_write)
      `SAME(before_update)
      `SAME(recent_write)
      `SAME(since_start)
      `SAME(loop_i)
      `SAME(loop_q)
      `SAME(loop_valid)
      `SAME(write_frame)
      `SAME(write_pending)
      `SAME(write_address)
      `SAME(read_done)
      `SAME(capture_armed)
      `SAME(capture_open)
      `SAME(capture_count)
      `SAME(capture_pending)
      `SAME(capture_pending_steady)
      `SAME(capture_entry)
      `SAME(capture_read_done)
      `SAME(reference_i)
      `SAME(reference_q)
      `SAME(pair_wait)
      `SAME(pair_ready)
      `SAME(stepping)
      `SAME(step)
      `SAME(operand_valid)
      `SAME(operand_im)
      `SAME(partial_valid)
      `SAME(partial_im)
      `SAME(product_valid)
      `SAME(product_im)
      `SAME(update_follow)
      `SAME(held_i)
      `SAME(error_re)
      `SAME(error_im)
      `SAME(error_re_negated)
      `SAME(factor_re)
      `SAME(factor_im)
      `SAME(operand_a)
      `SAME(operand_b)
      `SAME(coef_re)
      `SAME(coef_im)
      `SAME(update_request)
      `SAME(update_request_steady)
      `SAME(write_held)
      `SAME(held_watch)
      `SAME(u_capture_port.busy)
      `SAME(u_capture_port.granted)
      `SAME(u_capture_port.waited)
      `SAME(u_setup_gate.u_cell.enable)
      `SAME(u_track_gate.u_cell.enable)
      `SAME(u_pin_gate.u_cell.enable)
      `SAME(u_mac_gate.u_cell.enable)

      // held_q while a pair waits for its reference
      if (u_original.pair_wait | u_original.pair_ready) begin
        `SAME(held_q)
      end
    end

    // Under the loopback rule pairs come 16 or more cycles apart, so the multiplier holds one
    // pair at a time.
    if (compared && !FREE_LOOPBACK) begin
      if (u_original.pair_wait) begin
        assert (pair_age == 6'd1);
      end
      if (u_original.pair_ready) begin
        assert (pair_age == 6'd2);
      end
      if (u_original.stepping) begin
        assert (pair_age == 6'd3 + 6'(u_original.step));
      end
      if (u_original.operand_valid) begin
        assert (pair_age >= 6'd4 && pair_age <= 6'd7);
      end
      if (u_original.partial_valid) begin
        assert (pair_age >= 6'd5 && pair_age <= 6'd8);
      end
      if (u_original.product_valid) begin
        assert (pair_age >= 6'd6 && pair_age <= 6'd9);
      end
      if (u_original.pair) begin
        assert (pair_age >= 6'd16);
      end

      // slot of the local time against the last pair and the last read
      if (core_reset_n && pair_age <= 6'd15 && !slipped && !part_jump) begin
        assert (phase == 4'(pair_age) + 4'd1);
      end
      if (core_reset_n && u_original.refdly_en && !u_original.refdly_we && !part_jump
          && !u_original.fresh) begin
        assert (phase == 4'd1);
      end
      if (pair_age <= 6'd15 && slipped) begin
        assert (jumped);
      end
    end
  end

`undef SAME

endmodule
