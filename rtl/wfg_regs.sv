// Register bank on clk_core, and the core half of the APB crossing.
//
// Once the synchronized req is high, the request is copied from the bridge's holding registers
// and performed in the next cycle, or handed to the table's owner. The acknowledge then stays
// high until req falls. A table access whose req falls before the owner answers (the APB side
// was reset) ends without an acknowledge, so that a later request cannot take it for its own.
module wfg_regs (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,

  input  logic bridge_req,
  input  logic [15:2] bridge_addr,
  input  logic bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic core_err,
  output logic core_alive,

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

  // memory test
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

  // register words (byte offset / 4)
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_STATUS = 5'd1;
  localparam logic [4:0] WORD_EVENTS = 5'd2;
  localparam logic [4:0] WORD_POSITION = 5'd3;
  localparam logic [4:0] WORD_START_TIME_LO = 5'd4;
  localparam logic [4:0] WORD_START_TIME_HI = 5'd5;
  localparam logic [4:0] WORD_LFSR_SEED = 5'd6;
  localparam logic [4:0] WORD_ENV_LEVEL = 5'd7;
  localparam logic [4:0] WORD_ENV_STEP = 5'd8;
  localparam logic [4:0] WORD_LEARN_CTRL = 5'd9;
  localparam logic [4:0] WORD_LB_DELAY = 5'd10;
  localparam logic [4:0] WORD_DESC_INDEX = 5'd11;
  localparam logic [4:0] WORD_FREQ0 = 5'd12;
  localparam logic [4:0] WORD_FREQ1 = 5'd13;
  localparam logic [4:0] WORD_FREQ2 = 5'd14;
  localparam logic [4:0] WORD_FREQ3 = 5'd15;
  localparam logic [4:0] WORD_TIME_LO = 5'd16;
  localparam logic [4:0] WORD_TIME_HI = 5'd17;
  localparam logic [4:0] WORD_MBIST_CTRL = 5'd18;
  localparam logic [4:0] WORD_MBIST_STATUS = 5'd19;
  localparam logic [4:0] WORD_MBIST_FAIL = 5'd20;

  localparam logic [31:0] BLOCK_ID = 32'h5746_0003;

  // reset values
  localparam logic [31:0] LFSR_SEED_RESET = 32'd1;
  localparam logic [15:0] ENV_LEVEL_RESET = 16'd19897;
  localparam logic [15:0] ENV_STEP_RESET = 16'hFFFF;
  localparam logic [11:0] LB_DELAY_RESET = 12'd16;

  // the core is out of reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  logic req_seen;

  wfg_sync_cell u_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(bridge_req),
    .q(req_seen)
  );

  // Access sequence

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic take;
  logic decoding;
  logic abandoned;
  logic table_ack;
  logic table_err;
  logic table_done;

  assign take = (state == ACCESS_IDLE) & req_seen;
  assign decoding = state == ACCESS_DECODE;
  assign table_ack = (desc_req & desc_ack) | (code_req & code_ack) | (steer_req & steer_ack)
                   | (coef_req & coef_ack) | (cap_req & cap_ack);
  assign table_err = (desc_req & desc_err) | (code_req & code_err) | (steer_req & steer_err)
                   | (coef_req & coef_err) | (cap_req & cap_err);
  assign table_done = (state == ACCESS_TABLE) & table_ack;

  // copy of the request, taken once req is seen
  logic bank_clk;
  logic [15:2] address;
  logic write;
  logic [31:0] wdata;

  wfg_clock_gate u_bank_gate (
    .clk(clk_core),
    .enable(take | decoding | table_done),
    .test_enable(scan_en),
    .gclk(bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      address <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else if (take) begin
      address <= bridge_addr;
      write <= bridge_write;
      wdata <= bridge_wdata;
    end
  end

  // decode
  logic [4:0] word;
  logic in_registers;
  logic in_desc;
  logic in_code;
  logic in_steer;
  logic in_coef;
  logic in_capture;
  logic desc_high;
  logic writable;
  logic read_only;

  assign word = address[6:2];
  assign in_registers = (address[15:7] == '0) & (word <= WORD_MBIST_FAIL);
  assign in_desc = address[15:11] == 5'b00010;
  assign in_code = address[15:10] == 6'b001000;
  assign in_steer = address[15:12] == 4'h3;
  assign in_coef = address[15:10] == 6'b010000;
  assign in_capture = address[15:10] == 6'b010100;
  assign desc_high = address[2];

  always_comb begin
    case (word)
      WORD_EVENTS,
      WORD_START_TIME_LO,
      WORD_START_TIME_HI,
      WORD_LFSR_SEED,
      WORD_ENV_LEVEL,
      WORD_ENV_STEP,
      WORD_LEARN_CTRL,
      WORD_LB_DELAY,
      WORD_FREQ0,
      WORD_FREQ1,
      WORD_FREQ2,
      WORD_FREQ3,
      WORD_MBIST_CTRL: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  assign read_only = in_registers & ~writable;

  // Memory test start, taken only with every table user quiet. While a test runs, a write of
  // MBIST_CTRL and every access to a table window are refused.
  logic start_ok;
  logic control_refused;

  assign start_ok = (|wdata[6:0]) & ~scan_mode & ~st_running & ~st_armed & ~st_in_pulse & ~sq_arm
                    & ~feed_busy & ln_quiet;
  assign control_refused = (word == WORD_MBIST_CTRL) & (mbist_busy | (wdata[8] & ~start_ok));

  // what the decoded access does
  logic register_write;
  logic register_read;
  logic stage_write;
  logic stage_read;
  logic table_start;
  logic refused;

  assign register_write = decoding & in_registers & write & writable & ~control_refused;
  assign register_read = decoding & in_registers & ~write;
  assign stage_write = decoding & in_desc & write & ~desc_high & ~mbist_busy;
  assign stage_read = decoding & in_desc & ~write & desc_high & ~mbist_busy;
  assign table_start = decoding & ~mbist_busy
                       & ((in_desc & (write == desc_high)) | in_code | in_steer | in_coef | (in_capture & ~write));
  assign mbist_start = register_write & (word == WORD_MBIST_CTRL) & wdata[8];
  assign refused = decoding & ~register_write & ~register_read & ~stage_write & ~stage_read & ~table_start;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= ACCESS_IDLE;
      abandoned <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          abandoned <= 1'b0;
          if (req_seen) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (table_start) begin
            state <= ACCESS_TABLE;
          end else if (req_seen) begin
            state <= ACCESS_DONE;
          end else begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_TABLE: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          if (table_ack) begin
            state <= (req_seen & ~abandoned) ? ACCESS_DONE : ACCESS_IDLE;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // acknowledge
  logic ack_next;
  logic ack_steady;

  always_comb begin
    ack_next = core_ack;
    case (state)
      ACCESS_DECODE: ack_next = core_ack | (~table_start & req_seen);
      ACCESS_TABLE: ack_next = core_ack | (table_ack & req_seen & ~abandoned);
      ACCESS_DONE: ack_next = core_ack & req_seen;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= ack_next;
    end
  end

  // A copy without reset, which a core reset leaves standing at the edge at which it falls
  always_ff @(posedge clk_core) begin
    ack_steady <= ack_next;
  end

  // table requests, held until the owner's ack
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc_req <= 1'b0;
      code_req <= 1'b0;
      steer_req <= 1'b0;
      coef_req <= 1'b0;
      cap_req <= 1'b0;
    end else if (table_start) begin
      desc_req <= in_desc;
      code_req <= in_code;
      steer_req <= in_steer;
      coef_req <= in_coef;
      cap_req <= in_capture;
    end else if (table_ack) begin
      desc_req <= 1'b0;
      code_req <= 1'b0;
      steer_req <= 1'b0;
      coef_req <= 1'b0;
      cap_req <= 1'b0;
    end
  end

  // Registers, on the bank clock

  logic [31:0] desc_stage_low;
  logic [31:0] desc_stage_high;
  logic [15:0] time_high;

  always_ff @(posedge bank_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_start_time <= '0;
      cfg_lfsr_seed <= LFSR_SEED_RESET;
      cfg_env_level <= ENV_LEVEL_RESET;
      cfg_env_step <= ENV_STEP_RESET;
      cfg_learn_element <= '0;
      cfg_learn_shift <= '0;
      cfg_lb_delay <= LB_DELAY_RESET;
      cfg_freq0 <= '0;
      cfg_freq1 <= '0;
      cfg_freq2 <= '0;
      cfg_freq3 <= '0;
      mbist_select <= '0;
    end else if (register_write) begin
      case (word)
        WORD_START_TIME_LO: cfg_start_time[31:0] <= wdata;
        WORD_START_TIME_HI: cfg_start_time[47:32] <= wdata[15:0];
        WORD_LFSR_SEED: cfg_lfsr_seed <= wdata;
        WORD_ENV_LEVEL: cfg_env_level <= wdata[15:0];
        WORD_ENV_STEP: cfg_env_step <= wdata[15:0];
        WORD_LEARN_CTRL: begin
          cfg_learn_element <= wdata[5:0];
          cfg_learn_shift <= wdata[13:8];
        end
        WORD_LB_DELAY: cfg_lb_delay <= wdata[11:0];
        WORD_FREQ0: cfg_freq0 <= wdata;
        WORD_FREQ1: cfg_freq1 <= wdata;
        WORD_FREQ2: cfg_freq2 <= wdata;
        WORD_FREQ3: cfg_freq3 <= wdata;
        WORD_MBIST_CTRL: mbist_select <= wdata[6:0];
        default: begin
        end
      endcase
    end
  end

  // TIME_LO read latches the high bits
  always_ff @(posedge bank_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_high <= '0;
    end else if (register_read & (word == WORD_TIME_LO)) begin
      time_high <= local_time[47:32];
    end
  end

  // descriptor staging: low word written ahead of the high word, high word kept from a low read
  always_ff @(posedge bank_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc_stage_low <= '0;
      desc_stage_high <= '0;
    end else begin
      if (stage_write) begin
        desc_stage_low <= wdata;
      end
      if (table_done & desc_req & ~table_err & ~tbl_we) begin
        desc_stage_high <= desc_rdata[63:32];
      end
    end
  end

  // Table request words. They drive the SRAM pins in the grant cycle and have no reset, so that a
  // core reset never changes the word that a granted write selects or writes.
  always_ff @(posedge bank_clk) begin
    if (table_start) begin
      tbl_we <= write;
      tbl_index <= in_desc ? {2'b00, address[10:3]} : address[11:2];
      tbl_wdata <= in_desc ? {wdata, desc_stage_low} : {32'd0, wdata};
    end
  end

  // Events are set by their pulses and cleared by writing ones. A pulse in the clearing cycle wins.

  logic [5:0] events;
  logic [5:0] events_set;
  logic [5:0] events_clear;

  assign events_set = {ev_arm_refused, table_done & table_err, ev_learn_cancelled, ev_learn_skipped,
                       ev_learn_done, ev_arm_late};
  assign events_clear = (register_write & (word == WORD_EVENTS)) ? wdata[5:0] : 6'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | events_set;
    end
  end

  // Response, still while core_ack is high

  // The collars clear their fail flags one edge after the start, so that cycle reads them as zero.
  logic [6:0] failed_macros;

  assign failed_macros = mbist_failed & ~{7{mbist_clear}};

  logic [31:0] register_value;

  always_comb begin
    case (word)
      WORD_ID: register_value = BLOCK_ID;
      WORD_STATUS: register_value = {28'd0, st_learn_pending, st_in_pulse, st_armed, st_running};
      WORD_EVENTS: register_value = {26'd0, events};
      WORD_POSITION: register_value = {30'd0, pos_strap};
      WORD_START_TIME_LO: register_value = cfg_start_time[31:0];
      WORD_START_TIME_HI: register_value = {16'd0, cfg_start_time[47:32]};
      WORD_LFSR_SEED: register_value = cfg_lfsr_seed;
      WORD_ENV_LEVEL: register_value = {16'd0, cfg_env_level};
      WORD_ENV_STEP: register_value = {16'd0, cfg_env_step};
      WORD_LEARN_CTRL: register_value = {18'd0, cfg_learn_shift, 2'd0, cfg_learn_element};
      WORD_LB_DELAY: register_value = {20'd0, cfg_lb_delay};
      WORD_DESC_INDEX: register_value = {24'd0, st_desc_index};
      WORD_FREQ0: register_value = cfg_freq0;
      WORD_FREQ1: register_value = cfg_freq1;
      WORD_FREQ2: register_value = cfg_freq2;
      WORD_FREQ3: register_value = cfg_freq3;
      WORD_TIME_LO: register_value = local_time[31:0];
      WORD_TIME_HI: register_value = {16'd0, time_high};
      WORD_MBIST_CTRL: register_value = {25'd0, mbist_select};
      WORD_MBIST_STATUS: register_value = {17'd0, failed_macros, 5'd0, |failed_macros, mbist_done, mbist_busy};
      WORD_MBIST_FAIL: register_value = {mbist_failure[15], 16'd0, mbist_failure[14:0]};
      default: register_value = '0;
    endcase
  end

  logic [31:0] table_value;

  always_comb begin
    if (desc_req) begin
      table_value = desc_rdata[31:0];
    end else if (code_req) begin
      table_value = code_rdata;
    end else if (steer_req) begin
      table_value = {16'd0, steer_rdata};
    end else if (coef_req) begin
      table_value = coef_rdata;
    end else begin
      table_value = cap_rdata;
    end
  end

  // The bridge samples the response while core_ack is high, at an edge of its own clock, so the
  // response has no reset and is loaded only while the copy of the acknowledge is low. A reset
  // that clears the access state bit by bit can then not load another answer.
  always_ff @(posedge bank_clk) begin
    if (~ack_steady & decoding & ~table_start) begin
      core_rdata <= register_read ? register_value : (stage_read ? desc_stage_high : 32'd0);
      core_err <= refused;
    end else if (~ack_steady & table_done) begin
      core_rdata <= (table_err | tbl_we) ? 32'd0 : table_value;
      core_err <= table_err;
    end
  end

endmodule
