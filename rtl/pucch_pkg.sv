// Shared constants

package pucch_pkg;

  // Resource limits per PRB
  localparam int F1_PER_PRB = 36;
  localparam int F2_PER_PRB = 12;

  // Store page size in half entries
  localparam int PAGE_HALVES = 256;

  // Decode list length
  localparam int DECODE_ENTRIES = 36;

  // Result word types
  localparam logic [1:0] TYPE_STATUS = 2'd3;

endpackage
