// ==========================================================================
// pst_egress.sv : m_axis output register with skid entry
// ==========================================================================

module pst_egress (
  input  logic         clk,
  input  logic         rst_n,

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

  // record_ready is the inverted skid flag, so it never waits on m_axis_tready
  assign record_ready = !skid_valid;
  assign push         = record_valid && !skid_valid;
  assign pop          = m_axis_tvalid && m_axis_tready;
  assign m_axis_tlast = m_axis_tvalid;

  // ------------------------------------------------------------------------
  // Output and skid registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
      place_free    <= 1'b0;
    end else begin
      place_free <= pop;
      if (!m_axis_tvalid || pop) begin
        m_axis_tvalid <= skid_valid || push;
        skid_valid    <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || pop) begin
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
