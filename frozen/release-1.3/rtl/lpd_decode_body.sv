// =============================================================================
// lpd_decode_body.sv -- instruction body from one start byte
// =============================================================================

module lpd_decode_body (
  input  logic            mode64,
  input  logic [6:0]      in_line,

  // Start byte
  input  logic            escape_0f,
  input  logic            lead_c4,
  input  logic            lead_c5,
  input  logic            lead_62,
  input  logic            one_modrm,
  input  logic [1:0]      one_fixed,
  input  logic [1:0]      one_variable,
  input  logic            one_branch,
  input  logic            one_group,

  // Second byte
  input  logic            escape_38,
  input  logic            escape_3a,
  input  logic            vex_form,
  input  logic [2:0]      vex_map,
  input  logic [2:0]      evex_map,
  input  logic            two_modrm,
  input  logic            two_register,
  input  logic            two_immediate,
  input  logic            two_branch,
  input  logic            modrm_reg_low,

  // VEX opcode at bytes 2 to 4
  input  logic [4:2]      vex_immediate,
  input  logic [4:2]      vex_no_modrm,

  // ModRM at bytes 1 to 5, SIB at bytes 2 to 6
  input  logic [5:1]      modrm_sib,
  input  logic [5:1]      modrm_disp8,
  input  logic [5:1]      modrm_disp16,
  input  logic [5:1]      modrm_disp32,
  input  logic [5:1]      modrm_mod0,
  input  logic [6:2]      sib_base5,

  output logic [3:0]      length32,
  output logic [3:0]      length16,
  output logic [1:0]      variable
);

  localparam logic [1:0] SIZE_NONE    = 2'd0;
  localparam logic [1:0] SIZE_OPERAND = 2'd1;

  localparam logic [3:0] CODE_INVALID = 4'd0;
  localparam logic [3:0] CODE_OUTSIDE = 4'd15;

  logic       vex_valid;
  logic       form_one;
  logic       form_0f;
  logic       form_38;
  logic       form_3a;
  logic       form_c5;
  logic       form_c4;
  logic       form_62;
  logic [5:1] modrm_at;
  logic [2:0] escape_bytes;
  logic       has_modrm;
  logic       memory;
  logic       group_taken;
  logic       near64_one;
  logic       near64_two;
  logic [2:0] fixed;
  logic       map_invalid;
  logic       sib;
  logic       base5;
  logic [1:0] disp16;
  logic [2:0] disp32;
  logic [2:0] last16;
  logic [2:0] last32;
  logic [3:0] sum16;
  logic [3:0] sum32;
  logic [6:0] reach16;
  logic [6:0] reach32;

  // ---------------------------------------------------------------------------
  // Escape form
  // ---------------------------------------------------------------------------

  assign vex_valid = (lead_c4 | lead_c5 | lead_62) & (mode64 | vex_form);

  assign form_one = !escape_0f & !vex_valid;
  assign form_0f  = escape_0f & !escape_38 & !escape_3a;
  assign form_38  = escape_0f & escape_38;
  assign form_3a  = escape_0f & escape_3a;
  assign form_c5  = lead_c5 & vex_valid;
  assign form_c4  = lead_c4 & vex_valid;
  assign form_62  = lead_62 & vex_valid;

  assign modrm_at = {form_62, form_c4, form_38 | form_3a | form_c5, form_0f, form_one};

  always_comb begin
    escape_bytes = 3'd0;
    if (form_0f) begin
      escape_bytes = 3'd1;
    end
    if (form_38 | form_3a | form_c5) begin
      escape_bytes = 3'd2;
    end
    if (form_c4) begin
      escape_bytes = 3'd3;
    end
    if (form_62) begin
      escape_bytes = 3'd4;
    end
  end

  assign map_invalid = (form_c4 & (vex_map == 3'b000)) | (form_62 & !evex_map[2]);

  // ---------------------------------------------------------------------------
  // ModRM presence and immediate
  // ---------------------------------------------------------------------------

  assign has_modrm = (form_one & one_modrm)
                   | (form_0f & two_modrm)
                   | form_38
                   | form_3a
                   | (form_c5 & !vex_no_modrm[2])
                   | (form_c4 & !(vex_map[0] & vex_no_modrm[3]))
                   | form_62;

  assign memory = has_modrm & !(form_0f & two_register);

  // F6 and F7 take their immediate only with reg 0 or 1
  assign group_taken = !one_group | modrm_reg_low;
  assign near64_one  = mode64 & one_branch;
  assign near64_two  = mode64 & two_branch;

  always_comb begin
    fixed    = 3'd0;
    variable = SIZE_NONE;
    if (form_one & group_taken) begin
      fixed    = near64_one ? 3'd4 : {1'b0, one_fixed};
      variable = near64_one ? SIZE_NONE : one_variable;
    end
    if (form_0f) begin
      fixed    = near64_two ? 3'd4 : {2'b00, two_immediate};
      variable = (two_branch & !mode64) ? SIZE_OPERAND : SIZE_NONE;
    end
    if (form_3a) begin
      fixed = 3'd1;
    end
    if (form_c5) begin
      fixed = {2'b00, vex_immediate[2]};
    end
    if (form_c4) begin
      fixed = {2'b00, (vex_map[0] & vex_immediate[3]) | vex_map[2]};
    end
    if (form_62) begin
      fixed = {2'b00, (evex_map[0] & vex_immediate[4]) | evex_map[1]};
    end
  end

  // ---------------------------------------------------------------------------
  // SIB and displacement
  // ---------------------------------------------------------------------------

  assign sib   = memory & |(modrm_at & modrm_sib);
  assign base5 = |(modrm_at & modrm_mod0 & sib_base5);

  always_comb begin
    disp16 = 2'd0;
    disp32 = 3'd0;
    if (memory & |(modrm_at & modrm_disp8)) begin
      disp16 = 2'd1;
      disp32 = 3'd1;
    end
    if (memory & |(modrm_at & modrm_disp16)) begin
      disp16 = 2'd2;
    end
    if (memory & (|(modrm_at & modrm_disp32) | (sib & base5))) begin
      disp32 = 3'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Base lengths
  // ---------------------------------------------------------------------------

  // A base length counts the escape or VEX/EVEX bytes, opcode, ModRM, SIB,
  // displacement and the fixed part of the immediate. Code 15 marks a byte
  // that the length depends on past the line end, and code 0 an invalid map.

  // Last byte that the length depends on, counted from the start byte
  assign last16 = escape_bytes + {2'b00, has_modrm};
  assign last32 = last16 + {2'b00, sib};

  assign sum16 = 4'd1 + escape_bytes + has_modrm + {2'b00, disp16} + fixed;
  assign sum32 = 4'd1 + escape_bytes + has_modrm + sib + disp32 + fixed;

  assign reach16 = in_line >> last16;
  assign reach32 = in_line >> last32;

  always_comb begin
    length16 = sum16;
    length32 = sum32;
    if (map_invalid) begin
      length16 = CODE_INVALID;
      length32 = CODE_INVALID;
    end
    if (!reach16[0]) begin
      length16 = CODE_OUTSIDE;
    end
    if (!reach32[0]) begin
      length32 = CODE_OUTSIDE;
    end
  end

endmodule
