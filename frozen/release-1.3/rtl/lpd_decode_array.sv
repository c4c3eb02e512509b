// =============================================================================
// lpd_decode_array.sv -- length decoders, fill stages F1 to F3
// =============================================================================

module lpd_decode_array
  import lpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_enable,
  input  logic                       f0_valid,
  input  logic                       f0_half,
  input  logic [LINE_BITS-1:0]       f0_data,
  input  logic [1:0]                 f0_mode,
  input  logic [3:0]                 f0_prefix_limit,
  output logic                       f3_valid,
  output logic [LINE_BYTES-1:0][3:0] f3_length,
  output logic [LINE_BYTES-1:0]      f3_bad,
  output logic [LINE_BYTES-1:0]      f3_unknown
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int  OFFSETS = OFFSETS_PER_CYCLE;
  localparam bit  SPLIT   = (LINE_BEATS > 1);

  // Body starts that a pass can reach, and the bytes that their decode reads
  localparam int  BODIES  = (OFFSETS + WINDOW_BYTES - 1 < LINE_BYTES) ? OFFSETS + WINDOW_BYTES - 1 : LINE_BYTES;
  localparam int  SLICE   = (BODIES + 6 < LINE_BYTES) ? BODIES + 6 : LINE_BYTES;

  // Positions that the run scans read, and the padded class arrays
  localparam int  SPAN    = OFFSETS + 16;
  localparam int  PAD     = (SPAN > BODIES + 7) ? SPAN : BODIES + 7;

  localparam int  GROUPS1 = (SLICE + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  localparam int  GROUPS2 = (BODIES + SEGMENT_BYTES - 1) / SEGMENT_BYTES;

  // First offset whose window reaches past the line end
  localparam int  LATE    = LINE_BYTES - WINDOW_BYTES + 1;

  // Body record {rex_w, variable, length16, length32}
  localparam int          BODY_BITS    = 11;
  localparam logic [10:0] BODY_OUTSIDE = {1'b0, 2'd0, 4'd15, 4'd15};

  // ---------------------------------------------------------------------------
  // F1: line slice
  // ---------------------------------------------------------------------------

  logic                     f1_valid;
  logic                     f1_half;
  logic [GROUPS1-1:0]       f1_clock;
  logic [SLICE-1:0][7:0]    f0_slice;
  logic [SLICE-1:0][7:0]    f1_byte;
  logic [GROUPS1-1:0][1:0]  f1_mode;
  logic [GROUPS1-1:0][3:0]  f1_limit;
  logic [GROUPS1-1:0]       f1_upper;

  // The second pass of a split line takes its first bytes from the upper half.
  // Bytes past the lower half are left in place and marked outside the line.
  for (genvar p = 0; p < SLICE; p++) begin : g_slice
    if (SPLIT && p < OFFSETS) begin : g_mux
      assign f0_slice[p] = f0_half ? f0_data[8*(p+OFFSETS) +: 8] : f0_data[8*p +: 8];
    end else begin : g_direct
      assign f0_slice[p] = f0_data[8*p +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  for (genvar g = 0; g < GROUPS1; g++) begin : g_f1
    localparam int FIRST = g * SEGMENT_BYTES;
    localparam int COUNT = (SLICE - FIRST < SEGMENT_BYTES) ? SLICE - FIRST : SEGMENT_BYTES;

    logic [COUNT-1:0][7:0] byte_q;
    logic [1:0]            mode_q;
    logic [3:0]            limit_q;

    lpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (f0_valid | reset),
      .test_enable (scan_enable),
      .gated_clk   (f1_clock[g])
    );

    always_ff @(posedge f1_clock[g]) begin
      byte_q  <= f0_slice[FIRST +: COUNT];
      mode_q  <= f0_mode;
      limit_q <= f0_prefix_limit;
    end

    assign f1_byte[FIRST +: COUNT] = byte_q;
    assign f1_mode[g]              = mode_q;
    assign f1_limit[g]             = limit_q;

    if (SPLIT) begin : g_upper
      logic upper_q;

      always_ff @(posedge f1_clock[g]) begin
        upper_q <= f0_half;
      end

      assign f1_upper[g] = upper_q;
    end else begin : g_whole
      assign f1_upper[g] = 1'b0;
    end
  end

  if (SPLIT) begin : g_f1_half
    always_ff @(posedge clk) begin
      if (reset) begin
        f1_half <= 1'b0;
      end else begin
        f1_half <= f0_half;
      end
    end
  end else begin : g_f1_whole
    assign f1_half = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // F2: byte classes, prefix runs and bodies
  // ---------------------------------------------------------------------------

  logic [PAD-1:0]       in_line;
  logic [PAD-1:0]       prefix;
  logic [PAD-1:0]       legacy;
  logic [PAD-1:0]       operand_size;
  logic [PAD-1:0]       address_size;
  logic [PAD-1:0]       rex_w;
  logic [PAD-1:0]       escape_0f;
  logic [PAD-1:0]       escape_38;
  logic [PAD-1:0]       escape_3a;
  logic [PAD-1:0]       lead_c4;
  logic [PAD-1:0]       lead_c5;
  logic [PAD-1:0]       lead_62;
  logic [PAD-1:0]       vex_form;
  logic [PAD-1:0][2:0]  vex_map;
  logic [PAD-1:0][2:0]  evex_map;
  logic [PAD-1:0]       one_modrm;
  logic [PAD-1:0][1:0]  one_fixed;
  logic [PAD-1:0][1:0]  one_variable;
  logic [PAD-1:0]       one_branch;
  logic [PAD-1:0]       one_group;
  logic [PAD-1:0]       two_modrm;
  logic [PAD-1:0]       two_register;
  logic [PAD-1:0]       two_immediate;
  logic [PAD-1:0]       two_branch;
  logic [PAD-1:0]       vex_immediate;
  logic [PAD-1:0]       vex_no_modrm;
  logic [PAD-1:0]       modrm_sib;
  logic [PAD-1:0]       modrm_disp8;
  logic [PAD-1:0]       modrm_disp16;
  logic [PAD-1:0]       modrm_disp32;
  logic [PAD-1:0]       modrm_mod0;
  logic [PAD-1:0]       modrm_reg_low;
  logic [PAD-1:0]       sib_base5;

  logic [SPAN-1:0]      run_prefix;
  logic [SPAN-1:0]      run_legacy;
  logic [SPAN-1:0]      run_operand;
  logic [SPAN-1:0]      run_address;
  logic [OFFSETS-1:0][3:0] run_limit;
  logic [OFFSETS-1:0]   operand_seen;
  logic [OFFSETS-1:0]   address_seen;
  logic [OFFSETS-1:0]   prefix_bad;
  logic [BODIES-1:0][BODY_BITS-1:0] body;

  // Byte classes
  for (genvar p = 0; p < PAD; p++) begin : g_byte
    if (p < SLICE) begin : g_real
      if (SPLIT && p >= OFFSETS) begin : g_upper_half
        assign in_line[p] = !f1_upper[p / SEGMENT_BYTES];
      end else begin : g_lower_half
        assign in_line[p] = 1'b1;
      end

      lpd_decode_byte u_byte (
        .value         (f1_byte[p]),
        .mode64        (f1_mode[p / SEGMENT_BYTES][1]),
        .prefix        (prefix[p]),
        .legacy        (legacy[p]),
        .operand_size  (operand_size[p]),
        .address_size  (address_size[p]),
        .rex_w         (rex_w[p]),
        .escape_0f     (escape_0f[p]),
        .escape_38     (escape_38[p]),
        .escape_3a     (escape_3a[p]),
        .lead_c4       (lead_c4[p]),
        .lead_c5       (lead_c5[p]),
        .lead_62       (lead_62[p]),
        .vex_form      (vex_form[p]),
        .vex_map       (vex_map[p]),
        .evex_map      (evex_map[p]),
        .one_modrm     (one_modrm[p]),
        .one_fixed     (one_fixed[p]),
        .one_variable  (one_variable[p]),
        .one_branch    (one_branch[p]),
        .one_group     (one_group[p]),
        .two_modrm     (two_modrm[p]),
        .two_register  (two_register[p]),
        .two_immediate (two_immediate[p]),
        .two_branch    (two_branch[p]),
        .vex_immediate (vex_immediate[p]),
        .vex_no_modrm  (vex_no_modrm[p]),
        .modrm_sib     (modrm_sib[p]),
        .modrm_disp8   (modrm_disp8[p]),
        .modrm_disp16  (modrm_disp16[p]),
        .modrm_disp32  (modrm_disp32[p]),
        .modrm_mod0    (modrm_mod0[p]),
        .modrm_reg_low (modrm_reg_low[p]),
        .sib_base5     (sib_base5[p])
      );
    end else begin : g_past
      assign in_line[p]       = 1'b0;
      assign prefix[p]        = 1'b0;
      assign legacy[p]        = 1'b0;
      assign operand_size[p]  = 1'b0;
      assign address_size[p]  = 1'b0;
      assign rex_w[p]         = 1'b0;
      assign escape_0f[p]     = 1'b0;
      assign escape_38[p]     = 1'b0;
      assign escape_3a[p]     = 1'b0;
      assign lead_c4[p]       = 1'b0;
      assign lead_c5[p]       = 1'b0;
      assign lead_62[p]       = 1'b0;
      assign vex_form[p]      = 1'b0;
      assign vex_map[p]       = 3'd0;
      assign evex_map[p]      = 3'd0;
      assign one_modrm[p]     = 1'b0;
      assign one_fixed[p]     = 2'd0;
      assign one_variable[p]  = 2'd0;
      assign one_branch[p]    = 1'b0;
      assign one_group[p]     = 1'b0;
      assign two_modrm[p]     = 1'b0;
      assign two_register[p]  = 1'b0;
      assign two_immediate[p] = 1'b0;
      assign two_branch[p]    = 1'b0;
      assign vex_immediate[p] = 1'b0;
      assign vex_no_modrm[p]  = 1'b0;
      assign modrm_sib[p]     = 1'b0;
      assign modrm_disp8[p]   = 1'b0;
      assign modrm_disp16[p]  = 1'b0;
      assign modrm_disp32[p]  = 1'b0;
      assign modrm_mod0[p]    = 1'b0;
      assign modrm_reg_low[p] = 1'b0;
      assign sib_base5[p]     = 1'b0;
    end
  end

  // Prefix runs
  for (genvar p = 0; p < SPAN; p++) begin : g_run_input
    assign run_prefix[p]  = in_line[p] & prefix[p];
    assign run_legacy[p]  = in_line[p] & legacy[p];
    assign run_operand[p] = in_line[p] & operand_size[p];
    assign run_address[p] = in_line[p] & address_size[p];
  end

  for (genvar o = 0; o < OFFSETS; o++) begin : g_run_limit
    assign run_limit[o] = f1_limit[o / SEGMENT_BYTES];
  end

  lpd_decode_run #(
    .OFFSETS (OFFSETS),
    .SPAN    (SPAN)
  ) u_run (
    .prefix       (run_prefix),
    .legacy       (run_legacy),
    .operand_size (run_operand),
    .address_size (run_address),
    .limit        (run_limit),
    .operand_seen (operand_seen),
    .address_seen (address_seen),
    .prefix_bad   (prefix_bad)
  );

  // Bodies
  for (genvar k = 0; k < BODIES; k++) begin : g_body
    logic [3:0] length32;
    logic [3:0] length16;
    logic [1:0] variable;
    logic       rex_w_before;

    lpd_decode_body u_body (
      .mode64        (f1_mode[k / SEGMENT_BYTES][1]),
      .in_line       (in_line[k +: 7]),
      .escape_0f     (escape_0f[k]),
      .lead_c4       (lead_c4[k]),
      .lead_c5       (lead_c5[k]),
      .lead_62       (lead_62[k]),
      .one_modrm     (one_modrm[k]),
      .one_fixed     (one_fixed[k]),
      .one_variable  (one_variable[k]),
      .one_branch    (one_branch[k]),
      .one_group     (one_group[k]),
      .escape_38     (escape_38[k+1]),
      .escape_3a     (escape_3a[k+1]),
      .vex_form      (vex_form[k+1]),
      .vex_map       (vex_map[k+1]),
      .evex_map      (evex_map[k+1]),
      .two_modrm     (two_modrm[k+1]),
      .two_register  (two_register[k+1]),
      .two_immediate (two_immediate[k+1]),
      .two_branch    (two_branch[k+1]),
      .modrm_reg_low (modrm_reg_low[k+1]),
      .vex_immediate (vex_immediate[k+4 -: 3]),
      .vex_no_modrm  (vex_no_modrm[k+4 -: 3]),
      .modrm_sib     (modrm_sib[k+5 -: 5]),
      .modrm_disp8   (modrm_disp8[k+5 -: 5]),
      .modrm_disp16  (modrm_disp16[k+5 -: 5]),
      .modrm_disp32  (modrm_disp32[k+5 -: 5]),
      .modrm_mod0    (modrm_mod0[k+5 -: 5]),
      .sib_base5     (sib_base5[k+6 -: 5]),
      .length32      (length32),
      .length16      (length16),
      .variable      (variable)
    );

    // The byte before a body is the last of the run whenever the run is not
    // empty, so its REX.W is the one that counts.
    if (k == 0) begin : g_first
      assign rex_w_before = 1'b0;
    end else begin : g_next
      assign rex_w_before = rex_w[k-1];
    end

    assign body[k] = {rex_w_before, variable, length16, length32};
  end

  // ---------------------------------------------------------------------------
  // F2 registers
  // ---------------------------------------------------------------------------

  logic                              f2_valid;
  logic                              f2_half;
  logic [GROUPS2-1:0]                f2_clock;
  logic [BODIES-1:0]                 f2_prefix;
  logic [BODIES-1:0][BODY_BITS-1:0]  f2_body;
  logic [OFFSETS-1:0]                f2_operand_seen;
  logic [OFFSETS-1:0]                f2_address_seen;
  logic [OFFSETS-1:0]                f2_prefix_bad;
  logic [GROUPS2-1:0][1:0]           f2_mode;
  logic [GROUPS2-1:0]                f2_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  if (SPLIT) begin : g_f2_half
    always_ff @(posedge clk) begin
      if (reset) begin
        f2_half <= 1'b0;
      end else begin
        f2_half <= f1_half;
      end
    end
  end else begin : g_f2_whole
    assign f2_half = 1'b0;
  end

  for (genvar g = 0; g < GROUPS2; g++) begin : g_f2
    localparam int FIRST   = g * SEGMENT_BYTES;
    localparam int BODY_N  = (BODIES - FIRST < SEGMENT_BYTES) ? BODIES - FIRST : SEGMENT_BYTES;
    localparam int OFFSET_N = (OFFSETS - FIRST < SEGMENT_BYTES) ? OFFSETS - FIRST : SEGMENT_BYTES;

    logic [BODY_N-1:0]                prefix_q;
    logic [BODY_N-1:0][BODY_BITS-1:0] body_q;
    logic [1:0]                       mode_q;

    lpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (f1_valid | reset),
      .test_enable (scan_enable),
      .gated_clk   (f2_clock[g])
    );

    always_ff @(posedge f2_clock[g]) begin
      prefix_q <= run_prefix[FIRST +: BODY_N];
      body_q   <= body[FIRST +: BODY_N];
      mode_q   <= f1_mode[g];
    end

    assign f2_prefix[FIRST +: BODY_N] = prefix_q;
    assign f2_body[FIRST +: BODY_N]   = body_q;
    assign f2_mode[g]                 = mode_q;

    // Offsets of the pass, where the group holds any
    if (OFFSET_N > 0) begin : g_offsets
      logic [OFFSET_N-1:0] operand_q;
      logic [OFFSET_N-1:0] address_q;
      logic [OFFSET_N-1:0] bad_q;

      always_ff @(posedge f2_clock[g]) begin
        operand_q <= operand_seen[FIRST +: OFFSET_N];
        address_q <= address_seen[FIRST +: OFFSET_N];
        bad_q     <= prefix_bad[FIRST +: OFFSET_N];
      end

      assign f2_operand_seen[FIRST +: OFFSET_N] = operand_q;
      assign f2_address_seen[FIRST +: OFFSET_N] = address_q;
      assign f2_prefix_bad[FIRST +: OFFSET_N]   = bad_q;
    end

    if (SPLIT) begin : g_upper
      logic upper_q;

      always_ff @(posedge f2_clock[g]) begin
        upper_q <= f1_upper[g];
      end

      assign f2_upper[g] = upper_q;
    end else begin : g_whole
      assign f2_upper[g] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // F3: pick, lengths and flags
  // ---------------------------------------------------------------------------

  logic [SPAN-1:0]                  pick_prefix;
  logic [SPAN-1:0][BODY_BITS-1:0]   pick_body;
  logic [OFFSETS-1:0][3:0]          run;
  logic [OFFSETS-1:0][BODY_BITS-1:0] picked;
  logic [OFFSETS-1:0][3:0]          length;
  logic [OFFSETS-1:0]               bad;
  logic [OFFSETS-1:0]               unknown;
  logic [SEGMENTS-1:0]              f3_clock;

  // Starts past the reachable bodies read as outside the line
  for (genvar p = 0; p < SPAN; p++) begin : g_pick_input
    if (p < BODIES) begin : g_body
      assign pick_prefix[p] = f2_prefix[p];
      assign pick_body[p]   = f2_body[p];
    end else begin : g_past
      assign pick_prefix[p] = 1'b0;
      assign pick_body[p]   = BODY_OUTSIDE;
    end
  end

  lpd_decode_select #(
    .OFFSETS (OFFSETS),
    .SPAN    (SPAN),
    .WIDTH   (BODY_BITS)
  ) u_select (
    .prefix (pick_prefix),
    .body   (pick_body),
    .run    (run),
    .picked (picked)
  );

  for (genvar o = 0; o < OFFSETS; o++) begin : g_decoder
    logic late;

    if (!SPLIT) begin : g_fixed
      assign late = (o >= LATE);
    end else if (o + OFFSETS >= LATE) begin : g_second
      assign late = f2_upper[o / SEGMENT_BYTES] | (o >= LATE);
    end else begin : g_first
      assign late = 1'b0;
    end

    lpd_length_decoder u_decoder (
      .mode         (f2_mode[o / SEGMENT_BYTES]),
      .late         (late),
      .run          (run[o]),
      .prefix_bad   (f2_prefix_bad[o]),
      .operand_seen (f2_operand_seen[o]),
      .address_seen (f2_address_seen[o]),
      .length32     (picked[o][3:0]),
      .length16     (picked[o][7:4]),
      .variable     (picked[o][9:8]),
      .rex_w        (picked[o][10]),
      .length       (length[o]),
      .bad          (bad[o]),
      .unknown      (unknown[o])
    );
  end

  // ---------------------------------------------------------------------------
  // F3 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid & (f2_half | !SPLIT);
    end
  end

  // Each output segment is written by the pass that decodes it
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_f3
    localparam int  PASS = (s * SEGMENT_BYTES) / OFFSETS;
    logic           enable;

    if (SPLIT) begin : g_split
      assign enable = (f2_valid & (f2_half == PASS[0])) | reset;
    end else begin : g_whole
      assign enable = f2_valid | reset;
    end

    lpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_enable),
      .gated_clk   (f3_clock[s])
    );

    localparam int FIRST = (s * SEGMENT_BYTES) % OFFSETS;

    logic [SEGMENT_BYTES-1:0][3:0] length_q;
    logic [SEGMENT_BYTES-1:0]      bad_q;
    logic [SEGMENT_BYTES-1:0]      unknown_q;

    always_ff @(posedge f3_clock[s]) begin
      length_q  <= length[FIRST +: SEGMENT_BYTES];
      bad_q     <= bad[FIRST +: SEGMENT_BYTES];
      unknown_q <= unknown[FIRST +: SEGMENT_BYTES];
    end

    assign f3_length[s*SEGMENT_BYTES +: SEGMENT_BYTES]  = length_q;
    assign f3_bad[s*SEGMENT_BYTES +: SEGMENT_BYTES]     = bad_q;
    assign f3_unknown[s*SEGMENT_BYTES +: SEGMENT_BYTES] = unknown_q;
  end

endmodule
