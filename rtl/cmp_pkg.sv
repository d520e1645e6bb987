// Shared constants of the compositor pipeline.
package cmp_pkg;

  // PLANE INDICES
  localparam int PLANE_V0 = 0;
  localparam int PLANE_V1 = 1;
  localparam int PLANE_G0 = 2;
  localparam int PLANE_G1 = 3;

  // PIPELINE STAGES, counted from the timing generator's position (stage 0)
  localparam int STAGE_WINDOW = 1;     // window compare outputs
  localparam int STAGE_PLANE = 7;      // plane pixel bundles, registered
  localparam int STAGE_SLOT = 8;       // crossbar outputs
  localparam int STAGE_BLEND = 11;     // blend tree output pixel pair
  localparam int STAGE_DISPLAY = 12;   // display port registers

  // FETCH CHANNEL
  localparam int FETCH_CREDITS = 128;
  localparam int FETCH_QUIET_CYCLES = 256;

  // ALPHA
  localparam int ALPHA_ONE = 64;

endpackage
