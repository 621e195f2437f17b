// ==========================================================================
// pst_egress.sv : m_axis output register with skid entry
// ==========================================================================

module pst_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         port_rst_n,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [127:0] record_data,
  input  logic         record_user,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  output logic         place_free
);

  logic [127:0] skid_data;
  logic         skid_user;
  logic         skid_valid;
  logic         push;
  logic         pop;
  logic         out_valid;
  logic         out_valid_next;

  // record_ready is the inverted skid flag, so it never waits on m_axis_tready
  assign record_ready = !skid_valid;
  assign push         = record_valid && !skid_valid;
  assign pop          = out_valid && m_axis_tready;
  assign m_axis_tlast = m_axis_tvalid;

  // ------------------------------------------------------------------------
  // Output and skid registers
  // ------------------------------------------------------------------------

  // The unit's copy of the output valid, the skid flag and place_free take
  // the reset one cycle ahead of the rest of the unit, from the register at
  // the west edge.
  assign out_valid_next = rst_n && early_rst_n && ((!out_valid || pop) ? (skid_valid || push) : out_valid);

  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      skid_valid <= 1'b0;
      place_free <= 1'b0;
    end else begin
      place_free <= pop;
      if (!out_valid || pop) begin
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // m_axis_tvalid is a copy of out_valid that also takes the rst_n pin, so
  // that it is low from the second cycle of reset. The two differ only from
  // then until the west register has reset out_valid. The copy drives the
  // ports alone, and the pin's path to it crosses the die.
  always_ff @(posedge clk) begin
    m_axis_tvalid <= port_rst_n && out_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tuser <= skid_user;
      end else if (push) begin
        m_axis_tdata <= record_data;
        m_axis_tuser <= record_user;
      end
    end
    // Load the skid entry whenever it is empty, to keep m_axis_tready off
    // its enable. It only counts once skid_valid is set.
    if (!skid_valid) begin
      skid_data <= record_data;
      skid_user <= record_user;
    end
  end

endmodule
