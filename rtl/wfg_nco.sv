// Carrier phase accumulator of one frequency channel
module wfg_nco
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cmd_valid,
  input  logic [3:0] cmd,
  input  logic [31:0] freq_shadow,
  output logic [PHASE_WIDTH-1:0] carrier
);

  logic load;
  logic [31:0] freq;
  logic [31:0] phase;
  logic freq_clk;

  assign load = cmd_valid & ((cmd == CMD_NCO_LOAD) | (cmd == CMD_ARM));

  // working frequency word, written only by a load
  wfg_clock_gate u_freq_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else begin
      freq <= freq_shadow;
    end
  end

  // In the cycle after a load at local time T the accumulator reads 0, the phase of time T.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= '0;
    end else begin
      phase <= phase + freq;
    end
  end

  assign carrier = phase[31:32-PHASE_WIDTH];

endmodule
