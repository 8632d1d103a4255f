// Feeder band: broadcast registers, steering and coefficient reads, and the taps for the learner.
//
// Every sample reaches the four tiles as one set of broadcast values plus each tile's own
// steering phase, FEED_LATENCY cycles after its match, and its coefficients COEF_LEAD cycles
// later. The steering and coefficient words are read just in time for that and go to the
// tiles straight from the registers at the macro pins. The feeder also owns the south row's
// arbitration: its own reads come first, then the learner's coefficient update, then APB.
module wfg_feeder
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sample from the sequencer
  input  logic mt_valid,
  input  logic mt_active,
  input  logic [3:0] mt_tag,
  input  logic mt_first,
  input  logic [1:0] mt_channel,
  input  logic [3:0] mt_beam,

  // sample from the envelope
  input  logic ev_valid,
  input  logic ev_active,
  input  logic [3:0] ev_tag,
  input  logic [15:0] ev_env,
  input  logic [PHASE_WIDTH-1:0] ev_carrier,
  input  logic ev_code,

  // tiles
  output logic fd_valid,
  output logic [3:0] fd_tag,
  output logic [PHASE_WIDTH-1:0] fd_carrier,
  output logic fd_code,
  output logic [15:0] fd_env,
  output logic [3:0] fd_ref_slot,
  output logic [3:0][15:0] fd_steer,
  output logic [3:0][15:0] fd_coef_re,
  output logic [3:0][15:0] fd_coef_im,
  input  logic [3:0][15:0] tile_ref_i,
  input  logic [3:0][15:0] tile_ref_q,

  // steering table
  output logic steer_en,
  output logic steer_we,
  output logic [7:0] steer_addr,
  output logic [63:0] steer_din,
  output logic [63:0] steer_bm,
  input  logic [63:0] steer_dout,

  // coefficient tables, tiles 0 and 1, tiles 2 and 3
  output logic coef0_en,
  output logic coef0_we,
  output logic [5:0] coef0_addr,
  output logic [63:0] coef0_din,
  output logic [63:0] coef0_bm,
  input  logic [63:0] coef0_dout,
  output logic coef1_en,
  output logic coef1_we,
  output logic [5:0] coef1_addr,
  output logic [63:0] coef1_din,
  output logic [63:0] coef1_bm,
  input  logic [63:0] coef1_dout,

  // table accesses from APB
  input  logic tbl_we,
  input  logic [9:0] tbl_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] tbl_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic steer_req,
  output logic steer_ack,
  output logic steer_err,
  output logic [15:0] steer_rdata,
  input  logic coef_req,
  output logic coef_ack,
  output logic coef_err,
  output logic [31:0] coef_rdata,

  // memory test
  input  logic steer_bist_read,
  input  logic coef0_bist_read,
  input  logic coef1_bist_read,
  output logic feed_busy,

  // learner
  input  logic [5:0] ln_element,
  output logic lr_valid,
  output logic [15:0] lr_i,
  output logic [15:0] lr_q,
  output logic lc_valid,
  output logic [1:0] lc_channel,
  output logic [15:0] lc_re,
  output logic [15:0] lc_im,
  output logic cw_valid,
  output logic [1:0] cw_channel,
  output logic [5:0] cw_element,
  input  logic lu_req,
  input  logic lu_pending,
  input  logic [1:0] lu_channel,
  input  logic [5:0] lu_element,
  input  logic [15:0] lu_re,
  input  logic [15:0] lu_im,
  output logic lu_ack
);

  // Pipeline stage s holds the sample of local time t in the cycle of local time t + s. The
  // sequencer's outputs are stage 1 and the broadcast registers stage FEED_LATENCY. The
  // coefficient read is driven from stage COEF_READ, so its data stands at the pins when
  // the sample's broadcast values are COEF_LEAD cycles ahead of it.
  localparam int COEF_READ = FEED_LATENCY + COEF_LEAD - 2;
  localparam int COEF_TAP = COEF_TAP_DELAY - 1;
  localparam int REF_TAP = REF_TAP_DELAY - 1;

  // slot that the learner follows
  logic [3:0] learn_slot;
  logic [1:0] learn_tile;

  assign learn_slot = ln_element[3:0];
  assign learn_tile = ln_element[5:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_ref_slot <= '0;
    end else begin
      fd_ref_slot <= learn_slot;
    end
  end

  // read pipeline, clocked while pulse samples are in it
  logic [3:0] steer_beam;
  logic [COEF_READ:2] pipe_active;
  logic [COEF_READ:2][3:0] pipe_tag;
  logic [COEF_TAP:2][1:0] pipe_channel;
  logic [COEF_TAP:2] pipe_capture;
  logic read_clk;

  wfg_clock_gate u_read_gate (
    .clk(clk),
    .enable(mt_active | (|pipe_active) | (|pipe_capture)),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_active <= '0;
      pipe_capture <= '0;
    end else begin
      pipe_active <= {pipe_active[COEF_READ-1:2], mt_active};
      pipe_capture <= {pipe_capture[COEF_TAP-1:2], mt_active & mt_first & (mt_tag == learn_slot)};
    end
  end

  // read addresses, without reset like every word at the macro pins
  always_ff @(posedge read_clk) begin
    steer_beam <= mt_beam;
    pipe_tag <= {pipe_tag[COEF_READ-1:2], mt_tag};
    pipe_channel <= {pipe_channel[COEF_TAP-1:2], mt_channel};
  end

  // Copies of the two read flags without reset, on the free-running clock. The flags only enable
  // a read, and these copies select the address and block the write enable and the grants, so a
  // core reset can lower a macro's enable but never turn a read into a write. Both copies clear
  // at the first edge inside the reset.
  logic steer_read_steady;
  logic coef_read_steady;

  always_ff @(posedge clk) begin
    steer_read_steady <= mt_active;
    coef_read_steady <= pipe_active[COEF_READ-1];
  end

  assign feed_busy = |pipe_active;

  // reference pipeline, clocked while the sequence runs
  logic [REF_TAP:2] pipe_reference;
  logic reference_clk;

  wfg_clock_gate u_reference_gate (
    .clk(clk),
    .enable(mt_valid | (|pipe_reference)),
    .test_enable(scan_en),
    .gclk(reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_reference <= '0;
    end else begin
      pipe_reference <= {pipe_reference[REF_TAP-1:2], mt_valid & (mt_tag == learn_slot)};
    end
  end

  // broadcast registers
  logic broadcast_active;
  logic broadcast_control_clk;
  logic broadcast_data_clk;

  wfg_clock_gate u_broadcast_control_gate (
    .clk(clk),
    .enable(ev_valid | fd_valid),
    .test_enable(scan_en),
    .gclk(broadcast_control_clk)
  );

  always_ff @(posedge broadcast_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
      fd_tag <= '0;
    end else begin
      fd_valid <= ev_valid;
      fd_tag <= ev_tag;
    end
  end

  wfg_clock_gate u_broadcast_data_gate (
    .clk(clk),
    .enable(ev_active | broadcast_active),
    .test_enable(scan_en),
    .gclk(broadcast_data_clk)
  );

  always_ff @(posedge broadcast_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_active <= 1'b0;
      fd_carrier <= '0;
      fd_code <= 1'b0;
      fd_env <= '0;
    end else begin
      broadcast_active <= ev_active;
      fd_carrier <= ev_carrier;
      fd_code <= ev_code;
      fd_env <= ev_env;
    end
  end

  // steering table: feeder first, then APB
  logic steer_read;
  logic [7:0] steer_read_addr;
  logic steer_grant;
  logic steer_read_done;
  logic [63:0] steer_pins;
  logic steer_pin_clk;

  assign steer_read = pipe_active[2];
  assign steer_read_addr = {steer_beam, pipe_tag[2]};

  wfg_table_port u_steer_port (
    .clk(clk),
    .rst_n(rst_n),
    .req(steer_req),
    .free(~steer_read_steady),
    .grant(steer_grant),
    .ack(steer_ack),
    .err(steer_err)
  );

  assign steer_en = steer_read | steer_grant;
  assign steer_we = ~steer_read_steady & tbl_we;
  assign steer_addr = steer_read_steady ? steer_read_addr : {tbl_index[9:6], tbl_index[3:0]};
  assign steer_din = {4{tbl_wdata[15:0]}};

  always_comb begin
    case (tbl_index[5:4])
      2'd0: steer_bm = 64'h0000_0000_0000_FFFF;
      2'd1: steer_bm = 64'h0000_0000_FFFF_0000;
      2'd2: steer_bm = 64'h0000_FFFF_0000_0000;
      default: steer_bm = 64'hFFFF_0000_0000_0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_read_done <= 1'b0;
    end else begin
      steer_read_done <= steer_en & ~steer_we;
    end
  end

  // the memory test's reads load the pins too
  wfg_clock_gate u_steer_pin_gate (
    .clk(clk),
    .enable(steer_read_done | steer_bist_read),
    .test_enable(scan_en),
    .gclk(steer_pin_clk)
  );

  always_ff @(posedge steer_pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_pins <= '0;
    end else begin
      steer_pins <= steer_dout;
    end
  end

  assign fd_steer = steer_pins;
  assign steer_rdata = steer_pins[16*tbl_index[5:4] +: 16];

  // coefficient tables: feeder first, then the learner's update, then APB
  logic coef_read;
  logic [5:0] coef_read_addr;
  logic update_go;
  logic update_served;
  logic coef_grant;
  logic user_table;
  logic user_half;
  logic user_we;
  logic [5:0] user_addr;
  logic [31:0] user_data;
  logic [63:0] user_mask;

  assign coef_read = pipe_active[COEF_READ];
  assign coef_read_addr = {pipe_channel[COEF_READ], pipe_tag[COEF_READ]};
  // The update enables the macro on lu_req, which a reset clears, and selects the pins on
  // lu_pending, its copy without reset.
  assign update_go = lu_req & ~lu_ack & ~coef_read_steady;
  assign update_served = lu_pending & ~lu_ack & ~coef_read_steady;

  wfg_table_port u_coef_port (
    .clk(clk),
    .rst_n(rst_n),
    .req(coef_req),
    .free(~coef_read_steady & ~(lu_pending & ~lu_ack)),
    .grant(coef_grant),
    .ack(coef_ack),
    .err(coef_err)
  );

  // a learner update or an APB access, whichever is served
  always_comb begin
    if (update_served) begin
      user_table = lu_element[5];
      user_half = lu_element[4];
      user_we = 1'b1;
      user_addr = {lu_channel, lu_element[3:0]};
      user_data = {lu_im, lu_re};
    end else begin
      user_table = tbl_index[5];
      user_half = tbl_index[4];
      user_we = tbl_we;
      user_addr = {tbl_index[7:6], tbl_index[3:0]};
      user_data = tbl_wdata[31:0];
    end
  end

  assign user_mask = user_half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  assign coef0_en = coef_read | ((update_go | coef_grant) & ~user_table);
  assign coef0_we = ~coef_read_steady & user_we;
  assign coef0_addr = coef_read_steady ? coef_read_addr : user_addr;
  assign coef0_din = {user_data, user_data};
  assign coef0_bm = user_mask;

  assign coef1_en = coef_read | ((update_go | coef_grant) & user_table);
  assign coef1_we = ~coef_read_steady & user_we;
  assign coef1_addr = coef_read_steady ? coef_read_addr : user_addr;
  assign coef1_din = {user_data, user_data};
  assign coef1_bm = user_mask;

  // coefficient read data registered at the macro pins
  // An APB read loads only the half that it returns. The other half goes on to its tile as the
  // coefficient of the zero samples ahead of the next pulse, and a word that was never written
  // would reach the multiply there as unknown.
  logic coef0_low_done;
  logic coef0_high_done;
  logic coef1_low_done;
  logic coef1_high_done;
  logic [31:0] coef0_low_pins;
  logic [31:0] coef0_high_pins;
  logic [31:0] coef1_low_pins;
  logic [31:0] coef1_high_pins;
  logic [63:0] coef0_pins;
  logic [63:0] coef1_pins;
  logic coef0_low_clk;
  logic coef0_high_clk;
  logic coef1_low_clk;
  logic coef1_high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_low_done <= 1'b0;
      coef0_high_done <= 1'b0;
      coef1_low_done <= 1'b0;
      coef1_high_done <= 1'b0;
    end else begin
      coef0_low_done <= coef0_en & ~coef0_we & (coef_read | ~user_half);
      coef0_high_done <= coef0_en & ~coef0_we & (coef_read | user_half);
      coef1_low_done <= coef1_en & ~coef1_we & (coef_read | ~user_half);
      coef1_high_done <= coef1_en & ~coef1_we & (coef_read | user_half);
    end
  end

  // The acknowledge blocks the update's enable, so it has no reset. lu_req is low in reset, so it
  // falls at the first edge there.
  always_ff @(posedge clk) begin
    lu_ack <= update_go;
  end

  // a memory test read loads both halves
  wfg_clock_gate u_coef0_low_gate (
    .clk(clk),
    .enable(coef0_low_done | coef0_bist_read),
    .test_enable(scan_en),
    .gclk(coef0_low_clk)
  );

  wfg_clock_gate u_coef0_high_gate (
    .clk(clk),
    .enable(coef0_high_done | coef0_bist_read),
    .test_enable(scan_en),
    .gclk(coef0_high_clk)
  );

  wfg_clock_gate u_coef1_low_gate (
    .clk(clk),
    .enable(coef1_low_done | coef1_bist_read),
    .test_enable(scan_en),
    .gclk(coef1_low_clk)
  );

  wfg_clock_gate u_coef1_high_gate (
    .clk(clk),
    .enable(coef1_high_done | coef1_bist_read),
    .test_enable(scan_en),
    .gclk(coef1_high_clk)
  );

  always_ff @(posedge coef0_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_low_pins <= '0;
    end else begin
      coef0_low_pins <= coef0_dout[31:0];
    end
  end

  always_ff @(posedge coef0_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_high_pins <= '0;
    end else begin
      coef0_high_pins <= coef0_dout[63:32];
    end
  end

  always_ff @(posedge coef1_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef1_low_pins <= '0;
    end else begin
      coef1_low_pins <= coef1_dout[31:0];
    end
  end

  always_ff @(posedge coef1_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef1_high_pins <= '0;
    end else begin
      coef1_high_pins <= coef1_dout[63:32];
    end
  end

  assign coef0_pins = {coef0_high_pins, coef0_low_pins};
  assign coef1_pins = {coef1_high_pins, coef1_low_pins};

  // each word holds two tiles, real part in the low half of each 32 bits
  assign fd_coef_re[0] = coef0_pins[15:0];
  assign fd_coef_im[0] = coef0_pins[31:16];
  assign fd_coef_re[1] = coef0_pins[47:32];
  assign fd_coef_im[1] = coef0_pins[63:48];
  assign fd_coef_re[2] = coef1_pins[15:0];
  assign fd_coef_im[2] = coef1_pins[31:16];
  assign fd_coef_re[3] = coef1_pins[47:32];
  assign fd_coef_im[3] = coef1_pins[63:48];

  logic [63:0] apb_pins;

  assign apb_pins = tbl_index[5] ? coef1_pins : coef0_pins;
  assign coef_rdata = tbl_index[4] ? apb_pins[63:32] : apb_pins[31:0];

  // APB coefficient writes, reported to the learner
  logic write_clk;

  // Without reset, since the learner's held write request is masked by it. It falls at the first
  // edge inside a reset, which clears the grant.
  always_ff @(posedge clk) begin
    cw_valid <= coef_grant & tbl_we;
  end

  wfg_clock_gate u_write_gate (
    .clk(clk),
    .enable(coef_grant & tbl_we),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_channel <= '0;
      cw_element <= '0;
    end else begin
      cw_channel <= tbl_index[7:6];
      cw_element <= tbl_index[5:0];
    end
  end

  // coefficient tap: the followed element's first read in a pulse
  logic [63:0] capture_pins;
  logic capture_clk;

  assign capture_pins = learn_tile[1] ? coef1_pins : coef0_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_valid <= 1'b0;
    end else begin
      lc_valid <= pipe_capture[COEF_TAP];
    end
  end

  wfg_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pipe_capture[COEF_TAP]),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_channel <= '0;
      lc_re <= '0;
      lc_im <= '0;
    end else begin
      lc_channel <= pipe_channel[COEF_TAP];
      lc_re <= learn_tile[0] ? capture_pins[47:32] : capture_pins[15:0];
      lc_im <= learn_tile[0] ? capture_pins[63:48] : capture_pins[31:16];
    end
  end

  // reference tap of the followed element's tile
  logic reference_tap_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
    end else begin
      lr_valid <= pipe_reference[REF_TAP];
    end
  end

  wfg_clock_gate u_reference_tap_gate (
    .clk(clk),
    .enable(pipe_reference[REF_TAP]),
    .test_enable(scan_en),
    .gclk(reference_tap_clk)
  );

  always_ff @(posedge reference_tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_i <= '0;
      lr_q <= '0;
    end else begin
      lr_i <= tile_ref_i[learn_tile];
      lr_q <= tile_ref_q[learn_tile];
    end
  end

endmodule
