// ==========================================================================
// pst_broadcast.sv : equal-latency array control and reset tree
// ==========================================================================

module pst_broadcast #(
  parameter int LATENCY = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             run,
  input  logic             swap,
  input  logic             drain,
  input  logic             shift,
  input  logic [1:0]       phase,
  input  logic [3:0]       match,
  input  logic [3:0]       mismatch,
  input  logic [3:0]       gap_open,
  input  logic [3:0]       gap_extend,

  output logic [15:0]      tile_rst_n,
  output logic [15:0]      tile_run,
  output logic [15:0]      tile_swap,
  output logic [15:0]      tile_drain,
  output logic [15:0]      tile_shift,
  output logic [15:0][1:0] tile_phase,
  output logic [15:0][3:0] tile_match,
  output logic [15:0][3:0] tile_mismatch,
  output logic [15:0][3:0] tile_gap_open,
  output logic [15:0][3:0] tile_gap_extend
);

  localparam int WIDTH = 23;

  // Groups hold the four tiles of two floorplan columns (tile t sits above tile 15 - t).
  function automatic int group_of(input int tile);
    int column;
    column = (tile < 8) ? tile : 15 - tile;
    return column / 2;
  endfunction

  // ========================================================================
  // Register tree
  // ========================================================================

  // Data registers carry no reset. The feeder holds its reset values for
  // longer than the tree is deep, and rst_n itself travels as data.
  logic [WIDTH-1:0] root;
  logic [WIDTH-1:0] group_value [4];
  logic [WIDTH-1:0] tile_value  [16];

  always_ff @(posedge clk) begin
    root <= {rst_n, run, swap, drain, shift, phase, match, mismatch, gap_open, gap_extend};
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++)
      group_value[group] <= root;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 16; tile++)
      tile_value[tile] <= group_value[group_of(tile)];
  end

  // ========================================================================
  // Tile pins
  // ========================================================================

  always_comb begin
    for (int tile = 0; tile < 16; tile++) begin
      {tile_rst_n[tile], tile_run[tile], tile_swap[tile], tile_drain[tile], tile_shift[tile],
       tile_phase[tile], tile_match[tile], tile_mismatch[tile], tile_gap_open[tile],
       tile_gap_extend[tile]} = tile_value[tile];
    end
  end

endmodule
