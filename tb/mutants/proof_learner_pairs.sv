// Learner with its reference delay line and a counting local time, for the equivalence proofs
//
// The local time counts by one in every cycle, as the array master keeps it while a sequence
// runs, and takes a free value only during the reset. next_time is the value that it takes at
// the next edge, as the decoder's input gives it in the instance. The delay line stands as its read
// register alone, which takes a free value at every read and holds it otherwise. Its pins are
// compared too, so both designs read the same words. The learner's other inputs are free ports.
module proof_learner_pairs
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_WIDTH-1:0] time_start,
  input  logic [31:0] reference_read_value,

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

  // local time
  logic [TIME_WIDTH-1:0] local_time;
  logic [TIME_WIDTH-1:0] next_time;

  assign next_time = rst_n ? local_time + 1'b1 : time_start;

  always_ff @(posedge clk) begin
    local_time <= next_time;
  end

  // reference delay line
  logic [31:0] refdly_dout;

  always_ff @(posedge clk) begin
    if (refdly_en & ~refdly_we) begin
      refdly_dout <= reference_read_value;
    end
  end

  wfg_learner u_learner (.*);

endmodule
