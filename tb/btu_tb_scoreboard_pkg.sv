// Per-beam scoring of leaf records and hand-offs against the loaded case
`timescale 1ns/1ps

package btu_tb_scoreboard_pkg;
  import btu_tb_case_pkg::*;

  typedef enum byte {BEAM_IDLE, BEAM_SENT, BEAM_CANCELLED} beam_state_t;

  class btu_tb_scoreboard;
    beam_state_t state [];
    int sent_epoch [];
    int leaf_seen [];
    int handoff_seen [];
    longint done_cycle [];
    bit handoff_used [];
    int epoch;
    int beams_sent;
    int beams_cancelled;
    int open_beams;
    int leaf_records;
    int handoff_records;

    function new();
      state = new[beam_count];
      sent_epoch = new[beam_count];
      leaf_seen = new[beam_count];
      handoff_seen = new[beam_count];
      done_cycle = new[beam_count];
      handoff_used = new[handoff_total > 0 ? handoff_total : 1];
      foreach (state[beam]) begin
        state[beam] = BEAM_IDLE;
        sent_epoch[beam] = -1;
        leaf_seen[beam] = 0;
        handoff_seen[beam] = 0;
        done_cycle[beam] = -1;
      end
      foreach (handoff_used[index])
        handoff_used[index] = 0;
      epoch = 0;
      beams_sent = 0;
      beams_cancelled = 0;
      open_beams = 0;
      leaf_records = 0;
      handoff_records = 0;
    endfunction

    function bit complete(int beam);
      return leaf_seen[beam] == leaf_count[beam] && handoff_seen[beam] == handoff_count[beam];
    endfunction

    function void note_done(int beam);
      if (complete(beam) && done_cycle[beam] < 0) begin
        done_cycle[beam] = cycle;
        open_beams--;
      end
    endfunction

    // Beam admission
    function void sent(int beam);
      if (beam >= beam_count || state[beam] != BEAM_IDLE) begin
        bench_error($sformatf("bench sent beam %0d twice or beyond the case", beam));
        return;
      end
      state[beam] = BEAM_SENT;
      sent_epoch[beam] = epoch;
      beams_sent++;
      open_beams++;
      note_done(beam);
    endfunction

    function void lost(int beam);
      if (beam < beam_count && state[beam] == BEAM_IDLE) begin
        state[beam] = BEAM_CANCELLED;
        beams_cancelled++;
      end
    endfunction

    // A core reset ends every beam still in flight, after it may have sent a prefix of its records
    function void cancel_in_flight();
      foreach (state[beam])
        if (state[beam] == BEAM_SENT && !complete(beam)) begin
          state[beam] = BEAM_CANCELLED;
          beams_cancelled++;
        end
      open_beams = 0;
      epoch++;
    endfunction

    function bit known(int beam, string kind, string text);
      if (beam >= beam_count) begin
        bench_error($sformatf("%s for unknown beam: %s", kind, text));
        return 0;
      end
      if (state[beam] == BEAM_IDLE) begin
        bench_error($sformatf("%s for a beam not sent: %s", kind, text));
        return 0;
      end
      if (state[beam] == BEAM_CANCELLED) begin
        bench_error($sformatf("%s for a beam ended by reset: %s", kind, text));
        return 0;
      end
      return 1;
    endfunction

    // Leaf records in the model's order per beam
    function void leaf(logic [159:0] record);
      int beam = int'(record[LEAF_BEAM +: 16]);
      logic [159:0] expected;
      leaf_records++;
      if (!known(beam, "leaf record", leaf_text(record)))
        return;
      if (leaf_seen[beam] >= leaf_count[beam]) begin
        bench_error($sformatf("leaf record after the beam's last one (%0d expected): %s", leaf_count[beam], leaf_text(record)));
        return;
      end
      expected = leaves[leaf_first[beam] + leaf_seen[beam]];
      if (record !== expected)
        bench_error($sformatf("leaf record %0d of beam %0d differs\n    expected %s\n    seen     %s",
                              leaf_seen[beam], beam, leaf_text(expected), leaf_text(record)));
      leaf_seen[beam]++;
      note_done(beam);
    endfunction

    // Hand-offs as a multiset per beam
    function void handoff(logic [127:0] record);
      int beam = int'(record[HANDOFF_BEAM +: 16]);
      int first;
      int match = -1;
      int unmatched = -1;
      handoff_records++;
      if (!known(beam, "hand-off", handoff_text(record)))
        return;
      first = handoff_first[beam];
      for (int index = first; index < first + handoff_count[beam]; index++) begin
        if (handoff_used[index])
          continue;
        if (unmatched < 0)
          unmatched = index;
        if (handoffs[index] === record) begin
          match = index;
          break;
        end
      end
      if (match < 0) begin
        if (unmatched < 0)
          bench_error($sformatf("hand-off beyond the beam's %0d: %s", handoff_count[beam], handoff_text(record)));
        else
          bench_error($sformatf("hand-off not expected for beam %0d\n    seen           %s\n    first missing  %s",
                                beam, handoff_text(record), handoff_text(handoffs[unmatched])));
        return;
      end
      handoff_used[match] = 1;
      handoff_seen[beam]++;
      note_done(beam);
    endfunction

    // Progress and totals
    function bit all_done();
      return open_beams == 0;
    endfunction

    function int in_flight();
      return open_beams;
    endfunction

    function int done_count();
      int total = 0;
      foreach (state[beam])
        if (state[beam] == BEAM_SENT && complete(beam))
          total++;
      return total;
    endfunction

    // Sums over the beams sent since the last core reset
    function longint epoch_total(string item);
      longint total = 0;
      foreach (state[beam]) begin
        if (state[beam] != BEAM_SENT || sent_epoch[beam] != epoch)
          continue;
        case (item)
          "beams": total += 1;
          "leaves": total += longint'(leaf_count[beam]);
          "handoffs": total += longint'(handoff_count[beam]);
          "visits": total += longint'(visit_count[beam]);
          "splits": total += longint'(split_count[beam]);
          "overflows": total += longint'(overflow_count[beam]);
          default: bench_error({"bench asked for an unknown total ", item});
        endcase
      end
      return total;
    endfunction

    function void final_check();
      int missing = 0;
      foreach (state[beam]) begin
        if (state[beam] != BEAM_SENT || complete(beam))
          continue;
        missing++;
        if (missing > 10)
          continue;
        if (leaf_seen[beam] < leaf_count[beam])
          bench_error($sformatf("beam %0d: %0d of %0d leaf records seen, %0d of %0d hand-offs, next leaf expected %s",
                                beam, leaf_seen[beam], leaf_count[beam], handoff_seen[beam], handoff_count[beam],
                                leaf_text(leaves[leaf_first[beam] + leaf_seen[beam]])));
        else
          bench_error($sformatf("beam %0d: all %0d leaf records seen, %0d of %0d hand-offs", beam, leaf_count[beam],
                                handoff_seen[beam], handoff_count[beam]));
      end
      if (missing > 0)
        bench_error($sformatf("%0d beams incomplete at the end", missing));
    endfunction

  endclass

endpackage
