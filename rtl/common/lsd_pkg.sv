// ----------------------------------------------------------------------
// lsd_pkg.sv
// Shared constants of the list sphere detector
// ----------------------------------------------------------------------

package lsd_pkg;

  // ====================================================================
  // Configuration ranges and defaults
  // ====================================================================

  localparam int BUDGET_MIN     = 8;
  localparam int BUDGET_MAX     = 32;
  localparam int BUDGET_DEFAULT = 32;

  localparam int SCALE_MIN      = 1;
  localparam int SCALE_MAX      = 16;
  localparam int SCALE_DEFAULT  = 16;

  localparam int LATENCY_MIN     = 170;
  localparam int LATENCY_MAX     = 320;
  localparam int LATENCY_DEFAULT = 320;

  // ====================================================================
  // Bank port
  // ====================================================================

  localparam int BANK_SEL_CHANNEL = 0;
  localparam int BANK_SEL_VECTOR  = 1;
  localparam int BANK_SEL_CONFIG  = 2;

  localparam int WORD_BITS   = 256;
  localparam int RESULT_BITS = 208;
  localparam int ADDR_BITS   = 6;

  // ====================================================================
  // Search
  // ====================================================================

  localparam int LIST_SIZE    = 8;
  localparam int LEVELS       = 8;
  localparam int METRIC_BITS  = 15;
  localparam int METRIC_MAX   = 32767;
  localparam int LLR_BITS     = 8;
  localparam int PRIOR_BITS   = 5;
  localparam int RX_BITS      = 14;
  localparam int CHAN_BITS    = 12;

endpackage
