// =============================================================================
// lpd_smoke_tb.sv -- short self-checking run of the whole engine
// =============================================================================

module lpd_smoke_tb;

  import lpd_pkg::*;

  localparam int CYCLES      = 2600;
  localparam int SLOT_SET    = 32;
  localparam int SWEEP_LIMIT = 264;

  // ===========================================================================
  // Engine
  // ===========================================================================

  logic                           clk = 1'b0;
  logic                           rst_n;
  logic                           fill_valid;
  logic                           fill_ready;
  logic                           fill_type;
  logic [SLOT_BITS-1:0]           fill_slot;
  logic [1:0]                     fill_mode;
  logic [ENTRIES-1:0]             fill_entry_valid;
  logic [ENTRIES*OFFSET_BITS-1:0] fill_entry_offset;
  logic [LINE_BITS-1:0]           fill_data;
  logic                           fill_ack_valid;
  logic [SLOT_BITS-1:0]           fill_ack_slot;
  logic [ENTRIES-1:0]             fill_ack_spill_valid;
  logic [ENTRIES*OFFSET_BITS-1:0] fill_ack_spill_offset;
  logic                           lookup_valid;
  logic [SLOT_BITS-1:0]           lookup_slot;
  logic [OFFSET_BITS-1:0]         lookup_offset;
  logic                           response_valid;
  logic                           response_hit;
  logic [LINE_BYTES-1:0]          response_vector;
  logic                           scan_enable;
  logic [15:0]                    scan_in;
  logic [15:0]                    scan_out;

  lpd dut (.*);

  always #5 clk = !clk;

  // ===========================================================================
  // Instruction table, 64-bit mode
  // ===========================================================================

  // Each entry gives its bytes, its length and how many leading bytes the
  // length depends on. Immediates and displacements are zero.
  localparam int TEMPLATES = 8;

  function automatic int template_length(input int t);
    case (t)
      0:       return 1;    // 90
      1:       return 2;    // EB 00
      2:       return 5;    // 05 imm32
      3:       return 6;    // 48 05 imm32
      4:       return 10;   // 48 B8 imm64
      5:       return 2;    // 66 90
      6:       return 3;    // 0F 1F 00
      default: return 1;    // C3
    endcase
  endfunction

  function automatic int template_depends(input int t);
    case (t)
      3, 4, 5: return 2;
      6:       return 3;
      default: return 1;
    endcase
  endfunction

  function automatic logic [15:0] template_head(input int t);
    case (t)
      0:       return 16'h0090;
      1:       return 16'h00EB;
      2:       return 16'h0005;
      3:       return 16'h0548;
      4:       return 16'hB848;
      5:       return 16'h9066;
      6:       return 16'h1F0F;
      default: return 16'h00C3;
    endcase
  endfunction

  // ===========================================================================
  // Reference state
  // ===========================================================================

  typedef struct {
    logic [SLOT_BITS-1:0]               slot;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] vector;
    logic [ENTRIES-1:0]                 spill_valid;
    logic [ENTRIES-1:0][5:0]            spill_offset;
    int                                 edge_number;
  } line_t;

  typedef struct {
    logic                  valid;
    logic                  hit;
    logic [LINE_BYTES-1:0] vector;
  } response_t;

  logic [ENTRIES-1:0][LINE_BYTES-1:0] store      [1024];
  int                                 in_flight  [1024];
  line_t                              bank_queue [BANKS][$];
  response_t                          expected   [8];

  logic       enable;
  logic       policy;
  logic [3:0] prefix_limit;
  logic       sweep_done;
  int         release_edge;
  int         edge_number;
  int         errors;
  int         hits;
  int         misses;
  int         commits;

  // Line being offered and its instruction starts
  int         start_template [LINE_BYTES];
  logic       is_start       [LINE_BYTES];

  // Inputs as sampled at the last edge
  logic                           sampled_rst_n;
  logic                           sampled_beat;
  logic                           sampled_type;
  logic [SLOT_BITS-1:0]           sampled_slot;
  logic [ENTRIES-1:0]             sampled_entry_valid;
  logic [ENTRIES*OFFSET_BITS-1:0] sampled_entry_offset;
  logic [LINE_BITS-1:0]           sampled_data;
  logic                           sampled_lookup;
  logic [SLOT_BITS-1:0]           sampled_lookup_slot;
  logic [OFFSET_BITS-1:0]         sampled_lookup_offset;
  int                             sampled_template [LINE_BYTES];
  logic                           sampled_start    [LINE_BYTES];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_number, message);
    end
  endtask

  // ===========================================================================
  // Chain model
  // ===========================================================================

  task automatic resolve(input int entry, output logic [LINE_BYTES-1:0] vector,
                         output logic spill_valid, output logic [5:0] spill_offset);
    int position;
    int t;
    vector       = '0;
    spill_valid  = 1'b0;
    spill_offset = '0;
    position     = entry;
    forever begin
      t = sampled_template[position];
      vector[position] = 1'b1;
      if (t == 5 && prefix_limit == 0) begin
        break;
      end
      if (position + template_depends(t) > LINE_BYTES) begin
        break;
      end
      if (position + template_length(t) >= LINE_BYTES) begin
        spill_valid  = 1'b1;
        spill_offset = 6'(position + template_length(t) - LINE_BYTES);
        break;
      end
      position += template_length(t);
    end
  endtask

  task automatic accept_line();
    line_t                  line;
    logic [ENTRIES-1:0]     valid;
    logic [OFFSET_BITS-1:0] offset;
    valid = sampled_entry_valid;
    line.slot        = sampled_slot;
    line.edge_number = edge_number;
    if (policy && valid == '0) begin
      valid = 4'b0001;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      offset = (policy && sampled_entry_valid == '0) ? '0 : sampled_entry_offset[k*OFFSET_BITS +: OFFSET_BITS];
      if (valid[k]) begin
        resolve(offset, line.vector[k], line.spill_valid[k], line.spill_offset[k]);
      end else begin
        line.vector[k]       = '0;
        line.spill_valid[k]  = 1'b0;
        line.spill_offset[k] = '0;
      end
    end
    bank_queue[sampled_slot[1:0]].push_back(line);
    in_flight[sampled_slot]++;
  endtask

  // ===========================================================================
  // Checks after each edge
  // ===========================================================================

  task automatic check_edge();
    response_t want;
    line_t     line;
    int        bank;

    want = expected[edge_number % 8];
    expected[edge_number % 8] = '{1'b0, 1'b0, '0};

    // Reset sampled at this edge
    if (!sampled_rst_n) begin
      if (fill_ready || fill_ack_valid || response_valid) begin
        fail("port valid high under reset");
      end
      for (int b = 0; b < BANKS; b++) begin
        while (bank_queue[b].size() > 0) begin
          line = bank_queue[b].pop_front();
          in_flight[line.slot]--;
        end
      end
      for (int i = 0; i < 8; i++) begin
        expected[i] = '{1'b0, 1'b0, '0};
      end
      for (int s = 0; s < 1024; s++) begin
        store[s] = '0;
      end
      enable       = RESET_ENABLE;
      policy       = RESET_POLICY;
      prefix_limit = RESET_PREFIX_LIMIT;
      sweep_done   = 1'b0;
      release_edge = -1;
      return;
    end

    if (release_edge < 0) begin
      release_edge = edge_number;
    end

    // Response of the lookup four edges back
    if (response_valid !== want.valid) begin
      fail($sformatf("response_valid %b, expected %b", response_valid, want.valid));
    end else if (response_hit !== want.hit || response_vector !== want.vector) begin
      fail($sformatf("response %b %h, expected %b %h", response_hit, response_vector, want.hit, want.vector));
    end

    // Commit
    if (fill_ack_valid === 1'b1) begin
      bank = fill_ack_slot[1:0];
      if (bank_queue[bank].size() == 0) begin
        fail("acknowledge with no line queued");
      end else begin
        line = bank_queue[bank].pop_front();
        if (fill_ack_slot !== line.slot || fill_ack_spill_valid !== line.spill_valid || fill_ack_spill_offset !== line.spill_offset) begin
          fail($sformatf("acknowledge slot %0d spill %b %h, expected slot %0d spill %b %h", fill_ack_slot,
                         fill_ack_spill_valid, fill_ack_spill_offset, line.slot, line.spill_valid, line.spill_offset));
        end
        if (edge_number < line.edge_number + 8) begin
          fail("commit earlier than eight edges after completion");
        end
        store[line.slot] = line.vector;
        in_flight[line.slot]--;
        commits++;
      end
    end else if (fill_ack_valid !== 1'b0 || fill_ack_slot !== '0 || fill_ack_spill_valid !== '0 || fill_ack_spill_offset !== '0) begin
      fail("acknowledge fields not zero without valid");
    end

    // Beat completing at this edge
    if (sampled_beat) begin
      if (!sampled_type) begin
        accept_line();
      end else begin
        enable       = sampled_data[0];
        policy       = sampled_data[1];
        prefix_limit = sampled_data[7:4];
      end
    end

    // End of the sweep
    if (!sweep_done && fill_ready === 1'b1) begin
      sweep_done = 1'b1;
      if (edge_number - release_edge > SWEEP_LIMIT) begin
        fail($sformatf("fill_ready rose %0d edges after reset", edge_number - release_edge));
      end
    end
    if (!sweep_done && fill_ready !== 1'b0) begin
      fail("fill_ready not low during the sweep");
    end

    // Lookup registered at this edge
    if (sampled_lookup) begin
      want = '{1'b1, 1'b0, '0};
      if (sweep_done && enable && in_flight[sampled_lookup_slot] == 0) begin
        for (int v = 0; v < ENTRIES; v++) begin
          if (!want.hit && store[sampled_lookup_slot][v][sampled_lookup_offset]) begin
            want.hit    = 1'b1;
            want.vector = store[sampled_lookup_slot][v] & ({LINE_BYTES{1'b1}} << sampled_lookup_offset);
          end
        end
      end
      expected[(edge_number + 4) % 8] = want;
      if (want.hit) begin
        hits++;
      end else begin
        misses++;
      end
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic make_line(input bit no_entries);
    int          position;
    int          t;
    int          starts [$];
    logic [15:0] head;
    fill_type = 1'b0;
    fill_slot = SLOT_BITS'($urandom_range(SLOT_SET - 1));
    fill_mode = MODE_64;
    fill_data = '0;
    for (int p = 0; p < LINE_BYTES; p++) begin
      is_start[p] = 1'b0;
      start_template[p] = 0;
    end
    position = $urandom_range(3);
    while (position < LINE_BYTES) begin
      t = $urandom_range(TEMPLATES - 1);
      is_start[position] = 1'b1;
      start_template[position] = t;
      starts.push_back(position);
      head = template_head(t);
      fill_data[8*position +: 8] = head[7:0];
      if (position + 1 < LINE_BYTES) begin
        fill_data[8*(position+1) +: 8] = head[15:8];
      end
      position += template_length(t);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      fill_entry_valid[k] = !no_entries && ($urandom_range(3) != 0);
      fill_entry_offset[k*OFFSET_BITS +: OFFSET_BITS] = OFFSET_BITS'(starts[$urandom_range(starts.size() - 1)]);
    end
    // Bytes before the first start decode as 90
    for (int p = 0; p < starts[0]; p++) begin
      fill_data[8*p +: 8] = 8'h90;
      is_start[p] = 1'b1;
      start_template[p] = 0;
    end
  endtask

  task automatic make_packet(input logic new_enable, input logic new_policy, input logic [3:0] new_limit);
    fill_type = 1'b1;
    fill_data = LINE_BITS'($urandom());
    fill_data[0]   = new_enable;
    fill_data[1]   = new_policy;
    fill_data[7:4] = new_limit;
  endtask

  // Quiet spells let the queue drain so that lookups hit
  function automatic bit traffic(input int cycle);
    return !(cycle >= 1150 && cycle < 1300) && cycle < 2300;
  endfunction

  function automatic bit in_reset(input int cycle);
    return cycle < RESET_MIN_CYCLES || (cycle >= 1300 && cycle < 1300 + RESET_MIN_CYCLES);
  endfunction

  initial begin
    int seed_value;
    rst_n             = 1'b0;
    fill_valid        = 1'b0;
    fill_type         = 1'b0;
    fill_slot         = '0;
    fill_mode         = '0;
    fill_entry_valid  = '0;
    fill_entry_offset = '0;
    fill_data         = '0;
    lookup_valid      = 1'b0;
    lookup_slot       = '0;
    lookup_offset     = '0;
    scan_enable       = 1'b0;
    scan_in           = '0;
    errors            = 0;
    hits              = 0;
    misses            = 0;
    commits           = 0;
    edge_number       = 0;
    release_edge      = -1;
    sweep_done        = 1'b0;
    for (int i = 0; i < 8; i++) begin
      expected[i] = '{1'b0, 1'b0, '0};
    end
    for (int s = 0; s < 1024; s++) begin
      in_flight[s] = 0;
      store[s]     = '0;
    end
    enable       = RESET_ENABLE;
    policy       = RESET_POLICY;
    prefix_limit = RESET_PREFIX_LIMIT;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Inputs for the next edge
      rst_n = !in_reset(cycle);
      if (cycle == 700) begin
        fill_valid = 1'b1;
        make_packet(1'b0, 1'b0, 4'd14);
      end else if (cycle == 760) begin
        fill_valid = 1'b1;
        make_packet(1'b1, 1'b1, 4'd0);
      end else if (cycle == 1100) begin
        fill_valid = 1'b1;
        make_packet(1'b1, 1'b0, 4'd14);
      end else if (fill_type && fill_valid && !sampled_beat) begin
        // Hold a packet until it is taken
        fill_valid = 1'b1;
      end else if (traffic(cycle) && $urandom_range(9) < 7) begin
        fill_valid = 1'b1;
        make_line(cycle > 760 && cycle < 1100 && $urandom_range(3) == 0);
      end else begin
        fill_valid = 1'b0;
      end
      lookup_valid  = $urandom_range(9) < 8;
      lookup_slot   = ($urandom_range(15) == 0) ? SLOT_BITS'($urandom()) : SLOT_BITS'($urandom_range(SLOT_SET - 1));
      lookup_offset = OFFSET_BITS'($urandom());

      sampled_rst_n         = rst_n;
      sampled_beat          = rst_n && fill_valid && fill_ready;
      sampled_type          = fill_type;
      sampled_slot          = fill_slot;
      sampled_entry_valid   = fill_entry_valid;
      sampled_entry_offset  = fill_entry_offset;
      sampled_data          = fill_data;
      sampled_lookup        = rst_n && lookup_valid;
      sampled_lookup_slot   = lookup_slot;
      sampled_lookup_offset = lookup_offset;
      for (int p = 0; p < LINE_BYTES; p++) begin
        sampled_template[p] = start_template[p];
        sampled_start[p]    = is_start[p];
      end

      @(posedge clk);
      edge_number++;
      @(negedge clk);
      check_edge();
    end

    for (int b = 0; b < BANKS; b++) begin
      if (bank_queue[b].size() != 0) begin
        fail($sformatf("%0d lines of bank %0d never committed", bank_queue[b].size(), b));
      end
    end
    if (commits < 500 || hits < 200) begin
      fail($sformatf("too little traffic: %0d commits, %0d hits", commits, hits));
    end
    $display("lpd_smoke_tb: %0d commits, %0d hits, %0d misses, %0d errors", commits, hits, misses, errors);
    if (errors != 0) begin
      $error("lpd_smoke_tb failed");
    end
    $finish;
  end

endmodule
