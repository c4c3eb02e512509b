// =============================================================================
// lpd.sv -- top of the x86 length predecode engine
// =============================================================================

module lpd import lpd_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           fill_valid,
  output logic                           fill_ready,
  input  logic                           fill_type,
  input  logic [SLOT_BITS-1:0]           fill_slot,
  input  logic [1:0]                     fill_mode,
  input  logic [ENTRIES-1:0]             fill_entry_valid,
  input  logic [ENTRIES*OFFSET_BITS-1:0] fill_entry_offset,
  input  logic [LINE_BITS-1:0]           fill_data,
  output logic                           fill_ack_valid,
  output logic [SLOT_BITS-1:0]           fill_ack_slot,
  output logic [ENTRIES-1:0]             fill_ack_spill_valid,
  output logic [ENTRIES*OFFSET_BITS-1:0] fill_ack_spill_offset,
  input  logic                           lookup_valid,
  input  logic [SLOT_BITS-1:0]           lookup_slot,
  input  logic [OFFSET_BITS-1:0]         lookup_offset,
  output logic                           response_valid,
  output logic                           response_hit,
  output logic [LINE_BYTES-1:0]          response_vector,
  input  logic                           scan_enable,
  input  logic [15:0]                    scan_in,
  output logic [15:0]                    scan_out
);

  localparam int INDEX_BITS = QUEUE_INDEX_BITS;

  // The flow stitches the chains, so scan_in is left unread here
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic fill_reset;
  logic decode_reset;
  logic chain_reset;
  logic queue_reset;
  logic store_reset;

  lpd_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_reset   (fill_reset),
    .decode_reset (decode_reset),
    .chain_reset  (chain_reset),
    .queue_reset  (queue_reset),
    .store_reset  (store_reset)
  );

  // ---------------------------------------------------------------------------
  // Fill path
  // ---------------------------------------------------------------------------

  logic                                  f0_valid;
  logic                                  f0_half;
  logic [SLOT_BITS-1:0]                  f0_slot;
  logic [LINE_BITS-1:0]                  f0_data;
  logic [1:0]                            f0_mode;
  logic [3:0]                            f0_prefix_limit;
  logic                                  lookup_enable;
  logic                                  queue_space_one;
  logic                                  queue_space_two;
  logic                                  sweep_done_next;
  logic [INDEX_BITS-1:0]                 alloc_index;
  logic [ENTRIES-1:0]                    f3_entry_valid;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0]   f3_entry_offset;
  logic [INDEX_BITS-1:0]                 f5_index;
  logic                                  f3_valid;
  logic [LINE_BYTES-1:0][3:0]            f3_length;
  logic [LINE_BYTES-1:0]                 f3_bad;
  logic [LINE_BYTES-1:0]                 f3_unknown;
  logic                                  f5_valid;
  logic [ENTRIES-1:0][LINE_BYTES-1:0]    f5_vector;
  logic [ENTRIES-1:0]                    f5_spill_valid;
  logic [ENTRIES-1:0][SPILL_BITS-1:0]    f5_spill_offset;

  lpd_fill_port u_fill (
    .clk               (clk),
    .reset             (fill_reset),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_type         (fill_type),
    .fill_slot         (fill_slot),
    .fill_mode         (fill_mode),
    .fill_entry_valid  (fill_entry_valid),
    .fill_entry_offset (fill_entry_offset),
    .fill_data         (fill_data),
    .queue_space_one   (queue_space_one),
    .queue_space_two   (queue_space_two),
    .sweep_done_next   (sweep_done_next),
    .f0_valid          (f0_valid),
    .f0_half           (f0_half),
    .f0_slot           (f0_slot),
    .f0_data           (f0_data),
    .f0_mode           (f0_mode),
    .f0_prefix_limit   (f0_prefix_limit),
    .lookup_enable     (lookup_enable),
    .alloc_index       (alloc_index),
    .f3_entry_valid    (f3_entry_valid),
    .f3_entry_offset   (f3_entry_offset),
    .f5_index          (f5_index)
  );

  lpd_decode_array u_decode (
    .clk             (clk),
    .reset           (decode_reset),
    .scan_enable     (scan_enable),
    .f0_valid        (f0_valid),
    .f0_half         (f0_half),
    .f0_data         (f0_data),
    .f0_mode         (f0_mode),
    .f0_prefix_limit (f0_prefix_limit),
    .f3_valid        (f3_valid),
    .f3_length       (f3_length),
    .f3_bad          (f3_bad),
    .f3_unknown      (f3_unknown)
  );

  lpd_chain_resolver u_chain (
    .clk             (clk),
    .reset           (chain_reset),
    .scan_enable     (scan_enable),
    .f3_valid        (f3_valid),
    .f3_length       (f3_length),
    .f3_bad          (f3_bad),
    .f3_unknown      (f3_unknown),
    .f3_entry_valid  (f3_entry_valid),
    .f3_entry_offset (f3_entry_offset),
    .f5_valid        (f5_valid),
    .f5_vector       (f5_vector),
    .f5_spill_valid  (f5_spill_valid),
    .f5_spill_offset (f5_spill_offset)
  );

  // ---------------------------------------------------------------------------
  // Write queue and store
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]                          l0_slot;
  logic                                          l0_take;
  logic                                          l0_in_flight;
  logic [WRITE_PORTS-1:0]                        w1_valid;
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]         w1_slot;
  logic [WRITE_PORTS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] w1_vector;
  logic                                          l1_read;
  logic [SLOT_BITS-1:0]                          l1_slot;
  logic [BANKS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] read_data;
  logic                                          sweep_active;

  lpd_write_queue u_queue (
    .clk                   (clk),
    .reset                 (queue_reset),
    .rst_n                 (rst_n),
    .scan_enable           (scan_enable),
    .f0_valid              (f0_valid),
    .f0_half               (f0_half),
    .f0_slot               (f0_slot),
    .alloc_index           (alloc_index),
    .queue_space_one       (queue_space_one),
    .queue_space_two       (queue_space_two),
    .f5_valid              (f5_valid),
    .f5_index              (f5_index),
    .f5_vector             (f5_vector),
    .f5_spill_valid        (f5_spill_valid),
    .f5_spill_offset       (f5_spill_offset),
    .l0_slot               (l0_slot),
    .l0_take               (l0_take),
    .l0_in_flight          (l0_in_flight),
    .w1_valid              (w1_valid),
    .w1_slot               (w1_slot),
    .w1_vector             (w1_vector),
    .fill_ack_valid        (fill_ack_valid),
    .fill_ack_slot         (fill_ack_slot),
    .fill_ack_spill_valid  (fill_ack_spill_valid),
    .fill_ack_spill_offset (fill_ack_spill_offset)
  );

  lpd_store u_store (
    .clk             (clk),
    .reset           (store_reset),
    .scan_enable     (scan_enable),
    .w1_valid        (w1_valid),
    .w1_slot         (w1_slot),
    .w1_vector       (w1_vector),
    .l1_read         (l1_read),
    .l1_slot         (l1_slot),
    .read_data       (read_data),
    .sweep_active    (sweep_active),
    .sweep_done_next (sweep_done_next)
  );

  // ---------------------------------------------------------------------------
  // Lookup path
  // ---------------------------------------------------------------------------

  lpd_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .lookup_valid    (lookup_valid),
    .lookup_slot     (lookup_slot),
    .lookup_offset   (lookup_offset),
    .l0_slot         (l0_slot),
    .l0_in_flight    (l0_in_flight),
    .lookup_enable   (lookup_enable),
    .sweep_active    (sweep_active),
    .l0_take         (l0_take),
    .l1_read         (l1_read),
    .l1_slot         (l1_slot),
    .read_data       (read_data),
    .response_valid  (response_valid),
    .response_hit    (response_hit),
    .response_vector (response_vector)
  );

endmodule
