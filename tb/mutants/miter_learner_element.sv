// Learner beside its mutant that loads lu_element in every cycle, with the feeder's acknowledge
//
// The feeder takes lu_element only with update_go, which is formed here as in the feeder, with
// its coefficient reads as a free input. FREE_STARTS 1 drops the rule on learned pulse starts,
// and must end in a counterexample.
module miter_learner_element
  import wfg_pkg::*;
#(
  parameter bit FREE_STARTS = 1'b0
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
  input  logic cap_req,
  input  logic [9:0] tbl_index,
  input  logic [31:0] refdly_dout,
  input  logic [31:0] capture_dout,
  input  logic coef_read,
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

  // scan shift off
  logic scan_en;

  assign scan_en = 1'b0;

  // feeder's acknowledge
  logic lu_ack;
  logic update_go;

  assign update_go = u_original.lu_req & ~lu_ack & ~coef_read;

  always_ff @(posedge clk) begin
    lu_ack <= update_go;
  end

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
      `START(lu_re)
      `START(lu_im)
      `START(held_watch)
      `START(u_capture_port.busy)
    end
  end

`undef START

  // No learned pulse starts from U until the feeder has taken the write. A start at or before U
  // drops the update, and one after U needs an ARM after U, at least 32 cycles ahead. The write
  // waits at most 13 cycles for the products in flight, and otherwise only for the coefficient
  // reads that trail a pulse which stopped before the local time came back to U, by about a
  // dozen cycles.
  always_comb begin
    if (!FREE_STARTS) begin
      assume (!(u_original.learn_begin
                & (u_original.finish | u_original.write_held | u_original.update_request)));
    end
  end

`define SAME(name) assert (u_original.name == u_mutant.name);

  // lu_element has no reader in the learner, and the registers that it leaves out of this list
  // are data that have the same logic in both and take only the same inputs and registers.
  always_comb begin
    if (compared) begin
      `SAME(ln_element)
      `SAME(lu_req)
      `SAME(lu_pending)
      `SAME(lu_channel)
      `SAME(st_learn_pending)
      `SAME(ev_learn_done)
      `SAME(ev_learn_skipped)
      `SAME(ev_learn_cancelled)
      `SAME(cap_ack)
      `SAME(cap_err)
      `SAME(refdly_en)
      `SAME(refdly_we)
      `SAME(refdly_addr)
      `SAME(refdly_bm)
      `SAME(capture_en)
      `SAME(capture_we)
      `SAME(capture_addr)
      `SAME(capture_bm)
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

      // the element as the feeder takes it
      if (update_go) begin
        `SAME(lu_element)
      end
    end

    // the element while the request waits, which holds under the rule on starts
    if (compared && !FREE_STARTS && u_original.update_request) begin
      assert (u_original.lu_element == u_original.ln_element);
      assert (u_mutant.lu_element == u_original.ln_element);
    end
  end

`undef SAME

endmodule
