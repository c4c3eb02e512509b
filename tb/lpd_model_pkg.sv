// =============================================================================
// lpd_model_pkg.sv -- reference model of length decode and lookup
// =============================================================================

package lpd_model_pkg;

  import lpd_pkg::*;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    logic [3:0] length;
    logic       bad;
    logic       unknown;
  } decode_t;

  typedef struct packed {
    logic       enable;
    logic       policy;
    logic       entry_fill;
    logic [3:0] prefix_limit;
  } config_t;

  typedef struct packed {
    logic [ENTRIES-1:0]                  valid;
    logic [ENTRIES-1:0][OFFSET_BITS-1:0] offset;
    logic [ENTRIES-1:0]                  taken;
  } entries_t;

  typedef struct packed {
    logic [ENTRIES-1:0][LINE_BYTES-1:0]  vectors;
    logic [ENTRIES-1:0]                  spill_valid;
    logic [ENTRIES-1:0][OFFSET_BITS-1:0] spill_offset;
    logic [ENTRIES-1:0]                  taken;
  } line_result_t;

  typedef struct packed {
    logic                  hit;
    logic [LINE_BYTES-1:0] vector;
  } response_t;

  // Entry fill resets to 0 by the specification, independent of lpd_pkg, so
  // that a wrong reset value in the RTL is not copied into the model
  localparam config_t RESET_CONFIG = '{
    enable:       RESET_ENABLE,
    policy:       RESET_POLICY,
    entry_fill:   1'b0,
    prefix_limit: RESET_PREFIX_LIMIT
  };

  // ===========================================================================
  // Opcode classes
  // ===========================================================================

  // One character per opcode, low nibble from left to right:
  //   .  none          M  ModRM          R  ModRM, mod as 11
  //   i  imm8          w  imm16          z  imm z
  //   I  ModRM, imm8   Z  ModRM, imm z
  //   f  ModRM, imm8 when reg is 0 or 1  F  ModRM, imm z when reg is 0 or 1
  //   v  operand size  a  address size   e  3 bytes
  //   p  z + 2         j  z, 4 in 64-bit mode
  //   X  escape        P  prefix
  localparam logic [127:0] ONE_BYTE_MAP [16] = '{
    "MMMMiz..MMMMiz.X",
    "MMMMiz..MMMMiz..",
    "MMMMizP.MMMMizP.",
    "MMMMizP.MMMMizP.",
    "................",
    "................",
    "..MMPPPPzZiI....",
    "iiiiiiiiiiiiiiii",
    "IZIIMMMMMMMMMMMM",
    "..........p.....",
    "aaaa....iz......",
    "iiiiiiiivvvvvvvv",
    "IIw.MMIZe.w..i..",
    "MMMMii..MMMMMMMM",
    "iiiiiiiijjpi....",
    "P.PP..fF......MM"
  };

  localparam logic [127:0] MAP_0F [16] = '{
    "MMMM.........MMI",
    "MMMMMMMMMMMMMMMM",
    "RRRRRRMMMMMMMMMM",
    "........X.X.....",
    "MMMMMMMMMMMMMMMM",
    "MMMMMMMMMMMMMMMM",
    "MMMMMMMMMMMMMMMM",
    "IIIIMMM.MMMMMMMM",
    "jjjjjjjjjjjjjjjj",
    "MMMMMMMMMMMMMMMM",
    "...MIMM....MIMMM",
    "MMMMMMMMMMIMMMMM",
    "MMIMIIIM........",
    "MMMMMMMMMMMMMMMM",
    "MMMMMMMMMMMMMMMM",
    "MMMMMMMMMMMMMMMM"
  };

  typedef enum int {
    MAP_ONE_BYTE,
    MAP_TWO_BYTE,
    MAP_0F38,
    MAP_0F3A,
    MAP_5,
    MAP_6,
    MAP_INVALID
  } opcode_map_t;

  function automatic byte opcode_class(input opcode_map_t map, input logic [7:0] opcode);
    logic [127:0] row;
    case (map)
      MAP_ONE_BYTE: row = ONE_BYTE_MAP[opcode[7:4]];
      MAP_TWO_BYTE: row = MAP_0F[opcode[7:4]];
      MAP_0F38:     return "M";
      MAP_0F3A:     return "I";
      default:      return "M";
    endcase
    return row[8 * (15 - opcode[3:0]) +: 8];
  endfunction

  function automatic logic is_legacy_prefix(input logic [7:0] value);
    case (value)
      8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // ===========================================================================
  // Length decode
  // ===========================================================================

  localparam decode_t DECODE_BAD     = '{length: 4'd0, bad: 1'b1, unknown: 1'b0};
  localparam decode_t DECODE_UNKNOWN = '{length: 4'd0, bad: 1'b0, unknown: 1'b1};

  // A byte that the length depends on. Past position 14 the length is over
  // 15 whatever the byte holds, so it never makes the decode unknown.
  function automatic logic stop_at(input int position, input int line_left, output decode_t result);
    if (position >= WINDOW_BYTES) begin
      result = DECODE_BAD;
      return 1'b1;
    end
    if (position >= line_left) begin
      result = DECODE_UNKNOWN;
      return 1'b1;
    end
    result = '0;
    return 1'b0;
  endfunction

  function automatic decode_t decode_offset(
    input logic [LINE_BITS-1:0] data,
    input int                   offset,
    input logic [1:0]           mode,
    input logic [3:0]           prefix_limit
  );
    logic [7:0]  window [WINDOW_BYTES];
    int          line_left;
    logic        long_mode;
    int          run;
    int          legacy_count;
    int          limit;
    logic        operand_prefix;
    logic        address_prefix;
    logic        rex_w;
    int          operand_bytes;
    int          address_bytes;
    int          z_bytes;
    int          position;
    logic [7:0]  lead;
    logic [7:0]  next_byte;
    opcode_map_t map;
    logic [7:0]  opcode;
    logic        extended;
    logic        has_modrm;
    byte         code;
    logic [7:0]  modrm;
    logic [7:0]  sib;
    int          displacement;
    int          immediate;
    int          length;
    decode_t     result;

    // Window
    line_left = LINE_BYTES - offset;
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      window[i] = (i < line_left) ? data[8 * (offset + i) +: 8] : 8'h00;
    end
    long_mode = mode[1];

    // Prefix run
    run = 0;
    legacy_count = 0;
    operand_prefix = 1'b0;
    address_prefix = 1'b0;
    while (run < WINDOW_BYTES && run < line_left
           && (is_legacy_prefix(window[run]) || (long_mode && window[run][7:4] == 4'h4))) begin
      if (is_legacy_prefix(window[run])) begin
        legacy_count++;
      end
      if (window[run] == 8'h66) begin
        operand_prefix = 1'b1;
      end
      if (window[run] == 8'h67) begin
        address_prefix = 1'b1;
      end
      run++;
    end

    limit = (prefix_limit > 4'd14) ? 14 : int'(prefix_limit);
    if (legacy_count > limit) begin
      return DECODE_BAD;
    end
    if (run < WINDOW_BYTES && run >= line_left) begin
      return DECODE_UNKNOWN;
    end
    if (run == WINDOW_BYTES) begin
      return DECODE_BAD;
    end

    // Operand and address size
    rex_w = long_mode && run > 0 && window[run - 1][7:4] == 4'h4 && window[run - 1][3];
    if (long_mode) begin
      operand_bytes = rex_w ? 8 : (operand_prefix ? 2 : 4);
      address_bytes = address_prefix ? 4 : 8;
    end else begin
      operand_bytes = ((mode == MODE_16) ^ operand_prefix) ? 2 : 4;
      address_bytes = ((mode == MODE_16) ^ address_prefix) ? 2 : 4;
    end
    z_bytes = (operand_bytes == 2) ? 2 : 4;

    // Opcode, escapes and VEX or EVEX bytes
    position = run;
    lead = window[position];
    extended = 1'b0;
    map = MAP_ONE_BYTE;
    opcode = lead;
    if (lead == 8'h0F) begin
      if (stop_at(position + 1, line_left, result)) begin
        return result;
      end
      next_byte = window[position + 1];
      if (next_byte == 8'h38 || next_byte == 8'h3A) begin
        if (stop_at(position + 2, line_left, result)) begin
          return result;
        end
        map = (next_byte == 8'h38) ? MAP_0F38 : MAP_0F3A;
        opcode = window[position + 2];
        position += 3;
      end else begin
        map = MAP_TWO_BYTE;
        opcode = next_byte;
        position += 2;
      end
    end else if (lead == 8'hC4 || lead == 8'hC5 || lead == 8'h62) begin
      if (stop_at(position + 1, line_left, result)) begin
        return result;
      end
      next_byte = window[position + 1];
      extended = long_mode || next_byte[7:6] == 2'b11;
      if (!extended) begin
        position += 1;
      end else if (lead == 8'hC5) begin
        map = MAP_TWO_BYTE;
        position += 2;
      end else if (lead == 8'hC4) begin
        case (next_byte[4:0])
          5'd1:    map = MAP_TWO_BYTE;
          5'd2:    map = MAP_0F38;
          5'd3:    map = MAP_0F3A;
          default: map = MAP_INVALID;
        endcase
        position += 3;
      end else begin
        case (next_byte[2:0])
          3'd1:    map = MAP_TWO_BYTE;
          3'd2:    map = MAP_0F38;
          3'd3:    map = MAP_0F3A;
          3'd5:    map = MAP_5;
          3'd6:    map = MAP_6;
          default: map = MAP_INVALID;
        endcase
        position += 4;
      end
      if (extended) begin
        for (int i = run + 2; i <= position; i++) begin
          if (stop_at(i, line_left, result)) begin
            return result;
          end
        end
        opcode = window[position];
        position += 1;
      end
    end else begin
      position += 1;
    end

    // ModRM class and immediate
    if (extended) begin
      has_modrm = lead == 8'h62 || map != MAP_TWO_BYTE || opcode != 8'h77;
      code = has_modrm ? "M" : ".";
      if (map == MAP_0F3A
          || (map == MAP_TWO_BYTE && (opcode inside {[8'h70:8'h73], 8'hC2, 8'hC4, 8'hC5, 8'hC6}))) begin
        code = has_modrm ? "I" : "i";
      end
    end else begin
      code = opcode_class(map, opcode);
      has_modrm = code inside {"M", "R", "I", "Z", "f", "F"};
    end

    // ModRM, SIB and displacement
    displacement = 0;
    modrm = 8'h00;
    if (has_modrm) begin
      if (stop_at(position, line_left, result)) begin
        return result;
      end
      modrm = window[position];
      position += 1;
      if (code != "R" && modrm[7:6] != 2'b11) begin
        if (address_bytes == 2) begin
          if (modrm[7:6] == 2'b01) begin
            displacement = 1;
          end else if (modrm[7:6] == 2'b10 || modrm[2:0] == 3'b110) begin
            displacement = 2;
          end
        end else begin
          if (modrm[2:0] == 3'b100) begin
            if (stop_at(position, line_left, result)) begin
              return result;
            end
            sib = window[position];
            position += 1;
            if (modrm[7:6] == 2'b00 && sib[2:0] == 3'b101) begin
              displacement = 4;
            end
          end
          if (modrm[7:6] == 2'b01) begin
            displacement = 1;
          end else if (modrm[7:6] == 2'b10 || modrm[2:0] == 3'b101) begin
            displacement = 4;
          end
        end
      end
    end

    // Immediate
    case (code)
      "i", "I": immediate = 1;
      "w":      immediate = 2;
      "z", "Z": immediate = z_bytes;
      "f":      immediate = (modrm[5:4] == 2'b00) ? 1 : 0;
      "F":      immediate = (modrm[5:4] == 2'b00) ? z_bytes : 0;
      "v":      immediate = operand_bytes;
      "a":      immediate = address_bytes;
      "e":      immediate = 3;
      "p":      immediate = z_bytes + 2;
      "j":      immediate = long_mode ? 4 : z_bytes;
      default:  immediate = 0;
    endcase

    // Outcome
    if (map == MAP_INVALID) begin
      return DECODE_BAD;
    end
    length = position + displacement + immediate;
    if (length > WINDOW_BYTES) begin
      return DECODE_BAD;
    end
    result.length = 4'(length);
    result.bad = 1'b0;
    result.unknown = 1'b0;
    return result;
  endfunction

  // ===========================================================================
  // Entries of a line
  // ===========================================================================

  // Policy 1 adds offset 0 as one entry: entry 0 of a line with no valid
  // entry, or with entry fill the lowest-numbered invalid entry
  function automatic entries_t line_entries(
    input logic [ENTRIES-1:0]             entry_valid,
    input logic [ENTRIES*OFFSET_BITS-1:0] entry_offset,
    input config_t                        settings
  );
    entries_t entries;
    int       take;

    entries.valid = entry_valid;
    entries.taken = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      entries.offset[k] = entry_offset[OFFSET_BITS * k +: OFFSET_BITS];
    end

    take = -1;
    if (settings.policy && settings.entry_fill) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (take < 0 && !entry_valid[k]) begin
          take = k;
        end
      end
    end else if (settings.policy && entry_valid == '0) begin
      take = 0;
    end
    if (take >= 0) begin
      entries.valid[take] = 1'b1;
      entries.offset[take] = '0;
      entries.taken[take] = 1'b1;
    end
    return entries;
  endfunction

  // ===========================================================================
  // Start chains and spills
  // ===========================================================================

  function automatic line_result_t resolve_line(
    input logic [LINE_BITS-1:0]           data,
    input logic [1:0]                     mode,
    input logic [ENTRIES-1:0]             entry_valid,
    input logic [ENTRIES*OFFSET_BITS-1:0] entry_offset,
    input config_t                        settings
  );
    decode_t      decodes [LINE_BYTES];
    line_result_t result;
    entries_t     entries;
    int           start;
    int           finish;

    for (int offset = 0; offset < LINE_BYTES; offset++) begin
      decodes[offset] = decode_offset(data, offset, mode, settings.prefix_limit);
    end

    entries = line_entries(entry_valid, entry_offset, settings);

    result = '0;
    result.taken = entries.taken;
    for (int k = 0; k < ENTRIES; k++) begin
      if (entries.valid[k]) begin
        start = int'(entries.offset[k]);
        while (1) begin
          result.vectors[k][start] = 1'b1;
          if (decodes[start].bad || decodes[start].unknown) begin
            break;
          end
          finish = start + int'(decodes[start].length);
          if (finish >= LINE_BYTES) begin
            result.spill_valid[k] = 1'b1;
            result.spill_offset[k] = OFFSET_BITS'(finish - LINE_BYTES);
            break;
          end
          start = finish;
        end
      end
    end
    return result;
  endfunction

  // ===========================================================================
  // Lookup pick and mask
  // ===========================================================================

  function automatic response_t pick_vector(
    input logic [ENTRIES-1:0][LINE_BYTES-1:0] vectors,
    input int                                 target
  );
    response_t response;
    response = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (vectors[k][target] && !response.hit) begin
        response.hit = 1'b1;
        response.vector = vectors[k] & ({LINE_BYTES{1'b1}} << target);
      end
    end
    return response;
  endfunction

  // Vectors that hold the target must agree from it upward
  function automatic logic vectors_agree(
    input logic [ENTRIES-1:0][LINE_BYTES-1:0] vectors,
    input int                                 target
  );
    response_t first;
    first = pick_vector(vectors, target);
    for (int k = 0; k < ENTRIES; k++) begin
      if (vectors[k][target] && (vectors[k] & ({LINE_BYTES{1'b1}} << target)) != first.vector) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
