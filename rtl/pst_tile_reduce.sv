// ==========================================================================
// pst_tile_reduce.sv : running best end cell of each alignment
// ==========================================================================

module pst_tile_reduce #(
  parameter int CELLS_PER_TILE = 9
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          run,
  input  logic [2:0]                    drain,
  input  logic [1:0]                    phase,
  input  logic [3:0]                    alignment,

  input  logic [CELLS_PER_TILE-1:0]     cell_end,
  input  logic [CELLS_PER_TILE*16-1:0]  cell_h,
  input  logic [CELLS_PER_TILE*2-1:0]   cell_move,

  output logic                          result_valid,
  output logic [1:0]                    result_alignment,
  output logic [15:0]                   result_score,
  output logic [1:0]                    result_move,
  output logic [3:0]                    result_cell
);

  // Drain arrives as three equal copies, so that no clone drives more than
  // 32 sinks. Copy 0 serves the state and the narrow results, copies 1 and 2
  // the two halves of the score.
  logic drain_state;
  logic drain_score_low;
  logic drain_score_high;

  assign drain_state      = drain[0];
  assign drain_score_low  = drain[1];
  assign drain_score_high = drain[2];

  // ========================================================================
  // Candidate of this cycle
  // ========================================================================

  // The stage 4 registers hold new values only after a cycle with run set.
  logic stages_loaded;

  always_ff @(posedge clk) begin
    stages_loaded <= run & ~reset;
  end

  logic        candidate_valid;
  logic [15:0] candidate_score;
  logic [1:0]  candidate_move;
  logic [3:0]  candidate_cell;

  // At most one cell of a tile is at its end cell in a step.
  always_comb begin
    candidate_score = 16'd0;
    candidate_move  = 2'd0;
    candidate_cell  = 4'd0;
    for (int index = 0; index < CELLS_PER_TILE; index++) begin
      if (cell_end[index]) begin
        candidate_score = candidate_score | cell_h[16*index +: 16];
        candidate_move  = candidate_move | cell_move[2*index +: 2];
        candidate_cell  = candidate_cell | 4'(index);
      end
    end
  end

  assign candidate_valid = stages_loaded & (|cell_end);

  // ========================================================================
  // Running best per alignment
  // ========================================================================

  logic [3:0]  best_occupied;
  logic [15:0] best_score [4];
  logic [1:0]  best_move  [4];
  logic [3:0]  best_cell  [4];

  logic        current_occupied;
  logic [15:0] current_score;
  logic [1:0]  current_move;
  logic [3:0]  current_cell;
  logic        replace;
  logic [15:0] merged_score;
  logic [1:0]  merged_move;
  logic [3:0]  merged_cell;

  // One-hot alignment select
  always_comb begin
    current_occupied = 1'b0;
    current_score    = 16'd0;
    current_move     = 2'd0;
    current_cell     = 4'd0;
    for (int a = 0; a < 4; a++) begin
      if (alignment[a]) begin
        current_occupied = current_occupied | best_occupied[a];
        current_score    = current_score | best_score[a];
        current_move     = current_move | best_move[a];
        current_cell     = current_cell | best_cell[a];
      end
    end
  end

  // Within a tile the earlier end cell has the lower column or row, so it stays on a full tie.
  always_comb begin
    replace = candidate_valid
            & (~current_occupied
              | ($signed(candidate_score) > $signed(current_score))
              | ((candidate_score == current_score) & (candidate_move < current_move)));
    merged_score = replace ? candidate_score : current_score;
    merged_move  = replace ? candidate_move  : current_move;
    merged_cell  = replace ? candidate_cell  : current_cell;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (reset)
        best_occupied[a] <= 1'b0;
      else if (alignment[a] && drain_state)
        best_occupied[a] <= 1'b0;
      else if (alignment[a] && replace)
        best_occupied[a] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (alignment[a] && replace) begin
        best_score[a] <= candidate_score;
        best_move[a]  <= candidate_move;
        best_cell[a]  <= candidate_cell;
      end
    end
  end

  // ========================================================================
  // Result during drain
  // ========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= drain_state;
    if (drain_state) begin
      result_alignment <= phase;
      result_move      <= merged_move;
      result_cell      <= merged_cell;
    end
    if (drain_score_low)
      result_score[7:0] <= merged_score[7:0];
    if (drain_score_high)
      result_score[15:8] <= merged_score[15:8];
  end

endmodule
