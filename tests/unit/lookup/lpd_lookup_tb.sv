// =============================================================================
// lpd_lookup_tb.sv -- lookup pipeline against a modelled store
// =============================================================================

module lpd_lookup_tb;

  import lpd_pkg::*;

  localparam int CYCLES = 5000;
  localparam int SLOTS  = 1024;

  // ===========================================================================
  // Lookup under test
  // ===========================================================================

  logic                                          clk = 1'b0;
  logic                                          rst_n;
  logic                                          scan_enable;
  logic                                          lookup_valid;
  logic [SLOT_BITS-1:0]                          lookup_slot;
  logic [OFFSET_BITS-1:0]                        lookup_offset;
  logic [SLOT_BITS-1:0]                          l0_slot;
  logic                                          l0_in_flight;
  logic                                          lookup_enable;
  logic                                          sweep_active;
  logic                                          l0_take;
  logic                                          l1_read;
  logic [SLOT_BITS-1:0]                          l1_slot;
  logic [BANKS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] read_data;
  logic                                          response_valid;
  logic                                          response_hit;
  logic [LINE_BYTES-1:0]                         response_vector;

  lpd_lookup dut (.*);

  always #5 clk = !clk;

  // Store: a bank answers one edge after L1 reads it and holds otherwise
  logic [ENTRIES-1:0][LINE_BYTES-1:0] memory [SLOTS];

  always_ff @(posedge clk) begin
    if (l1_read === 1'b1) begin
      read_data[l1_slot[BANK_BITS-1:0]] <= memory[l1_slot];
    end
  end

  // ===========================================================================
  // Reference
  // ===========================================================================

  typedef struct {
    logic                  valid;
    logic                  hit;
    logic [LINE_BYTES-1:0] vector;
  } response_t;

  response_t expected [CYCLES + 8];
  int        cycle;
  int        errors;
  int        hits;
  int        misses;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Even slots hold vectors that agree from any shared bit up, as start
  // chains do. Odd slots hold unrelated vectors, which show the pick rule.
  function automatic logic [ENTRIES-1:0][LINE_BYTES-1:0] random_vectors(input bit chained);
    logic [LINE_BYTES-1:0]              chain;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] vectors;
    for (int v = 0; v < ENTRIES; v++) begin
      if (v == 0 || !chained) begin
        chain = {$urandom(), $urandom()};
      end
      vectors[v] = ($urandom_range(4) == 0) ? '0 : chain & ({LINE_BYTES{1'b1}} << $urandom_range(LINE_BYTES - 1));
    end
    return vectors;
  endfunction

  initial begin
    response_t want;
    logic      in_reset;
    logic      take;

    scan_enable   = 1'b0;
    rst_n         = 1'b0;
    lookup_valid  = 1'b0;
    lookup_slot   = '0;
    lookup_offset = '0;
    l0_in_flight  = 1'b0;
    lookup_enable = 1'b1;
    sweep_active  = 1'b1;
    errors        = 0;
    hits          = 0;
    misses        = 0;
    for (int s = 0; s < SLOTS; s++) begin
      memory[s] = random_vectors(s % 2 == 0);
    end
    for (int c = 0; c < CYCLES + 8; c++) begin
      expected[c] = '{1'b0, 1'b0, '0};
    end

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // Request for the next edge
      in_reset      = cycle < 4 || (cycle >= 2500 && cycle < 2504);
      rst_n         = !in_reset;
      lookup_valid  = $urandom_range(9) < 8;
      lookup_slot   = SLOT_BITS'($urandom());
      lookup_offset = OFFSET_BITS'($urandom());
      if (!in_reset && lookup_valid) begin
        expected[cycle + 4].valid = 1'b1;
      end

      // A reset drops every response not yet given
      if (in_reset) begin
        for (int c = cycle; c < cycle + 4; c++) begin
          expected[c] = '{1'b0, 1'b0, '0};
        end
      end

      // Status of the lookup now in L0
      l0_in_flight  = $urandom_range(4) == 0;
      lookup_enable = $urandom_range(9) != 0;
      sweep_active  = cycle < 40 || (cycle >= 2504 && cycle < 2540);
      #1;
      take = dut.l0_valid && !l0_in_flight && lookup_enable && !sweep_active;
      if (l0_take !== take) begin
        fail($sformatf("take %b, expected %b", l0_take, take));
      end
      if (take) begin
        want = expected[cycle + 3];
        for (int v = 0; v < ENTRIES; v++) begin
          if (!want.hit && memory[l0_slot][v][dut.l0_offset]) begin
            want.hit    = 1'b1;
            want.vector = memory[l0_slot][v] & ({LINE_BYTES{1'b1}} << dut.l0_offset);
          end
        end
        expected[cycle + 3] = want;
      end

      @(posedge clk);
      @(negedge clk);

      want = expected[cycle];
      if (response_valid !== want.valid || response_hit !== want.hit || response_vector !== want.vector) begin
        fail($sformatf("response %b %b %h, expected %b %b %h", response_valid, response_hit, response_vector,
                       want.valid, want.hit, want.vector));
      end
      if (want.hit) begin
        hits++;
      end else if (want.valid) begin
        misses++;
      end
    end

    if (hits < 1000 || misses < 500) begin
      fail($sformatf("too little traffic: %0d hits, %0d misses", hits, misses));
    end
    $display("lpd_lookup_tb: %0d hits, %0d misses, %0d errors", hits, misses, errors);
    if (errors != 0) begin
      $error("lpd_lookup_tb failed");
    end
    $finish;
  end

endmodule
