// APB3 slave on clk_apb and its crossing into the register bank on clk_core.
//
// Every access becomes one four-phase request into clk_core. Its address and write data stay in
// holding registers from the request until the acknowledge has been seen, and the core side keeps
// its read data and error flag still while its acknowledge is high, so only req, ack and a
// core-alive flag pass through synchronizers. Neither reset clears the held words, so a reset on
// one side never changes a word that the other side is sampling. While the core is in reset the
// alive flag is low and every access ends with apb_slverr at once.
module wfg_apb (
  input  logic clk_apb,
  input  logic rst_apb_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  output logic tbl_we,
  output logic [9:0] tbl_index,
  output logic [63:0] tbl_wdata,
  output logic desc_req,
  input  logic desc_ack,
  input  logic desc_err,
  input  logic [63:0] desc_rdata,
  output logic code_req,
  input  logic code_ack,
  input  logic code_err,
  input  logic [31:0] code_rdata,
  output logic steer_req,
  input  logic steer_ack,
  input  logic steer_err,
  input  logic [15:0] steer_rdata,
  output logic coef_req,
  input  logic coef_ack,
  input  logic coef_err,
  input  logic [31:0] coef_rdata,
  output logic cap_req,
  input  logic cap_ack,
  input  logic cap_err,
  input  logic [31:0] cap_rdata,

  output logic [47:0] cfg_start_time,
  output logic [31:0] cfg_lfsr_seed,
  output logic [15:0] cfg_env_level,
  output logic [15:0] cfg_env_step,
  output logic [31:0] cfg_freq0,
  output logic [31:0] cfg_freq1,
  output logic [31:0] cfg_freq2,
  output logic [31:0] cfg_freq3,
  output logic [5:0] cfg_learn_element,
  output logic [5:0] cfg_learn_shift,
  output logic [11:0] cfg_lb_delay,

  input  logic st_running,
  input  logic st_armed,
  input  logic st_in_pulse,
  input  logic [7:0] st_desc_index,
  input  logic st_learn_pending,
  input  logic [47:0] local_time,
  input  logic [1:0] pos_strap,

  input  logic ev_arm_late,
  input  logic ev_learn_done,
  input  logic ev_learn_skipped,
  input  logic ev_learn_cancelled,
  input  logic ev_arm_refused,

  input  logic scan_mode,
  input  logic sq_arm,
  input  logic feed_busy,
  input  logic ln_quiet,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_clear,
  input  logic [6:0] mbist_failed,
  input  logic [15:0] mbist_failure,
  output logic mbist_start,
  output logic [6:0] mbist_select
);

  // crossing signals
  logic bridge_req;
  logic [15:2] bridge_addr;
  logic bridge_write;
  logic [31:0] bridge_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_err;
  logic core_alive;

  // synchronized into clk_apb
  logic ack_seen;
  logic core_up;

  wfg_sync_cell u_ack_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(core_ack),
    .q(ack_seen)
  );

  wfg_sync_cell u_alive_sync (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .d(core_alive),
    .q(core_up)
  );

  // The alive synchronizer reads low for two cycles after the bridge leaves reset, whatever the
  // core does, so the bridge takes no access until it has filled.
  logic [1:0] warm;
  logic alive_known;

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      warm <= '0;
    end else begin
      warm <= {warm[0], 1'b1};
    end
  end

  assign alive_known = warm[1];

  // bridge state
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_CONFIRM,
    BRIDGE_RESPOND
  } bridge_state_t;

  bridge_state_t state;
  logic start;
  logic confirmed;
  logic response_err;

  // A request starts in the setup phase. It waits while the previous acknowledge is still high.
  assign start = (state == BRIDGE_IDLE) & apb_sel & alive_known & core_up & ~ack_seen;

  // The response is given two cycles after it was sampled, once core_up shows whether the core
  // was alive at that edge, and ends with apb_slverr otherwise. apb_rdata holds the read data
  // meanwhile. The core's held response has no reset, so a read that ends without apb_slverr
  // returns what the core answered.
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state <= BRIDGE_IDLE;
      bridge_req <= 1'b0;
      confirmed <= 1'b0;
      response_err <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          apb_rdata <= '0;
          if (apb_sel & alive_known & ~core_up) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= BRIDGE_RESPOND;
          end else if (start) begin
            bridge_req <= 1'b1;
            state <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (!core_up) begin
            bridge_req <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            state <= BRIDGE_RESPOND;
          end else if (ack_seen) begin
            bridge_req <= 1'b0;
            confirmed <= 1'b0;
            response_err <= core_err;
            apb_rdata <= core_rdata;
            state <= BRIDGE_CONFIRM;
          end
        end
        BRIDGE_CONFIRM: begin
          confirmed <= 1'b1;
          if (!core_up) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
            state <= BRIDGE_RESPOND;
          end else if (confirmed) begin
            apb_ready <= 1'b1;
            apb_slverr <= response_err;
            state <= BRIDGE_RESPOND;
          end
        end
        default: begin
          apb_rdata <= '0;
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Held from the request until its acknowledge. They have no reset: the core may take them at
  // the edge at which an APB reset falls, and a clear would reach each bit by its own path.
  always_ff @(posedge clk_apb) begin
    if (start) begin
      bridge_addr <= apb_addr[15:2];
      bridge_write <= apb_write;
      bridge_wdata <= apb_wdata;
    end
  end

  assert property (@(posedge clk_apb) disable iff (!rst_apb_n) apb_enable |-> apb_sel);

  // register bank
  wfg_regs u_regs (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req),
    .bridge_addr(bridge_addr),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_err(core_err),
    .core_alive(core_alive),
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
    .mbist_clear(mbist_clear),
    .mbist_failed(mbist_failed),
    .mbist_failure(mbist_failure),
    .mbist_start(mbist_start),
    .mbist_select(mbist_select)
  );

endmodule
