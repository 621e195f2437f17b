// ==========================================================================
// pst_feeder.sv : batch launch, chain-end base streams, shadow fill
// ==========================================================================

module pst_feeder #(
  parameter int CELLS_PER_TILE    = 9,
  parameter int BROADCAST_LATENCY = 3
) (
  input  logic          clk,
  input  logic          rst_n,

  output logic          admit_ready,
  output logic          config_ready,
  input  logic          admit,
  input  logic          admit_cancel,
  input  logic          launch_valid,
  input  logic [1023:0] launch_windows,
  input  logic [15:0]   launch_scoring,
  input  logic          batch_result_taken,

  output logic [4:0]    west_q,
  output logic [9:0]    west_shadow_q,
  output logic [4:0]    east_r,
  output logic [9:0]    east_shadow_r,

  output logic          array_run,
  output logic          array_swap,
  output logic          array_drain,
  output logic          array_shift,
  output logic [1:0]    array_phase,
  output logic [3:0]    array_match,
  output logic [3:0]    array_mismatch,
  output logic [3:0]    array_gap_open,
  output logic [3:0]    array_gap_extend
);

  // ========================================================================
  // Sizes and latencies
  // ========================================================================

  localparam int CELLS         = 16 * CELLS_PER_TILE;
  localparam int HALF          = CELLS / 2;
  localparam int QUARTER       = CELLS / 4;
  localparam int TILE_LATENCY  = 2;

  // The sequencer runs this many cycles ahead of the cells it controls.
  localparam int LEAD          = 1 + BROADCAST_LATENCY + TILE_LATENCY;
  localparam int STREAM_DELAY  = LEAD - 3;
  localparam int FILL_DELAY    = LEAD - 1;

  // Admission opens 128 cycles before step 255 begins (cycle 1020).
  localparam logic [9:0] LAST_CYCLE  = 10'd1023;
  localparam logic [9:0] ADMIT_CYCLE = 10'd892;
  localparam logic [7:0] LAST_STEP   = 8'd255;
  localparam logic [7:0] FILL_LAST   = 8'(HALF);
  localparam logic [7:0] STREAM_BASE = 8'(QUARTER);

  // ========================================================================
  // Batch sequencer
  // ========================================================================

  logic       active;
  logic [9:0] cycle_count;
  logic [7:0] step;
  logic [1:0] phase;
  logic       batch_end;
  logic       start;
  logic       active_next;
  logic [9:0] cycle_next;

  logic       waiting_full;
  logic       fill_done;

  assign step      = cycle_count[9:2];
  assign phase     = cycle_count[1:0];
  assign batch_end = active && (cycle_count == LAST_CYCLE);
  assign start     = waiting_full && fill_done && (!active || batch_end);

  always_comb begin
    active_next = active;
    cycle_next  = cycle_count;
    if (start) begin
      active_next = 1'b1;
      cycle_next  = '0;
    end else if (batch_end) begin
      active_next = 1'b0;
      cycle_next  = '0;
    end else if (active) begin
      cycle_next  = cycle_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      cycle_count <= '0;
    end else begin
      active      <= active_next;
      cycle_count <= cycle_next;
    end
  end

  // ========================================================================
  // Staging slots
  // ========================================================================

  logic [1023:0] waiting_windows;
  logic [15:0]   waiting_scoring;
  logic [1023:0] running_windows;
  logic [15:0]   running_scoring;

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      waiting_windows <= launch_windows;
      waiting_scoring <= launch_scoring;
    end
    if (start)
      running_windows <= waiting_windows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      running_scoring <= '0;
    else if (start)
      running_scoring <= waiting_scoring;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting_full <= 1'b0;
    else if (launch_valid)
      waiting_full <= 1'b1;
    else if (start)
      waiting_full <= 1'b0;
  end

  // ========================================================================
  // Admission
  // ========================================================================

  logic       pending;
  logic       pending_next;
  logic       waiting_next;
  logic [1:0] batches;
  logic [1:0] batches_next;
  logic       window_open;
  logic [2:0] settle_count;
  logic       settled;

  // A batch counts from its admission until the decision takes its results.
  always_comb begin
    pending_next = pending;
    if (admit)
      pending_next = 1'b1;
    else if (launch_valid || admit_cancel)
      pending_next = 1'b0;

    waiting_next = launch_valid || (waiting_full && !start);

    batches_next = batches
                 + {1'b0, admit}
                 - {1'b0, admit_cancel}
                 - {1'b0, batch_result_taken};

    // Compared one cycle early because admit_ready is a register.
    window_open  = !start && (!active || (cycle_count >= ADMIT_CYCLE - 10'd1));
  end

  // Hold admission off until the tiles have left reset.
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      batches      <= '0;
      settle_count <= '0;
      admit_ready  <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      pending      <= pending_next;
      batches      <= batches_next;
      if (!settled)
        settle_count <= settle_count + 3'd1;
      admit_ready  <= settled && !pending_next && !waiting_next && window_open
                   && (batches_next < 2'd2);
      config_ready <= !pending_next;
    end
  end

  // ========================================================================
  // Shadow fill
  // ========================================================================

  logic [255:0] waiting_new_head;
  logic [255:0] waiting_new_tail;
  logic [255:0] waiting_prev_head;
  logic [255:0] waiting_prev_tail;

  assign waiting_new_head  = waiting_windows[255:0];
  assign waiting_new_tail  = waiting_windows[511:256];
  assign waiting_prev_head = waiting_windows[767:512];
  assign waiting_prev_tail = waiting_windows[1023:768];

  logic       push;
  logic [7:0] fill_entry;
  logic [6:0] fill_index;

  // The swap reads the shadow registers during step 0, so no push may land then.
  assign push       = settled && waiting_full && !fill_done && !(active && step == 8'd0);
  assign fill_index = fill_entry[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry <= '0;
      fill_done  <= 1'b0;
    end else if (start) begin
      fill_entry <= '0;
      fill_done  <= 1'b0;
    end else if (push) begin
      fill_entry <= (fill_entry == FILL_LAST) ? 8'd0 : fill_entry + 8'd1;
      fill_done  <= (fill_entry == FILL_LAST);
    end
  end

  // Even entries carry q[i] to cell HALF - 2i, odd entries r[j] to cell HALF + 2j.
  logic [9:0] fill_q;
  logic [9:0] fill_r;

  always_comb begin
    fill_q = '0;
    fill_r = '0;
    if (push && !fill_entry[0]) begin
      for (int i = 0; i <= QUARTER; i++) begin
        if (fill_index == 7'(i)) begin
          fill_q = {1'b1, (i == 0),
                    waiting_new_tail[2*i +: 2], waiting_new_tail[2*i +: 2],
                    waiting_new_head[2*i +: 2], waiting_new_head[2*i +: 2]};
        end
      end
    end
    if (push && fill_entry[0]) begin
      for (int j = 0; j < QUARTER; j++) begin
        if (fill_index == 7'(j)) begin
          fill_r = {1'b1, (j == 0),
                    waiting_prev_tail[2*j +: 2],
                    ~waiting_prev_head[2*(127-j) +: 2],
                    waiting_prev_head[2*j +: 2],
                    ~waiting_prev_tail[2*(127-j) +: 2]};
        end
      end
    end
  end

  logic [9:0] fill_q_pipe [FILL_DELAY+1];
  logic [9:0] fill_r_pipe [FILL_DELAY+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= FILL_DELAY; stage++) begin
        fill_q_pipe[stage] <= '0;
        fill_r_pipe[stage] <= '0;
      end
    end else begin
      fill_q_pipe[0] <= fill_q;
      fill_r_pipe[0] <= fill_r;
      for (int stage = 1; stage <= FILL_DELAY; stage++) begin
        fill_q_pipe[stage] <= fill_q_pipe[stage-1];
        fill_r_pipe[stage] <= fill_r_pipe[stage-1];
      end
    end
  end

  assign west_shadow_q = fill_q_pipe[FILL_DELAY];
  assign east_shadow_r = fill_r_pipe[FILL_DELAY];

  // ========================================================================
  // Base streams
  // ========================================================================

  logic [255:0] running_new_head;
  logic [255:0] running_new_tail;
  logic [255:0] running_prev_head;
  logic [255:0] running_prev_tail;

  assign running_new_head  = running_windows[255:0];
  assign running_new_tail  = running_windows[511:256];
  assign running_prev_head = running_windows[767:512];
  assign running_prev_tail = running_windows[1023:768];

  // Index select
  logic [7:0] stream_index;

  assign stream_index = {1'b0, step[7:1]} + STREAM_BASE;

  logic       select_q_live;
  logic       select_q_last;
  logic [6:0] select_q_index;
  logic       select_q_tail;
  logic       select_r_live;
  logic       select_r_last;
  logic [6:0] select_r_index;
  logic       select_r_prev_tail;
  logic       select_r_complement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q_live <= 1'b0;
      select_r_live <= 1'b0;
    end else begin
      select_q_live <= active && !step[0] && (step != 8'd0) && (stream_index <= 8'd127);
      select_r_live <= active && step[0] && (stream_index <= 8'd127);
    end
    select_q_last       <= (stream_index == 8'd127);
    select_q_index      <= stream_index[6:0];
    select_q_tail       <= phase[1];
    select_r_last       <= (stream_index == 8'd127);
    select_r_index      <= phase[0] ? stream_index[6:0] : ~stream_index[6:0];
    select_r_prev_tail  <= (phase == 2'd0) || (phase == 2'd3);
    select_r_complement <= !phase[0];
  end

  // Window and low-index select
  logic [255:0] query_window;
  logic [255:0] reference_window;

  assign query_window     = select_q_tail      ? running_new_tail  : running_new_head;
  assign reference_window = select_r_prev_tail ? running_prev_tail : running_prev_head;

  logic       group_q_live;
  logic       group_q_last;
  logic [2:0] group_q_high;
  logic [1:0] group_q_base [8];
  logic       group_r_live;
  logic       group_r_last;
  logic [2:0] group_r_high;
  logic       group_r_complement;
  logic [1:0] group_r_base [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q_live <= 1'b0;
      group_r_live <= 1'b0;
    end else begin
      group_q_live <= select_q_live;
      group_r_live <= select_r_live;
    end
    group_q_last       <= select_q_last;
    group_q_high       <= select_q_index[6:4];
    group_r_last       <= select_r_last;
    group_r_high       <= select_r_index[6:4];
    group_r_complement <= select_r_complement;
    for (int group = 0; group < 8; group++) begin
      group_q_base[group] <= query_window[32*group + 2*select_q_index[3:0] +: 2];
      group_r_base[group] <= reference_window[32*group + 2*select_r_index[3:0] +: 2];
    end
  end

  // Link fields and delay to the cells
  logic [4:0] stream_q_pipe [STREAM_DELAY+1];
  logic [4:0] stream_r_pipe [STREAM_DELAY+1];

  // Streamed bases start at index QUARTER, so their first flag is always 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= STREAM_DELAY; stage++) begin
        stream_q_pipe[stage] <= '0;
        stream_r_pipe[stage] <= '0;
      end
    end else begin
      stream_q_pipe[0] <= group_q_live
                        ? {1'b1, 1'b0, group_q_last, group_q_base[group_q_high]}
                        : 5'd0;
      stream_r_pipe[0] <= group_r_live
                        ? {1'b1, 1'b0, group_r_last, group_r_base[group_r_high] ^ {2{group_r_complement}}}
                        : 5'd0;
      for (int stage = 1; stage <= STREAM_DELAY; stage++) begin
        stream_q_pipe[stage] <= stream_q_pipe[stage-1];
        stream_r_pipe[stage] <= stream_r_pipe[stage-1];
      end
    end
  end

  assign west_q = stream_q_pipe[STREAM_DELAY];
  assign east_r = stream_r_pipe[STREAM_DELAY];

  // ========================================================================
  // Broadcast values
  // ========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_run        <= 1'b0;
      array_swap       <= 1'b0;
      array_drain      <= 1'b0;
      array_shift      <= 1'b0;
      array_phase      <= '0;
      array_match      <= '0;
      array_mismatch   <= '0;
      array_gap_open   <= '0;
      array_gap_extend <= '0;
    end else begin
      array_run        <= active;
      array_swap       <= active && (step == 8'd0);
      array_drain      <= active && (step == LAST_STEP);
      array_shift      <= push;
      array_phase      <= phase;
      array_match      <= running_scoring[3:0];
      array_mismatch   <= running_scoring[7:4];
      array_gap_open   <= running_scoring[11:8];
      array_gap_extend <= running_scoring[15:12];
    end
  end

endmodule
