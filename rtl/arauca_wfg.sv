// arauca-wfg instance: sync bus, sequencer, NCOs, envelope, feeder, learner, APB, memory test, tiles
module arauca_wfg
  import wfg_pkg::*;
(
  input  logic clk_core,
  input  logic clk_apb,
  input  logic rst_core_n,
  input  logic rst_apb_n,

  // array sync bus
  input  logic [TIME_WIDTH-1:0] sync_in_time,
  input  logic sync_in_strobe,
  input  logic [3:0] sync_in_cmd,
  output logic [TIME_WIDTH-1:0] sync_out_time,
  output logic sync_out_strobe,
  output logic [3:0] sync_out_cmd,

  // sample streams
  output logic [15:0] smp0_i,
  output logic [15:0] smp0_q,
  output logic [3:0] smp0_tag,
  output logic smp0_valid,
  output logic [15:0] smp1_i,
  output logic [15:0] smp1_q,
  output logic [3:0] smp1_tag,
  output logic smp1_valid,
  output logic [15:0] smp2_i,
  output logic [15:0] smp2_q,
  output logic [3:0] smp2_tag,
  output logic smp2_valid,
  output logic [15:0] smp3_i,
  output logic [15:0] smp3_q,
  output logic [3:0] smp3_tag,
  output logic smp3_valid,

  // loopback
  input  logic [15:0] lb_i,
  input  logic [15:0] lb_q,
  input  logic lb_valid,

  // APB
  input  logic [15:0] apb_addr,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  // test
  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0] scan_out,

  input  logic [1:0] pos_strap
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  wfg_reset_sync u_rst_core_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  wfg_reset_sync u_rst_apb_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_reset_n)
  );

  // sync bus
  logic [TIME_WIDTH-1:0] local_time;
  logic [TIME_WIDTH-1:0] next_time;
  logic cmd_valid;
  logic [3:0] cmd;

  wfg_sync u_sync (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .pos_strap(pos_strap),
    .sync_in_time(sync_in_time),
    .sync_in_strobe(sync_in_strobe),
    .sync_in_cmd(sync_in_cmd),
    .sync_out_time(sync_out_time),
    .sync_out_strobe(sync_out_strobe),
    .sync_out_cmd(sync_out_cmd),
    .local_time(local_time),
    .next_time(next_time),
    .cmd_valid(cmd_valid),
    .cmd(cmd)
  );

  // registers
  logic [TIME_WIDTH-1:0] cfg_start_time;
  logic [31:0] cfg_lfsr_seed;
  logic [15:0] cfg_env_level;
  logic [15:0] cfg_env_step;
  logic [31:0] cfg_freq0;
  logic [31:0] cfg_freq1;
  logic [31:0] cfg_freq2;
  logic [31:0] cfg_freq3;
  logic [5:0] cfg_learn_element;
  logic [5:0] cfg_learn_shift;
  logic [11:0] cfg_lb_delay;

  // table accesses
  logic tbl_we;
  logic [9:0] tbl_index;
  logic [63:0] tbl_wdata;
  logic desc_req;
  logic desc_ack;
  logic desc_err;
  logic [63:0] desc_rdata;
  logic code_req;
  logic code_ack;
  logic code_err;
  logic [31:0] code_rdata;
  logic steer_req;
  logic steer_ack;
  logic steer_err;
  logic [15:0] steer_rdata;
  logic coef_req;
  logic coef_ack;
  logic coef_err;
  logic [31:0] coef_rdata;
  logic cap_req;
  logic cap_ack;
  logic cap_err;
  logic [31:0] cap_rdata;

  // status and events
  logic st_running;
  logic st_armed;
  logic st_in_pulse;
  logic [7:0] st_desc_index;
  logic st_learn_pending;
  logic ev_arm_late;
  logic ev_learn_done;
  logic ev_learn_skipped;
  logic ev_learn_cancelled;
  logic ev_arm_refused;

  // memory test, macro bits in the order of MBIST_CTRL
  localparam int MACRO_DESC = 0;
  localparam int MACRO_CODE = 1;
  localparam int MACRO_REFDLY = 2;
  localparam int MACRO_CAPTURE = 3;
  localparam int MACRO_COEF0 = 4;
  localparam int MACRO_STEER = 5;
  localparam int MACRO_COEF1 = 6;

  logic sq_arm;
  logic feed_busy;
  logic ln_quiet;
  logic mbist_start;
  logic [6:0] mbist_select;
  logic mbist_busy;
  logic mbist_done;
  logic [15:0] mbist_failure;
  logic [6:0] mbist_read_done;
  logic [6:0] mbist_fail_now;
  logic [6:0] mbist_failed;
  logic [7:0] bist_address;
  logic bist_write;
  logic bist_read;
  logic bist_background;
  logic bist_polarity;
  logic bist_mask;
  logic bist_enable;
  logic bist_clear;

  wfg_apb u_apb (
    .clk_apb(clk_apb),
    .rst_apb_n(apb_reset_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_en(scan_en),
    .tbl_we(tbl_we),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .desc_req(desc_req),
    .desc_ack(desc_ack),
    .desc_err(desc_err),
    .desc_rdata(desc_rdata),
    .code_req(code_req),
    .code_ack(code_ack),
    .code_err(code_err),
    .code_rdata(code_rdata),
    .steer_req(steer_req),
    .steer_ack(steer_ack),
    .steer_err(steer_err),
    .steer_rdata(steer_rdata),
    .coef_req(coef_req),
    .coef_ack(coef_ack),
    .coef_err(coef_err),
    .coef_rdata(coef_rdata),
    .cap_req(cap_req),
    .cap_ack(cap_ack),
    .cap_err(cap_err),
    .cap_rdata(cap_rdata),
    .cfg_start_time(cfg_start_time),
    .cfg_lfsr_seed(cfg_lfsr_seed),
    .cfg_env_level(cfg_env_level),
    .cfg_env_step(cfg_env_step),
    .cfg_freq0(cfg_freq0),
    .cfg_freq1(cfg_freq1),
    .cfg_freq2(cfg_freq2),
    .cfg_freq3(cfg_freq3),
    .cfg_learn_element(cfg_learn_element),
    .cfg_learn_shift(cfg_learn_shift),
    .cfg_lb_delay(cfg_lb_delay),
    .st_running(st_running),
    .st_armed(st_armed),
    .st_in_pulse(st_in_pulse),
    .st_desc_index(st_desc_index),
    .st_learn_pending(st_learn_pending),
    .local_time(local_time),
    .pos_strap(pos_strap),
    .ev_arm_late(ev_arm_late),
    .ev_learn_done(ev_learn_done),
    .ev_learn_skipped(ev_learn_skipped),
    .ev_learn_cancelled(ev_learn_cancelled),
    .ev_arm_refused(ev_arm_refused),
    .scan_mode(scan_mode),
    .sq_arm(sq_arm),
    .feed_busy(feed_busy),
    .ln_quiet(ln_quiet),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_clear(bist_clear),
    .mbist_failed(mbist_failed),
    .mbist_failure(mbist_failure),
    .mbist_start(mbist_start),
    .mbist_select(mbist_select)
  );

  // memory test controller
  wfg_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(mbist_start),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .fail_now(mbist_fail_now),
    .busy(mbist_busy),
    .done(mbist_done),
    .failure(mbist_failure)
  );

  // north row: descriptor and code tables
  logic desc_en;
  logic desc_we;
  logic [7:0] desc_addr;
  logic [63:0] desc_din;
  logic [63:0] desc_bm;
  logic [63:0] desc_dout;
  logic code_en;
  logic code_we;
  logic [7:0] code_addr;
  logic [31:0] code_din;
  logic [31:0] code_bm;
  logic [31:0] code_dout;

  wfg_sram_256x64 u_desc_ram (
    .clk(clk_core),
    .en(desc_en),
    .we(desc_we),
    .addr(desc_addr),
    .din(desc_din),
    .bm(desc_bm),
    .dout(desc_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_DESC]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data(desc_rdata),
    .bist_read_done(mbist_read_done[MACRO_DESC]),
    .bist_fail_now(mbist_fail_now[MACRO_DESC]),
    .bist_fail(mbist_failed[MACRO_DESC])
  );

  wfg_sram_256x32 u_code_ram (
    .clk(clk_core),
    .en(code_en),
    .we(code_we),
    .addr(code_addr),
    .din(code_din),
    .bm(code_bm),
    .dout(code_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_CODE]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data(code_rdata),
    .bist_read_done(mbist_read_done[MACRO_CODE]),
    .bist_fail_now(mbist_fail_now[MACRO_CODE]),
    .bist_fail(mbist_failed[MACRO_CODE])
  );

  // sequencer
  logic mt_valid;
  logic mt_active;
  logic [3:0] mt_tag;
  logic [11:0] mt_ramp;
  logic mt_first;
  logic mt_code;
  logic [1:0] mt_channel;
  logic [3:0] mt_beam;
  logic sq_pulse_start;
  logic sq_learn;
  logic [1:0] sq_channel;
  logic [22:0] sq_length;
  logic sq_drop;

  wfg_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .local_time(local_time),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .cfg_start_time(cfg_start_time),
    .cfg_lfsr_seed(cfg_lfsr_seed),
    .desc_en(desc_en),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_din(desc_din),
    .desc_bm(desc_bm),
    .desc_dout(desc_dout),
    .code_en(code_en),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_din(code_din),
    .code_bm(code_bm),
    .code_dout(code_dout),
    .tbl_we(tbl_we),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .desc_req(desc_req),
    .desc_ack(desc_ack),
    .desc_err(desc_err),
    .desc_rdata(desc_rdata),
    .code_req(code_req),
    .code_ack(code_ack),
    .code_err(code_err),
    .code_rdata(code_rdata),
    .mbist_busy(mbist_busy),
    .desc_bist_read(mbist_read_done[MACRO_DESC]),
    .code_bist_read(mbist_read_done[MACRO_CODE]),
    .sq_arm(sq_arm),
    .mt_valid(mt_valid),
    .mt_active(mt_active),
    .mt_tag(mt_tag),
    .mt_ramp(mt_ramp),
    .mt_first(mt_first),
    .mt_code(mt_code),
    .mt_channel(mt_channel),
    .mt_beam(mt_beam),
    .sq_pulse_start(sq_pulse_start),
    .sq_learn(sq_learn),
    .sq_channel(sq_channel),
    .sq_length(sq_length),
    .sq_drop(sq_drop),
    .st_running(st_running),
    .st_armed(st_armed),
    .st_in_pulse(st_in_pulse),
    .st_desc_index(st_desc_index),
    .ev_arm_late(ev_arm_late),
    .ev_arm_refused(ev_arm_refused)
  );

  // carrier NCOs
  logic [PHASE_WIDTH-1:0] nco_carrier0;
  logic [PHASE_WIDTH-1:0] nco_carrier1;
  logic [PHASE_WIDTH-1:0] nco_carrier2;
  logic [PHASE_WIDTH-1:0] nco_carrier3;

  wfg_nco u_nco0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .freq_shadow(cfg_freq0),
    .carrier(nco_carrier0)
  );

  wfg_nco u_nco1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .freq_shadow(cfg_freq1),
    .carrier(nco_carrier1)
  );

  wfg_nco u_nco2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .freq_shadow(cfg_freq2),
    .carrier(nco_carrier2)
  );

  wfg_nco u_nco3 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .freq_shadow(cfg_freq3),
    .carrier(nco_carrier3)
  );

  // envelope
  logic ev_valid;
  logic ev_active;
  logic [3:0] ev_tag;
  logic [15:0] ev_env;
  logic [PHASE_WIDTH-1:0] ev_carrier;
  logic ev_code;

  wfg_envelope u_envelope (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_env_level(cfg_env_level),
    .cfg_env_step(cfg_env_step),
    .mt_valid(mt_valid),
    .mt_active(mt_active),
    .mt_tag(mt_tag),
    .mt_ramp(mt_ramp),
    .mt_code(mt_code),
    .mt_channel(mt_channel),
    .nco_carrier0(nco_carrier0),
    .nco_carrier1(nco_carrier1),
    .nco_carrier2(nco_carrier2),
    .nco_carrier3(nco_carrier3),
    .ev_valid(ev_valid),
    .ev_active(ev_active),
    .ev_tag(ev_tag),
    .ev_env(ev_env),
    .ev_carrier(ev_carrier),
    .ev_code(ev_code)
  );

  // south row: coefficient and steering tables
  logic steer_en;
  logic steer_we;
  logic [7:0] steer_addr;
  logic [63:0] steer_din;
  logic [63:0] steer_bm;
  logic [63:0] steer_dout;
  logic coef0_en;
  logic coef0_we;
  logic [5:0] coef0_addr;
  logic [63:0] coef0_din;
  logic [63:0] coef0_bm;
  logic [63:0] coef0_dout;
  logic coef1_en;
  logic coef1_we;
  logic [5:0] coef1_addr;
  logic [63:0] coef1_din;
  logic [63:0] coef1_bm;
  logic [63:0] coef1_dout;
  logic [3:0][15:0] fd_steer;
  logic [3:0][15:0] fd_coef_re;
  logic [3:0][15:0] fd_coef_im;

  wfg_sram_64x64 u_coef_ram0 (
    .clk(clk_core),
    .en(coef0_en),
    .we(coef0_we),
    .addr(coef0_addr),
    .din(coef0_din),
    .bm(coef0_bm),
    .dout(coef0_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_COEF0]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data({fd_coef_im[1], fd_coef_re[1], fd_coef_im[0], fd_coef_re[0]}),
    .bist_read_done(mbist_read_done[MACRO_COEF0]),
    .bist_fail_now(mbist_fail_now[MACRO_COEF0]),
    .bist_fail(mbist_failed[MACRO_COEF0])
  );

  wfg_sram_256x64 u_steer_ram (
    .clk(clk_core),
    .en(steer_en),
    .we(steer_we),
    .addr(steer_addr),
    .din(steer_din),
    .bm(steer_bm),
    .dout(steer_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_STEER]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data(fd_steer),
    .bist_read_done(mbist_read_done[MACRO_STEER]),
    .bist_fail_now(mbist_fail_now[MACRO_STEER]),
    .bist_fail(mbist_failed[MACRO_STEER])
  );

  wfg_sram_64x64 u_coef_ram1 (
    .clk(clk_core),
    .en(coef1_en),
    .we(coef1_we),
    .addr(coef1_addr),
    .din(coef1_din),
    .bm(coef1_bm),
    .dout(coef1_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_COEF1]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data({fd_coef_im[3], fd_coef_re[3], fd_coef_im[2], fd_coef_re[2]}),
    .bist_read_done(mbist_read_done[MACRO_COEF1]),
    .bist_fail_now(mbist_fail_now[MACRO_COEF1]),
    .bist_fail(mbist_failed[MACRO_COEF1])
  );

  // feeder
  logic fd_valid;
  logic [3:0] fd_tag;
  logic [PHASE_WIDTH-1:0] fd_carrier;
  logic fd_code;
  logic [15:0] fd_env;
  logic [3:0] fd_ref_slot;
  logic [3:0][15:0] tile_ref_i;
  logic [3:0][15:0] tile_ref_q;

  logic [5:0] ln_element;
  logic lr_valid;
  logic [15:0] lr_i;
  logic [15:0] lr_q;
  logic lc_valid;
  logic [1:0] lc_channel;
  logic [15:0] lc_re;
  logic [15:0] lc_im;
  logic cw_valid;
  logic [1:0] cw_channel;
  logic [5:0] cw_element;
  logic lu_req;
  logic lu_pending;
  logic [1:0] lu_channel;
  logic [5:0] lu_element;
  logic [15:0] lu_re;
  logic [15:0] lu_im;
  logic lu_ack;

  wfg_feeder u_feeder (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mt_valid(mt_valid),
    .mt_active(mt_active),
    .mt_tag(mt_tag),
    .mt_first(mt_first),
    .mt_channel(mt_channel),
    .mt_beam(mt_beam),
    .ev_valid(ev_valid),
    .ev_active(ev_active),
    .ev_tag(ev_tag),
    .ev_env(ev_env),
    .ev_carrier(ev_carrier),
    .ev_code(ev_code),
    .fd_valid(fd_valid),
    .fd_tag(fd_tag),
    .fd_carrier(fd_carrier),
    .fd_code(fd_code),
    .fd_env(fd_env),
    .fd_ref_slot(fd_ref_slot),
    .fd_steer(fd_steer),
    .fd_coef_re(fd_coef_re),
    .fd_coef_im(fd_coef_im),
    .tile_ref_i(tile_ref_i),
    .tile_ref_q(tile_ref_q),
    .steer_en(steer_en),
    .steer_we(steer_we),
    .steer_addr(steer_addr),
    .steer_din(steer_din),
    .steer_bm(steer_bm),
    .steer_dout(steer_dout),
    .coef0_en(coef0_en),
    .coef0_we(coef0_we),
    .coef0_addr(coef0_addr),
    .coef0_din(coef0_din),
    .coef0_bm(coef0_bm),
    .coef0_dout(coef0_dout),
    .coef1_en(coef1_en),
    .coef1_we(coef1_we),
    .coef1_addr(coef1_addr),
    .coef1_din(coef1_din),
    .coef1_bm(coef1_bm),
    .coef1_dout(coef1_dout),
    .tbl_we(tbl_we),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .steer_req(steer_req),
    .steer_ack(steer_ack),
    .steer_err(steer_err),
    .steer_rdata(steer_rdata),
    .coef_req(coef_req),
    .coef_ack(coef_ack),
    .coef_err(coef_err),
    .coef_rdata(coef_rdata),
    .steer_bist_read(mbist_read_done[MACRO_STEER]),
    .coef0_bist_read(mbist_read_done[MACRO_COEF0]),
    .coef1_bist_read(mbist_read_done[MACRO_COEF1]),
    .feed_busy(feed_busy),
    .ln_element(ln_element),
    .lr_valid(lr_valid),
    .lr_i(lr_i),
    .lr_q(lr_q),
    .lc_valid(lc_valid),
    .lc_channel(lc_channel),
    .lc_re(lc_re),
    .lc_im(lc_im),
    .cw_valid(cw_valid),
    .cw_channel(cw_channel),
    .cw_element(cw_element),
    .lu_req(lu_req),
    .lu_pending(lu_pending),
    .lu_channel(lu_channel),
    .lu_element(lu_element),
    .lu_re(lu_re),
    .lu_im(lu_im),
    .lu_ack(lu_ack)
  );

  // north row: reference delay and capture tables
  logic refdly_en;
  logic refdly_we;
  logic [7:0] refdly_addr;
  logic [31:0] refdly_din;
  logic [31:0] refdly_bm;
  logic [31:0] refdly_dout;
  logic capture_en;
  logic capture_we;
  logic [7:0] capture_addr;
  logic [31:0] capture_din;
  logic [31:0] capture_bm;
  logic [31:0] capture_dout;
  logic [31:0] ln_reference;

  wfg_sram_256x32 u_refdly_ram (
    .clk(clk_core),
    .en(refdly_en),
    .we(refdly_we),
    .addr(refdly_addr),
    .din(refdly_din),
    .bm(refdly_bm),
    .dout(refdly_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_REFDLY]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data(ln_reference),
    .bist_read_done(mbist_read_done[MACRO_REFDLY]),
    .bist_fail_now(mbist_fail_now[MACRO_REFDLY]),
    .bist_fail(mbist_failed[MACRO_REFDLY])
  );

  wfg_sram_256x32 u_capture_ram (
    .clk(clk_core),
    .en(capture_en),
    .we(capture_we),
    .addr(capture_addr),
    .din(capture_din),
    .bm(capture_bm),
    .dout(capture_dout),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .bist_select(mbist_select[MACRO_CAPTURE]),
    .bist_address(bist_address),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_background(bist_background),
    .bist_polarity(bist_polarity),
    .bist_mask(bist_mask),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .check_data(cap_rdata),
    .bist_read_done(mbist_read_done[MACRO_CAPTURE]),
    .bist_fail_now(mbist_fail_now[MACRO_CAPTURE]),
    .bist_fail(mbist_failed[MACRO_CAPTURE])
  );

  // learner
  wfg_learner u_learner (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .local_time(local_time),
    .next_time(next_time),
    .cfg_learn_element(cfg_learn_element),
    .cfg_learn_shift(cfg_learn_shift),
    .cfg_lb_delay(cfg_lb_delay),
    .sq_pulse_start(sq_pulse_start),
    .sq_learn(sq_learn),
    .sq_channel(sq_channel),
    .sq_length(sq_length),
    .sq_drop(sq_drop),
    .ln_element(ln_element),
    .lr_valid(lr_valid),
    .lr_i(lr_i),
    .lr_q(lr_q),
    .lc_valid(lc_valid),
    .lc_channel(lc_channel),
    .lc_re(lc_re),
    .lc_im(lc_im),
    .cw_valid(cw_valid),
    .cw_channel(cw_channel),
    .cw_element(cw_element),
    .lu_req(lu_req),
    .lu_pending(lu_pending),
    .lu_channel(lu_channel),
    .lu_element(lu_element),
    .lu_re(lu_re),
    .lu_im(lu_im),
    .lu_ack(lu_ack),
    .lb_i(lb_i),
    .lb_q(lb_q),
    .lb_valid(lb_valid),
    .refdly_en(refdly_en),
    .refdly_we(refdly_we),
    .refdly_addr(refdly_addr),
    .refdly_din(refdly_din),
    .refdly_bm(refdly_bm),
    .refdly_dout(refdly_dout),
    .capture_en(capture_en),
    .capture_we(capture_we),
    .capture_addr(capture_addr),
    .capture_din(capture_din),
    .capture_bm(capture_bm),
    .capture_dout(capture_dout),
    .mbist_busy(mbist_busy),
    .mbist_start(mbist_start),
    .refdly_bist_read(mbist_read_done[MACRO_REFDLY]),
    .capture_bist_read(mbist_read_done[MACRO_CAPTURE]),
    .ln_reference(ln_reference),
    .ln_quiet(ln_quiet),
    .tbl_index(tbl_index),
    .cap_req(cap_req),
    .cap_ack(cap_ack),
    .cap_err(cap_err),
    .cap_rdata(cap_rdata),
    .st_learn_pending(st_learn_pending),
    .ev_learn_done(ev_learn_done),
    .ev_learn_skipped(ev_learn_skipped),
    .ev_learn_cancelled(ev_learn_cancelled)
  );

  // sample tiles, west to east
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][1:0] tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  wfg_tile u_tile0 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .fd_valid(fd_valid),
    .fd_tag(fd_tag),
    .fd_carrier(fd_carrier),
    .fd_steer(fd_steer[0]),
    .fd_code(fd_code),
    .fd_env(fd_env),
    .fd_coef_re(fd_coef_re[0]),
    .fd_coef_im(fd_coef_im[0]),
    .fd_ref_slot(fd_ref_slot),
    .smp_i(smp0_i),
    .smp_q(smp0_q),
    .smp_tag(smp0_tag),
    .smp_valid(smp0_valid),
    .ref_i(tile_ref_i[0]),
    .ref_q(tile_ref_q[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[0])
  );

  wfg_tile u_tile1 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .fd_valid(fd_valid),
    .fd_tag(fd_tag),
    .fd_carrier(fd_carrier),
    .fd_steer(fd_steer[1]),
    .fd_code(fd_code),
    .fd_env(fd_env),
    .fd_coef_re(fd_coef_re[1]),
    .fd_coef_im(fd_coef_im[1]),
    .fd_ref_slot(fd_ref_slot),
    .smp_i(smp1_i),
    .smp_q(smp1_q),
    .smp_tag(smp1_tag),
    .smp_valid(smp1_valid),
    .ref_i(tile_ref_i[1]),
    .ref_q(tile_ref_q[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[1])
  );

  wfg_tile u_tile2 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .fd_valid(fd_valid),
    .fd_tag(fd_tag),
    .fd_carrier(fd_carrier),
    .fd_steer(fd_steer[2]),
    .fd_code(fd_code),
    .fd_env(fd_env),
    .fd_coef_re(fd_coef_re[2]),
    .fd_coef_im(fd_coef_im[2]),
    .fd_ref_slot(fd_ref_slot),
    .smp_i(smp2_i),
    .smp_q(smp2_q),
    .smp_tag(smp2_tag),
    .smp_valid(smp2_valid),
    .ref_i(tile_ref_i[2]),
    .ref_q(tile_ref_q[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[2])
  );

  wfg_tile u_tile3 (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .fd_valid(fd_valid),
    .fd_tag(fd_tag),
    .fd_carrier(fd_carrier),
    .fd_steer(fd_steer[3]),
    .fd_code(fd_code),
    .fd_env(fd_env),
    .fd_coef_re(fd_coef_re[3]),
    .fd_coef_im(fd_coef_im[3]),
    .fd_ref_slot(fd_ref_slot),
    .smp_i(smp3_i),
    .smp_q(smp3_q),
    .smp_tag(smp3_tag),
    .smp_valid(smp3_valid),
    .ref_i(tile_ref_i[3]),
    .ref_q(tile_ref_q[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(2'b00),
    .scan_out(tile_scan_out[3])
  );

endmodule
