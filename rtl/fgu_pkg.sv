// Pipeline depths shared by the control and datapath units
package fgu_pkg;

  // Load to first column issue, and load to stable taps, z and then x and y
  localparam int LOAD_TO_ISSUE = 2;
  localparam int FRONT_LATENCY = 5;
  localparam int FRONT_XY_LATENCY = 7;
  localparam int Z_LATENCY = 5;
  localparam int W2_LATENCY = 3;
  localparam int XY_LATENCY = 3;

  localparam int COLUMNS = 32;
  localparam int POTENTIAL_BITS = 24;
  localparam int TAP_BITS = 13;
  localparam int ACC_BITS = 44;
  localparam int FIELD_BITS = 32;

endpackage
