// Design configuration

package cse_config_pkg;

  // Threshold classes of each slice, 4 to 16
  localparam int THRESHOLD_CLASSES = 16;

endpackage
