// ==========================================================================
// pst_ingress.sv : s_axis packet checks, admission and window storage
// ==========================================================================

module pst_ingress #(
  parameter int CELLS_PER_TILE = 9
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,

  input  logic          admit_ready,
  input  logic          config_ready,
  output logic          admit,
  output logic          admit_cancel,
  output logic          launch_valid,
  output logic [1023:0] launch_windows,
  output logic [15:0]   launch_scoring,

  output logic          entry_valid,
  output logic [1:0]    entry_kind,
  output logic [8:0]    entry_well,
  output logic [15:0]   entry_subread_id,
  output logic [15:0]   entry_full_threshold,
  output logic [15:0]   entry_partial_threshold,
  output logic [63:0]   entry_readback,

  output logic          place_release
);

  localparam logic [1:0] KIND_FIRST    = 2'd0;
  localparam logic [1:0] KIND_ALIGNED  = 2'd1;
  localparam logic [1:0] KIND_READBACK = 2'd2;

  localparam logic [3:0] RESET_WAIT_LAST = 4'd10;

  typedef enum logic [2:0] {
    WAIT_RESET,
    HEADER,
    DECODE,
    CONFIG,
    ADMIT,
    WINDOWS,
    STORE,
    DRAIN
  } state_t;

  state_t         state;
  state_t         state_next;
  logic [3:0]     wait_count;
  logic           tready_next;

  logic [63:0]    header_data;
  logic           header_user;
  logic           header_last;
  logic           aligned;
  logic [1:0]     beat_index;
  logic [511:0]   beat_buffer;
  logic [511:0]   prev_windows;
  logic [511:0]   well_valid;

`ifdef PST_SPLIT_BANKS
  // The derivative's store takes the enables and the well from eight copies
  // of their registers, one for each pair of SRAM halves.
  logic [7:0]     store_enable;
  logic [7:0]     store_write;
  logic [71:0]    store_well;
`else
  logic           store_enable;
  logic           store_write;
`endif
  logic [511:0]   store_read_data;
  logic [1:0]     read_pending;

  logic           beat_taken;
  logic           first_pass;
  logic           header_taken;
  logic           malformed;
  logic           good_last;
  logic           config_apply;
  logic           admit_take;
  logic           count_subread;
  logic           count_error;

  logic [63:0]    config_readback;
  logic [15:0]    scoring;
  logic [15:0]    full_threshold;
  logic [15:0]    partial_threshold;

  logic [8:0]     well;

  assign well       = header_data[8:0];
  assign beat_taken = s_axis_tvalid && s_axis_tready;
  assign first_pass = header_data[9] || !well_valid[well];

  // ------------------------------------------------------------------------
  // Packet state
  // ------------------------------------------------------------------------

  always_comb begin
    state_next   = state;
    header_taken = 1'b0;
    malformed    = 1'b0;
    good_last    = 1'b0;
    config_apply = 1'b0;
    admit_take   = 1'b0;

    case (state)
      WAIT_RESET: begin
        if (wait_count == RESET_WAIT_LAST)
          state_next = HEADER;
      end

      HEADER: begin
        if (beat_taken) begin
          header_taken = 1'b1;
          state_next   = DECODE;
        end
      end

      DECODE: begin
        if (header_user) begin
          if (header_last) begin
            state_next = CONFIG;
          end else begin
            malformed  = 1'b1;
            state_next = DRAIN;
          end
        end else if (header_last) begin
          malformed  = 1'b1;
          state_next = HEADER;
        end else if (first_pass) begin
          state_next = WINDOWS;
        end else begin
          state_next = ADMIT;
        end
      end

      CONFIG: begin
        if (config_ready) begin
          config_apply = 1'b1;
          state_next   = HEADER;
        end
      end

      ADMIT: begin
        if (admit_ready) begin
          admit_take = 1'b1;
          state_next = WINDOWS;
        end
      end

      WINDOWS: begin
        if (beat_taken) begin
          if (beat_index == 2'd3) begin
            if (s_axis_tlast) begin
              good_last  = 1'b1;
              state_next = STORE;
            end else begin
              malformed  = 1'b1;
              state_next = DRAIN;
            end
          end else if (s_axis_tlast) begin
            malformed  = 1'b1;
            state_next = HEADER;
          end
        end
      end

      STORE: begin
        state_next = HEADER;
      end

      DRAIN: begin
        if (beat_taken && s_axis_tlast)
          state_next = HEADER;
      end

      default: begin
        state_next = WAIT_RESET;
      end
    endcase
  end

  // Output places are reserved by the input buffer at the pins, which
  // takes a header only while a place is free.
  always_comb begin
    tready_next = (state_next == WINDOWS)
               || (state_next == DRAIN)
               || (state_next == HEADER);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WAIT_RESET;
      s_axis_tready <= 1'b0;
      wait_count    <= '0;
    end else begin
      state         <= state_next;
      s_axis_tready <= tready_next;
      if (state == WAIT_RESET)
        wait_count <= wait_count + 4'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Header and beat buffer
  // ------------------------------------------------------------------------

  // Header and window registers load whether or not s_axis_tvalid is high,
  // to keep it off their enables. A slot is written again when its beat
  // arrives, and nothing reads it before then.
  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      header_data <= s_axis_tdata[63:0];
      header_user <= s_axis_tuser;
      header_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      aligned    <= 1'b0;
    end else if (state == DECODE) begin
      beat_index <= '0;
      aligned    <= !first_pass;
    end else if (state == WINDOWS && beat_taken) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // Constant selects only: the netlist simulators read a register written at
  // a variable offset differently.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      if (state == WINDOWS && beat_index == 2'(beat))
        beat_buffer[128*beat +: 128] <= s_axis_tdata;
    end
  end

  // ------------------------------------------------------------------------
  // Well-valid vector
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      well_valid <= '0;
    else
      for (int index = 0; index < 512; index++) begin
        if (state == STORE && well == 9'(index))
          well_valid[index] <= 1'b1;
      end
  end

  // ------------------------------------------------------------------------
  // Window store
  // ------------------------------------------------------------------------

`ifdef PST_SPLIT_BANKS
  // One copy of the enables and of the well for each pair of halves, placed
  // at that pair's channel. Each copy loads as the register that it stands
  // for in release 1.0: the well with header_data, the enables each cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= '0;
      store_write  <= '0;
      read_pending <= '0;
    end else begin
      store_enable <= {8{admit_take || good_last}};
      store_write  <= {8{good_last}};
      read_pending <= {read_pending[0], admit_take};
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER)
      store_well <= {8{s_axis_tdata[8:0]}};
  end

  pst_window_store u_window_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (store_enable),
    .write      (store_write),
    .well       (store_well),
    .write_data (beat_buffer),
    .read_data  (store_read_data)
  );
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write  <= 1'b0;
      read_pending <= '0;
    end else begin
      store_enable <= admit_take || good_last;
      store_write  <= good_last;
      read_pending <= {read_pending[0], admit_take};
    end
  end

  pst_window_store u_window_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (store_enable),
    .write      (store_write),
    .well       (well),
    .write_data (beat_buffer),
    .read_data  (store_read_data)
  );
`endif

  always_ff @(posedge clk) begin
    if (read_pending[1])
      prev_windows <= store_read_data;
  end

  // ------------------------------------------------------------------------
  // Admission and launch
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit        <= 1'b0;
      admit_cancel <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      admit        <= admit_take;
      admit_cancel <= malformed && aligned && (state == WINDOWS);
      launch_valid <= good_last && aligned;
    end
  end

  always_ff @(posedge clk)
    launch_scoring <= scoring;

  assign launch_windows = {prev_windows, beat_buffer};

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  // The counters step a cycle late to keep s_axis_tvalid off their enables.
  // The next packet's request is applied three cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_subread <= 1'b0;
      count_error   <= 1'b0;
    end else begin
      count_subread <= good_last;
      count_error   <= malformed;
    end
  end

  assign place_release = count_error;

  pst_config #(
    .CELLS_PER_TILE (CELLS_PER_TILE)
  ) u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (config_apply),
    .request_write     (header_data[0]),
    .request_address   (header_data[15:8]),
    .request_data      (header_data[63:32]),
    .readback          (config_readback),
    .count_subread     (count_subread),
    .count_error       (count_error),
    .scoring           (scoring),
    .full_threshold    (full_threshold),
    .partial_threshold (partial_threshold)
  );

  // ------------------------------------------------------------------------
  // Queue entry
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= good_last || config_apply;
  end

  // The fields load in every cycle, so s_axis_tvalid reaches only
  // entry_valid. Header and registers hold until the entry has been pushed.
  always_ff @(posedge clk) begin
    entry_kind              <= (state == CONFIG) ? KIND_READBACK : (aligned ? KIND_ALIGNED : KIND_FIRST);
    entry_well              <= well;
    entry_subread_id        <= header_data[31:16];
    entry_full_threshold    <= full_threshold;
    entry_partial_threshold <= partial_threshold;
    entry_readback          <= config_readback;
  end

endmodule
