// Shared sizes

package vrs_pkg;

  // sizing parameter, accepted 2 to 4
  localparam int PIXELS_PER_CYCLE = 4;

  localparam int PIXEL_BITS = 12;
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int BANKS = 4;

  // lane words
  localparam int SYMBOL_BITS = 10;
  localparam int LANE_WORD_BITS = 40;
  localparam int BUFFER_WORD_BITS = 36;
  localparam int FLAG_MARKER = 32;
  localparam int FLAG_CODE = 33;
  localparam int FLAG_DISPARITY = 34;
  localparam int FLAG_LOST = 35;

  // voxel records
  localparam int SUM_BITS = 22;
  localparam int WEIGHT_SUM_BITS = 10;
  localparam int RECORD_BITS = SUM_BITS + WEIGHT_SUM_BITS;
  localparam int BANK_ADDR_BITS = 9;
  localparam int BANK_WEIGHT_BITS = 17;

  // retire steps
  localparam int STEP_GROUP_BITS = 7;
  localparam int STEPS_PER_WALK = 256;
  localparam int STEP_LEAD = 4;

  // Credits carry the voxel stream at one beat a cycle. The round trip is in
  // cycles, as measured in simulation, and the pool is
  // ceil((round trip + STEP_LEAD + 1) / 2) steps.
  localparam int CREDIT_ROUND_TRIP = 23;
  localparam int CREDIT_STEPS = (CREDIT_ROUND_TRIP + STEP_LEAD + 2) / 2;

  // grid coordinates
  localparam int COLUMN_BITS = 12;
  localparam int DEPTH_HALF_BITS = 4;
  localparam int ROW_BITS = 24;

  // normalizer output
  localparam int VOXEL_BITS = 16;
  localparam int BEAT_BITS = 64;
  localparam int OUTPUT_FIFO_BEATS = 4;

endpackage
