// Sequencer beside its mutant without the reset of want_first, behind one core reset synchronizer
//
// Commands, table requests and the table write enable come from registers that the core reset
// clears at the top, so here they are free inputs gated by that reset. Each code table stands as
// its own read register, which takes the same free value whenever its sequencer reads, so a read
// that only the mutant makes changes only its register. That is sound while both write alike,
// which is asserted in every cycle. The descriptor table is free read data, since its pins are
// asserted equal. Scan shift is off. SCAN_MODE 1 takes the reset straight from the port, where the
// mutant must fail.
module miter_sequencer_reset
  import wfg_pkg::*;
#(
  parameter bit SCAN_MODE = 1'b0
) (
  input  logic clk,
  input  logic rst_core_n,

  input  logic [TIME_WIDTH-1:0] local_time,
  input  logic command_valid,
  input  logic [3:0] cmd,
  input  logic [TIME_WIDTH-1:0] cfg_start_time,
  input  logic [31:0] cfg_lfsr_seed,
  input  logic [63:0] desc_dout,
  input  logic [31:0] code_read_value,
  input  logic table_write,
  input  logic [9:0] tbl_index,
  input  logic [63:0] tbl_wdata,
  input  logic desc_request,
  input  logic code_request,
  input  logic mbist_busy,
  input  logic desc_bist_read,
  input  logic code_bist_read
);

  logic core_reset_n;

  wfg_reset_sync u_rst_core_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(SCAN_MODE),
    .rst_sync_n(core_reset_n)
  );

  // Scan shift stays off. With scan_en high the pin register's clock gate opens, and it takes up
  // the word that the mutant alone read in the reset.
  logic scan_en;

  assign scan_en = 1'b0;

  // register outputs at the top, cleared by the core reset
  logic cmd_valid;
  logic tbl_we;
  logic desc_req;
  logic code_req;

  assign cmd_valid = command_valid & core_reset_n;
  assign tbl_we = table_write & core_reset_n;
  assign desc_req = desc_request & core_reset_n;
  assign code_req = code_request & core_reset_n;

  // code tables
  logic [31:0] original_code_dout;
  logic [31:0] mutant_code_dout;

  always_ff @(posedge clk) begin
    if (u_original.code_en & ~u_original.code_we) begin
      original_code_dout <= code_read_value;
    end
    if (u_mutant.code_en & ~u_mutant.code_we) begin
      mutant_code_dout <= code_read_value;
    end
  end

  wfg_sequencer u_original (
    .rst_n(core_reset_n),
    .code_dout(original_code_dout),
    .desc_en(),
    .desc_we(),
    .desc_addr(),
    .desc_din(),
    .desc_bm(),
    .code_en(),
    .code_we(),
    .code_addr(),
    .code_din(),
    .code_bm(),
    .desc_ack(),
    .desc_err(),
    .desc_rdata(),
    .code_ack(),
    .code_err(),
    .code_rdata(),
    .mt_valid(),
    .mt_active(),
    .mt_tag(),
    .mt_ramp(),
    .mt_first(),
    .mt_code(),
    .mt_channel(),
    .mt_beam(),
    .sq_pulse_start(),
    .sq_learn(),
    .sq_channel(),
    .sq_length(),
    .sq_drop(),
    .st_running(),
    .st_armed(),
    .st_in_pulse(),
    .st_desc_index(),
    .ev_arm_late(),
    .sq_arm(),
    .ev_arm_refused(),
    .*
  );

  wfg_sequencer_mutant u_mutant (
    .rst_n(core_reset_n),
    .code_dout(mutant_code_dout),
    .desc_en(),
    .desc_we(),
    .desc_addr(),
    .desc_din(),
    .desc_bm(),
    .code_en(),
    .code_we(),
    .code_addr(),
    .code_din(),
    .code_bm(),
    .desc_ack(),
    .desc_err(),
    .desc_rdata(),
    .code_ack(),
    .code_err(),
    .code_rdata(),
    .mt_valid(),
    .mt_active(),
    .mt_tag(),
    .mt_ramp(),
    .mt_first(),
    .mt_code(),
    .mt_channel(),
    .mt_beam(),
    .sq_pulse_start(),
    .sq_learn(),
    .sq_channel(),
    .sq_length(),
    .sq_drop(),
    .st_running(),
    .st_armed(),
    .st_in_pulse(),
    .st_desc_index(),
    .ev_arm_late(),
    .sq_arm(),
    .ev_arm_refused(),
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
      `START(desc_fetch_steady)
      `START(want_first_steady)
      `START(want_ahead_steady)
      `START(u_desc_port.busy)
      `START(u_code_port.busy)
    end
  end

`undef START

  // The memory test reads the tables only while it runs, and it starts only with the sequence
  // idle and refuses ARM until it ends, so the sequence stays idle while it runs.
  always_comb begin
    if (compared) begin
      assume (!(desc_bist_read | code_bist_read) | mbist_busy);
      assume (!mbist_busy | !(u_original.st_running | u_original.st_armed | u_original.st_in_pulse));
      // One table serves both copies, so a memory test read gives both the same word.
      assume (!code_bist_read | (original_code_dout == mutant_code_dout));
    end
  end

`define SAME(name) assert (u_original.name == u_mutant.name);

  always_comb begin
    if (compared) begin
      // outputs
      `SAME(desc_en)
      `SAME(desc_we)
      `SAME(desc_addr)
      `SAME(desc_din)
      `SAME(desc_bm)
      `SAME(desc_ack)
      `SAME(desc_err)
      `SAME(desc_rdata)
      `SAME(code_ack)
      `SAME(code_err)
      `SAME(code_rdata)
      `SAME(mt_valid)
      `SAME(mt_active)
      `SAME(mt_tag)
      `SAME(mt_ramp)
      `SAME(mt_first)
      `SAME(mt_code)
      `SAME(mt_channel)
      `SAME(mt_beam)
      `SAME(sq_pulse_start)
      `SAME(sq_learn)
      `SAME(sq_channel)
      `SAME(sq_length)
      `SAME(sq_drop)
      `SAME(st_running)
      `SAME(st_armed)
      `SAME(st_in_pulse)
      `SAME(st_desc_index)
      `SAME(ev_arm_late)

      // code table writes in every cycle, and all of its pins outside the reset
      assert ((u_original.code_en & u_original.code_we) == (u_mutant.code_en & u_mutant.code_we));
      if (u_original.code_en & u_original.code_we) begin
        `SAME(code_addr)
        `SAME(code_din)
        `SAME(code_bm)
      end
      if (core_reset_n) begin
        `SAME(code_en)
        `SAME(code_we)
        `SAME(code_addr)
        `SAME(code_din)
        `SAME(code_bm)
      end

      // every other register and clock gate latch
      `SAME(active)
      `SAME(ahead_addr)
      `SAME(baud_pos)
      `SAME(code_ahead)
      `SAME(code_read_done)
      `SAME(code_returning)
      `SAME(code_word)
      `SAME(cur_baud_len_m1)
      `SAME(cur_index)
      `SAME(cur_kind)
      `SAME(desc_fetch)
      `SAME(desc_fetch_steady)
      `SAME(desc_read_done)
      `SAME(desc_returning)
      `SAME(due)
      `SAME(last)
      `SAME(lfsr)
      `SAME(multiplicand)
      `SAME(multiplier)
      `SAME(next_desc)
      `SAME(next_first_word)
      `SAME(next_index)
      `SAME(next_length)
      `SAME(remain)
      `SAME(returning_ahead)
      `SAME(rise)
      `SAME(start_m1)
      `SAME(state)
      `SAME(want_ahead)
      `SAME(want_ahead_steady)
      `SAME(want_first_steady)
      `SAME(word_bit)
      `SAME(u_code_port.busy)
      `SAME(u_code_port.granted)
      `SAME(u_code_port.waited)
      `SAME(u_desc_port.busy)
      `SAME(u_desc_port.granted)
      `SAME(u_desc_port.waited)
      `SAME(u_code_gate.u_cell.enable)
      `SAME(u_code_pin_gate.u_cell.enable)
      `SAME(u_current_gate.u_cell.enable)
      `SAME(u_desc_pin_gate.u_cell.enable)
      `SAME(u_lfsr_gate.u_cell.enable)
      `SAME(u_next_gate.u_cell.enable)
      `SAME(u_pulse_gate.u_cell.enable)
      `SAME(u_start_gate.u_cell.enable)

      // The mutant's code table register differs after a read that it alone made in the reset,
      // until both read again. Only a read outside the reset sets code_read_done.
      if (u_original.code_read_done) begin
        assert (original_code_dout == mutant_code_dout);
      end

      // the mutated register, once the reset has cleared it
      if (core_reset_n) begin
        `SAME(want_first)
      end
    end
  end

`undef SAME

endmodule
