// ==========================================================================
// pst_tb_pkg.sv : stimulus classes for the pst_top testbench
// ==========================================================================

`timescale 1ns/1ps

package pst_tb_pkg;

  import pst_model_pkg::*;

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  // A generator of its own keeps the stimulus identical in every simulator.
  class pst_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [127:0] bits128();
      logic [127:0] result;
      for (int k = 0; k < 4; k++) begin
        result[32*k +: 32] = next();
      end
      return result;
    endfunction

    function window_t window();
      window_t result;
      for (int k = 0; k < 8; k++) begin
        result[32*k +: 32] = next();
      end
      return result;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Molecules and subread windows
  // ------------------------------------------------------------------------

  // One circular template. Forward subreads read its bases, reverse
  // subreads read its reverse complement.
  class pst_molecule;
    logic [1:0] bases [$];

    function new(pst_random random, int length);
      for (int k = 0; k < length; k++) begin
        bases.push_back(2'(random.next()));
      end
    endfunction

    function logic [1:0] strand_base(bit reverse, int index);
      if (reverse) begin
        return ~bases[bases.size() - 1 - index];
      end
      return bases[index];
    endfunction

    // Read 128 bases from start with substitutions, insertions and
    // deletions at error_per_mille; past the end of the strand the bases
    // are random.
    function window_t read(pst_random random, bit reverse, int start, int error_per_mille);
      window_t    result;
      int         position;
      int         produced;
      int         roll;
      logic [1:0] base;

      position = start;
      produced = 0;
      while (produced < WINDOW_BASES) begin
        if (position >= bases.size()) begin
          base = 2'(random.next());
        end else begin
          base = strand_base(reverse, position);
        end
        roll = int'(random.next() % 1000);
        if (roll < error_per_mille / 3) begin
          result[2*produced +: 2] = 2'(random.next());
          produced++;
        end else if (roll < 2 * error_per_mille / 3) begin
          position++;
        end else if (roll < error_per_mille) begin
          result[2*produced +: 2] = base ^ 2'(random.range(1, 3));
          produced++;
          position++;
        end else begin
          result[2*produced +: 2] = base;
          produced++;
          position++;
        end
      end
      return result;
    endfunction

    function window_t head(pst_random random, bit reverse, int jitter, int error_per_mille);
      return read(random, reverse, jitter, error_per_mille);
    endfunction

    function window_t tail(pst_random random, bit reverse, int jitter, int error_per_mille);
      return read(random, reverse, bases.size() - WINDOW_BASES - jitter, error_per_mille);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Queries with a planned alignment path
  // ------------------------------------------------------------------------

  function automatic logic [1:0] other_base(pst_random random, logic [1:0] base);
    return base ^ 2'(random.range(1, 3));
  endfunction

  // a base unlike reference bases index to index + 2, where that can be had
  function automatic logic [1:0] free_base(pst_random random, window_t reference, int index);
    bit         used [4];
    logic [1:0] base;

    used = '{0, 0, 0, 0};
    base = other_base(random, base_at(reference, index));
    used[base_at(reference, index)] = 1;
    for (int k = index + 1; k <= index + 2 && k < WINDOW_BASES; k++) begin
      if (!used[base_at(reference, k)] && (used[0] + used[1] + used[2] + used[3]) < 3) begin
        used[base_at(reference, k)] = 1;
      end
    end
    for (int offset = 0; offset < 4; offset++) begin
      if (!used[2'(base + offset)]) begin
        return 2'(base + offset);
      end
    end
    return base;
  endfunction

  // Query whose best alignment against reference ends on diagonal target.
  // The path visits target + 1 and target - 1 on the way, so the target
  // cells take both an insertion and a deletion. With gap_end set the end
  // cell itself is entered through a gap, which wins only when gap_open is
  // below mismatch.
  function automatic window_t path_query(pst_random random, window_t reference, int target,
                                         int half, bit gap_end);
    int         offsets [5];
    int         diagonals [6];
    int         segments;
    int         widest;
    int         usable;
    int         boundary [6];
    int         segment;
    int         moves;
    int         delta;
    int         i;
    int         j;
    window_t    query;
    logic [1:0] reference_base;

    offsets = '{1, 0, 1, -1, 0};
    if (target - 2 < -half) begin
      offsets = '{1, 0, 2, 1, 0};
    end else if (target + 2 > half - 1) begin
      offsets = '{-1, 0, -2, -1, 0};
    end
    segments = 5;
    foreach (offsets[k]) begin
      diagonals[k] = target + offsets[k];
    end
    if (gap_end) begin
      diagonals[5] = (target >= 0) ? target - 1 : target + 1;
      segments = 6;
    end

    // path length on the widest diagonal bounds every segment
    widest = 0;
    for (int k = 0; k < segments; k++) begin
      if (diagonals[k] < 0 && -diagonals[k] > widest) begin
        widest = -diagonals[k];
      end else if (diagonals[k] > widest) begin
        widest = diagonals[k];
      end
    end
    usable = WINDOW_BASES - widest - 8;
    for (int k = 0; k < segments; k++) begin
      boundary[k] = (k * usable) / segments + random.range(0, 2);
    end

    // walk the path
    for (int k = 0; k < WINDOW_BASES; k++) begin
      query[2*k +: 2] = 2'(random.next());
    end
    i       = (diagonals[0] < 0) ? -diagonals[0] : 0;
    j       = (diagonals[0] > 0) ? diagonals[0] : 0;
    moves   = 0;
    segment = 0;
    while (i < WINDOW_BASES && j < WINDOW_BASES) begin
      if (segment < segments - 1 && moves >= boundary[segment + 1]) begin
        delta = diagonals[segment + 1] - diagonals[segment];
        segment++;
        if (delta > 0) begin
          j += delta;
        end else begin
          for (int k = 0; k < -delta && i < WINDOW_BASES; k++) begin
            query[2*i +: 2] = other_base(random, base_at(reference, j));
            i++;
          end
        end
      end else begin
        reference_base = base_at(reference, j);

        // Gap end on column 127: no later query base may match the last
        // reference base, or an insertion and a match would beat the deletion.
        if (gap_end && segment == segments - 1 && target >= 0 && j == WINDOW_BASES - 1) begin
          for (int k = i; k < WINDOW_BASES; k++) begin
            query[2*k +: 2] = other_base(random, reference_base);
          end
          break;
        end

        // Gap end on row 127: the last query base also differs from the next
        // reference bases, which a deletion and a match would reach.
        if (gap_end && segment == segments - 1 && target < 0 && i == WINDOW_BASES - 1) begin
          query[2*i +: 2] = free_base(random, reference, j);
          break;
        end
        query[2*i +: 2] = reference_base;
        i++;
        j++;
        moves++;
      end
    end
    return query;
  endfunction

  // Query that copies reference along one diagonal, from the diagonal's
  // first cell to its end cell; the other bases are random.
  function automatic window_t diagonal_query(pst_random random, window_t reference,
                                             int diagonal);
    window_t query;

    for (int i = 0; i < WINDOW_BASES; i++) begin
      if (i + diagonal >= 0 && i + diagonal < WINDOW_BASES) begin
        query[2*i +: 2] = base_at(reference, i + diagonal);
      end else begin
        query[2*i +: 2] = 2'(random.next());
      end
    end
    return query;
  endfunction

  // ------------------------------------------------------------------------
  // Packet builders
  // ------------------------------------------------------------------------

  // noise lands only in header bits that the block ignores
  function automatic logic [127:0] subread_header(int well, bit first, int subread_id,
                                                  logic [127:0] noise);
    logic [127:0] header;
    header        = noise & ~128'h0000_FFFF_03FF;
    header[8:0]   = 9'(well);
    header[9]     = first;
    header[31:16] = 16'(subread_id);
    return header;
  endfunction

  function automatic pst_packet subread_packet(int well, bit first, int subread_id,
                                               window_t head, window_t tail,
                                               logic [127:0] noise = '0);
    pst_packet packet;
    packet = new();
    packet.add_beat(subread_header(well, first, subread_id, noise), 0, 0);
    packet.add_beat(head[127:0], 0, 0);
    packet.add_beat(head[255:128], 0, 0);
    packet.add_beat(tail[127:0], 0, 0);
    packet.add_beat(tail[255:128], 0, 1);
    packet.label = $sformatf("subread well %0d id 0x%04h", well, 16'(subread_id));
    if (first) begin
      packet.label = {packet.label, " first"};
    end
    return packet;
  endfunction

  function automatic logic [127:0] config_request(bit write, logic [7:0] address,
                                                  logic [31:0] data, logic [127:0] noise);
    logic [127:0] request;
    request        = noise & ~128'hFFFF_FFFF_0000_FF01;
    request[0]     = write;
    request[15:8]  = address;
    request[63:32] = data;
    return request;
  endfunction

  function automatic pst_packet config_packet(bit write, logic [7:0] address,
                                              logic [31:0] data = '0,
                                              logic [127:0] noise = '0);
    pst_packet packet;
    packet = new();
    packet.add_beat(config_request(write, address, data, noise), 1, 1);
    if (write) begin
      packet.label = $sformatf("write 0x%02h data 0x%08h", address, data);
    end else begin
      packet.label = $sformatf("read 0x%02h", address);
    end
    return packet;
  endfunction

  // Subread cut short: tlast on beat last_beat, 0 to 3
  function automatic pst_packet short_subread_packet(int well, int subread_id, int last_beat,
                                                     window_t head, window_t tail);
    pst_packet full;
    pst_packet packet;
    full   = subread_packet(well, 0, subread_id, head, tail);
    packet = new();
    for (int k = 0; k <= last_beat; k++) begin
      packet.add_beat(full.data[k], 0, k == last_beat);
    end
    packet.label = $sformatf("malformed subread well %0d ending on beat %0d", well, last_beat);
    return packet;
  endfunction

  // Subread without tlast on beat 4, ended by extra beats; tuser on the
  // extra beats must be ignored.
  function automatic pst_packet long_subread_packet(int well, int subread_id, int extra_beats,
                                                    window_t head, window_t tail,
                                                    pst_random random);
    pst_packet    packet;
    logic [127:0] beat;
    bit           user;
    packet = subread_packet(well, 0, subread_id, head, tail);
    packet.last[4] = 0;
    for (int k = 0; k < extra_beats; k++) begin
      beat = random.bits128();
      user = random.chance(50);
      packet.add_beat(beat, user, k == extra_beats - 1);
    end
    packet.label = $sformatf("malformed subread well %0d with %0d extra beats", well, extra_beats);
    return packet;
  endfunction

  // Configuration request without tlast on its first beat
  function automatic pst_packet long_config_packet(bit write, logic [7:0] address,
                                                   logic [31:0] data, int extra_beats,
                                                   pst_random random);
    pst_packet    packet;
    logic [127:0] beat;
    bit           user;
    packet = config_packet(write, address, data);
    packet.last[0] = 0;
    for (int k = 0; k < extra_beats; k++) begin
      beat = random.bits128();
      user = random.chance(50);
      packet.add_beat(beat, user, k == extra_beats - 1);
    end
    packet.label = $sformatf("malformed %s with %0d extra beats", packet.label, extra_beats);
    return packet;
  endfunction

  // ------------------------------------------------------------------------
  // Checkers bound into the array
  // ------------------------------------------------------------------------

  localparam int TILE_CELLS  = 9;
  localparam int ARRAY_CELLS = 16 * TILE_CELLS;

  // Whether a cell's stage 4 holds an H computed on its last pass, written
  // at alternate falling edges into the two halves
  bit cell_fresh [2][ARRAY_CELLS];

  // Set by the checkers of tb/pst_invariants.sv where they are compiled
  bit checks_bound = 0;

  // Events counted by the checkers
  int seen_swap_pairs         = 0;
  int seen_drain_candidates   = 0;
  int seen_pops_of_two        = 0;
  int seen_pops_at_completion = 0;

  // Number in brackets after key in a hierarchical path, or -1
  function automatic int path_index(string path, string key);
    int value;
    int position;
    for (int k = 0; k + key.len() < path.len(); k++) begin
      if (path.substr(k, k + key.len() - 1) == key && path[k + key.len()] == "[") begin
        value    = 0;
        position = k + key.len() + 1;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          value = 10 * value + int'(path[position] - "0");
          position++;
        end
        return value;
      end
    end
    return -1;
  endfunction

  // Array cell of a path below gen_tile[t].u_tile.g_cell[c], or -1
  function automatic int path_cell(string path);
    int tile;
    int index;
    tile  = path_index(path, "gen_tile");
    index = path_index(path, "g_cell");
    if (tile < 0 || index < 0) begin
      return -1;
    end
    return TILE_CELLS * tile + index;
  endfunction

endpackage
