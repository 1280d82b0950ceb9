// Case files, expected records and error reporting shared by the benches
`timescale 1ns/1ps

package btu_tb_case_pkg;

  // Capacity of the loaded case
  localparam int MAX_NODES = 65536;
  localparam int MAX_BEAMS = 16384;
  localparam int MAX_LEAVES = 131072;
  localparam int MAX_HANDOFFS = 131072;

  // Record fields
  localparam int BEAT1_MASK = 96;
  localparam int BEAT1_ID = 202;
  localparam int LEAF_LAST = 45;
  localparam int LEAF_EMPTY = 46;
  localparam int LEAF_MASK = 48;
  localparam int LEAF_NEAR = 112;
  localparam int LEAF_BEAM = 128;
  localparam int LEAF_SUBTILE = 144;
  localparam int HANDOFF_RAY = 42;
  localparam int HANDOFF_NEAR = 48;
  localparam int HANDOFF_BEAM = 64;
  localparam int HANDOFF_CAUSE = 80;

  // Case contents
  string case_name;
  logic [63:0] summary [0:8];
  logic [511:0] nodes [0:MAX_NODES-1];
  logic [767:0] beams [0:MAX_BEAMS-1];
  logic [47:0] counts [0:MAX_BEAMS-1];
  logic [159:0] leaves [0:MAX_LEAVES-1];
  logic [127:0] handoffs [0:MAX_HANDOFFS-1];

  int beam_count;
  int node_count;
  int leaf_total;
  int handoff_total;
  int visit_total;
  int quad_limit;
  int ray_limit;
  int latency_min;
  int latency_max;

  int leaf_first [0:MAX_BEAMS-1];
  int leaf_count [0:MAX_BEAMS-1];
  int handoff_first [0:MAX_BEAMS-1];
  int handoff_count [0:MAX_BEAMS-1];
  int visit_count [0:MAX_BEAMS-1];
  int split_count [0:MAX_BEAMS-1];
  int overflow_count [0:MAX_BEAMS-1];

  // Error reporting
  longint cycle;
  int errors;
  int error_print_limit = 40;

  function automatic void bench_error(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    else if (errors == error_print_limit + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void bench_note(string message);
    $display("NOTE cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // Record text
  function automatic string leaf_text(logic [159:0] record);
    return $sformatf("beam %0d index %011h tris %0d last %0d empty %0d mask %016h near %0d subtile %02h reserved %0h/%0h",
                     record[LEAF_BEAM +: 16], record[41:0], record[44:42], record[LEAF_LAST], record[LEAF_EMPTY],
                     record[LEAF_MASK +: 64], record[LEAF_NEAR +: 16], record[LEAF_SUBTILE +: 6], record[47],
                     record[159:150]);
  endfunction

  function automatic string handoff_text(logic [127:0] record);
    return $sformatf("beam %0d node %011h ray %0d near %0d cause %0d reserved %0h",
                     record[HANDOFF_BEAM +: 16], record[41:0], record[HANDOFF_RAY +: 6], record[HANDOFF_NEAR +: 16],
                     record[HANDOFF_CAUSE], record[127:81]);
  endfunction

  function automatic int popcount64(logic [63:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  function automatic logic [63:0] beam_mask(int beam);
    return beams[beam][384 + BEAT1_MASK +: 64];
  endfunction

  function automatic int ray_quadrant(int ray);
    return ((ray >= 32) ? 2 : 0) + (((ray % 8) >= 4) ? 1 : 0);
  endfunction

  // Expected event counts
  // A beam splits only at its root visit, where the stack is empty and room is certain, so the
  // split count follows from the mask. Overflow jobs are counted as distinct (node, quadrant)
  // pairs among the cause-1 hand-offs, because one sub-beam visits a node at most once.
  function automatic void derive_events(int beam);
    logic [63:0] mask = beam_mask(beam);
    bit split = (mask != 0) && (popcount64(mask) <= quad_limit);
    int jobs = 0;
    split_count[beam] = split ? 1 : 0;
    for (int index = handoff_first[beam]; index < handoff_first[beam] + handoff_count[beam]; index++) begin
      bit seen_before = 0;
      if (!handoffs[index][HANDOFF_CAUSE])
        continue;
      for (int earlier = handoff_first[beam]; earlier < index; earlier++) begin
        if (!handoffs[earlier][HANDOFF_CAUSE])
          continue;
        if (handoffs[earlier][41:0] != handoffs[index][41:0])
          continue;
        if (split && ray_quadrant(int'(handoffs[earlier][HANDOFF_RAY +: 6])) != ray_quadrant(int'(handoffs[index][HANDOFF_RAY +: 6])))
          continue;
        seen_before = 1;
        break;
      end
      if (!seen_before)
        jobs++;
    end
    overflow_count[beam] = jobs;
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Loading
  function automatic bit load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int leaf_sum = 0;
    int handoff_sum = 0;
    int visit_sum = 0;
    int split_sum = 0;
    int overflow_sum = 0;
    string files [6] = '{"summary.hex", "nodes.hex", "beams.hex", "counts.hex", "leaf.hex", "handoff.hex"};
    case_name = name;
    foreach (summary[item])
      summary[item] = '1;
    foreach (files[item])
      if (!file_exists({folder, files[item]})) begin
        bench_error($sformatf("case %s: %s%s not found", name, folder, files[item]));
        return 0;
      end
    $readmemh({folder, "summary.hex"}, summary);
    if (summary[0] === '1 || summary[8] === '1) begin
      bench_error($sformatf("case %s: summary.hex missing or short", name));
      return 0;
    end
    beam_count = int'(summary[0]);
    node_count = int'(summary[1]);
    leaf_total = int'(summary[2]);
    handoff_total = int'(summary[3]);
    visit_total = int'(summary[4]);
    quad_limit = int'(summary[5]);
    ray_limit = int'(summary[6]);
    latency_min = int'(summary[7]);
    latency_max = int'(summary[8]);
    if (beam_count > MAX_BEAMS || node_count > MAX_NODES || leaf_total > MAX_LEAVES || handoff_total > MAX_HANDOFFS) begin
      bench_error($sformatf("case %s is larger than the bench holds", name));
      return 0;
    end

    $readmemh({folder, "nodes.hex"}, nodes, 0, node_count - 1);
    $readmemh({folder, "beams.hex"}, beams, 0, beam_count - 1);
    $readmemh({folder, "counts.hex"}, counts, 0, beam_count - 1);
    if (leaf_total > 0)
      $readmemh({folder, "leaf.hex"}, leaves, 0, leaf_total - 1);
    if (handoff_total > 0)
      $readmemh({folder, "handoff.hex"}, handoffs, 0, handoff_total - 1);

    for (int beam = 0; beam < beam_count; beam++) begin
      leaf_first[beam] = leaf_sum;
      handoff_first[beam] = handoff_sum;
      leaf_count[beam] = int'(counts[beam][15:0]);
      handoff_count[beam] = int'(counts[beam][31:16]);
      visit_count[beam] = int'(counts[beam][47:32]);
      leaf_sum += leaf_count[beam];
      handoff_sum += handoff_count[beam];
      visit_sum += visit_count[beam];
      if (int'(beams[beam][384 + BEAT1_ID +: 16]) != beam)
        bench_error($sformatf("case %s: beam on line %0d carries id %0d", name, beam, beams[beam][384 + BEAT1_ID +: 16]));
    end
    if (leaf_sum != leaf_total || handoff_sum != handoff_total || visit_sum != visit_total) begin
      bench_error($sformatf("case %s: counts.hex adds up to %0d/%0d/%0d, summary says %0d/%0d/%0d", name,
                            leaf_sum, handoff_sum, visit_sum, leaf_total, handoff_total, visit_total));
      return 0;
    end
    for (int beam = 0; beam < beam_count; beam++) begin
      derive_events(beam);
      split_sum += split_count[beam];
      overflow_sum += overflow_count[beam];
    end
    $display("NOTE case %s: %0d beams, %0d nodes, %0d leaf records, %0d hand-offs, %0d visits, %0d splits, %0d overflow jobs",
             name, beam_count, node_count, leaf_total, handoff_total, visit_total, split_sum, overflow_sum);
    $display("NOTE case %s: quad_limit %0d, ray_limit %0d, node latency %0d to %0d", name, quad_limit, ray_limit, latency_min,
             latency_max);
    return 1;
  endfunction

endpackage
