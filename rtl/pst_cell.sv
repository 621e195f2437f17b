// ==========================================================================
// pst_cell.sv : one band diagonal of the affine-gap array
// ==========================================================================

module pst_cell (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        run,
  input  logic        shift,
  input  logic        swap,
  input  logic [1:0]  phase,
  input  logic [3:0]  match,
  input  logic [3:0]  mismatch,
  input  logic [3:0]  gap_open,
  input  logic [3:0]  gap_extend,

  input  logic [4:0]  west_q_in,
  input  logic [15:0] west_h_in,
  input  logic [15:0] west_e_in,
  input  logic [4:0]  east_r_in,
  input  logic [15:0] east_h_in,
  input  logic [15:0] east_f_in,

  output logic [4:0]  q_out,
  output logic [4:0]  r_out,
  output logic [15:0] h_out,
  output logic [15:0] e_out,
  output logic [15:0] f_out,
  output logic [1:0]  move_out,
  output logic        end_out,

  input  logic [9:0]  shadow_q_in,
  input  logic [9:0]  shadow_r_in,
  output logic [9:0]  shadow_q_out,
  output logic [9:0]  shadow_r_out
);

  // ========================================================================
  // Field positions
  // ========================================================================

  localparam int BASE_LAST    = 2;
  localparam int BASE_FIRST   = 3;
  localparam int BASE_VALID   = 4;
  localparam int SHADOW_FIRST = 8;
  localparam int SHADOW_VALID = 9;

  localparam logic [15:0] MIN  = 16'h8000;
  localparam logic [15:0] ZERO = 16'h0000;

  // ========================================================================
  // Saturating arithmetic
  // ========================================================================

  // Carry-select form of the 17-bit sum and clamp, to keep stage 2 short.
  // Only 0x7ffX can overflow upward and only 0x800X downward.
  function automatic logic [15:0] add_small(input logic [15:0] value, input logic [4:0] delta);
    logic [4:0]  low;
    logic [11:0] upper;
    logic        carry;
    logic        borrow;
    low    = {1'b0, value[3:0]} + {1'b0, delta[3:0]};
    carry  = low[4] & ~delta[4];
    borrow = ~low[4] & delta[4];
    if (carry)
      upper = value[15:4] + 12'd1;
    else if (borrow)
      upper = value[15:4] - 12'd1;
    else
      upper = value[15:4];
    if (carry && value[15:4] == 12'h7ff)
      add_small = 16'h7fff;
    else if (borrow && value[15:4] == 12'h800)
      add_small = 16'h8000;
    else
      add_small = {upper, low[3:0]};
  endfunction

  // Penalties only subtract, so the upper bits either hold or decrement.
  function automatic logic [15:0] subtract_small(input logic [15:0] value, input logic [3:0] penalty);
    logic [4:0] low;
    logic       borrow;
    low    = {1'b0, value[3:0]} - {1'b0, penalty};
    borrow = low[4];
    if (borrow && value[15:4] == 12'h800)
      subtract_small = 16'h8000;
    else if (borrow)
      subtract_small = {value[15:4] - 12'd1, low[3:0]};
    else
      subtract_small = {value[15:4], low[3:0]};
  endfunction

  // ========================================================================
  // Clock gates
  // ========================================================================

  logic stage_clock;
  logic shadow_clock;

  pst_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  pst_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shift | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  // ========================================================================
  // Shadow chains
  // ========================================================================

  logic [9:0] shadow_q;
  logic [9:0] shadow_r;

  always_ff @(posedge shadow_clock) begin
    shadow_q <= shadow_q_in;
    shadow_r <= shadow_r_in;
    if (reset) begin
      shadow_q[SHADOW_VALID] <= 1'b0;
      shadow_r[SHADOW_VALID] <= 1'b0;
    end
  end

  assign shadow_q_out = shadow_q;
  assign shadow_r_out = shadow_r;

  // ========================================================================
  // Stage registers
  // ========================================================================

  logic [4:0]  stage1_q;
  logic [4:0]  stage1_r;
  logic [15:0] stage1_h_left;
  logic [15:0] stage1_e_left;
  logic [15:0] stage1_h_up;
  logic [15:0] stage1_f_up;
  logic [15:0] stage1_h_diag;
  logic [4:0]  stage1_score;

  logic [4:0]  stage2_q;
  logic [4:0]  stage2_r;
  logic [15:0] stage2_h_left_open;
  logic [15:0] stage2_e_left_extend;
  logic [15:0] stage2_h_up_open;
  logic [15:0] stage2_f_up_extend;
  logic [15:0] stage2_diag;

  logic [4:0]  stage3_q;
  logic [4:0]  stage3_r;
  logic [15:0] stage3_e;
  logic [15:0] stage3_f;
  logic [15:0] stage3_diag;

  logic [4:0]  stage4_q;
  logic [4:0]  stage4_r;
  logic [15:0] stage4_h;
  logic [15:0] stage4_e;
  logic [15:0] stage4_f;
  logic [1:0]  stage4_move;
  logic        stage4_end;

  // ========================================================================
  // Stage 1: hop, swap, boundary forcing, score select
  // ========================================================================

  logic [1:0]  shadow_q_base;
  logic [1:0]  shadow_r_base;
  logic [4:0]  shadow_query;
  logic [4:0]  shadow_reference;
  logic [4:0]  query;
  logic [4:0]  reference;
  logic [4:0]  match_score;
  logic [4:0]  mismatch_score;
  logic [4:0]  link_score;
  logic [4:0]  shadow_score;
  logic [4:0]  pair_score;
  logic        link_first_row;
  logic        link_first_column;
  logic        shadow_first_row;
  logic        shadow_first_column;
  logic        first_row;
  logic        first_column;

  assign match_score    = {1'b0, match};
  assign mismatch_score = -{1'b0, mismatch};

  // Shadow fields for this phase (never a last base)
  always_comb begin
    shadow_q_base    = shadow_q[2 * phase +: 2];
    shadow_r_base    = shadow_r[2 * phase +: 2];
    shadow_query     = {shadow_q[SHADOW_VALID], shadow_q[SHADOW_FIRST], 1'b0, shadow_q_base};
    shadow_reference = {shadow_r[SHADOW_VALID], shadow_r[SHADOW_FIRST], 1'b0, shadow_r_base};
  end

  // A cell that does not compute adds 0, so its own H passes down the stages.
  function automatic logic [4:0] select_score(input logic [4:0] query_field, input logic [4:0] reference_field,
                                              input logic [4:0] on_match, input logic [4:0] on_mismatch);
    if (!(query_field[BASE_VALID] && reference_field[BASE_VALID]))
      select_score = 5'd0;
    else if (query_field[1:0] == reference_field[1:0])
      select_score = on_match;
    else
      select_score = on_mismatch;
  endfunction

  // Link and shadow terms are formed side by side, and swap picks one late
  // to keep the neighbour wires short of logic.
  assign link_score          = select_score(west_q_in, east_r_in, match_score, mismatch_score);
  assign shadow_score        = select_score(shadow_query, shadow_reference, match_score, mismatch_score);
  assign link_first_row      = west_q_in[BASE_VALID] & west_q_in[BASE_FIRST];
  assign link_first_column   = east_r_in[BASE_VALID] & east_r_in[BASE_FIRST];
  assign shadow_first_row    = shadow_query[BASE_VALID] & shadow_query[BASE_FIRST];
  assign shadow_first_column = shadow_reference[BASE_VALID] & shadow_reference[BASE_FIRST];

  assign query        = swap ? shadow_query        : west_q_in;
  assign reference    = swap ? shadow_reference    : east_r_in;
  assign pair_score   = swap ? shadow_score        : link_score;
  assign first_row    = swap ? shadow_first_row    : link_first_row;
  assign first_column = swap ? shadow_first_column : link_first_column;

  always_ff @(posedge stage_clock) begin
    stage1_q      <= query;
    stage1_r      <= reference;
    stage1_h_left <= first_column ? ZERO : west_h_in;
    stage1_e_left <= first_column ? MIN  : west_e_in;
    stage1_h_up   <= first_row    ? ZERO : east_h_in;
    stage1_f_up   <= first_row    ? MIN  : east_f_in;
    stage1_h_diag <= (first_row | first_column) ? ZERO : stage4_h;
    stage1_score  <= pair_score;
    if (reset) begin
      stage1_q[BASE_VALID] <= 1'b0;
      stage1_r[BASE_VALID] <= 1'b0;
    end
  end

  // ========================================================================
  // Stage 2: saturating sums
  // ========================================================================


  always_ff @(posedge stage_clock) begin
    stage2_q             <= stage1_q;
    stage2_r             <= stage1_r;
    stage2_h_left_open   <= subtract_small(stage1_h_left, gap_open);
    stage2_e_left_extend <= subtract_small(stage1_e_left, gap_extend);
    stage2_h_up_open     <= subtract_small(stage1_h_up, gap_open);
    stage2_f_up_extend   <= subtract_small(stage1_f_up, gap_extend);
    stage2_diag          <= add_small(stage1_h_diag, stage1_score);
    if (reset) begin
      stage2_q[BASE_VALID] <= 1'b0;
      stage2_r[BASE_VALID] <= 1'b0;
    end
  end

  // ========================================================================
  // Stage 3: gap maxima
  // ========================================================================

  logic [15:0] deletion;
  logic [15:0] insertion;

  assign deletion  = ($signed(stage2_h_left_open) >= $signed(stage2_e_left_extend)) ? stage2_h_left_open : stage2_e_left_extend;
  assign insertion = ($signed(stage2_h_up_open) >= $signed(stage2_f_up_extend)) ? stage2_h_up_open : stage2_f_up_extend;

  always_ff @(posedge stage_clock) begin
    stage3_q    <= stage2_q;
    stage3_r    <= stage2_r;
    stage3_e    <= deletion;
    stage3_f    <= insertion;
    stage3_diag <= stage2_diag;
    if (reset) begin
      stage3_q[BASE_VALID] <= 1'b0;
      stage3_r[BASE_VALID] <= 1'b0;
    end
  end

  // ========================================================================
  // Stage 4: cell maximum and move
  // ========================================================================

  logic       computed;
  logic       diag_wins;
  logic       insertion_wins;
  logic [1:0] move;
  logic [15:0] best;

  assign computed       = stage3_q[BASE_VALID] & stage3_r[BASE_VALID];
  assign diag_wins      = ($signed(stage3_diag) >= $signed(stage3_f)) & ($signed(stage3_diag) >= $signed(stage3_e));
  assign insertion_wins = $signed(stage3_f) >= $signed(stage3_e);

  // Tie order is diagonal, then insertion (F), then deletion (E).
  always_comb begin
    if (diag_wins || !computed) begin
      move = 2'd0;
      best = stage3_diag;
    end else if (insertion_wins) begin
      move = 2'd1;
      best = stage3_f;
    end else begin
      move = 2'd2;
      best = stage3_e;
    end
  end

  always_ff @(posedge stage_clock) begin
    stage4_q    <= stage3_q;
    stage4_r    <= stage3_r;
    stage4_h    <= best;
    stage4_e    <= stage3_e;
    stage4_f    <= stage3_f;
    stage4_move <= move;
    stage4_end  <= computed & (stage3_q[BASE_LAST] | stage3_r[BASE_LAST]);
    if (reset) begin
      stage4_q[BASE_VALID] <= 1'b0;
      stage4_r[BASE_VALID] <= 1'b0;
      stage4_h             <= MIN;
      stage4_end           <= 1'b0;
    end
  end

  // ========================================================================
  // Outputs
  // ========================================================================

  assign q_out    = stage4_q;
  assign r_out    = stage4_r;
  assign h_out    = stage4_h;
  assign e_out    = stage4_e;
  assign f_out    = stage4_f;
  assign move_out = stage4_move;
  assign end_out  = stage4_end;

endmodule
