// Sequencer behind the core reset synchronizer, with its code table, for the equivalence proofs
//
// The requests, commands and table write enable come from registers that the core reset
// clears in the instance, so here they are free ports held low while the reset lasts. The code
// table stands as its read register alone, which takes a free value at every read. Its pins are
// compared outside the core reset, where both designs write and read the same words, so a read
// during the reset can change only that register. The memory test's reads of the code table are
// left out, because this register does not take their words.
module proof_sequencer_reset
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic [TIME_WIDTH-1:0] local_time,
  input  logic cmd_valid,
  input  logic [3:0] cmd,
  input  logic [TIME_WIDTH-1:0] cfg_start_time,
  input  logic [31:0] cfg_lfsr_seed,
  input  logic [31:0] code_read_value,
  output logic [73:0] code_pins,

  output logic desc_en,
  output logic desc_we,
  output logic [7:0] desc_addr,
  output logic [63:0] desc_din,
  output logic [63:0] desc_bm,
  input  logic [63:0] desc_dout,

  input  logic tbl_we,
  input  logic [9:0] tbl_index,
  input  logic [63:0] tbl_wdata,
  input  logic desc_req,
  output logic desc_ack,
  output logic desc_err,
  output logic [63:0] desc_rdata,
  input  logic code_req,
  output logic code_ack,
  output logic code_err,
  output logic [31:0] code_rdata,

  output logic mt_valid,
  output logic mt_active,
  output logic [3:0] mt_tag,
  output logic [11:0] mt_ramp,
  output logic mt_first,
  output logic mt_code,
  output logic [1:0] mt_channel,
  output logic [3:0] mt_beam,
  output logic sq_pulse_start,
  output logic sq_learn,
  output logic [1:0] sq_channel,
  output logic [22:0] sq_length,
  output logic sq_drop,
  output logic st_running,
  output logic st_armed,
  output logic st_in_pulse,
  output logic [7:0] st_desc_index,
  output logic ev_arm_late,
  input  logic mbist_busy,
  input  logic desc_bist_read,
  output logic sq_arm,
  output logic ev_arm_refused
);

  logic core_reset_n;

  wfg_reset_sync u_rst_core_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  // code table
  logic code_en;
  logic code_we;
  logic [7:0] code_addr;
  logic [31:0] code_din;
  logic [31:0] code_bm;
  logic [31:0] code_dout;

  always_ff @(posedge clk) begin
    if (code_en & ~code_we) begin
      code_dout <= code_read_value;
    end
  end

  assign code_pins = core_reset_n ? {code_en, code_we, code_addr, code_din, code_bm} : '0;

  wfg_sequencer u_sequencer (
    .rst_n(core_reset_n),
    .cmd_valid(cmd_valid & core_reset_n),
    .tbl_we(tbl_we & core_reset_n),
    .desc_req(desc_req & core_reset_n),
    .code_req(code_req & core_reset_n),
    .mbist_busy(mbist_busy & core_reset_n),
    .desc_bist_read(desc_bist_read & core_reset_n),
    .code_bist_read(1'b0),
    .*
  );

endmodule
