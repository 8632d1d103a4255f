`timescale 1ns/1ps

// Four-state reset check: no output may be unknown once reset has acted
module xreset_tb;

  localparam realtime APB_PERIOD = 20ns;
  localparam realtime APB_PHASE = 3.1ns;
  localparam realtime RESET_START = 5ns;
  localparam realtime RESET_LENGTH = 120ns;
  localparam int RUN_CYCLES = 400;
  localparam int SHOWN_FAULTS = 10;

  // Outputs are judged from two APB cycles after the reset edge on. That gives every
  // asynchronous clear and the two-cycle sync pass-through time to act.
  localparam realtime SETTLE = 2 * APB_PERIOD;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic judging = 1'b0;

  real core_period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("XRESET FAIL: no positive +period_ns given");
      $fatal(1, "no clk_core period");
    end
    forever #(core_period_ns / 2) clk_core = ~clk_core;
  end

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // idle test inputs
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

`ifdef LEVEL_TILE

  // tile
  logic fd_valid = 1'b0;
  logic [3:0] fd_tag = '0;
  logic [17:0] fd_carrier = '0;
  logic [15:0] fd_steer = '0;
  logic fd_code = 1'b0;
  logic [15:0] fd_env = '0;
  logic [15:0] fd_coef_re = '0;
  logic [15:0] fd_coef_im = '0;
  logic [3:0] fd_ref_slot = '0;
  logic [1:0] scan_in = '0;

  wire [15:0] smp_i;
  wire [15:0] smp_q;
  wire [3:0] smp_tag;
  wire smp_valid;
  wire [15:0] ref_i;
  wire [15:0] ref_q;
  wire [1:0] scan_out;

  wfg_tile dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fd_valid(fd_valid),
    .fd_tag(fd_tag),
    .fd_carrier(fd_carrier),
    .fd_steer(fd_steer),
    .fd_code(fd_code),
    .fd_env(fd_env),
    .fd_coef_re(fd_coef_re),
    .fd_coef_im(fd_coef_im),
    .fd_ref_slot(fd_ref_slot),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_tag(smp_tag),
    .smp_valid(smp_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`else

  // top
  logic [47:0] sync_in_time = '0;
  logic sync_in_strobe = 1'b0;
  logic [3:0] sync_in_cmd = '0;
  logic [15:0] lb_i = '0;
  logic [15:0] lb_q = '0;
  logic lb_valid = 1'b0;
  logic [15:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [8:0] scan_in = '0;
  logic [1:0] pos_strap = '0;

  wire [47:0] sync_out_time;
  wire sync_out_strobe;
  wire [3:0] sync_out_cmd;
  wire [15:0] smp0_i, smp1_i, smp2_i, smp3_i;
  wire [15:0] smp0_q, smp1_q, smp2_q, smp3_q;
  wire [3:0] smp0_tag, smp1_tag, smp2_tag, smp3_tag;
  wire smp0_valid, smp1_valid, smp2_valid, smp3_valid;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [8:0] scan_out;

  arauca_wfg dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .sync_in_time(sync_in_time),
    .sync_in_strobe(sync_in_strobe),
    .sync_in_cmd(sync_in_cmd),
    .sync_out_time(sync_out_time),
    .sync_out_strobe(sync_out_strobe),
    .sync_out_cmd(sync_out_cmd),
    .smp0_i(smp0_i),
    .smp0_q(smp0_q),
    .smp0_tag(smp0_tag),
    .smp0_valid(smp0_valid),
    .smp1_i(smp1_i),
    .smp1_q(smp1_q),
    .smp1_tag(smp1_tag),
    .smp1_valid(smp1_valid),
    .smp2_i(smp2_i),
    .smp2_q(smp2_q),
    .smp2_tag(smp2_tag),
    .smp2_valid(smp2_valid),
    .smp3_i(smp3_i),
    .smp3_q(smp3_q),
    .smp3_tag(smp3_tag),
    .smp3_valid(smp3_valid),
    .lb_i(lb_i),
    .lb_q(lb_q),
    .lb_valid(lb_valid),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pos_strap(pos_strap)
  );

  // array time, driven away from the sampling edge
  always @(negedge clk_core) begin
    sync_in_time <= sync_in_time + 1'b1;
  end

`endif

  // checks
  int faults = 0;
  int judged = 0;

  task automatic judge(string name, logic [63:0] value, bit must_be_zero);
    judged++;
    if ($isunknown(value) || (must_be_zero && value != '0)) begin
      faults++;
      if (faults <= SHOWN_FAULTS) begin
        $display("%t  %s = %0h%s", $realtime, name, value, $isunknown(value) ? " (unknown)" : " (not zero while invalid)");
      end
    end
  endtask

`ifdef LEVEL_TILE

  always @(negedge clk_core) begin
    if (judging) begin
      judge("smp_valid", smp_valid, 1'b0);
      judge("smp_i", smp_i, smp_valid !== 1'b1);
      judge("smp_q", smp_q, smp_valid !== 1'b1);
      judge("smp_tag", smp_tag, smp_valid !== 1'b1);
      judge("ref_i", ref_i, 1'b0);
      judge("ref_q", ref_q, 1'b0);
      judge("scan_out", scan_out, 1'b0);
    end
  end

`else

  always @(negedge clk_core) begin
    if (judging) begin
      judge("sync_out_strobe", sync_out_strobe, 1'b0);
      judge("sync_out_cmd", sync_out_cmd, 1'b0);
      judge("sync_out_time", sync_out_time, 1'b0);
      judge("smp0_valid", smp0_valid, 1'b0);
      judge("smp1_valid", smp1_valid, 1'b0);
      judge("smp2_valid", smp2_valid, 1'b0);
      judge("smp3_valid", smp3_valid, 1'b0);
      judge("smp0_i", smp0_i, smp0_valid !== 1'b1);
      judge("smp0_q", smp0_q, smp0_valid !== 1'b1);
      judge("smp0_tag", smp0_tag, smp0_valid !== 1'b1);
      judge("smp1_i", smp1_i, smp1_valid !== 1'b1);
      judge("smp1_q", smp1_q, smp1_valid !== 1'b1);
      judge("smp1_tag", smp1_tag, smp1_valid !== 1'b1);
      judge("smp2_i", smp2_i, smp2_valid !== 1'b1);
      judge("smp2_q", smp2_q, smp2_valid !== 1'b1);
      judge("smp2_tag", smp2_tag, smp2_valid !== 1'b1);
      judge("smp3_i", smp3_i, smp3_valid !== 1'b1);
      judge("smp3_q", smp3_q, smp3_valid !== 1'b1);
      judge("smp3_tag", smp3_tag, smp3_valid !== 1'b1);
      judge("scan_out", scan_out, 1'b0);
    end
  end

  always @(negedge clk_apb) begin
    if (judging) begin
      judge("apb_ready", apb_ready, 1'b0);
      judge("apb_slverr", apb_slverr, 1'b0);
      judge("apb_rdata", apb_rdata, 1'b0);
    end
  end

`endif

  // sequence
  task automatic run_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // both resets together, from the unknown start
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    fork
      begin
        #(SETTLE);
        judging = 1'b1;
      end
    join_none
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    run_core_cycles(RUN_CYCLES);

    // each reset alone
    #1.7ns;
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    run_core_cycles(RUN_CYCLES / 2);

    #2.9ns;
    rst_apb_n = 1'b0;
    #(RESET_LENGTH);
    rst_apb_n = 1'b1;
    run_core_cycles(RUN_CYCLES / 2);

    if (faults == 0) begin
      $display("XRESET PASS: %0d port values judged", judged);
    end else begin
      $display("XRESET FAIL: %0d of %0d port values unknown or wrong", faults, judged);
      $error("outputs unknown after reset");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $fatal(1, "watchdog");
  end

endmodule
