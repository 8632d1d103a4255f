package wfg_pkg;

  // CORDIC depth, accepted range 13 to 18
  localparam int CORDIC_ITERATIONS = 16;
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

endpackage
