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

  // W1 to the store, one line per write port
  output logic [WRITE_PORTS-1:0]                        w1_valid,
  output logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]         w1_slot,
  output logic [WRITE_PORTS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] w1_vector,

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

  // Free entries, counting the one that an acknowledge frees at this edge
  always_comb begin
    free_count = '0;
    for (int i = 0; i < Q; i++) begin
      free_count = free_count + {{INDEX_BITS{1'b0}}, !entry_valid[i]};
    end
  end

  assign available       = free_count + {{INDEX_BITS{1'b0}}, |acknowledge};
  assign queue_space_one = available > {{INDEX_BITS{1'b0}}, allocating};
  assign queue_space_two = available > {{INDEX_BITS{1'b0}}, allocating} + 1'b1;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [Q-1:0] write;
  logic [Q-1:0] pick;
  logic [Q-1:0] acknowledge;

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      write[i] = f5_valid & (f5_index == INDEX_BITS'(i));
    end
  end

  // A chosen entry is written to the store at the next edge and stays in
  // flight until its acknowledge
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
      end else if (acknowledge[i]) begin
        entry_valid[i]  <= 1'b0;
        entry_chosen[i] <= 1'b0;
      end else begin
        entry_chosen[i] <= entry_chosen[i] | pick[i];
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

  localparam int P = WRITE_PORTS;

  logic [Q-1:0]         candidate;
  logic [BANKS-1:0]     older_candidate [Q];
  logic [BANK_BITS-1:0] entry_bank      [Q];
  logic [BANKS-1:0]     lookup_bank;
  logic [Q-1:0]         head;
  logic [Q-1:0]         outside;
  logic [BANK_BITS-1:0] older_free      [Q];
  logic [BANK_BITS-1:0] older_around    [Q];
  logic [P-1:0][Q-1:0]  rank_free;
  logic [P-1:0][Q-1:0]  rank_around;
  logic [P-1:0][Q-1:0]  port_pick;

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      entry_bank[i] = entry_slot[i][BANK_BITS-1:0];
    end
  end

  // Lines reach F6 in acceptance order, so an older pending line of the same
  // bank is always ready as well. The oldest ready line of each bank, its
  // head, therefore never passes an older line of its bank.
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

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_bank[b] = l0_slot[BANK_BITS-1:0] == BANK_BITS'(b);
    end
  end

  // The heads are ranked by age, with and without the lookup's bank. Port p
  // takes the head of rank p. Whether the lookup takes its bank is known
  // late, so it only selects between the two rankings.
  always_comb begin
    for (int i = 0; i < Q; i++) begin
      head[i]         = candidate[i] & !older_candidate[i][entry_bank[i]];
      outside[i]      = !lookup_bank[entry_bank[i]];
      older_free[i]   = '0;
      older_around[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (BANK_BITS'(b) != entry_bank[i]) begin
          older_free[i]   = older_free[i] + BANK_BITS'(older_candidate[i][b]);
          older_around[i] = older_around[i] + BANK_BITS'(older_candidate[i][b] & !lookup_bank[b]);
        end
      end
      for (int p = 0; p < P; p++) begin
        rank_free[p][i]   = head[i] & (older_free[i] == BANK_BITS'(p));
        rank_around[p][i] = head[i] & outside[i] & (older_around[i] == BANK_BITS'(p));
      end
    end
  end

  always_comb begin
    pick = '0;
    for (int p = 0; p < P; p++) begin
      port_pick[p] = l0_take ? rank_around[p] : rank_free[p];
      pick         = pick | port_pick[p];
    end
  end

  // ---------------------------------------------------------------------------
  // W1
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < P; p++) begin : g_port
    logic [SLOT_BITS-1:0]               slot_next;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] vector_next;
    logic                               port_clk;
    logic [SLOT_BITS-1:0]               w1_slot_q;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] w1_vector_q;

    // Ports 1 and 2 are clocked only when some head could take them. A head
    // of rank p without the lookup exists whenever port p picks, so the
    // enable waits for no lookup, and the store ignores a port whose valid is
    // low. Port 0 takes a line in nearly every cycle at the line rate, so it
    // has no gate.
    if (p == 0) begin : g_busy
      assign port_clk = clk;
    end else begin : g_gated
      lpd_clock_gate u_gate (
        .clk         (clk),
        .enable      (|rank_free[p]),
        .test_enable (scan_enable),
        .gated_clk   (port_clk)
      );
    end

    always_comb begin
      slot_next   = '0;
      vector_next = '0;
      for (int i = 0; i < Q; i++) begin
        slot_next   = slot_next | (entry_slot[i] & {SLOT_BITS{port_pick[p][i]}});
        vector_next = vector_next | (entry_vector[i] & {(ENTRIES * LINE_BYTES){port_pick[p][i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        w1_valid[p] <= 1'b0;
      end else begin
        w1_valid[p] <= |port_pick[p];
      end
    end

    always_ff @(posedge port_clk) begin
      w1_slot_q   <= slot_next;
      w1_vector_q <= vector_next;
    end

    assign w1_slot[p]   = w1_slot_q;
    assign w1_vector[p] = w1_vector_q;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  // The oldest written line is acknowledged at the edge that ends its first
  // cycle in W1 or later, one line a cycle
  logic [Q-1:0]                       older_chosen;
  logic                               ack_next;
  logic [SLOT_BITS-1:0]               ack_slot_next;
  logic [ENTRIES-1:0]                 ack_spill_valid_next;
  logic [ENTRIES-1:0][SPILL_BITS-1:0] ack_spill_offset_next;
  logic [ENTRIES-1:0][SPILL_BITS-1:0] ack_spill_offset;

  always_comb begin
    for (int i = 0; i < Q; i++) begin
      older_chosen[i] = 1'b0;
      for (int j = 0; j < Q; j++) begin
        older_chosen[i] = older_chosen[i] | (entry_chosen[j] & older[j][i]);
      end
      acknowledge[i] = entry_valid[i] & entry_chosen[i] & !older_chosen[i];
    end
  end

  always_comb begin
    ack_slot_next         = '0;
    ack_spill_valid_next  = '0;
    ack_spill_offset_next = '0;
    for (int i = 0; i < Q; i++) begin
      ack_slot_next         = ack_slot_next | (entry_slot[i] & {SLOT_BITS{acknowledge[i]}});
      ack_spill_valid_next  = ack_spill_valid_next | (entry_spill_valid[i] & {ENTRIES{acknowledge[i]}});
      ack_spill_offset_next = ack_spill_offset_next | (entry_spill_offset[i] & {(ENTRIES * SPILL_BITS){acknowledge[i]}});
    end
  end

  assign ack_next = rst_n & |acknowledge;

  always_ff @(posedge clk) begin
    fill_ack_valid       <= ack_next;
    fill_ack_slot        <= ack_slot_next & {SLOT_BITS{ack_next}};
    fill_ack_spill_valid <= ack_spill_valid_next & {ENTRIES{ack_next}};
    ack_spill_offset     <= ack_spill_offset_next & {(ENTRIES * SPILL_BITS){ack_next}};
  end

  // Spill offsets stop at 14, so the upper bits of each field are tied low
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      fill_ack_spill_offset[k] = OFFSET_BITS'(ack_spill_offset[k]);
    end
  end

endmodule
