package wfg_pkg;

  // CORDIC depth, accepted range 13 to 18
  localparam int CORDIC_ITERATIONS = 18;
  localparam int CORDIC_STAGES = (CORDIC_ITERATIONS + 1) / 2;

  // tile pipeline, from the tile's fd_* ports to its smp_* ports
  localparam int TILE_LATENCY = 7 + CORDIC_STAGES;

  // start-time match to the first sample at the instance's ports
  localparam int START_LATENCY = 4 + TILE_LATENCY;

  // coefficients reach the tile this many cycles after the broadcast values
  localparam int COEF_LEAD = 1 + CORDIC_STAGES;

  localparam int TIME_WIDTH = 48;
  localparam int PHASE_WIDTH = 18;
  localparam int SAMPLE_WIDTH = 16;

  // array sync bus commands
  localparam logic [3:0] CMD_NOP = 4'h0;
  localparam logic [3:0] CMD_ARM = 4'h1;
  localparam logic [3:0] CMD_HALT = 4'h2;
  localparam logic [3:0] CMD_ABORT = 4'h3;
  localparam logic [3:0] CMD_NCO_LOAD = 4'h4;

  // CORDIC x and y with two fractional bits. An envelope of 65535 peaks at 431,687,
  // below 2^19.
  localparam int CORDIC_WIDTH = 20;

  // CORDIC turn of iteration i, round(2^20 atan(2^-i) / (2 pi))
  function automatic int cordic_atan(int iteration);
    case (iteration)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      13: return 20;
      14: return 10;
      15: return 5;
      16: return 3;
      17: return 1;
      default: return 0;
    endcase
  endfunction

  // Signed width of the residual angle entering iteration i (1 or more). After
  // iteration i - 1 the angle stays within +-(cordic_atan(i - 1) + 1), which was
  // checked over every residual, and this is the least width that holds it.
  function automatic int cordic_angle_width(int iteration);
    int width;
    width = 2;
    while ((1 << (width - 1)) < cordic_atan(iteration - 1) + 2)
      width = width + 1;
    return width;
  endfunction

  // match to the broadcast values at the tiles' ports
  localparam int FEED_LATENCY = START_LATENCY - TILE_LATENCY;

  // Cycles from a sample's local time to the feeder's taps for the learner. The tile's
  // reference register holds a sample CORDIC_STAGES + 3 cycles after its broadcast values,
  // and the coefficient pins hold it COEF_LEAD cycles after them. The feeder registers both.
  localparam int REF_TAP_DELAY = FEED_LATENCY + CORDIC_STAGES + 4;
  localparam int COEF_TAP_DELAY = FEED_LATENCY + COEF_LEAD + 1;

endpackage
