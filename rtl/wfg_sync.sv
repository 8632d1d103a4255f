// Array sync bus: pass-through to the east, strap delay and command decode.
//
// The bus passes through two registers to sync_out, and a delay line behind them lines the
// instance up with the others, so that the decoder register holds each bus word 8 cycles after
// instance 0 saw it, whatever the strap. The pass-through and delay registers have neither reset
// nor clock gate, so that the bus keeps flowing through a core reset.
module wfg_sync
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] pos_strap,

  input  logic [TIME_WIDTH-1:0] sync_in_time,
  input  logic sync_in_strobe,
  input  logic [3:0] sync_in_cmd,
  output logic [TIME_WIDTH-1:0] sync_out_time,
  output logic sync_out_strobe,
  output logic [3:0] sync_out_cmd,

  output logic [TIME_WIDTH-1:0] local_time,
  output logic [TIME_WIDTH-1:0] next_time,
  output logic cmd_valid,
  output logic [3:0] cmd
);

  localparam int WORD_WIDTH = TIME_WIDTH + 5;
  localparam int DELAY_STAGES = 5;

  logic [WORD_WIDTH-1:0] port_word;
  logic [WORD_WIDTH-1:0] pass_first;
  logic [WORD_WIDTH-1:0] pass_second;
  logic [WORD_WIDTH-1:0] delay [1:DELAY_STAGES];
  logic [WORD_WIDTH-1:0] tap;

  assign port_word = {sync_in_time, sync_in_strobe, sync_in_cmd};

  // pass-through registers
  always_ff @(posedge clk) begin
    pass_first <= port_word;
    pass_second <= pass_first;
  end

  assign sync_out_time = pass_second[WORD_WIDTH-1:5];
  assign sync_out_strobe = pass_second[4];
  assign sync_out_cmd = pass_second[3:0];

  // strap delay line
  always_ff @(posedge clk) begin
    delay[1] <= pass_second;
    for (int stage = 2; stage <= DELAY_STAGES; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  // Stage 7 - 2p feeds the decoder, so the decoder register is stage 8 - 2p from the port.
  always_comb begin
    case (pos_strap)
      2'd0: tap = delay[5];
      2'd1: tap = delay[3];
      2'd2: tap = delay[1];
      default: tap = pass_first;
    endcase
  end

  // local time of the next cycle, at the decoder's input
  assign next_time = tap[WORD_WIDTH-1:5];

  // decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time <= '0;
      cmd_valid <= 1'b0;
      cmd <= CMD_NOP;
    end else begin
      local_time <= tap[WORD_WIDTH-1:5];
      cmd_valid <= tap[4];
      cmd <= tap[3:0];
    end
  end

endmodule
