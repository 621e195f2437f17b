// ==========================================================================
// pst_tile.sv : array tile of cells, reduce and broadcast clones
// ==========================================================================

module pst_tile #(
  parameter int CELLS_PER_TILE = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [4:0]  west_q_in,
  input  logic [15:0] west_h_in,
  input  logic [15:0] west_e_in,
  input  logic [9:0]  west_shadow_q_in,
  output logic [4:0]  west_r_out,
  output logic [15:0] west_h_out,
  output logic [15:0] west_f_out,
  output logic [9:0]  west_shadow_r_out,

  input  logic [4:0]  east_r_in,
  input  logic [15:0] east_h_in,
  input  logic [15:0] east_f_in,
  input  logic [9:0]  east_shadow_r_in,
  output logic [4:0]  east_q_out,
  output logic [15:0] east_h_out,
  output logic [15:0] east_e_out,
  output logic [9:0]  east_shadow_q_out,

  input  logic        bcast_run,
  input  logic        bcast_swap,
  input  logic        bcast_drain,
  input  logic        bcast_shift,
  input  logic [1:0]  bcast_phase,
  input  logic [3:0]  bcast_match,
  input  logic [3:0]  bcast_mismatch,
  input  logic [3:0]  bcast_gap_open,
  input  logic [3:0]  bcast_gap_extend,

  output logic        result_valid,
  output logic [1:0]  result_alignment,
  output logic [15:0] result_score,
  output logic [1:0]  result_move,
  output logic [3:0]  result_cell
);

  localparam int CELLS = CELLS_PER_TILE;
  localparam int PAIRS = (CELLS + 1) / 2;

  // Chains are stitched in layout.
  assign scan_out = 2'b00;

  // ========================================================================
  // Receive registers
  // ========================================================================

  logic       rst_n_receive;
  logic       run_receive;
  logic       swap_receive;
  logic       drain_receive;
  logic       shift_receive;
  logic [1:0] phase_receive;
  logic [3:0] match_receive;
  logic [3:0] mismatch_receive;
  logic [3:0] gap_open_receive;
  logic [3:0] gap_extend_receive;

  always_ff @(posedge clk) begin
    rst_n_receive      <= rst_n;
    run_receive        <= bcast_run;
    swap_receive       <= bcast_swap;
    drain_receive      <= bcast_drain;
    shift_receive      <= bcast_shift;
    phase_receive      <= bcast_phase;
    match_receive      <= bcast_match;
    mismatch_receive   <= bcast_mismatch;
    gap_open_receive   <= bcast_gap_open;
    gap_extend_receive <= bcast_gap_extend;
  end

  // ========================================================================
  // Clone registers
  // ========================================================================

  // Reset, swap and phase each have 17 to 30 sinks in a cell, so every cell
  // gets its own clone of them. The other controls are shared by a pair.
  logic [CELLS-1:0] reset_clone;
  logic [PAIRS-1:0] run_clone;
  logic [CELLS-1:0] swap_clone;
  logic [PAIRS-1:0] shift_clone;
  logic [1:0]       phase_clone      [CELLS];
  logic [3:0]       match_clone      [PAIRS];
  logic [3:0]       mismatch_clone   [PAIRS];
  logic [3:0]       gap_open_clone   [PAIRS];
  logic [3:0]       gap_extend_clone [PAIRS];

  logic             reduce_reset_clone;
  logic             reduce_run_clone;
  logic [2:0]       reduce_drain_clone;
  logic [1:0]       reduce_phase_clone;
  logic [3:0]       reduce_alignment_clone;

  always_ff @(posedge clk) begin
    for (int index = 0; index < CELLS; index++) begin
      reset_clone[index] <= ~rst_n_receive;
      swap_clone[index]  <= swap_receive;
      phase_clone[index] <= phase_receive;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      run_clone[pair]        <= run_receive;
      shift_clone[pair]      <= shift_receive;
      match_clone[pair]      <= match_receive;
      mismatch_clone[pair]   <= mismatch_receive;
      gap_open_clone[pair]   <= gap_open_receive;
      gap_extend_clone[pair] <= gap_extend_receive;
    end
    reduce_reset_clone <= ~rst_n_receive;
    reduce_run_clone   <= run_receive;
    reduce_drain_clone <= {3{drain_receive}};
    reduce_phase_clone <= phase_receive;
    for (int a = 0; a < 4; a++) begin
      reduce_alignment_clone[a] <= phase_receive == 2'(a);
    end
  end

  // ========================================================================
  // Cell chain
  // ========================================================================

  logic [4:0]  q_link    [CELLS+1];
  logic [15:0] e_link    [CELLS+1];
  logic [15:0] h_east    [CELLS+1];
  logic [4:0]  r_link    [CELLS+1];
  logic [15:0] f_link    [CELLS+1];
  logic [15:0] h_west    [CELLS+1];
  logic [9:0]  shadow_q  [CELLS+1];
  logic [9:0]  shadow_r  [CELLS+1];

  logic [CELLS-1:0]    cell_end;
  logic [CELLS*16-1:0] cell_h;
  logic [CELLS*2-1:0]  cell_move;

  // Index k of an eastbound link is the input of cell k, and of a westbound link the output of cell k.
  assign q_link[0]          = west_q_in;
  assign h_east[0]          = west_h_in;
  assign e_link[0]          = west_e_in;
  assign shadow_q[0]        = west_shadow_q_in;
  assign r_link[CELLS]      = east_r_in;
  assign h_west[CELLS]      = east_h_in;
  assign f_link[CELLS]      = east_f_in;
  assign shadow_r[CELLS]    = east_shadow_r_in;

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    logic [15:0] h_out;

    pst_cell u_cell (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset        (reset_clone[index]),
      .run          (run_clone[index/2]),
      .shift        (shift_clone[index/2]),
      .swap         (swap_clone[index]),
      .phase        (phase_clone[index]),
      .match        (match_clone[index/2]),
      .mismatch     (mismatch_clone[index/2]),
      .gap_open     (gap_open_clone[index/2]),
      .gap_extend   (gap_extend_clone[index/2]),
      .west_q_in    (q_link[index]),
      .west_h_in    (h_east[index]),
      .west_e_in    (e_link[index]),
      .east_r_in    (r_link[index+1]),
      .east_h_in    (h_west[index+1]),
      .east_f_in    (f_link[index+1]),
      .q_out        (q_link[index+1]),
      .r_out        (r_link[index]),
      .h_out        (h_out),
      .e_out        (e_link[index+1]),
      .f_out        (f_link[index]),
      .move_out     (cell_move[2*index +: 2]),
      .end_out      (cell_end[index]),
      .shadow_q_in  (shadow_q[index]),
      .shadow_r_in  (shadow_r[index+1]),
      .shadow_q_out (shadow_q[index+1]),
      .shadow_r_out (shadow_r[index])
    );

    assign h_east[index+1]        = h_out;
    assign h_west[index]          = h_out;
    assign cell_h[16*index +: 16] = h_out;
  end

  assign east_q_out        = q_link[CELLS];
  assign east_h_out        = h_east[CELLS];
  assign east_e_out        = e_link[CELLS];
  assign east_shadow_q_out = shadow_q[CELLS];
  assign west_r_out        = r_link[0];
  assign west_h_out        = h_west[0];
  assign west_f_out        = f_link[0];
  assign west_shadow_r_out = shadow_r[0];

  // ========================================================================
  // Tile reduce
  // ========================================================================

  pst_tile_reduce #(
    .CELLS_PER_TILE (CELLS)
  ) u_reduce (
    .clk              (clk),
    .reset            (reduce_reset_clone),
    .run              (reduce_run_clone),
    .drain            (reduce_drain_clone),
    .phase            (reduce_phase_clone),
    .alignment        (reduce_alignment_clone),
    .cell_end         (cell_end),
    .cell_h           (cell_h),
    .cell_move        (cell_move),
    .result_valid     (result_valid),
    .result_alignment (result_alignment),
    .result_score     (result_score),
    .result_move      (result_move),
    .result_cell      (result_cell)
  );

endmodule
