// Learner beside its mutant without the reset of write_pending, behind one core reset synchronizer
//
// Both learners take the same free inputs, and the delay line and capture table stand as free
// read data. The proof starts with the core reset low and compares from the first rising clock
// edge on. SCAN_MODE 1 takes the reset straight from the port, where the mutant must fail.
module miter_learner_reset
  import wfg_pkg::*;
#(
  parameter bit SCAN_MODE = 1'b0
) (
  input  logic clk,
  input  logic rst_core_n,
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
    .scan_mode(SCAN_MODE),
    .rst_sync_n(core_reset_n)
  );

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
      `START(lu_element)
      `START(lu_re)
      `START(lu_im)
      `START(held_watch)
      `START(u_capture_port.busy)
    end
  end

`undef START

`define SAME(name) assert (u_original.name == u_mutant.name);

  // The delay line's enable, write enable and address are the only readers of write_pending, and
  // every other register has the same logic in both learners. So once these readers agree in every
  // cycle, so do all registers and outputs. We assert them and the registers that feed them,
  // which keeps the multipliers and accumulators out of the solver's cone.
  //
  // The address is compared only while the enable is high, when the macro takes it. In the reset
  // the mutant's write_pending, which powers up free, can load the held write address while the
  // original keeps the last one.
  always_comb begin
    if (compared) begin
      // readers
      `SAME(refdly_en)
      `SAME(refdly_we)
      if (u_original.refdly_en) begin
        `SAME(refdly_addr)
      end

      // registers that feed them or write_pending
      `SAME(ln_element)
      `SAME(channel)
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
      `SAME(capture_armed)
      `SAME(write_address)
      `SAME(write_frame)
      `SAME(length)
      `SAME(loop_valid)
      `SAME(pair_wait)
      `SAME(pair_ready)
      `SAME(stepping)
      `SAME(step)
      `SAME(operand_valid)
      `SAME(partial_valid)
      `SAME(product_valid)
      `SAME(update_follow)
      `SAME(u_setup_gate.u_cell.enable)
      `SAME(u_track_gate.u_cell.enable)

      // the mutated register, once the reset has cleared it
      if (core_reset_n) begin
        `SAME(write_pending)
      end
    end
  end

`undef SAME

endmodule
