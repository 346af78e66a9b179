// ---------------------------------------------------------------
// hlr_pkg.sv  Shared sizes of the rolloff engine
// ---------------------------------------------------------------

package hlr_pkg;

  // Bisection depth, 6 to 10 accepted
  localparam int BISECT_STEPS = 6;

  // Pipeline latency in core cycles, accept to transfer
  localparam int LATENCY = 16 + BISECT_STEPS;

  // Frame limits
  localparam int MAX_WIDTH  = 1920;
  localparam int MAX_HEIGHT = 1088;
  localparam int MIN_SIZE   = 64;

endpackage
