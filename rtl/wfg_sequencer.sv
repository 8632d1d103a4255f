// Pulse sequencer: start times, pulse membership, baud and code of every sample.
//
// In the cycle of local time t we work out whether sample t runs and lies in a pulse, and
// register its ramp position, code bit, channel and beam. The start compare is made one cycle
// ahead, against the next start time minus one. The next descriptor, its length and its first
// code word are fetched right after a pulse starts (or at ARM), at least 32 cycles before they
// are needed, and stored codes are read one word ahead of the baud that uses them.
module wfg_sequencer
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // local time and commands
  input  logic [TIME_WIDTH-1:0] local_time,
  input  logic cmd_valid,
  input  logic [3:0] cmd,

  // registers
  input  logic [TIME_WIDTH-1:0] cfg_start_time,
  input  logic [31:0] cfg_lfsr_seed,

  // descriptor table
  output logic desc_en,
  output logic desc_we,
  output logic [7:0] desc_addr,
  output logic [63:0] desc_din,
  output logic [63:0] desc_bm,
  input  logic [63:0] desc_dout,

  // code table
  output logic code_en,
  output logic code_we,
  output logic [7:0] code_addr,
  output logic [31:0] code_din,
  output logic [31:0] code_bm,
  input  logic [31:0] code_dout,

  // table accesses from APB
  input  logic tbl_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0] tbl_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] tbl_wdata,
  input  logic desc_req,
  output logic desc_ack,
  output logic desc_err,
  output logic [63:0] desc_rdata,
  input  logic code_req,
  output logic code_ack,
  output logic code_err,
  output logic [31:0] code_rdata,

  // memory test
  input  logic mbist_busy,
  input  logic desc_bist_read,
  input  logic code_bist_read,
  output logic sq_arm,

  // sample of the previous cycle's local time
  output logic mt_valid,
  output logic mt_active,
  output logic [3:0] mt_tag,
  output logic [11:0] mt_ramp,
  output logic mt_first,
  output logic mt_code,
  output logic [1:0] mt_channel,
  output logic [3:0] mt_beam,

  // pulse start, for the learner
  output logic sq_pulse_start,
  output logic sq_learn,
  output logic [1:0] sq_channel,
  output logic [22:0] sq_length,
  output logic sq_drop,

  // status and events
  output logic st_running,
  output logic st_armed,
  output logic st_in_pulse,
  output logic [7:0] st_desc_index,
  output logic ev_arm_late,
  output logic ev_arm_refused
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] HALTING = 2'd3;

  localparam logic [1:0] CODE_STORED = 2'd1;
  localparam logic [1:0] CODE_LFSR = 2'd2;

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // commands
  logic arm_now;
  logic halt_now;
  logic abort_now;

  assign arm_now = cmd_valid & (cmd == CMD_ARM);
  assign halt_now = cmd_valid & (cmd == CMD_HALT);
  assign abort_now = cmd_valid & (cmd == CMD_ABORT);

  // ARM lead, 32 to 2^47 - 1 cycles, and no memory test running
  logic [TIME_WIDTH-1:0] arm_lead;
  logic lead_ok;
  logic arm_ok;

  assign arm_lead = cfg_start_time - local_time;
  assign lead_ok = ~arm_lead[TIME_WIDTH-1] & (|arm_lead[TIME_WIDTH-2:5]);
  assign arm_ok = arm_now & lead_ok & ~mbist_busy;
  assign sq_arm = arm_now;

  // next descriptor, fields
  logic [63:0] next_desc;
  logic [7:0] next_index;
  logic [22:0] next_length;
  logic [31:0] next_first_word;

  logic [22:0] next_interval;
  logic [10:0] next_bauds;
  logic [11:0] next_baud_len_m1;
  logic [1:0] next_kind;
  logic [7:0] next_code_addr;
  logic [1:0] next_channel;
  logic [3:0] next_beam;
  logic next_learn;
  logic next_last;

  assign next_interval = next_desc[22:0];
  assign next_bauds = next_desc[33:23];
  assign next_baud_len_m1 = next_desc[45:34];
  assign next_kind = next_desc[47:46];
  assign next_code_addr = next_desc[55:48];
  assign next_channel = next_desc[57:56];
  assign next_beam = next_desc[61:58];
  assign next_learn = next_desc[62];
  assign next_last = next_desc[63];

  // sequence state and start compare
  logic [1:0] state;
  logic [1:0] state_next;
  logic due;
  logic [TIME_WIDTH-1:0] start_m1;
  logic [TIME_WIDTH-1:0] to_start;
  logic start;
  logic start_load;
  logic [22:0] interval_used;

  // pulse state of the previous cycle's sample
  logic active;
  logic last;
  logic [11:0] rise;
  logic [22:0] remain;
  logic [11:0] baud_pos;
  logic [4:0] word_bit;
  logic [31:0] code_word;
  logic [31:0] lfsr;

  // current pulse
  logic [11:0] cur_baud_len_m1;
  logic [1:0] cur_kind;
  logic [7:0] cur_index;

  // stored code prefetch
  logic [31:0] code_ahead;
  logic [7:0] ahead_addr;

  logic in_progress;
  logic proceed;
  logic active_next;
  logic baud_end;
  logic word_end;

  assign to_start = local_time - start_m1;
  assign in_progress = active & ~last & ~due;
  assign start = due & ((state == ARMED) | (state == RUN)) & ~arm_now & ~halt_now & ~abort_now;
  assign proceed = in_progress & ~arm_now & ~abort_now;
  assign active_next = start ? (next_bauds != '0) : proceed;
  assign baud_end = baud_pos == cur_baud_len_m1;
  assign word_end = word_bit == 5'd31;

  // state
  always_comb begin
    state_next = state;
    if (arm_now) begin
      state_next = arm_ok ? ARMED : IDLE;
    end else if (abort_now) begin
      state_next = IDLE;
    end else if (halt_now) begin
      state_next = in_progress ? HALTING : IDLE;
    end else begin
      case (state)
        ARMED: state_next = start ? RUN : ARMED;
        HALTING: state_next = active_next ? HALTING : IDLE;
        default: state_next = state;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      due <= 1'b0;
      mt_valid <= 1'b0;
      mt_tag <= '0;
      st_armed <= 1'b0;
      ev_arm_late <= 1'b0;
      ev_arm_refused <= 1'b0;
    end else begin
      state <= state_next;
      due <= ~to_start[TIME_WIDTH-1] & ~start_load;
      mt_valid <= (state_next == RUN) | (state_next == HALTING);
      mt_tag <= local_time[3:0];
      st_armed <= state_next == ARMED;
      ev_arm_late <= arm_now & ~lead_ok;
      ev_arm_refused <= arm_now & mbist_busy;
    end
  end

  assign st_running = mt_valid;
  assign st_in_pulse = mt_active;

  // start time, held as the next start minus one
  logic start_clk;

  assign start_load = arm_ok | start;
  assign interval_used = (next_interval < 23'd32) ? 23'd32 : next_interval;

  wfg_clock_gate u_start_gate (
    .clk(clk),
    .enable(start_load),
    .test_enable(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_m1 <= '0;
    end else if (arm_ok) begin
      start_m1 <= cfg_start_time - 1'b1;
    end else begin
      start_m1 <= start_m1 + TIME_WIDTH'(interval_used);
    end
  end

  // next sample's pulse position
  logic [11:0] rise_next;
  logic [22:0] remain_next;
  logic [11:0] fall_next;
  logic [11:0] ramp_next;
  logic [31:0] word_next;
  logic [31:0] lfsr_next;
  logic lfsr_step;
  logic [1:0] kind_next;
  logic code_next;

  always_comb begin
    if (start) begin
      rise_next = 12'd1;
      remain_next = next_length;
    end else begin
      rise_next = (&rise) ? rise : rise + 1'b1;
      remain_next = remain - 1'b1;
    end
  end

  assign fall_next = (|remain_next[22:12]) ? 12'hFFF : remain_next[11:0];
  assign ramp_next = (rise_next < fall_next) ? rise_next : fall_next;

  // The code word shifts right once a baud, and the prefetched word replaces it after bit 31.
  always_comb begin
    if (start) begin
      word_next = next_first_word;
    end else if (!baud_end) begin
      word_next = code_word;
    end else if (word_end) begin
      word_next = code_ahead;
    end else begin
      word_next = {1'b0, code_word[31:1]};
    end
  end

  // The LFSR steps after the last sample of every baud of an LFSR pulse that was sent.
  assign lfsr_step = active & baud_end & (cur_kind == CODE_LFSR);

  always_comb begin
    if (arm_now) begin
      lfsr_next = (cfg_lfsr_seed == '0) ? 32'd1 : cfg_lfsr_seed;
    end else if (lfsr_step) begin
      lfsr_next = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? LFSR_TAPS : '0);
    end else begin
      lfsr_next = lfsr;
    end
  end

  assign kind_next = start ? next_kind : cur_kind;

  always_comb begin
    case (kind_next)
      CODE_STORED: code_next = word_next[0];
      CODE_LFSR: code_next = lfsr_next[0];
      default: code_next = 1'b0;
    endcase
  end

  // per-sample pulse state, clocked while a pulse runs or starts
  logic pulse_clk;

  wfg_clock_gate u_pulse_gate (
    .clk(clk),
    .enable(start | active),
    .test_enable(scan_en),
    .gclk(pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      last <= 1'b0;
      rise <= '0;
      remain <= '0;
      baud_pos <= '0;
      word_bit <= '0;
      code_word <= '0;
      mt_active <= 1'b0;
      mt_ramp <= '0;
      mt_first <= 1'b0;
      mt_code <= 1'b0;
    end else begin
      active <= active_next;
      last <= start ? (next_length == 23'd1) : (remain == 23'd2);
      rise <= rise_next;
      remain <= remain_next;
      baud_pos <= (start | baud_end) ? '0 : baud_pos + 1'b1;
      word_bit <= start ? '0 : word_bit + 5'(baud_end);
      code_word <= word_next;
      mt_active <= active_next;
      mt_ramp <= active_next ? ramp_next : '0;
      mt_first <= active_next & (start | (rise < 12'd16));
      mt_code <= active_next & code_next;
    end
  end

  // LFSR, stepped by pulses and seeded at ARM
  logic lfsr_clk;

  wfg_clock_gate u_lfsr_gate (
    .clk(clk),
    .enable(arm_now | lfsr_step),
    .test_enable(scan_en),
    .gclk(lfsr_clk)
  );

  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 32'd1;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // current pulse descriptor, loaded at its start
  logic current_clk;

  wfg_clock_gate u_current_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_baud_len_m1 <= '0;
      cur_kind <= '0;
      cur_index <= '0;
      mt_channel <= '0;
      mt_beam <= '0;
    end else begin
      cur_baud_len_m1 <= next_baud_len_m1;
      cur_kind <= next_kind;
      cur_index <= next_index;
      mt_channel <= next_channel;
      mt_beam <= next_beam;
    end
  end

  // status index: the pulse in progress, else the next one
  logic [7:0] index_next;
  logic [7:0] fetch_index;

  assign fetch_index = next_last ? 8'd0 : next_index + 1'b1;

  always_comb begin
    if (arm_ok) begin
      index_next = 8'd0;
    end else if (start) begin
      index_next = fetch_index;
    end else begin
      index_next = next_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_desc_index <= '0;
    end else if (active_next) begin
      st_desc_index <= start ? next_index : cur_index;
    end else begin
      st_desc_index <= index_next;
    end
  end

  // learner view of a pulse start
  assign sq_pulse_start = start;
  assign sq_learn = next_learn & (next_bauds != '0);
  assign sq_channel = next_channel;
  assign sq_length = next_length;
  assign sq_drop = arm_now | abort_now;

  // descriptor fetch
  logic desc_fetch;
  logic [1:0] desc_returning;
  logic desc_grant;
  logic desc_read_done;
  logic desc_pin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_fetch <= 1'b0;
      desc_returning <= '0;
      desc_read_done <= 1'b0;
    end else begin
      desc_fetch <= arm_ok | start;
      desc_returning <= {desc_returning[0], desc_fetch};
      desc_read_done <= desc_en & ~desc_we;
    end
  end

  // The fetch flags enable their reads. Copies without reset select the address and hold off the
  // write enable and APB, so a reset can end a fetch but never turn it into a write.
  logic desc_fetch_steady;

  always_ff @(posedge clk) begin
    desc_fetch_steady <= arm_ok | start;
  end

  wfg_table_port u_desc_port (
    .clk(clk),
    .rst_n(rst_n),
    .req(desc_req),
    .free(~desc_fetch_steady),
    .grant(desc_grant),
    .ack(desc_ack),
    .err(desc_err)
  );

  assign desc_en = desc_fetch | desc_grant;
  assign desc_we = ~desc_fetch_steady & tbl_we;
  assign desc_addr = desc_fetch_steady ? next_index : tbl_index[7:0];
  assign desc_din = tbl_wdata;
  assign desc_bm = '1;

  // read data registered at the macro pins, also for the memory test's reads
  wfg_clock_gate u_desc_pin_gate (
    .clk(clk),
    .enable(desc_read_done | desc_bist_read),
    .test_enable(scan_en),
    .gclk(desc_pin_clk)
  );

  always_ff @(posedge desc_pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_rdata <= '0;
    end else begin
      desc_rdata <= desc_dout;
    end
  end

  // next descriptor, length by shift and add
  logic desc_arrived;
  logic [22:0] multiplicand;
  logic [10:0] multiplier;
  logic multiplying;
  logic next_clk;

  assign desc_arrived = desc_returning[1];
  assign multiplying = multiplier != '0;

  wfg_clock_gate u_next_gate (
    .clk(clk),
    .enable(desc_arrived | multiplying | arm_ok | start),
    .test_enable(scan_en),
    .gclk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_desc <= '0;
      next_index <= '0;
      next_length <= '0;
      multiplicand <= '0;
      multiplier <= '0;
    end else begin
      next_index <= index_next;
      if (desc_arrived) begin
        next_desc <= desc_rdata;
        next_length <= '0;
        multiplicand <= 23'(desc_rdata[45:34]) + 1'b1;
        multiplier <= desc_rdata[33:23];
      end else if (multiplying) begin
        next_length <= next_length + (multiplier[0] ? multiplicand : '0);
        multiplicand <= {multiplicand[21:0], 1'b0};
        multiplier <= {1'b0, multiplier[10:1]};
      end
    end
  end

  // code fetch: the next pulse's first word, and the running pulse's word ahead
  logic want_first;
  logic want_ahead;
  logic want_first_next;
  logic want_ahead_next;
  logic want_first_steady;
  logic want_ahead_steady;
  logic code_fetch;
  logic code_fetch_steady;
  logic fetch_ahead;
  logic [1:0] code_returning;
  logic [1:0] returning_ahead;
  logic code_grant;
  logic code_read_done;
  logic code_pin_clk;

  assign fetch_ahead = want_ahead;
  assign code_fetch = want_ahead | want_first;

  always_comb begin
    want_first_next = want_first;
    if (arm_now) begin
      want_first_next = 1'b0;
    end else if (desc_arrived) begin
      want_first_next = desc_rdata[47:46] == CODE_STORED;
    end else if (!fetch_ahead) begin
      want_first_next = 1'b0;
    end
    if (arm_now) begin
      want_ahead_next = 1'b0;
    end else if (start) begin
      want_ahead_next = next_kind == CODE_STORED;
    end else begin
      want_ahead_next = active & baud_end & word_end & (cur_kind == CODE_STORED) & proceed;
    end
  end

  always_ff @(posedge clk) begin
    want_first_steady <= want_first_next;
    want_ahead_steady <= want_ahead_next;
  end

  assign code_fetch_steady = want_first_steady | want_ahead_steady;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_first <= 1'b0;
      want_ahead <= 1'b0;
      code_returning <= '0;
      returning_ahead <= '0;
      code_read_done <= 1'b0;
    end else begin
      want_first <= want_first_next;
      want_ahead <= want_ahead_next;
      // a new pulse or ARM discards reads still on their way
      code_returning <= (arm_now | start) ? '0 : {code_returning[0], code_fetch};
      returning_ahead <= (arm_now | start) ? '0 : {returning_ahead[0], fetch_ahead};
      code_read_done <= code_en & ~code_we;
    end
  end

  wfg_table_port u_code_port (
    .clk(clk),
    .rst_n(rst_n),
    .req(code_req),
    .free(~code_fetch_steady),
    .grant(code_grant),
    .ack(code_ack),
    .err(code_err)
  );

  assign code_en = code_fetch | code_grant;
  assign code_we = ~code_fetch_steady & tbl_we;
  assign code_addr = code_fetch_steady ? (want_ahead_steady ? ahead_addr : next_code_addr) : tbl_index[7:0];
  assign code_din = tbl_wdata[31:0];
  assign code_bm = '1;

  wfg_clock_gate u_code_pin_gate (
    .clk(clk),
    .enable(code_read_done | code_bist_read),
    .test_enable(scan_en),
    .gclk(code_pin_clk)
  );

  always_ff @(posedge code_pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rdata <= '0;
    end else begin
      code_rdata <= code_dout;
    end
  end

  // code words
  logic code_arrived;
  logic code_clk;

  assign code_arrived = code_returning[1];

  wfg_clock_gate u_code_gate (
    .clk(clk),
    .enable(code_arrived | start | fetch_ahead),
    .test_enable(scan_en),
    .gclk(code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_first_word <= '0;
      code_ahead <= '0;
      ahead_addr <= '0;
    end else begin
      if (code_arrived & ~returning_ahead[1]) begin
        next_first_word <= code_rdata;
      end
      if (code_arrived & returning_ahead[1]) begin
        code_ahead <= code_rdata;
      end
      if (start) begin
        ahead_addr <= next_code_addr + 1'b1;
      end else if (fetch_ahead) begin
        ahead_addr <= ahead_addr + 1'b1;
      end
    end
  end

endmodule
