`timescale 1ns/1ps

// Top-level testbench: plays tests/cases/NAME.stim and checks the design against NAME.exp
module arauca_wfg_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int EXP_DEPTH = 65536;
  localparam int SHOWN_MISMATCHES = 20;
  localparam int SHOWN_UNKNOWNS = 20;
  localparam int LB_RING = 8192;
  localparam int MARK_DEPTH = 1024;
  localparam int LATENCY_LIMIT = 22;
  localparam longint LATENCY_SEARCH = 80;
  localparam longint APB_WAIT_CYCLES = 3000;
  localparam longint APB_ROOM_CYCLES = 200;
  localparam longint APB_LEAD_PS = 3000;

  // clk_apb runs 100 ppm slow, as a 50 MHz crystal may, so that it drifts against clk_core in every
  // run. At 150 MHz an exact 20 ns would be three core cycles and hold one phase for ever.
  localparam longint APB_HALF_PS = 10001;
  localparam longint START_RESET_PS = 200000;
  localparam longint FIRST_EDGE_PS = 10000;
  localparam longint DRIVE_PS = 1000;
  localparam longint END_MARGIN_CYCLES = 5000;
  localparam longint REGISTER_ACCESS_APB = 12;
  localparam longint TABLE_WAIT_CORE = 1024;
  localparam longint RESET_ACCESS_APB = 4;

  // stimulus kinds
  localparam logic [7:0] KIND_SYNC_CMD = 8'h01;
  localparam logic [7:0] KIND_SET_TIME = 8'h02;
  localparam logic [7:0] KIND_APB_WRITE = 8'h03;
  localparam logic [7:0] KIND_APB_READ = 8'h04;
  localparam logic [7:0] KIND_STRAP = 8'h05;
  localparam logic [7:0] KIND_LB_MODEL = 8'h06;
  localparam logic [7:0] KIND_RESET_CORE = 8'h07;
  localparam logic [7:0] KIND_RESET_APB = 8'h08;
  localparam logic [7:0] KIND_MARK_START = 8'h09;
  localparam logic [7:0] KIND_CHECK = 8'h0A;
  localparam logic [7:0] KIND_LB_RAW = 8'h0B;
  localparam logic [7:0] KIND_SCAN_MODE = 8'h0C;
  localparam logic [7:0] KIND_END = 8'h0F;

  // expected sample kinds
  localparam logic [7:0] KIND_EXACT = 8'h01;
  localparam logic [7:0] KIND_ZERO_RUN = 8'h02;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;

  // sync bus
  logic [47:0] sync_in_time = '0;
  logic sync_in_strobe = 1'b0;
  logic [3:0] sync_in_cmd = '0;
  wire [47:0] sync_out_time;
  wire sync_out_strobe;
  wire [3:0] sync_out_cmd;

  // sample streams
  wire [15:0] smp0_i, smp1_i, smp2_i, smp3_i;
  wire [15:0] smp0_q, smp1_q, smp2_q, smp3_q;
  wire [3:0] smp0_tag, smp1_tag, smp2_tag, smp3_tag;
  wire smp0_valid, smp1_valid, smp2_valid, smp3_valid;

  // loopback
  logic [15:0] lb_i = '0;
  logic [15:0] lb_q = '0;
  logic lb_valid = 1'b0;

  // APB
  logic [15:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  // scan and strap
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic [1:0] pos_strap = '0;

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

  wire [15:0] smp_i [4];
  wire [15:0] smp_q [4];
  wire [3:0] smp_tag [4];
  wire [3:0] smp_valid;

  assign smp_i[0] = smp0_i;
  assign smp_i[1] = smp1_i;
  assign smp_i[2] = smp2_i;
  assign smp_i[3] = smp3_i;
  assign smp_q[0] = smp0_q;
  assign smp_q[1] = smp1_q;
  assign smp_q[2] = smp2_q;
  assign smp_q[3] = smp3_q;
  assign smp_tag[0] = smp0_tag;
  assign smp_tag[1] = smp1_tag;
  assign smp_tag[2] = smp2_tag;
  assign smp_tag[3] = smp3_tag;
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};

  // vectors
  logic [127:0] stim_mem [STIM_DEPTH];
  logic [191:0] exp_mem [EXP_DEPTH];
  string test_name = "";
  int stim_count = 0;
  longint end_cycle = 0;
  bit loaded = 1'b0;

  function automatic longint stim_cycle(int index);
    return longint'(stim_mem[index][127:96]);
  endfunction

  function automatic logic [7:0] stim_kind(int index);
    return stim_mem[index][95:88];
  endfunction

  function automatic logic [87:0] stim_payload(int index);
    return stim_mem[index][87:0];
  endfunction

  function automatic longint exp_cycle(int index);
    return longint'(exp_mem[index][191:160]);
  endfunction

  function automatic logic [7:0] exp_kind(int index);
    return exp_mem[index][159:152];
  endfunction

  // time
  // Edge c lies at FIRST_EDGE_PS + c * period, rounded to the picosecond but never accumulated, so the
  // core and APB edges keep the phase that the vectors were made for over long runs. Edge 0 comes 10 ns
  // into the run to keep edges off time 0, and the start-up resets and clk_apb are timed from it.
  real period_ns = 7.2727;
  longint period_fs = 7272700;

  // The time goes through a real variable because the simulator truncates $realtime inside a cast.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic longint core_edge_ps(longint cycle);
    return FIRST_EDGE_PS + (cycle * period_fs + 500) / 1000;
  endfunction

  function automatic longint core_cycle_at(longint time_ps);
    longint cycle;
    if (time_ps < FIRST_EDGE_PS)
      return -1;
    cycle = (time_ps - FIRST_EDGE_PS) * 1000 / period_fs;
    while (cycle > 0 && core_edge_ps(cycle) > time_ps)
      cycle--;
    while (core_edge_ps(cycle + 1) <= time_ps)
      cycle++;
    return cycle;
  endfunction

  task automatic delay_ps(longint length);
    #(real'(length) / 1000.0);
  endtask

  // mismatches
  int mismatches = 0;
  int unknowns = 0;
  bit fourstate_on = 1'b0;
  bit finished = 1'b0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES && !finished)
      $display("MISMATCH %s", text);
  endfunction

  // sync bus state
  logic [47:0] time_value = '0;
  longint time_cycle = 0;
  logic [52:0] sync_sent [8];
  bit strobe_due = 1'b0;
  logic [3:0] cmd_due = '0;
  int passthrough_most = -1;

  function automatic logic [47:0] bus_time(longint cycle);
    return time_value + 48'(cycle - time_cycle);
  endfunction

  function automatic logic [47:0] local_time(longint cycle);
    return bus_time(cycle) + 48'({pos_strap, 1'b0}) - 48'd8;
  endfunction

  // comparison state
  bit check_on = 1'b1;

  // Outputs are judged only once the first core reset has acted, since the gate-level runs start
  // from a random or all-ones state.
  bit reset_seen = 1'b0;

  always @(negedge rst_core_n)
    reset_seen = 1'b1;
  int exp_next = 0;
  longint zero_run_start = 0;
  longint zero_run_end = 0;
  logic [3:0] zero_run_tag = '0;

  // loopback model
  bit lb_model_on = 1'b0;
  logic [5:0] lb_element = '0;
  longint lb_delay = 1;
  logic signed [15:0] lb_gain_re = '0;
  logic signed [15:0] lb_gain_im = '0;
  bit lb_ring_valid [LB_RING];
  logic [15:0] lb_ring_i [LB_RING];
  logic [15:0] lb_ring_q [LB_RING];
  bit lb_raw_due = 1'b0;
  logic [32:0] lb_raw_word = '0;

  // scan mode from SCAN_MODE records
  logic scan_mode_value = 1'b0;

  // reset observation
  int core_reset_samples = 0;
  longint apb_edges = 0;
  longint core_fall_ps = -1;
  longint core_rise_ps = -1;
  longint apb_reset_ps = -1;
  longint abandoned_until_ps = -1;
  bit table_cut = 1'b0;

  // figures
  longint valid_samples = 0;
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;
  int mark_count = 0;
  int mark_oldest = 0;
  logic [47:0] mark_time [MARK_DEPTH];
  logic [63:0] mark_found [MARK_DEPTH];
  bit mark_open [MARK_DEPTH];
  int latency_seen = -1;

  // APB master state, shared with the core side for the room rule
  int apb_open_index = -1;
  longint apb_open_since = 0;
  bit apb_open_late = 1'b0;
  bit apb_done = 1'b0;

  function automatic logic [15:0] scale_q14(longint value);
    longint magnitude;
    longint result;
    magnitude = value < 0 ? -value : value;
    result = (magnitude + 8192) >>> 14;
    if (value < 0)
      result = -result;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return 16'(result);
  endfunction

  function automatic string sample_text(logic valid, logic [3:0] tag, logic [15:0] i, logic [15:0] q);
    return $sformatf("valid %0d tag %0d i %0d q %0d", valid, tag, $signed(i), $signed(q));
  endfunction

  // load vectors
  task automatic load_vectors();
    string base;
    int exp_count;
    bit found;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("no +test=NAME given");
      return;
    end
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      finish_run("+period_ns must be positive");
      return;
    end
    period_fs = longint'(period_ns * 1000000.0);

    for (int index = 0; index < STIM_DEPTH; index++)
      stim_mem[index] = '1;
    for (int index = 0; index < EXP_DEPTH; index++)
      exp_mem[index] = '1;
    for (int index = 0; index < LB_RING; index++)
      lb_ring_valid[index] = 1'b0;

    base = {"tests/cases/", test_name};
    $readmemh({base, ".stim"}, stim_mem);
    $readmemh({base, ".exp"}, exp_mem);

    found = 1'b0;
    for (int index = 0; index < STIM_DEPTH && !found; index++) begin
      if (stim_kind(index) == KIND_END) begin
        found = 1'b1;
        stim_count = index + 1;
        end_cycle = stim_cycle(index);
      end
      else if (stim_mem[index] === '1) begin
        break;
      end
    end
    if (!found) begin
      finish_run($sformatf("%s.stim has no END record within %0d records", base, STIM_DEPTH));
      return;
    end

    found = 1'b0;
    for (int index = 0; index < EXP_DEPTH && !found; index++) begin
      if (exp_mem[index] == '0) begin
        found = 1'b1;
        exp_count = index;
      end
      else if (exp_mem[index] === '1) begin
        break;
      end
    end
    if (!found) begin
      finish_run($sformatf("%s.exp has no closing record within %0d records", base, EXP_DEPTH));
      return;
    end

    // the first SET_TIME also gives the bus time of the cycles before it
    for (int index = 0; index < stim_count; index++) begin
      if (stim_kind(index) == KIND_SET_TIME) begin
        time_value = stim_payload(index)[47:0];
        time_cycle = stim_cycle(index);
        break;
      end
    end

    // a strap at cycle 0 stands from time 0, as a static strap does
    for (int index = 0; index < stim_count && stim_cycle(index) == 0; index++)
      if (stim_kind(index) == KIND_STRAP)
        pos_strap = stim_payload(index)[1:0];

    $display("test %s: %0d stimulus and %0d expected records, end at cycle %0d, clk_core %0.4f ns",
             test_name, stim_count, exp_count, end_cycle, period_ns);
    loaded = 1'b1;
  endtask

  // end of run
  task automatic finish_run(string reason);
    if (finished)
      return;
    if (reason != "")
      mismatch(reason);
    if (test_name == "workload" && reason == "") begin
      if (first_valid_cycle >= 0)
        $display("FIGURE samples_per_cycle %0.3f",
                 real'(valid_samples) / real'(last_valid_cycle - first_valid_cycle + 1));
      if (latency_seen >= 0)
        $display("FIGURE start_latency_cycles %0d", latency_seen);
      if (passthrough_most >= 0)
        $display("FIGURE sync_passthrough_cycles %0d", passthrough_most);
    end
    if (mismatches > SHOWN_MISMATCHES)
      $display("%0d more mismatches not shown", mismatches - SHOWN_MISMATCHES);
    $display("test %s: %0d mismatches", test_name, mismatches);
    if (fourstate_on) begin
      if (unknowns > SHOWN_UNKNOWNS)
        $display("%0d more unknown outputs not shown", unknowns - SHOWN_UNKNOWNS);
      $display("test %s: %0d unknown outputs", test_name, unknowns);
    end
    finished = 1'b1;
    if (mismatches == 0 && unknowns == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    wait (loaded);
    for (longint cycle = 0; ; cycle++) begin
      delay_ps(core_edge_ps(cycle) - now_ps());
      clk_core = 1'b1;
      delay_ps((core_edge_ps(cycle + 1) - core_edge_ps(cycle)) / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    wait (loaded);
    delay_ps(FIRST_EDGE_PS + APB_LEAD_PS);
    forever begin
      clk_apb = 1'b1;
      delay_ps(APB_HALF_PS);
      clk_apb = 1'b0;
      delay_ps(APB_HALF_PS);
    end
  end

  // start-up resets
  // Both resets fall only after two edges of each clock, once the reset synchronizers hold 1, so that
  // their outputs fall too and registers behind a closed clock gate still see the assertion.
  initial begin
    delay_ps(40000);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    delay_ps(FIRST_EDGE_PS + START_RESET_PS - 40000);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
  end

  // watchdog on the whole run
  initial begin
    wait (loaded);
    delay_ps(core_edge_ps(end_cycle + END_MARGIN_CYCLES));
    finish_run($sformatf("watchdog: no end after %0d cycles", end_cycle + END_MARGIN_CYCLES));
  end

  task automatic pulse_reset(bit core, longint offset, longint length);
    fork
      begin
        delay_ps(offset);
        if (core)
          rst_core_n = 1'b0;
        else
          rst_apb_n = 1'b0;
        delay_ps(length);
        if (core)
          rst_core_n = 1'b1;
        else
          rst_apb_n = 1'b1;
      end
    join_none
  endtask

  // outputs of one core cycle, sampled at the next rising edge
  task automatic observe(longint cycle);
    logic [3:0] valid;
    logic [3:0] tag [4];
    logic [15:0] i [4];
    logic [15:0] q [4];
    logic [52:0] sync_seen;
    logic [47:0] now_local;
    bit have_exact;
    int exact_index;

    valid = smp_valid;
    for (int n = 0; n < 4; n++) begin
      tag[n] = smp_tag[n];
      i[n] = smp_i[n];
      q[n] = smp_q[n];
    end
    sync_seen = {sync_out_time, sync_out_strobe, sync_out_cmd};
    now_local = local_time(cycle);

    // unknown control outputs
    if (reset_seen && cycle >= 2 && $isunknown({valid, sync_out_strobe}))
      mismatch($sformatf("cycle %0d: smp valid %b sync_out_strobe %b unknown", cycle, valid, sync_out_strobe));

    // core reset clears the streams within one cycle
    core_reset_samples = rst_core_n ? 0 : core_reset_samples + 1;
    if (core_reset_samples >= 2)
      for (int n = 0; n < 4; n++)
        if (valid[n] !== 1'b0 || tag[n] !== '0 || i[n] !== '0 || q[n] !== '0)
          mismatch($sformatf("cycle %0d smp%0d in core reset: %s", cycle, n, sample_text(valid[n], tag[n], i[n], q[n])));

    // invalid samples are zero
    for (int n = 0; n < 4; n++)
      if (reset_seen && valid[n] === 1'b0 && (i[n] !== '0 || q[n] !== '0))
        mismatch($sformatf("cycle %0d smp%0d invalid but not zero: %s", cycle, n, sample_text(valid[n], tag[n], i[n], q[n])));

    // sync pass-through
    if (cycle >= 2 && sync_seen !== sync_sent[(cycle - 2) % 8])
      mismatch($sformatf("cycle %0d sync_out time %h strobe %b cmd %h, expected time %h strobe %b cmd %h", cycle,
                         sync_out_time, sync_out_strobe, sync_out_cmd, sync_sent[(cycle - 2) % 8][52:5],
                         sync_sent[(cycle - 2) % 8][4], sync_sent[(cycle - 2) % 8][3:0]));
    if (cycle >= 8)
      for (int delay = 0; delay < 8; delay++)
        if (sync_seen === sync_sent[(cycle - delay) % 8]) begin
          if (delay > passthrough_most)
            passthrough_most = delay;
          break;
        end

    // expected samples
    have_exact = 1'b0;
    exact_index = 0;
    while (exp_kind(exp_next) != 8'h00 && exp_cycle(exp_next) <= cycle) begin
      if (exp_cycle(exp_next) < cycle)
        mismatch($sformatf("expected record %0d for cycle %0d is out of order", exp_next, exp_cycle(exp_next)));
      else if (exp_kind(exp_next) == KIND_EXACT) begin
        have_exact = 1'b1;
        exact_index = exp_next;
      end
      else if (exp_kind(exp_next) == KIND_ZERO_RUN) begin
        zero_run_start = cycle;
        zero_run_end = cycle + longint'(exp_mem[exp_next][63:32]);
        zero_run_tag = exp_mem[exp_next][3:0];
      end
      else
        mismatch($sformatf("expected record %0d has the unknown kind %h", exp_next, exp_kind(exp_next)));
      exp_next++;
    end
    if (check_on && reset_seen)
      for (int n = 0; n < 4; n++) begin
        logic [36:0] field;
        if (have_exact)
          field = exp_mem[exact_index][37 * n +: 37];
        else if (cycle < zero_run_end)
          field = {1'b1, 4'(zero_run_tag + 4'(cycle - zero_run_start)), 32'h0};
        else
          field = '0;
        if (valid[n] !== field[36] || i[n] !== field[15:0] || q[n] !== field[31:16] || (field[36] && tag[n] !== field[35:32]))
          mismatch($sformatf("cycle %0d smp%0d: got %s, expected %s", cycle, n, sample_text(valid[n], tag[n], i[n], q[n]),
                             sample_text(field[36], field[35:32], field[15:0], field[31:16])));
      end

    // loopback path
    if (lb_model_on && valid[lb_element[5:4]] && tag[lb_element[5:4]] == lb_element[3:0]) begin
      longint sample_i;
      longint sample_q;
      int slot;
      sample_i = longint'($signed(i[lb_element[5:4]]));
      sample_q = longint'($signed(q[lb_element[5:4]]));
      slot = int'((cycle + lb_delay) % LB_RING);
      lb_ring_valid[slot] = 1'b1;
      lb_ring_i[slot] = scale_q14(longint'(lb_gain_re) * sample_i - longint'(lb_gain_im) * sample_q);
      lb_ring_q[slot] = scale_q14(longint'(lb_gain_re) * sample_q + longint'(lb_gain_im) * sample_i);
    end

    // throughput
    for (int n = 0; n < 4; n++)
      if (valid[n] === 1'b1) begin
        valid_samples++;
        if (first_valid_cycle < 0)
          first_valid_cycle = cycle;
        last_valid_cycle = cycle;
      end

    // start latency
    while (mark_oldest < mark_count && !mark_open[mark_oldest])
      mark_oldest++;
    for (int mark = mark_oldest; mark < mark_count; mark++) begin
      logic [47:0] since_start;
      if (!mark_open[mark])
        continue;
      since_start = now_local - mark_time[mark];
      if (since_start[47])
        continue;
      for (int n = 0; n < 4; n++) begin
        logic [5:0] element;
        logic [47:0] match;
        logic [47:0] latency;
        element = {2'(n), tag[n]};
        if (valid[n] !== 1'b1 || mark_found[mark][element] || (i[n] == '0 && q[n] == '0))
          continue;
        match = mark_time[mark] + 48'(4'(tag[n] - mark_time[mark][3:0]));
        latency = now_local - match;
        if (latency[47])
          continue;
        mark_found[mark][element] = 1'b1;
        if (latency_seen < 0)
          latency_seen = int'(latency);
        if (longint'(latency) != longint'(latency_seen))
          mismatch($sformatf("start latency of element %0d in the pulse at %0d is %0d, not %0d as before",
                             element, mark_time[mark], latency, latency_seen));
        if (longint'(latency) > LATENCY_LIMIT)
          mismatch($sformatf("start latency of element %0d in the pulse at %0d is %0d, over %0d",
                             element, mark_time[mark], latency, LATENCY_LIMIT));
      end
      if (mark_found[mark] == '1)
        mark_open[mark] = 1'b0;
      else if (since_start > 48'(LATENCY_SEARCH)) begin
        mismatch($sformatf("no first sample within %0d cycles for elements %h of the pulse at %0d",
                           LATENCY_SEARCH, ~mark_found[mark], mark_time[mark]));
        mark_open[mark] = 1'b0;
      end
    end
  endtask

  // APB room rule: an access may not stay open far into later records
  task automatic check_apb_room(int index, longint cycle);
    if (apb_open_index >= 0 && apb_open_index < index && cycle > apb_open_since + APB_ROOM_CYCLES && !apb_open_late) begin
      apb_open_late = 1'b1;
      mismatch($sformatf("APB record %0d (cycle %0d) still open at cycle %0d, when record %0d is due",
                         apb_open_index, stim_cycle(apb_open_index), cycle, index));
    end
  endtask

  // records of one core cycle, at its rising edge
  int stim_next = 0;
  bit end_due = 1'b0;

  task automatic run_records(longint cycle);
    while (stim_next < stim_count && stim_cycle(stim_next) <= cycle) begin
      int index;
      logic [87:0] payload;
      index = stim_next;
      payload = stim_payload(index);
      stim_next++;
      if (stim_cycle(index) < cycle) begin
        mismatch($sformatf("stimulus record %0d for cycle %0d is out of order", index, stim_cycle(index)));
        continue;
      end
      if (stim_kind(index) != KIND_APB_WRITE && stim_kind(index) != KIND_APB_READ)
        check_apb_room(index, cycle);
      case (stim_kind(index))
        KIND_SYNC_CMD: begin
          strobe_due = 1'b1;
          cmd_due = payload[3:0];
        end
        KIND_SET_TIME: begin
          time_value = payload[47:0];
          time_cycle = cycle;
        end
        KIND_APB_WRITE, KIND_APB_READ: begin
        end
        KIND_STRAP: pos_strap = payload[1:0];
        KIND_LB_MODEL: begin
          for (int slot = 0; slot < LB_RING; slot++)
            lb_ring_valid[slot] = 1'b0;
          if (payload[50]) begin
            lb_model_on = 1'b1;
            lb_element = payload[5:0];
            lb_delay = longint'(payload[17:6]);
            lb_gain_re = payload[33:18];
            lb_gain_im = payload[49:34];
            if (lb_delay == 0)
              mismatch($sformatf("LB_MODEL record %0d has delay 0", index));
          end
          else
            lb_model_on = 1'b0;
        end
        KIND_RESET_CORE: pulse_reset(1'b1, longint'(payload[47:32]), longint'(payload[31:0]));
        KIND_RESET_APB: pulse_reset(1'b0, longint'(payload[47:32]), longint'(payload[31:0]));
        KIND_MARK_START: begin
          if (mark_count == MARK_DEPTH)
            mismatch($sformatf("more than %0d MARK_START records", MARK_DEPTH));
          else begin
            mark_time[mark_count] = payload[47:0];
            mark_found[mark_count] = '0;
            mark_open[mark_count] = 1'b1;
            mark_count++;
          end
        end
        KIND_CHECK: check_on = payload[0];
        KIND_LB_RAW: begin
          if (lb_model_on)
            mismatch($sformatf("LB_RAW record %0d while the loopback model is on", index));
          lb_raw_due = 1'b1;
          lb_raw_word = payload[32:0];
        end
        KIND_SCAN_MODE: scan_mode_value = payload[0];
        KIND_END: end_due = 1'b1;
        default: mismatch($sformatf("stimulus record %0d has the unknown kind %h", index, stim_kind(index)));
      endcase
    end
  endtask

  // END's own cycle is still compared, so this runs at the edge after it
  task automatic finish_at_end(longint cycle);
    if (exp_kind(exp_next) != 8'h00)
      mismatch($sformatf("expected record %0d (cycle %0d) lies after END", exp_next, exp_cycle(exp_next)));
    if (zero_run_end > cycle + 1)
      mismatch($sformatf("ZERO_RUN from cycle %0d runs past END at cycle %0d", zero_run_start, cycle));
    if (!apb_done)
      mismatch($sformatf("APB record %0d not finished at END", apb_open_index));
    for (int mark = 0; mark < mark_count; mark++)
      if (mark_open[mark])
        mismatch($sformatf("no first sample by END for elements %h of the pulse at %0d", ~mark_found[mark], mark_time[mark]));
    finish_run("");
  endtask

  task automatic drive(longint cycle);
    int slot;
    sync_in_time = bus_time(cycle);
    sync_in_strobe = strobe_due;
    sync_in_cmd = strobe_due ? cmd_due : 4'h0;
    strobe_due = 1'b0;
    sync_sent[cycle % 8] = {sync_in_time, sync_in_strobe, sync_in_cmd};
    scan_mode = scan_mode_value;

    slot = int'(cycle % LB_RING);
    if (lb_ring_valid[slot]) begin
      lb_valid = 1'b1;
      lb_i = lb_ring_i[slot];
      lb_q = lb_ring_q[slot];
      lb_ring_valid[slot] = 1'b0;
    end
    else if (lb_raw_due) begin
      lb_valid = lb_raw_word[32];
      lb_i = lb_raw_word[15:0];
      lb_q = lb_raw_word[31:16];
    end
    else begin
      lb_valid = 1'b0;
      lb_i = '0;
      lb_q = '0;
    end
    lb_raw_due = 1'b0;
  endtask

  // core side, one pass per rising edge of clk_core
  initial begin
    load_vectors();
    for (longint cycle = 0; ; cycle++) begin
      @(posedge clk_core);
      if (cycle > 0)
        observe(cycle - 1);
      if (end_due)
        finish_at_end(cycle - 1);
      run_records(cycle);
      delay_ps(DRIVE_PS);
      drive(cycle);
    end
  end

  always @(negedge rst_core_n)
    core_fall_ps = now_ps();

  always @(posedge rst_core_n)
    core_rise_ps = now_ps();

  always @(rst_apb_n) begin
    apb_reset_ps = now_ps();
    if (rst_apb_n && table_cut) begin
      abandoned_until_ps = now_ps() + TABLE_WAIT_CORE * period_fs / 1000 + 24 * 2 * APB_HALF_PS;
      table_cut = 1'b0;
    end
  end

  // APB reset keeps the bridge quiet
  always @(posedge clk_apb) begin
    apb_edges++;
    if (apb_edges > 2 && $isunknown({apb_ready, apb_slverr}))
      mismatch($sformatf("APB edge %0d: apb_ready %b apb_slverr %b unknown", apb_edges, apb_ready, apb_slverr));
    if (apb_edges > 2 && !rst_apb_n && (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0))
      mismatch($sformatf("cycle %0d: apb_ready %b apb_slverr %b apb_rdata %h in APB reset",
                         core_cycle_at(now_ps()), apb_ready, apb_slverr, apb_rdata));
  end

  // unknown outputs
  // With +fourstate the outputs that the specification defines must be known: the sync bus, the
  // samples and their valid bits, the tags while valid, apb_ready and apb_slverr, and apb_rdata in
  // the last cycle of a read. Each domain is watched from the first release of its reset, at the
  // falling clock edge. A read of a table word that was never written returns whatever the SRAM
  // holds, so its vector expects no bit (mask 0) and its data is not watched.
  bit core_released = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit apb_released = 1'b0;

  initial
    fourstate_on = $test$plusargs("fourstate");

  always @(posedge rst_core_n)
    if (reset_seen)
      core_released = 1'b1;

  always @(negedge rst_apb_n)
    apb_reset_seen = 1'b1;

  always @(posedge rst_apb_n)
    if (apb_reset_seen)
      apb_released = 1'b1;

  function automatic void unknown_output(string name, logic [47:0] value);
    if (!$isunknown(value))
      return;
    unknowns++;
    if (unknowns <= SHOWN_UNKNOWNS && !finished)
      $display("UNKNOWN cycle %0d signal %s", core_cycle_at(now_ps()), name);
  endfunction

  always @(negedge clk_core) begin
    if (fourstate_on && !finished) begin
      if (core_released) begin
        unknown_output("sync_out_time", sync_out_time);
        unknown_output("sync_out_strobe", 48'(sync_out_strobe));
        unknown_output("sync_out_cmd", 48'(sync_out_cmd));
      end
      for (int n = 0; n < 4; n++)
        if (core_released || smp_valid[n] === 1'b1) begin
          unknown_output($sformatf("smp%0d_valid", n), 48'(smp_valid[n]));
          unknown_output($sformatf("smp%0d_i", n), 48'(smp_i[n]));
          unknown_output($sformatf("smp%0d_q", n), 48'(smp_q[n]));
          if (smp_valid[n] === 1'b1)
            unknown_output($sformatf("smp%0d_tag", n), 48'(smp_tag[n]));
        end
    end
  end

  always @(negedge clk_apb) begin
    if (fourstate_on && !finished && apb_released) begin
      unknown_output("apb_ready", 48'(apb_ready));
      unknown_output("apb_slverr", 48'(apb_slverr));
      if (apb_ready === 1'b1 && apb_sel === 1'b1 && apb_write === 1'b0 && apb_open_index >= 0 &&
          stim_payload(apb_open_index)[79:48] != '0)
        unknown_output("apb_rdata", 48'(apb_rdata));
    end
  end

`ifdef FOURSTATE_BROKEN
  // one sample of smp0 driven unknown while it is valid
  initial begin
    wait (smp0_valid === 1'b1);
    @(posedge clk_core);
    delay_ps(DRIVE_PS);
    force smp0_i = 'x;
    @(posedge clk_core);
    delay_ps(DRIVE_PS);
    release smp0_i;
  end
`endif

  // APB master
  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  // Access length. A register access ends within 12 clk_apb cycles and a table access within 1024
  // clk_core cycles more. While the core is in reset an access ends within 4 clk_apb cycles of the
  // reset or of its own start. Accesses next to an APB reset, or to the release of a core reset, are
  // left out, and so are those behind a table access that an APB reset cut, which the core side
  // still finishes.
  task automatic check_access_length(int index, bit in_table, longint start_ps, longint end_ps);
    longint period_ps;
    longint limit_ps;
    longint from_ps;
    string what;
    period_ps = 2 * APB_HALF_PS;
    if (apb_reset_ps >= start_ps - 20 * period_ps || start_ps < abandoned_until_ps)
      return;
    if (core_fall_ps >= 0 && (core_fall_ps <= end_ps && (core_fall_ps >= start_ps || core_rise_ps < core_fall_ps))) begin
      from_ps = core_fall_ps > start_ps ? core_fall_ps : start_ps;
      limit_ps = RESET_ACCESS_APB * period_ps;
      what = "in a core reset";
    end
    else if (core_rise_ps >= start_ps - 5 * period_ps) begin
      return;
    end
    else begin
      from_ps = start_ps;
      limit_ps = REGISTER_ACCESS_APB * period_ps;
      what = "register access";
      if (in_table) begin
        limit_ps += TABLE_WAIT_CORE * period_fs / 1000;
        what = "table access";
      end
    end
    if (end_ps - from_ps > limit_ps)
      mismatch($sformatf("cycle %0d: APB record %0d, a %s, took %0d ps, over %0d ps", core_cycle_at(end_ps), index,
                         what, end_ps - from_ps, limit_ps));
  endtask

  task automatic apb_access(int index, inout longint last_edge_ps);
    logic [87:0] payload;
    bit write;
    string what;
    longint due_ps;
    longint start_ps;
    bit cut;

    payload = stim_payload(index);
    write = stim_kind(index) == KIND_APB_WRITE;
    what = "read";
    if (write)
      what = "write";
    due_ps = core_edge_ps(stim_cycle(index));
    apb_open_index = index;
    apb_open_since = stim_cycle(index);
    apb_open_late = 1'b0;

    // start edge, at or after the record's cycle and not before the last access ended
    if (!(last_edge_ps >= due_ps && rst_apb_n)) begin
      if (last_edge_ps >= 0) begin
        delay_ps(DRIVE_PS);
        apb_idle();
      end
      do
        @(posedge clk_apb);
      while (now_ps() < due_ps || !rst_apb_n);
    end
    start_ps = now_ps();
    apb_open_since = core_cycle_at(start_ps);

    // setup phase
    delay_ps(DRIVE_PS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = payload[15:0];
    apb_wdata = write ? payload[47:16] : 32'h0;

    // access phase
    cut = 1'b0;
    @(posedge clk_apb or negedge rst_apb_n);
    if (!rst_apb_n)
      cut = 1'b1;
    else begin
      delay_ps(DRIVE_PS);
      apb_enable = 1'b1;
      forever begin
        @(posedge clk_apb or negedge rst_apb_n);
        if (!rst_apb_n) begin
          cut = 1'b1;
          break;
        end
        if (apb_ready === 1'b1)
          break;
        if (now_ps() - start_ps > APB_WAIT_CYCLES * period_fs / 1000)
          finish_run($sformatf("watchdog: APB %s of 0x%h from record %0d waits over %0d core cycles",
                               what, payload[15:0], index, APB_WAIT_CYCLES));
      end
    end

    if (cut) begin
      apb_idle();
      last_edge_ps = -1;
      table_cut = payload[15:12] != 4'h0;
      if (!finished)
        $display("cycle %0d: APB %s of 0x%h from record %0d cut by rst_apb_n", core_cycle_at(now_ps()),
                 what, payload[15:0], index);
    end
    else begin
      bit error_seen;
      bit error_expected;
      bit either;
      error_seen = apb_slverr;
      error_expected = write ? payload[48] : payload[80];
      either = write ? payload[49] : payload[81];
      if (!either && error_seen !== error_expected)
        mismatch($sformatf("cycle %0d: APB %s of 0x%h from record %0d ended with slverr %b, expected %b",
                           core_cycle_at(now_ps()), what, payload[15:0], index,
                           error_seen, error_expected));
      if (!write && !error_seen && (either || !error_expected) &&
          (apb_rdata & payload[79:48]) !== (payload[47:16] & payload[79:48]))
        mismatch($sformatf("cycle %0d: APB read of 0x%h from record %0d gave %h, expected %h under mask %h",
                           core_cycle_at(now_ps()), payload[15:0], index, apb_rdata, payload[47:16], payload[79:48]));
      // exact length, where the vectors give one
      if (payload[87:84] != 4'h0 && now_ps() - start_ps != longint'(payload[87:84]) * 2 * APB_HALF_PS)
        mismatch($sformatf("cycle %0d: APB %s of 0x%h from record %0d took %0d clk_apb cycles, expected %0d",
                           core_cycle_at(now_ps()), what, payload[15:0], index,
                           (now_ps() - start_ps) / (2 * APB_HALF_PS), payload[87:84]));
      check_access_length(index, payload[15:12] != 4'h0, start_ps, now_ps());
      last_edge_ps = now_ps();
    end
  endtask

  initial begin
    longint last_edge_ps;
    last_edge_ps = -1;
    wait (loaded);
    for (int index = 0; index < stim_count; index++)
      if (stim_kind(index) == KIND_APB_WRITE || stim_kind(index) == KIND_APB_READ)
        apb_access(index, last_edge_ps);
    if (last_edge_ps >= 0) begin
      delay_ps(DRIVE_PS);
      apb_idle();
    end
    apb_open_index = -1;
    apb_done = 1'b1;
  end

endmodule
