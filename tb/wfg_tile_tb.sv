`timescale 1ns/1ps

// Sample tile testbench: plays tests/cases/tile_NAME.stim and checks every cycle against tile_NAME.exp
module wfg_tile_tb;

  localparam int DEPTH = 16384;
  localparam int SHOWN_MISMATCHES = 20;
  localparam int WATCHDOG_MARGIN = 200;
  localparam real DRIVE_NS = 1.0;
  localparam real LATE_NS = 0.5;

  // expected check flags
  localparam int CHECK_SAMPLE = 0;
  localparam int CHECK_REFERENCE = 1;
  localparam int CHECK_TAG = 2;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;

  logic fd_valid = 1'b0;
  logic [3:0] fd_tag = '0;
  logic [17:0] fd_carrier = '0;
  logic [15:0] fd_steer = '0;
  logic fd_code = 1'b0;
  logic [15:0] fd_env = '0;
  logic [15:0] fd_coef_re = '0;
  logic [15:0] fd_coef_im = '0;
  logic [3:0] fd_ref_slot = '0;

  wire [15:0] smp_i;
  wire [15:0] smp_q;
  wire [3:0] smp_tag;
  wire smp_valid;
  wire [15:0] ref_i;
  wire [15:0] ref_q;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [1:0] scan_in = '0;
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

  // vectors
  // A stimulus word holds reset, valid, tag, carrier, steer, code, env, coef_re, coef_im and ref_slot
  // for one cycle; an expected word holds the check flags, valid, tag, i, q, ref_i and ref_q.
  logic [103:0] stim_mem [DEPTH];
  logic [75:0] exp_mem [DEPTH];
  string test_name = "";
  int cycles = 0;
  bit loaded = 1'b0;
  real period_ns = 7.2727;

  int mismatches = 0;
  int samples_checked = 0;
  int references_checked = 0;
  int valid_seen = 0;
  bit finished = 1'b0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES)
      $display("MISMATCH %s", text);
  endfunction

  task automatic finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      mismatch(reason);
    if (mismatches > SHOWN_MISMATCHES)
      $display("%0d more mismatches not shown", mismatches - SHOWN_MISMATCHES);
    $display("test %s: %0d cycles, %0d samples (%0d valid) and %0d reference cycles checked, %0d mismatches",
             test_name, cycles, samples_checked, valid_seen, references_checked, mismatches);
    $display("FIGURE cycles %0d", cycles);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic load_vectors();
    string base;
    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("no +test=NAME given");
      return;
    end
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      finish_run("+period_ns must be positive");
      return;
    end

    for (int index = 0; index < DEPTH; index++) begin
      stim_mem[index] = '1;
      exp_mem[index] = '1;
    end
    base = {"tests/cases/tile_", test_name};
    $readmemh({base, ".stim"}, stim_mem);
    $readmemh({base, ".exp"}, exp_mem);

    // an all-ones word lies outside both formats and marks the end
    while (cycles < DEPTH && stim_mem[cycles] !== '1)
      cycles++;
    if (cycles == 0) begin
      finish_run($sformatf("%s.stim holds no cycles", base));
      return;
    end
    if (exp_mem[cycles - 1] === '1 || (cycles < DEPTH && exp_mem[cycles] !== '1)) begin
      finish_run($sformatf("%s.exp does not hold %0d cycles", base, cycles));
      return;
    end
    $display("test %s: %0d cycles, clk_core %0.4f ns", test_name, cycles, period_ns);
    loaded = 1'b1;
  endtask

  // clock
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(period_ns * real'(cycles + WATCHDOG_MARGIN));
    finish_run($sformatf("watchdog: no end after %0d cycles", cycles + WATCHDOG_MARGIN));
  end

  task automatic drive(int cycle);
    logic [103:0] word;
    word = stim_mem[cycle];
    rst_core_n = !word[100];
    fd_valid = word[96];
    fd_tag = word[95:92];
    fd_carrier = word[89:72];
    fd_steer = word[71:56];
    fd_code = word[52];
    fd_env = word[51:36];
    fd_coef_re = word[35:20];
    fd_coef_im = word[19:4];
    fd_ref_slot = word[3:0];
  endtask

  function automatic string sample_text(logic valid, logic [3:0] tag, logic [15:0] i, logic [15:0] q);
    return $sformatf("valid %0d tag %0d i %0d q %0d", valid, tag, $signed(i), $signed(q));
  endfunction

  // Outputs of a cycle are read twice, at the falling edge and just before the next rising edge, so
  // that a register that takes the wrong clock edge shows.
  task automatic check(int cycle, bit late);
    logic [75:0] word;
    logic [3:0] flags;
    word = exp_mem[cycle];
    flags = word[75:72];
    if (flags[CHECK_SAMPLE]) begin
      samples_checked += int'(late);
      if (smp_valid !== word[68] || (flags[CHECK_TAG] && smp_tag !== word[67:64]) || smp_i !== word[63:48] ||
          smp_q !== word[47:32])
        mismatch($sformatf("cycle %0d: sample %s, expected %s", cycle, sample_text(smp_valid, smp_tag, smp_i, smp_q),
                           sample_text(word[68], word[67:64], word[63:48], word[47:32])));
      if (late && smp_valid === 1'b1)
        valid_seen++;
    end
    if (flags[CHECK_REFERENCE]) begin
      references_checked += int'(late);
      if (ref_i !== word[31:16] || ref_q !== word[15:0])
        mismatch($sformatf("cycle %0d: reference i %0d q %0d, expected i %0d q %0d", cycle, $signed(ref_i),
                           $signed(ref_q), $signed(word[31:16]), $signed(word[15:0])));
    end
  endtask

  initial begin
    load_vectors();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #(DRIVE_NS);
      drive(cycle);
      @(negedge clk_core);
      check(cycle, 1'b0);
      #(period_ns / 2.0 - LATE_NS);
      check(cycle, 1'b1);
    end
    @(posedge clk_core);
    finish_run("");
  end

endmodule
