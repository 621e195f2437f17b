// ==========================================================================
// pst_reset_xcheck.sv : four-state reset check of pst_top's outputs
// ==========================================================================

`timescale 1ns/1ps

module pst_reset_xcheck;

  localparam int MIN_RESET_CYCLES  = 8;
  localparam int READY_AFTER_RESET = 16;
  localparam int BAND              = 144;

  // Configuration reads sent after reset, with their reset values
  localparam int          READS               = 3;
  localparam logic [7:0]  READ_ADDRESS [READS] = '{8'h00, 8'h03, 8'h05};
  localparam logic [31:0] READ_VALUE   [READS] = '{32'h0000_2442, 32'h0, 32'(BAND)};

  int  reset_cycles;
  int  check_cycles;
  real period_ns;
  int  errors = 0;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  // Inputs hold legal values from time 0. Nothing inside the design has an
  // initial value, so every register starts at X.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [0:0]   s_axis_tuser = '0;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire          m_axis_tlast;
  wire  [0:0]   m_axis_tuser;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  pst_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.74074;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void fail(int cycle, string message);
    errors++;
    $display("error in cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------------

  // Cycle c ends with the c-th rising edge of clk, so rst_n is low in cycles
  // 1 to reset_cycles. Outputs are read and inputs driven at the falling
  // edge inside each cycle.
  int  requests_taken = 0;
  int  readbacks = 0;
  int  ready_cycle = 0;
  bit  request_driven = 0;
  bit  ready_driven = 0;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = MIN_RESET_CYCLES;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 64;
    end
    $display("reset held for %0d cycles, outputs checked for %0d cycles after it", reset_cycles, check_cycles);
    if (reset_cycles < MIN_RESET_CYCLES) begin
      fail(1, $sformatf("rst_n held low for %0d cycles, below the minimum of %0d",
                        reset_cycles, MIN_RESET_CYCLES));
    end

    // Both outputs come from registers, so known values here would mean
    // that the run did not start from X.
    #(period_ns / 4.0);
    $display("cycle 1: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid);
    if (!$isunknown(s_axis_tready) && !$isunknown(m_axis_tvalid)) begin
      fail(1, "s_axis_tready and m_axis_tvalid are known before the first edge");
    end

    for (int cycle = 2; cycle <= reset_cycles + check_cycles; cycle++) begin
      @(negedge clk);
      check_reset_rules(cycle);
      check_known(cycle);
      check_readback(cycle);
      drive(cycle);
    end

    if (ready_cycle == 0) begin
      fail(reset_cycles + check_cycles, "s_axis_tready never rose after reset");
    end
    if (readbacks != READS) begin
      fail(reset_cycles + check_cycles, $sformatf("%0d of %0d readbacks seen", readbacks, READS));
    end
    $display("s_axis_tready rose in cycle %0d after reset, limit %0d", ready_cycle, READY_AFTER_RESET + 1);
    $display("%0d readbacks checked", readbacks);
    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) begin
      $error("reset check failed");
    end
    $finish;
  end

  // ------------------------------------------------------------------------
  // Reset rules
  // ------------------------------------------------------------------------

  task automatic check_reset_rules(int cycle);
    if (cycle <= reset_cycles) begin
      if (s_axis_tready !== 1'b0) begin
        fail(cycle, $sformatf("s_axis_tready is %b in reset cycle %0d", s_axis_tready, cycle));
      end
      if (cycle >= 2 && m_axis_tvalid !== 1'b0) begin
        fail(cycle, $sformatf("m_axis_tvalid is %b in reset cycle %0d", m_axis_tvalid, cycle));
      end
      return;
    end

    if (ready_cycle == 0) begin
      if (s_axis_tready === 1'b1) begin
        ready_cycle = cycle - reset_cycles;
      end else if (cycle - reset_cycles > READY_AFTER_RESET) begin
        fail(cycle, $sformatf("s_axis_tready still low %0d cycles after reset", cycle - reset_cycles));
        ready_cycle = -1;
      end
    end

    // No record can leave before the first request is taken.
    if (requests_taken == 0 && m_axis_tvalid !== 1'b0) begin
      fail(cycle, $sformatf("m_axis_tvalid is %b after reset with no packet sent", m_axis_tvalid));
    end
  endtask

  // ------------------------------------------------------------------------
  // Known outputs
  // ------------------------------------------------------------------------

  // Control outputs are checked from the second cycle of reset on, when the
  // rules above hold them low. The beat's data and user bits only count
  // while m_axis_tvalid is high.
  task automatic check_known(int cycle);
    if (cycle < 2) begin
      return;
    end
    if ($isunknown(s_axis_tready)) begin
      fail(cycle, $sformatf("s_axis_tready is %b", s_axis_tready));
    end
    if ($isunknown(m_axis_tvalid)) begin
      fail(cycle, $sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    end
    if ($isunknown(m_axis_tlast)) begin
      fail(cycle, $sformatf("m_axis_tlast is %b", m_axis_tlast));
    end
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser})) begin
      fail(cycle, $sformatf("m_axis beat has unknown bits: tuser %b, tdata %h", m_axis_tuser, m_axis_tdata));
    end
    if ($test$plusargs("scan_out_known") && $isunknown(scan_out)) begin
      fail(cycle, $sformatf("scan_out is %b", scan_out));
    end
  endtask

  // ------------------------------------------------------------------------
  // Readbacks
  // ------------------------------------------------------------------------

  task automatic check_readback(int cycle);
    logic [7:0]  address;
    logic [31:0] value;

    if (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1) begin
      return;
    end
    if (readbacks >= READS) begin
      fail(cycle, "more readbacks than requests");
      return;
    end
    address = m_axis_tdata[15:8];
    value   = m_axis_tdata[63:32];
    if (m_axis_tuser !== 1'b1 || m_axis_tlast !== 1'b1 || m_axis_tdata[1:0] !== 2'b00 ||
        address !== READ_ADDRESS[readbacks] || value !== READ_VALUE[readbacks]) begin
      fail(cycle, $sformatf("readback %0d: tuser %b, tlast %b, flags %b, address %h, data %h; expected address %h, data %h",
                            readbacks, m_axis_tuser, m_axis_tlast, m_axis_tdata[1:0], address, value,
                            READ_ADDRESS[readbacks], READ_VALUE[readbacks]));
    end
    readbacks++;
  endtask

  // ------------------------------------------------------------------------
  // Inputs
  // ------------------------------------------------------------------------

  // A beat driven in one cycle is taken at its closing edge if s_axis_tready
  // was high in that cycle.
  task automatic drive(int cycle);
    if (request_driven && ready_driven) begin
      requests_taken++;
    end

    rst_n <= cycle > reset_cycles;

    request_driven = ready_cycle > 0 && requests_taken < READS;
    ready_driven   = s_axis_tready === 1'b1;
    s_axis_tvalid <= request_driven;
    s_axis_tlast  <= request_driven;
    s_axis_tuser  <= request_driven;
    s_axis_tdata  <= request_driven ? {64'd0, 32'd0, 16'd0, READ_ADDRESS[requests_taken], 8'd0} : '0;
  endtask

endmodule
