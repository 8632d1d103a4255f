// Sample tile: turns one slot's phase and envelope into a corrected complex sample every cycle.
//
// The broadcast values pass through the phase sum, the CORDIC, the complex multiply and the
// rounding, and the coefficient joins them at the multiply, 1 + CORDIC_STAGES cycles after its
// sample. The valid bits and the input registers run on the free clock, and the rest of the
// pipeline runs on a gated clock that stops once no valid sample is left in the tile.
module wfg_tile
  import wfg_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic fd_valid,
  input  logic [3:0] fd_tag,
  input  logic [PHASE_WIDTH-1:0] fd_carrier,
  input  logic [15:0] fd_steer,
  input  logic fd_code,
  input  logic [15:0] fd_env,
  input  logic [15:0] fd_coef_re,
  input  logic [15:0] fd_coef_im,
  input  logic [3:0] fd_ref_slot,

  output logic signed [SAMPLE_WIDTH-1:0] smp_i,
  output logic signed [SAMPLE_WIDTH-1:0] smp_q,
  output logic [3:0] smp_tag,
  output logic smp_valid,
  output logic signed [SAMPLE_WIDTH-1:0] ref_i,
  output logic signed [SAMPLE_WIDTH-1:0] ref_q,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_mode,
  input  logic [1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] scan_out
);

  // register stages: 0 input, 1 phase, CORDIC, three multiply, round, output
  localparam int CORDIC_DONE = 1 + CORDIC_STAGES;
  localparam int OUTPUT = TILE_LATENCY - 1;

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic [3:0] in_tag;
  logic [PHASE_WIDTH-1:0] in_carrier;
  logic [15:0] in_steer;
  logic in_code;
  logic [15:0] in_env;
  logic [15:0] in_coef_re;
  logic [15:0] in_coef_im;
  logic [3:0] in_ref_slot;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_tag <= '0;
      in_carrier <= '0;
      in_steer <= '0;
      in_code <= 1'b0;
      in_env <= '0;
      in_coef_re <= '0;
      in_coef_im <= '0;
      in_ref_slot <= '0;
    end else begin
      in_tag <= fd_tag;
      in_carrier <= fd_carrier;
      in_steer <= fd_steer;
      in_code <= fd_code;
      in_env <= fd_env;
      in_coef_re <= fd_coef_re;
      in_coef_im <= fd_coef_im;
      in_ref_slot <= fd_ref_slot;
    end
  end

  // valid chain, bit 0 is the input register
  logic [OUTPUT:0] valid_at;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[OUTPUT-1:0], fd_valid};
    end
  end

  assign smp_valid = valid_at[OUTPUT];

  // Keep clocking while the output register holds a valid sample too, so that the
  // zero sample behind the last valid one reaches the ports before the clock stops.
  logic pipeline_enable;
  logic pipeline_clk;

  assign pipeline_enable = |valid_at;

  wfg_clock_gate u_pipeline_gate (
    .clk(clk_core),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gclk(pipeline_clk)
  );

  // tags
  logic [OUTPUT:1][3:0] tag_at;

  always_ff @(posedge pipeline_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_at <= '0;
    end else begin
      tag_at <= {tag_at[OUTPUT-1:1], in_tag};
    end
  end

  assign smp_tag = tag_at[OUTPUT];

  // phase and CORDIC
  logic start_x_negative;
  logic start_y_negative;
  logic [15:0] start_amplitude;
  logic signed [15:0] start_angle;
  logic signed [SAMPLE_WIDTH-1:0] sample_i;
  logic signed [SAMPLE_WIDTH-1:0] sample_q;

  tile_phase u_phase (
    .clk(pipeline_clk),
    .rst_n(rst_core_n),
    .carrier(in_carrier),
    .steer(in_steer),
    .code(in_code),
    .envelope(in_env),
    .x_negative(start_x_negative),
    .y_negative(start_y_negative),
    .amplitude(start_amplitude),
    .angle(start_angle)
  );

  tile_cordic u_cordic (
    .clk(pipeline_clk),
    .rst_n(rst_core_n),
    .x_negative(start_x_negative),
    .y_negative(start_y_negative),
    .amplitude(start_amplitude),
    .angle(start_angle),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  // reference tap
  always_ff @(posedge pipeline_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ref_i <= '0;
      ref_q <= '0;
    end else if (tag_at[CORDIC_DONE] == in_ref_slot) begin
      ref_i <= sample_i;
      ref_q <= sample_q;
    end
  end

  // correction and rounding
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [SAMPLE_WIDTH-1:0] out_re;
  logic signed [SAMPLE_WIDTH-1:0] out_im;

  tile_cmul u_cmul (
    .clk(pipeline_clk),
    .rst_n(rst_core_n),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .coef_re(in_coef_re),
    .coef_im(in_coef_im),
    .product_re(product_re),
    .product_im(product_im)
  );

  tile_round u_round (
    .clk(pipeline_clk),
    .rst_n(rst_core_n),
    .product_re(product_re),
    .product_im(product_im),
    .out_re(out_re),
    .out_im(out_im)
  );

  // output registers
  always_ff @(posedge pipeline_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      smp_i <= out_re;
      smp_q <= out_im;
    end
  end

endmodule
