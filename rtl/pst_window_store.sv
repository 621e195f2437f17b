// ==========================================================================
// pst_window_store.sv : eight-bank store of the wells' windows
// ==========================================================================

// Word w of well n lives in bank {w, n[0]} at address n[8:1]. One access
// covers all four words of a well.
//
// With PST_SPLIT_BANKS defined (the derivative with split window-store
// banks), each bank is two fakeram_256x64 halves on the same clock and the
// same values of address, chip enable and write enable, the low half holding
// bits 63 to 0. The halves stand in eight pairs by bit slice: pair 2w + h
// holds half h of banks 2w and 2w + 1, which share that slice's write data,
// and its read data leave the pair after the even/odd select. Each pair has
// its own copy of the enables, the well and the read select.

module pst_window_store (
  input  logic         clk,
  input  logic         rst_n,
`ifdef PST_SPLIT_BANKS
  input  logic [7:0]   enable,
  input  logic [7:0]   write,
  input  logic [71:0]  well,
`else
  input  logic         enable,
  input  logic         write,
  input  logic [8:0]   well,
`endif
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

`ifdef PST_SPLIT_BANKS

  logic [63:0] half_read [8][2];
  logic [7:0]  read_odd;

  // ------------------------------------------------------------------------
  // Banks of two halves
  // ------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int WORD   = bank / 2;
    localparam int PARITY = bank % 2;

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int PAIR = 2 * WORD + half;

      pst_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable[PAIR] && (well[9*PAIR] == PARITY[0])),
        .write      (write[PAIR]),
        .address    (well[9*PAIR+1 +: 8]),
        .write_data (write_data[128*WORD + 64*half +: 64]),
        .read_data  (half_read[bank][half])
      );
    end
  end

  // ------------------------------------------------------------------------
  // Read select, one copy a pair
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (!rst_n)
        read_odd[pair] <= 1'b0;
      else if (enable[pair])
        read_odd[pair] <= well[9*pair];
    end
  end

  always_comb begin
    for (int pair = 0; pair < 8; pair++)
      read_data[64*pair +: 64] = read_odd[pair] ? half_read[2*(pair/2) + 1][pair%2]
                                                : half_read[2*(pair/2)][pair%2];
  end

`else

  logic [127:0] bank_read [8];
  logic         read_odd;

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int WORD   = bank / 2;
    localparam int PARITY = bank % 2;

    pst_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable && (well[0] == PARITY[0])),
      .write      (write),
      .address    (well[8:1]),
      .write_data (write_data[128*WORD +: 128]),
      .read_data  (bank_read[bank])
    );
  end

  // ------------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_odd <= 1'b0;
    else if (enable)
      read_odd <= well[0];
  end

  always_comb begin
    for (int word = 0; word < 4; word++)
      read_data[128*word +: 128] = read_odd ? bank_read[2*word + 1] : bank_read[2*word];
  end

`endif

endmodule
