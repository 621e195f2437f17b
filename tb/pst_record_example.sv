// ==========================================================================
// pst_record_example.sv : worked pass records from the reference model
// ==========================================================================

`timescale 1ns/1ps

module pst_record_example;

  import pst_model_pkg::*;
  import pst_tb_pkg::*;

  localparam int BAND = 144;
  localparam int WELL = 163;

  // ------------------------------------------------------------------------
  // Windows, base 0 first
  // ------------------------------------------------------------------------

  localparam string HEAD_1 = {
    "AGACTTTCAAAGATATGCTGGGTAGAGGTCGAGGTTATTATTTGTTACCAATTCTCATTGTGTT",
    "TCGGAACTTGCGTTTTAGGTATGTCTTAGTGACTCTAAATACCAAGGCAGTCCTCGATCCGTTC"};
  localparam string TAIL_1 = {
    "CTAATAAGGAATGGTGATTCCCTGTCATACCAATCTACCCCCTGTTATGCGCGTTTGTCGTTAG",
    "ACCAATGTCAGCGCAGCGGCAGATCAAGCAGGAGGCGGAATGTAAACAGAAGGTATGCTTAGGT"};
  localparam string HEAD_2 = {
    "AGCATACCTTCTGTTTACATTCCGCCTCCTGCTTGATCTGGCGCTGCGCTGACATTGGTCTAAC",
    "GACAAACGCGCATAACAGGGGGTAGACTGGTATGACAGGGAATCACCATTCCTTATTAGATAGG"};
  localparam string TAIL_2 = {
    "GAGGAACGGATCGAGGACTGCCTTGGTATTTAGAGTCACTAAGACATACCTAAAACGCAAGTTC",
    "GAAACACAATGAGAATTGGTAACAAATAATAACCTCGACCTCTACCCAGCATATCTTTGAAAGT"};
  localparam string HEAD_3 = {
    "TTTCAAAGATATGCTGGGTAGAGGTCGAGGTTATTATTTGTTACCAATTCTCATTGTGTTTCGA",
    "ACTTGCTGTTTTAGGTATGTCTTAGTGACTCTAAATACCAAGGCAGTCCTCGATCCGTTCCTCG"};
  localparam string TAIL_3 = {
    "AGCAACAAACGGATCGTTTCTCCCATGCCAAGTTGGCACAGGGAACTACCTGCGGCGGTTTGCC",
    "TCTAGTACAGGGCAACGATTCAACTGGGACCGGGGCTCATTGCACGCCAAAGAGGCCCCAGTAA"};

  function automatic window_t window_of(string bases);
    window_t window;

    if (bases.len() != WINDOW_BASES) begin
      $fatal(1, "window of %0d bases, not %0d", bases.len(), WINDOW_BASES);
    end
    for (int k = 0; k < WINDOW_BASES; k++) begin
      case (bases[k])
        "A":     window[2*k +: 2] = 2'd0;
        "C":     window[2*k +: 2] = 2'd1;
        "G":     window[2*k +: 2] = 2'd2;
        "T":     window[2*k +: 2] = 2'd3;
        default: $fatal(1, "base %s at %0d", bases[k], k);
      endcase
    end
    return window;
  endfunction

  // ------------------------------------------------------------------------
  // One subread through the model
  // ------------------------------------------------------------------------

  pst_model model;

  task automatic run_subread(int subread_id, bit first, string head, string tail,
                             logic [1:0] expected_class);
    pst_packet    packet;
    output_beat_t beat;
    logic [127:0] record;

    packet = subread_packet(WELL, first, subread_id, window_of(head), window_of(tail));
    if (!model.apply(packet, beat) || beat.user) begin
      $fatal(1, "%s gave no pass record", packet.label);
    end
    record = beat.data;

    $display("");
    $display("PACKET %s", packet.label);
    for (int k = 0; k < packet.beats(); k++) begin
      $display("  beat %0d  tuser %0d tlast %0d  %032h", k, packet.user[k], packet.last[k],
               packet.data[k]);
    end
    if (model.last_kind == PACKET_ALIGNED) begin
      for (int a = 0; a < 4; a++) begin
        $display("  A%0d  score %0d  diagonal %0d  move %0d  end cell (%0d,%0d)", a,
                 model.last_results[a].score, model.last_results[a].diagonal,
                 model.last_results[a].move, model.last_results[a].row,
                 model.last_results[a].column);
      end
      $display("  S0 + S2 = %0d, S1 + S3 = %0d",
               model.last_results[0].score + model.last_results[2].score,
               model.last_results[1].score + model.last_results[3].score);
    end

    $display("RECORD %032h", record);
    $display("  [8:0]      well           %0d", record[8:0]);
    $display("  [9]        reversed       %0d", record[9]);
    $display("  [10]       strand         %0d", record[10]);
    $display("  [12:11]    class          %0d (%s)", record[12:11], class_name(record[12:11]));
    $display("  [31:16]    subread_id     0x%04h", record[31:16]);
    $display("  [47:32]    passes         %0d", record[47:32]);
    $display("  [63:48]    subreads       %0d", record[63:48]);
    $display("  [79:64]    head_score     %0d (0x%04h)", signed16(record[79:64]), record[79:64]);
    $display("  [95:80]    tail_score     %0d (0x%04h)", signed16(record[95:80]), record[95:80]);
    $display("  [103:96]   head_diagonal  %0d (0x%02h)", $signed(record[103:96]), record[103:96]);
    $display("  [111:104]  tail_diagonal  %0d (0x%02h)", $signed(record[111:104]), record[111:104]);
    $display("  [113:112]  head_move      %0d", record[113:112]);
    $display("  [115:114]  tail_move      %0d", record[115:114]);

    // The inputs were chosen for these classes, so a change of model shows here.
    if (record[12:11] != expected_class) begin
      $fatal(1, "%s is class %s, chosen to be %s", packet.label, class_name(record[12:11]),
             class_name(expected_class));
    end
  endtask

  // ------------------------------------------------------------------------
  // Chain of three subreads in one well
  // ------------------------------------------------------------------------

  initial begin
    model = new(BAND);
    $display("MODEL band %0d, SCORING 0x%08h, FULL_THRESHOLD %0d, PARTIAL_THRESHOLD %0d",
             model.band, model.scoring, signed16(model.full_threshold[15:0]),
             signed16(model.partial_threshold[15:0]));

    run_subread(16'h0301, 1, HEAD_1, TAIL_1, CLASS_FIRST);
    run_subread(16'h0302, 0, HEAD_2, TAIL_2, CLASS_FULL);
    run_subread(16'h0303, 0, HEAD_3, TAIL_3, CLASS_PARTIAL);

    $display("");
    $display("EXAMPLES PASS");
    $finish;
  end

endmodule
