// Command decoder with every module that reads its command, for the equivalence proofs
//
// The sequencer and one carrier NCO (the other three are instances of the same module on the
// same command) read cmd. Their other inputs are free ports, which cover whatever the rest of
// the instance drives into them.
module proof_command_readers
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] pos_strap,
  input  logic [TIME_WIDTH-1:0] sync_in_time,
  input  logic sync_in_strobe,
  input  logic [3:0] sync_in_cmd,
  output logic [TIME_WIDTH-1:0] sync_out_time,
  output logic sync_out_strobe,
  output logic [3:0] sync_out_cmd,
  output logic [TIME_WIDTH-1:0] local_time,
  output logic [TIME_WIDTH-1:0] next_time,

  input  logic [TIME_WIDTH-1:0] cfg_start_time,
  input  logic [31:0] cfg_lfsr_seed,
  input  logic [31:0] freq_shadow,
  output logic [PHASE_WIDTH-1:0] carrier,

  output logic desc_en,
  output logic desc_we,
  output logic [7:0] desc_addr,
  output logic [63:0] desc_din,
  output logic [63:0] desc_bm,
  input  logic [63:0] desc_dout,
  output logic code_en,
  output logic code_we,
  output logic [7:0] code_addr,
  output logic [31:0] code_din,
  output logic [31:0] code_bm,
  input  logic [31:0] code_dout,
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
  input  logic code_bist_read,
  output logic sq_arm,
  output logic ev_arm_refused
);

  logic cmd_valid;
  logic [3:0] cmd;

  wfg_sync u_sync (.*);

  wfg_sequencer u_sequencer (.*);

  wfg_nco u_nco (.*);

endmodule
