// ==========================================================================
// pst_model_pkg.sv : transaction-level reference model of pst_top
// ==========================================================================

`timescale 1ns/1ps

package pst_model_pkg;

  // ------------------------------------------------------------------------
  // Constants and types
  // ------------------------------------------------------------------------

  localparam int WELLS        = 512;
  localparam int WINDOW_BASES = 128;
  localparam int SCORE_MIN    = -32768;
  localparam int SCORE_MAX    = 32767;

  localparam logic [7:0] ADDRESS_SCORING           = 8'h00;
  localparam logic [7:0] ADDRESS_FULL_THRESHOLD    = 8'h01;
  localparam logic [7:0] ADDRESS_PARTIAL_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_SUBREAD_COUNT     = 8'h03;
  localparam logic [7:0] ADDRESS_ERROR_COUNT       = 8'h04;
  localparam logic [7:0] ADDRESS_BAND              = 8'h05;

  localparam logic [31:0] RESET_SCORING           = 32'h0000_2442;
  localparam logic [31:0] RESET_FULL_THRESHOLD    = 32'h0000_00A0;
  localparam logic [31:0] RESET_PARTIAL_THRESHOLD = 32'h0000_0028;

  localparam logic [1:0] CLASS_FIRST   = 2'd0;
  localparam logic [1:0] CLASS_FULL    = 2'd1;
  localparam logic [1:0] CLASS_PARTIAL = 2'd2;
  localparam logic [1:0] CLASS_NONE    = 2'd3;

  localparam logic [1:0] MOVE_DIAGONAL  = 2'd0;
  localparam logic [1:0] MOVE_INSERTION = 2'd1;
  localparam logic [1:0] MOVE_DELETION  = 2'd2;

  typedef logic [255:0] window_t;

  typedef struct {
    int          score;
    logic [1:0]  move;
    int          diagonal;
    int          row;
    int          column;
  } alignment_result_t;

  typedef struct {
    bit           present;
    bit           user;
    logic [127:0] data;
  } output_beat_t;

  // what the model made of the last packet
  typedef enum int {
    PACKET_FIRST_PASS,
    PACKET_ALIGNED,
    PACKET_CONFIG,
    PACKET_MALFORMED
  } packet_kind_t;

  // ------------------------------------------------------------------------
  // Input packet
  // ------------------------------------------------------------------------

  class pst_packet;
    logic [127:0] data [$];
    bit           user [$];
    bit           last [$];
    string        label;

    function void add_beat(logic [127:0] beat_data, bit beat_user, bit beat_last);
      data.push_back(beat_data);
      user.push_back(beat_user);
      last.push_back(beat_last);
    endfunction

    function int beats();
      return data.size();
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Bases and windows
  // ------------------------------------------------------------------------

  function automatic logic [1:0] base_at(window_t window, int index);
    return window[2*index +: 2];
  endfunction

  function automatic window_t reverse_complement(window_t window);
    window_t result;
    for (int j = 0; j < WINDOW_BASES; j++) begin
      result[2*j +: 2] = ~window[2*(WINDOW_BASES-1-j) +: 2];
    end
    return result;
  endfunction

  function automatic int saturate(int value);
    if (value > SCORE_MAX) begin
      return SCORE_MAX;
    end
    if (value < SCORE_MIN) begin
      return SCORE_MIN;
    end
    return value;
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic string class_name(logic [1:0] code);
    case (code)
      CLASS_FIRST:   return "first";
      CLASS_FULL:    return "full";
      CLASS_PARTIAL: return "partial";
      default:       return "none";
    endcase
  endfunction

  // field list of an output beat, for messages
  function automatic string describe_beat(bit user, logic [127:0] data);
    string text;
    if (user) begin
      text = $sformatf("readback write %0d error %0d address 0x%02h data 0x%08h",
                       data[0], data[1], data[15:8], data[63:32]);
    end else begin
      text = $sformatf("record well %0d id 0x%04h class %s reversed %0d strand %0d",
                       data[8:0], data[31:16], class_name(data[12:11]), data[9], data[10]);
      text = {text, $sformatf(" passes %0d subreads %0d", data[47:32], data[63:48])};
      text = {text, $sformatf(" head %0d/%0d/%0d", signed16(data[79:64]),
                              int'($signed(data[103:96])), data[113:112])};
      text = {text, $sformatf(" tail %0d/%0d/%0d", signed16(data[95:80]),
                              int'($signed(data[111:104])), data[115:114])};
    end
    return text;
  endfunction

  // ------------------------------------------------------------------------
  // Banded semi-global affine-gap alignment
  // ------------------------------------------------------------------------

  // True when candidate beats incumbent as an end cell
  function automatic bit end_cell_better(alignment_result_t candidate,
                                         alignment_result_t incumbent);
    if (candidate.score != incumbent.score) begin
      return candidate.score > incumbent.score;
    end
    if (candidate.move != incumbent.move) begin
      return candidate.move < incumbent.move;
    end
    if (candidate.column != incumbent.column) begin
      return candidate.column < incumbent.column;
    end
    return candidate.row < incumbent.row;
  endfunction

  function automatic alignment_result_t align(window_t query, window_t reference,
                                              logic [15:0] scoring, int band);
    int h    [WINDOW_BASES][WINDOW_BASES];
    int e    [WINDOW_BASES][WINDOW_BASES];
    int f    [WINDOW_BASES][WINDOW_BASES];
    int move [WINDOW_BASES][WINDOW_BASES];
    int half;
    int match;
    int mismatch;
    int gap_open;
    int gap_extend;
    int h_left;
    int e_left;
    int h_up;
    int f_up;
    int h_diagonal;
    int pair;
    int e_value;
    int f_value;
    int d_value;
    bit have_best;
    alignment_result_t best;
    alignment_result_t candidate;

    half       = band / 2;
    match      = int'(scoring[3:0]);
    mismatch   = int'(scoring[7:4]);
    gap_open   = int'(scoring[11:8]);
    gap_extend = int'(scoring[15:12]);

    // fill the band row by row
    for (int i = 0; i < WINDOW_BASES; i++) begin
      for (int j = 0; j < WINDOW_BASES; j++) begin
        if (j - i < -half || j - i > half - 1) begin
          continue;
        end

        // left neighbour: column -1 takes precedence over the band edge
        if (j == 0) begin
          h_left = 0;
          e_left = SCORE_MIN;
        end else if (j - 1 - i < -half) begin
          h_left = SCORE_MIN;
          e_left = SCORE_MIN;
        end else begin
          h_left = h[i][j-1];
          e_left = e[i][j-1];
        end

        // upper neighbour: row -1 takes precedence over the band edge
        if (i == 0) begin
          h_up = 0;
          f_up = SCORE_MIN;
        end else if (j - (i - 1) > half - 1) begin
          h_up = SCORE_MIN;
          f_up = SCORE_MIN;
        end else begin
          h_up = h[i-1][j];
          f_up = f[i-1][j];
        end

        if (i == 0 || j == 0) begin
          h_diagonal = 0;
        end else begin
          h_diagonal = h[i-1][j-1];
        end

        pair    = (base_at(query, i) == base_at(reference, j)) ? match : -mismatch;
        e_value = saturate(h_left - gap_open);
        if (saturate(e_left - gap_extend) > e_value) begin
          e_value = saturate(e_left - gap_extend);
        end
        f_value = saturate(h_up - gap_open);
        if (saturate(f_up - gap_extend) > f_value) begin
          f_value = saturate(f_up - gap_extend);
        end
        d_value = saturate(h_diagonal + pair);

        // ties: diagonal, then insertion, then deletion
        if (d_value >= f_value && d_value >= e_value) begin
          h[i][j]    = d_value;
          move[i][j] = int'(MOVE_DIAGONAL);
        end else if (f_value >= e_value) begin
          h[i][j]    = f_value;
          move[i][j] = int'(MOVE_INSERTION);
        end else begin
          h[i][j]    = e_value;
          move[i][j] = int'(MOVE_DELETION);
        end
        e[i][j] = e_value;
        f[i][j] = f_value;
      end
    end

    // end cells: one per diagonal, on row 127 or column 127
    have_best = 0;
    for (int d = -half; d <= half - 1; d++) begin
      if (d < -(WINDOW_BASES - 1) || d > WINDOW_BASES - 1) begin
        continue;
      end
      if (d >= 0) begin
        candidate.row    = WINDOW_BASES - 1 - d;
        candidate.column = WINDOW_BASES - 1;
      end else begin
        candidate.row    = WINDOW_BASES - 1;
        candidate.column = WINDOW_BASES - 1 + d;
      end
      candidate.diagonal = d;
      candidate.score    = h[candidate.row][candidate.column];
      candidate.move     = 2'(move[candidate.row][candidate.column]);
      if (!have_best || end_cell_better(candidate, best)) begin
        best      = candidate;
        have_best = 1;
      end
    end
    return best;
  endfunction

  // ------------------------------------------------------------------------
  // Block model
  // ------------------------------------------------------------------------

  class pst_model;
    int              band;

    // per-well state
    bit              well_valid [WELLS];
    window_t         stored_head [WELLS];
    window_t         stored_tail [WELLS];
    logic [63:0]     chain [WELLS];

    // registers and counters
    logic [31:0]     scoring;
    logic [31:0]     full_threshold;
    logic [31:0]     partial_threshold;
    logic [31:0]     subread_count;
    logic [31:0]     error_count;

    // last packet, kept for directed checks and messages
    packet_kind_t      last_kind;
    alignment_result_t last_results [4];
    logic [15:0]       last_scoring;
    int                aligned_subreads;
    int                first_passes;
    int                readbacks;
    int                malformed_packets;
    int                class_counts [4];

    function new(int band_cells = 128);
      band = band_cells;
      for (int n = 0; n < WELLS; n++) begin
        stored_head[n] = '0;
        stored_tail[n] = '0;
        chain[n]       = '0;
      end
      aligned_subreads  = 0;
      first_passes      = 0;
      readbacks         = 0;
      malformed_packets = 0;
      foreach (class_counts[k]) begin
        class_counts[k] = 0;
      end
      reset();
    endfunction

    // Windows and chain states survive a reset but cannot be read again,
    // because every well becomes a first pass.
    function void reset();
      foreach (well_valid[n]) begin
        well_valid[n] = 0;
      end
      scoring           = RESET_SCORING;
      full_threshold    = RESET_FULL_THRESHOLD;
      partial_threshold = RESET_PARTIAL_THRESHOLD;
      subread_count     = '0;
      error_count       = '0;
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      case (address)
        ADDRESS_SCORING:           return {16'h0, scoring[15:0]};
        ADDRESS_FULL_THRESHOLD:    return {16'h0, full_threshold[15:0]};
        ADDRESS_PARTIAL_THRESHOLD: return {16'h0, partial_threshold[15:0]};
        ADDRESS_SUBREAD_COUNT:     return subread_count;
        ADDRESS_ERROR_COUNT:       return error_count;
        ADDRESS_BAND:              return {24'h0, 8'(band)};
        default:                   return '0;
      endcase
    endfunction

    // Every kind of packet ends on its first beat with tlast = 1, so a
    // packet built with a later end is a fault of the bench.
    function bit ends_on_first_last(pst_packet packet);
      for (int k = 0; k < packet.beats(); k++) begin
        if (packet.last[k]) begin
          return k == packet.beats() - 1;
        end
      end
      return 0;
    endfunction

    function bit is_malformed(pst_packet packet);
      if (packet.user[0]) begin
        return !packet.last[0];
      end
      return packet.beats() != 5;
    endfunction

    function bit apply(pst_packet packet, output output_beat_t beat);
      beat.present = 0;
      beat.user    = 0;
      beat.data    = '0;

      if (is_malformed(packet)) begin
        error_count = error_count + 1;
        malformed_packets++;
        last_kind = PACKET_MALFORMED;
        return 0;
      end

      if (packet.user[0]) begin
        beat.present = 1;
        beat.user    = 1;
        beat.data    = configure(packet.data[0]);
        readbacks++;
        last_kind = PACKET_CONFIG;
        return 1;
      end

      beat.present = 1;
      beat.user    = 0;
      beat.data    = subread(packet.data[0], {packet.data[2], packet.data[1]},
                             {packet.data[4], packet.data[3]});
      return 1;
    endfunction

    function logic [127:0] configure(logic [127:0] request);
      logic        write;
      logic [7:0]  address;
      logic [31:0] value;
      logic        error;
      logic [127:0] readback;

      write   = request[0];
      address = request[15:8];
      value   = request[63:32];
      error   = 0;

      case (address)
        ADDRESS_SCORING: begin
          if (write) begin
            scoring = {16'h0, value[15:0]};
          end
        end
        ADDRESS_FULL_THRESHOLD: begin
          if (write) begin
            full_threshold = {16'h0, value[15:0]};
          end
        end
        ADDRESS_PARTIAL_THRESHOLD: begin
          if (write) begin
            partial_threshold = {16'h0, value[15:0]};
          end
        end
        ADDRESS_SUBREAD_COUNT, ADDRESS_ERROR_COUNT, ADDRESS_BAND: begin
          error = write;
        end
        default: begin
          error = 1;
        end
      endcase

      readback        = '0;
      readback[0]     = write;
      readback[1]     = error;
      readback[15:8]  = address;
      readback[63:32] = error ? 32'h0 : register_value(address);
      return readback;
    endfunction

    function logic [127:0] subread(logic [127:0] header, window_t head, window_t tail);
      logic [8:0]   well;
      logic         first;
      logic [15:0]  subread_id;
      logic [127:0] record;
      logic [15:0]  passes;
      logic [15:0]  subreads;
      logic         strand;
      logic         reversed;
      logic [1:0]   pass_class;
      alignment_result_t head_result;
      alignment_result_t tail_result;
      int           forward_sum;
      int           reverse_sum;
      int           full_limit;
      int           partial_limit;

      well       = header[8:0];
      first      = header[9];
      subread_id = header[31:16];
      subread_count = subread_count + 1;
      record = '0;

      if (first || !well_valid[well]) begin
        chain[well]       = 64'h0000_0000_0001_0000;
        stored_head[well] = head;
        stored_tail[well] = tail;
        well_valid[well]  = 1;
        first_passes++;
        class_counts[CLASS_FIRST]++;
        last_kind = PACKET_FIRST_PASS;
        record[8:0]   = well;
        record[12:11] = CLASS_FIRST;
        record[31:16] = subread_id;
        record[47:32] = 16'd0;
        record[63:48] = 16'd1;
        return record;
      end

      // four alignments against the stored windows
      last_scoring    = scoring[15:0];
      last_results[0] = align(head, reverse_complement(stored_tail[well]), scoring[15:0], band);
      last_results[1] = align(head, stored_head[well], scoring[15:0], band);
      last_results[2] = align(tail, reverse_complement(stored_head[well]), scoring[15:0], band);
      last_results[3] = align(tail, stored_tail[well], scoring[15:0], band);

      stored_head[well] = head;
      stored_tail[well] = tail;
      aligned_subreads++;
      last_kind = PACKET_ALIGNED;

      // decision
      reverse_sum = last_results[0].score + last_results[2].score;
      forward_sum = last_results[1].score + last_results[3].score;
      reversed    = reverse_sum > forward_sum;
      head_result = reversed ? last_results[0] : last_results[1];
      tail_result = reversed ? last_results[2] : last_results[3];

      full_limit    = signed16(full_threshold[15:0]);
      partial_limit = signed16(partial_threshold[15:0]);
      if (head_result.score >= full_limit && tail_result.score >= full_limit) begin
        pass_class = CLASS_FULL;
      end else if (head_result.score >= partial_limit || tail_result.score >= partial_limit) begin
        pass_class = CLASS_PARTIAL;
      end else begin
        pass_class = CLASS_NONE;
      end
      class_counts[pass_class]++;

      // chain state update
      passes   = chain[well][15:0];
      subreads = chain[well][31:16];
      strand   = chain[well][32];
      if (pass_class == CLASS_NONE) begin
        chain[well] = 64'h0000_0000_0001_0000;
      end else begin
        if (pass_class == CLASS_FULL && passes != 16'hFFFF) begin
          passes = passes + 1;
        end
        if (subreads != 16'hFFFF) begin
          subreads = subreads + 1;
        end
        strand = strand ^ reversed;
        chain[well]        = '0;
        chain[well][15:0]  = passes;
        chain[well][31:16] = subreads;
        chain[well][32]    = strand;
        chain[well][40:33] = 8'(head_result.diagonal);
        chain[well][48:41] = 8'(tail_result.diagonal);
      end

      // record from the updated state
      record[8:0]     = well;
      record[9]       = reversed;
      record[10]      = chain[well][32];
      record[12:11]   = pass_class;
      record[31:16]   = subread_id;
      record[47:32]   = chain[well][15:0];
      record[63:48]   = chain[well][31:16];
      record[79:64]   = 16'(head_result.score);
      record[95:80]   = 16'(tail_result.score);
      record[103:96]  = 8'(head_result.diagonal);
      record[111:104] = 8'(tail_result.diagonal);
      record[113:112] = head_result.move;
      record[115:114] = tail_result.move;
      return record;
    endfunction

    // for tests that need to know the path before sending
    function bit is_first_pass(logic [127:0] header);
      return header[9] || !well_valid[header[8:0]];
    endfunction
  endclass

endpackage
