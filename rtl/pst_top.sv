// ==========================================================================
// pst_top.sv : LEYTE-PST subread orientation and pass stitcher
// ==========================================================================

module pst_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Must equal the default of pst_tile, which is never overridden here.
  localparam int CELLS_PER_TILE    = 9;
  localparam int BROADCAST_LATENCY = 3;

  localparam logic [15:0] SCORE_MIN = 16'h8000;

  // Chains are stitched in layout.
  assign scan_out = 4'b0000;

  // ========================================================================
  // Reset tree
  // ========================================================================

  logic rst_west_n;
  logic rst_ingress_n;
  logic rst_feeder_n;
  logic rst_reduce_n;
  logic rst_decide_n;
  logic rst_egress_n;

  always_ff @(posedge clk) begin
    rst_west_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_ingress_n <= rst_west_n;
    rst_feeder_n  <= rst_west_n;
    rst_reduce_n  <= rst_west_n;
    rst_decide_n  <= rst_west_n;
    rst_egress_n  <= rst_west_n;
  end

  // ========================================================================
  // Packet path
  // ========================================================================

  logic          admit_ready;
  logic          config_ready;
  logic          admit;
  logic          admit_cancel;
  logic          launch_valid;
  logic [1023:0] launch_windows;
  logic [15:0]   launch_scoring;

  logic          entry_valid;
  logic [1:0]    entry_kind;
  logic [8:0]    entry_well;
  logic [15:0]   entry_subread_id;
  logic [15:0]   entry_full_threshold;
  logic [15:0]   entry_partial_threshold;
  logic [63:0]   entry_readback;
  logic          place_free;

  logic          batch_result_valid;
  logic [103:0]  batch_result;
  logic          batch_result_taken;

  logic          record_valid;
  logic          record_ready;
  logic [127:0]  record_data;
  logic          record_user;

  // ------------------------------------------------------------------------
  // Input buffer at the west pins
  // ------------------------------------------------------------------------

  logic [127:0] stream_data;
  logic         stream_valid;
  logic         stream_ready;
  logic         stream_last;
  logic         stream_user;
  logic         place_release;

  // s_axis arrives 330 ps into the cycle, so its beats are taken into
  // registers beside the pins before the ingress sees them.
  pst_stream_buffer u_stream_buffer (
    .clk           (clk),
    .rst_n         (rst_ingress_n),
    .port_rst_n    (rst_n),
    .in_data       (s_axis_tdata),
    .in_valid      (s_axis_tvalid),
    .in_ready      (s_axis_tready),
    .in_last       (s_axis_tlast),
    .in_user       (s_axis_tuser[0]),
    .out_data      (stream_data),
    .out_valid     (stream_valid),
    .out_ready     (stream_ready),
    .out_last      (stream_last),
    .out_user      (stream_user),
    .place_free    (place_free),
    .place_release (place_release)
  );

  pst_ingress #(
    .CELLS_PER_TILE (CELLS_PER_TILE)
  ) u_ingress (
    .clk                     (clk),
    .rst_n                   (rst_ingress_n),
    .s_axis_tdata            (stream_data),
    .s_axis_tvalid           (stream_valid),
    .s_axis_tready           (stream_ready),
    .s_axis_tlast            (stream_last),
    .s_axis_tuser            (stream_user),
    .admit_ready             (admit_ready),
    .config_ready            (config_ready),
    .admit                   (admit),
    .admit_cancel            (admit_cancel),
    .launch_valid            (launch_valid),
    .launch_windows          (launch_windows),
    .launch_scoring          (launch_scoring),
    .entry_valid             (entry_valid),
    .entry_kind              (entry_kind),
    .entry_well              (entry_well),
    .entry_subread_id        (entry_subread_id),
    .entry_full_threshold    (entry_full_threshold),
    .entry_partial_threshold (entry_partial_threshold),
    .entry_readback          (entry_readback),
    .place_release           (place_release)
  );

  pst_decide u_decide (
    .clk                     (clk),
    .rst_n                   (rst_decide_n),
    .entry_valid             (entry_valid),
    .entry_kind              (entry_kind),
    .entry_well              (entry_well),
    .entry_subread_id        (entry_subread_id),
    .entry_full_threshold    (entry_full_threshold),
    .entry_partial_threshold (entry_partial_threshold),
    .entry_readback          (entry_readback),
    .batch_result_valid      (batch_result_valid),
    .batch_result            (batch_result),
    .batch_result_taken      (batch_result_taken),
    .record_valid            (record_valid),
    .record_ready            (record_ready),
    .record_data             (record_data),
    .record_user             (record_user)
  );

  pst_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_egress_n),
    .early_rst_n   (rst_west_n),
    .port_rst_n    (rst_n),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .record_user   (record_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser[0]),
    .place_free    (place_free)
  );

  // ========================================================================
  // Feeder and broadcast
  // ========================================================================

  logic [4:0]  feed_q;
  logic [9:0]  feed_shadow_q;
  logic [4:0]  feed_r;
  logic [9:0]  feed_shadow_r;

  logic        array_run;
  logic        array_swap;
  logic        array_drain;
  logic        array_shift;
  logic [1:0]  array_phase;
  logic [3:0]  array_match;
  logic [3:0]  array_mismatch;
  logic [3:0]  array_gap_open;
  logic [3:0]  array_gap_extend;

  pst_feeder #(
    .CELLS_PER_TILE    (CELLS_PER_TILE),
    .BROADCAST_LATENCY (BROADCAST_LATENCY)
  ) u_feeder (
    .clk                (clk),
    .rst_n              (rst_feeder_n),
    .admit_ready        (admit_ready),
    .config_ready       (config_ready),
    .admit              (admit),
    .admit_cancel       (admit_cancel),
    .launch_valid       (launch_valid),
    .launch_windows     (launch_windows),
    .launch_scoring     (launch_scoring),
    .batch_result_taken (batch_result_taken),
    .west_q             (feed_q),
    .west_shadow_q      (feed_shadow_q),
    .east_r             (feed_r),
    .east_shadow_r      (feed_shadow_r),
    .array_run          (array_run),
    .array_swap         (array_swap),
    .array_drain        (array_drain),
    .array_shift        (array_shift),
    .array_phase        (array_phase),
    .array_match        (array_match),
    .array_mismatch     (array_mismatch),
    .array_gap_open     (array_gap_open),
    .array_gap_extend   (array_gap_extend)
  );

  logic [15:0]      tile_rst_n;
  logic [15:0]      tile_run;
  logic [15:0]      tile_swap;
  logic [15:0]      tile_drain;
  logic [15:0]      tile_shift;
  logic [15:0][1:0] tile_phase;
  logic [15:0][3:0] tile_match;
  logic [15:0][3:0] tile_mismatch;
  logic [15:0][3:0] tile_gap_open;
  logic [15:0][3:0] tile_gap_extend;

  pst_broadcast #(
    .LATENCY (BROADCAST_LATENCY)
  ) u_broadcast (
    .clk             (clk),
    .rst_n           (rst_west_n),
    .run             (array_run),
    .swap            (array_swap),
    .drain           (array_drain),
    .shift           (array_shift),
    .phase           (array_phase),
    .match           (array_match),
    .mismatch        (array_mismatch),
    .gap_open        (array_gap_open),
    .gap_extend      (array_gap_extend),
    .tile_rst_n      (tile_rst_n),
    .tile_run        (tile_run),
    .tile_swap       (tile_swap),
    .tile_drain      (tile_drain),
    .tile_shift      (tile_shift),
    .tile_phase      (tile_phase),
    .tile_match      (tile_match),
    .tile_mismatch   (tile_mismatch),
    .tile_gap_open   (tile_gap_open),
    .tile_gap_extend (tile_gap_extend)
  );

  // ========================================================================
  // Tile chain
  // ========================================================================

  // Index b names the boundary west of tile b; boundary 16 is the east end.
  logic [4:0]  link_q        [17];
  logic [15:0] link_h_east   [17];
  logic [15:0] link_e        [17];
  logic [9:0]  link_shadow_q [17];
  logic [4:0]  link_r        [17];
  logic [15:0] link_h_west   [17];
  logic [15:0] link_f        [17];
  logic [9:0]  link_shadow_r [17];

  // Both chain ends lie outside the band.
  assign link_q[0]         = feed_q;
  assign link_h_east[0]    = SCORE_MIN;
  assign link_e[0]         = SCORE_MIN;
  assign link_shadow_q[0]  = feed_shadow_q;
  assign link_r[16]        = feed_r;
  assign link_h_west[16]   = SCORE_MIN;
  assign link_f[16]        = SCORE_MIN;
  assign link_shadow_r[16] = feed_shadow_r;

  logic [15:0]      tile_result_valid;
  logic [15:0][1:0] tile_result_alignment;
  logic [15:0][15:0] tile_result_score;
  logic [15:0][1:0] tile_result_move;
  logic [15:0][3:0] tile_result_cell;

  for (genvar tile = 0; tile < 16; tile++) begin : gen_tile
    pst_tile u_tile (
      .clk               (clk),
      .rst_n             (tile_rst_n[tile]),
      .scan_en           (scan_en),
      .scan_in           (2'b00),
      .scan_out          (),
      .west_q_in         (link_q[tile]),
      .west_h_in         (link_h_east[tile]),
      .west_e_in         (link_e[tile]),
      .west_shadow_q_in  (link_shadow_q[tile]),
      .west_r_out        (link_r[tile]),
      .west_h_out        (link_h_west[tile]),
      .west_f_out        (link_f[tile]),
      .west_shadow_r_out (link_shadow_r[tile]),
      .east_r_in         (link_r[tile+1]),
      .east_h_in         (link_h_west[tile+1]),
      .east_f_in         (link_f[tile+1]),
      .east_shadow_r_in  (link_shadow_r[tile+1]),
      .east_q_out        (link_q[tile+1]),
      .east_h_out        (link_h_east[tile+1]),
      .east_e_out        (link_e[tile+1]),
      .east_shadow_q_out (link_shadow_q[tile+1]),
      .bcast_run         (tile_run[tile]),
      .bcast_swap        (tile_swap[tile]),
      .bcast_drain       (tile_drain[tile]),
      .bcast_shift       (tile_shift[tile]),
      .bcast_phase       (tile_phase[tile]),
      .bcast_match       (tile_match[tile]),
      .bcast_mismatch    (tile_mismatch[tile]),
      .bcast_gap_open    (tile_gap_open[tile]),
      .bcast_gap_extend  (tile_gap_extend[tile]),
      .result_valid      (tile_result_valid[tile]),
      .result_alignment  (tile_result_alignment[tile]),
      .result_score      (tile_result_score[tile]),
      .result_move       (tile_result_move[tile]),
      .result_cell       (tile_result_cell[tile])
    );
  end

  // ========================================================================
  // Strip reduction
  // ========================================================================

  pst_reduce #(
    .CELLS_PER_TILE (CELLS_PER_TILE)
  ) u_reduce (
    .clk                   (clk),
    .rst_n                 (rst_reduce_n),
    .tile_result_valid     (tile_result_valid),
    .tile_result_alignment (tile_result_alignment),
    .tile_result_score     (tile_result_score),
    .tile_result_move      (tile_result_move),
    .tile_result_cell      (tile_result_cell),
    .batch_result_valid    (batch_result_valid),
    .batch_result          (batch_result),
    .batch_result_taken    (batch_result_taken)
  );

endmodule
