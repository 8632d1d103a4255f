`timescale 1ns/1ps

// Four instances chained on the sync bus, each played from its own vectors (tests/cases/CASE_P.*)
module array_tb;

  localparam int LANES = 4;
  localparam int STIM_DEPTH = 8192;
  localparam int EXP_DEPTH = 65536;
  localparam int SHOWN_MISMATCHES = 30;
  localparam longint APB_WAIT_CYCLES = 3000;
  localparam longint APB_LEAD_PS = 3000;
  // clk_apb runs 100 ppm slow, as a 50 MHz source may, so that it drifts against clk_core
  localparam longint APB_HALF_PS = 10001;
  localparam longint START_RESET_PS = 200000;
  localparam longint FIRST_EDGE_PS = 10000;
  localparam longint DRIVE_PS = 1000;
  localparam longint END_MARGIN_CYCLES = 5000;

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
  localparam logic [7:0] KIND_END = 8'h0F;

  // expected sample kinds
  localparam logic [7:0] KIND_EXACT = 8'h01;
  localparam logic [7:0] KIND_ZERO_RUN = 8'h02;

  // clocks and shared resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;

  // the array master's bus into instance 0
  logic [47:0] master_time = '0;
  logic master_strobe = 1'b0;
  logic [3:0] master_cmd = '0;

  // bus at each instance's port and leaving it
  wire [47:0] port_time [LANES];
  wire port_strobe [LANES];
  wire [3:0] port_cmd [LANES];
  wire [47:0] out_time [LANES];
  wire out_strobe [LANES];
  wire [3:0] out_cmd [LANES];

  // straps, normally the position on the bus
  logic [1:0] strap [LANES];

  // outputs of every lane, for the checks across the array
  wire [3:0] lane_valid [LANES];
  wire [15:0] lane_tags [LANES];
  wire [31:0] lane_first [LANES];

  string case_name = "array";
  real period_ns = 0.0;
  longint period_fs = 0;
  bit loaded = 1'b0;
  bit finished = 1'b0;
  int mismatches = 0;
  bit [LANES-1:0] lane_loaded = '0;
  bit [LANES-1:0] lane_done = '0;

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES && !finished)
      $display("MISMATCH %s", text);
  endfunction

  // time
  // Edge c lies at FIRST_EDGE_PS + c * period, as in the top-level testbench whose vector timing
  // the model follows.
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

  task automatic finish_run(string reason);
    if (finished)
      return;
    if (reason != "")
      mismatch(reason);
    if (mismatches > SHOWN_MISMATCHES)
      $display("%0d more mismatches not shown", mismatches - SHOWN_MISMATCHES);
    $display("array %s: %0d mismatches", case_name, mismatches);
    finished = 1'b1;
    if (mismatches == 0)
      $display("ARRAY PASS %s", case_name);
    else
      $display("ARRAY FAIL %s", case_name);
    $finish;
  endtask

  // options
  // +swap_straps gives instances 1 and 2 each other's strap, a wrong input that must fail.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      finish_run("no positive +period_ns given");
    end
    else begin
      period_fs = longint'(period_ns * 1000000.0);
      for (int p = 0; p < LANES; p++)
        strap[p] = 2'(p);
      if ($test$plusargs("swap_straps")) begin
        strap[1] = 2'd2;
        strap[2] = 2'd1;
      end
      loaded = 1'b1;
    end
  end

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

  // start-up resets, as in the top-level testbench
  initial begin
    delay_ps(40000);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    delay_ps(FIRST_EDGE_PS + START_RESET_PS - 40000);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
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

  // chain
  assign port_time[0] = master_time;
  assign port_strobe[0] = master_strobe;
  assign port_cmd[0] = master_cmd;

  for (genvar p = 1; p < LANES; p++) begin : chain
    assign port_time[p] = out_time[p-1];
    assign port_strobe[p] = out_strobe[p-1];
    assign port_cmd[p] = out_cmd[p-1];
  end

  // lanes
  for (genvar p = 0; p < LANES; p++) begin : lane

    // instance
    wire [15:0] smp_i [4];
    wire [15:0] smp_q [4];
    wire [3:0] smp_tag [4];
    wire [3:0] smp_valid;
    wire [8:0] scan_out;
    logic [15:0] apb_addr = '0;
    logic apb_sel = 1'b0;
    logic apb_enable = 1'b0;
    logic apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    wire [31:0] apb_rdata;
    wire apb_ready;
    wire apb_slverr;

    arauca_wfg u_instance (
      .clk_core(clk_core),
      .clk_apb(clk_apb),
      .rst_core_n(rst_core_n),
      .rst_apb_n(rst_apb_n),
      .sync_in_time(port_time[p]),
      .sync_in_strobe(port_strobe[p]),
      .sync_in_cmd(port_cmd[p]),
      .sync_out_time(out_time[p]),
      .sync_out_strobe(out_strobe[p]),
      .sync_out_cmd(out_cmd[p]),
      .smp0_i(smp_i[0]),
      .smp0_q(smp_q[0]),
      .smp0_tag(smp_tag[0]),
      .smp0_valid(smp_valid[0]),
      .smp1_i(smp_i[1]),
      .smp1_q(smp_q[1]),
      .smp1_tag(smp_tag[1]),
      .smp1_valid(smp_valid[1]),
      .smp2_i(smp_i[2]),
      .smp2_q(smp_q[2]),
      .smp2_tag(smp_tag[2]),
      .smp2_valid(smp_valid[2]),
      .smp3_i(smp_i[3]),
      .smp3_q(smp_q[3]),
      .smp3_tag(smp_tag[3]),
      .smp3_valid(smp_valid[3]),
      .lb_i(16'h0),
      .lb_q(16'h0),
      .lb_valid(1'b0),
      .apb_addr(apb_addr),
      .apb_sel(apb_sel),
      .apb_enable(apb_enable),
      .apb_write(apb_write),
      .apb_wdata(apb_wdata),
      .apb_rdata(apb_rdata),
      .apb_ready(apb_ready),
      .apb_slverr(apb_slverr),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(9'h0),
      .scan_out(scan_out),
      .pos_strap(strap[p])
    );

    assign lane_valid[p] = smp_valid;
    assign lane_tags[p] = {smp_tag[3], smp_tag[2], smp_tag[1], smp_tag[0]};
    assign lane_first[p] = {smp_q[0], smp_i[0]};

    // bus at this instance's port, timed by its own SET_TIME record
    logic [47:0] time_value = '0;
    bit strobe_due = 1'b0;
    logic [3:0] cmd_due = '0;
    logic [52:0] port_expected [2];

    // vectors
    logic [127:0] stim_mem [STIM_DEPTH];
    logic [191:0] exp_mem [EXP_DEPTH];
    int stim_count = 0;
    longint end_cycle = 0;
    string base;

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

    task automatic load_vectors();
      bit found;
      base = $sformatf("tests/cases/%s_%0d", case_name, p);
      for (int index = 0; index < STIM_DEPTH; index++)
        stim_mem[index] = '1;
      for (int index = 0; index < EXP_DEPTH; index++)
        exp_mem[index] = '1;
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
      if (!found)
        finish_run($sformatf("%s.stim has no END record", base));

      found = 1'b0;
      for (int index = 0; index < EXP_DEPTH && !found; index++) begin
        if (exp_mem[index] == '0)
          found = 1'b1;
        else if (exp_mem[index] === '1)
          break;
      end
      if (!found)
        finish_run($sformatf("%s.exp has no closing record", base));

      for (int index = 0; index < stim_count; index++) begin
        if (stim_kind(index) == KIND_SET_TIME && stim_cycle(index) == 0)
          time_value = stim_payload(index)[47:0];
        if (stim_kind(index) == KIND_STRAP && stim_payload(index)[1:0] != 2'(p))
          finish_run($sformatf("%s.stim is made for position %0d", base, stim_payload(index)[1:0]));
        if (stim_kind(index) == KIND_LB_MODEL || stim_kind(index) == KIND_LB_RAW)
          finish_run($sformatf("%s.stim drives the loopback input, which the array test leaves idle", base));
      end
      $display("lane %0d: %s, %0d stimulus records, end at cycle %0d", p, base, stim_count, end_cycle);
    endtask

    function automatic logic [47:0] bus_time(longint cycle);
      return time_value + 48'(cycle);
    endfunction

    // sample comparison
    bit check_on = 1'b1;
    int exp_next = 0;
    longint zero_run_start = 0;
    longint zero_run_end = 0;
    logic [3:0] zero_run_tag = '0;

    function automatic string sample_text(logic valid, logic [3:0] tag, logic [15:0] i, logic [15:0] q);
      return $sformatf("valid %0d tag %0d i %0d q %0d", valid, tag, $signed(i), $signed(q));
    endfunction

    task automatic observe(longint cycle);
      logic [52:0] seen;
      bit have_exact;
      int exact_index;

      // the bus word at this port, from the western neighbour or the master
      seen = {port_time[p], port_strobe[p], port_cmd[p]};
      if (cycle > 2 * LANES && seen !== port_expected[cycle % 2])
        mismatch($sformatf("cycle %0d instance %0d: sync_in time %h strobe %b cmd %h, expected time %h strobe %b cmd %h",
                           cycle, p, seen[52:5], seen[4], seen[3:0], port_expected[cycle % 2][52:5],
                           port_expected[cycle % 2][4], port_expected[cycle % 2][3:0]));

      for (int n = 0; n < 4; n++)
        if (smp_valid[n] === 1'b0 && (smp_i[n] !== '0 || smp_q[n] !== '0))
          mismatch($sformatf("cycle %0d instance %0d smp%0d invalid but not zero: %s", cycle, p, n,
                             sample_text(smp_valid[n], smp_tag[n], smp_i[n], smp_q[n])));

      have_exact = 1'b0;
      exact_index = 0;
      while (exp_kind(exp_next) != 8'h00 && exp_cycle(exp_next) <= cycle) begin
        if (exp_cycle(exp_next) < cycle)
          mismatch($sformatf("%s.exp record %0d for cycle %0d is out of order", base, exp_next, exp_cycle(exp_next)));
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
          mismatch($sformatf("%s.exp record %0d has the unknown kind %h", base, exp_next, exp_kind(exp_next)));
        exp_next++;
      end
      if (check_on)
        for (int n = 0; n < 4; n++) begin
          logic [36:0] field;
          if (have_exact)
            field = exp_mem[exact_index][37 * n +: 37];
          else if (cycle < zero_run_end)
            field = {1'b1, 4'(zero_run_tag + 4'(cycle - zero_run_start)), 32'h0};
          else
            field = '0;
          if (smp_valid[n] !== field[36] || smp_i[n] !== field[15:0] || smp_q[n] !== field[31:16]
              || (field[36] && smp_tag[n] !== field[35:32]))
            mismatch($sformatf("cycle %0d element %0d (instance %0d smp%0d): got %s, expected %s", cycle,
                               64 * p + 16 * n + int'(field[36] ? field[35:32] : smp_tag[n]), p, n,
                               sample_text(smp_valid[n], smp_tag[n], smp_i[n], smp_q[n]),
                               sample_text(field[36], field[35:32], field[15:0], field[31:16])));
        end
    endtask

    // records of one core cycle; instance 0 also drives the bus and the shared resets
    int stim_next = 0;
    bit end_due = 1'b0;
    bit apb_done = 1'b0;

    task automatic run_records(longint cycle);
      while (stim_next < stim_count && stim_cycle(stim_next) <= cycle) begin
        int index;
        logic [87:0] payload;
        index = stim_next;
        payload = stim_payload(index);
        stim_next++;
        if (stim_cycle(index) < cycle) begin
          mismatch($sformatf("%s.stim record %0d for cycle %0d is out of order", base, index, stim_cycle(index)));
          continue;
        end
        case (stim_kind(index))
          KIND_SYNC_CMD: begin
            strobe_due = 1'b1;
            cmd_due = payload[3:0];
          end
          KIND_SET_TIME: begin
            if (cycle != 0)
              mismatch($sformatf("%s.stim record %0d sets the time after cycle 0", base, index));
          end
          KIND_RESET_CORE: if (p == 0) pulse_reset(1'b1, longint'(payload[47:32]), longint'(payload[31:0]));
          KIND_RESET_APB: if (p == 0) pulse_reset(1'b0, longint'(payload[47:32]), longint'(payload[31:0]));
          KIND_CHECK: check_on = payload[0];
          KIND_END: end_due = 1'b1;
          KIND_APB_WRITE, KIND_APB_READ, KIND_STRAP, KIND_MARK_START: begin
          end
          default: mismatch($sformatf("%s.stim record %0d has the kind %h, which the array test does not play",
                                      base, index, stim_kind(index)));
        endcase
      end
    endtask

    task automatic drive(longint cycle);
      port_expected[cycle % 2] = {bus_time(cycle), strobe_due, strobe_due ? cmd_due : 4'h0};
      if (p == 0) begin
        master_time = bus_time(cycle);
        master_strobe = strobe_due;
        master_cmd = strobe_due ? cmd_due : 4'h0;
      end
      strobe_due = 1'b0;
    endtask

    task automatic finish_at_end(longint cycle);
      if (exp_kind(exp_next) != 8'h00)
        mismatch($sformatf("%s.exp record %0d (cycle %0d) lies after END", base, exp_next, exp_cycle(exp_next)));
      if (zero_run_end > cycle + 1)
        mismatch($sformatf("%s.exp: ZERO_RUN from cycle %0d runs past END at cycle %0d", base, zero_run_start, cycle));
      if (!apb_done)
        mismatch($sformatf("instance %0d: APB records not finished at END", p));
      lane_done[p] = 1'b1;
    endtask

    // core side
    initial begin
      wait (loaded);
      load_vectors();
      lane_loaded[p] = 1'b1;
      for (longint cycle = 0; ; cycle++) begin
        @(posedge clk_core);
        if (cycle > 0)
          observe(cycle - 1);
        if (end_due) begin
          finish_at_end(cycle - 1);
          break;
        end
        run_records(cycle);
        delay_ps(DRIVE_PS);
        drive(cycle);
      end
    end

    // APB master
    task automatic apb_idle();
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = '0;
      apb_wdata = '0;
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
      what = write ? "write" : "read";
      due_ps = core_edge_ps(stim_cycle(index));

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
            finish_run($sformatf("watchdog: instance %0d APB %s of 0x%h from record %0d waits over %0d core cycles",
                                 p, what, payload[15:0], index, APB_WAIT_CYCLES));
        end
      end

      if (cut) begin
        apb_idle();
        last_edge_ps = -1;
      end
      else begin
        bit error_seen;
        bit error_expected;
        bit either;
        error_seen = apb_slverr;
        error_expected = write ? payload[48] : payload[80];
        either = write ? payload[49] : payload[81];
        if (!either && error_seen !== error_expected)
          mismatch($sformatf("cycle %0d: instance %0d APB %s of 0x%h from record %0d ended with slverr %b, expected %b",
                             core_cycle_at(now_ps()), p, what, payload[15:0], index, error_seen, error_expected));
        if (!write && !error_seen && (either || !error_expected)
            && (apb_rdata & payload[79:48]) !== (payload[47:16] & payload[79:48]))
          mismatch($sformatf("cycle %0d: instance %0d APB read of 0x%h from record %0d gave %h, expected %h under mask %h",
                             core_cycle_at(now_ps()), p, payload[15:0], index, apb_rdata, payload[47:16],
                             payload[79:48]));
        last_edge_ps = now_ps();
      end
    endtask

    initial begin
      longint last_edge_ps;
      last_edge_ps = -1;
      wait (lane_loaded[p]);
      for (int index = 0; index < stim_count; index++)
        if (stim_kind(index) == KIND_APB_WRITE || stim_kind(index) == KIND_APB_READ)
          apb_access(index, last_edge_ps);
      if (last_edge_ps >= 0) begin
        delay_ps(DRIVE_PS);
        apb_idle();
      end
      apb_done = 1'b1;
    end

  end

  // Every instance has the same local time in each cycle, so the streams of all four must be valid
  // together with the same tags. Element 0 has the same steering and coefficient everywhere, so its
  // samples show that carriers and codes are aligned.
  initial begin
    wait (loaded);
    for (longint cycle = 0; ; cycle++) begin
      @(posedge clk_core);
      if (cycle == 0)
        continue;
      for (int p = 1; p < LANES; p++) begin
        if (lane_valid[p] !== lane_valid[0] || lane_tags[p] !== lane_tags[0])
          mismatch($sformatf("cycle %0d: instance %0d shows valid %b tags %h, instance 0 valid %b tags %h",
                             cycle - 1, p, lane_valid[p], lane_tags[p], lane_valid[0], lane_tags[0]));
        if (lane_valid[0][0] === 1'b1 && lane_tags[0][3:0] == 4'd0 && lane_first[p] !== lane_first[0])
          mismatch($sformatf("cycle %0d: element 0 of instance %0d is %h, of instance 0 %h", cycle - 1, p,
                             lane_first[p], lane_first[0]));
      end
    end
  end

  // end of the run
  initial begin
    wait (loaded);
    wait (lane_done == '1);
    finish_run("");
  end

  initial begin
    wait (lane_loaded == '1);
    delay_ps(core_edge_ps(lane[0].end_cycle + END_MARGIN_CYCLES));
    finish_run($sformatf("watchdog: no end after %0d cycles", lane[0].end_cycle + END_MARGIN_CYCLES));
  end

endmodule
