// =============================================================================
// lpd_length_decoder.sv -- length and flags of one offset
// =============================================================================

module lpd_length_decoder (
  input  logic [1:0] mode,
  input  logic       late,
  input  logic [3:0] run,
  input  logic       prefix_bad,
  input  logic       operand_seen,
  input  logic       address_seen,
  input  logic [3:0] length32,
  input  logic [3:0] length16,
  input  logic [1:0] variable,
  input  logic       rex_w,
  output logic [3:0] length,
  output logic       bad,
  output logic       unknown
);

  localparam logic [1:0] SIZE_OPERAND = 2'd1;
  localparam logic [1:0] SIZE_WIDE    = 2'd2;
  localparam logic [1:0] SIZE_ADDRESS = 2'd3;

  logic       mode64;
  logic       mode16;
  logic       wide;
  logic       operand16;
  logic       address16;
  logic       address64;
  logic [3:0] base;
  logic [3:0] immediate;
  logic [5:0] total;
  logic       outside;

  // ---------------------------------------------------------------------------
  // Operand and address size
  // ---------------------------------------------------------------------------

  assign mode64 = mode[1];
  assign mode16 = (mode == 2'd0);

  // REX.W counts only as the last byte of a run
  assign wide = mode64 & rex_w & (run != 4'd0);

  assign operand16 = mode64 ? (operand_seen & !wide) : (mode16 ^ operand_seen);
  assign address16 = !mode64 & (mode16 ^ address_seen);
  assign address64 = mode64 & !address_seen;

  // ---------------------------------------------------------------------------
  // Length
  // ---------------------------------------------------------------------------

  assign base = address16 ? length16 : length32;

  always_comb begin
    immediate = 4'd0;
    case (variable)
      SIZE_OPERAND: immediate = operand16 ? 4'd2 : 4'd4;
      SIZE_WIDE:    immediate = operand16 ? 4'd2 : (wide ? 4'd8 : 4'd4);
      SIZE_ADDRESS: immediate = address16 ? 4'd2 : (address64 ? 4'd8 : 4'd4);
      default:      immediate = 4'd0;
    endcase
  end

  assign total  = {2'b00, run} + {2'b00, base} + {2'b00, immediate};
  assign length = total[3:0];

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  // A byte past the line end leaves the length unknown only when it lies in
  // the window. Before offset 50 the line end is at window position 15 or
  // later, and the length would exceed 15.
  assign outside = (base == 4'd15);
  assign unknown = !prefix_bad & outside & late;
  assign bad     = prefix_bad
                 | (outside & !late)
                 | (!outside & ((base == 4'd0) | (total > 6'd15)));

endmodule
