// Case files, expected records and error reporting shared by the benches
`timescale 1ns/1ps

package btu_tb_case_pkg;

  // Capacity of the loaded case
  localparam int MAX_NODES = 65536;
  localparam int MAX_BEAMS = 16384;
  localparam int MAX_LEAVES = 131072;
  localparam int MAX_HANDOFFS = 131072;
  localparam int CHILD_COUNT = 6;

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
    return index_case(name);
  endfunction

  // Per-beam ranges and event counts of a loaded or generated case
  function automatic bit index_case(string name);
    int leaf_sum = 0;
    int handoff_sum = 0;
    int visit_sum = 0;
    int split_sum = 0;
    int overflow_sum = 0;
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

  // Generated geometry case
  // Every beam gets a root node of its own and ends after one visit, or after one visit per quadrant
  // when it splits. The children are all leaves unless every visit of the beam is a ray split, which
  // hands internal survivors off instead of visiting them. We can then work out the records from the
  // traversal arithmetic alone, and we draw planes, apex and boxes close to where a test flips.
  localparam longint OFFSET_LOW = -(64'sd1 <<< 30);
  localparam longint OFFSET_HIGH = (64'sd1 <<< 30) - 1;
  localparam longint D_LOW = -(64'sd1 <<< 47);
  localparam longint D_HIGH = (64'sd1 <<< 47) - 1;
  localparam longint WORLD_LOW = -(64'sd1 <<< 31);
  localparam longint WORLD_HIGH = (64'sd1 <<< 31) - 1;

  int unsigned geometry_state = 1;

  longint geo_origin [3];
  int geo_exponent;
  int geo_low [CHILD_COUNT][3];
  int geo_high [CHILD_COUNT][3];
  bit geo_valid [CHILD_COUNT];
  bit geo_leaf [CHILD_COUNT];
  longint geo_normal [4][3];
  longint geo_offset [4];
  longint geo_apex [3];
  int geo_direction [3];
  longint geo_tmax;

  function automatic int unsigned geometry_random();
    geometry_state ^= geometry_state << 13;
    geometry_state ^= geometry_state >> 17;
    geometry_state ^= geometry_state << 5;
    return geometry_state;
  endfunction

  // Calls are kept in separate statements, because the order of two calls in one expression is left
  // to the simulator and the case would differ between simulators.
  function automatic logic [63:0] geometry_wide();
    logic [63:0] value;
    value[63:32] = geometry_random();
    value[31:0] = geometry_random();
    return value;
  endfunction

  function automatic longint geometry_pick(longint low, longint high);
    longint span;
    longint draw;
    if (high <= low)
      return low;
    span = high - low + 1;
    draw = geometry_wide() & 64'h7FFF_FFFF_FFFF_FFFF;
    return low + draw % span;
  endfunction

  function automatic int quadrant_ray(int quadrant);
    int row = int'(geometry_pick(0, 3));
    int column = int'(geometry_pick(0, 3));
    return 8 * (4 * (quadrant >> 1) + row) + 4 * (quadrant & 1) + column;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Node and beam of one generated beam
  function automatic void draw_geometry(bit sparse);
    int kind;
    int target;
    logic [3:0] close;
    int shift;
    longint anchor [3];
    longint reach;
    kind = int'(geometry_pick(0, 9));
    geo_exponent = kind < 4 ? int'(geometry_pick(0, 4)) : (kind < 8 ? int'(geometry_pick(5, 12)) : int'(geometry_pick(13, 31)));
    for (int i = 0; i < 3; i++) begin
      longint width = geometry_pick(0, 30);
      geo_origin[i] = clamp(geometry_pick(-(64'sd1 <<< width), 64'sd1 <<< width), WORLD_LOW, WORLD_HIGH);
    end
    for (int c = 0; c < CHILD_COUNT; c++) begin
      geo_valid[c] = geometry_pick(0, 99) < 85;
      for (int i = 0; i < 3; i++) begin
        geo_low[c][i] = int'(geometry_pick(0, 255));
        geo_high[c][i] = int'(clamp(geo_low[c][i] + geometry_pick(0, 64'sd1 <<< geometry_pick(0, 8)), 0, 255));
      end
    end

    // Planes through one child's corner, well inside the node or anywhere
    // Most beams get one or two planes through the corner and the rest inside, so that the corner
    // decides whether the child survives.
    target = int'(geometry_pick(0, CHILD_COUNT - 1));
    if (geometry_pick(0, 3) == 0) begin
      close = 4'(geometry_random());
    end else begin
      close = 4'b1 << geometry_pick(0, 3);
      close |= 4'b1 << geometry_pick(0, 3);
    end
    for (int p = 0; p < 4; p++) begin
      longint dot = 0;
      longint spread = 1;
      kind = sparse ? int'(geometry_pick(11, 18)) : (close[p] ? int'(geometry_pick(0, 10)) : int'(geometry_pick(11, 19)));
      for (int i = 0; i < 3; i++) begin
        if (geometry_pick(0, 99) < 15) begin
          geo_normal[p][i] = 0;
        end else begin
          geo_normal[p][i] = geometry_pick(0, 64'sd1 <<< geometry_pick(0, 15));
          if (geometry_pick(0, 1) == 1)
            geo_normal[p][i] = -geo_normal[p][i];
          geo_normal[p][i] = clamp(geo_normal[p][i], -32768, 32767);
        end
        if (kind < 5)
          anchor[i] = geo_origin[i] + (geometry_pick(-16, 271) <<< geo_exponent);
        else
          anchor[i] = geo_origin[i] + (longint'(geo_normal[p][i] >= 0 ? geo_high[target][i] : geo_low[target][i]) <<< geo_exponent);
        dot += geo_normal[p][i] * anchor[i];
        spread += magnitude(geo_normal[p][i]);
      end
      shift = geo_exponent + int'(geometry_pick(-3, 2));
      reach = clamp(shift < 0 ? spread >>> -shift : spread <<< shift, 0, 64'sd1 <<< 46);
      if (kind < 11)
        geo_offset[p] = -dot + geometry_pick(-reach, reach);
      else if (kind < 19)
        geo_offset[p] = -dot + (spread <<< 8) * (64'sd1 <<< geo_exponent) + geometry_pick(0, 1000);
      else
        geo_offset[p] = geometry_pick(D_LOW, D_HIGH);
      geo_offset[p] = clamp(geo_offset[p], D_LOW, D_HIGH);
    end

    // Apex, on the grid now and then, and direction classes
    kind = int'(geometry_pick(0, 3));
    for (int i = 0; i < 3; i++) begin
      longint fraction = (kind == 0) ? 0 : geometry_pick(0, (64'sd1 <<< geo_exponent) - 1);
      geo_apex[i] = clamp(geo_origin[i] + (geometry_pick(-300, 555) <<< geo_exponent) + fraction, WORLD_LOW, WORLD_HIGH);
      if (sparse)
        geo_direction[i] = geometry_pick(0, 1) == 1 ? 0 : 3;
      else
        geo_direction[i] = geometry_pick(0, 2) == 0 ? int'(geometry_pick(0, 3)) : (geometry_pick(0, 1) == 1 ? 0 : 3);
    end
    kind = int'(geometry_pick(0, 19));
    if (sparse)
      geo_tmax = 65535;
    else
      geo_tmax = kind < 7 ? 65535 : (kind < 14 ? geometry_pick(0, 3000) : geometry_pick(0, 65535));
  endfunction

  function automatic logic [63:0] draw_mask(bit sparse);
    logic [63:0] mask = '0;
    int kind = sparse ? int'(geometry_pick(9, 11)) : int'(geometry_pick(0, 12));
    int quadrant = int'(geometry_pick(0, 3));
    case (kind)
      0, 1, 2: mask = '1;
      3: mask = '0;
      4, 5, 6:
        repeat (int'(geometry_pick(1, 16)))
          mask[geometry_pick(0, 63)] = 1'b1;
      7, 8:
        repeat (int'(geometry_pick(1, 16)))
          mask[quadrant_ray(quadrant)] = 1'b1;
      9, 10, 11:
        for (int q = 0; q < 4; q++)
          if (geometry_pick(0, 1) == 1)
            repeat (int'(geometry_pick(1, 3)))
              mask[quadrant_ray(q)] = 1'b1;
      default: mask = geometry_wide();
    endcase
    return mask;
  endfunction

  // Survivors of one visit in order, with their near distances
  function automatic int visit_survivors(int level, int quadrant, logic [63:0] mask, output int order [CHILD_COUNT],
                                         output longint near [CHILD_COUNT]);
    int x0 = level == 0 ? 0 : 4 * (quadrant & 1);
    int x1 = level == 0 ? 8 : x0 + 4;
    int y0 = level == 0 ? 0 : 4 * (quadrant >> 1);
    int y1 = level == 0 ? 8 : y0 + 4;
    longint weight [4][2];
    int source [4][2];
    longint plane_normal [4][3];
    longint plane_offset [4];
    longint apex_grid [3];
    longint child_near [CHILD_COUNT];
    bit survive [CHILD_COUNT];
    int count = 0;

    // Sub-tile planes, each a weighted difference of two beam planes
    weight[0] = '{8 - x0, x0};
    source[0] = '{0, 1};
    weight[1] = '{x1, 8 - x1};
    source[1] = '{1, 0};
    weight[2] = '{8 - y0, y0};
    source[2] = '{2, 3};
    weight[3] = '{y1, 8 - y1};
    source[3] = '{3, 2};
    for (int p = 0; p < 4; p++) begin
      longint total;
      for (int i = 0; i < 3; i++)
        plane_normal[p][i] = weight[p][0] * geo_normal[source[p][0]][i] - weight[p][1] * geo_normal[source[p][1]][i];
      total = weight[p][0] * geo_offset[source[p][0]] - weight[p][1] * geo_offset[source[p][1]];
      for (int i = 0; i < 3; i++)
        total += plane_normal[p][i] * geo_origin[i];
      plane_offset[p] = clamp(total >>> geo_exponent, OFFSET_LOW, OFFSET_HIGH);
    end
    for (int i = 0; i < 3; i++)
      apex_grid[i] = clamp((geo_apex[i] - geo_origin[i]) >>> geo_exponent, -2048, 2047);

    for (int c = 0; c < CHILD_COUNT; c++) begin
      longint grid_near = 0;
      bit culled = 0;
      survive[c] = geo_valid[c] && mask != 0;
      for (int p = 0; p < 4; p++) begin
        longint value = plane_offset[p];
        for (int i = 0; i < 3; i++)
          value += plane_normal[p][i] * (plane_normal[p][i] >= 0 ? geo_high[c][i] : geo_low[c][i]);
        if (value < 0)
          survive[c] = 0;
      end
      for (int i = 0; i < 3; i++) begin
        longint distance = 0;
        if (geo_direction[i] == 1) begin
          culled |= geo_high[c][i] < apex_grid[i];
          distance = geo_low[c][i] - apex_grid[i] - 1;
        end else if (geo_direction[i] == 2) begin
          culled |= geo_low[c][i] > apex_grid[i];
          distance = apex_grid[i] - geo_high[c][i];
        end
        if (distance > grid_near)
          grid_near = distance;
      end
      child_near[c] = clamp((grid_near <<< geo_exponent) >>> 8, 0, 65535);
      if (culled || child_near[c] > geo_tmax)
        survive[c] = 0;
    end

    // Survivor order by near distance, then child index
    forever begin
      int best = -1;
      for (int c = 0; c < CHILD_COUNT; c++)
        if (survive[c] && (best < 0 || child_near[c] < child_near[best]))
          best = c;
      if (best < 0)
        break;
      order[count] = best;
      near[count] = child_near[best];
      survive[best] = 0;
      count++;
    end
    return count;
  endfunction

  function automatic logic [63:0] quadrant_mask(int quadrant);
    logic [31:0] half = (quadrant & 1) ? 32'hF0F0_F0F0 : 32'h0F0F_0F0F;
    return (quadrant & 2) ? {half, 32'h0} : {32'h0, half};
  endfunction

  // Leaf and hand-off records as the block sends them
  function automatic logic [159:0] leaf_record(logic [41:0] node, logic [2:0] tris, logic [63:0] mask, longint near,
                                               int beam, logic [5:0] subtile);
    logic [159:0] leaf = '0;
    leaf[41:0] = node;
    leaf[44:42] = tris;
    leaf[LEAF_MASK +: 64] = mask;
    leaf[LEAF_NEAR +: 16] = 16'(near);
    leaf[LEAF_BEAM +: 16] = 16'(beam);
    leaf[LEAF_SUBTILE +: 6] = subtile;
    return leaf;
  endfunction

  function automatic logic [127:0] handoff_record(logic [41:0] node, int ray, longint near, int beam);
    logic [127:0] handoff = '0;
    handoff[41:0] = node;
    handoff[HANDOFF_RAY +: 6] = 6'(ray);
    handoff[HANDOFF_NEAR +: 16] = 16'(near);
    handoff[HANDOFF_BEAM +: 16] = 16'(beam);
    return handoff;
  endfunction

  // Box and meta of child c in a node image, from the drawn geometry
  function automatic void put_child(ref logic [511:0] node, input int c, input logic [2:0] tris);
    for (int i = 0; i < 3; i++) begin
      node[48*c + 8*i +: 8] = 8'(geo_low[c][i]);
      node[48*c + 24 + 8*i +: 8] = 8'(geo_high[c][i]);
    end
    node[288 + 8*c] = geo_valid[c];
    node[288 + 8*c + 1] = geo_leaf[c];
    if (geo_leaf[c])
      node[288 + 8*c + 2 +: 3] = tris;
  endfunction

  // Beams from sparse_first up to sparse_last get masks of a few rays per quadrant, planes that hold
  // the whole node and mixed direction classes, so that nearly every visit is a ray split. Their even
  // roots have only internal children, which all become hand-off jobs, and their odd roots only leaves.
  function automatic bit make_geometry_case(string name, int unsigned seed, int count, int sparse_first = -1,
                                            int sparse_last = -1);
    int leaf_sum = 0;
    int handoff_sum = 0;
    int visit_sum = 0;
    case_name = name;
    geometry_state = 32'h6A09_E667 ^ (seed * 32'd2246822519);
    if (count > MAX_BEAMS || count > MAX_NODES)
      count = MAX_BEAMS;
    beam_count = count;
    node_count = count;
    quad_limit = 16;
    ray_limit = 3;
    latency_min = 1;
    latency_max = 150;

    for (int beam = 0; beam < count; beam++) begin
      logic [511:0] node = '0;
      logic [767:0] record = '0;
      logic [41:0] base;
      logic [2:0] tris [CHILD_COUNT];
      logic [63:0] mask;
      int kind;
      int quadrants [$];
      int visits;
      bit rays_only;
      bit sparse;
      int first_leaf = leaf_sum;
      int first_handoff = handoff_sum;

      // One visit of the whole tile, or one per quadrant with rays in ascending order
      sparse = sparse_first >= 0 && beam >= sparse_first && (sparse_last < 0 || beam < sparse_last);
      draw_geometry(sparse);
      mask = draw_mask(sparse);
      if (mask != 0 && popcount64(mask) <= quad_limit) begin
        for (int q = 0; q < 4; q++)
          if ((mask & quadrant_mask(q)) != 0)
            quadrants.push_back(q);
      end
      visits = quadrants.size() > 0 ? quadrants.size() : 1;
      rays_only = quadrants.size() > 0;
      foreach (quadrants[visit])
        if (popcount64(mask & quadrant_mask(quadrants[visit])) > ray_limit)
          rays_only = 0;
      kind = int'(geometry_pick(0, 3));
      base = kind == 0 ? 42'h3FF_FFFF_FFFF - 42'(geometry_pick(0, 7)) : (kind == 1 ? 42'(geometry_pick(0, 4095)) :
             42'(geometry_wide()));

      // Node
      for (int c = 0; c < CHILD_COUNT; c++) begin
        tris[c] = 3'(geometry_random());
        if (sparse)
          geo_leaf[c] = !rays_only || beam % 2 == 1;
        else
          geo_leaf[c] = !rays_only || geometry_pick(0, 1) == 1;
        put_child(node, c, tris[c]);
      end
      for (int i = 0; i < 3; i++)
        node[336 + 32*i +: 32] = 32'(geo_origin[i]);
      node[432 +: 5] = 5'(geo_exponent);
      node[440 +: 42] = base;
      nodes[beam] = node;

      // Beam, rooted at its own node
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 3; i++)
          record[96*p + 16*i +: 16] = 16'(geo_normal[p][i]);
        record[96*p + 48 +: 48] = 48'(geo_offset[p]);
      end
      for (int i = 0; i < 3; i++) begin
        record[384 + 32*i +: 32] = 32'(geo_apex[i]);
        record[384 + 234 + 2*i +: 2] = 2'(geo_direction[i]);
      end
      record[384 + 96 +: 64] = mask;
      record[384 + 160 +: 42] = 42'(beam);
      record[384 + BEAT1_ID +: 16] = 16'(beam);
      record[384 + 218 +: 16] = 16'(geo_tmax);
      beams[beam] = record;

      // Records of each visit
      for (int visit = 0; visit < visits; visit++) begin
        int visit_first = leaf_sum;
        int order [CHILD_COUNT];
        longint near [CHILD_COUNT];
        int level = quadrants.size() > 0 ? 1 : 0;
        int quadrant = level ? quadrants[visit] : 0;
        logic [63:0] visit_mask = level ? mask & quadrant_mask(quadrant) : mask;
        int survivors = visit_survivors(level, quadrant, visit_mask, order, near);
        for (int rank = 0; rank < survivors; rank++) begin
          int child = order[rank];
          if (geo_leaf[child]) begin
            leaves[leaf_sum++] = leaf_record(base + 42'(child), tris[child], visit_mask, near[rank], beam,
                                             level ? 6'(16 + quadrant) : 6'd0);
          end else begin
            for (int ray = 0; ray < 64; ray++)
              if (visit_mask[ray])
                handoffs[handoff_sum++] = handoff_record(base + 42'(child), ray, near[rank], beam);
          end
        end
        visit_sum++;

        // The final visit marks its last record, or adds an empty one
        if (visit == visits - 1) begin
          if (leaf_sum == visit_first) begin
            leaves[leaf_sum] = '0;
            leaves[leaf_sum][LEAF_EMPTY] = 1'b1;
            leaves[leaf_sum][LEAF_BEAM +: 16] = 16'(beam);
            leaf_sum++;
          end
          leaves[leaf_sum - 1][LEAF_LAST] = 1'b1;
        end
      end
      counts[beam] = {16'(visits), 16'(handoff_sum - first_handoff), 16'(leaf_sum - first_leaf)};
    end
    leaf_total = leaf_sum;
    handoff_total = handoff_sum;
    visit_total = visit_sum;
    return index_case(name);
  endfunction

  // Configuration case
  // Every beam is one tile of seven rays in quadrant 3 with zero planes, so every box passes and the
  // slab test on x alone gives the near distances. The root's children 0 and 2 are leaves, and 1 and
  // 3 are internal nodes without valid children. The quadrant split then depends only on quad_limit
  // (16 or 4) and the ray split only on ray_limit (23 or 29 against 2), so each of the four pairs
  // that the test writes leaves its own records. The scoreboard expects nothing of these beams,
  // because the test sorts their records by configuration itself.
  localparam logic [63:0] CONFIG_CASE_MASK = 64'h9040_6030_0000_0000;
  localparam int CONFIG_CASE_BASE = 2;

  function automatic bit make_config_case(string name, int count);
    logic [511:0] node = '0;
    case_name = name;
    beam_count = count;
    node_count = CONFIG_CASE_BASE + CHILD_COUNT;
    quad_limit = 16;
    ray_limit = 2;
    latency_min = 4;
    latency_max = 40;

    // Root geometry
    geo_exponent = 8;
    geo_tmax = 65535;
    for (int i = 0; i < 3; i++) begin
      geo_origin[i] = 0;
      geo_apex[i] = i == 0 ? -512 : 0;
      geo_direction[i] = i == 0 ? 1 : 0;
    end
    for (int p = 0; p < 4; p++) begin
      geo_offset[p] = 0;
      for (int i = 0; i < 3; i++)
        geo_normal[p][i] = 0;
    end
    for (int c = 0; c < CHILD_COUNT; c++) begin
      geo_valid[c] = c < 4;
      geo_leaf[c] = c % 2 == 0;
      geo_low[c] = '{10 * (c + 1), 0, 0};
      geo_high[c] = '{10 * (c + 1) + 5, 255, 255};
    end

    // Node image: the root and its six children, which are empty nodes
    for (int c = 0; c < CHILD_COUNT; c++)
      put_child(node, c, 3'(c + 1));
    node[432 +: 5] = 5'(geo_exponent);
    node[440 +: 42] = 42'(CONFIG_CASE_BASE);
    nodes[0] = node;
    for (int index = 1; index < node_count; index++)
      nodes[index] = '0;

    // Beams, all rooted at node 0
    for (int beam = 0; beam < count; beam++) begin
      logic [767:0] record = '0;
      for (int i = 0; i < 3; i++) begin
        record[384 + 32*i +: 32] = 32'(geo_apex[i]);
        record[384 + 234 + 2*i +: 2] = 2'(geo_direction[i]);
      end
      record[384 + BEAT1_MASK +: 64] = CONFIG_CASE_MASK;
      record[384 + BEAT1_ID +: 16] = 16'(beam);
      record[384 + 218 +: 16] = 16'(geo_tmax);
      beams[beam] = record;
      counts[beam] = '0;
    end
    leaf_total = 0;
    handoff_total = 0;
    visit_total = 0;
    return index_case(name);
  endfunction

  // Records that one beam of the configuration case gives under one pair of limits
  logic [159:0] outcome_leaves [$];
  logic [127:0] outcome_handoffs [$];
  int outcome_visits;
  int outcome_splits;

  function automatic void predict_outcome(int beam, int quad, int ray);
    logic [63:0] mask = beam_mask(beam);
    int quadrants [$];
    int order [CHILD_COUNT];
    longint near [CHILD_COUNT];
    int internal [$];
    int survivors;
    bit split;
    logic [41:0] base = 42'(CONFIG_CASE_BASE);
    logic [5:0] subtile;
    outcome_leaves.delete();
    outcome_handoffs.delete();

    // The root visit starts with an empty stack, so a quadrant split always has room
    for (int q = 0; q < 4; q++)
      if ((mask & quadrant_mask(q)) != 0)
        quadrants.push_back(q);
    split = mask != 0 && popcount64(mask) <= quad;
    if (split && quadrants.size() != 1)
      bench_error($sformatf("configuration case: beam %0d has rays in %0d quadrants", beam, quadrants.size()));
    subtile = split ? 6'(16 + quadrants[0]) : 6'd0;
    survivors = visit_survivors(split ? 1 : 0, split ? quadrants[0] : 0, mask, order, near);

    // Leaf records of the root visit
    for (int rank = 0; rank < survivors; rank++) begin
      int child = order[rank];
      if (geo_leaf[child])
        outcome_leaves.push_back(leaf_record(base + 42'(child), 3'(child + 1), mask, near[rank], beam, subtile));
      else
        internal.push_back(rank);
    end

    // Internal survivors are handed off ray by ray, or visited, and each of those visits finds nothing
    outcome_visits = 1;
    if (popcount64(mask) <= ray) begin
      foreach (internal[item])
        for (int ray_index = 0; ray_index < 64; ray_index++)
          if (mask[ray_index])
            outcome_handoffs.push_back(handoff_record(base + 42'(order[internal[item]]), ray_index,
                                                      near[internal[item]], beam));
    end else begin
      outcome_visits += internal.size();
    end

    // The final visit marks its last record, or adds an empty one
    if (outcome_visits > 1 || outcome_leaves.size() == 0) begin
      logic [159:0] empty = '0;
      empty[LEAF_EMPTY] = 1'b1;
      empty[LEAF_BEAM +: 16] = 16'(beam);
      outcome_leaves.push_back(empty);
    end
    outcome_leaves[outcome_leaves.size() - 1][LEAF_LAST] = 1'b1;
    outcome_splits = split ? 1 : 0;
  endfunction

endpackage
