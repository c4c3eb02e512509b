// =============================================================================
// lpd_reset_tb.sv -- two-stage delay of the distributed reset
// =============================================================================

module lpd_reset_tb;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n;
  logic fill_reset;
  logic decode_reset;
  logic chain_reset;
  logic queue_reset;
  logic store_reset;

  lpd_reset dut (.*);

  always #5 clk = !clk;

  logic pin_history [CYCLES];
  int   errors;
  int   asserted;

  initial begin
    logic want;

    errors   = 0;
    asserted = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      rst_n = cycle < 4 ? 1'b0 : $urandom_range(7) != 0;
      pin_history[cycle] = rst_n;
      @(posedge clk);
      @(negedge clk);

      // Low at edge t gives reset in the cycle after edge t + 1
      if (cycle >= 1) begin
        want = !pin_history[cycle - 1];
        asserted += want;
        if ({fill_reset, decode_reset, chain_reset, queue_reset, store_reset} !== {5{want}}) begin
          errors++;
          $display("ERROR cycle %0d: unit resets %b, expected all %b", cycle,
                   {fill_reset, decode_reset, chain_reset, queue_reset, store_reset}, want);
        end
      end
    end

    if (asserted < 20) begin
      errors++;
      $display("ERROR: reset asserted in only %0d cycles", asserted);
    end
    $display("lpd_reset_tb: %0d cycles in reset, %0d errors", asserted, errors);
    if (errors != 0) begin
      $error("lpd_reset_tb failed");
    end
    $finish;
  end

endmodule
