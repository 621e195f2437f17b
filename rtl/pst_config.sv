// ==========================================================================
// pst_config.sv : configuration registers and packet counters
// ==========================================================================

module pst_config #(
  parameter int CELLS_PER_TILE = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic [63:0] readback,

  input  logic        count_subread,
  input  logic        count_error,

  output logic [15:0] scoring,
  output logic [15:0] full_threshold,
  output logic [15:0] partial_threshold
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_SCORING           = 8'h00;
  localparam logic [7:0]  ADDRESS_FULL_THRESHOLD    = 8'h01;
  localparam logic [7:0]  ADDRESS_PARTIAL_THRESHOLD = 8'h02;
  localparam logic [7:0]  ADDRESS_SUBREAD_COUNT     = 8'h03;
  localparam logic [7:0]  ADDRESS_ERROR_COUNT       = 8'h04;
  localparam logic [7:0]  ADDRESS_BAND              = 8'h05;

  localparam logic [15:0] RESET_SCORING             = 16'h2442;
  localparam logic [15:0] RESET_FULL_THRESHOLD      = 16'h00A0;
  localparam logic [15:0] RESET_PARTIAL_THRESHOLD   = 16'h0028;
  localparam logic [7:0]  BAND                      = 8'(16 * CELLS_PER_TILE);

  logic [31:0] subread_count;
  logic [31:0] error_count;

  // ------------------------------------------------------------------------
  // Request decode
  // ------------------------------------------------------------------------

  logic        writable;
  logic        known;
  logic        error;
  logic [31:0] value_after;

  always_comb begin
    writable    = 1'b0;
    known       = 1'b1;
    value_after = '0;
    case (request_address)
      ADDRESS_SCORING: begin
        writable    = 1'b1;
        value_after = {16'd0, request_write ? request_data[15:0] : scoring};
      end
      ADDRESS_FULL_THRESHOLD: begin
        writable    = 1'b1;
        value_after = {16'd0, request_write ? request_data[15:0] : full_threshold};
      end
      ADDRESS_PARTIAL_THRESHOLD: begin
        writable    = 1'b1;
        value_after = {16'd0, request_write ? request_data[15:0] : partial_threshold};
      end
      ADDRESS_SUBREAD_COUNT:
        value_after = subread_count;
      ADDRESS_ERROR_COUNT:
        value_after = error_count;
      ADDRESS_BAND:
        value_after = {24'd0, BAND};
      default:
        known = 1'b0;
    endcase
    error = !known || (request_write && !writable);
  end

  assign readback = {error ? 32'd0 : value_after, 16'd0, request_address, 6'd0, error, request_write};

  // ------------------------------------------------------------------------
  // Writable registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scoring           <= RESET_SCORING;
      full_threshold    <= RESET_FULL_THRESHOLD;
      partial_threshold <= RESET_PARTIAL_THRESHOLD;
    end else if (request_valid && request_write) begin
      case (request_address)
        ADDRESS_SCORING:           scoring           <= request_data[15:0];
        ADDRESS_FULL_THRESHOLD:    full_threshold    <= request_data[15:0];
        ADDRESS_PARTIAL_THRESHOLD: partial_threshold <= request_data[15:0];
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subread_count <= '0;
      error_count   <= '0;
    end else begin
      if (count_subread)
        subread_count <= subread_count + 32'd1;
      if (count_error)
        error_count <= error_count + 32'd1;
    end
  end

endmodule
