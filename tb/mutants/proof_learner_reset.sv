// Learner behind the core reset synchronizer, for the equivalence proofs
//
// The learner's inputs are free ports. Its reset comes through the synchronizer as in the
// instance, so it lasts at least two clock edges whatever the port does.
module proof_learner_reset
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic scan_mode,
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
  input  logic mbist_busy,
  input  logic mbist_start,
  input  logic refdly_bist_read,
  input  logic capture_bist_read,
  output logic [31:0] ln_reference,
  output logic ln_quiet
);

  logic core_reset_n;

  wfg_reset_sync u_rst_core_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  // The delay line takes its address only with its enable, so the address is compared only then.
  logic [7:0] refdly_address;

  assign refdly_addr = refdly_en ? refdly_address : '0;

  wfg_learner u_learner (
    .rst_n(core_reset_n),
    .refdly_addr(refdly_address),
    .*
  );

endmodule
