// ==========================================================================
// pst_invariants.sv : checkers bound inside the design for the bench
// ==========================================================================

// The sign-off bench never reaches inside the design, so these checkers run
// only in the project's own invariant runs (make check-invariants), which
// compile them beside the bench. The checkers are bound to the leaf modules
// of the RTL.

// --------------------------------------------------------------------------
// Cells: shadow bases at the swap, and the H that computing cells read
// --------------------------------------------------------------------------

module pst_cell_checks (
  input logic        clk,
  input logic        reset,
  input logic        run,
  input logic        swap,
  input logic [1:0]  phase,
  input logic [9:0]  shadow_q,
  input logic [9:0]  shadow_r,
  input logic [4:0]  west_q_in,
  input logic [4:0]  east_r_in,
  input logic [15:0] east_h_in,
  input logic [4:0]  q_out,
  input logic [4:0]  r_out,
  input logic [15:0] h_out
);

  import pst_tb_pkg::*;

  localparam int CENTRE       = ARRAY_CELLS / 2;
  localparam int LAST_CELL    = ARRAY_CELLS - 1;
  localparam int H_FLOOR      = -15 * 128;
  localparam int FIRST        = 3;
  localparam int VALID        = 4;
  localparam int SHADOW_FIRST = 8;
  localparam int SHADOW_VALID = 9;

  int   cell_index = -1;
  int   batches = 0;
  bit   armed = 0;
  bit   half = 0;
  bit   query_place;
  bit   reference_place;
  bit   query_valid;
  bit   reference_valid;
  bit   first_row;
  bit   first_column;
  bit   computing;
  bit   fresh;
  bit   west_fresh;
  bit   east_fresh;
  bit   left_read;
  bit   up_read;
  bit   diagonal_read;
  bit   up_low;
  bit   h_low;

  // Whether stage 4 holds an H of the checked alignment that this cell
  // computed in this batch, carried unchanged through the steps in which it
  // does not compute
  bit   held = 0;

  // A fill of 73 pushes leaves q[i] in cell 72 - 2i and r[j] in cell
  // 72 + 2j. The previous fill's bases sit in the odd cells beyond them, so
  // no cell but 72 holds both at the swap.
  initial begin
    cell_index      = path_cell($sformatf("%m"));
    query_place     = (cell_index % 2 == 0) ? cell_index <= CENTRE : cell_index > CENTRE;
    reference_place = (cell_index % 2 == 0) ? cell_index >= CENTRE : cell_index < CENTRE;
  end

  // Values are read on the falling edge, between the array's updates, and
  // only once the first reset has reached the cell. To keep the runs short,
  // each batch is checked in one of its four alignments, in turn. Row -1,
  // column -1 and the chain ends give the H that a cell does not read from
  // a neighbour.
  always @(negedge clk) begin
    armed = armed || reset === 1'b1;
    if (armed && run && !reset && swap && phase == 2'd0) begin
      batches++;
    end
    if (reset || phase == 2'(batches)) begin
      check_edge();
    end
  end

  task automatic check_edge();
    query_valid     = swap ? shadow_q[SHADOW_VALID] : west_q_in[VALID];
    reference_valid = swap ? shadow_r[SHADOW_VALID] : east_r_in[VALID];
    first_row       = swap ? shadow_q[SHADOW_VALID] & shadow_q[SHADOW_FIRST] : west_q_in[VALID] & west_q_in[FIRST];
    first_column    = swap ? shadow_r[SHADOW_VALID] & shadow_r[SHADOW_FIRST] : east_r_in[VALID] & east_r_in[FIRST];
    computing       = run && !reset && query_valid && reference_valid;
    fresh           = q_out[VALID] & r_out[VALID];
    west_fresh      = cell_index > 0 && cell_fresh[!half][cell_index - 1];
    east_fresh      = cell_index < LAST_CELL && cell_fresh[!half][cell_index + 1];
    left_read       = computing && !first_column && cell_index > 0;
    up_read         = computing && !first_row && cell_index < LAST_CELL;
    diagonal_read   = computing && !first_row && !first_column;
    up_low          = $signed(east_h_in) < H_FLOOR;
    h_low           = $signed(h_out) < H_FLOOR;

    if (armed && cell_index >= 0 && run && !reset) begin
      if (swap && shadow_q[SHADOW_VALID] && !query_place) begin
        $error("cell %0d holds a shadow query at the swap", cell_index);
      end
      if (swap && shadow_r[SHADOW_VALID] && !reference_place) begin
        $error("cell %0d holds a shadow reference at the swap", cell_index);
      end
      if (swap && shadow_q[SHADOW_VALID] && shadow_r[SHADOW_VALID]) begin
        seen_swap_pairs++;
      end
      if (left_read && !west_fresh) begin
        $error("cell %0d reads h_left from cell %0d, which did not compute in the step before", cell_index, cell_index - 1);
      end
      if (up_read && !east_fresh) begin
        $error("cell %0d reads h_up from cell %0d, which did not compute in the step before", cell_index, cell_index + 1);
      end
      if (diagonal_read && !held) begin
        $error("cell %0d reads a diagonal H that it did not compute in this batch", cell_index);
      end
      if (up_read && up_low) begin
        $error("cell %0d reads h_up %0d, below %0d", cell_index, $signed(east_h_in), H_FLOOR);
      end
      if (fresh && h_low) begin
        $error("cell %0d computed H %0d, below %0d", cell_index, $signed(h_out), H_FLOOR);
      end
    end

    // State after the next rising edge of this alignment. Neighbours read it
    // from the other half of cell_fresh four cycles later, so no checker
    // reads an entry in the edge that writes it.
    if (cell_index >= 0) begin
      cell_fresh[half][cell_index] = computing;
    end
    if (reset) begin
      held = 0;
    end else if (run) begin
      held = computing || (!swap && !first_row && !first_column && held);
    end
    half = !half;
  endtask

endmodule

// --------------------------------------------------------------------------
// Tile reduce: end cells that arrive in drain cycles
// --------------------------------------------------------------------------

module pst_tile_reduce_checks (
  input logic       clk,
  input logic       reset,
  input logic       drain_state,
  input logic       candidate_valid,
  input logic [3:0] candidate_cell
);

  import pst_tb_pkg::*;

  localparam int CENTRE_TILE = 8;

  int tile = -1;
  bit armed = 0;

  initial begin
    tile = path_index($sformatf("%m"), "gen_tile");
  end

  // Only the end cell of diagonal 0 (cell 72, the first of tile 8) is
  // computed in step 254, late enough to reach the reduce while it drains.
  always @(negedge clk) begin
    if (reset === 1'b1) begin
      armed = 1;
    end
    if (armed && tile >= 0 && drain_state && candidate_valid) begin
      seen_drain_candidates++;
      if (!(tile == CENTRE_TILE && candidate_cell == 4'd0)) begin
        $error("tile %0d: end cell of its cell %0d arrives in a drain cycle", tile, candidate_cell);
      end
    end
  end

endmodule

// --------------------------------------------------------------------------
// Merge: reset of the tree, result queue and winning end cells
// --------------------------------------------------------------------------

module pst_reduce_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         column_take [8],
  input logic         pair_take [4],
  input logic         half_take [2],
  input logic         strip_take,
  input logic [1:0]   count,
  input logic [1:0]   count_next,
  input logic         pop,
  input logic         complete,
  input logic         batch_result_valid,
  input logic [103:0] batch_result
);

  import pst_model_pkg::*;
  import pst_tb_pkg::*;

  initial checks_bound = 1;

  logic previous_rst_n = 1'b1;
  bit   armed = 0;
  logic any_take;

  always_comb begin
    any_take = strip_take;
    for (int k = 0; k < 8; k++) begin
      any_take = any_take | column_take[k];
    end
    for (int k = 0; k < 4; k++) begin
      any_take = any_take | pair_take[k];
    end
    for (int k = 0; k < 2; k++) begin
      any_take = any_take | half_take[k];
    end
  end

  always @(negedge clk) begin
    // The take registers carry no reset. A right-hand entry that the reset
    // missed stays unread only while every take is 0 in the first cycle
    // after the reset.
    if (armed && rst_n && !previous_rst_n && any_take) begin
      $error("a merge take register is set in the first cycle after reset");
    end
    if (rst_n === 1'b0) begin
      armed = 1;
    end
    previous_rst_n = rst_n;

    if (armed && rst_n) begin
      // held[1] is live only with two results held, and every cycle that
      // brings the count to two writes it, so a third result must never come.
      if (count_next > 2'd2) begin
        $error("a third batch result completes while two are held");
      end
      if (pop && count == 2'd2) begin
        seen_pops_of_two++;
      end
      if (pop && complete) begin
        seen_pops_at_completion++;
      end

      // A column-127 end cell entered by an insertion never wins.
      if (batch_result_valid) begin
        for (int a = 0; a < 4; a++) begin
          if ($signed(batch_result[26*a + 18 +: 8]) >= 0 &&
              batch_result[26*a + 16 +: 2] == MOVE_INSERTION) begin
            $error("A%0d wins on diagonal %0d with an insertion", a,
                   $signed(batch_result[26*a + 18 +: 8]));
          end
        end
      end
    end
  end

endmodule

bind pst_cell pst_cell_checks u_checks (
  .clk       (clk),
  .reset     (reset),
  .run       (run),
  .swap      (swap),
  .phase     (phase),
  .shadow_q  (shadow_q),
  .shadow_r  (shadow_r),
  .west_q_in (west_q_in),
  .east_r_in (east_r_in),
  .east_h_in (east_h_in),
  .q_out     (q_out),
  .r_out     (r_out),
  .h_out     (h_out)
);

bind pst_tile_reduce pst_tile_reduce_checks u_checks (
  .clk             (clk),
  .reset           (reset),
  .drain_state     (drain_state),
  .candidate_valid (candidate_valid),
  .candidate_cell  (candidate_cell)
);

bind pst_reduce pst_reduce_checks u_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .column_take        (column_take),
  .pair_take          (pair_take),
  .half_take          (half_take),
  .strip_take         (strip_take),
  .count              (count),
  .count_next         (count_next),
  .pop                (pop),
  .complete           (complete),
  .batch_result_valid (batch_result_valid),
  .batch_result       (batch_result)
);
