// ==========================================================================
// pst_decide.sv : in-order packet queue, decision and chain state
// ==========================================================================

module pst_decide (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         entry_valid,
  input  logic [1:0]   entry_kind,
  input  logic [8:0]   entry_well,
  input  logic [15:0]  entry_subread_id,
  input  logic [15:0]  entry_full_threshold,
  input  logic [15:0]  entry_partial_threshold,
  input  logic [63:0]  entry_readback,

  input  logic         batch_result_valid,
  input  logic [103:0] batch_result,
  output logic         batch_result_taken,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data,
  output logic         record_user
);

  localparam logic [1:0] KIND_FIRST    = 2'd0;
  localparam logic [1:0] KIND_ALIGNED  = 2'd1;
  localparam logic [1:0] KIND_READBACK = 2'd2;

  localparam logic [1:0] CLASS_FULL    = 2'd1;
  localparam logic [1:0] CLASS_PARTIAL = 2'd2;
  localparam logic [1:0] CLASS_NONE    = 2'd3;

  // A readback entry keeps its 42 meaningful bits in the fields that a
  // subread entry uses for its thresholds, well and subread_id.
  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  well;
    logic [15:0] subread_id;
    logic [15:0] full_threshold;
    logic [15:0] partial_threshold;
  } entry_t;

  typedef struct packed {
    logic [7:0]  diagonal;
    logic [1:0]  move;
    logic [15:0] score;
  } result_t;

  typedef enum logic [1:0] {
    IDLE,
    SUM,
    DECIDE,
    UPDATE
  } state_t;

  state_t         state;

  entry_t         queue [8];
  logic [2:0]     queue_read;
  logic [2:0]     queue_write;
  logic [3:0]     queue_count;
  entry_t         head;
  entry_t         incoming;

  logic [103:0]   pending [2];
  logic           pending_read;
  logic           pending_write;
  logic [1:0]     pending_count;

  entry_t         work_entry;
  result_t        work_result [4];
  logic signed [16:0] sum_reversed;
  logic signed [16:0] sum_forward;
  logic [3:0]     at_full;
  logic [3:0]     at_partial;
  logic           reversed;
  logic [1:0]     pass_class;
  logic [32:0]    chain_old;

  logic           chain_enable;
  logic           chain_write;
  logic [8:0]     chain_well;
  logic [63:0]    chain_write_data;
  logic [63:0]    chain_read_data;

  logic           queue_pop;
  logic           take_result;
  logic           record_free;

  assign head        = queue[queue_read];
  assign record_free = !record_valid || record_ready;

  // ------------------------------------------------------------------------
  // Packet queue
  // ------------------------------------------------------------------------

  always_comb begin
    incoming.kind              = entry_kind;
    incoming.well              = entry_well;
    incoming.subread_id        = entry_subread_id;
    incoming.full_threshold    = entry_full_threshold;
    incoming.partial_threshold = entry_partial_threshold;
    if (entry_kind == KIND_READBACK) begin
      incoming.well              = {1'b0, entry_readback[15:8]};
      incoming.subread_id        = {14'd0, entry_readback[1:0]};
      incoming.full_threshold    = entry_readback[63:48];
      incoming.partial_threshold = entry_readback[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid)
      queue[queue_write] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (entry_valid)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + {3'd0, entry_valid} - {3'd0, queue_pop};
    end
  end

  // ------------------------------------------------------------------------
  // Pending batch results
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (batch_result_valid)
      pending[pending_write] <= batch_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_read       <= 1'b0;
      pending_write      <= 1'b0;
      pending_count      <= '0;
      batch_result_taken <= 1'b0;
    end else begin
      if (batch_result_valid)
        pending_write <= !pending_write;
      if (take_result)
        pending_read <= !pending_read;
      pending_count      <= pending_count + {1'b0, batch_result_valid} - {1'b0, take_result};
      batch_result_taken <= take_result;
    end
  end

  // ------------------------------------------------------------------------
  // Head entry dispatch
  // ------------------------------------------------------------------------

  always_comb begin
    queue_pop   = 1'b0;
    take_result = 1'b0;
    if (state == IDLE && queue_count != 4'd0) begin
      case (head.kind)
        KIND_ALIGNED: begin
          take_result = (pending_count != 2'd0);
          queue_pop   = take_result;
        end
        default: begin
          queue_pop = record_free;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Decision pipeline
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else begin
      case (state)
        IDLE:    if (take_result) state <= SUM;
        SUM:     state <= DECIDE;
        DECIDE:  state <= UPDATE;
        UPDATE:  if (record_free) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_result) begin
      work_entry <= head;
      for (int a = 0; a < 4; a++)
        work_result[a] <= pending[pending_read][26*a +: 26];
    end
  end

  // Sums and threshold compares
  always_ff @(posedge clk) begin
    if (state == SUM) begin
      sum_reversed <= 17'(signed'(work_result[0].score)) + 17'(signed'(work_result[2].score));
      sum_forward  <= 17'(signed'(work_result[1].score)) + 17'(signed'(work_result[3].score));
      for (int a = 0; a < 4; a++) begin
        at_full[a]    <= signed'(work_result[a].score) >= signed'(work_entry.full_threshold);
        at_partial[a] <= signed'(work_result[a].score) >= signed'(work_entry.partial_threshold);
      end
    end
  end

  // Orientation and class
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      reversed  <= sum_reversed > sum_forward;
      chain_old <= chain_read_data[32:0];
      if (sum_reversed > sum_forward) begin
        if (at_full[0] && at_full[2])
          pass_class <= CLASS_FULL;
        else if (at_partial[0] || at_partial[2])
          pass_class <= CLASS_PARTIAL;
        else
          pass_class <= CLASS_NONE;
      end else begin
        if (at_full[1] && at_full[3])
          pass_class <= CLASS_FULL;
        else if (at_partial[1] || at_partial[3])
          pass_class <= CLASS_PARTIAL;
        else
          pass_class <= CLASS_NONE;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Chain-state update and record
  // ------------------------------------------------------------------------

  result_t     head_result;
  result_t     tail_result;
  logic [15:0] passes_old;
  logic [15:0] subreads_old;
  logic [15:0] passes_new;
  logic [15:0] subreads_new;
  logic        strand_new;
  logic [7:0]  head_offset;
  logic [7:0]  tail_offset;
  logic [63:0] chain_new;
  logic [127:0] aligned_record;

  assign head_result  = reversed ? work_result[0] : work_result[1];
  assign tail_result  = reversed ? work_result[2] : work_result[3];
  assign passes_old   = chain_old[15:0];
  assign subreads_old = chain_old[31:16];

  always_comb begin
    passes_new   = 16'd0;
    subreads_new = 16'd1;
    strand_new   = 1'b0;
    head_offset  = 8'd0;
    tail_offset  = 8'd0;
    if (pass_class != CLASS_NONE) begin
      passes_new   = passes_old;
      subreads_new = (subreads_old == 16'hFFFF) ? subreads_old : subreads_old + 16'd1;
      strand_new   = chain_old[32] ^ reversed;
      head_offset  = head_result.diagonal;
      tail_offset  = tail_result.diagonal;
      if (pass_class == CLASS_FULL && passes_old != 16'hFFFF)
        passes_new = passes_old + 16'd1;
    end
    chain_new      = {15'd0, tail_offset, head_offset, strand_new, subreads_new, passes_new};
    aligned_record = {12'd0,
                      tail_result.move, head_result.move,
                      tail_result.diagonal, head_result.diagonal,
                      tail_result.score, head_result.score,
                      subreads_new, passes_new,
                      work_entry.subread_id,
                      3'd0, pass_class, strand_new, reversed, work_entry.well};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      chain_enable <= 1'b0;
      chain_write  <= 1'b0;
    end else begin
      chain_enable <= 1'b0;
      chain_write  <= 1'b0;
      if (record_ready)
        record_valid <= 1'b0;

      if (queue_pop && head.kind != KIND_READBACK) begin
        chain_enable <= 1'b1;
        chain_write  <= (head.kind == KIND_FIRST);
      end

      if (queue_pop && head.kind != KIND_ALIGNED)
        record_valid <= 1'b1;

      if (state == UPDATE && record_free) begin
        chain_enable <= 1'b1;
        chain_write  <= 1'b1;
        record_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      chain_well       <= head.well;
      chain_write_data <= {32'd0, 16'd1, 16'd0};
    end else if (state == UPDATE) begin
      chain_write_data <= chain_new;
    end

    if (queue_pop && head.kind == KIND_FIRST) begin
      record_user <= 1'b0;
      record_data <= {64'd0, 16'd1, 16'd0, head.subread_id, 7'd0, head.well};
    end else if (queue_pop && head.kind == KIND_READBACK) begin
      record_user <= 1'b1;
      record_data <= {64'd0, head.full_threshold, head.partial_threshold,
                      16'd0, head.well[7:0], 6'd0, head.subread_id[1:0]};
    end else if (state == UPDATE && record_free) begin
      record_user <= 1'b0;
      record_data <= aligned_record;
    end
  end

  // ------------------------------------------------------------------------
  // Chain-state banks
  // ------------------------------------------------------------------------

  logic [63:0] bank_read [2];
  logic        read_odd;

  for (genvar bank = 0; bank < 2; bank++) begin : g_chain
    pst_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (chain_enable && (chain_well[0] == bank[0])),
      .write      (chain_write),
      .address    (chain_well[8:1]),
      .write_data (chain_write_data),
      .read_data  (bank_read[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_odd <= 1'b0;
    else if (chain_enable)
      read_odd <= chain_well[0];
  end

  assign chain_read_data = read_odd ? bank_read[1] : bank_read[0];

endmodule
