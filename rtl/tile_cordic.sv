// CORDIC rotation, iterations 1 to N - 1, two to a pipeline stage.
//
// The sample comes in as the envelope with the signs of x and y after iteration 0. Iteration i
// turns (x, y) by atan(2^-i) towards the residual angle and takes that turn off the angle, which
// shrinks by about half each time and so is carried in fewer bits. The last stage rounds x and y
// to whole units, half away from zero, and saturates them to 16 bits.
module tile_cordic
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic x_negative,
  input  logic y_negative,
  input  logic [15:0] amplitude,
  input  logic signed [15:0] angle,
  output logic signed [SAMPLE_WIDTH-1:0] sample_i,
  output logic signed [SAMPLE_WIDTH-1:0] sample_q
);

  localparam int LAST = CORDIC_ITERATIONS;
  localparam int WHOLE_WIDTH = CORDIC_WIDTH - 2;

  // residual angle after iteration 0, within +-2^17 in units of 2 pi / 2^20
  localparam int ANGLE_WIDTH = 18;

  logic signed [CORDIC_WIDTH-1:0] x_at [1:LAST];
  logic signed [CORDIC_WIDTH-1:0] y_at [1:LAST];
  logic signed [ANGLE_WIDTH-1:0] z_at [1:LAST-1];

  // vector and angle after iteration 0
  logic signed [CORDIC_WIDTH-1:0] scaled;

  assign scaled = CORDIC_WIDTH'({amplitude, 2'b00});
  assign x_at[1] = x_negative ? -scaled : scaled;
  assign y_at[1] = y_negative ? -scaled : scaled;
  assign z_at[1] = {angle, 2'b00};

  // iterations, a register after each even one
  for (genvar i = 1; i < LAST; i++) begin : iteration
    localparam logic signed [ANGLE_WIDTH-1:0] TURN = ANGLE_WIDTH'(cordic_atan(i));

    logic negative;
    logic signed [CORDIC_WIDTH-1:0] x_shifted;
    logic signed [CORDIC_WIDTH-1:0] y_shifted;
    logic signed [CORDIC_WIDTH-1:0] x_turned;
    logic signed [CORDIC_WIDTH-1:0] y_turned;

    assign negative = z_at[i][ANGLE_WIDTH-1];
    assign x_shifted = x_at[i] >>> i;
    assign y_shifted = y_at[i] >>> i;
    assign x_turned = negative ? x_at[i] + y_shifted : x_at[i] - y_shifted;
    assign y_turned = negative ? y_at[i] - x_shifted : y_at[i] + x_shifted;

    if (i % 2 == 0) begin : stage
      logic signed [CORDIC_WIDTH-1:0] x_held;
      logic signed [CORDIC_WIDTH-1:0] y_held;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_held <= '0;
          y_held <= '0;
        end else begin
          x_held <= x_turned;
          y_held <= y_turned;
        end
      end

      assign x_at[i + 1] = x_held;
      assign y_at[i + 1] = y_held;
    end else begin : chained
      assign x_at[i + 1] = x_turned;
      assign y_at[i + 1] = y_turned;
    end

    // the angle after the last iteration is not needed
    if (i < LAST - 1) begin : residual
      localparam int NEXT_WIDTH = cordic_angle_width(i + 1);

      logic signed [NEXT_WIDTH-1:0] z_turned;

      assign z_turned = NEXT_WIDTH'(negative ? z_at[i] + TURN : z_at[i] - TURN);

      if (i % 2 == 0) begin : stage
        logic signed [NEXT_WIDTH-1:0] z_held;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            z_held <= '0;
          end else begin
            z_held <= z_turned;
          end
        end

        assign z_at[i + 1] = ANGLE_WIDTH'(z_held);
      end else begin : chained
        assign z_at[i + 1] = ANGLE_WIDTH'(z_turned);
      end
    end
  end

  // round half away from zero: add 2 to a positive value and 1 to a negative one, then floor
  logic signed [CORDIC_WIDTH-1:0] x_bias;
  logic signed [CORDIC_WIDTH-1:0] y_bias;
  logic signed [WHOLE_WIDTH-1:0] x_whole;
  logic signed [WHOLE_WIDTH-1:0] y_whole;

  assign x_bias = x_at[LAST][CORDIC_WIDTH-1] ? CORDIC_WIDTH'(1) : CORDIC_WIDTH'(2);
  assign y_bias = y_at[LAST][CORDIC_WIDTH-1] ? CORDIC_WIDTH'(1) : CORDIC_WIDTH'(2);
  assign x_whole = WHOLE_WIDTH'((x_at[LAST] + x_bias) >>> 2);
  assign y_whole = WHOLE_WIDTH'((y_at[LAST] + y_bias) >>> 2);

  // saturate to 16 bits
  logic x_fits;
  logic y_fits;
  logic signed [SAMPLE_WIDTH-1:0] x_limited;
  logic signed [SAMPLE_WIDTH-1:0] y_limited;

  assign x_fits = (&x_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]) | ~(|x_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]);
  assign y_fits = (&y_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]) | ~(|y_whole[WHOLE_WIDTH-1:SAMPLE_WIDTH-1]);
  assign x_limited = x_fits ? x_whole[SAMPLE_WIDTH-1:0] : {x_whole[WHOLE_WIDTH-1], {(SAMPLE_WIDTH - 1){~x_whole[WHOLE_WIDTH-1]}}};
  assign y_limited = y_fits ? y_whole[SAMPLE_WIDTH-1:0] : {y_whole[WHOLE_WIDTH-1], {(SAMPLE_WIDTH - 1){~y_whole[WHOLE_WIDTH-1]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= x_limited;
      sample_q <= y_limited;
    end
  end

endmodule
