// =============================================================================
// scan_tb.sv -- scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns / 10ps

module scan_tb;

  `include "scan_chains.svh"

  localparam time PERIOD  = 10ns;
  localparam int  CYCLES  = 2 * LONGEST + 16;
  localparam int  SAMPLES = 16;
  localparam int  REPORTS = 4;

  logic        clk = 1'b0;
  logic        scan_enable = 1'b1;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  lpd dut (
    .clk                   (clk),
    .rst_n                 (1'b0),
    .fill_valid            (1'b0),
    .fill_ready            (),
    .fill_type             (1'b0),
    .fill_slot             ('0),
    .fill_mode             ('0),
    .fill_entry_valid      ('0),
    .fill_entry_offset     ('0),
    .fill_data             ('0),
    .fill_ack_valid        (),
    .fill_ack_slot         (),
    .fill_ack_spill_valid  (),
    .fill_ack_spill_offset (),
    .lookup_valid          (1'b0),
    .lookup_slot           ('0),
    .lookup_offset         ('0),
    .response_valid        (),
    .response_hit          (),
    .response_vector       (),
    .scan_enable           (scan_enable),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Pattern and history
  // ---------------------------------------------------------------------------

  logic [31:0]      pattern [CHAINS];
  logic [LONGEST:0] history [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Bit k of a history holds the scan input shifted in k edges ago
  always @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] <= {history[chain][LONGEST-1:0], scan_in[chain]};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int chain_errors [CHAINS];
  int measured [CHAINS];

  function automatic void failure(int chain, string message);
    errors++;
    chain_errors[chain]++;
    if (chain_errors[chain] <= REPORTS) begin
      $error("chain %0d: %s", chain, message);
    end
  endfunction

  // Called after edge 'cycle'. The chain length is the edge at which the
  // scan output first leaves X, since every flop starts unknown.
  function automatic void check_outputs(int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] == 0 && !$isunknown(scan_out[chain])) begin
        measured[chain] = cycle;
        if (cycle != LENGTH[chain]) begin
          failure(chain, $sformatf("scan_out known after %0d edges, length is %0d", cycle, LENGTH[chain]));
        end
      end
      if (cycle >= LENGTH[chain]) begin
        expected = history[chain][LENGTH[chain]-1] ^ OUT_PARITY[chain];
        if (scan_out[chain] !== expected) begin
          failure(chain, $sformatf("edge %0d: scan_out is %b, expected %b", cycle, scan_out[chain], expected));
        end
      end
    end
  endfunction

  function automatic void check_contents(int cycle);
    logic [LONGEST-1:0] state;
    logic [LONGEST-1:0] expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = chain_state(chain);
      expected = history[chain][LONGEST-1:0] ^ FLOP_PARITY[chain];
      for (int index = 0; index < LENGTH[chain]; index++) begin
        if (state[index] !== expected[index]) begin
          failure(chain, $sformatf("edge %0d: flop at position %0d holds %b, expected %b",
                                   cycle, index + 1, state[index], expected[index]));
        end
      end
    end
  endfunction

  // The store must never be written while scan_enable is high
  function automatic void check_macros(int cycle);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_chip_enable[macro] !== 1'b0 || macro_write_enable[macro] !== 1'b0) begin
        errors++;
        if (errors <= REPORTS) begin
          $error("edge %0d: macro %0d has ce_in %b and we_in %b in shift", cycle, macro,
                 macro_chip_enable[macro], macro_write_enable[macro]);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom} | 32'h1;
      scan_in[chain] = pattern[chain][0];
      chain_errors[chain] = 0;
      measured[chain] = 0;
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle >= LONGEST && (cycle - LONGEST) % ((CYCLES - LONGEST) / SAMPLES) == 0) begin
        check_contents(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = advance(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      #(PERIOD / 4);
      check_macros(cycle);
    end

    // Summary
    $display("%5s %8s %8s %6s %6s", "chain", "length", "measured", "parity", "errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %8d %8d %6d %6d", chain, LENGTH[chain], measured[chain], OUT_PARITY[chain],
               chain_errors[chain]);
    end
    if (errors > 0) begin
      $fatal(1, "scan shift: %0d errors over %0d chains", errors, CHAINS);
    end
    $display("scan shift: %0d chains, %0d edges, %0d macros held, no errors", CHAINS, CYCLES, MACROS);
    $finish;
  end

endmodule
