package track_fitter_pkg;

  // evaluator count, set from the placed cell count (see runs/)
  localparam int EVALUATORS = 1;

  localparam int SUPERLAYERS = 4;
  localparam int COMBINATIONS = 16;
  localparam int START_INTERVAL = COMBINATIONS / EVALUATORS;

  // a result place is held from the start to the cycle the result leaves
  localparam int RESULT_HOLD = 37 + START_INTERVAL;
  localparam int RESULT_PLACES = (RESULT_HOLD + START_INTERVAL - 1) / START_INTERVAL + 1;

  // geometry, one entry a superlayer
  localparam int RADIUS [SUPERLAYERS] = '{450, 650, 850, 1050};
  localparam int BEND [SUPERLAYERS] = '{220, 318, 416, 514};
  localparam int ARC [SUPERLAYERS] = '{12, 37, 80, 150};
  localparam int DRIFT [SUPERLAYERS] = '{40, 28, 22, 18};
  localparam int STEREO [SUPERLAYERS] = '{57, -47, 41, -37};

  // result status codes
  localparam logic [1:0] STATUS_FITTED = 2'd0;
  localparam logic [1:0] STATUS_NOT_FITTED = 2'd1;
  localparam logic [1:0] STATUS_EXPIRED = 2'd2;

endpackage
