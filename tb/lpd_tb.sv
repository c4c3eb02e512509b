// =============================================================================
// lpd_tb.sv -- self-checking top-level testbench of lpd
// =============================================================================

`timescale 1ns / 1ps

module lpd_tb;

  import lpd_pkg::*;
  import lpd_model_pkg::*;
  import lpd_scoreboard_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           fill_valid = 1'b0;
  logic                           fill_ready;
  logic                           fill_type = 1'b0;
  logic [SLOT_BITS-1:0]           fill_slot = '0;
  logic [1:0]                     fill_mode = '0;
  logic [ENTRIES-1:0]             fill_entry_valid = '0;
  logic [ENTRIES*OFFSET_BITS-1:0] fill_entry_offset = '0;
  logic [LINE_BITS-1:0]           fill_data = '0;
  logic                           fill_ack_valid;
  logic [SLOT_BITS-1:0]           fill_ack_slot;
  logic [ENTRIES-1:0]             fill_ack_spill_valid;
  logic [ENTRIES*OFFSET_BITS-1:0] fill_ack_spill_offset;
  logic                           lookup_valid = 1'b0;
  logic [SLOT_BITS-1:0]           lookup_slot = '0;
  logic [OFFSET_BITS-1:0]         lookup_offset = '0;
  logic                           response_valid;
  logic                           response_hit;
  logic [LINE_BYTES-1:0]          response_vector;
  logic                           scan_enable = 1'b0;
  logic [15:0]                    scan_in = '0;
  logic [15:0]                    scan_out;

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
    .scan_enable           (scan_enable),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================

  real period_ns = 0.909;
  int  period_ps = 909;

  initial begin : clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // xorshift64*, so that both simulators draw the same stimulus
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'd2685821657736338717;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() >> 33) % limit;
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int random_set_bit(input logic [LINE_BYTES-1:0] bits);
    int count;
    int pick;
    count = $countones(bits);
    if (count == 0) begin
      return random_below(LINE_BYTES);
    end
    pick = random_below(count);
    for (int i = 0; i < LINE_BYTES; i++) begin
      if (bits[i]) begin
        if (pick == 0) begin
          return i;
        end
        pick--;
      end
    end
    return 0;
  endfunction

  // ===========================================================================
  // Stimulus types
  // ===========================================================================

  typedef struct packed {
    logic                           kind;
    logic [SLOT_BITS-1:0]           slot;
    logic [1:0]                     mode;
    logic [ENTRIES-1:0]             entry_valid;
    logic [ENTRIES*OFFSET_BITS-1:0] entry_offset;
    logic [LINE_BITS-1:0]           data;
  } beat_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]   slot;
    logic [OFFSET_BITS-1:0] offset;
  } request_t;

  // ===========================================================================
  // Instruction and line generation
  // ===========================================================================

  localparam logic [7:0] NEAR_BRANCHES [2] = '{8'hE8, 8'hE9};

  localparam logic [7:0] LEGACY_PREFIXES [11] = '{
    8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67
  };

  // Opcodes whose immediate or ModRM rule differs from their neighbours
  localparam logic [7:0] SPECIAL_OPCODES [32] = '{
    8'hA0, 8'hA1, 8'hA2, 8'hA3, 8'hB8, 8'hBB, 8'hBF, 8'h9A, 8'hEA, 8'hC8, 8'hE8, 8'hE9, 8'hC2, 8'hCA,
    8'hF6, 8'hF7, 8'h69, 8'h6B, 8'h68, 8'h6A, 8'h80, 8'h81, 8'h83, 8'hC0, 8'hC6, 8'hC7, 8'hCD, 8'hE3,
    8'h05, 8'hD4, 8'h62, 8'hC4
  };

  localparam logic [7:0] SPECIAL_0F [20] = '{
    8'h80, 8'h85, 8'h8F, 8'hBA, 8'hA4, 8'hAC, 8'h70, 8'h71, 8'h72, 8'h73, 8'hC2, 8'hC4, 8'hC5, 8'hC6,
    8'h20, 8'h22, 8'h23, 8'h26, 8'h0F, 8'h77
  };

  function automatic logic [7:0] random_opcode(input logic [1:0] mode);
    logic [7:0] value;
    do begin
      value = 8'(random_word());
    end while (is_legacy_prefix(value) || value == 8'h0F || value == 8'hC4 || value == 8'hC5
               || value == 8'h62 || (mode[1] && value[7:4] == 4'h4));
    return value;
  endfunction

  function automatic logic [7:0] random_prefix();
    case (random_below(4))
      0:       return 8'h66;
      1:       return 8'h67;
      default: return LEGACY_PREFIXES[random_below(11)];
    endcase
  endfunction

  // ModRM weighted to the forms with a SIB byte or a displacement
  function automatic logic [15:0] random_modrm_sib();
    logic [7:0] modrm;
    logic [7:0] sib;
    modrm = 8'(random_word());
    sib = 8'(random_word());
    case (random_below(6))
      0:       modrm[2:0] = 3'b100;
      1:       modrm[2:0] = 3'b101;
      2:       modrm[2:0] = 3'b110;
      default: ;
    endcase
    if (chance(30)) begin
      sib[2:0] = 3'b101;
    end
    return {sib, modrm};
  endfunction

  // One instruction at the low end, random bytes above it
  function automatic logic [255:0] make_instruction(input logic [1:0] mode);
    logic [255:0] code;
    int           length;
    int           prefixes;
    int           form;
    logic [7:0]   second;
    logic [7:0]   third;

    code = {random_word(), random_word(), random_word(), random_word()};
    length = 0;

    // Prefixes
    case (random_below(20))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9: prefixes = 0;
      10, 11, 12, 13, 14:           prefixes = 1;
      15, 16:                       prefixes = 2;
      17, 18:                       prefixes = 3 + random_below(3);
      default:                      prefixes = 5 + random_below(11);
    endcase
    for (int i = 0; i < prefixes; i++) begin
      code[8 * length +: 8] = random_prefix();
      length++;
    end
    if (mode[1] && chance(30)) begin
      code[8 * length +: 8] = {4'h4, 4'(random_word())};
      length++;
    end

    // Opcode form
    second = 8'(random_word());
    third = 8'(random_word());
    form = random_below(100);
    if (form < 25) begin
      code[8 * length +: 8] = random_opcode(mode);
      length += 1;
    end else if (form < 42) begin
      code[8 * length +: 8] = SPECIAL_OPCODES[random_below(32)];
      length += 1;
    end else if (form < 52) begin
      code[8 * length +: 16] = {second, 8'h0F};
      length += 2;
    end else if (form < 60) begin
      code[8 * length +: 16] = {SPECIAL_0F[random_below(20)], 8'h0F};
      length += 2;
    end else if (form < 67) begin
      code[8 * length +: 24] = {third, chance(50) ? 8'h38 : 8'h3A, 8'h0F};
      length += 3;
    end else if (form < 75) begin
      if (chance(80)) begin
        second[7:6] = 2'b11;
      end
      if (chance(25)) begin
        third = SPECIAL_0F[6 + random_below(9)];
      end
      code[8 * length +: 24] = {third, second, 8'hC5};
      length += 3;
    end else if (form < 84) begin
      if (chance(80)) begin
        second[7:6] = 2'b11;
      end
      if (chance(80)) begin
        second[4:0] = 5'(1 + random_below(3));
      end
      code[8 * length +: 16] = {second, 8'hC4};
      length += 3;
      if (chance(30)) begin
        code[8 * length +: 8] = SPECIAL_0F[6 + random_below(9)];
      end
      length += 1;
    end else if (form < 93) begin
      if (chance(80)) begin
        second[7:6] = 2'b11;
      end
      if (chance(80)) begin
        second[2:0] = (chance(50)) ? 3'(1 + random_below(3)) : 3'(5 + random_below(2));
      end
      code[8 * length +: 16] = {second, 8'h62};
      length += 5;
    end else begin
      code[8 * length +: 16] = 16'h0F0F;
      length += 2;
    end

    // ModRM and SIB where the form has them
    if (length < 30) begin
      code[8 * length +: 16] = random_modrm_sib();
    end
    return code;
  endfunction

  // A run of whole instructions, entered part way through the first
  function automatic void make_stream(
    input  logic [1:0]            mode,
    output logic [LINE_BITS-1:0]  data,
    output logic [LINE_BYTES-1:0] starts
  );
    logic [LINE_BITS+255:0] buffer;
    logic [255:0]           code;
    logic [LINE_BITS-1:0]   probe;
    decode_t                decoded;
    int                     phase;
    int                     position;
    int                     length;

    buffer = '0;
    starts = '0;
    phase = random_below(WINDOW_BYTES);
    position = 0;
    while (position < LINE_BYTES + phase) begin
      code = make_instruction(mode);
      probe = '0;
      probe[255:0] = code;
      decoded = decode_offset(probe, 0, mode, 4'd14);
      length = (decoded.bad || decoded.unknown) ? 1 + random_below(4) : int'(decoded.length);
      for (int i = 0; i < length; i++) begin
        buffer[8 * (position + i) +: 8] = code[8 * i +: 8];
      end
      if (position >= phase) begin
        starts[position - phase] = 1'b1;
      end
      position += length;
    end
    data = buffer[8 * phase +: LINE_BITS];

    // Length-defining bytes at the line end
    if (chance(30)) begin
      case (random_below(6))
        0:       data[8 * 63 +: 8] = LEGACY_PREFIXES[random_below(11)];
        1:       data[8 * 63 +: 8] = 8'h0F;
        2:       data[8 * 62 +: 16] = {8'h38, 8'h0F};
        3:       data[8 * 63 +: 8] = chance(50) ? 8'hC4 : 8'h62;
        4:       data[8 * 61 +: 24] = {8'h8B, 8'h0F, 8'h66};
        default: data[8 * 62 +: 16] = {8'h04, 8'h8B};
      endcase
    end
  endfunction

  function automatic beat_t make_line(input logic [SLOT_BITS-1:0] slot, input logic [1:0] mode);
    beat_t                 beat;
    logic [LINE_BYTES-1:0] starts;
    int                    offset;

    beat.kind = 1'b0;
    beat.slot = slot;
    beat.mode = mode;
    if (chance(10)) begin
      for (int i = 0; i < 8; i++) begin
        beat.data[64 * i +: 64] = random_word();
      end
      starts = '0;
    end else begin
      make_stream(mode, beat.data, starts);
    end

    // Entries
    case (random_below(10))
      0:          beat.entry_valid = '0;
      1, 2, 3, 4: beat.entry_valid = '1;
      default:    beat.entry_valid = 4'(random_word());
    endcase
    for (int k = 0; k < ENTRIES; k++) begin
      offset = (starts != '0 && chance(30)) ? random_set_bit(starts) : random_below(LINE_BYTES);
      if (k > 0 && chance(5)) begin
        offset = int'(beat.entry_offset[OFFSET_BITS * (k - 1) +: OFFSET_BITS]);
      end
      beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS] = OFFSET_BITS'(offset);
    end
    return beat;
  endfunction

  // Contents for a cycle in which no beat can complete
  function automatic beat_t garbage_beat();
    beat_t      beat;
    logic [63:0] word;
    word = random_word();
    beat.kind = word[0];
    beat.slot = word[10:1];
    beat.mode = word[12:11];
    beat.entry_valid = word[16:13];
    beat.entry_offset = word[40:17];
    for (int i = 0; i < 8; i++) begin
      beat.data[64 * i +: 64] = random_word();
    end
    return beat;
  endfunction

  function automatic beat_t make_config(
    input logic       enable,
    input logic       policy,
    input logic [3:0] limit,
    input logic       entry_fill = 1'b0
  );
    beat_t beat;
    beat = garbage_beat();
    beat.kind = 1'b1;
    beat.data[0] = enable;
    beat.data[1] = policy;
    beat.data[2] = entry_fill;
    beat.data[7:4] = limit;
    return beat;
  endfunction

  // Line of two-byte instructions (04 ib) from an odd or even start
  function automatic beat_t make_pair_line(
    input logic [SLOT_BITS-1:0] slot,
    input logic                 odd,
    input logic [ENTRIES-1:0]   entry_valid
  );
    beat_t beat;
    beat.kind = 1'b0;
    beat.slot = slot;
    beat.mode = MODE_32;
    beat.entry_valid = entry_valid;
    for (int i = 0; i < LINE_BYTES; i++) begin
      beat.data[8 * i +: 8] = ((i % 2) == (odd ? 1 : 0)) ? 8'h04 : 8'h11;
    end
    if (odd) begin
      beat.data[7:0] = 8'h90;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS] = OFFSET_BITS'(2 * k + (odd ? 1 : 0));
    end
    return beat;
  endfunction

  function automatic logic [LINE_BYTES-1:0] pair_vector(input logic odd, input int from);
    logic [LINE_BYTES-1:0] vector;
    vector = '0;
    for (int i = from; i < LINE_BYTES; i++) begin
      if ((i % 2) == (odd ? 1 : 0)) begin
        vector[i] = 1'b1;
      end
    end
    return vector;
  endfunction

  // ===========================================================================
  // Drivers
  // ===========================================================================

  lpd_scoreboard scoreboard;
  event          cycle_done;
  longint        next_edge = 0;

  beat_t         fill_queue [$];
  logic          beat_completed = 1'b0;
  longint        reset_first = 1;
  longint        reset_last = RESET_MIN_CYCLES;

  request_t      lookup_at [longint];
  request_t      lookup_stream [$];
  int            lookup_auto_percent = 0;
  int            lookup_auto_hit = 80;
  logic [SLOT_BITS-1:0] lookup_pool [$];

  int            fill_auto_percent = 0;
  logic [SLOT_BITS-1:0] fill_pool [$];

  longint        lines_sent = 0;
  longint        beats_completed = 0;
  longint        last_completion_edge = -1;
  int            bench_errors = 0;

  response_t     expected_at [longint];
  string         lookup_case [longint];
  logic          silent_at [longint];
  longint        commit_due [logic [SLOT_BITS-1:0]];
  logic [ENTRIES-1:0]             spill_valid_due [logic [SLOT_BITS-1:0]];
  logic [ENTRIES*OFFSET_BITS-1:0] spill_offset_due [logic [SLOT_BITS-1:0]];
  string                          spill_case [logic [SLOT_BITS-1:0]];
  logic [SLOT_BITS-1:0]           acknowledged [$];
  beat_t         offer_at [longint];
  beat_t         last_line [logic [SLOT_BITS-1:0]];

  function automatic void bench_error(input string message);
    bench_errors++;
    $display("BENCH ERROR edge %0d: %s", next_edge, message);
  endfunction

  function automatic request_t aimed_request(input logic [SLOT_BITS-1:0] slot, input int hit_percent);
    request_t              request;
    vectors_t              vectors;
    logic [LINE_BYTES-1:0] union_bits;
    vectors = scoreboard.stored(slot);
    union_bits = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      union_bits |= vectors[k];
    end
    request.slot = slot;
    request.offset = (union_bits != '0 && chance(hit_percent))
                   ? OFFSET_BITS'(random_set_bit(union_bits)) : OFFSET_BITS'(random_below(LINE_BYTES));
    return request;
  endfunction

  function automatic logic slot_pending(input logic [SLOT_BITS-1:0] slot);
    foreach (fill_queue[i]) begin
      if (fill_queue[i].kind == 1'b0 && fill_queue[i].slot == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [SLOT_BITS-1:0] pool_slot(input logic [SLOT_BITS-1:0] pool [$]);
    if (pool.size() == 0) begin
      return SLOT_BITS'(random_word());
    end
    return pool[random_below(pool.size())];
  endfunction

  // Inputs for the coming edge, then the sample of that cycle. Tests resume
  // on cycle_done and their pushes take effect from the following edge.
  always @(negedge clk) begin : drive_and_sample
    port_sample_t ports;
    request_t     request;
    logic         request_valid;
    beat_t        beat;

    next_edge++;

    // Beat that completed at the last edge
    if (beat_completed && fill_queue.size() > 0) begin
      void'(fill_queue.pop_front());
    end

    // Reset
    rst_n = !(next_edge >= reset_first && next_edge <= reset_last);

    // Fill link
    if (fill_queue.size() == 0 && fill_auto_percent > 0 && chance(fill_auto_percent)) begin
      fill_queue.push_back(make_line(pool_slot(fill_pool), 2'(random_word())));
    end
    if (fill_queue.size() > 0) begin
      beat = fill_queue[0];
      fill_valid = 1'b1;
      if (fill_ready !== 1'b1) begin
        beat = garbage_beat();
      end
    end else if (offer_at.exists(next_edge)) begin
      beat = offer_at[next_edge];
      offer_at.delete(next_edge);
      fill_valid = 1'b1;
    end else begin
      beat = garbage_beat();
      fill_valid = 1'b0;
    end
    fill_type = beat.kind;
    fill_slot = beat.slot;
    fill_mode = beat.mode;
    fill_entry_valid = beat.entry_valid;
    fill_entry_offset = beat.entry_offset;
    fill_data = beat.data;

    // Lookup
    request_valid = 1'b1;
    if (lookup_at.exists(next_edge)) begin
      request = lookup_at[next_edge];
      lookup_at.delete(next_edge);
    end else if (lookup_stream.size() > 0) begin
      request = lookup_stream.pop_front();
    end else if (lookup_auto_percent > 0 && chance(lookup_auto_percent)) begin
      request = aimed_request(pool_slot(lookup_pool), lookup_auto_hit);
    end else begin
      request = request_t'(16'(random_word()));
      request_valid = 1'b0;
    end
    lookup_valid = request_valid;
    lookup_slot = request.slot;
    lookup_offset = request.offset;

    // Sample
    ports.rst_n = rst_n;
    ports.fill_valid = fill_valid;
    ports.fill_ready = fill_ready;
    ports.fill_type = fill_type;
    ports.fill_slot = fill_slot;
    ports.fill_mode = fill_mode;
    ports.fill_entry_valid = fill_entry_valid;
    ports.fill_entry_offset = fill_entry_offset;
    ports.fill_data = fill_data;
    ports.fill_ack_valid = fill_ack_valid;
    ports.fill_ack_slot = fill_ack_slot;
    ports.fill_ack_spill_valid = fill_ack_spill_valid;
    ports.fill_ack_spill_offset = fill_ack_spill_offset;
    ports.lookup_valid = lookup_valid;
    ports.lookup_slot = lookup_slot;
    ports.lookup_offset = lookup_offset;
    ports.response_valid = response_valid;
    ports.response_hit = response_hit;
    ports.response_vector = response_vector;
    if (scoreboard != null) begin
      scoreboard.sample(next_edge, ports);
    end
    check_directed();

    beat_completed = fill_valid === 1'b1 && fill_ready === 1'b1 && fill_queue.size() > 0;
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      beats_completed++;
      last_completion_edge = next_edge;
    end
    -> cycle_done;
  end

  function automatic logic spills_as_due(input logic [SLOT_BITS-1:0] slot);
    if (fill_ack_spill_valid !== spill_valid_due[slot]) begin
      return 1'b0;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      if (fill_ack_spill_valid[k]
          && fill_ack_spill_offset[OFFSET_BITS * k +: OFFSET_BITS] !== spill_offset_due[slot][OFFSET_BITS * k +: OFFSET_BITS]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Expectations that a test states for itself, beside the model's
  function automatic void check_directed();
    longint lookup_edge;
    lookup_edge = next_edge - 5;
    if (expected_at.exists(lookup_edge)) begin
      if (response_valid !== 1'b1 || response_hit !== expected_at[lookup_edge].hit
          || response_vector !== expected_at[lookup_edge].vector) begin
        bench_error($sformatf("lookup from edge %0d: valid %b hit %b vector %016h, test expects hit %b vector %016h%s",
                              lookup_edge, response_valid, response_hit, response_vector,
                              expected_at[lookup_edge].hit, expected_at[lookup_edge].vector,
                              lookup_case.exists(lookup_edge) ? {" for ", lookup_case[lookup_edge]} : ""));
      end
      expected_at.delete(lookup_edge);
      lookup_case.delete(lookup_edge);
    end
    if (fill_ack_valid === 1'b1) begin
      acknowledged.push_back(fill_ack_slot);
      if (commit_due.exists(fill_ack_slot)) begin
        if (commit_due[fill_ack_slot] != next_edge - 1) begin
          bench_error($sformatf("slot 0x%03h committed at edge %0d, test expects edge %0d",
                                fill_ack_slot, next_edge - 1, commit_due[fill_ack_slot]));
        end
        commit_due.delete(fill_ack_slot);
      end
      if (spill_valid_due.exists(fill_ack_slot)) begin
        if (!spills_as_due(fill_ack_slot)) begin
          bench_error($sformatf("slot 0x%03h spill valid %b offsets %06h, test expects %b %06h%s",
                                fill_ack_slot, fill_ack_spill_valid, fill_ack_spill_offset,
                                spill_valid_due[fill_ack_slot], spill_offset_due[fill_ack_slot],
                                spill_case.exists(fill_ack_slot) ? {" for ", spill_case[fill_ack_slot]} : ""));
        end
        spill_valid_due.delete(fill_ack_slot);
        spill_offset_due.delete(fill_ack_slot);
        spill_case.delete(fill_ack_slot);
      end
    end
    if (silent_at.exists(lookup_edge)) begin
      if (response_valid !== 1'b0) begin
        bench_error($sformatf("response to the lookup from edge %0d, which reset must drop", lookup_edge));
      end
      silent_at.delete(lookup_edge);
    end
  endfunction

  // ===========================================================================
  // Test helpers
  // ===========================================================================

  task automatic cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (!scoreboard.sweep_done() || next_edge <= scoreboard.sweep_done_edge) begin
      cycles(1);
      waited++;
      if (waited > 400) begin
        bench_error("sweep did not end");
        return;
      end
    end
  endtask

  // Reset from the next edge on, for the given number of edges
  task automatic reset_now(input int length);
    reset_first = next_edge + 1;
    reset_last = next_edge + length;
  endtask

  task automatic wait_fill_queue();
    int waited;
    waited = 0;
    while (fill_queue.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        bench_error("beats not accepted");
        return;
      end
    end
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    lookup_auto_percent = 0;
    fill_auto_percent = 0;
    wait_fill_queue();
    while (!scoreboard.idle() || lookup_stream.size() > 0 || lookup_at.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > 600) begin
        bench_error($sformatf("%0d lines never acknowledged", scoreboard.occupancy()));
        return;
      end
    end
    cycles(2);
  endtask

  task automatic send(input beat_t beat);
    fill_queue.push_back(beat);
    if (beat.kind == 1'b0) begin
      lines_sent++;
      last_line[beat.slot] = beat;
    end
  endtask

  // Lookups at every entry of the slot's last line show its vectors whole.
  // Offset 0 is looked up whenever the policy may have taken it as an entry.
  task automatic audit(input logic [SLOT_BITS-1:0] slot);
    beat_t    beat;
    request_t request;
    if (!last_line.exists(slot)) begin
      return;
    end
    beat = last_line[slot];
    request.slot = slot;
    for (int k = 0; k < ENTRIES; k++) begin
      if (beat.entry_valid[k]) begin
        request.offset = beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS];
        lookup_stream.push_back(request);
      end
    end
    if (beat.entry_valid != '1) begin
      request.offset = '0;
      lookup_stream.push_back(request);
    end
  endtask

  task automatic send_config(
    input logic       enable,
    input logic       policy,
    input logic [3:0] limit,
    input logic       entry_fill = 1'b0
  );
    send(make_config(enable, policy, limit, entry_fill));
  endtask

  function automatic void expect_response(input longint at_edge, input logic hit, input logic [LINE_BYTES-1:0] vector);
    response_t response;
    response.hit = hit;
    response.vector = vector;
    expected_at[at_edge] = response;
  endfunction

  function automatic void schedule_lookup(input longint at_edge, input logic [SLOT_BITS-1:0] slot, input int offset);
    request_t request;
    request.slot = slot;
    request.offset = OFFSET_BITS'(offset);
    lookup_at[at_edge] = request;
  endfunction

  // Lookup at the next edge; returns that edge
  task automatic lookup_next(input logic [SLOT_BITS-1:0] slot, input int offset, output longint at_edge);
    at_edge = next_edge + 1;
    schedule_lookup(at_edge, slot, offset);
  endtask

  // Fill a set of slots with random lines and wait for their commits
  task automatic fill_slots(input logic [SLOT_BITS-1:0] slots [$]);
    foreach (slots[i]) begin
      send(make_line(slots[i], 2'(random_word())));
    end
    settle();
  endtask

  task automatic require(input logic condition, input string message);
    if (!condition) begin
      bench_error($sformatf("scenario not reached: %s", message));
    end
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  localparam int WORKLOAD_PHASE  = 300;
  localparam int WORKLOAD_PHASES = 7;
  localparam int WORKLOAD_RAMP   = 16;

  task automatic test_workload();
    int                   lookup_bank;
    int                   line_bank;
    int                   swap_bank;
    longint               first;
    longint               last;
    int                   measured;
    int                   lookups_per_kcycle;
    int                   lines_per_kcycle;
    logic [SLOT_BITS-1:0] filled [BANKS][$];
    logic [SLOT_BITS-1:0] slot;

    lookup_bank = 0;
    line_bank = 1;
    measured = WORKLOAD_PHASE * WORKLOAD_PHASES;
    first = next_edge + 1 + WORKLOAD_RAMP;
    last = first + measured - 1;
    scoreboard.open_window(first, last);

    // Lookups and lines on two banks that swap every phase
    for (int cycle = 0; cycle < WORKLOAD_RAMP + measured; cycle++) begin
      if (cycle > WORKLOAD_RAMP && (cycle - WORKLOAD_RAMP) % WORKLOAD_PHASE == 0) begin
        swap_bank = lookup_bank;
        lookup_bank = line_bank;
        line_bank = swap_bank;
      end
      while (fill_queue.size() < 2) begin
        slot = {8'(random_word()), 2'(line_bank)};
        send(make_line(slot, 2'(random_word())));
        filled[line_bank].push_back(slot);
      end
      // Lookups take their bank, so none aims at a slot in flight
      do begin
        if (filled[lookup_bank].size() > 0 && chance(95)) begin
          slot = filled[lookup_bank][random_below(filled[lookup_bank].size())];
        end else begin
          slot = {8'(random_word()), 2'(lookup_bank)};
        end
      end while (scoreboard.in_flight(slot) || slot_pending(slot));
      lookup_stream.push_back(aimed_request(slot, 90));
      cycles(1);
    end
    settle();

    // Figures
    lookups_per_kcycle = int'(scoreboard.window_lookups * 1000 / measured);
    lines_per_kcycle = int'(scoreboard.window_lines * 1000 / measured);
    $display("FIGURE lookup_latency_cycles %0d", scoreboard.window_latency);
    $display("FIGURE lookups_per_kcycle %0d", lookups_per_kcycle);
    $display("FIGURE lines_per_kcycle %0d", lines_per_kcycle);
    $display("FIGURE offsets_per_cycle %0d", OFFSETS_PER_CYCLE);
    if (scoreboard.window_latency > 5) begin
      bench_error($sformatf("lookup latency %0d cycles, the limit is 5", scoreboard.window_latency));
    end
    if (lookups_per_kcycle < 1000) begin
      bench_error($sformatf("%0d lookups per 1,000 cycles, the goal is 1,000", lookups_per_kcycle));
    end
    if (lines_per_kcycle * LINE_BYTES / OFFSETS_PER_CYCLE < 1000) begin
      bench_error($sformatf("%0d lines per 1,000 cycles at %0d offsets per cycle is below the goal",
                            lines_per_kcycle, OFFSETS_PER_CYCLE));
    end
    require(scoreboard.order_checks > 0, "commit with another line of its bank pending");
  endtask

  // ===========================================================================
  // Line rate while lookups move between banks
  // ===========================================================================

  localparam int LINE_RATE_CYCLES = 1000;

  // Pairs: 20-cycle swaps within banks 0 and 1, then within banks 2 and 3.
  // Follow: lookups move every 30 cycles onto the bank that lines just left.
  function automatic void line_rate_banks(
    input  string pattern,
    input  int    cycle,
    output int    line_bank,
    output int    lookup_bank
  );
    int swapped;
    if (pattern == "pairs") begin
      if (cycle < 200) begin
        swapped = (cycle / 20) % 2;
        line_bank = swapped;
        lookup_bank = 1 - swapped;
      end else begin
        swapped = ((cycle - 200) / 20) % 2;
        line_bank = 2 + swapped;
        lookup_bank = 3 - swapped;
      end
    end else if (cycle % 60 < 30) begin
      line_bank = 0;
      lookup_bank = 1;
    end else begin
      line_bank = 2;
      lookup_bank = 0;
    end
  endfunction

  task automatic test_line_rate(input string pattern);
    longint               first;
    longint               accepted;
    longint               lines;
    int                   low_cycles;
    int                   line_bank;
    int                   lookup_bank;
    longint               multiple_before;
    longint               held_before;
    logic [SLOT_BITS-1:0] slot;

    settle();
    require(scoreboard.occupancy() == 0, "empty write queue at the start");
    multiple_before = scoreboard.choices[2] + scoreboard.choices[3];
    held_before = scoreboard.held_heads;
    first = next_edge + 1;
    accepted = beats_completed;
    low_cycles = 0;

    // A line offered and a lookup out of flight in every cycle
    for (int cycle = 0; cycle < LINE_RATE_CYCLES; cycle++) begin
      line_rate_banks(pattern, cycle, line_bank, lookup_bank);
      offer_at[first + cycle] = make_line({8'(random_word()), 2'(line_bank)}, 2'(random_word()));
      do begin
        slot = {8'(random_word()), 2'(lookup_bank)};
      end while (scoreboard.in_flight(slot));
      schedule_lookup(first + cycle, slot, random_below(LINE_BYTES));
      cycles(1);
      if (last_completion_edge != first + cycle) begin
        low_cycles++;
      end
    end
    lines = beats_completed - accepted;
    settle();

    $display("line rate %s: %0d lines in %0d cycles, fill_ready low in %0d, max queue %0d, cycles with 2 or 3 chosen %0d, held heads %0d",
             pattern, lines, LINE_RATE_CYCLES, low_cycles, scoreboard.max_occupancy,
             scoreboard.choices[2] + scoreboard.choices[3] - multiple_before,
             scoreboard.held_heads - held_before);
    if (lines != LINE_RATE_CYCLES / LINE_BEATS) begin
      bench_error($sformatf("%0d lines accepted in %0d cycles at %0d offsets per cycle, expected %0d",
                            lines, LINE_RATE_CYCLES, OFFSETS_PER_CYCLE, LINE_RATE_CYCLES / LINE_BEATS));
    end
    if (LINE_BEATS == 1 && low_cycles > 0) begin
      bench_error($sformatf("fill_ready low in %0d of %0d cycles", low_cycles, LINE_RATE_CYCLES));
    end
    require(scoreboard.choices[2] + scoreboard.choices[3] > multiple_before, "two or more lines chosen in a cycle");
    require(scoreboard.held_heads > held_before, "a ready line held by a lookup");
  endtask

  // ===========================================================================
  // Random lines, entries, policy and prefix limits
  // ===========================================================================

  // Entry fill of the random run's packets: drawn, or held at 0 or 1
  int entry_fill_held = -1;

  function automatic logic draw_entry_fill();
    return (entry_fill_held < 0) ? chance(50) : 1'(entry_fill_held);
  endfunction

  task automatic test_random();
    logic [SLOT_BITS-1:0] pool [$];
    logic [SLOT_BITS-1:0] slot;
    int                   limit;
    longint               policy_mixed;
    longint               held_clear;

    limit = random_below(16);
    send_config(1'b1, chance(50), 4'(limit), draw_entry_fill());

    // Lines to distinct slots, each looked up at all its entries
    acknowledged.delete();
    for (int cycle = 0; cycle < 2400; cycle++) begin
      if (fill_queue.size() < 2 && lookup_stream.size() < 12 && chance(90)) begin
        if (chance(3)) begin
          limit = (limit + 1) % 16;
          send_config(chance(90), chance(50), 4'(limit), draw_entry_fill());
        end else begin
          send(make_line(SLOT_BITS'(lines_sent * 379), 2'(random_word())));
        end
      end
      while (acknowledged.size() > 0) begin
        audit(acknowledged.pop_front());
      end
      cycles(1);
    end
    settle();
    send_config(1'b1, 1'b0, 4'(limit), draw_entry_fill());

    // Few slots, so that refills and lookups of slots in flight are common
    for (int i = 0; i < 24; i++) begin
      pool.push_back(SLOT_BITS'(random_word()));
    end
    for (int cycle = 0; cycle < 800; cycle++) begin
      if (fill_queue.size() < 2 && chance(80)) begin
        if (chance(4)) begin
          limit = (limit + 1) % 16;
          send_config(chance(85), chance(50), 4'(limit), draw_entry_fill());
        end else begin
          slot = chance(90) ? pool[random_below(pool.size())] : SLOT_BITS'(random_word());
          send(make_line(slot, 2'(random_word())));
        end
      end
      if (chance(85)) begin
        slot = chance(85) ? pool[random_below(pool.size())] : SLOT_BITS'(random_word());
        lookup_stream.push_back(aimed_request(slot, 75));
      end
      cycles(1);
    end
    settle();

    // Near branches with a 66 prefix in 64-bit mode at every opcode offset.
    // Their displacement stays four bytes, so one decoder that shortens it
    // moves every later start of the chain from offset 0.
    send_config(1'b1, 1'b0, 4'd14, draw_entry_fill());
    acknowledged.delete();
    for (int position = 1; position + 4 < LINE_BYTES; position++) begin
      foreach (NEAR_BRANCHES[b]) begin
        beat_t branch_line;
        branch_line.kind = 1'b0;
        branch_line.slot = SLOT_BITS'(lines_sent * 379);
        branch_line.mode = MODE_64;
        branch_line.entry_valid = 4'b0001;
        branch_line.entry_offset = '0;
        for (int i = 0; i < LINE_BYTES; i++) begin
          branch_line.data[8 * i +: 8] = 8'h90;
        end
        branch_line.data[8 * (position - 1) +: 8] = 8'h66;
        branch_line.data[8 * position +: 8] = NEAR_BRANCHES[b];
        for (int i = 1; i <= 4; i++) begin
          branch_line.data[8 * (position + i) +: 8] = 8'(random_word());
        end
        send(branch_line);
      end
      while (fill_queue.size() > 1 || lookup_stream.size() > 8) begin
        while (acknowledged.size() > 0) begin
          audit(acknowledged.pop_front());
        end
        cycles(1);
      end
    end
    settle();
    while (acknowledged.size() > 0) begin
      audit(acknowledged.pop_front());
    end
    settle();
    require(scoreboard.policy_lines > 0, "line under policy 1 with no entry");
    require(scoreboard.fill_lines > 0, "entry taken by entry fill beside a valid entry");
    for (int k = 0; k < ENTRIES; k++) begin
      require(scoreboard.taken_lines[k] > 0, $sformatf("offset 0 taken as entry %0d", k));
    end
    policy_mixed = 0;
    held_clear = 0;
    for (int pattern = 0; pattern < (1 << ENTRIES); pattern++) begin
      if (pattern != 0 && pattern != (1 << ENTRIES) - 1) begin
        policy_mixed += scoreboard.entry_cases[2][pattern];
      end
      held_clear += scoreboard.entry_cases[0][pattern] + scoreboard.entry_cases[2][pattern];
    end
    if (entry_fill_held == 1) begin
      require(held_clear == 0, $sformatf("every line with entry fill set, %0d lines had it clear", held_clear));
    end else begin
      require(policy_mixed > 0, "line with valid and invalid entries under policy 1 without entry fill");
    end
    require(scoreboard.limits_used == '1, "every prefix limit");
    require(scoreboard.misses_disabled > 0, "lookup with the enable clear");
    for (int mode = 0; mode < 4; mode++) begin
      require(scoreboard.mode_lines[mode] > 0, $sformatf("line in mode %0d", mode));
    end
    for (int pattern = 0; pattern < (1 << ENTRIES); pattern++) begin
      require(scoreboard.entry_patterns[pattern] > 0, $sformatf("entry valids %b", 4'(pattern)));
    end
    require(scoreboard.order_checks > 0, "commit with another line of its bank pending");
  endtask

  // ===========================================================================
  // Entry fill
  // ===========================================================================

  typedef struct {
    beat_t beat;
    int    lead;
    logic  policy;
    logic  entry_fill;
  } step_line_t;

  localparam logic [7:0] STEP_OPCODE = 8'h6B;

  step_line_t step_lines [logic [SLOT_BITS-1:0]];

  // A lead instruction of one or two bytes (90, or 04 ib), then 6B /r ib
  // with ModRM 6B, four bytes long at every offset in every mode. Chains from
  // offsets past the lead step by four and are disjoint by residue, and the
  // chain from offset 0 joins the lead's residue. Entry offsets, valid or
  // not, avoid that residue, so a wrong entry changes a vector or a spill.
  function automatic step_line_t make_step_line(
    input logic [SLOT_BITS-1:0] slot,
    input int                   lead,
    input logic [ENTRIES-1:0]   entry_valid,
    input logic                 policy,
    input logic                 entry_fill
  );
    step_line_t line;
    int         residues [$];
    int         first;

    line.lead = lead;
    line.policy = policy;
    line.entry_fill = entry_fill;
    line.beat.kind = 1'b0;
    line.beat.slot = slot;
    line.beat.mode = 2'(random_word());
    line.beat.entry_valid = entry_valid;
    for (int i = 0; i < LINE_BYTES; i++) begin
      line.beat.data[8 * i +: 8] = STEP_OPCODE;
    end
    if (lead == 1) begin
      line.beat.data[7:0] = 8'h90;
    end else begin
      line.beat.data[15:0] = 16'h1104;
    end

    for (int residue = 0; residue < 4; residue++) begin
      if (residue != lead % 4) begin
        residues.push_back(residue);
      end
    end
    first = random_below(residues.size());
    for (int k = 0; k < ENTRIES; k++) begin
      line.beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS] =
        OFFSET_BITS'(4 + 4 * random_below(14) + residues[(first + k) % residues.size()]);
    end
    return line;
  endfunction

  function automatic int step_offset(input step_line_t line, input int k);
    return int'(line.beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS]);
  endfunction

  function automatic logic [LINE_BYTES-1:0] step_chain(input int lead, input int from);
    logic [LINE_BYTES-1:0] bits;
    bits = '0;
    if (from == 0) begin
      bits[0] = 1'b1;
      from = lead;
    end
    for (int i = from; i < LINE_BYTES; i += 4) begin
      bits[i] = 1'b1;
    end
    return bits;
  endfunction

  // A chain ends at 60 plus its residue. From 63 the ModRM lies outside the
  // line, so that chain has no spill (-1).
  function automatic int step_spill(input int lead, input int from);
    int residue;
    residue = ((from == 0) ? lead : from) % 4;
    return (residue == 3) ? -1 : residue;
  endfunction

  // The entry that offset 0 takes, by the entries table of the interface
  // specification, or -1
  function automatic int step_taken(input step_line_t line);
    if (line.policy && line.entry_fill) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (!line.beat.entry_valid[k]) begin
          return k;
        end
      end
      return -1;
    end
    return (line.policy && line.beat.entry_valid == '0) ? 0 : -1;
  endfunction

  function automatic int step_start(input step_line_t line, input int k);
    if (k == step_taken(line)) begin
      return 0;
    end
    return line.beat.entry_valid[k] ? step_offset(line, k) : -1;
  endfunction

  function automatic vectors_t step_vectors(input step_line_t line);
    vectors_t vectors;
    for (int k = 0; k < ENTRIES; k++) begin
      vectors[k] = (step_start(line, k) < 0) ? '0 : step_chain(line.lead, step_start(line, k));
    end
    return vectors;
  endfunction

  // Packet whose ignored bit 3 is the inverse of entry fill
  function automatic beat_t fill_packet(input logic enable, input logic policy, input logic entry_fill);
    beat_t beat;
    beat = make_config(enable, policy, 4'd14, entry_fill);
    beat.data[3] = !entry_fill;
    return beat;
  endfunction

  function automatic void expect_step_acknowledge(input step_line_t line);
    logic [ENTRIES-1:0]             valid;
    logic [ENTRIES*OFFSET_BITS-1:0] offsets;
    int                             spill;
    valid = '0;
    offsets = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (step_start(line, k) >= 0) begin
        spill = step_spill(line.lead, step_start(line, k));
        if (spill >= 0) begin
          valid[k] = 1'b1;
          offsets[OFFSET_BITS * k +: OFFSET_BITS] = OFFSET_BITS'(spill);
        end
      end
    end
    spill_valid_due[line.beat.slot] = valid;
    spill_offset_due[line.beat.slot] = offsets;
    step_lines[line.beat.slot] = line;
  endfunction

  // Lookups at offset 0, at a start that only the chain from offset 0 holds,
  // and at each entry's offset field, valid or not
  task automatic look_up_step_line(input step_line_t line);
    vectors_t  vectors;
    response_t response;
    int        targets [$];
    longint    at_edge;
    vectors = step_vectors(line);
    targets.push_back(0);
    targets.push_back(line.lead + 4 * random_below(15));
    for (int k = 0; k < ENTRIES; k++) begin
      targets.push_back(step_offset(line, k));
    end
    foreach (targets[i]) begin
      at_edge = next_edge + 1 + i;
      schedule_lookup(at_edge, line.beat.slot, targets[i]);
      response = pick_vector(vectors, targets[i]);
      expect_response(at_edge, response.hit, response.vector);
    end
    cycles(targets.size());
  endtask

  task automatic send_step_lines(input step_line_t lines [$]);
    foreach (lines[i]) begin
      expect_step_acknowledge(lines[i]);
      send(lines[i].beat);
    end
    settle();
    foreach (lines[i]) begin
      look_up_step_line(lines[i]);
    end
    settle();
  endtask

  // Lines under the reset configuration take no entry. A packet that sets the
  // policy with entry fill clear gives release 1.3's entries, offset 0 only
  // for a line with no valid entry.
  task automatic check_release_13(input int base);
    step_line_t lines [$];
    int         patterns [5];
    patterns = '{0, 1, 6, 11, 14};
    foreach (patterns[i]) begin
      lines.push_back(make_step_line(SLOT_BITS'(base + i), 1 + i % 2, 4'(patterns[i]), 1'b0, 1'b0));
    end
    send_step_lines(lines);
    send(fill_packet(1'b1, 1'b1, 1'b0));
    lines.delete();
    foreach (patterns[i]) begin
      lines.push_back(make_step_line(SLOT_BITS'(base + 8 + i), 2 - i % 2, 4'(patterns[i]), 1'b1, 1'b0));
    end
    send_step_lines(lines);
  endtask

  task automatic test_entry_fill();
    step_line_t           lines [$];
    step_line_t           earlier;
    step_line_t           later;
    logic                 policy;
    logic                 entry_fill;
    longint               packet_edge;
    logic [SLOT_BITS-1:0] hit_slot;
    response_t            response;
    logic [3:0]           changes [4];
    logic [3:0]           change;
    int                   change_patterns [4];

    // Reset configuration and the policy alone
    check_release_13(64);

    // Every entry pattern under each setting of policy and entry fill
    for (int setting = 0; setting < 4; setting++) begin
      policy = 1'(setting >> 1);
      entry_fill = 1'(setting);
      send(fill_packet(1'b1, policy, entry_fill));
      lines.delete();
      for (int pattern = 0; pattern < (1 << ENTRIES); pattern++) begin
        lines.push_back(make_step_line(SLOT_BITS'(256 + 16 * setting + pattern), 1 + (pattern + setting) % 2,
                                       4'(pattern), policy, entry_fill));
      end
      send_step_lines(lines);
    end

    // A packet between two lines back to back, with a lookup at the packet's
    // edge of a slot that hits only through its taken entry. Each change is
    // {old policy, old entry fill, new policy, new entry fill}, and the
    // last one also clears the enable.
    changes = '{4'b1011, 4'b1110, 4'b1101, 4'b0111};
    change_patterns = '{5, 3, 1, 7};
    hit_slot = SLOT_BITS'(256 + 16 * 3 + 1);
    foreach (changes[i]) begin
      change = changes[i];
      send(fill_packet(1'b1, change[3], change[2]));
      settle();
      earlier = make_step_line(SLOT_BITS'(384 + 2 * i), 1 + i % 2, 4'(change_patterns[i]), change[3], change[2]);
      later = make_step_line(SLOT_BITS'(385 + 2 * i), 1 + i % 2, 4'(change_patterns[i]), change[1], change[0]);
      later.beat.mode = earlier.beat.mode;
      later.beat.data = earlier.beat.data;
      later.beat.entry_offset = earlier.beat.entry_offset;
      expect_step_acknowledge(earlier);
      expect_step_acknowledge(later);
      packet_edge = next_edge + 1 + LINE_BEATS;
      send(earlier.beat);
      send(fill_packet(i != 3, change[1], change[0]));
      send(later.beat);
      schedule_lookup(packet_edge, hit_slot, 0);
      response = (i != 3) ? pick_vector(step_vectors(step_lines[hit_slot]), 0) : '0;
      expect_response(packet_edge, response.hit, response.vector);
      cycles(LINE_BEATS + 2);
      require(scoreboard.last_config_edge == packet_edge && last_completion_edge == packet_edge + 1,
              $sformatf("packet at edge %0d between two lines back to back", packet_edge));
      settle();
      if (i == 3) begin
        send(fill_packet(1'b1, change[1], change[0]));
        settle();
      end
      look_up_step_line(earlier);
      look_up_step_line(later);
      settle();
    end

    // Reset with entry fill set
    send(fill_packet(1'b1, 1'b1, 1'b1));
    lines.delete();
    lines.push_back(make_step_line(10'd480, 1, 4'b1011, 1'b1, 1'b1));
    send_step_lines(lines);
    reset_now(RESET_MIN_CYCLES);
    cycles(RESET_MIN_CYCLES + 1);
    wait_sweep();
    check_release_13(96);

    // Targeted outcomes
    for (int setting = 0; setting < 4; setting++) begin
      for (int pattern = 0; pattern < (1 << ENTRIES); pattern++) begin
        require(scoreboard.entry_cases[setting][pattern] > 0,
                $sformatf("line with policy %0d, entry fill %0d and entry valids %b",
                          setting >> 1, setting & 1, 4'(pattern)));
      end
    end
    for (int k = 0; k < ENTRIES; k++) begin
      require(scoreboard.taken_lines[k] > 0, $sformatf("offset 0 taken as entry %0d", k));
      require(scoreboard.taken_spills[k] > 0, $sformatf("nonzero spill of the taken entry %0d", k));
      require(scoreboard.taken_hits[k] > 0, $sformatf("hit only through the taken entry %0d", k));
    end
    require(scoreboard.fill_lines > 0, "entry taken by entry fill beside a valid entry");
    require(scoreboard.setting_changes >= 4, "policy or entry fill changed between two lines in flight");
    require(scoreboard.resets >= 2, "reset with entry fill set");
    require(spill_valid_due.size() == 0, "acknowledge of every line of the run");
    require(expected_at.size() == 0, "response to every lookup of the run");
  endtask

  // ===========================================================================
  // Refill with disjoint vectors
  // ===========================================================================

  task automatic test_refill();
    logic [SLOT_BITS-1:0] slots [6];
    longint                 at_edge;

    slots = '{10'd4, 10'd5, 10'd6, 10'd7, 10'd1023, 10'd1020};
    foreach (slots[i]) begin
      // Old line: starts at even offsets
      send(make_pair_line(slots[i], 1'b0, '1));
      settle();
      lookup_next(slots[i], 2, at_edge);
      expect_response(at_edge, 1'b1, pair_vector(1'b0, 2));
      cycles(1);

      // New line: starts at odd offsets only
      send(make_pair_line(slots[i], 1'b1, '1));
      settle();
      lookup_next(slots[i], 2, at_edge);
      expect_response(at_edge, 1'b0, '0);
      cycles(1);
      lookup_next(slots[i], 0, at_edge);
      expect_response(at_edge, 1'b0, '0);
      cycles(1);
      lookup_next(slots[i], 3, at_edge);
      expect_response(at_edge, 1'b1, pair_vector(1'b1, 3));
      cycles(1);

      // Refill with no entry clears all four vectors
      send(make_pair_line(slots[i], 1'b0, '0));
      settle();
      lookup_next(slots[i], 3, at_edge);
      expect_response(at_edge, 1'b0, '0);
      cycles(1);
    end

    // Two lines for one slot back to back, looked up every cycle
    send(make_pair_line(10'd9, 1'b0, 4'b0001));
    send(make_pair_line(10'd9, 1'b1, 4'b0010));
    for (int cycle = 0; cycle < 24; cycle++) begin
      lookup_stream.push_back('{slot: 10'd9, offset: OFFSET_BITS'(cycle % 4)});
      cycles(1);
    end
    settle();
    lookup_next(10'd9, 2, at_edge);
    expect_response(at_edge, 1'b0, '0);
    cycles(1);
    lookup_next(10'd9, 3, at_edge);
    expect_response(at_edge, 1'b1, pair_vector(1'b1, 3));
    settle();
  endtask

  // ===========================================================================
  // Sweep and the reset boundary
  // ===========================================================================

  task automatic test_sweep();
    logic [SLOT_BITS-1:0] filled [$];
    logic [SLOT_BITS-1:0] slot;
    request_t             request;
    longint               release_edge;
    longint               sweep_edge;
    int                   rows [7];

    // Startup: lookups in every cycle from the first reset edge to past S
    lookup_auto_percent = 100;
    lookup_auto_hit = 0;
    while (scoreboard.release_edge < 0) begin
      cycles(1);
    end
    release_edge = scoreboard.release_edge;
    expect_response(release_edge, 1'b0, '0);
    wait_sweep();
    sweep_edge = scoreboard.sweep_done_edge;
    require(scoreboard.misses_in_sweep >= sweep_edge - release_edge, "lookup in every cycle of the sweep");
    cycles(4);
    lookup_auto_percent = 0;
    settle();

    // Rows at both ends of every bank
    rows = '{0, 1, 2, 127, 128, 254, 255};
    foreach (rows[r]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        slot = {8'(rows[r]), 2'(bank)};
        filled.push_back(slot);
        send(make_pair_line(slot, 1'(bank), '1));
      end
    end
    settle();

    // Reset in mid-traffic with beats held at the port through the sweep
    lookup_pool = filled;
    lookup_auto_percent = 100;
    lookup_auto_hit = 90;
    for (int i = 0; i < 6; i++) begin
      send(make_line(filled[i], 2'(random_word())));
    end
    cycles(3);
    reset_now(RESET_MIN_CYCLES);
    for (int i = 0; i < 4; i++) begin
      send(make_line(filled[i], 2'(random_word())));
    end
    cycles(RESET_MIN_CYCLES + 1);
    release_edge = scoreboard.release_edge;
    expect_response(release_edge, 1'b0, '0);
    wait_sweep();
    require(last_completion_edge == scoreboard.sweep_done_edge + 1, "beat in the first cycle after the sweep");

    // The swept store: every earlier line is gone
    lookup_auto_percent = 0;
    foreach (filled[i]) begin
      request.slot = filled[i];
      request.offset = OFFSET_BITS'(2 + filled[i][0]);
      lookup_stream.push_back(request);
    end
    settle();
    cycles(4);

    // Reset again part way through a sweep
    lookup_auto_percent = 100;
    lookup_auto_hit = 0;
    reset_now(RESET_MIN_CYCLES);
    cycles(RESET_MIN_CYCLES + 100);
    reset_now(RESET_MIN_CYCLES);
    cycles(RESET_MIN_CYCLES + 1);
    wait_sweep();
    cycles(4);
    lookup_auto_percent = 0;
    settle();
  endtask

  // ===========================================================================
  // Reset with a full queue and a changed configuration
  // ===========================================================================

  task automatic test_reset_full();
    logic [SLOT_BITS-1:0] held [$];
    logic [SLOT_BITS-1:0] slot;

    // Lines of bank 0 that lookups can hit
    for (int row = 0; row < 12; row++) begin
      held.push_back({8'(row), 2'd0});
    end
    fill_slots(held);

    // Lookups hold bank 0 while its lines fill the queue
    send_config(1'b1, 1'b1, 4'd3);
    lookup_pool = held;
    lookup_auto_hit = 100;
    lookup_auto_percent = 100;
    for (int i = 0; i < QUEUE_ENTRIES - 1; i++) begin
      send(make_line({8'(100 + i), 2'd0}, 2'(random_word())));
    end
    send_config(1'b0, 1'b1, 4'd3);
    send(make_line(10'd1000, 2'(random_word())));
    while (!(fill_queue.size() == 1 && beat_completed)) begin
      cycles(1);
    end
    require(scoreboard.occupancy() == QUEUE_ENTRIES, "full queue at the reset");

    // Minimum reset from the edge after the last line
    reset_now(RESET_MIN_CYCLES);
    lookup_auto_hit = 80;
    cycles(RESET_MIN_CYCLES);
    wait_sweep();

    // Reset values: enable 1, policy 0, prefix limit 14
    for (int i = 0; i < 8; i++) begin
      slot = {8'(200 + i), 2'(i)};
      send(make_line(slot, 2'(random_word())));
    end
    send(make_pair_line(10'd16, 1'b0, '0));
    settle();
    lookup_pool = '{10'd16};
    for (int i = 0; i < 8; i++) begin
      lookup_pool.push_back({8'(200 + i), 2'(i)});
    end
    lookup_auto_percent = 100;
    cycles(60);
    lookup_auto_percent = 0;
    settle();
    require(scoreboard.hits > 0, "hit after the reset");
  endtask

  // ===========================================================================
  // Reset in each cycle of a fill handshake and of a lookup
  // ===========================================================================

  task automatic test_reset_ports();
    int                   offsets [9];
    logic [SLOT_BITS-1:0] slot;
    longint               handshake_edge;
    longint               first_low;
    beat_t                beat;

    offsets = '{-1, 0, 1, 2, 3, 4, 5, 8, 9};
    foreach (offsets[i]) begin
      // Background traffic on other slots
      fill_pool = '{10'd64, 10'd65, 10'd66, 10'd67};
      lookup_pool = fill_pool;
      fill_auto_percent = 60;
      lookup_auto_percent = 70;
      cycles(20);
      fill_auto_percent = 0;
      wait_fill_queue();
      lookup_auto_percent = 0;

      // One line and one lookup of its slot at the same edge
      slot = SLOT_BITS'(300 + i);
      beat = make_line(slot, 2'(random_word()));
      handshake_edge = next_edge + 3;
      first_low = handshake_edge + offsets[i];
      reset_first = first_low;
      reset_last = first_low + RESET_MIN_CYCLES - 1;
      schedule_lookup(handshake_edge, slot, 0);
      if (offsets[i] <= 4) begin
        silent_at[handshake_edge] = 1'b1;
      end
      cycles(2);
      send(beat);
      while (next_edge < reset_last) begin
        cycles(1);
      end
      if (offsets[i] >= 0) begin
        require(last_completion_edge == handshake_edge, $sformatf("handshake at edge %0d", handshake_edge));
      end

      // Access in the first cycle after the reset
      schedule_lookup(reset_last + 1, slot, 0);
      expect_response(reset_last + 1, 1'b0, '0);
      wait_sweep();
      if (offsets[i] < 0) begin
        require(last_completion_edge == scoreboard.sweep_done_edge + 1, "held beat taken after the sweep");
      end
      settle();
    end
  endtask

  // ===========================================================================
  // Line stream to one bank, lookups of slots in flight
  // ===========================================================================

  task automatic test_hazards();
    logic [SLOT_BITS-1:0] slot;
    logic [SLOT_BITS-1:0] pool [$];
    longint               start_edge;
    longint               completion;
    longint               commit;
    longint               lookup_edge;
    int                   accepted;
    int                   near [10];

    // Lines of bank 0 that lookups can hit
    for (int row = 0; row < 8; row++) begin
      pool.push_back({8'(row), 2'd0});
    end
    fill_slots(pool);

    // Stream of 64 lines to bank 2 while lookups take bank 0 every cycle
    lookup_pool = pool;
    lookup_auto_hit = 90;
    lookup_auto_percent = 100;
    start_edge = next_edge + 1;
    accepted = int'(beats_completed);
    for (int i = 0; i < 64; i++) begin
      send(make_line({8'(random_below(16)), 2'd2}, 2'(random_word())));
    end

    // Lookups hold bank 2 for six cycles, so that its lines wait together.
    // At 64 offsets the queue then keeps six more lines until the stream
    // ends, so a second hold would fill it.
    cycles(16);
    for (int cycle = 0; cycle < 6; cycle++) begin
      lookup_stream.push_back('{slot: {8'(200 + cycle), 2'd2}, offset: OFFSET_BITS'(cycle)});
    end
    wait_fill_queue();
    require(int'(beats_completed) - accepted == 64 && last_completion_edge - start_edge == 63 * LINE_BEATS,
            "64 lines to one bank at the full line rate");
    lookup_auto_percent = 0;
    settle();

    // Repeated lookups of a slot in flight until its acknowledge
    for (int trial = 0; trial < 3; trial++) begin
      slot = {8'(40 + trial), 2'(trial)};
      if (trial == 2) begin
        send(make_line({8'(50), 2'(trial)}, MODE_64));
      end
      send(make_pair_line(slot, 1'(trial), '1));
      if (trial == 1) begin
        send(make_pair_line(slot, 1'b0, '1));
      end
      for (int cycle = 0; cycle < 20; cycle++) begin
        lookup_stream.push_back('{slot: slot, offset: OFFSET_BITS'(trial + 2 * (cycle % 3))});
        cycles(1);
      end
      settle();
    end

    // Lookups in the cycles around a fill's completion and its commit
    near = '{-2, -1, 0, 1, 2, 6, 7, 8, 9, 10};
    foreach (near[i]) begin
      slot = SLOT_BITS'(500 + i);
      send(make_pair_line(slot, 1'b0, '1));
      settle();
      completion = next_edge + 3;
      commit = completion + COMMIT_DELAY;
      lookup_edge = completion + near[i];
      if (lookup_edge < completion) begin
        schedule_lookup(lookup_edge, slot, 4);
        expect_response(lookup_edge, 1'b1, pair_vector(1'b0, 4));
      end else if (lookup_edge < commit) begin
        schedule_lookup(lookup_edge, slot, 5);
        expect_response(lookup_edge, 1'b0, '0);
      end else begin
        schedule_lookup(lookup_edge, slot, 5);
        expect_response(lookup_edge, 1'b1, pair_vector(1'b1, 5));
      end
      cycles(2);
      send(make_pair_line(slot, 1'b1, '1));
      cycles(2);
      require(last_completion_edge == completion, $sformatf("line completes at edge %0d", completion));
      settle();
    end
    require(scoreboard.order_checks > 0, "commit with another line of its bank pending");
    test_deep_queue();
  endtask

  // ===========================================================================
  // Deep queue under moving bank holds
  // ===========================================================================

  localparam int DEEP_CYCLES    = 4800;
  localparam int DEEP_OCCUPANCY = 11;
  localparam int DEEP_HOLD      = 12 * LINE_BEATS * LINE_BEATS;

  // A line is offered in every cycle while lookups hold a random bank, or
  // none, for 1 to 12 cycles. Over half the lines go to the held bank, so they
  // pile up and the queue stays 11 to 16 deep. Entries then free out of age
  // order, and a release meets ready lines of other banks and several chosen
  // lines awaiting commit. At 32 offsets lines arrive at half the rate, so
  // holds last up to 48 cycles.
  task automatic test_deep_queue();
    int                   hold_bank;
    int                   hold_left;
    int                   line_bank;
    int                   row;
    int                   offset;
    int                   deep_cycles;
    longint               multiple_before;
    longint               held_before;
    logic [SLOT_BITS-1:0] slot;

    settle();
    multiple_before = scoreboard.choices[2] + scoreboard.choices[3];
    held_before = scoreboard.held_heads;
    deep_cycles = 0;
    hold_bank = BANKS;
    hold_left = 0;
    for (int cycle = 0; cycle < DEEP_CYCLES; cycle++) begin
      if (hold_left == 0) begin
        hold_bank = random_below(BANKS + 1);
        hold_left = 1 + random_below(DEEP_HOLD);
      end
      hold_left--;

      // Lookup out of flight on the held bank
      if (hold_bank < BANKS) begin
        do begin
          row = random_below(256);
          slot = {8'(row), 2'(hold_bank)};
        end while (scoreboard.in_flight(slot));
        offset = random_below(LINE_BYTES);
        lookup_stream.push_back('{slot: slot, offset: OFFSET_BITS'(offset)});
      end

      // Next line
      if (fill_queue.size() < 2) begin
        line_bank = random_below(BANKS);
        if (hold_bank < BANKS && chance(50)) begin
          line_bank = hold_bank;
        end
        row = random_below(256);
        send(make_line({8'(row), 2'(line_bank)}, 2'(random_word())));
      end

      cycles(1);
      if (scoreboard.occupancy() >= DEEP_OCCUPANCY) begin
        deep_cycles++;
      end
    end
    settle();

    $display("deep queue: %0d of %0d cycles with %0d or more lines in flight, max queue %0d, cycles with 2 or 3 chosen %0d, held heads %0d",
             deep_cycles, DEEP_CYCLES, DEEP_OCCUPANCY, scoreboard.max_occupancy,
             scoreboard.choices[2] + scoreboard.choices[3] - multiple_before,
             scoreboard.held_heads - held_before);
    require(deep_cycles >= DEEP_CYCLES / 3, "11 or more lines in flight for a third of the phase");
    require(scoreboard.choices[2] + scoreboard.choices[3] > multiple_before, "two or more lines chosen in a cycle");
    require(scoreboard.held_heads > held_before, "a ready line held by a lookup");
  endtask

  // ===========================================================================
  // Queue full, configuration changes and lookups at a packet's edge
  // ===========================================================================

  task automatic test_backpressure();
    logic [SLOT_BITS-1:0] pool [$];
    logic [SLOT_BITS-1:0] slot;
    int                   low_before;
    logic                 enable;
    logic [SLOT_BITS-1:0] queued [$];
    logic [SLOT_BITS-1:0] held [$];
    int                   blocked;
    beat_t                beat;

    // Lines in every bank that lookups can hit
    for (int row = 0; row < 8; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        pool.push_back({8'(row), 2'(bank)});
      end
    end
    fill_slots(pool);

    // Lookups hold one bank while its lines queue up, with some lookups of
    // the queued slots, then every queued line is looked up at all its entries
    low_before = int'(scoreboard.ready_low_cycles);
    for (int round = 0; round < 6; round++) begin
      blocked = round % BANKS;
      held.delete();
      foreach (pool[i]) begin
        if (int'(pool[i][BANK_BITS-1:0]) == blocked) begin
          held.push_back(pool[i]);
        end
      end
      queued.delete();
      for (int i = 0; i < 40; i++) begin
        slot = {8'(100 + 40 * round + i), 2'(blocked)};
        if (i % (3 + round % 2) == 2) begin
          slot[BANK_BITS-1:0] = 2'(blocked + 1 + round % 3);
        end
        beat = make_line(slot, 2'(random_word()));
        beat.entry_valid = '1;
        send(beat);
        queued.push_back(slot);
      end
      for (int cycle = 0; cycle < 70; cycle++) begin
        if (chance(80)) begin
          lookup_stream.push_back(aimed_request(held[random_below(held.size())], 90));
        end else begin
          slot = queued[random_below(queued.size())];
          lookup_stream.push_back('{slot: slot, offset: last_line[slot].entry_offset[OFFSET_BITS-1:0]});
        end
        cycles(1);
      end
      settle();
      foreach (queued[i]) begin
        audit(queued[i]);
      end
      settle();
    end
    require(scoreboard.max_occupancy == QUEUE_ENTRIES, "queue full");
    require(int'(scoreboard.ready_low_cycles) > low_before + 20, "fill_ready low while full");

    // Configuration packets between lines in flight
    fill_pool = pool;
    for (int i = 0; i < 20; i++) begin
      fill_pool.push_back(SLOT_BITS'(random_word()));
    end
    lookup_pool = fill_pool;
    lookup_auto_hit = 90;
    lookup_auto_percent = 100;
    enable = 1'b1;
    for (int i = 0; i < 40; i++) begin
      for (int j = 0; j < 1 + random_below(4); j++) begin
        send(make_line(pool_slot(fill_pool), 2'(random_word())));
      end
      if (i % 4 == 3) begin
        enable = !enable;
      end
      send_config(enable, 1'(i), 4'(i % 16));
    end
    wait_fill_queue();
    send_config(1'b1, 1'b0, 4'd14);
    lookup_auto_percent = 0;
    settle();
    require(scoreboard.misses_disabled > 0, "lookup with the enable clear");
  endtask

  // ===========================================================================
  // Decode corpus
  // ===========================================================================

  localparam string CORPUS = "tests/cases/decode_lines.txt";

  task automatic test_corpus();
    int                    file;
    string                 text;
    int                    mode;
    int                    entry;
    logic [LINE_BITS-1:0]  data;
    logic [LINE_BYTES-1:0] vector;
    int                    spill_valid;
    int                    spill;
    beat_t                 beat;
    line_result_t          model;
    logic [SLOT_BITS-1:0]  slot;
    beat_t                 lines [$];
    logic [LINE_BYTES-1:0] vectors [$];
    int                    entries [$];
    int                    looked_up;
    int                    mismatches;

    // Read every line
    file = $fopen(CORPUS, "r");
    if (file == 0) begin
      bench_error($sformatf("cannot read %s", CORPUS));
      return;
    end
    mismatches = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(text, "%d %d %h %h %d %d", mode, entry, data, vector, spill_valid, spill) != 6) begin
        bench_error($sformatf("unparsed corpus line: %s", text));
        continue;
      end
      slot = SLOT_BITS'(lines.size());
      beat.kind = 1'b0;
      beat.slot = slot;
      beat.mode = 2'(mode);
      beat.entry_valid = 4'b0001;
      beat.entry_offset = (ENTRIES * OFFSET_BITS)'(entry);
      beat.data = data;
      lines.push_back(beat);
      vectors.push_back(vector);
      entries.push_back(entry);
      spill_valid_due[slot] = ENTRIES'(spill_valid);
      spill_offset_due[slot] = (ENTRIES * OFFSET_BITS)'(spill_valid != 0 ? spill : 0);

      // The corpus is the reference for the model too
      model = resolve_line(data, 2'(mode), 4'b0001, beat.entry_offset, RESET_CONFIG);
      if (model.vectors[0] != vector || model.spill_valid[0] != 1'(spill_valid)
          || (spill_valid != 0 && int'(model.spill_offset[0]) != spill)) begin
        mismatches++;
        bench_error($sformatf("model and corpus differ on line %0d: model %016h %b %0d, corpus %016h %0d %0d",
                              lines.size() - 1, model.vectors[0], model.spill_valid[0],
                              model.spill_offset[0], vector, spill_valid, spill));
      end
    end
    $fclose(file);
    require(lines.size() >= 3 && lines.size() <= SLOTS, "corpus of up to 1,024 lines");

    // One line per cycle, each looked up at its entry once acknowledged
    acknowledged.delete();
    foreach (lines[i]) begin
      send(lines[i]);
    end
    looked_up = 0;
    while (looked_up < lines.size()) begin
      if (acknowledged.size() > 0) begin
        slot = acknowledged.pop_front();
        schedule_lookup(next_edge + 1, slot, entries[slot]);
        expect_response(next_edge + 1, 1'b1, vectors[slot]);
        looked_up++;
      end
      cycles(1);
      if (next_edge > 6000) begin
        bench_error("corpus lines not all acknowledged");
        return;
      end
    end
    settle();
    require(spill_valid_due.size() == 0, "acknowledge of every corpus line");
    $display("corpus: %0d lines, %0d model differences", lines.size(), mismatches);
    test_instruction_corpus();
    test_prefix_runs();
  endtask

  localparam string INSTRUCTIONS = "tests/cases/decode_lengths.txt";

  // The instruction corpus packed into lines, whole instructions from a
  // varying phase, with every line looked up at all its entries
  task automatic test_instruction_corpus();
    int                    file;
    string                 text;
    int                    mode;
    int                    length;
    logic [119:0]          window;
    decode_t               decoded;
    logic [LINE_BITS-1:0]  probe;
    logic [LINE_BITS+119:0] buffer [3];
    int                    fill [3];
    int                    phase [3];
    int                    packed_lines;
    int                    mismatches;
    beat_t                 beat;

    file = $fopen(INSTRUCTIONS, "r");
    if (file == 0) begin
      bench_error($sformatf("cannot read %s", INSTRUCTIONS));
      return;
    end
    for (int m = 0; m < 3; m++) begin
      buffer[m] = '0;
      fill[m] = 0;
      phase[m] = random_below(WINDOW_BYTES);
    end
    packed_lines = 0;
    mismatches = 0;
    acknowledged.delete();
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(text, "%d %d %h", mode, length, window) != 3 || mode > 2 || length < 1 || length > 15) begin
        bench_error($sformatf("unparsed instruction corpus line: %s", text));
        continue;
      end

      // Model against the corpus length
      probe = '0;
      for (int i = 0; i < WINDOW_BYTES; i++) begin
        probe[8 * i +: 8] = window[8 * (WINDOW_BYTES - 1 - i) +: 8];
      end
      decoded = decode_offset(probe, 0, 2'(mode), 4'd14);
      if (decoded.bad || decoded.unknown || int'(decoded.length) != length) begin
        mismatches++;
        bench_error($sformatf("model and corpus differ: mode %0d %h length %0d, model %0d bad %b unknown %b",
                              mode, window, length, decoded.length, decoded.bad, decoded.unknown));
      end

      // Append to the mode's stream; a full stream becomes a line
      for (int i = 0; i < length; i++) begin
        buffer[mode][8 * (fill[mode] + i) +: 8] = probe[8 * i +: 8];
      end
      fill[mode] += length;
      if (fill[mode] >= LINE_BYTES + phase[mode]) begin
        beat.kind = 1'b0;
        beat.slot = SLOT_BITS'(packed_lines * 379);
        beat.mode = 2'(mode);
        beat.data = buffer[mode][8 * phase[mode] +: LINE_BITS];
        beat.entry_valid = '1;
        for (int k = 0; k < ENTRIES; k++) begin
          beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS] = OFFSET_BITS'(random_below(LINE_BYTES));
        end
        send(beat);
        packed_lines++;
        buffer[mode] = '0;
        fill[mode] = 0;
        phase[mode] = random_below(WINDOW_BYTES);
        while (fill_queue.size() > 1 || lookup_stream.size() > 8) begin
          while (acknowledged.size() > 0) begin
            audit(acknowledged.pop_front());
          end
          cycles(1);
        end
      end
    end
    $fclose(file);
    settle();
    while (acknowledged.size() > 0) begin
      audit(acknowledged.pop_front());
    end
    settle();
    require(packed_lines > 100, "instruction corpus packed into lines");
    $display("instruction corpus: %0d lines, %0d model differences", packed_lines, mismatches);
  endtask

  // ===========================================================================
  // Prefix runs at the prefix limit
  // ===========================================================================

  localparam int PROBE_STRIDE = 16;

  typedef struct {
    int count;
    int limit;
  } probe_line_t;

  probe_line_t probe_lines [logic [SLOT_BITS-1:0]];
  longint      probe_edge = 0;

  // Lookups at the probes of an acknowledged line, one per edge. Under the
  // lower limit each chain holds its own probe alone.
  function automatic void look_up_probes(input logic [SLOT_BITS-1:0] slot);
    probe_line_t line;
    beat_t       beat;
    int          start;
    line = probe_lines[slot];
    beat = last_line[slot];
    for (int k = 0; k < ENTRIES; k++) begin
      if (beat.entry_valid[k]) begin
        start = int'(beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS]);
        probe_edge = (probe_edge > next_edge) ? probe_edge + 1 : next_edge + 1;
        schedule_lookup(probe_edge, slot, start);
        if (line.count > line.limit) begin
          expect_response(probe_edge, 1'b1, LINE_BYTES'(1) << start);
          lookup_case[probe_edge] = $sformatf("the prefix run at offsets %0d to %0d under prefix limit %0d",
                                              start, start + line.count - 1, line.limit);
        end
      end
    end
    probe_lines.delete(slot);
  endfunction

  // Prefix runs that end at every byte of the line, under the prefix limit
  // one below their count and equal to it. A probe is a run of 1 to 14
  // legacy prefixes and 90, on a fill of 90, and one line holds four probes
  // 16 bytes apart, one at each entry. A bad and an unknown decode both end
  // a chain without a spill, so every run ends inside the line. The run
  // summary adds the prefixes in blocks of 2, 4 and 8 bytes that offsets
  // share, so a miscount shows only for some starts and ends.
  task automatic test_prefix_runs();
    beat_t                beat;
    config_t              settings;
    line_result_t         model;
    logic [SLOT_BITS-1:0] slot;
    logic                 bad;
    int                   start;
    int                   lines;
    int                   mismatches;

    acknowledged.delete();
    lines = 0;
    mismatches = 0;
    for (int count = 1; count < WINDOW_BYTES; count++) begin
      for (int limit = count - 1; limit <= count; limit++) begin
        send_config(1'b1, 1'b0, 4'(limit));
        bad = count > limit;
        for (int first = 0; first < PROBE_STRIDE; first++) begin
          slot = SLOT_BITS'(SLOTS - 1 - lines);
          beat.kind = 1'b0;
          beat.slot = slot;
          beat.mode = 2'(lines % 3);
          beat.entry_valid = '0;
          beat.entry_offset = '0;
          for (int i = 0; i < LINE_BYTES; i++) begin
            beat.data[8 * i +: 8] = 8'h90;
          end
          for (int k = 0; k < ENTRIES; k++) begin
            start = first + PROBE_STRIDE * k;
            if (start + count < LINE_BYTES) begin
              for (int i = start; i < start + count; i++) begin
                beat.data[8 * i +: 8] = LEGACY_PREFIXES[(i + lines) % 11];
              end
              beat.entry_valid[k] = 1'b1;
              beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS] = OFFSET_BITS'(start);
            end
          end

          // Every chain stops at its own probe, or runs on to the line end
          spill_valid_due[slot] = bad ? '0 : beat.entry_valid;
          spill_offset_due[slot] = '0;
          spill_case[slot] = $sformatf("prefix runs of length %0d every %0d bytes from offset %0d under prefix limit %0d",
                                       count, PROBE_STRIDE, first, limit);
          probe_lines[slot] = '{count: count, limit: limit};

          settings = '{enable: 1'b1, policy: 1'b0, entry_fill: 1'b0, prefix_limit: 4'(limit)};
          model = resolve_line(beat.data, beat.mode, beat.entry_valid, beat.entry_offset, settings);
          for (int k = 0; k < ENTRIES; k++) begin
            start = int'(beat.entry_offset[OFFSET_BITS * k +: OFFSET_BITS]);
            if (model.spill_valid[k] != spill_valid_due[slot][k] || model.spill_offset[k] != '0
                || (bad && beat.entry_valid[k] && model.vectors[k] != LINE_BYTES'(1) << start)) begin
              mismatches++;
              bench_error($sformatf("model and prefix probe differ: count %0d limit %0d start %0d, model %b %0d %016h",
                                    count, limit, start, model.spill_valid[k], model.spill_offset[k],
                                    model.vectors[k]));
            end
          end

          send(beat);
          lines++;
          while (fill_queue.size() > 1 || lookup_at.size() > 8) begin
            while (acknowledged.size() > 0) begin
              look_up_probes(acknowledged.pop_front());
            end
            cycles(1);
          end
        end
      end
    end
    settle();
    while (acknowledged.size() > 0) begin
      look_up_probes(acknowledged.pop_front());
    end
    settle();
    require(spill_valid_due.size() == 0 && probe_lines.size() == 0, "acknowledge of every prefix probe line");
    $display("prefix probes: %0d lines, %0d model differences", lines, mismatches);
  endtask

  // ===========================================================================
  // Counterexamples of the queue models
  // ===========================================================================

  // Slots 0 and 1 of the models, and slots 2 and 3 that stand for the rest of
  // their banks
  localparam logic [SLOT_BITS-1:0] CASE_SLOTS [4] = '{10'h004, 10'h005, 10'h008, 10'h009};

  typedef enum int {OFFER_NONE, OFFER_LINE_0, OFFER_LINE_1, OFFER_DISABLE, OFFER_ENABLE} offer_t;

  // Refill the four slots, then play one cycle table from cycle 0
  task automatic play_case(input string name, input offer_t offers [], input int lookups []);
    longint first;
    int     target;

    for (int i = 0; i < 4; i++) begin
      send(make_pair_line(CASE_SLOTS[i], 1'(i), '1));
    end
    settle();
    first = next_edge + 1;
    for (int cycle = 0; cycle < offers.size(); cycle++) begin
      case (offers[cycle])
        OFFER_LINE_0:  offer_at[first + cycle] = make_line(CASE_SLOTS[0], 2'(random_word()));
        OFFER_LINE_1:  offer_at[first + cycle] = make_line(CASE_SLOTS[1], 2'(random_word()));
        OFFER_DISABLE: offer_at[first + cycle] = make_config(1'b0, 1'b0, 4'd14);
        OFFER_ENABLE:  offer_at[first + cycle] = make_config(1'b1, 1'b0, 4'd14);
        default:       ;
      endcase
      if (lookups[cycle] >= 0) begin
        target = lookups[cycle] + 2 * random_below(20);
        schedule_lookup(first + cycle, CASE_SLOTS[lookups[cycle]], target);
      end
    end
    cycles(offers.size());
    settle();
    $display("case %s done", name);
  endtask

  task automatic test_queue_cases();
    longint first;
    int     variants [3];

    play_case("wq_choose_once",
              '{OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0},
              '{0, -1, 0, 0, 0, 0, 0, 0, 0});
    play_case("wq_w1_no_block",
              '{OFFER_LINE_0, OFFER_LINE_1, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0},
              '{-1, 3, 0, 0, 0, 0, 2, 2, 0, 0, 2, 2, 2, 2, 2, 2, 2, 0, 0, 0, 0});
    play_case("wq_missing_lookup_yields",
              '{OFFER_LINE_0, OFFER_DISABLE, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_ENABLE, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0},
              '{0, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    play_case("wq_f0_match",
              '{OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0},
              '{0, 0, 0});
    play_case("wq_admit_f0",
              '{OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0},
              '{0, 0, 0, 0, 0});
    play_case("wq_admit_same_edge",
              '{OFFER_DISABLE, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0},
              '{1, 0, -1, 0, 0, 0});
    send_config(1'b1, 1'b0, 4'd14);
    play_case("wq_read_wins",
              '{OFFER_LINE_1, OFFER_LINE_0, OFFER_LINE_1, OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0,
                OFFER_LINE_0, OFFER_LINE_0, OFFER_LINE_0},
              '{0, 0, 0, 0, 1, 0, 3, 0, 0});

    // A lookup of the line's bank two cycles before its earliest commit
    // (cycle 6 at 64 offsets, 7 at 32) delays the commit by one edge, and
    // one in either of the next two cycles does not
    variants = '{COMMIT_DELAY - 2, COMMIT_DELAY - 1, COMMIT_DELAY};
    foreach (variants[i]) begin
      settle();
      first = next_edge + 1;
      offer_at[first] = make_line(CASE_SLOTS[1], 2'(random_word()));
      schedule_lookup(first + variants[i], CASE_SLOTS[3], 1);
      commit_due[CASE_SLOTS[1]] = first + COMMIT_DELAY + (variants[i] == COMMIT_DELAY - 2 ? 1 : 0);
      cycles(12);
      settle();
      require(commit_due.size() == 0, $sformatf("wq_lookup_after_choice, lookup in cycle %0d", variants[i]));
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  longint watchdog_edges = 20000;

  initial begin : watchdog
    forever begin
      @(cycle_done);
      if (next_edge > watchdog_edges) begin
        $display("BENCH FAIL: watchdog at edge %0d", next_edge);
        $fatal(1, "watchdog");
      end
    end
  end

  initial begin : main
    string            test;
    longint unsigned  seed;

    scoreboard = new();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 1;
    foreach (test[i]) begin
      seed = seed * 31 + longint'(test[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    $display("test %s seed %0d", test, seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end

    // Startup reset at the minimum length, then the sweep
    reset_first = 1;
    reset_last = RESET_MIN_CYCLES;
    if (test != "sweep") begin
      wait_sweep();
    end

    case (test)
      "workload": begin
        test_workload();
        test_line_rate("pairs");
        test_line_rate("follow");
      end
      "random":      test_random();
      "random_entry_fill": begin
        entry_fill_held = 1;
        test_random();
      end
      "entry_fill":  test_entry_fill();
      "refill":      test_refill();
      "sweep":       test_sweep();
      "reset_full":  test_reset_full();
      "reset_ports": test_reset_ports();
      "hazards":     test_hazards();
      "backpressure": test_backpressure();
      "corpus":      test_corpus();
      "queue_cases": test_queue_cases();
      default:       bench_error($sformatf("no test named %s", test));
    endcase
    settle();

    $display("edges %0d lines %0d hits %0d resets %0d spills %0d max queue %0d max commit delay %0d order checks %0d",
             next_edge, scoreboard.lines_committed, scoreboard.hits, scoreboard.resets,
             scoreboard.spills_seen, scoreboard.max_occupancy, scoreboard.max_commit_delay,
             scoreboard.order_checks);
    $display("choices of 1, 2 and 3 lines %0d %0d %0d, held heads %0d, waiting heads %0d, commit time misses %0d",
             scoreboard.choices[1], scoreboard.choices[2], scoreboard.choices[3], scoreboard.held_heads,
             scoreboard.waiting_heads, scoreboard.commit_time_misses);
    if (scoreboard.errors + bench_errors > 0) begin
      $display("BENCH FAIL: %0d errors", scoreboard.errors + bench_errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
