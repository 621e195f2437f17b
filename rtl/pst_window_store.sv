// ==========================================================================
// pst_window_store.sv : eight-bank store of the wells' windows
// ==========================================================================

// Word w of well n lives in bank {w, n[0]} at address n[8:1]. One access
// covers all four words of a well.

module pst_window_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [8:0]   well,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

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

endmodule
