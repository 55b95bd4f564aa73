// Sizes shared by the slices and the top
package rco_pkg;

  localparam int BUCKETS = 64;
  localparam int BUCKET_W = 7;
  localparam int REC_W = 61;
  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam int BATCH = 512;
  localparam int WAVE_MAX = 32;
  localparam int SLICE_IN_DEPTH = 8;
  localparam int LAUNCH_DEPTH = 8;
  localparam int QUEUE_DEPTH = 10;
  localparam int SKID_DEPTH = 8;
  localparam int TIMEOUT_W = 16;

endpackage
