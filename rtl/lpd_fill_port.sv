// =============================================================================
// lpd_fill_port.sv -- fill link pins, configuration and admission
// =============================================================================

module lpd_fill_port import lpd_pkg::*; #(
  parameter int INDEX_BITS = QUEUE_INDEX_BITS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,

  // Fill link
  input  logic                                  fill_valid,
  output logic                                  fill_ready,
  input  logic                                  fill_type,
  input  logic [SLOT_BITS-1:0]                  fill_slot,
  input  logic [1:0]                            fill_mode,
  input  logic [ENTRIES-1:0]                    fill_entry_valid,
  input  logic [ENTRIES*OFFSET_BITS-1:0]        fill_entry_offset,
  input  logic [LINE_BITS-1:0]                  fill_data,

  // Admission terms
  input  logic                                  queue_space_one,
  input  logic                                  queue_space_two,
  input  logic                                  sweep_done_next,

  // F0 to the decoders and the queue
  output logic                                  f0_valid,
  output logic                                  f0_half,
  output logic [SLOT_BITS-1:0]                  f0_slot,
  output logic [LINE_BITS-1:0]                  f0_data,
  output logic [1:0]                            f0_mode,
  output logic [3:0]                            f0_prefix_limit,
  output logic                                  lookup_enable,

  // Side band
  input  logic [INDEX_BITS-1:0]                 alloc_index,
  output logic [ENTRIES-1:0]                    f3_entry_valid,
  output logic [ENTRIES-1:0][OFFSET_BITS-1:0]   f3_entry_offset,
  output logic [INDEX_BITS-1:0]                 f5_index
);

  localparam int   ENTRY_STAGES = F3_LATENCY;
  localparam int   INDEX_STAGES = F3_LATENCY + 2;
  localparam logic TWO_BEATS    = LINE_BEATS > 1;

  // ---------------------------------------------------------------------------
  // F0 pin registers
  // ---------------------------------------------------------------------------

  logic                                beat;
  logic                                line_beat;
  logic                                f0_packet;
  logic [ENTRIES-1:0]                  f0_entry_valid;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] f0_entry_offset;
  logic                                payload_clk;

  assign beat      = fill_valid & fill_ready;
  assign line_beat = beat & !fill_type;

  // A line stays in F0 for LINE_BEATS cycles
  always_ff @(posedge clk) begin
    f0_valid  <= rst_n & (line_beat | (TWO_BEATS & f0_valid & !f0_half));
    f0_packet <= rst_n & beat & fill_type;
  end

  if (TWO_BEATS) begin : g_half
    always_ff @(posedge clk) begin
      f0_half <= f0_valid & !f0_half;
    end
  end else begin : g_whole
    assign f0_half = 1'b0;
  end

  lpd_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    f0_slot         <= fill_slot;
    f0_mode         <= fill_mode;
    f0_entry_valid  <= fill_entry_valid;
    f0_entry_offset <= fill_entry_offset;
  end

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    localparam int LOW  = s * SEGMENT_BYTES * 8;
    localparam int BITS = SEGMENT_BYTES * 8;

    logic            segment_clk;
    logic [BITS-1:0] segment_data;

    lpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat),
      .test_enable (scan_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_data <= fill_data[LOW +: BITS];
    end

    assign f0_data[LOW +: BITS] = segment_data;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic       enable;
  logic       policy;
  logic       entry_fill;
  logic [3:0] prefix_limit;
  logic       config_clk;

  lpd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (f0_packet | reset),
    .test_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      enable       <= RESET_ENABLE;
      policy       <= RESET_POLICY;
      prefix_limit <= RESET_PREFIX_LIMIT;
    end else begin
      enable       <= f0_data[0];
      policy       <= f0_data[1];
      prefix_limit <= f0_data[7:4];
    end
  end

  // Entry fill came later, as a spare flop of the ungated tree with its own
  // hold multiplexer: an enabled register with the configuration's timing
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_fill <= RESET_ENTRY_FILL;
    end else if (f0_packet) begin
      entry_fill <= f0_data[2];
    end
  end

  assign f0_prefix_limit = prefix_limit;

  // A lookup in L0 beside a packet in F0 already sees the packet's enable
  assign lookup_enable = f0_packet ? f0_data[0] : enable;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  logic room;
  logic line_blocks_next;

  assign room             = queue_space_two | (queue_space_one & !line_beat);
  assign line_blocks_next = TWO_BEATS & line_beat;

  always_ff @(posedge clk) begin
    fill_ready <= rst_n & sweep_done_next & room & !line_blocks_next;
  end

  // ---------------------------------------------------------------------------
  // Side band, F1 to F5
  // ---------------------------------------------------------------------------

  logic                                default_entry;
  logic [ENTRIES-1:0]                  lower_valid;
  logic [ENTRIES-1:0]                  take_entry;
  logic [ENTRIES-1:0]                  policy_entry_valid;
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] policy_entry_offset;

  // Entry policy: offset 0 as entry 0 of a line with no valid entry, or with
  // entry fill as the lowest invalid entry
  assign default_entry = policy & !(|f0_entry_valid);

  assign lower_valid[0] = policy & entry_fill;
  for (genvar k = 1; k < ENTRIES; k++) begin : g_lower
    assign lower_valid[k] = lower_valid[k-1] & f0_entry_valid[k-1];
  end

  assign take_entry = (lower_valid & ~f0_entry_valid) | {{(ENTRIES-1){1'b0}}, default_entry};

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      policy_entry_valid[k]  = f0_entry_valid[k] | take_entry[k];
      policy_entry_offset[k] = take_entry[k] ? '0 : f0_entry_offset[k];
    end
  end

  // At 32 offsets the second F0 cycle also shifts in a copy of the line. That
  // copy trails f3_valid and f5_valid by one cycle and is never used.
  logic [ENTRIES-1:0]                  side_entry_valid  [1:ENTRY_STAGES];
  logic [ENTRIES-1:0][OFFSET_BITS-1:0] side_entry_offset [1:ENTRY_STAGES];
  logic [INDEX_BITS-1:0]               side_index        [1:INDEX_STAGES];

  always_ff @(posedge clk) begin
    side_entry_valid[1]  <= policy_entry_valid;
    side_entry_offset[1] <= policy_entry_offset;
    side_index[1]        <= alloc_index;
    for (int k = 2; k <= ENTRY_STAGES; k++) begin
      side_entry_valid[k]  <= side_entry_valid[k-1];
      side_entry_offset[k] <= side_entry_offset[k-1];
    end
    for (int k = 2; k <= INDEX_STAGES; k++) begin
      side_index[k] <= side_index[k-1];
    end
  end

  assign f3_entry_valid  = side_entry_valid[ENTRY_STAGES];
  assign f3_entry_offset = side_entry_offset[ENTRY_STAGES];
  assign f5_index        = side_index[INDEX_STAGES];

endmodule
