// =============================================================================
// lpd_write_queue.sv -- line queue between F6 and the store
// =============================================================================

module lpd_write_queue import lpd_pkg::*; #(
  parameter int INDEX_BITS = QUEUE_INDEX_BITS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,

  // Allocation
  input  logic                                  f0_valid,
  input  logic                                  f0_half,
  input  logic [SLOT_BITS-1:0]                  f0_slot,
  output logic [INDEX_BITS-1:0]                 alloc_index,
  output logic                                  queue_space_one,
  output logic                                  queue_space_two,

  // F6 write
  input  logic                                  f5_valid,
  input  logic [INDEX_BITS-1:0]                 f5_index,
  input  logic [ENTRIES-1:0][LINE_BYTES-1:0]    f5_vector,
  input  logic [ENTRIES-1:0]                    f5_spill_valid,
  input  logic [ENTRIES-1:0][SPILL_BITS-1:0]    f5_spill_offset,

  // Lookup in L0
  input  logic [SLOT_BITS-1:0]                  l0_slot,
  input  logic                                  l0_take,
  output logic                                  l0_in_flight,

  // W1 to the store
  output logic                                  w1_valid,
  output logic [SLOT_BITS-1:0]                  w1_slot,
  output logic [ENTRIES-1:0][LINE_BYTES-1:0]    w1_vector,

  // Acknowledge
  output logic                                  fill_ack_valid,
  output logic [SLOT_BITS-1:0]                  fill_ack_slot,
  output logic [ENTRIES-1:0]                    fill_ack_spill_valid,
  output logic [ENTRIES-1:0][OFFSET_BITS-1:0]   fill_ack_spill_offset
);

  localparam int Q = QUEUE_ENTRIES;

  logic [Q-1:0]                         entry_valid;
  logic [Q-1:0]                         entry_chosen;
  logic [Q-1:0]                         entry_ready;
  logic [SLOT_BITS-1:0]                 entry_slot         [Q];
  logic [ENTRIES-1:0][LINE_BYTES-1:0]   entry_vector       [Q];
  logic [ENTRIES-1:0]                   entry_spill_valid  [Q];
  logic [ENTRIES-1:0][SPILL_BITS-1:0]   entry_spill_offset [Q];

  // ---------------------------------------------------------------------------
  // Allocation and admission
  // ---------------------------------------------------------------------------

  logic                allocating;
  logic [Q-1:0]        allocate;
  logic [INDEX_BITS:0] free_count;
  logic [INDEX_BITS:0] available;

  // A line at 32 offsets is allocated in its first F0 cycle only
  assign allocating = f0_valid & !f0_half;

  // Lowest free entry
  always_comb begin
    alloc_index = '0;
    for (int i = Q - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      allocate[i] = allocating & (alloc_index == INDEX_BITS'(i));
    end
  end

  // Free entries, counting the one that a commit frees at this edge
  always_comb begin
    free_count = '0;
    for (int i = 0; i < Q; i++) begin
      free_count = free_count + {{INDEX_BITS{1'b0}}, !entry_valid[i]};
    end
  end

  assign available       = free_count + {{INDEX_BITS{1'b0}}, w1_valid};
  assign queue_space_one = available > {{INDEX_BITS{1'b0}}, allocating};
  assign queue_space_two = available > {{INDEX_BITS{1'b0}}, allocating} + 1'b1;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [Q-1:0] write;
  logic [Q-1:0] pick;

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      write[i] = f5_valid & (f5_index == INDEX_BITS'(i));
    end
  end

  // A chosen entry always commits at the next edge
  always_ff @(posedge clk) begin
    for (int i = 0; i < Q; i++) begin
      if (reset) begin
        entry_valid[i]  <= 1'b0;
        entry_chosen[i] <= 1'b0;
        entry_ready[i]  <= 1'b0;
      end else if (allocate[i]) begin
        entry_valid[i]  <= 1'b1;
        entry_chosen[i] <= 1'b0;
        entry_ready[i]  <= 1'b0;
      end else if (entry_chosen[i]) begin
        entry_valid[i]  <= 1'b0;
        entry_chosen[i] <= 1'b0;
      end else begin
        entry_chosen[i] <= pick[i];
        entry_ready[i]  <= entry_ready[i] | write[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Q; i++) begin
      if (allocate[i]) begin
        entry_slot[i] <= f0_slot;
      end
    end
  end

  // Vectors and spills, one clock gate per entry
  for (genvar i = 0; i < Q; i++) begin : g_entry
    logic                               entry_clk;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] vector;
    logic [ENTRIES-1:0]                 spill_valid;
    logic [ENTRIES-1:0][SPILL_BITS-1:0] spill_offset;

    lpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vector       <= f5_vector;
      spill_valid  <= f5_spill_valid;
      spill_offset <= f5_spill_offset;
    end

    assign entry_vector[i]       = vector;
    assign entry_spill_valid[i]  = spill_valid;
    assign entry_spill_offset[i] = spill_offset;
  end

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  // Only age[j][i] with j < i is stored. It is set when entry j was
  // allocated before entry i.
  logic [Q-1:0] age   [Q];
  logic [Q-1:0] older [Q];

  always_ff @(posedge clk) begin
    for (int i = 1; i < Q; i++) begin
      for (int j = 0; j < i; j++) begin
        if (allocate[i] | allocate[j]) begin
          age[j][i] <= allocate[i];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < Q; j++) begin
      for (int i = 0; i < Q; i++) begin
        if (j < i) begin
          older[j][i] = age[j][i];
        end else if (j > i) begin
          older[j][i] = !age[i][j];
        end else begin
          older[j][i] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight match
  // ---------------------------------------------------------------------------

  always_comb begin
    l0_in_flight = f0_valid & (f0_slot == l0_slot);
    for (int i = 0; i < Q; i++) begin
      l0_in_flight = l0_in_flight | (entry_valid[i] & (entry_slot[i] == l0_slot));
    end
  end

  // ---------------------------------------------------------------------------
  // Write choice
  // ---------------------------------------------------------------------------

  logic [Q-1:0]         candidate;
  logic [BANKS-1:0]     older_candidate [Q];
  logic [BANK_BITS-1:0] entry_bank      [Q];
  logic [BANKS-1:0]     lookup_bank;
  logic [Q-1:0]         first;
  logic [Q-1:0]         around;

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      entry_bank[i] = entry_slot[i][BANK_BITS-1:0];
    end
  end

  // Lines reach F6 in acceptance order, so an older pending line of the same
  // bank is always ready as well. The oldest ready line of a bank that the
  // lookup leaves free therefore never passes an older line of its bank.
  assign candidate = entry_valid & ~entry_chosen & entry_ready;

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        older_candidate[i][b] = 1'b0;
        for (int j = 0; j < Q; j++) begin
          older_candidate[i][b] = older_candidate[i][b] | (candidate[j] & older[j][i] & (entry_bank[j] == BANK_BITS'(b)));
        end
      end
    end
  end

  // Oldest ready line, and the oldest ready line outside the lookup's bank.
  // Whether the lookup takes its bank is known late, so it only selects.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_bank[b] = l0_slot[BANK_BITS-1:0] == BANK_BITS'(b);
    end
  end

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      first[i]  = candidate[i] & !(|older_candidate[i]);
      around[i] = candidate[i] & !lookup_bank[entry_bank[i]] & (&(lookup_bank | ~older_candidate[i]));
    end
  end

  assign pick = l0_take ? around : first;

  // ---------------------------------------------------------------------------
  // W1
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]                 w1_slot_next;
  logic [ENTRIES-1:0][LINE_BYTES-1:0]   w1_vector_next;
  logic [ENTRIES-1:0]                   w1_spill_valid_next;
  logic [ENTRIES-1:0][SPILL_BITS-1:0]   w1_spill_offset_next;
  logic [ENTRIES-1:0]                   w1_spill_valid;
  logic [ENTRIES-1:0][SPILL_BITS-1:0]   w1_spill_offset;

  always_comb begin
    w1_slot_next         = '0;
    w1_vector_next       = '0;
    w1_spill_valid_next  = '0;
    w1_spill_offset_next = '0;
    for (int i = 0; i < Q; i++) begin
      w1_slot_next         = w1_slot_next | (entry_slot[i] & {SLOT_BITS{pick[i]}});
      w1_vector_next       = w1_vector_next | (entry_vector[i] & {(ENTRIES * LINE_BYTES){pick[i]}});
      w1_spill_valid_next  = w1_spill_valid_next | (entry_spill_valid[i] & {ENTRIES{pick[i]}});
      w1_spill_offset_next = w1_spill_offset_next | (entry_spill_offset[i] & {(ENTRIES * SPILL_BITS){pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    w1_slot         <= w1_slot_next;
    w1_vector       <= w1_vector_next;
    w1_spill_valid  <= w1_spill_valid_next;
    w1_spill_offset <= w1_spill_offset_next;
  end

  // ---------------------------------------------------------------------------
  // Commit acknowledge
  // ---------------------------------------------------------------------------

  logic                               ack_next;
  logic [ENTRIES-1:0][SPILL_BITS-1:0] ack_spill_offset;

  assign ack_next = rst_n & w1_valid;

  always_ff @(posedge clk) begin
    fill_ack_valid       <= ack_next;
    fill_ack_slot        <= w1_slot & {SLOT_BITS{ack_next}};
    fill_ack_spill_valid <= w1_spill_valid & {ENTRIES{ack_next}};
    ack_spill_offset     <= w1_spill_offset & {(ENTRIES * SPILL_BITS){ack_next}};
  end

  // Spill offsets stop at 14, so the upper bits of each field are tied low
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      fill_ack_spill_offset[k] = OFFSET_BITS'(ack_spill_offset[k]);
    end
  end

endmodule
