// Envelope ramp, carrier selection and code bit, two pipeline stages.
//
// The amplitude is min(ENV_LEVEL, ENV_STEP x ramp), where the sequencer gives the ramp
// position min(k + 1, len - k, 4095), or 0 outside a pulse. A 16 x 12 product is too slow for
// one cycle, so the first stage forms the products with the low and the high six bits of the
// ramp and the second stage adds them and limits the sum. The carrier phase of the pulse's
// channel and the code bit travel alongside.
module wfg_envelope
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // registers
  input  logic [15:0] cfg_env_level,
  input  logic [15:0] cfg_env_step,

  // sample from the sequencer
  input  logic mt_valid,
  input  logic mt_active,
  input  logic [3:0] mt_tag,
  input  logic [11:0] mt_ramp,
  input  logic mt_code,
  input  logic [1:0] mt_channel,

  // carrier accumulators
  input  logic [PHASE_WIDTH-1:0] nco_carrier0,
  input  logic [PHASE_WIDTH-1:0] nco_carrier1,
  input  logic [PHASE_WIDTH-1:0] nco_carrier2,
  input  logic [PHASE_WIDTH-1:0] nco_carrier3,

  // sample to the feeder
  output logic ev_valid,
  output logic ev_active,
  output logic [3:0] ev_tag,
  output logic [15:0] ev_env,
  output logic [PHASE_WIDTH-1:0] ev_carrier,
  output logic ev_code
);

  // carrier of the sample's channel
  logic [PHASE_WIDTH-1:0] carrier;

  always_comb begin
    case (mt_channel)
      2'd0: carrier = nco_carrier0;
      2'd1: carrier = nco_carrier1;
      2'd2: carrier = nco_carrier2;
      default: carrier = nco_carrier3;
    endcase
  end

  // first stage: split products
  logic valid_first;
  logic active_first;
  logic [3:0] tag_first;
  logic code_first;
  logic [PHASE_WIDTH-1:0] carrier_first;
  logic [21:0] product_low;
  logic [21:0] product_high;
  logic control_first_clk;
  logic data_first_clk;

  wfg_clock_gate u_control_first_gate (
    .clk(clk),
    .enable(mt_valid | valid_first),
    .test_enable(scan_en),
    .gclk(control_first_clk)
  );

  always_ff @(posedge control_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first <= 1'b0;
      tag_first <= '0;
    end else begin
      valid_first <= mt_valid;
      tag_first <= mt_tag;
    end
  end

  wfg_clock_gate u_data_first_gate (
    .clk(clk),
    .enable(mt_active | active_first),
    .test_enable(scan_en),
    .gclk(data_first_clk)
  );

  always_ff @(posedge data_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_first <= 1'b0;
      code_first <= 1'b0;
      carrier_first <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      active_first <= mt_active;
      code_first <= mt_code;
      carrier_first <= carrier;
      product_low <= cfg_env_step * mt_ramp[5:0];
      product_high <= cfg_env_step * mt_ramp[11:6];
    end
  end

  // second stage: sum and level limit
  logic [27:0] product;
  logic [15:0] amplitude;
  logic control_second_clk;
  logic data_second_clk;

  assign product = {product_high, 6'd0} + 28'(product_low);
  assign amplitude = (product > 28'(cfg_env_level)) ? cfg_env_level : product[15:0];

  wfg_clock_gate u_control_second_gate (
    .clk(clk),
    .enable(valid_first | ev_valid),
    .test_enable(scan_en),
    .gclk(control_second_clk)
  );

  always_ff @(posedge control_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_tag <= '0;
    end else begin
      ev_valid <= valid_first;
      ev_tag <= tag_first;
    end
  end

  wfg_clock_gate u_data_second_gate (
    .clk(clk),
    .enable(active_first | ev_active),
    .test_enable(scan_en),
    .gclk(data_second_clk)
  );

  always_ff @(posedge data_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_active <= 1'b0;
      ev_code <= 1'b0;
      ev_carrier <= '0;
      ev_env <= '0;
    end else begin
      ev_active <= active_first;
      ev_code <= code_first;
      ev_carrier <= carrier_first;
      ev_env <= amplitude;
    end
  end

endmodule
