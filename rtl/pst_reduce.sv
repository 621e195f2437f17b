// ==========================================================================
// pst_reduce.sv : merge of tile results into batch results
// ==========================================================================

module pst_reduce #(
  parameter int CELLS_PER_TILE = 9
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       tile_result_valid,
  input  logic [15:0][1:0]  tile_result_alignment,
  input  logic [15:0][15:0] tile_result_score,
  input  logic [15:0][1:0]  tile_result_move,
  input  logic [15:0][3:0]  tile_result_cell,

  output logic              batch_result_valid,
  output logic [103:0]      batch_result,
  input  logic              batch_result_taken
);

  localparam int CELLS = 16 * CELLS_PER_TILE;
  localparam int HALF  = CELLS / 2;

  // A candidate's rank orders end cells by column, then row, and lower wins.
  // Cells of tiles 0 to 7 keep their position, the rest are mirrored above them.
  typedef struct packed {
    logic        valid;
    logic [15:0] score;
    logic [1:0]  move;
    logic [7:0]  rank;
  } order_t;

  typedef struct packed {
    logic [1:0]  alignment;
    order_t      order;
  } candidate_t;

  function automatic logic better(input order_t a, input order_t b);
    if (!a.valid)
      return 1'b0;
    if (!b.valid)
      return 1'b1;
    if (a.score != b.score)
      return $signed(a.score) > $signed(b.score);
    if (a.move != b.move)
      return a.move < b.move;
    return a.rank < b.rank;
  endfunction

  // ========================================================================
  // Tile-side registers
  // ========================================================================

  logic        edge_valid     [16];
  logic [1:0]  edge_alignment [16];
  logic [15:0] edge_score     [16];
  logic [1:0]  edge_move      [16];
  logic [3:0]  edge_cell      [16];

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 16; tile++) begin
      if (!rst_n)
        edge_valid[tile] <= 1'b0;
      else
        edge_valid[tile] <= tile_result_valid[tile];
      edge_alignment[tile] <= tile_result_alignment[tile];
      edge_score[tile]     <= tile_result_score[tile];
      edge_move[tile]      <= tile_result_move[tile];
      edge_cell[tile]      <= tile_result_cell[tile];
    end
  end

  candidate_t tile_candidate [16];

  always_comb begin
    for (int tile = 0; tile < 16; tile++) begin
      tile_candidate[tile].alignment   = edge_alignment[tile];
      tile_candidate[tile].order.valid = edge_valid[tile];
      tile_candidate[tile].order.score = edge_score[tile];
      tile_candidate[tile].order.move  = edge_move[tile];
      if (tile < 8)
        tile_candidate[tile].order.rank = 8'(tile * CELLS_PER_TILE) + {4'd0, edge_cell[tile]};
      else
        tile_candidate[tile].order.rank = 8'(CELLS + HALF - 1 - tile * CELLS_PER_TILE) - {4'd0, edge_cell[tile]};
    end
  end

  // ========================================================================
  // Merge tree
  // ========================================================================

  // Each level takes two cycles: the comparison is registered with both
  // candidates, and the choice in the cycle after. The candidates of a level
  // lie up to half the die apart, so a compare and a select with the wire
  // between them do not fit in one period. Level 1 pairs tile t with tile
  // 15 - t, which sits beside it.
  candidate_t column_left  [8];
  candidate_t column_right [8];
  logic       column_take  [8];
  candidate_t column_best  [8];
  candidate_t pair_left    [4];
  candidate_t pair_right   [4];
  logic       pair_take    [4];
  candidate_t pair_best    [4];
  candidate_t half_left    [2];
  candidate_t half_right   [2];
  logic       half_take    [2];
  candidate_t half_best    [2];
  candidate_t strip_left;
  candidate_t strip_right;
  logic       strip_take;
  candidate_t strip_best;

  // Comparison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int column = 0; column < 8; column++) begin
        column_left[column].order.valid  <= 1'b0;
        column_right[column].order.valid <= 1'b0;
      end
      for (int pair = 0; pair < 4; pair++) begin
        pair_left[pair].order.valid  <= 1'b0;
        pair_right[pair].order.valid <= 1'b0;
      end
      for (int half = 0; half < 2; half++) begin
        half_left[half].order.valid  <= 1'b0;
        half_right[half].order.valid <= 1'b0;
      end
      strip_left.order.valid  <= 1'b0;
      strip_right.order.valid <= 1'b0;
    end else begin
      for (int column = 0; column < 8; column++) begin
        column_left[column]  <= tile_candidate[column];
        column_right[column] <= tile_candidate[15-column];
      end
      for (int pair = 0; pair < 4; pair++) begin
        pair_left[pair]  <= column_best[2*pair];
        pair_right[pair] <= column_best[2*pair+1];
      end
      for (int half = 0; half < 2; half++) begin
        half_left[half]  <= pair_best[2*half];
        half_right[half] <= pair_best[2*half+1];
      end
      strip_left  <= half_best[0];
      strip_right <= half_best[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++)
      column_take[column] <= better(tile_candidate[15-column].order, tile_candidate[column].order);
    for (int pair = 0; pair < 4; pair++)
      pair_take[pair] <= better(column_best[2*pair+1].order, column_best[2*pair].order);
    for (int half = 0; half < 2; half++)
      half_take[half] <= better(pair_best[2*half+1].order, pair_best[2*half].order);
    strip_take <= better(half_best[1].order, half_best[0].order);
  end

  // Choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int column = 0; column < 8; column++)
        column_best[column].order.valid <= 1'b0;
      for (int pair = 0; pair < 4; pair++)
        pair_best[pair].order.valid <= 1'b0;
      for (int half = 0; half < 2; half++)
        half_best[half].order.valid <= 1'b0;
      strip_best.order.valid <= 1'b0;
    end else begin
      for (int column = 0; column < 8; column++)
        column_best[column] <= column_take[column] ? column_right[column] : column_left[column];
      for (int pair = 0; pair < 4; pair++)
        pair_best[pair] <= pair_take[pair] ? pair_right[pair] : pair_left[pair];
      for (int half = 0; half < 2; half++)
        half_best[half] <= half_take[half] ? half_right[half] : half_left[half];
      strip_best <= strip_take ? strip_right : strip_left;
    end
  end

  // ========================================================================
  // Batch assembly
  // ========================================================================

  logic [7:0]   strip_diagonal;
  logic [3:0]   received;
  logic [3:0]   received_next;
  logic [103:0] assembly;
  logic         complete;

  assign strip_diagonal = (strip_best.order.rank < 8'(HALF))
                        ? strip_best.order.rank - 8'(HALF)
                        : 8'(CELLS - 1) - strip_best.order.rank;

  assign received_next = received | (strip_best.order.valid ? (4'd1 << strip_best.alignment) : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
      complete <= 1'b0;
    end else begin
      complete <= (received_next == 4'hF);
      received <= (received_next == 4'hF) ? 4'd0 : received_next;
    end
  end

  // Each field is written by a constant select: the netlist simulators read a
  // register written at a variable offset differently.
  always_ff @(posedge clk) begin
    for (int alignment = 0; alignment < 4; alignment++) begin
      if (strip_best.order.valid && strip_best.alignment == 2'(alignment))
        assembly[26*alignment +: 26] <= {strip_diagonal, strip_best.order.move, strip_best.order.score};
    end
  end

  // ========================================================================
  // Result queue
  // ========================================================================

  // Entry 0 drives batch_result. A pulse announces each entry once, when it
  // reaches the head, and the entry stays until batch_result_taken.
  logic [103:0] held [2];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         pop;
  logic         shown;
  logic         shown_after;
  logic         announce;

  assign pop         = batch_result_taken && (count != 2'd0);
  assign count_next  = count + {1'b0, complete} - {1'b0, pop};
  assign shown_after = pop ? 1'b0 : shown;
  assign announce    = (count_next != 2'd0) && !shown_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count              <= '0;
      shown              <= 1'b0;
      batch_result_valid <= 1'b0;
    end else begin
      count              <= count_next;
      shown              <= shown_after || announce;
      batch_result_valid <= announce;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count == 2'd2)
        held[0] <= held[1];
      else if (complete)
        held[0] <= assembly;
      if (complete && count == 2'd2)
        held[1] <= assembly;
    end else if (complete) begin
      if (count == 2'd0)
        held[0] <= assembly;
      else
        held[1] <= assembly;
    end
  end

  assign batch_result = held[0];

endmodule
