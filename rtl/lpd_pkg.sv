// =============================================================================
// lpd_pkg.sv -- sizes and encodings of the predecode engine
// =============================================================================

package lpd_pkg;

  // Size parameter (32 or 64)
  parameter int OFFSETS_PER_CYCLE = 64;

  // Line and decode
  localparam int LINE_BYTES    = 64;
  localparam int LINE_BITS     = LINE_BYTES * 8;
  localparam int LINE_BEATS    = LINE_BYTES / OFFSETS_PER_CYCLE;
  localparam int WINDOW_BYTES  = 15;
  localparam int SEGMENT_BYTES = 16;
  localparam int SEGMENTS      = LINE_BYTES / SEGMENT_BYTES;

  // F0 capture to F3 output, in edges
  localparam int F3_LATENCY = 2 + LINE_BEATS;

  // Entries and store
  localparam int ENTRIES       = 4;
  localparam int OFFSET_BITS   = 6;
  localparam int SLOT_BITS     = 10;
  localparam int BANKS         = 4;
  localparam int BANK_BITS     = 2;
  localparam int ROWS          = 256;
  localparam int ROW_BITS      = 8;
  localparam int SPILL_BITS    = 4;
  localparam int WRITE_PORTS   = 3;
  localparam int QUEUE_ENTRIES = 16;
  localparam int QUEUE_INDEX_BITS = 4;

  // Reset
  localparam int RESET_MIN_CYCLES = 4;

  // Configuration at reset
  localparam logic       RESET_ENABLE       = 1'b1;
  localparam logic       RESET_POLICY       = 1'b0;
  localparam logic       RESET_ENTRY_FILL   = 1'b0;
  localparam logic [3:0] RESET_PREFIX_LIMIT = 4'd14;

  // Code modes
  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_32 = 2'd1;
  localparam logic [1:0] MODE_64 = 2'd2;

endpackage
