// ==========================================================================
// pst_stream_buffer.sv : two-beat input buffer at the s_axis pins
// ==========================================================================

module pst_stream_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic         in_user,

  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic         out_user,

  input  logic         place_free,
  input  logic         place_release
);

  localparam logic [3:0] PLACES = 4'd8;

  logic [129:0] entry_0;
  logic [129:0] entry_1;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         opened;
  logic         opened_next;
  logic         push;
  logic         pop;
  logic         expect_header;
  logic [3:0]   places_used;
  logic [1:0]   count_hold;
  logic [1:0]   count_take;
  logic [3:0]   places_hold;
  logic [3:0]   places_take;
  logic         ready_hold;
  logic         ready_take;
  logic         ready_take_last;

  assign push        = in_valid && in_ready;
  assign pop         = out_valid && out_ready;
  assign opened_next = opened || out_ready;

  // Every packet reserves its output place when its header is taken here,
  // and a header waits at the pins while all places are taken.
  //
  // The next state is computed for both outcomes of a push from registered
  // state alone, and s_axis_tvalid and s_axis_tlast only select between the
  // outcomes at the registers, so that each pin sees a single mux level.
  assign count_hold  = count - {1'b0, pop};
  assign count_take  = count + 2'd1 - {1'b0, pop};
  assign places_hold = places_used - {3'd0, place_free} - {3'd0, place_release};
  assign places_take = places_hold + {3'd0, expect_header};

  assign ready_hold      = opened_next && (count_hold != 2'd2) && (!expect_header || places_hold != PLACES);
  assign ready_take      = opened_next && (count_take != 2'd2);
  assign ready_take_last = ready_take && (places_take != PLACES);

  // ------------------------------------------------------------------------
  // Pointers and ready
  // ------------------------------------------------------------------------

  // The buffer opens only once the ingress has first raised its ready, so no
  // beat is taken while the logic behind it is still in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      opened        <= 1'b0;
      in_ready      <= 1'b0;
      expect_header <= 1'b1;
      places_used   <= 4'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      opened <= opened_next;
      if (push) begin
        count         <= count_take;
        expect_header <= in_last;
        places_used   <= places_take;
        in_ready      <= in_last ? ready_take_last : ready_take;
      end else begin
        count         <= count_hold;
        places_used   <= places_hold;
        in_ready      <= ready_hold;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  // The free entry takes the pins in every ready cycle, whether or not a beat
  // comes, to keep s_axis_tvalid off the 260 enables. Only a push moves the
  // write pointer past it.
  always_ff @(posedge clk) begin
    if (in_ready && !write_pointer)
      entry_0 <= {in_user, in_last, in_data};
    if (in_ready && write_pointer)
      entry_1 <= {in_user, in_last, in_data};
  end

  assign out_valid = (count != 2'd0);
  assign out_data  = read_pointer ? entry_1[127:0] : entry_0[127:0];
  assign out_last  = read_pointer ? entry_1[128]   : entry_0[128];
  assign out_user  = read_pointer ? entry_1[129]   : entry_0[129];

endmodule
