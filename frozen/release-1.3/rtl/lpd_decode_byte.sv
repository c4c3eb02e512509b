// =============================================================================
// lpd_decode_byte.sv -- classes of one line byte
// =============================================================================

module lpd_decode_byte (
  input  logic [7:0] value,
  input  logic       mode64,

  // As a prefix
  output logic       prefix,
  output logic       legacy,
  output logic       operand_size,
  output logic       address_size,
  output logic       rex_w,

  // As an escape or VEX/EVEX byte
  output logic       escape_0f,
  output logic       escape_38,
  output logic       escape_3a,
  output logic       lead_c4,
  output logic       lead_c5,
  output logic       lead_62,
  output logic       vex_form,
  output logic [2:0] vex_map,
  output logic [2:0] evex_map,

  // As an opcode of the one-byte map
  output logic       one_modrm,
  output logic [1:0] one_fixed,
  output logic [1:0] one_variable,
  output logic       one_branch,
  output logic       one_group,

  // As an opcode of map 0F
  output logic       two_modrm,
  output logic       two_register,
  output logic       two_immediate,
  output logic       two_branch,

  // As a VEX or EVEX opcode of map 0F
  output logic       vex_immediate,
  output logic       vex_no_modrm,

  // As a ModRM or SIB byte
  output logic       modrm_sib,
  output logic       modrm_disp8,
  output logic       modrm_disp16,
  output logic       modrm_disp32,
  output logic       modrm_mod0,
  output logic       modrm_reg_low,
  output logic       sib_base5
);

  // Variable immediate sizes, as in lpd_decode_body
  localparam logic [1:0] SIZE_NONE    = 2'd0;
  localparam logic [1:0] SIZE_OPERAND = 2'd1;
  localparam logic [1:0] SIZE_WIDE    = 2'd2;
  localparam logic [1:0] SIZE_ADDRESS = 2'd3;

  logic [1:0] mod;
  logic [2:0] rm;

  // ---------------------------------------------------------------------------
  // Prefixes
  // ---------------------------------------------------------------------------

  always_comb begin
    case (value)
      8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67:
        legacy = 1'b1;
      default:
        legacy = 1'b0;
    endcase
  end

  assign operand_size = (value == 8'h66);
  assign address_size = (value == 8'h67);
  assign prefix       = legacy | (mode64 & (value[7:4] == 4'h4));
  assign rex_w        = mode64 & (value[7:3] == 5'b01001);

  // ---------------------------------------------------------------------------
  // Escapes and VEX/EVEX fields
  // ---------------------------------------------------------------------------

  assign escape_0f = (value == 8'h0F);
  assign escape_38 = (value == 8'h38);
  assign escape_3a = (value == 8'h3A);
  assign lead_c4   = (value == 8'hC4);
  assign lead_c5   = (value == 8'hC5);
  assign lead_62   = (value == 8'h62);
  assign vex_form  = (value[7:6] == 2'b11);

  // VEX map select {0F3A, 0F38, 0F}, all clear when invalid
  assign vex_map[0] = (value[4:0] == 5'd1);
  assign vex_map[1] = (value[4:0] == 5'd2);
  assign vex_map[2] = (value[4:0] == 5'd3);

  // EVEX map {valid, 0F3A, 0F}
  assign evex_map[0] = (value[2:0] == 3'd1);
  assign evex_map[1] = (value[2:0] == 3'd3);
  assign evex_map[2] = (value[2:0] != 3'd0) & (value[2:0] != 3'd4) & (value[2:0] != 3'd7);

  // ---------------------------------------------------------------------------
  // One-byte map
  // ---------------------------------------------------------------------------

  always_comb begin
    one_modrm    = 1'b0;
    one_fixed    = 2'd0;
    one_variable = SIZE_NONE;
    one_branch   = 1'b0;
    one_group    = 1'b0;

    // Rows 0 to 3: ALU forms
    if (value[7:6] == 2'b00) begin
      one_modrm = !value[2];
      if (value[2:0] == 3'd4) begin
        one_fixed = 2'd1;
      end
      if (value[2:0] == 3'd5) begin
        one_variable = SIZE_OPERAND;
      end
    end

    case (value) inside
      8'h62, 8'h63, [8'h84:8'h8F], 8'hC4, 8'hC5, [8'hD0:8'hD3], [8'hD8:8'hDF], 8'hFE, 8'hFF: begin
        one_modrm = 1'b1;
      end
      8'h6A, [8'h70:8'h7F], 8'hA8, [8'hB0:8'hB7], 8'hCD, 8'hD4, 8'hD5, [8'hE0:8'hE7], 8'hEB: begin
        one_fixed = 2'd1;
      end
      8'h68, 8'hA9: begin
        one_variable = SIZE_OPERAND;
      end
      8'h6B, 8'h80, 8'h82, 8'h83, 8'hC0, 8'hC1, 8'hC6: begin
        one_modrm = 1'b1;
        one_fixed = 2'd1;
      end
      8'h69, 8'h81, 8'hC7: begin
        one_modrm    = 1'b1;
        one_variable = SIZE_OPERAND;
      end
      8'hC2, 8'hCA: begin
        one_fixed = 2'd2;
      end
      8'hC8: begin
        one_fixed = 2'd3;
      end
      8'h9A, 8'hEA: begin
        one_fixed    = 2'd2;
        one_variable = SIZE_OPERAND;
      end
      [8'hA0:8'hA3]: begin
        one_variable = SIZE_ADDRESS;
      end
      [8'hB8:8'hBF]: begin
        one_variable = SIZE_WIDE;
      end
      8'hE8, 8'hE9: begin
        one_variable = SIZE_OPERAND;
        one_branch   = 1'b1;
      end
      8'hF6: begin
        one_modrm = 1'b1;
        one_fixed = 2'd1;
        one_group = 1'b1;
      end
      8'hF7: begin
        one_modrm    = 1'b1;
        one_variable = SIZE_OPERAND;
        one_group    = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Map 0F
  // ---------------------------------------------------------------------------

  always_comb begin
    two_modrm     = 1'b1;
    two_register  = 1'b0;
    two_immediate = 1'b0;
    two_branch    = 1'b0;

    case (value) inside
      [8'h04:8'h0C], [8'h30:8'h3F], 8'h77, [8'hA0:8'hA2], [8'hA7:8'hAA], [8'hC8:8'hCF]: begin
        two_modrm = 1'b0;
      end
      [8'h20:8'h25]: begin
        two_register = 1'b1;
      end
      8'h0F, [8'h70:8'h73], 8'hA4, 8'hAC, 8'hBA, 8'hC2, [8'hC4:8'hC6]: begin
        two_immediate = 1'b1;
      end
      [8'h80:8'h8F]: begin
        two_modrm  = 1'b0;
        two_branch = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // VEX and EVEX map 0F
  // ---------------------------------------------------------------------------

  assign vex_immediate = (value[7:2] == 6'b011100) | (value == 8'hC2) | (value == 8'hC4)
                       | (value == 8'hC5) | (value == 8'hC6);
  assign vex_no_modrm  = (value == 8'h77);

  // ---------------------------------------------------------------------------
  // ModRM and SIB
  // ---------------------------------------------------------------------------

  assign mod = value[7:6];
  assign rm  = value[2:0];

  assign modrm_sib     = (mod != 2'b11) & (rm == 3'd4);
  assign modrm_disp8   = (mod == 2'b01);
  assign modrm_disp16  = (mod == 2'b10) | ((mod == 2'b00) & (rm == 3'd6));
  assign modrm_disp32  = (mod == 2'b10) | ((mod == 2'b00) & (rm == 3'd5));
  assign modrm_mod0    = (mod == 2'b00);
  assign modrm_reg_low = (value[5:4] == 2'b00);
  assign sib_base5     = (rm == 3'd5);

endmodule
