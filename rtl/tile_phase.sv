// Phase sum and quadrant fold.
//
// We add the carrier, steering and code phases modulo 2^18 and take the top two bits as the
// quadrant, which picks the start vector (A, 0), (0, A), (-A, 0) or (0, -A) with A = 4 x envelope.
// Iteration 0 of the CORDIC always turns by +45 degrees, because the residual angle is never
// negative, so we fold it in here: x and y both become +-A, and only their signs are registered,
// next to the envelope and the residual angle less the 45 degree turn.
module tile_phase
  import wfg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PHASE_WIDTH-1:0] carrier,
  input  logic [15:0] steer,
  input  logic code,
  input  logic [15:0] envelope,
  output logic x_negative,
  output logic y_negative,
  output logic [15:0] amplitude,
  output logic signed [15:0] angle
);

  logic [PHASE_WIDTH-1:0] theta;
  logic [1:0] quadrant;
  logic [15:0] residual;

  // phase sum
  assign theta = carrier + {steer, 2'b00} + {code, 17'd0};
  assign quadrant = theta[17:16];
  assign residual = theta[15:0];

  // Iteration 0 gives (A, A), (-A, A), (-A, -A) or (A, -A) by quadrant. The residual
  // less 2^15 (a quarter of the quadrant) is the residual with its top bit flipped, read
  // as signed, in units of 2 pi / 2^18.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_negative <= 1'b0;
      y_negative <= 1'b0;
      amplitude <= '0;
      angle <= '0;
    end else begin
      x_negative <= quadrant[1] ^ quadrant[0];
      y_negative <= quadrant[1];
      amplitude <= envelope;
      angle <= {~residual[15], residual[14:0]};
    end
  end

endmodule
