// ==========================================================================
// pst_tb.sv : self-checking top-level testbench of pst_top
// ==========================================================================

`timescale 1ns/1ps

module pst_tb;

  import pst_model_pkg::*;
  import pst_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Clock, reset and ports
  // ------------------------------------------------------------------------

  localparam int     RESET_CYCLES      = 8;
  localparam int     PLACES            = 8;
  localparam int     WATCHDOG_CYCLES   = 5000;
  localparam longint RUN_LIMIT_CYCLES  = 400000;
  localparam int     SUBREAD_INTERVAL  = 1024;
  localparam int     LATENCY_LIMIT     = 1250;
  localparam int     QUICK_LIMIT       = 40;
  localparam int     READY_AFTER_RESET = 16;
  localparam int     FILL_RESET_DELAY  = 40;
  localparam int     COMPLETION_OPEN_DELAY = 1163;

  real          period_ns;
  logic         clk = 0;
  logic         rst_n = 0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 0;
  logic         s_axis_tuser = 0;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 0;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  logic         scan_en = 0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  pst_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.74074;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  class pst_expectation;
    bit           user;
    logic [127:0] data;
    string        label;
    int           packet_number;
    longint       last_cycle;
    bit           aligned;
    bit           subread;
    bit           quick;
    bit           learn_band;
  endclass

  pst_model        model;
  pst_random       random;
  pst_random       timing_random;
  string           test_name;
  int unsigned     seed;
  longint          cycle = 0;

  // driver
  pst_packet       send_queue [$];
  int              send_idle [$];
  pst_packet       current;
  bit              sending = 0;
  int              beat_index = 0;
  int              gap_left = 0;
  int              gap_percent = 0;
  bit              driver_hold = 0;
  bit              release_on_reset = 0;
  int              packets_sent = 0;

  // reset
  int              reset_remaining = 0;
  logic            previous_rst_n = 1;
  bit              reset_low_next = 0;
  int              cycles_since_reset = 0;
  bit              ready_seen_after_reset = 1;
  bit              bench_live = 0;
  int              resets_applied = 0;
  int              outputs_dropped_by_reset = 0;

  // monitor
  pst_expectation  expected [$];
  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_LOW } ready_mode_t;
  ready_mode_t     ready_mode = READY_ALWAYS;
  int              ready_percent = 100;
  bit              ready_always_run = 1;
  logic            previous_m_valid = 0;
  logic            previous_m_ready = 0;
  logic [127:0]    previous_m_data;
  logic            previous_m_user;
  int              outputs_checked = 0;
  int              records_checked = 0;
  int              readbacks_checked = 0;
  int              stalled_cycles = 0;
  int              outstanding = 0;
  int              outstanding_peak = 0;
  int              input_stall_cycles = 0;
  int              idle_cycles = 0;
  int              errors = 0;
  bit              band_known = 0;

  // figures
  longint          first_aligned_cycle = -1;
  longint          last_aligned_cycle = -1;
  int              aligned_records = 0;
  int              max_latency = 0;
  int              last_record_latency = 0;
  int              max_quick_latency = 0;
  int              quick_checked = 0;
  int              reversed_seen [2] = '{0, 0};
  bit              diagonal_won [int];
  int              moves_won [4] = '{0, 0, 0, 0};
  int              classes_seen [4] = '{0, 0, 0, 0};

  // head fields worked out by hand, by subread_id
  int              hand_score [int];
  int              hand_diagonal [int];
  int              hand_move [int];
  int              subread_serial = 0;
  int              last_subread_id = 0;

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("pst_tb: %s", reason);
    $finish;
  endtask

  task automatic report_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 5) begin
      finish_fail($sformatf("%0d errors, first of them above", errors));
    end
  endtask

  // ------------------------------------------------------------------------
  // Packet completion (model step)
  // ------------------------------------------------------------------------

  task automatic packet_accepted(pst_packet packet);
    output_beat_t   beat;
    pst_expectation expectation;
    bit             aligned_path;

    aligned_path = !packet.user[0] && packet.beats() == 5 && !model.is_first_pass(packet.data[0]);
    if (!model.ends_on_first_last(packet)) begin
      finish_fail($sformatf("bench built a packet that does not end on its first tlast: %s",
                            packet.label));
    end

    if (model.apply(packet, beat)) begin
      expectation               = new();
      expectation.user          = beat.user;
      expectation.data          = beat.data;
      expectation.label         = packet.label;
      expectation.packet_number = packets_sent;
      expectation.last_cycle    = cycle;
      expectation.aligned       = aligned_path;
      expectation.subread       = !beat.user;
      expectation.quick         = expected.size() == 0 && !aligned_path;
      expectation.learn_band    = beat.user && !band_known && packet.data[0][15:8] == ADDRESS_BAND;
      expected.push_back(expectation);
    end else begin
      outstanding--;
      $display("INFO cycle %0d: packet %0d dropped as malformed (%s), ERROR_COUNT now %0d",
               cycle, packets_sent, packet.label, model.error_count);
    end
    packets_sent++;
  endtask

  // ------------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------------

  task automatic compare_output();
    if (expected.size() == 0) begin
      report_error($sformatf("unexpected output beat: tuser %0d %s", m_axis_tuser,
                             describe_beat(m_axis_tuser, m_axis_tdata)));
    end else begin
      check_output(expected.pop_front());
    end
  endtask

  task automatic check_output(pst_expectation expectation);
    bit             match;
    int             latency;
    logic [127:0]   got;

    got = m_axis_tdata;
    outstanding--;
    latency = int'(cycle - expectation.last_cycle);

    if (expectation.learn_band) begin
      match = m_axis_tuser === 1'b1 && got[31:0] === expectation.data[31:0] &&
              got[127:64] === '0 && got[63:40] === '0 &&
              got[39:32] !== 8'h00 && got[35:32] === 4'h0;
      if (match) begin
        model.band = int'(got[39:32]);
        band_known = 1;
        expectation.data = got;
      end
    end else begin
      match = m_axis_tuser === expectation.user && got === expectation.data;
    end
    match = match && m_axis_tlast === 1'b1;

    outputs_checked++;
    if (expectation.user) begin
      readbacks_checked++;
    end else begin
      records_checked++;
    end

    if (match) begin
      $display("CHECK output %0d in cycle %0d, packet %0d (%s), latency %0d: %s matches the model",
               outputs_checked, cycle, expectation.packet_number, expectation.label, latency,
               describe_beat(expectation.user, expectation.data));
    end else begin
      $display("MISMATCH output %0d in cycle %0d, packet %0d (%s)", outputs_checked, cycle,
               expectation.packet_number, expectation.label);
      $display("  expected tuser %0d tlast 1 data %h", expectation.user, expectation.data);
      $display("           %s", describe_beat(expectation.user, expectation.data));
      $display("  actual   tuser %0d tlast %0d data %h", m_axis_tuser, m_axis_tlast, got);
      $display("           %s", describe_beat(m_axis_tuser, got));
      $display("  differing bits %h", got ^ expectation.data);
      report_error($sformatf("output %0d (%s) differs from the model", outputs_checked,
                             expectation.label));
    end

    if (expectation.subread && hand_score.exists(int'(got[31:16]))) begin
      if (int'($signed(got[79:64])) != hand_score[int'(got[31:16])] ||
          int'($signed(got[103:96])) != hand_diagonal[int'(got[31:16])] ||
          int'(got[113:112]) != hand_move[int'(got[31:16])]) begin
        report_error($sformatf("record id 0x%04h head %0d/%0d/%0d, worked out by hand %0d/%0d/%0d",
                               got[31:16], $signed(got[79:64]), $signed(got[103:96]), got[113:112],
                               hand_score[int'(got[31:16])], hand_diagonal[int'(got[31:16])],
                               hand_move[int'(got[31:16])]));
      end else begin
        $display("CHECK record id 0x%04h head score %0d diagonal %0d move %0d as worked out by hand",
                 got[31:16], hand_score[int'(got[31:16])], hand_diagonal[int'(got[31:16])],
                 hand_move[int'(got[31:16])]);
      end
    end

    // figures
    if (expectation.subread) begin
      last_record_latency = latency;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (expectation.aligned) begin
        if (first_aligned_cycle < 0) begin
          first_aligned_cycle = cycle;
        end
        last_aligned_cycle = cycle;
        aligned_records++;
        reversed_seen[expectation.data[9]]++;
        diagonal_won[int'($signed(expectation.data[103:96]))] = 1;
        diagonal_won[int'($signed(expectation.data[111:104]))] = 1;
        moves_won[expectation.data[113:112]]++;
        moves_won[expectation.data[115:114]]++;
      end
      classes_seen[expectation.data[12:11]]++;
    end
    if (expectation.quick && ready_always_run) begin
      quick_checked++;
      if (latency > max_quick_latency) begin
        max_quick_latency = latency;
      end
      if (latency > QUICK_LIMIT) begin
        report_error($sformatf("%s behind no alignment took %0d cycles, limit %0d",
                               expectation.label, latency, QUICK_LIMIT));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Monitor, reset, driver and watchdog, in that order at every edge
  // ------------------------------------------------------------------------

  task automatic monitor_step();
    bit transfer;

    // m_axis is quiet once an edge has sampled rst_n low
    if (rst_n === 1'b0 && previous_rst_n === 1'b0 && m_axis_tvalid !== 1'b0) begin
      report_error($sformatf("m_axis_tvalid is %b in the second or later cycle of reset",
                             m_axis_tvalid));
    end
    if (rst_n === 1'b0 && previous_rst_n === 1'b0 && s_axis_tready !== 1'b0) begin
      report_error($sformatf("s_axis_tready is %b in the second or later cycle of reset",
                             s_axis_tready));
    end

    if (bench_live) begin
      if (rst_n === 1'b1 && (^{m_axis_tvalid, s_axis_tready}) === 1'bx) begin
        report_error("m_axis_tvalid or s_axis_tready is unknown");
      end
      if (m_axis_tvalid === 1'b1 && (^{m_axis_tdata, m_axis_tuser, m_axis_tlast}) === 1'bx) begin
        report_error("m_axis beat has unknown bits");
      end

      // held beat must not change until taken
      if (previous_m_valid && !previous_m_ready && previous_rst_n === 1'b1) begin
        stalled_cycles++;
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_m_data ||
            m_axis_tuser !== previous_m_user) begin
          report_error("m_axis beat changed or was withdrawn before it was taken");
        end
      end

      transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
      if (transfer) begin
        compare_output();
        idle_cycles = 0;
      end

      previous_m_valid = m_axis_tvalid === 1'b1;
      previous_m_ready = m_axis_tready;
      previous_m_data  = m_axis_tdata;
      previous_m_user  = m_axis_tuser;

      // first cycle of reset: every packet in flight is dropped
      if (rst_n === 1'b0 && previous_rst_n === 1'b1) begin
        outputs_dropped_by_reset += expected.size();
        $display("INFO cycle %0d: reset drops %0d pending outputs", cycle, expected.size());
        expected.delete();
        outstanding = 0;
        model.reset();
        band_known = 1;
      end
    end
  endtask

  task automatic reset_step();
    reset_low_next = reset_remaining > 0;
    if (reset_remaining > 0) begin
      rst_n <= 0;
      reset_remaining--;
      if (reset_remaining == 0) begin
        cycles_since_reset = 0;
        ready_seen_after_reset = 0;
      end
    end else begin
      rst_n <= 1;
    end

    // s_axis must open within 16 cycles of the end of reset
    if (rst_n === 1'b1 && !ready_seen_after_reset) begin
      cycles_since_reset++;
      if (s_axis_tready === 1'b1) begin
        ready_seen_after_reset = 1;
        $display("CHECK s_axis_tready high in cycle %0d after reset, limit %0d",
                 cycles_since_reset, READY_AFTER_RESET + 1);
      end else if (cycles_since_reset > READY_AFTER_RESET) begin
        report_error($sformatf("s_axis_tready still low %0d cycles after reset",
                               cycles_since_reset));
        ready_seen_after_reset = 1;
      end
    end
    previous_rst_n = rst_n;
  endtask

  task automatic driver_step();
    if (sending && s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (beat_index == 0) begin
        outstanding++;
        if (outstanding > outstanding_peak) begin
          outstanding_peak = outstanding;
        end
        if (outstanding > PLACES) begin
          report_error($sformatf("header accepted with %0d output places taken", outstanding - 1));
        end
      end
      if (beat_index == current.beats() - 1) begin
        packet_accepted(current);
        sending = 0;
        beat_index = 0;
      end else begin
        beat_index++;
        if (timing_random.chance(gap_percent)) begin
          gap_left = timing_random.range(1, 3);
        end
      end
    end else if (sending && s_axis_tvalid) begin
      input_stall_cycles++;
    end

    // reset drops the packet being sent
    if (reset_low_next) begin
      if (sending) begin
        $display("INFO cycle %0d: reset drops the half-sent packet %0d (%s) after %0d beats",
                 cycle, packets_sent, current.label, beat_index);
        sending = 0;
        beat_index = 0;
        packets_sent++;
      end
      s_axis_tvalid <= 0;
      if (reset_remaining == 0 && release_on_reset) begin
        driver_hold = 0;
        release_on_reset = 0;
      end
    end else begin
      if (!sending && !driver_hold && send_queue.size() > 0) begin
        current  = send_queue.pop_front();
        sending  = 1;
        gap_left = send_idle.pop_front();
        beat_index = 0;
        if (rst_n === 1'b0 && gap_left == 0) begin
          $display("INFO cycle %0d: %s offered in the first cycle after reset", cycle,
                   current.label);
        end
      end

      if (!sending) begin
        s_axis_tvalid <= 0;
      end else if (gap_left > 0) begin
        gap_left--;
        s_axis_tvalid <= 0;
      end else begin
        s_axis_tvalid <= 1;
        s_axis_tdata  <= current.data[beat_index];
        s_axis_tuser  <= current.user[beat_index];
        s_axis_tlast  <= current.last[beat_index];
      end
    end
  endtask

  task automatic ready_step();
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1;
      READY_LOW:    m_axis_tready <= 0;
      default:      m_axis_tready <= timing_random.chance(ready_percent);
    endcase
  endtask

  task automatic watchdog_step();
    if (!bench_live || reset_remaining > 0) begin
      idle_cycles = 0;
    end else if (m_axis_tready === 1'b1 &&
                 (expected.size() > 0 || sending || send_queue.size() > 0)) begin
      idle_cycles++;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      finish_fail($sformatf("watchdog: nothing left m_axis for %0d ready cycles with %0d outputs pending and %0d packets to send",
                            WATCHDOG_CYCLES, expected.size(), send_queue.size() + int'(sending)));
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      finish_fail($sformatf("run exceeded %0d cycles", RUN_LIMIT_CYCLES));
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    monitor_step();
    reset_step();
    driver_step();
    ready_step();
    watchdog_step();
  end

  // ------------------------------------------------------------------------
  // Sequence tasks (the sequence acts on falling edges)
  // ------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic send(pst_packet packet, int idle_before = 0);
    send_queue.push_back(packet);
    send_idle.push_back(idle_before);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || sending) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    while (send_queue.size() != 0 || sending || expected.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic apply_reset(int cycles);
    reset_remaining = cycles;
    resets_applied++;
    @(negedge clk);
    while (reset_remaining > 0 || rst_n !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic read_register(logic [7:0] address);
    send(config_packet(0, address));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    send(config_packet(1, address, data));
  endtask

  task automatic read_all_registers();
    for (int address = 0; address <= 5; address++) begin
      read_register(8'(address));
    end
  endtask

  function automatic int next_id();
    subread_serial++;
    return subread_serial;
  endfunction

  task automatic send_subread(int well, bit first, window_t head, window_t tail,
                              int idle_before = 0, logic [127:0] noise = '0);
    last_subread_id = next_id();
    send(subread_packet(well, first, last_subread_id, head, tail, noise), idle_before);
  endtask

  task automatic expect_head(int score, int diagonal, int move);
    hand_score[last_subread_id]    = score;
    hand_diagonal[last_subread_id] = diagonal;
    hand_move[last_subread_id]     = move;
  endtask

  // Check fields of the last aligned record against values worked out by hand
  task automatic expect_model_result(string name, int alignment, int score, int diagonal,
                                     int move);
    alignment_result_t result;
    result = model.last_results[alignment];
    if (result.score != score || result.diagonal != diagonal || result.move != 2'(move)) begin
      report_error($sformatf("%s: model gives A%0d score %0d diagonal %0d move %0d, expected %0d %0d %0d",
                             name, alignment, result.score, result.diagonal, result.move,
                             score, diagonal, move));
    end else begin
      $display("CHECK %s: model A%0d score %0d diagonal %0d move %0d as worked out by hand",
               name, alignment, score, diagonal, move);
    end
  endtask

  function automatic window_t fill_window(logic [1:0] base);
    window_t result;
    for (int k = 0; k < WINDOW_BASES; k++) begin
      result[2*k +: 2] = base;
    end
    return result;
  endfunction

  // Against fill C with A last, only the end cell on diagonal (>= 0) matches.
  function automatic window_t lone_match_query(int diagonal);
    window_t result;
    result = fill_window(2'd1);
    result[2*(WINDOW_BASES - 1 - diagonal) +: 2] = 2'd0;
    result[2*(WINDOW_BASES - 1) +: 2]            = 2'd2;
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Start and end of every run
  // ------------------------------------------------------------------------

  task automatic start_bench();
    m_axis_tready = 0;
    apply_reset(RESET_CYCLES);
    bench_live = 1;

    // N is learned from BAND before any alignment is predicted
    band_known = 0;
    read_register(ADDRESS_BAND);
    drain();
    if (!band_known) begin
      finish_fail("BAND readback was not a nonzero multiple of 16");
    end
    $display("CHECK BAND reads N = %0d", model.band);
  endtask

  task automatic finish_bench();
    drain();
    wait_cycles(200);
    if (expected.size() != 0 || send_queue.size() != 0 || sending) begin
      finish_fail("outputs or packets still pending at the end");
    end
    $display("SUMMARY test %s seed %0d: %0d packets sent, %0d outputs checked (%0d records, %0d readbacks), %0d malformed, %0d resets, %0d outputs dropped by reset",
             test_name, seed, packets_sent, outputs_checked, records_checked, readbacks_checked,
             model.malformed_packets, resets_applied, outputs_dropped_by_reset);
    $display("SUMMARY aligned records %0d (reversed %0d, forward %0d), classes first %0d full %0d partial %0d none %0d",
             aligned_records, reversed_seen[1], reversed_seen[0], classes_seen[0],
             classes_seen[1], classes_seen[2], classes_seen[3]);
    $display("SUMMARY winning end cells on %0d diagonals, moves diagonal %0d insertion %0d deletion %0d",
             diagonal_won.num(), moves_won[0], moves_won[1], moves_won[2]);
    $display("SUMMARY m_axis stalled %0d cycles with the beat held, s_axis stalled %0d cycles, output places peak %0d of %0d",
             stalled_cycles, input_stall_cycles, outstanding_peak, PLACES);
    if (checks_bound) begin
      $display("SUMMARY design checks saw %0d cell swaps on both shadow bases, %0d end cells in drain cycles, %0d pops with two results held, %0d pops in a completion cycle",
               seen_swap_pairs, seen_drain_candidates, seen_pops_of_two, seen_pops_at_completion);
    end
    if (quick_checked > 0) begin
      $display("CHECK %0d first passes and readbacks behind no alignment left within %0d cycles (limit %0d)",
               quick_checked, max_quick_latency, QUICK_LIMIT);
    end
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------------------

  // Every random draw is a statement of its own, because simulators may
  // evaluate function arguments in any order and the stimulus would differ.
  task automatic send_pass(int well, bit first, pst_molecule molecule, bit reverse,
                           int jitter_limit, int error_per_mille, int idle_before = 0,
                           bit noisy = 0);
    int           jitter;
    window_t      head;
    window_t      tail;
    logic [127:0] noise;

    jitter = random.range(0, jitter_limit);
    head   = molecule.head(random, reverse, jitter, error_per_mille);
    jitter = random.range(0, jitter_limit);
    tail   = molecule.tail(random, reverse, jitter, error_per_mille);
    noise  = '0;
    if (noisy) begin
      noise = random.bits128();
    end
    send_subread(well, first, head, tail, idle_before, noise);
  endtask

  task automatic send_unrelated(int well, bit first = 0, int idle_before = 0);
    window_t head;
    window_t tail;

    head = random.window();
    tail = random.window();
    send_subread(well, first, head, tail, idle_before);
  endtask

  task automatic send_short(int well, int last_beat);
    window_t head;
    window_t tail;

    head = random.window();
    tail = random.window();
    send(short_subread_packet(well, next_id(), last_beat, head, tail));
  endtask

  task automatic send_long(int well, int extra_beats);
    window_t head;
    window_t tail;

    head = random.window();
    tail = random.window();
    send(long_subread_packet(well, next_id(), extra_beats, head, tail, random));
  endtask

  task automatic send_noisy_config(bit write, logic [7:0] address, logic [31:0] data);
    logic [127:0] noise;

    noise = random.bits128();
    send(config_packet(write, address, data, noise));
  endtask

  // ------------------------------------------------------------------------
  // Workload: sustained subreads over many wells
  // ------------------------------------------------------------------------

  task automatic run_workload();
    pst_molecule molecules [16];
    bit          reverse [16];
    int          wells [16];
    int          slot;
    int          figure;
    int          error_rate;
    int          jitter;
    window_t     head;
    window_t     tail;

    for (int k = 0; k < 16; k++) begin
      wells[k]     = (37 * k + 11) % 512;
      molecules[k] = new(random, 520);
      reverse[k]   = random.chance(50);
    end

    // first passes
    for (int k = 0; k < 12; k++) begin
      send_pass(wells[k], 0, molecules[k], reverse[k], 6, 20);
    end

    // aligned subreads, with fresh wells and a restarted chain among them
    for (int k = 0; k < 15; k++) begin
      slot = k % 10;
      if (k != 7) begin
        reverse[slot] = !reverse[slot];
      end
      error_rate = random.range(8, 25);
      jitter     = random.range(0, 8);
      head       = molecules[slot].head(random, reverse[slot], jitter, error_rate);
      jitter     = random.range(0, 8);
      tail       = molecules[slot].tail(random, reverse[slot], jitter, error_rate);
      if (k % 5 == 2) begin
        tail = random.window();
      end
      if (k == 4 || k == 9) begin
        molecules[slot] = new(random, 520);
        head = molecules[slot].head(random, reverse[slot], 0, 20);
        tail = molecules[slot].tail(random, reverse[slot], 0, 20);
      end
      if (k == 13) begin
        jitter = random.range(0, 8);
        head   = molecules[slot].head(random, reverse[slot], jitter, 120);
      end
      send_subread(wells[slot], 0, head, tail);
      if (k % 4 == 1) begin
        slot = 12 + k / 4;
        send_pass(wells[slot], 0, molecules[slot], reverse[slot], 0, 20);
      end
      if (k == 10) begin
        send_pass(wells[11], 1, molecules[11], reverse[11], 0, 20);
      end
    end
    read_register(ADDRESS_SUBREAD_COUNT);
    drain();

    if (aligned_records < 2) begin
      finish_fail("workload produced fewer than two aligned records");
    end
    figure = int'((last_aligned_cycle - first_aligned_cycle + longint'(aligned_records) - 2) /
                  (longint'(aligned_records) - 1));
    $display("FIGURE cycles_per_subread %0d", figure);
    if (figure > SUBREAD_INTERVAL) begin
      report_error($sformatf("cycles_per_subread %0d exceeds %0d", figure, SUBREAD_INTERVAL));
    end else begin
      $display("CHECK cycles_per_subread %0d over %0d aligned records, limit %0d",
               figure, aligned_records, SUBREAD_INTERVAL);
    end
    for (int c = 0; c < 4; c++) begin
      if (classes_seen[c] == 0) begin
        report_error($sformatf("workload produced no %s record", class_name(2'(c))));
      end
    end
    if (reversed_seen[0] == 0 || reversed_seen[1] == 0) begin
      report_error("workload did not produce both orientations");
    end
    $display("CHECK workload covers every class and both orientations");
  endtask

  // ------------------------------------------------------------------------
  // Latency: back-to-back and spaced subreads
  // ------------------------------------------------------------------------

  task automatic run_latency();
    pst_molecule molecules [6];
    bit          reverse [6];
    int          wells [6];
    int          slot;
    int          idle;

    for (int k = 0; k < 6; k++) begin
      wells[k]     = 200 + 3 * k;
      molecules[k] = new(random, 400);
      reverse[k]   = 0;
      send_pass(wells[k], 0, molecules[k], 0, 0, 20);
    end

    // back to back
    for (int k = 0; k < 4; k++) begin
      reverse[k] = !reverse[k];
      send_pass(wells[k], 0, molecules[k], reverse[k], 5, 20);
      if (k == 1) begin
        send_unrelated(300);
      end
    end
    drain();

    // randomly spaced
    for (int k = 0; k < 4; k++) begin
      slot = 2 + k;
      reverse[slot] = !reverse[slot];
      idle = random.range(0, 1400);
      send_pass(wells[slot], 0, molecules[slot], reverse[slot], 5, 20, idle);
      if (random.chance(50)) begin
        idle = random.range(0, 300);
        send_unrelated(310 + k, 0, idle);
      end
    end
    drain();

    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT) begin
      report_error($sformatf("latency_cycles %0d exceeds %0d", max_latency, LATENCY_LIMIT));
    end else begin
      $display("CHECK latency_cycles %0d over %0d records, limit %0d", max_latency,
               records_checked, LATENCY_LIMIT);
    end
  endtask

  // ------------------------------------------------------------------------
  // Corner cases: carried H and the band corners
  // ------------------------------------------------------------------------

  task automatic run_corner();
    window_t same_head;
    window_t same_tail;
    window_t reference;
    window_t query;
    window_t tail;
    int      half;

    half      = model.band / 2;
    same_head = random.window();
    same_tail = random.window();
    send_subread(20, 0, same_head, same_tail);
    send_unrelated(21);
    drain();

    // high score then a low one, back to back
    send_subread(20, 0, same_head, same_tail);
    expect_head(256, 0, 0);
    send_unrelated(21);
    drain();

    // and the other way round, then identical windows with match 15
    send_subread(20, 0, same_head, same_tail);
    expect_head(256, 0, 0);
    write_register(ADDRESS_SCORING, 32'h0000_442F);
    send_subread(20, 0, same_head, same_tail);
    expect_head(128 * 15, 0, 0);
    send_unrelated(21);
    drain();
    write_register(ADDRESS_SCORING, 32'h0000_2442);
    drain();

    // The expected scores hold for mismatch 4, gap-open 3 and match 2: the
    // corner cell scores -3 through its boundary neighbour, then every base
    // of its diagonal matches.
    if (half >= WINDOW_BASES - 1) begin
      $display("INFO N = %0d leaves no band edge inside the matrix, corners skipped", model.band);
    end else begin
      // cell (N/2,0): the band edge meets column -1
      write_register(ADDRESS_SCORING, 32'h0000_1342);
      reference = random.window();
      tail      = random.window();
      send_subread(22, 0, reference, tail);
      query = random.window();
      for (int i = 0; i <= half; i++) begin
        if (query[2*i +: 2] == reference[1:0]) begin
          query[2*i +: 2] = ~reference[1:0];
        end
      end
      for (int k = 1; k <= WINDOW_BASES - 1 - half; k++) begin
        query[2*(half + k) +: 2] = reference[2*k +: 2];
      end
      send_subread(22, 0, query, tail);
      expect_head(2 * (WINDOW_BASES - 1 - half) - 3, -half, 0);
      drain();
      expect_model_result($sformatf("band corner (%0d,0) sees H = 0 on column -1", half), 1,
                          2 * (WINDOW_BASES - 1 - half) - 3, -half, 0);

      // cell (0,N/2-1): the band edge meets row -1
      reference = random.window();
      query     = random.window();
      for (int j = 0; j <= half - 1; j++) begin
        if (reference[2*j +: 2] == query[1:0]) begin
          reference[2*j +: 2] = ~query[1:0];
        end
      end
      for (int k = 1; k <= WINDOW_BASES - half; k++) begin
        reference[2*(half - 1 + k) +: 2] = query[2*k +: 2];
      end
      send_subread(23, 0, reference, tail);
      send_subread(23, 0, query, tail);
      expect_head(2 * (WINDOW_BASES - half) - 3, half - 1, 0);
      drain();
      expect_model_result($sformatf("band corner (0,%0d) sees H = 0 on row -1", half - 1), 1,
                          2 * (WINDOW_BASES - half) - 3, half - 1, 0);
    end
  endtask

  // ------------------------------------------------------------------------
  // Same-well and same-bank hazards
  // ------------------------------------------------------------------------

  task automatic run_hazard();
    pst_molecule molecule;

    // three subreads of one well, back to back
    molecule = new(random, 400);
    send_pass(7, 0, molecule, 0, 0, 15);
    send_pass(7, 0, molecule, 1, 4, 15);
    send_pass(7, 0, molecule, 0, 4, 15);
    drain();

    // one well, first passes back to back, then a restart and an alignment
    send_unrelated(9);
    send_pass(9, 0, molecule, 0, 0, 10);
    send_pass(9, 1, molecule, 1, 0, 10);
    send_pass(9, 0, molecule, 0, 0, 10);
    drain();

    // wells 40 and 42 share every bank, 40 and 41 share every address
    molecule = new(random, 400);
    send_pass(40, 0, molecule, 0, 0, 10);
    send_unrelated(42);
    send_unrelated(41);
    send_unrelated(296);
    send_pass(40, 0, molecule, 1, 3, 10);
    send_pass(42, 0, molecule, 0, 0, 10);
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Reset in mid-batch and in mid-packet
  // ------------------------------------------------------------------------

  task automatic run_reset();
    pst_molecule molecule;
    int          mark;
    int          half;
    int          latency;
    window_t     previous_head;
    window_t     previous_tail;
    window_t     head;
    window_t     tail;

    molecule = new(random, 400);
    write_register(ADDRESS_SCORING, 32'h0000_3553);
    write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_0090);
    for (int well = 1; well <= 4; well++) begin
      send_pass(well, 0, molecule, 0, 0, 10);
    end
    drain();
    mark = packets_sent;
    send_pass(1, 0, molecule, 1, 0, 10);
    send_pass(2, 0, molecule, 1, 0, 10);
    send_pass(4, 0, molecule, 1, 0, 10);
    while (packets_sent < mark + 2) begin
      @(negedge clk);
    end
    wait_cycles(300);

    // reset in mid-batch, a subread of a valid well offered right after it
    if (expected.size() == 0 || !sending) begin
      report_error("the mid-batch reset found no record pending or no subread waiting");
    end
    driver_hold = 1;
    release_on_reset = 1;
    send_pass(3, 0, molecule, 1, 0, 10);
    read_all_registers();
    $display("INFO cycle %0d: reset of %0d cycles in mid-batch", cycle, RESET_CYCLES);
    apply_reset(RESET_CYCLES);
    drain();

    // aligned traffic after the reset
    send_pass(3, 0, molecule, 0, 0, 10);
    send_short(4, 2);
    send_pass(4, 0, molecule, 0, 0, 10);
    drain();

    // reset while a packet is half sent
    send_pass(4, 0, molecule, 1, 0, 10);
    send_pass(5, 0, molecule, 1, 0, 10);
    while (!(sending && current.label.substr(0, 14) == "subread well 5 " && beat_index == 2)) begin
      @(negedge clk);
    end
    $display("INFO cycle %0d: reset of %0d cycles with a packet half sent", cycle, RESET_CYCLES);
    apply_reset(RESET_CYCLES);
    send_pass(5, 0, molecule, 1, 0, 10);
    send_pass(4, 0, molecule, 1, 0, 10);
    read_all_registers();
    drain();
    send_pass(5, 0, molecule, 0, 0, 10);
    drain();

    // Reset after tile 0 has seen its end cells and before the drain. The
    // tile keeps no stale best, so random windows after the reset must not
    // report the high scores of the interrupted batch.
    half          = model.band / 2;
    previous_head = random.window();
    previous_tail = random.window();
    send_subread(6, 0, previous_head, previous_tail);
    head = path_query(random, previous_head, 4 - half, half, 0);
    tail = path_query(random, previous_tail, 6 - half, half, 0);
    send_subread(6, 0, head, tail);
    drain();
    latency = last_record_latency;
    mark    = packets_sent;
    head    = path_query(random, head, 4 - half, half, 0);
    tail    = path_query(random, tail, 6 - half, half, 0);
    send_subread(6, 0, head, tail);
    while (packets_sent == mark) begin
      @(negedge clk);
    end
    wait_cycles(latency - 150);
    if (expected.size() == 0) begin
      report_error("the late reset found no record pending");
    end
    $display("INFO cycle %0d: reset of %0d cycles late in the batch, %0d cycles after the last beat",
             cycle, RESET_CYCLES, latency - 150);
    apply_reset(RESET_CYCLES);
    send_unrelated(6);
    send_unrelated(6);
    drain();

    // Reset in the four cycles in which the tiles hand their results to the
    // merge, 20 to 23 cycles before the record would leave. No result caught
    // there may outlive the reset: the forward records after it report A3 as
    // their tail, which a stale A3 result would replace.
    send_unrelated(12);
    send_unrelated(12);
    drain();
    latency = last_record_latency;
    mark    = packets_sent;
    send_unrelated(12);
    while (packets_sent == mark) begin
      @(negedge clk);
    end
    wait_cycles(latency - 21);
    $display("INFO cycle %0d: reset of %0d cycles in the drain window, %0d cycles after the last beat",
             cycle, RESET_CYCLES, latency - 21);
    apply_reset(RESET_CYCLES);
    head = random.window();
    tail = random.window();
    send_subread(12, 0, head, tail);
    send_subread(12, 0, head, tail);
    expect_head(256, 0, 0);
    send_subread(12, 0, head, tail);
    expect_head(256, 0, 0);
    drain();

    // Reset while the shadow chains fill for a batch on an idle array. It
    // must clear every valid bit in them: a base left from the cut fill
    // would sit one cell off its parity after the next fill of 73 pushes.
    send_unrelated(13);
    drain();
    mark = packets_sent;
    send_unrelated(13);
    while (packets_sent == mark) begin
      @(negedge clk);
    end
    wait_cycles(FILL_RESET_DELAY);
    $display("INFO cycle %0d: reset of %0d cycles in the shadow fill, %0d cycles after the last beat",
             cycle, RESET_CYCLES, FILL_RESET_DELAY);
    apply_reset(RESET_CYCLES);
    head = random.window();
    tail = random.window();
    send_subread(13, 0, head, tail);
    send_subread(13, 0, head, tail);
    expect_head(256, 0, 0);
    drain();

    // Reset as a first-pass record or a readback reaches the output
    // register, one delay a pass. The output may leave at the first edge
    // that samples rst_n low, and never after it.
    for (int delay = 0; delay <= 8; delay++) begin
      mark = packets_sent;
      send_unrelated(20 + delay, 1);
      while (packets_sent == mark) begin
        @(negedge clk);
      end
      wait_cycles(delay);
      apply_reset(RESET_CYCLES);
      drain();
    end
    for (int delay = 0; delay <= 8; delay++) begin
      mark = packets_sent;
      read_register(ADDRESS_SCORING);
      while (packets_sent == mark) begin
        @(negedge clk);
      end
      wait_cycles(delay);
      apply_reset(RESET_CYCLES);
      drain();
    end
  endtask

  // ------------------------------------------------------------------------
  // Configuration registers and ordering against subreads
  // ------------------------------------------------------------------------

  task automatic run_config();
    pst_molecule  molecule;
    logic [7:0]   unknown [6] = '{8'h06, 8'h07, 8'h10, 8'h55, 8'h80, 8'hFF};
    logic [31:0]  data;

    gap_percent = 30;
    molecule = new(random, 400);
    read_all_registers();
    foreach (unknown[k]) begin
      data = random.next();
      send_noisy_config(0, unknown[k], data);
      data = random.next();
      send_noisy_config(1, unknown[k], data);
    end
    for (int address = 3; address <= 5; address++) begin
      send_noisy_config(1, 8'(address), 32'hFFFF_FFFF);
    end
    send_noisy_config(1, ADDRESS_SCORING, 32'hABCD_1234);
    send_noisy_config(1, ADDRESS_FULL_THRESHOLD, 32'h1234_FF80);
    send_noisy_config(1, ADDRESS_PARTIAL_THRESHOLD, 32'hFFFF_FFFF);
    read_all_registers();
    write_register(ADDRESS_SCORING, 32'h0000_2442);
    write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_00A0);
    write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_0028);
    drain();

    // writes among subreads apply to later subreads only
    for (int well = 60; well < 64; well++) begin
      send_pass(well, 0, molecule, 0, 0, 15, 0, 1);
    end
    read_register(ADDRESS_SUBREAD_COUNT);
    send_pass(60, 0, molecule, 1, 0, 15);
    write_register(ADDRESS_SCORING, 32'h0000_1563);
    send_pass(61, 0, molecule, 1, 0, 15);
    write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_0300);
    read_register(ADDRESS_SCORING);
    send_pass(62, 0, molecule, 1, 0, 15);
    write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_FF00);
    write_register(ADDRESS_SCORING, 32'h0000_2442);
    send_pass(63, 0, molecule, 1, 0, 15);
    read_all_registers();
    drain();
    gap_percent = 0;
  endtask

  // ------------------------------------------------------------------------
  // Malformed packets of every kind
  // ------------------------------------------------------------------------

  task automatic run_malformed();
    pst_molecule molecule;

    molecule = new(random, 400);
    send_pass(100, 0, molecule, 0, 0, 10);
    drain();

    // cut short, on a valid well and on a new one
    for (int last_beat = 0; last_beat <= 3; last_beat++) begin
      send_short(100, last_beat);
      send_short(101, last_beat);
      read_register(ADDRESS_ERROR_COUNT);
    end

    // missing tlast on beat 4
    for (int extra = 1; extra <= 3; extra++) begin
      send_long(100, extra);
      send_long(101, extra);
      read_register(ADDRESS_ERROR_COUNT);
    end

    // configuration request without tlast
    send(long_config_packet(1, ADDRESS_SCORING, 32'h0000_FFFF, 1, random));
    send(long_config_packet(1, ADDRESS_FULL_THRESHOLD, 32'h0000_0001, 3, random));
    send(long_config_packet(0, ADDRESS_BAND, 32'h0, 2, random));
    read_all_registers();
    drain();

    // the valid well still holds its first windows, the new one is still invalid
    send_pass(100, 0, molecule, 1, 0, 10);
    send_unrelated(101);
    send_long(100, 2);
    send_pass(100, 0, molecule, 0, 0, 10);
    read_all_registers();
    drain();
    if (model.malformed_packets != 18) begin
      report_error($sformatf("malformed run sent %0d malformed packets, planned 18",
                             model.malformed_packets));
    end
  endtask

  // ------------------------------------------------------------------------
  // Long and random m_axis backpressure
  // ------------------------------------------------------------------------

  task automatic run_backpressure();
    pst_molecule       molecule;
    int                sent_before;
    int                threshold;
    int                half;
    window_t           previous_head;
    window_t           previous_tail;
    window_t           head;
    window_t           tail;
    alignment_result_t tail_end;

    molecule = new(random, 400);
    for (int well = 1; well <= 4; well++) begin
      send_pass(well, 0, molecule, 0, 0, 10);
    end
    drain();

    // m_axis held off: the eight places must stop s_axis
    ready_mode = READY_LOW;
    ready_always_run = 0;
    send_pass(1, 0, molecule, 1, 0, 10);
    send_pass(2, 0, molecule, 1, 0, 10);
    for (int k = 0; k < 12; k++) begin
      if (k % 3 == 0) begin
        read_register(ADDRESS_SUBREAD_COUNT);
      end else begin
        send_unrelated(50 + k);
      end
    end
    wait_cycles(3000);
    sent_before = packets_sent;
    $display("CHECK after 3000 cycles of m_axis_tready low: %0d packets accepted, %0d waiting, %0d places taken",
             packets_sent, send_queue.size() + int'(sending), outstanding);
    if (outstanding != PLACES) begin
      report_error($sformatf("s_axis stopped with %0d output places taken, expected %0d",
                             outstanding, PLACES));
    end
    wait_cycles(300);
    if (packets_sent != sent_before) begin
      report_error("s_axis took a packet while every output place was taken");
    end
    ready_mode = READY_ALWAYS;
    drain();

    // random backpressure with mixed traffic
    ready_mode    = READY_RANDOM;
    ready_percent = 25;
    gap_percent   = 20;
    for (int k = 0; k < 10; k++) begin
      case (k % 5)
        0: begin
          send_pass(3 + k / 5, 0, molecule, 1, 0, 10);
        end
        1: begin
          threshold = random.range(100, 250);
          write_register(ADDRESS_FULL_THRESHOLD, 32'(threshold));
        end
        2: begin
          send_short(70, 1);
        end
        default: begin
          send_unrelated(70 + k);
        end
      endcase
    end
    read_all_registers();
    drain();

    // long stall again with an alignment in the middle
    ready_mode = READY_LOW;
    send_pass(1, 0, molecule, 0, 0, 10);
    read_register(ADDRESS_ERROR_COUNT);
    wait_cycles(2500);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    drain();
    ready_mode  = READY_ALWAYS;
    gap_percent = 0;

    // A record that waits in the egress skid entry behind a held readback.
    // Its tail ends on a deletion, so bit 115 of the entry is set. Where the
    // last two reference bases are equal, a diagonal move ties the planned
    // deletion and wins, so the windows are drawn until the model agrees.
    half          = model.band / 2;
    tail_end.move = MOVE_DIAGONAL;
    for (int attempt = 0; attempt < 20 && tail_end.move != MOVE_DELETION; attempt++) begin
      previous_tail = random.window();
      tail          = path_query(random, previous_tail, 12, half, 1);
      tail_end      = align(tail, previous_tail, 16'h2684, model.band);
    end
    if (tail_end.move != MOVE_DELETION) begin
      finish_fail("no tail window ending on a deletion was found for the skid entry");
    end
    previous_head = random.window();
    head          = path_query(random, previous_head, 4, half, 0);
    write_register(ADDRESS_SCORING, 32'h0000_2684);
    send_subread(95, 0, previous_head, previous_tail);
    drain();
    ready_mode = READY_LOW;
    read_register(ADDRESS_SCORING);
    send_subread(95, 0, head, tail);
    wait_sent();
    if (expected[expected.size() - 1].data[115:114] !== MOVE_DELETION) begin
      report_error("the record meant for the skid entry has no deletion at its tail end");
    end
    wait_cycles(LATENCY_LIMIT + 200);
    ready_mode = READY_ALWAYS;
    drain();

    // Two batch results held in the merge queue when the decision takes the
    // first. While m_axis is low, five readbacks ahead of the subreads fill
    // the egress, its skid entry and the decision's record register, and
    // stop the decision. Both batches then complete into the queue, and a
    // third subread waits for admission.
    write_register(ADDRESS_SCORING, 32'h0000_2442);
    drain();
    ready_mode = READY_LOW;
    for (int k = 0; k < 5; k++) begin
      read_register(ADDRESS_SUBREAD_COUNT);
    end
    for (int well = 1; well <= 3; well++) begin
      send_pass(well, 0, molecule, 1, 0, 10);
    end
    wait_cycles(2300);
    ready_mode    = READY_RANDOM;
    ready_percent = 10;
    drain();
    ready_mode = READY_ALWAYS;

    // A batch that completes in the cycle in which the decision takes the
    // result before it. That result waits behind five readbacks while
    // m_axis is low, and the second subread is taken at the pins when its
    // batch is admitted, a fixed time before it completes. m_axis opens
    // so that the readbacks leave and the decision reaches the first result
    // in that cycle.
    ready_mode = READY_LOW;
    for (int k = 0; k < 5; k++) begin
      read_register(ADDRESS_SUBREAD_COUNT);
    end
    send_pass(1, 0, molecule, 0, 0, 10);
    send_pass(2, 0, molecule, 0, 0, 10);
    wait_sent();
    wait_cycles(COMPLETION_OPEN_DELAY);
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Extreme scoring values and thresholds
  // ------------------------------------------------------------------------

  task automatic run_scoring();
    pst_molecule molecule;
    logic [15:0] settings [7] = '{16'h0000, 16'hFFFF, 16'h0F0F, 16'hF0F0, 16'h000F,
                                  16'hF00F, 16'hFFF0};
    int          half;
    int          cells;
    int          head_diagonal;
    int          tail_diagonal;
    int          row;
    window_t     reference;
    window_t     query;
    window_t     tail;

    half     = model.band / 2;
    cells    = model.band / 16;
    molecule = new(random, 400);
    send_pass(30, 0, molecule, 0, 0, 25);
    send_subread(31, 0, fill_window(2'd0), fill_window(2'd0));
    drain();

    foreach (settings[k]) begin
      write_register(ADDRESS_SCORING, {16'h0, settings[k]});
      case (k)
        1: begin
          write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_8000);
          write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_7FFF);
        end
        3: begin
          write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_7FFF);
          write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_8000);
        end
        5: begin
          write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_7FFF);
          write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_7FFF);
        end
        default: begin
          write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_00A0);
          write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_0028);
        end
      endcase
      if (k == 6) begin
        // every pair a mismatch, so the scores sink far below zero
        send_subread(31, 0, fill_window(2'd3), fill_window(2'd3));
        expect_head(0, -half, 0);
      end else begin
        send_pass(30, 0, molecule, k[0], 4, 25);
      end

      // all-zero scoring ties D, E and F in every cell, so the lowest column wins
      if (k == 0) begin
        expect_head(0, -half, 0);
      end
      read_register(ADDRESS_SCORING);
    end
    drain();
    expect_model_result("all pairs mismatched, every value 15 but match 0", 1,
                        -15 * (WINDOW_BASES - half), -half, 0);

    // With free gaps every score is 0. Only column 127 ends on a diagonal
    // move, so the lower move must beat the lower column, then the lower row.
    write_register(ADDRESS_SCORING, 32'h0000_0040);
    write_register(ADDRESS_FULL_THRESHOLD, 32'h0000_00A0);
    write_register(ADDRESS_PARTIAL_THRESHOLD, 32'h0000_0028);
    reference = fill_window(2'd1);
    reference[2*(WINDOW_BASES - 1) +: 2] = 2'd0;
    send_subread(34, 0, reference, fill_window(2'd2));
    send_subread(34, 0, fill_window(2'd0), fill_window(2'd2));
    expect_head(0, half - 1, 0);
    drain();
    expect_model_result("lower move before lower column", 1, 0, half - 1, 0);

    // Same scores again, with one matching end cell: its diagonal move must
    // win where the first merge level sets tile 12 against tile 3 (head) and
    // tile 15 against tile 0 (tail), both of whose lower columns end on an
    // insertion.
    head_diagonal = 12 * cells + cells / 2 - half;
    tail_diagonal = 15 * cells + cells / 2 - half;
    send_subread(35, 0, reference, reference);
    send_subread(35, 0, lone_match_query(head_diagonal), lone_match_query(tail_diagonal));
    drain();
    expect_model_result("one diagonal move in tile 12 at equal scores", 1, 0, head_diagonal, 0);
    expect_model_result("one diagonal move in tile 15 at equal scores", 3, 0, tail_diagonal, 0);

    // Match 15 along the last cell of tile 10 and a cell of tile 2, so every
    // bit of match reaches those cells' scoring clones.
    write_register(ADDRESS_SCORING, 32'h0000_FFFF);
    head_diagonal = 11 * cells - 1 - half;
    tail_diagonal = 2 * cells + cells / 2 - half;
    reference     = random.window();
    tail          = random.window();
    send_subread(36, 0, reference, tail);
    reference = diagonal_query(random, reference, head_diagonal);
    tail      = diagonal_query(random, tail, tail_diagonal);
    send_subread(36, 0, reference, tail);
    drain();
    expect_model_result("match 15 along one diagonal", 1,
                        15 * (WINDOW_BASES - head_diagonal), head_diagonal, 0);
    expect_model_result("match 15 along one diagonal", 3,
                        15 * (WINDOW_BASES + tail_diagonal), tail_diagonal, 0);

    // Match 12 along a diagonal of tile 2 (936, bit 9 set) and along
    // diagonal 0 (1536). The end cell of diagonal 0 reaches tile 8's reduce
    // in a drain cycle and passes the drain's merge; tile 2's result must
    // come from its running best alone.
    write_register(ADDRESS_SCORING, 32'h0000_FF4C);
    head_diagonal = 2 * cells + cells / 2 - half;
    reference     = random.window();
    tail          = random.window();
    send_subread(37, 0, reference, tail);
    reference = diagonal_query(random, reference, head_diagonal);
    tail      = diagonal_query(random, tail, 0);
    send_subread(37, 0, reference, tail);
    drain();
    expect_model_result("match 12 along a diagonal of tile 2", 1,
                        12 * (WINDOW_BASES + head_diagonal), head_diagonal, 0);
    expect_model_result("match 12 along diagonal 0, merged in the drain", 3,
                        12 * WINDOW_BASES, 0, 0);

    // Free gaps, mismatch 15 and one possible match, at (row - 1, 126). The
    // end cell (row, 127) of a diagonal in tile 15 is entered by an
    // insertion at the top score and becomes that tile's best, because the
    // deletion at (row - 1, 127) reaches the tile's reduce before it. The
    // insertion at (127, 126) has the same score and a lower column, and
    // must win.
    write_register(ADDRESS_SCORING, 32'h0000_00F1);
    head_diagonal = 15 * cells + cells / 2 - half;
    row           = WINDOW_BASES - 1 - head_diagonal;
    reference     = fill_window(2'd0);
    reference[2*(WINDOW_BASES - 2) +: 2] = 2'd2;
    query         = fill_window(2'd1);
    query[2*(row - 1) +: 2] = 2'd2;
    send_subread(38, 0, reference, fill_window(2'd3));
    send_subread(38, 0, query, fill_window(2'd3));
    drain();
    expect_model_result($sformatf("insertion at (%0d,127) loses to (127,126)", row), 1, 1, -1, 1);

    // The same, with a second match at (127, 127 - N/2), the end cell of
    // tile 0's first cell. It wins on its diagonal move at the first merge
    // level, where tile 0 meets tile 15.
    reference[2*(WINDOW_BASES - 1 - half) +: 2] = 2'd3;
    query[2*(WINDOW_BASES - 1) +: 2]            = 2'd3;
    send_subread(39, 0, reference, fill_window(2'd3));
    send_subread(39, 0, query, fill_window(2'd3));
    drain();
    expect_model_result($sformatf("insertion at (%0d,127) meets tile 0 at the first merge level", row),
                        1, 1, -half, 0);
    write_register(ADDRESS_SCORING, 32'h0000_2442);
    drain();
  endtask

  // ------------------------------------------------------------------------
  // Random mixed traffic
  // ------------------------------------------------------------------------

  task automatic run_random();
    pst_molecule molecules [8];
    bit          reverse [8];
    bit          valid [8];
    int          aligned_budget;
    int          slot;
    int          roll;
    int          idle;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;

    for (int k = 0; k < 8; k++) begin
      molecules[k] = new(random, 400);
      reverse[k]   = 0;
      valid[k]     = 0;
    end
    aligned_budget   = 5;
    gap_percent      = 15;
    ready_always_run = 0;

    for (int n = 0; n < 60; n++) begin
      while (send_queue.size() > 2) begin
        @(negedge clk);
      end
      if (n % 15 == 0) begin
        case (random.range(0, 2))
          0: begin
            ready_mode = READY_ALWAYS;
          end
          1: begin
            ready_mode    = READY_RANDOM;
            ready_percent = random.range(5, 60);
          end
          default: begin
            ready_mode = READY_LOW;
            idle       = random.range(200, 1500);
            wait_cycles(idle);
            ready_mode = READY_ALWAYS;
          end
        endcase
      end
      slot = random.range(0, 7);
      roll = random.range(0, 99);
      idle = random.range(0, 20);
      if (roll < 45) begin
        if (random.chance(80)) begin
          reverse[slot] = !reverse[slot];
        end
        if (valid[slot] && aligned_budget == 0) begin
          send_pass(slot * 64 + 5, 1, molecules[slot], reverse[slot], 0, 20, idle, 1);
        end else begin
          if (valid[slot]) begin
            aligned_budget--;
          end
          send_pass(slot * 64 + 5, 0, molecules[slot], reverse[slot], 6, 20, idle, 1);
          valid[slot] = 1;
        end
      end else if (roll < 75) begin
        write   = random.chance(40);
        address = 8'(random.range(0, 7));
        data    = '0;
        data[3:0]   = 4'(random.range(1, 3));
        data[7:4]   = 4'(random.range(2, 6));
        data[11:8]  = 4'(random.range(1, 5));
        data[15:12] = 4'(random.range(0, 3));
        if (address == ADDRESS_FULL_THRESHOLD || address == ADDRESS_PARTIAL_THRESHOLD) begin
          data = 32'(random.range(0, 250));
        end
        send_noisy_config(write, address, data);
      end else if (roll < 85) begin
        send_short(slot * 64 + 5, random.range(0, 3));
      end else if (roll < 93) begin
        send_long(slot * 64 + 5, random.range(1, 3));
      end else begin
        write   = random.chance(50);
        address = 8'(random.range(0, 7));
        data    = random.next();
        send(long_config_packet(write, address, data, random.range(1, 3), random));
      end
    end
    read_all_registers();
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  // ------------------------------------------------------------------------
  // End diagonal swept across the band
  // ------------------------------------------------------------------------

  // Record n ends its head alignment on diagonal n - N/2 and its tail
  // alignment on diagonal n, so every cell of the array holds a winning end
  // cell once. Odd records are reversed, which moves the paths to A0 and A2.
  task automatic run_sweep();
    localparam int WELL_COUNT = 8;
    localparam int CHUNK      = 8;
    int          half;
    int          wells [WELL_COUNT];
    window_t     previous_head [WELL_COUNT];
    window_t     previous_tail [WELL_COUNT];
    window_t     head;
    window_t     tail;
    window_t     head_reference;
    window_t     tail_reference;
    int          slot;
    int          head_target;
    int          tail_target;
    bit          head_gap;
    bit          tail_gap;
    logic [3:0]  match;
    logic [3:0]  mismatch;
    logic [3:0]  gap_open;
    logic [3:0]  gap_extend;
    int          open_cost;

    half             = model.band / 2;
    ready_always_run = 0;
    for (int k = 0; k < WELL_COUNT; k++) begin
      wells[k]         = (73 * k + 9) % WELLS;
      previous_head[k] = random.window();
      previous_tail[k] = random.window();
      send_subread(wells[k], 1, previous_head[k], previous_tail[k]);
    end
    drain();

    for (int n = 0; n < half; n++) begin
      slot        = n % WELL_COUNT;
      head_target = n - half;
      tail_target = n;
      head_gap    = n % 3 == 1;
      tail_gap    = n % 2 == 0 && tail_target > 0;

      // Every bit of every scoring value. A gap costs from one to two
      // matches: cheaper gaps let a random pair wander off the planned path,
      // dearer ones let it skip the path's gaps.
      match      = 4'((n * 7) % 15 + 1);
      mismatch   = 4'(n * 5 + 3);
      open_cost  = int'(match) + (n * 3 + 1) % (int'(match) + 1);
      gap_open   = 4'((open_cost > 15) ? 15 : open_cost);
      gap_extend = 4'(n * 11 + 2);
      if ((head_gap || tail_gap) && mismatch <= gap_open) begin
        if (gap_open == 4'hF) begin
          gap_open = 4'hE;
        end
        mismatch = gap_open + 4'd1;
      end
      write_register(ADDRESS_SCORING, {16'h0, gap_extend, gap_open, mismatch, match});

      if (n % 2 == 1) begin
        head_reference = reverse_complement(previous_tail[slot]);
        tail_reference = reverse_complement(previous_head[slot]);
      end else begin
        head_reference = previous_head[slot];
        tail_reference = previous_tail[slot];
      end
      head = path_query(random, head_reference, head_target, half, head_gap);
      tail = path_query(random, tail_reference, tail_target, half, tail_gap);
      send_subread(wells[slot], 0, head, tail);
      previous_head[slot] = head;
      previous_tail[slot] = tail;

      // m_axis pattern of each chunk, set once its packets are queued
      if (n % CHUNK == CHUNK - 1) begin
        case ((n / CHUNK) % 3)
          0: begin
            // A long stall fills both result slots of the reduce and the
            // egress skid entry before m_axis opens again.
            ready_mode = READY_LOW;
            wait_cycles((n < CHUNK) ? 4500 : 1500);
            ready_mode    = READY_RANDOM;
            ready_percent = 50;
          end
          1: begin
            ready_mode    = READY_RANDOM;
            ready_percent = 70;
          end
          default: begin
            ready_mode = READY_ALWAYS;
          end
        endcase
        wait_sent();
      end
    end
    read_all_registers();
    drain();
    ready_mode = READY_ALWAYS;
    $display("CHECK sweep ended winning alignments on %0d of %0d diagonals", diagonal_won.num(),
             model.band);
  endtask

  // ------------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random        = new(seed);
    timing_random = new(seed ^ 32'h5EED_0001);
    model  = new(0);
    $display("INFO test %s seed %0d period %0.5f ns", test_name, seed, period_ns);

    start_bench();
    ready_mode = READY_ALWAYS;
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "corner":       run_corner();
      "hazard":       run_hazard();
      "reset":        run_reset();
      "config":       run_config();
      "malformed":    run_malformed();
      "backpressure": run_backpressure();
      "scoring":      run_scoring();
      "random":       run_random();
      "sweep":        run_sweep();
      default:        finish_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
