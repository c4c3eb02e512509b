// =============================================================================
// lpd_store.sv -- vector store of four line banks and its sweep
// =============================================================================

module lpd_store import lpd_pkg::*; (
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_enable,

  // W1 writes, on distinct banks
  input  logic [WRITE_PORTS-1:0]                        w1_valid,
  input  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]         w1_slot,
  input  logic [WRITE_PORTS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] w1_vector,

  // L1 read
  input  logic                                          l1_read,
  input  logic [SLOT_BITS-1:0]                          l1_slot,
  output logic [BANKS-1:0][ENTRIES-1:0][LINE_BYTES-1:0] read_data,

  // Sweep status
  output logic                                          sweep_active,
  output logic                                          sweep_done_next
);

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  logic [ROW_BITS-1:0] sweep_row;
  logic                sweep_last;

  assign sweep_last = sweep_row == ROW_BITS'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
    end else if (sweep_active) begin
      sweep_active <= !sweep_last;
      sweep_row    <= sweep_row + 1'b1;
    end
  end

  assign sweep_done_next = !reset & (!sweep_active | sweep_last);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WRITE_PORTS-1:0]             port_hit;
    logic                               write_bank;
    logic                               read_bank;
    logic                               chip_enable;
    logic                               write_enable;
    logic [ROW_BITS-1:0]                address;
    logic [ROW_BITS-1:0]                write_row;
    logic [ENTRIES-1:0][LINE_BYTES-1:0] lane_data;

    // The sweep writes zero through the same data pins
    always_comb begin
      write_row = '0;
      lane_data = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        port_hit[p] = w1_valid[p] & (w1_slot[p][BANK_BITS-1:0] == BANK_BITS'(b)) & !sweep_active;
        write_row   = write_row | (w1_slot[p][SLOT_BITS-1:BANK_BITS] & {ROW_BITS{port_hit[p]}});
        lane_data   = lane_data | (w1_vector[p] & {(ENTRIES * LINE_BYTES){port_hit[p]}});
      end
    end

    assign write_bank   = |port_hit;
    assign read_bank    = l1_read & (l1_slot[BANK_BITS-1:0] == BANK_BITS'(b));
    assign chip_enable  = sweep_active | write_bank | read_bank;
    assign write_enable = sweep_active | write_bank;

    always_comb begin
      if (sweep_active) begin
        address = sweep_row;
      end else if (write_bank) begin
        address = write_row;
      end else begin
        address = l1_slot[SLOT_BITS-1:BANK_BITS];
      end
    end

    for (genvar v = 0; v < ENTRIES; v++) begin : g_lane
      lpd_sram u_sram (
        .clk          (clk),
        .reset        (reset),
        .scan_enable  (scan_enable),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (lane_data[v]),
        .read_data    (read_data[b][v])
      );
    end
  end

endmodule
