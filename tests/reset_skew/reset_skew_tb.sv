`timescale 1ns/1ps

// Reset skew trials of the top netlist: early clears of chosen registers just before a clock edge
module reset_skew_tb;

  localparam realtime APB_PERIOD = 20ns;
  localparam realtime APB_PHASE = 3.1ns;
  localparam realtime DRIVE = 1ns;
  localparam realtime EARLY = 0.3ns;
  localparam realtime LATE = 0.2ns;
  localparam realtime RESET_LENGTH = 120ns;
  localparam int RECOVERY_CYCLES = 10;
  localparam int APB_WAIT_CYCLES = 200;
  localparam int RANDOM_SUBSETS = 3;
  localparam int SHOWN_PER_CASE = 6;

  localparam int MACROS = 7;
  localparam int DESC = 0;
  localparam int CODE = 1;
  localparam int REFDLY = 2;
  localparam int CAPTURE = 3;
  localparam int COEF0 = 4;
  localparam int STEER = 5;
  localparam int COEF1 = 6;
  localparam int NONE = -1;

  string macro_name [MACROS] = '{"u_desc_ram", "u_code_ram", "u_refdly_ram", "u_capture_ram", "u_coef_ram0",
                                 "u_steer_ram", "u_coef_ram1"};
  int macro_words [MACROS] = '{256, 256, 256, 256, 64, 256, 64};
  int macro_width [MACROS] = '{64, 32, 32, 32, 64, 64, 64};

  `include "skew_cells.svh"

  // clocks and resets
  // The core clock toggles on whole picoseconds, so that its edges can be computed ahead.
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;

  real core_period_ns = 0.0;
  longint core_half_ps = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $display("RESET_SKEW FAIL 1: no positive +period_ns given");
      $fatal(1, "no clk_core period");
    end
    core_half_ps = longint'(core_period_ns * 500.0);
    forever #(core_half_ps * 1ps) clk_core = ~clk_core;
  end

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // first rising edge of a clock after a time
  function automatic realtime next_core_edge(realtime after);
    longint after_ps;
    longint cycles;
    after_ps = longint'(after * 1000.0);
    cycles = (after_ps - core_half_ps) / (2 * core_half_ps) + 1;
    if (after_ps < core_half_ps)
      cycles = 0;
    return (core_half_ps + cycles * 2 * core_half_ps) / 1000.0;
  endfunction

  // clk_apb rises first at APB_PHASE plus half a period
  function automatic realtime next_apb_edge(realtime after);
    realtime first;
    longint cycles;
    first = APB_PHASE + APB_PERIOD / 2;
    cycles = longint'($floor((after + 1ps - first) / APB_PERIOD)) + 1;
    if (after < first)
      cycles = 0;
    return first + cycles * APB_PERIOD;
  endfunction

  // design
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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

  // array sync bus, with one ARM word when asked for
  localparam logic [3:0] CMD_ARM = 4'h1;

  logic [47:0] arm_time = '0;
  bit arm_wanted = 1'b0;

  always @(negedge clk_core) begin
    sync_in_time <= sync_in_time + 1'b1;
    sync_in_strobe <= arm_wanted && sync_in_time + 1'b1 == arm_time;
    sync_in_cmd <= arm_wanted && sync_in_time + 1'b1 == arm_time ? CMD_ARM : 4'h0;
  end

  // loopback samples
  bit loopback_on = 1'b0;

  always @(negedge clk_core) begin
    lb_valid <= loopback_on;
    lb_i <= loopback_on ? 16'($urandom) : '0;
    lb_q <= loopback_on ? 16'($urandom) : '0;
  end

  // SRAM pins, as the macro models take them after their memory test multiplexer
  typedef struct packed {
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] data;
    logic [63:0] mask;
  } pins_t;

  function automatic pins_t pins_of(int macro);
    pins_t pins;
    case (macro)
      DESC: pins = '{dut.\u_desc_ram.u_macro .u_core.enable, dut.\u_desc_ram.u_macro .u_core.write,
                     8'(dut.\u_desc_ram.u_macro .u_core.address), 64'(dut.\u_desc_ram.u_macro .u_core.data),
                     64'(dut.\u_desc_ram.u_macro .u_core.mask)};
      CODE: pins = '{dut.\u_code_ram.u_macro .u_core.enable, dut.\u_code_ram.u_macro .u_core.write,
                     8'(dut.\u_code_ram.u_macro .u_core.address), 64'(dut.\u_code_ram.u_macro .u_core.data),
                     64'(dut.\u_code_ram.u_macro .u_core.mask)};
      REFDLY: pins = '{dut.\u_refdly_ram.u_macro .u_core.enable, dut.\u_refdly_ram.u_macro .u_core.write,
                       8'(dut.\u_refdly_ram.u_macro .u_core.address), 64'(dut.\u_refdly_ram.u_macro .u_core.data),
                       64'(dut.\u_refdly_ram.u_macro .u_core.mask)};
      CAPTURE: pins = '{dut.\u_capture_ram.u_macro .u_core.enable, dut.\u_capture_ram.u_macro .u_core.write,
                        8'(dut.\u_capture_ram.u_macro .u_core.address), 64'(dut.\u_capture_ram.u_macro .u_core.data),
                        64'(dut.\u_capture_ram.u_macro .u_core.mask)};
      COEF0: pins = '{dut.\u_coef_ram0.u_macro .u_core.enable, dut.\u_coef_ram0.u_macro .u_core.write,
                      8'(dut.\u_coef_ram0.u_macro .u_core.address), 64'(dut.\u_coef_ram0.u_macro .u_core.data),
                      64'(dut.\u_coef_ram0.u_macro .u_core.mask)};
      STEER: pins = '{dut.\u_steer_ram.u_macro .u_core.enable, dut.\u_steer_ram.u_macro .u_core.write,
                      8'(dut.\u_steer_ram.u_macro .u_core.address), 64'(dut.\u_steer_ram.u_macro .u_core.data),
                      64'(dut.\u_steer_ram.u_macro .u_core.mask)};
      default: pins = '{dut.\u_coef_ram1.u_macro .u_core.enable, dut.\u_coef_ram1.u_macro .u_core.write,
                        8'(dut.\u_coef_ram1.u_macro .u_core.address), 64'(dut.\u_coef_ram1.u_macro .u_core.data),
                        64'(dut.\u_coef_ram1.u_macro .u_core.mask)};
    endcase
    return pins;
  endfunction

  // An unknown enable or write counts as a write.
  function automatic bit writes(pins_t pins);
    return pins.enable !== 1'b0 && pins.write !== 1'b0;
  endfunction

  function automatic bit same_write(pins_t first, pins_t second);
    return writes(first) && writes(second) && first.enable === 1'b1 && first.write === 1'b1 &&
           second.enable === 1'b1 && second.write === 1'b1 && first.address === second.address &&
           first.mask === second.mask && (first.data & first.mask) === (second.data & second.mask);
  endfunction

  // SRAM arrays
  logic [63:0] memory_before [MACROS][256];

  function automatic logic [63:0] word_of(int macro, int word);
    case (macro)
      DESC: return dut.\u_desc_ram.u_macro .u_core.memory[word];
      CODE: return 64'(dut.\u_code_ram.u_macro .u_core.memory[word]);
      REFDLY: return 64'(dut.\u_refdly_ram.u_macro .u_core.memory[word]);
      CAPTURE: return 64'(dut.\u_capture_ram.u_macro .u_core.memory[word]);
      COEF0: return dut.\u_coef_ram0.u_macro .u_core.memory[word];
      STEER: return dut.\u_steer_ram.u_macro .u_core.memory[word];
      default: return dut.\u_coef_ram1.u_macro .u_core.memory[word];
    endcase
  endfunction

  task automatic fill_memories();
    for (int word = 0; word < 256; word++) begin
      dut.\u_desc_ram.u_macro .u_core.memory[word] = {$urandom, $urandom};
      dut.\u_code_ram.u_macro .u_core.memory[word] = $urandom;
      dut.\u_refdly_ram.u_macro .u_core.memory[word] = $urandom;
      dut.\u_capture_ram.u_macro .u_core.memory[word] = $urandom;
      dut.\u_steer_ram.u_macro .u_core.memory[word] = {$urandom, $urandom};
      if (word < 64) begin
        dut.\u_coef_ram0.u_macro .u_core.memory[word] = {$urandom, $urandom};
        dut.\u_coef_ram1.u_macro .u_core.memory[word] = {$urandom, $urandom};
      end
    end
  endtask

  task automatic snapshot_memories();
    for (int macro = 0; macro < MACROS; macro++)
      for (int word = 0; word < macro_words[macro]; word++)
        memory_before[macro][word] = word_of(macro, word);
  endtask

  // results
  int failed_trials = 0;
  int trials = 0;
  string trial_label;
  bit trial_failed;
  int case_trials [string];
  int case_failures [string];
  string case_name;

  task automatic fail(string message);
    if (!trial_failed) begin
      failed_trials++;
      case_failures[case_name] = case_failures.exists(case_name) ? case_failures[case_name] + 1 : 1;
    end
    trial_failed = 1'b1;
    if (case_failures[case_name] <= SHOWN_PER_CASE)
      $display("FAIL %s: %s", trial_label, message);
  endtask

  // register model
  typedef struct {
    logic [15:0] offset;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  localparam int WRITABLE = 12;
  register_t writable [WRITABLE] = '{
    '{16'h0010, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0014, 32'h0000_0000, 32'h0000_FFFF},
    '{16'h0018, 32'h0000_0001, 32'hFFFF_FFFF},
    '{16'h001C, 32'h0000_4DB9, 32'h0000_FFFF},
    '{16'h0020, 32'h0000_FFFF, 32'h0000_FFFF},
    '{16'h0024, 32'h0000_0000, 32'h0000_3F3F},
    '{16'h0028, 32'h0000_0010, 32'h0000_0FFF},
    '{16'h0030, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0034, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0038, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h003C, 32'h0000_0000, 32'hFFFF_FFFF},
    '{16'h0048, 32'h0000_0000, 32'h0000_007F}
  };
  logic [31:0] register_value [WRITABLE];

  localparam logic [31:0] BLOCK_ID = 32'h5746_0003;

  function automatic int register_of(logic [15:0] offset);
    for (int index = 0; index < WRITABLE; index++)
      if (writable[index].offset == offset)
        return index;
    return NONE;
  endfunction

  task automatic reset_register_model();
    for (int index = 0; index < WRITABLE; index++)
      register_value[index] = writable[index].reset_value;
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output bit done, output bit error, output logic [31:0] read_data);
    int waited;
    done = 1'b0;
    error = 1'b0;
    read_data = 'x;
    @(posedge clk_apb);
    #(DRIVE);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    @(posedge clk_apb or negedge rst_apb_n);
    if (rst_apb_n) begin
      #(DRIVE);
      apb_enable = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_apb or negedge rst_apb_n);
        if (!rst_apb_n)
          break;
        if (apb_ready === 1'b1) begin
          done = 1'b1;
          error = apb_slverr;
          read_data = apb_rdata;
          break;
        end
        if (++waited == APB_WAIT_CYCLES) begin
          fail($sformatf("APB access of 0x%h not answered in %0d cycles", address, APB_WAIT_CYCLES));
          break;
        end
      end
    end
    #(DRIVE);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_must_write(logic [15:0] address, logic [31:0] data);
    bit done;
    bit error;
    logic [31:0] read_data;
    apb_access(1'b1, address, data, done, error, read_data);
    if (!done || error)
      fail($sformatf("set-up write of 0x%h %s", address, done ? "ended with apb_slverr" : "was cut"));
    else if (register_of(address) != NONE)
      register_value[register_of(address)] = data & writable[register_of(address)].mask;
  endtask

  // accesses
  typedef struct {
    string name;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int macro;
    int word;
    logic [63:0] value;
    logic [63:0] mask;
  } access_t;

  // SRAM word that a table write of the register map lands in
  function automatic access_t table_write(string name, logic [15:0] address, logic [31:0] data,
                                          logic [31:0] staged_low);
    access_t access;
    int index;
    access = '{name, 1'b1, address, data, NONE, 0, '0, '0};
    case (address[15:12])
      4'h1: begin
        access.macro = DESC;
        access.word = address[10:3];
        access.value = {data, staged_low};
        access.mask = '1;
      end
      4'h2: begin
        access.macro = CODE;
        access.word = address[9:2];
        access.value = 64'(data);
        access.mask = 64'hFFFF_FFFF;
      end
      4'h3: begin
        index = address[11:2];
        access.macro = STEER;
        access.word = 16 * (index / 64) + index % 16;
        access.value = {4{data[15:0]}};
        access.mask = 64'hFFFF << (16 * ((index % 64) / 16));
      end
      4'h4: begin
        index = address[9:2];
        access.macro = (index % 64) / 32 == 0 ? COEF0 : COEF1;
        access.word = 16 * (index / 64) + index % 16;
        access.value = {data, data};
        access.mask = 64'hFFFF_FFFF << (32 * ((index % 32) / 16));
      end
      default: access.macro = NONE;
    endcase
    return access;
  endfunction

  // reset registers of a trial
  int subset [$];

  function automatic bit same_register(string listed, string register);
    return listed.len() > register.len() && listed.substr(0, register.len() - 1) == register &&
           listed.getc(register.len()) == "$";
  endfunction

  // A register that the netlist holds without a reset gives NONE.
  function automatic int named(string register);
    for (int index = 0; index < SKEW_REGISTERS; index++)
      if (same_register(skew_name[index], register))
        return index;
    foreach (held_name[index])
      if (same_register(held_name[index], register))
        return NONE;
    $fatal(1, "no register %s in the netlist", register);
  endfunction

  function automatic bit in_groups(int index, string domain, string groups);
    string group;
    group = skew_group[index];
    if (skew_domain[index] != domain)
      return 1'b0;
    for (int position = 0; position + group.len() <= groups.len(); position++)
      if (groups.substr(position, position + group.len() - 1) == group &&
          (position == 0 || groups.getc(position - 1) == " ") &&
          (position + group.len() == groups.len() || groups.getc(position + group.len()) == " "))
        return 1'b1;
    return 1'b0;
  endfunction

  // each register of the groups with a probability of one in four
  task automatic random_subset(string domain, string groups);
    subset.delete();
    for (int index = 0; index < SKEW_REGISTERS; index++)
      if (in_groups(index, domain, groups) && $urandom_range(3) == 0)
        subset.push_back(index);
  endtask

  // one trial
  typedef enum {
    CORE_EDGE,
    APB_EDGE
  } edge_clock_t;

  bit edge_armed = 1'b0;
  bit snapshot_at_edge = 1'b0;
  realtime edge_time;
  bit reset_core;
  pins_t reference [MACROS];
  pins_t at_edge [MACROS];
  access_t issued;

  // no write while the reset is low
  always @(posedge clk_core)
    if (edge_armed && rst_core_n === 1'b0)
      for (int macro = 0; macro < MACROS; macro++)
        if (writes(pins_of(macro)))
          fail($sformatf("%s written at %0t with rst_core_n low (address %0d)", macro_name[macro], $realtime,
                         pins_of(macro).address));

  task automatic skew_at_edge();
    if (edge_time - EARLY - 10ps <= $realtime)
      $fatal(1, "%s: edge at %0t is too close to the start", trial_label, edge_time);
    #(edge_time - EARLY - 10ps - $realtime);
    for (int macro = 0; macro < MACROS; macro++)
      reference[macro] = pins_of(macro);
    if (snapshot_at_edge)
      snapshot_memories();
    #10ps;
    foreach (subset[position])
      skew_force(subset[position]);
    #(EARLY - 50ps);
    for (int macro = 0; macro < MACROS; macro++)
      at_edge[macro] = pins_of(macro);
    #(50ps + LATE);
    if (reset_core)
      rst_core_n = 1'b0;
    else
      rst_apb_n = 1'b0;
    #(EARLY);
    foreach (subset[position])
      skew_release(subset[position]);
    #(RESET_LENGTH - EARLY);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
  endtask

  task automatic judge_edge();
    if (edge_time != next_core_edge(edge_time - 1ps))
      return;
    for (int macro = 0; macro < MACROS; macro++)
      if (writes(at_edge[macro]) && !same_write(at_edge[macro], reference[macro]))
        fail($sformatf("%s written at the edge (address %0d, data %h, mask %h), where %s", macro_name[macro],
                       at_edge[macro].address, at_edge[macro].data, at_edge[macro].mask,
                       writes(reference[macro]) ? $sformatf("the write was to address %0d with data %h, mask %h",
                                                            reference[macro].address, reference[macro].data,
                                                            reference[macro].mask)
                                                : "none was due"));
  endtask

  task automatic judge_memories(access_t allowed [$], string kind);
    logic [63:0] now;
    logic [63:0] written;
    bit matched;
    for (int macro = 0; macro < MACROS; macro++)
      for (int word = 0; word < macro_words[macro]; word++) begin
        now = word_of(macro, word);
        if (now === memory_before[macro][word])
          continue;
        matched = 1'b0;
        foreach (allowed[index])
          if (macro == allowed[index].macro && word == allowed[index].word) begin
            matched = 1'b1;
            written = (memory_before[macro][word] & ~allowed[index].mask) |
                      (allowed[index].value & allowed[index].mask);
            if (now !== written)
              fail($sformatf("%s word %0d is %h, neither its old %h nor the %s %h", macro_name[macro], word, now,
                             memory_before[macro][word], kind, written));
          end
        if (!matched)
          fail($sformatf("%s word %0d changed from %h to %h", macro_name[macro], word, memory_before[macro][word],
                         now));
      end
  endtask

  // writable registers after an APB reset, read through APB
  task automatic judge_registers(int written, logic [31:0] data);
    bit done;
    bit error;
    logic [31:0] value;
    for (int index = 0; index < WRITABLE; index++) begin
      apb_access(1'b0, writable[index].offset, 32'h0, done, error, value);
      if (!done || error) begin
        fail($sformatf("read-back of 0x%h %s", writable[index].offset, done ? "ended with apb_slverr" : "was cut"));
        continue;
      end
      if (index == written && value === (data & writable[index].mask)) begin
        register_value[index] = value;
        continue;
      end
      // The model takes the value read, so that one wrong write is reported once.
      if (value !== register_value[index])
        fail($sformatf("register 0x%h reads %h, where it held %h%s", writable[index].offset, value,
                       register_value[index], index == written ? $sformatf(" and %h was written", data &
                       writable[index].mask) : ""));
      register_value[index] = value;
    end
  endtask

  task automatic recover();
    repeat (RECOVERY_CYCLES) @(posedge clk_apb);
  endtask

  // One trial: the access, with the chosen registers cleared early before the edge given and the
  // reset of their domain asserted just after it.
  task automatic trial(access_t access, bit core, edge_clock_t clock, int edge_count, logic [31:0] answer,
                       string subset_name);
    realtime start;
    bit done;
    bit error;
    logic [31:0] read_data;
    access_t allowed [$];

    trials++;
    case_trials[case_name] = case_trials.exists(case_name) ? case_trials[case_name] + 1 : 1;
    trial_failed = 1'b0;
    trial_label = $sformatf("%s trial %0d (%s, %0d registers %s, %s edge %0d)", case_name, trials, access.name,
                            subset.size(), subset_name, clock == CORE_EDGE ? "clk_core" : "clk_apb", edge_count);
    issued = access;
    reset_core = core;
    snapshot_memories();

    @(posedge clk_apb);
    start = $realtime;
    edge_time = start + EARLY + 0.2ns;
    for (int count = 0; count < edge_count; count++)
      edge_time = clock == CORE_EDGE ? next_core_edge(edge_time) : next_apb_edge(edge_time);
    edge_armed = 1'b1;

    fork
      skew_at_edge();
      begin
        #(start + 1ps - $realtime);
        apb_access(access.write, access.address, access.data, done, error, read_data);
      end
    join
    edge_armed = 1'b0;
    recover();

    judge_edge();
    allowed.push_back(access);
    judge_memories(allowed, "issued");
    if (!access.write && done && !error && read_data !== answer)
      fail($sformatf("read of 0x%h ended without apb_slverr and returned %h, where the core answered %h",
                     access.address, read_data, answer));
    if (core)
      reset_register_model();
    else
      judge_registers(register_of(access.address), access.data);
  endtask

  // registers named in a list separated by spaces
  bit held_shown [string];

  task automatic named_subset(string names);
    string name;
    int index;
    subset.delete();
    name = "";
    for (int position = 0; position <= names.len(); position++)
      if (position == names.len() || names.getc(position) == " ") begin
        if (name != "") begin
          index = named(name);
          if (index != NONE)
            subset.push_back(index);
          else if (!held_shown.exists(name)) begin
            held_shown[name] = 1'b1;
            $display("named register %s has no reset in this netlist and is left out of its sets", name);
          end
        end
        name = "";
      end
      else
        name = {name, string'(names.getc(position))};
  endtask

  // every edge of the access and two after it, with the named registers and random subsets
  task automatic sweep(access_t access, bit core, logic [31:0] answer, string named_sets [$],
                       string random_groups, int core_edges, int apb_edges, logic [15:0] setup_address = 16'h0,
                       logic [31:0] setup_data = 32'h0);
    string names;
    for (int clock = 0; clock < 2; clock++)
      for (int edge_count = 1; edge_count <= (clock == 0 ? core_edges : apb_edges); edge_count++) begin
        for (int set = 0; set < named_sets.size() + RANDOM_SUBSETS; set++) begin
          if (setup_address != 16'h0)
            apb_must_write(setup_address, setup_data);
          if (set < named_sets.size()) begin
            names = named_sets[set];
            named_subset(names);
            trial(access, core, clock == 0 ? CORE_EDGE : APB_EDGE, edge_count, answer, {"{", names, "}"});
          end
          else begin
            random_subset(core ? "core" : "apb", random_groups);
            trial(access, core, clock == 0 ? CORE_EDGE : APB_EDGE, edge_count, answer,
                  $sformatf("at random from %s", random_groups));
          end
        end
      end
  endtask

  // length of an access without reset, in edges of each clock
  int core_edges;
  int apb_edges;

  task automatic measure(access_t access);
    realtime start;
    bit done;
    bit error;
    logic [31:0] read_data;
    @(posedge clk_apb);
    start = $realtime;
    apb_access(access.write, access.address, access.data, done, error, read_data);
    if (!done || error)
      fail($sformatf("undisturbed access of 0x%h %s", access.address, done ? "ended with apb_slverr" : "was cut"));
    core_edges = int'(($realtime - start) / (2 * core_half_ps / 1000.0)) + 2;
    apb_edges = int'(($realtime - start) / APB_PERIOD) + 2;
    recover();
  endtask

  // pulses
  // With pos_strap 0 the instance acts on a bus word 8 cycles after it stands at the port, so the
  // core edge that ends the cycle of local time t is the one that samples sync_in_time t + 8.
  localparam int DECODE_CYCLES = 8;
  localparam int ARM_LEAD = 40;
  localparam int START_TIME_CYCLES = 64;
  localparam int PULSE_LENGTH = 96;
  localparam int PULSE_WATCH = PULSE_LENGTH + 80;
  localparam int WAITING_ISSUE = 16;

  function automatic realtime local_edge(longint local_time);
    return ((local_time + DECODE_CYCLES) * 2 + 1) * core_half_ps / 1000.0;
  endfunction

  function automatic string from_start(int offset);
    return offset < 0 ? $sformatf("S-%0d", -offset) : $sformatf("S+%0d", offset);
  endfunction

  // Bauds of one cycle, so the stored code needs a new word every 32 cycles. The interval is the
  // longest, so no second pulse starts in a trial.
  function automatic logic [63:0] descriptor(int bauds, logic [7:0] code_address, logic [1:0] channel,
                                             logic [3:0] beam, bit learn);
    logic [63:0] word;
    word = '0;
    word[22:0] = 23'h7F_FFFF;
    word[33:23] = 11'(bauds);
    word[45:34] = 12'd0;
    word[47:46] = 2'd1;
    word[55:48] = code_address;
    word[57:56] = channel;
    word[61:58] = beam;
    word[62] = learn;
    word[63] = 1'b1;
    return word;
  endfunction

  string pulse_name;
  logic [63:0] pulse_descriptor;
  logic [31:0] learn_control;
  access_t flag_write;
  access_t waiting;

  function automatic bit learned();
    return pulse_descriptor[62];
  endfunction

  // coefficient table of the followed element
  function automatic int learn_table();
    return learn_control[5] ? COEF1 : COEF0;
  endfunction

  // table accesses of a pulse, in cycles from its start time
  bit pulse_watch = 1'b0;
  longint watch_start;
  int first_read [MACROS];
  int first_write [MACROS];
  int last_write [MACROS];
  int reads_seen [MACROS];
  int writes_seen [MACROS];
  int steering_from;
  int capture_from;

  task automatic clear_watch(longint start_time);
    watch_start = start_time;
    for (int macro = 0; macro < MACROS; macro++) begin
      first_read[macro] = NONE;
      first_write[macro] = NONE;
      last_write[macro] = NONE;
      reads_seen[macro] = 0;
      writes_seen[macro] = 0;
    end
  endtask

  task automatic watch_edge();
    pins_t pins;
    int offset;
    offset = int'(longint'(sync_in_time) - DECODE_CYCLES - watch_start);
    if (offset < 0)
      return;
    for (int macro = 0; macro < MACROS; macro++) begin
      pins = pins_of(macro);
      if (pins.enable === 1'b1 && pins.write === 1'b0) begin
        if (first_read[macro] == NONE)
          first_read[macro] = offset;
        reads_seen[macro]++;
      end
      if (writes(pins)) begin
        if (first_write[macro] == NONE)
          first_write[macro] = offset;
        last_write[macro] = offset;
        writes_seen[macro]++;
      end
    end
  endtask

  always @(posedge clk_core)
    if (pulse_watch)
      watch_edge();

  // Load descriptor 0 and ARM for a start time S. The last table access before the pulse is a
  // write, so that its write flag stays set while the pulse reads the tables.
  task automatic start_pulse(output longint start_time);
    apb_must_write(16'h1000, pulse_descriptor[31:0]);
    apb_must_write(16'h1004, pulse_descriptor[63:32]);
    if (learned())
      apb_must_write(16'h0024, learn_control);
    apb_must_write(flag_write.address, flag_write.data);

    start_time = longint'(sync_in_time) + START_TIME_CYCLES + ARM_LEAD;
    apb_must_write(16'h0010, 32'(start_time));
    arm_time = 48'(start_time - ARM_LEAD);
    if (sync_in_time + 1 >= arm_time)
      fail($sformatf("START_TIME written at sync time %0d, too late for ARM at %0d", sync_in_time, arm_time));
    arm_wanted = 1'b1;
    loopback_on = learned();
    clear_watch(start_time);
    pulse_watch = 1'b1;
  endtask

  task automatic stop_pulse();
    arm_wanted = 1'b0;
    loopback_on = 1'b0;
    pulse_watch = 1'b0;
  endtask

  // The waiting table write is issued once both tables are read, so that it waits for the pulse's end.
  task automatic issue_waiting(longint start_time);
    bit done;
    bit error;
    logic [31:0] read_data;
    if (waiting.macro == NONE)
      return;
    #(local_edge(start_time + WAITING_ISSUE) - $realtime);
    apb_access(1'b1, waiting.address, waiting.data, done, error, read_data);
  endtask

  // An undisturbed pulse, stopped by a core reset after its learner update, gives the cycles of
  // its table accesses.
  task automatic measure_pulse();
    longint start_time;
    start_pulse(start_time);
    fork
      issue_waiting(start_time);
      #(local_edge(start_time + PULSE_WATCH) - $realtime);
    join
    stop_pulse();
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    reset_register_model();
    recover();
    if (first_read[STEER] == NONE || first_read[COEF0] == NONE || first_read[COEF1] == NONE)
      fail($sformatf("undisturbed %s read no steering or coefficient word", pulse_name));
    if (waiting.macro != NONE && first_write[waiting.macro] <= PULSE_LENGTH)
      fail($sformatf("undisturbed %s served the write of 0x%h %s", pulse_name, waiting.address,
                     first_write[waiting.macro] == NONE ? "never" : "inside the pulse"));
    if (learned() && (first_write[CAPTURE] == NONE || last_write[learn_table()] == NONE))
      fail($sformatf("undisturbed %s captured nothing or wrote no coefficient update", pulse_name));
    steering_from = first_read[STEER];
    capture_from = first_write[CAPTURE];
    $display("%s: reads from %s (descriptor), %s (code), %s (steering), %s (coefficients)", pulse_name,
             from_start(first_read[DESC]), from_start(first_read[CODE]), from_start(first_read[STEER]),
             from_start(first_read[COEF0]));
    if (waiting.macro != NONE)
      $display("%s: the waiting write served at %s", pulse_name, from_start(first_write[waiting.macro]));
    if (learned())
      $display("%s: delay line from %s, capture from %s, coefficient update at %s", pulse_name,
               from_start(first_write[REFDLY]), from_start(first_write[CAPTURE]),
               from_start(last_write[learn_table()]));
  endtask

  // One trial: the pulse, with the chosen registers cleared early before the edge at S + offset and
  // the core reset asserted just after it.
  task automatic pulse_trial(int offset, string subset_name);
    longint start_time;
    access_t due [$];

    trials++;
    case_trials[case_name] = case_trials.exists(case_name) ? case_trials[case_name] + 1 : 1;
    trial_failed = 1'b0;
    trial_label = $sformatf("%s trial %0d (%s, %0d registers %s, clk_core edge %s)", case_name, trials, pulse_name,
                            subset.size(), subset_name, from_start(offset));
    reset_core = 1'b1;

    start_pulse(start_time);
    edge_time = local_edge(start_time + offset);
    snapshot_at_edge = 1'b1;
    edge_armed = 1'b1;
    fork
      skew_at_edge();
      issue_waiting(start_time);
    join
    edge_armed = 1'b0;
    snapshot_at_edge = 1'b0;
    stop_pulse();
    recover();

    // The trial must find the pulse under way.
    if (offset > steering_from && reads_seen[STEER] == 0)
      fail("no steering read before the edge, so the pulse did not run");
    if (learned() && offset > capture_from && writes_seen[CAPTURE] == 0)
      fail("no capture write before the edge, so the loopback was not taken");

    judge_edge();
    for (int macro = 0; macro < MACROS; macro++)
      if (reference[macro].enable === 1'b1 && reference[macro].write === 1'b1)
        due.push_back('{"due", 1'b1, 16'h0, 32'h0, macro, int'(reference[macro].address), reference[macro].data,
                        reference[macro].mask});
    judge_memories(due, "due");
    reset_register_model();
  endtask

  // the edges from S + first to S + last, with the named registers and random subsets
  task automatic pulse_sweep(int first, int last, string named_sets [$], string random_groups);
    for (int offset = first; offset <= last; offset++)
      for (int set = 0; set < named_sets.size() + RANDOM_SUBSETS; set++)
        if (set < named_sets.size()) begin
          named_subset(named_sets[set]);
          pulse_trial(offset, {"{", named_sets[set], "}"});
        end
        else begin
          random_subset("core", random_groups);
          pulse_trial(offset, $sformatf("at random from %s", random_groups));
        end
  endtask

  // sequence
  int unsigned seed = 1;
  string named_sets [$];
  access_t access;
  int shown;
  int served;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("reset skew trials, seed %0d, %0d registers with a reset", seed, SKEW_REGISTERS);

    // start from both resets, with known tables
    #5ns;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    fill_memories();
    reset_register_model();
    recover();

    // APB reset as the core takes the bridge's held write
    case_name = "bridge_take";
    apb_must_write(16'h0014, 32'h0000_5A5A);
    access = table_write("coefficient write 0x4194", 16'h4194, 32'hC3A5_96F0, '0);
    measure(access);
    named_sets = '{"u_apb.bridge_addr[14] u_apb.bridge_addr[8] u_apb.bridge_addr[7]",
                   "u_apb.bridge_addr[8] u_apb.bridge_addr[7]", "u_apb.bridge_addr[7]"};
    sweep(access, 1'b0, '0, named_sets, "bridge", core_edges, apb_edges);

    case_name = "bridge_register_write";
    access = '{"register write FREQ1", 1'b1, 16'h0034, 32'h1234_ABCD, NONE, 0, '0, '0};
    measure(access);
    named_sets = '{"u_apb.bridge_addr[5]", "u_apb.bridge_write"};
    sweep(access, 1'b0, '0, named_sets, "bridge", core_edges, apb_edges);

    // core reset while the bridge holds a read response
    case_name = "held_response";
    access = '{"register read START_TIME_LO", 1'b0, 16'h0010, 32'h0, NONE, 0, '0, '0};
    apb_must_write(16'h0010, 32'hF0F0_A5C3);
    measure(access);
    named_sets = '{"u_apb.u_regs.core_rdata[0] u_apb.u_regs.core_rdata[5] u_apb.u_regs.core_rdata[31]",
                   "u_apb.u_regs.core_rdata[7] u_apb.u_regs.core_err"};
    sweep(access, 1'b1, 32'hF0F0_A5C3, named_sets, "regs bridge", core_edges, apb_edges, 16'h0010, 32'hF0F0_A5C3);

    case_name = "held_response_id";
    access = '{"register read ID", 1'b0, 16'h0000, 32'h0, NONE, 0, '0, '0};
    measure(access);
    named_sets = '{"u_apb.u_regs.core_rdata[0] u_apb.u_regs.core_rdata[1]"};
    sweep(access, 1'b1, BLOCK_ID, named_sets, "regs", core_edges, apb_edges);

    // core reset at table writes
    case_name = "coefficient_write";
    access = table_write("coefficient write 0x4294", 16'h4294, 32'h5AC3_0F96, '0);
    measure(access);
    named_sets = '{"u_apb.u_regs.tbl_index[5]", "u_apb.u_regs.tbl_index[4] u_apb.u_regs.tbl_wdata[3]"};
    sweep(access, 1'b1, '0, named_sets, "regs table_port feeder", core_edges, apb_edges);

    case_name = "steering_write";
    access = table_write("steering write 0x3294", 16'h3294, 32'h0000_6B1D, '0);
    measure(access);
    named_sets = '{"u_apb.u_regs.tbl_index[4] u_apb.u_regs.tbl_index[0]"};
    sweep(access, 1'b1, '0, named_sets, "regs table_port feeder", core_edges, apb_edges);

    case_name = "code_write";
    access = table_write("code write 0x2094", 16'h2094, 32'h9E37_79B9, '0);
    measure(access);
    named_sets = '{"u_apb.u_regs.tbl_index[2] u_apb.u_regs.tbl_we"};
    sweep(access, 1'b1, '0, named_sets, "regs table_port sequencer", core_edges, apb_edges);

    // The low word is staged before every trial, since a core reset clears the staging register.
    case_name = "descriptor_write";
    access = table_write("descriptor write 0x10AC", 16'h10AC, 32'h8000_0040, 32'h0123_4567);
    apb_must_write(16'h10A8, 32'h0123_4567);
    measure(access);
    named_sets = '{"u_apb.u_regs.tbl_index[0] u_apb.u_regs.tbl_wdata[40]"};
    sweep(access, 1'b1, '0, named_sets, "regs table_port sequencer", core_edges, apb_edges, 16'h10A8, 32'h0123_4567);

    case_name = "capture_read";
    access = '{"capture read 0x5094", 1'b0, 16'h5094, 32'h0, NONE, 0, '0, '0};
    measure(access);
    named_sets = '{"u_apb.u_regs.core_rdata[4]"};
    sweep(access, 1'b1, word_of(CAPTURE, 37), named_sets, "regs table_port learner", core_edges, apb_edges);

    // core reset during pulses
    flag_write = table_write("coefficient write 0x4324", 16'h4324, 32'h3C5A_A5C3, '0);
    waiting = '{"none", 1'b0, 16'h0, 32'h0, NONE, 0, '0, '0};
    // element 37, step shift 8
    learn_control = 32'h0000_0825;

    case_name = "pulse_start";
    pulse_name = "pulse";
    fill_memories();
    pulse_descriptor = descriptor(PULSE_LENGTH, 8'h40, 2'd1, 4'd5, 1'b0);
    measure_pulse();
    named_sets = '{"u_feeder.pipe_active[2]", "u_feeder.pipe_active[12]", "u_sequencer.desc_fetch",
                   "u_sequencer.want_ahead u_sequencer.want_first"};
    pulse_sweep(-1, first_read[COEF0] + 1, named_sets, "feeder sequencer table_port");

    // table writes waiting for the end of the pulse's reads
    case_name = "steering_wait";
    pulse_name = "pulse, steering write 0x3554 waiting";
    fill_memories();
    waiting = table_write("steering write 0x3554", 16'h3554, 32'h0000_9C3E, '0);
    measure_pulse();
    named_sets = '{"u_feeder.pipe_active[2]", "u_feeder.pipe_active[2] u_feeder.pipe_active[3]"};
    served = first_write[STEER];
    pulse_sweep(40, 41, named_sets, "feeder table_port regs");
    pulse_sweep(served - 3, served + 1, named_sets, "feeder table_port regs");

    case_name = "coefficient_wait";
    pulse_name = "pulse, coefficient write 0x41A8 waiting";
    fill_memories();
    waiting = table_write("coefficient write 0x41A8", 16'h41A8, 32'h6D2B_79F5, '0);
    measure_pulse();
    named_sets = '{"u_feeder.pipe_active[12]", "u_feeder.pipe_active[11] u_feeder.pipe_active[12]"};
    served = first_write[COEF1];
    pulse_sweep(40, 41, named_sets, "feeder table_port regs");
    pulse_sweep(served - 3, served + 1, named_sets, "feeder table_port regs");

    case_name = "learned_pulse";
    pulse_name = "learned pulse";
    fill_memories();
    waiting.macro = NONE;
    pulse_descriptor = descriptor(PULSE_LENGTH, 8'h40, 2'd1, 4'd5, 1'b1);
    measure_pulse();
    named_sets = '{"u_learner.refdly_en u_learner.refdly_we", "u_learner.write_pending", "u_learner.capture_pending"};
    pulse_sweep(capture_from - 1, capture_from + 14, named_sets, "learner feeder");
    named_sets = '{"u_learner.update_request"};
    served = last_write[learn_table()];
    pulse_sweep(served - 3, served + 1, named_sets, "learner feeder");

    // summary
    foreach (case_trials[name])
      $display("case %s: %0d of %0d trials failed", name, case_failures.exists(name) ? case_failures[name] : 0,
               case_trials[name]);
    if (failed_trials == 0)
      $display("RESET_SKEW PASS");
    else begin
      $display("RESET_SKEW FAIL %0d", failed_trials);
      $error("%0d of %0d reset skew trials failed", failed_trials, trials);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("RESET_SKEW FAIL %0d: watchdog", failed_trials + 1);
    $fatal(1, "watchdog");
  end

endmodule
