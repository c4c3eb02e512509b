// =============================================================================
// xprop_tb.sv -- unknown control outputs after reset, netlist
// =============================================================================

`timescale 1ns / 10ps

module xprop_tb;

  localparam time PERIOD       = 10ns;
  localparam int  RESET_EDGES  = 4;
  localparam int  SWEEP_EDGES  = 264;
  localparam int  ACK_EDGES    = 100;
  localparam int  RUN_EDGES    = 600;
  localparam int  LATENCY      = 4;
  localparam int  REPORTS      = 10;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          fill_valid = 1'b0;
  wire           fill_ready;
  logic          fill_type = 1'b0;
  logic [9:0]    fill_slot = '0;
  logic [1:0]    fill_mode = '0;
  logic [3:0]    fill_entry_valid = '0;
  logic [23:0]   fill_entry_offset = '0;
  logic [511:0]  fill_data = '0;
  wire           fill_ack_valid;
  wire  [9:0]    fill_ack_slot;
  wire  [3:0]    fill_ack_spill_valid;
  wire  [23:0]   fill_ack_spill_offset;
  logic          lookup_valid = 1'b0;
  logic [9:0]    lookup_slot = '0;
  logic [5:0]    lookup_offset = '0;
  wire           response_valid;
  wire           response_hit;
  wire  [63:0]   response_vector;
  wire  [15:0]   scan_out;

  lpd dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_type             (fill_type),
    .fill_slot             (fill_slot),
    .fill_mode             (fill_mode),
    .fill_entry_valid      (fill_entry_valid),
    .fill_entry_offset     (fill_entry_offset),
    .fill_data             (fill_data),
    .fill_ack_valid        (fill_ack_valid),
    .fill_ack_slot         (fill_ack_slot),
    .fill_ack_spill_valid  (fill_ack_spill_valid),
    .fill_ack_spill_offset (fill_ack_spill_offset),
    .lookup_valid          (lookup_valid),
    .lookup_slot           (lookup_slot),
    .lookup_offset         (lookup_offset),
    .response_valid        (response_valid),
    .response_hit          (response_hit),
    .response_vector       (response_vector),
    .scan_enable           (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int edges = 0;
  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Output checks, half a cycle after each edge
  // ---------------------------------------------------------------------------

  int errors = 0;
  int lines_sent = 0;
  int lookups_sent = 0;
  int acks = 0;
  int responses = 0;
  int hits = 0;
  int ready_edge = 0;

  function automatic void failure(string message);
    errors++;
    if (errors <= REPORTS) begin
      $error("edge %0d: %s", edges, message);
    end
  endfunction

  function automatic void known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      failure($sformatf("%s is unknown (%h)", name, value));
    end
  endfunction

  always @(negedge clk) begin
    // Held low from the first edge that samples rst_n low
    if (edges >= 1) begin
      known("fill_ready", fill_ready);
      known("fill_ack_valid", fill_ack_valid);
      known("response_valid", response_valid);
      if (edges <= RESET_EDGES && (fill_ready || fill_ack_valid || response_valid)) begin
        failure("a valid or ready output is high in reset");
      end
    end

    if (edges >= RESET_EDGES) begin
      known("response_hit", response_hit);
      known("fill_ack_spill_valid", fill_ack_spill_valid);
      if (fill_ack_valid === 1'b1) begin
        acks++;
        known("fill_ack_slot", fill_ack_slot);
        known("fill_ack_spill_offset", fill_ack_spill_offset);
      end
      if (response_valid === 1'b1) begin
        responses++;
        hits += response_hit === 1'b1;
        known("response_vector", response_vector);
      end
      if (ready_edge == 0 && fill_ready === 1'b1) begin
        ready_edge = edges;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Fields are set after an edge, and the beat completes at the first later
  // edge that finds fill_ready high.
  task automatic send_beat(logic kind, logic [9:0] slot, logic [511:0] data);
    fill_valid = 1'b1;
    fill_type = kind;
    fill_slot = slot;
    fill_mode = 2'd2;
    fill_entry_valid = 4'b0001;
    fill_entry_offset = '0;
    fill_data = data;
    while (fill_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    fill_valid = 1'b0;
    if (kind == 1'b0) begin
      lines_sent++;
    end
  endtask

  task automatic send_lookup(logic [9:0] slot, logic [5:0] offset);
    lookup_valid = 1'b1;
    lookup_slot = slot;
    lookup_offset = offset;
    @(negedge clk);
    lookup_valid = 1'b0;
    lookups_sent++;
  endtask

  logic [511:0] line;

  initial begin
    // Reset at the minimum length, from unknown state
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;

    // Lookups during the sweep
    while (fill_ready !== 1'b1 && edges < RESET_EDGES + SWEEP_EDGES) begin
      if (edges % 32 == 0) begin
        send_lookup(edges[9:0], edges[5:0]);
      end else begin
        @(negedge clk);
      end
    end
    if (fill_ready !== 1'b1) begin
      failure($sformatf("fill_ready still low %0d edges after reset", SWEEP_EDGES));
    end

    // Configuration packet, then lines on each bank
    send_beat(1'b1, '0, 512'h00e1);
    for (int slot = 0; slot < 4; slot++) begin
      for (int word = 0; word < 16; word++) begin
        line[32*word +: 32] = $urandom;
      end
      send_beat(1'b0, 10'(4 * slot + slot), slot == 0 ? {64{8'h90}} : line);
    end
    for (int wait_edges = 0; wait_edges < ACK_EDGES && acks < lines_sent; wait_edges++) begin
      @(negedge clk);
    end

    // Lookups of the filled slots and of an empty one
    for (int slot = 0; slot < 4; slot++) begin
      send_lookup(10'(4 * slot + slot), 6'(slot));
    end
    send_lookup(10'd1023, 6'd0);

    while (edges < RUN_EDGES) begin
      @(negedge clk);
    end

    // Summary
    if (acks != lines_sent) begin
      failure($sformatf("%0d lines sent, %0d acknowledged", lines_sent, acks));
    end
    if (responses != lookups_sent) begin
      failure($sformatf("%0d lookups sent, %0d responses", lookups_sent, responses));
    end
    if (errors > 0) begin
      $fatal(1, "four-state reset: %0d errors in %0d edges", errors, edges);
    end
    $display("four-state reset: %0d edges, fill_ready from edge %0d, %0d lines, %0d lookups, %0d hits",
             edges, ready_edge, lines_sent, lookups_sent, hits);
    $display("four-state reset: no unknown control output");
    $finish;
  end

endmodule
