// ==============================================================================
// upward_landing.sv            Upward pass landing monitor
// ==============================================================================
`timescale 1ns/1ps

package upward_landing;

  localparam int LIMIT      = 8;
  localparam int NODES      = 1024;
  localparam int NON_ROOTS  = NODES - 1;
  localparam int PRINTS_MAX = 20;
  localparam int READS_KEPT = 8;
  localparam int READ_SPAN  = 64;
  localparam int RING       = 8;
  localparam int CREDITS    = 8;

  // memory roles
  localparam int OTHER  = 0;
  localparam int ORDER  = 1;
  localparam int SUMS_0 = 2;
  localparam int SUMS_1 = 3;

  // off until the bench starts it
  bit     active = 1'b0;

  // The bench sets the cycle just ahead of each rising edge of clk_core, so
  // the macro models read the number of the edge at which they sample.
  longint cycle;

  // latest reads of each node's order word, kept across passes
  longint      last_read  [NODES];
  longint      prior_read [NODES];
  longint      recent_reads [NODES][READS_KEPT];
  bit          odd_entry  [NODES];
  logic [15:0] entry_of   [NODES];

  // odd entry whose sibling's read is still to be told apart
  int     sibling_node;
  longint sibling_cycle;
  longint sibling_read;

  // runs of reads of word 511, where an upward pass can begin
  bit     in_run;
  bit     run_seen;
  longint run_start;
  longint previous_read;

  // pass in flight
  bit     in_pass;
  bit     root_decided;
  longint pass_start;
  int     pass_nodes;
  int     pass_roots;
  bit     decided_in_pass [NODES];
  bit     own_written     [NODES];

  // children waiting for their parent's word
  bit     waiting      [NODES];
  int     parent_of    [NODES];
  longint read_cycle   [NODES];
  longint first_cycle  [NODES];
  longint decide_cycle [NODES];
  int     rank         [NODES];
  int     arrived      [NODES];
  int     written      [NODES];
  int     pending      [NODES];

  // order reads by edge, for the stall tracker
  longint      ring_edge [RING];
  logic [8:0]  ring_word [RING];
  logic [31:0] ring_data [RING];

  // upward reads in flight, by the edge of the read
  bit     tracking;
  longint tracked_edge;
  bit     flight_valid [RING];
  int     flight_index [RING];
  int     next_index;
  bit     retry_due;
  longint retry_edge;
  int     retry_index;
  longint decision_edge;
  int     decision_node;
  int     last_decided_index;
  bit     last_decided_stalled;

  // stall history of the pass
  longint closing_edge    [NODES];
  int     stalls_of       [NODES];
  bit     hazard_of       [NODES];
  int     results_decided [2];
  int     results_written [2];

  // stall cases
  localparam int HAZARD_1        = 0;
  localparam int HAZARD_2        = 1;
  localparam int HAZARD_3        = 2;
  localparam int HAZARD_LONGER   = 3;
  localparam int CREDIT          = 4;
  localparam int HAZARD_CREDIT   = 5;
  localparam int HAZARD_1_CREDIT = 6;
  localparam int SAME_NODE       = 7;
  localparam int NEXT_NODE       = 8;
  localparam int REREAD_ODD      = 9;
  localparam int REREAD_EVEN     = 10;
  localparam int DROPPED         = 11;
  localparam int SIBLING_WRITE   = 12;
  localparam int CASES           = 13;

  int     case_count [CASES];

  // results
  int     passes;
  int     judged;
  int     misses;
  int     unlanded;
  int     discarded;
  int     faults;
  int     printed;
  int     best;
  int     worst;
  int     worst_node;
  int     worst_parent;
  int     decision_judged;
  int     decision_misses;
  int     decision_best;
  int     decision_worst;
  int     decision_worst_node;
  int     first_judged;
  int     first_over;
  int     first_best;
  int     first_worst;
  int     first_worst_node;

  // ============================================================================
  // Setup
  // ============================================================================
  function automatic void clear_waiting();
    for (int node = 0; node < NODES; node++) begin
      waiting[node]      = 1'b0;
      decide_cycle[node] = -1;
      rank[node]         = 0;
      arrived[node]      = 0;
      written[node]      = 0;
      pending[node]      = 0;
    end
  endfunction

  function automatic void clear_pass();
    for (int node = 0; node < NODES; node++) begin
      decided_in_pass[node] = 1'b0;
      own_written[node]     = 1'b0;
      closing_edge[node]    = -1;
      stalls_of[node]       = 0;
      hazard_of[node]       = 1'b0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      results_decided[bank] = 0;
      results_written[bank] = 0;
    end
    pass_nodes   = 0;
    pass_roots   = 0;
    root_decided = 1'b0;
    tracking     = 1'b0;
  endfunction

  function automatic void start();
    active       = 1'b1;
    cycle        = 0;
    in_run        = 1'b0;
    run_seen      = 1'b0;
    run_start     = 0;
    previous_read = -1;
    in_pass      = 1'b0;
    pass_start   = 0;
    passes       = 0;
    judged       = 0;
    misses       = 0;
    unlanded     = 0;
    discarded    = 0;
    faults       = 0;
    printed      = 0;
    best         = -1;
    worst        = -1;
    worst_node   = 0;
    worst_parent = 0;
    decision_judged     = 0;
    decision_misses     = 0;
    decision_best       = -1;
    decision_worst      = -1;
    decision_worst_node = 0;
    first_judged        = 0;
    first_over          = 0;
    first_best          = -1;
    first_worst         = -1;
    first_worst_node    = 0;
    for (int slot = 0; slot < RING; slot++) begin
      ring_edge[slot]    = -1;
      flight_valid[slot] = 1'b0;
    end
    for (int index = 0; index < CASES; index++)
      case_count[index] = 0;
    decision_edge = -1;
    for (int node = 0; node < NODES; node++) begin
      for (int slot = 0; slot < READS_KEPT; slot++)
        recent_reads[node][slot] = -1;
      last_read[node]  = -1;
      prior_read[node] = -1;
      odd_entry[node]  = 1'b0;
      entry_of[node]   = '0;
    end
    sibling_cycle = -1;
    clear_waiting();
    clear_pass();
  endfunction

  function automatic bit holds(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Macro instances are told apart by the name of their wrapper instance,
  // which the netlists keep as a prefix of the macro's flattened name.
  function automatic int role_of(input string path);
    if (holds(path, "u_order"))
      return ORDER;
    if (holds(path, "u_sums_0"))
      return SUMS_0;
    if (holds(path, "u_sums_1"))
      return SUMS_1;
    return OTHER;
  endfunction

  // ============================================================================
  // Reporting
  // ============================================================================
  function automatic void say(input string message);
    if (printed < PRINTS_MAX)
      $display("ERROR upward landing: %s", message);
    else if (printed == PRINTS_MAX)
      $display("NOTE upward landing: further misses and faults are counted but not printed");
    printed++;
  endfunction

  function automatic void print(input int node, input int parent, input longint read_at, input string landing);
    say($sformatf("node %0d, parent %0d, order read in cycle %0d, %s", node, parent, read_at, landing));
  endfunction

  function automatic void miss(input int node, input int parent, input longint read_at, input string landing);
    misses++;
    print(node, parent, read_at, landing);
  endfunction

  function automatic void fault(input string message);
    faults++;
    say(message);
  endfunction

  // Nodes still waiting more than LIMIT cycles after their read have missed.
  // Those read more recently cannot be judged yet.
  function automatic void settle();
    for (int node = 0; node < NODES; node++) begin
      if (waiting[node] && cycle - read_cycle[node] > LIMIT) begin
        unlanded++;
        miss(node, parent_of[node], read_cycle[node], $sformatf("parent's word not written by cycle %0d", cycle));
      end else if (waiting[node])
        discarded++;
    end
    clear_waiting();
  endfunction

  function automatic void report();
    string line;

    settle();
    line = "UPWARD STALL CASES";
    for (int index = 0; index < CASES; index++)
      line = {line, $sformatf(" %s=%0d", case_name(index), case_count[index])};
    $display("%s", line);
    if (first_worst < 0)
      $display("UPWARD LANDING FROM FIRST READ no node judged");
    else
      $display("UPWARD LANDING FROM FIRST READ %0d nodes landed in %0d to %0d cycles after the first read of their word in the pass, worst node %0d, %0d over %0d cycles (figure only)",
               first_judged, first_best, first_worst, first_worst_node, first_over, LIMIT);
    if (decision_worst < 0)
      $display("UPWARD LANDING FROM DECISION no node judged");
    else
      $display("UPWARD LANDING FROM DECISION %0d nodes landed in %0d to %0d cycles, worst node %0d, %0d over the limit of %0d cycles",
               decision_judged, decision_best, decision_worst, decision_worst_node, decision_misses, LIMIT);
    if (worst < 0)
      $display("UPWARD LANDING %0d passes, no node landed, %0d over the limit of %0d cycles (%0d never landed), %0d cut off by a core reset or the end of the run",
               passes, misses, LIMIT, unlanded, discarded);
    else
      $display("UPWARD LANDING %0d passes, %0d nodes landed in %0d to %0d cycles, worst node %0d (parent %0d), %0d over the limit of %0d cycles (%0d never landed), %0d cut off by a core reset or the end of the run",
               passes, judged, best, worst, worst_node, worst_parent, misses, LIMIT, unlanded, discarded);
  endfunction

  function automatic int failures();
    return misses + decision_misses + faults;
  endfunction

  // ============================================================================
  // Stall cases
  // ============================================================================
  function automatic string case_name(input int index);
    case (index)
      HAZARD_1:        return "hazard_1";
      HAZARD_2:        return "hazard_2";
      HAZARD_3:        return "hazard_3";
      HAZARD_LONGER:   return "hazard_longer";
      CREDIT:          return "credit";
      HAZARD_CREDIT:   return "hazard_credit";
      HAZARD_1_CREDIT: return "hazard_1_credit";
      SAME_NODE:       return "same_node_again";
      NEXT_NODE:       return "next_node_too";
      REREAD_ODD:      return "reread_odd";
      REREAD_EVEN:     return "reread_even";
      DROPPED:         return "read_dropped";
      SIBLING_WRITE:   return "sibling_write";
      default:         return "unknown";
    endcase
  endfunction

  function automatic int parent_from(input int node, input logic [1:0] direction);
    case (direction)
      2'd0:    return node - 1;
      2'd1:    return node - 32;
      2'd2:    return node + 1;
      default: return node + 32;
    endcase
  endfunction

  function automatic bit read_at(input longint at);
    return at >= 0 && ring_edge[at % RING] == at;
  endfunction

  function automatic logic [15:0] entry_read(input longint at, input int index);
    logic [31:0] data;

    data = ring_data[at % RING];
    return (index % 2 == 1) ? data[31:16] : data[15:0];
  endfunction

  function automatic void lose_track(input string message);
    fault(message);
    tracking = 1'b0;
  endfunction

  // The pass opens at the decision of entry 1023, which was read two edges
  // before, with entry 1022 read between them.
  function automatic void start_tracking();
    for (int slot = 0; slot < RING; slot++)
      flight_valid[slot] = 1'b0;
    if (!read_at(cycle - 2) || !read_at(cycle - 1) ||
        ring_word[(cycle - 2) % RING] != 9'd511 || ring_word[(cycle - 1) % RING] != 9'd511) begin
      lose_track($sformatf("upward pass %0d opens in cycle %0d without reads of order word 511 in the two cycles before",
                           passes, cycle));
      return;
    end
    tracking                         = 1'b1;
    tracked_edge                     = cycle - 1;
    flight_valid[(cycle - 2) % RING] = 1'b1;
    flight_index[(cycle - 2) % RING] = NODES - 1;
    flight_valid[(cycle - 1) % RING] = 1'b1;
    flight_index[(cycle - 1) % RING] = NODES - 2;
    next_index                       = NODES - 3;
    retry_due                        = 1'b0;
    last_decided_index               = -1;
    last_decided_stalled             = 1'b0;
  endfunction

  // The bench calls this ahead of every rising edge of clk_core, after the
  // decision probe of the edge before, so the reads, the decision and the
  // sums writes of that edge are all known.
  function automatic void tick();
    if (active && tracking && cycle - 1 > tracked_edge) begin
      tracked_edge = cycle - 1;
      track(tracked_edge);
    end
  endfunction

  function automatic void track(input longint at);
    longint      earlier;
    int          index;
    int          node;
    int          distance;
    int          expected;
    bit          stalled;
    bit          again;
    bit          short_of_credit;
    logic [15:0] entry;

    stalled  = 1'b0;
    again    = 1'b0;
    distance = 0;
    index    = -1;
    flight_valid[at % RING] = 1'b0;

    // decision or stall of the entry read two edges back
    earlier = at - 2;
    if (earlier >= 0 && flight_valid[earlier % RING]) begin
      index = flight_index[earlier % RING];
      entry = entry_read(earlier, index);
      node  = int'(entry[9:0]);
      if (decision_edge == at) begin
        if (decision_node != node) begin
          lose_track($sformatf("node %0d decided upward in cycle %0d, where entry %0d (node %0d) read in cycle %0d was due",
                               decision_node, at, index, node, earlier));
          return;
        end
        decision_taken(index, node);
        if (index == 0) begin
          tracking = 1'b0;
          return;
        end
      end else begin
        stalled = 1'b1;
        if (closing_edge[node] >= 0 && at - closing_edge[node] >= 1 && at - closing_edge[node] <= 3)
          distance = int'(at - closing_edge[node]);
        short_of_credit = (results_decided[node % 2] - results_written[node % 2]) >= CREDITS;
        stall_taken(index, node, entry, distance, short_of_credit, at);

        if (flight_valid[(at - 1) % RING]) begin
          flight_valid[(at - 1) % RING] = 1'b0;
          case_count[DROPPED]++;
        end
      end
    end else if (decision_edge == at) begin
      lose_track($sformatf("node %0d decided upward in cycle %0d with no entry read two cycles earlier", decision_node, at));
      return;
    end

    // entry due at this edge
    expected = -1;
    if (stalled && distance != 1) begin
      expected = index;
      again    = 1'b1;
    end else if (stalled) begin
      retry_due   = 1'b1;
      retry_edge  = at + 1;
      retry_index = index;
    end else if (retry_due && retry_edge == at) begin
      expected  = retry_index;
      again     = 1'b1;
      retry_due = 1'b0;
    end else
      expected = next_index;

    if (read_at(at)) begin
      if (expected < 0) begin
        lose_track($sformatf("order word %0d read in cycle %0d of upward pass %0d with no entry due",
                             ring_word[at % RING], at, passes));
        return;
      end
      if (ring_word[at % RING] != 9'(expected / 2)) begin
        lose_track($sformatf("order word %0d read in cycle %0d of upward pass %0d, where entry %0d was due",
                             ring_word[at % RING], at, passes, expected));
        return;
      end
      flight_valid[at % RING] = 1'b1;
      flight_index[at % RING] = expected;
      next_index              = expected - 1;
      if (again)
        case_count[(expected % 2 == 1) ? REREAD_ODD : REREAD_EVEN]++;
    end else if (expected >= 0)
      lose_track($sformatf("no order read in cycle %0d of upward pass %0d, where entry %0d was due", at, passes, expected));
  endfunction

  function automatic void decision_taken(input int index, input int node);
    if (hazard_of[node] && stalls_of[node] > 1)
      case_count[HAZARD_LONGER]++;
    last_decided_index   = index;
    last_decided_stalled = stalls_of[node] > 0;
  endfunction

  // A stall must have a cause that the ports show: the node's own group
  // closed one to three cycles before, or eight results of its bank are
  // decided and not yet written.
  function automatic void stall_taken(input int index, input int node, input logic [15:0] entry,
                                      input int distance, input bit short_of_credit, input longint at);
    int parent;
    int child;

    if (distance == 0 && !short_of_credit)
      fault($sformatf("node %0d stalled in cycle %0d of upward pass %0d with neither a hazard nor a missing credit",
                      node, at, passes));
    if (distance > 0) begin
      case_count[HAZARD_1 + distance - 1]++;
      hazard_of[node] = 1'b1;
    end
    if (short_of_credit)
      case_count[CREDIT]++;
    if (distance > 0 && short_of_credit)
      case_count[HAZARD_CREDIT]++;
    if (distance == 1 && short_of_credit)
      case_count[HAZARD_1_CREDIT]++;

    if (stalls_of[node] > 0)
      case_count[SAME_NODE]++;
    else if (last_decided_index == index + 1 && last_decided_stalled)
      case_count[NEXT_NODE]++;
    stalls_of[node]++;

    // an earlier sibling's running sum still on its way to the parent's word
    if (entry[13])
      return;
    parent = parent_from(node, entry[11:10]);
    for (int side = 0; side < 4; side++) begin
      case (side)
        0:       child = (parent % 32 != 31) ? parent + 1 : -1;
        1:       child = parent + 32;
        2:       child = (parent % 32 != 0) ? parent - 1 : -1;
        default: child = parent - 32;
      endcase
      if (child >= 0 && child < NODES && child != node && waiting[child] && parent_of[child] == parent) begin
        case_count[SIBLING_WRITE]++;
        return;
      end
    end
  endfunction

  // ============================================================================
  // Passes
  // ============================================================================
  // The first upward decision opens the pass. It starts at the first read of
  // the latest run of reads of word 511, which may take in the tree walk's
  // last read of that word as well.
  function automatic void open_pass();
    settle();
    clear_pass();
    passes++;
    in_pass    = 1'b1;
    pass_start = run_start;
    run_seen   = 1'b0;
    start_tracking();
  endfunction

  // The first order read after the root's decision closes the pass. Children
  // still waiting are judged by later writes until the next pass opens.
  function automatic void close_pass();
    if (pass_nodes != NON_ROOTS || pass_roots != 1)
      fault($sformatf("upward pass %0d closing in cycle %0d decided %0d of the %0d non-root nodes and %0d roots",
                      passes, cycle, pass_nodes, NON_ROOTS, pass_roots));
    in_pass      = 1'b0;
    root_decided = 1'b0;
    run_seen     = 1'b0;
  endfunction

  // A core reset ends the pass in flight, and its tile is discarded.
  function automatic void core_reset();
    for (int node = 0; node < NODES; node++)
      discarded += int'(waiting[node]);
    clear_waiting();
    clear_pass();
    in_pass       = 1'b0;
    in_run        = 1'b0;
    run_seen      = 1'b0;
    sibling_cycle = -1;
  endfunction

  // ============================================================================
  // Order reads
  // ============================================================================
  // Upward, a word is read once for each of its two entries, and a node that
  // stalls has its word read again, so every read is kept by node and only
  // the latest one counts. Downward passes and the tree walk are recorded in
  // the same way, and no upward decision follows them.
  function automatic void order_read(input logic [8:0] word, input logic [31:0] data);
    if (!active || $isunknown(word))
      return;

    ring_edge[cycle % RING] = cycle;
    ring_word[cycle % RING] = word;
    ring_data[cycle % RING] = data;

    if (in_pass && root_decided)
      close_pass();

    // A run of reads of word 511 ends at any other read or at a gap, since
    // an upward pass begins with reads in consecutive cycles.
    if (word == 9'd511) begin
      if (!in_run || previous_read != cycle - 1)
        run_start = cycle;
      in_run   = 1'b1;
      run_seen = 1'b1;
    end else
      in_run = 1'b0;

    previous_read = cycle;
    if ($isunknown(data))
      return;

    if (sibling_cycle == cycle && int'(data[25:16]) == sibling_node)
      read_cycle[sibling_node] = sibling_read;
    sibling_cycle = -1;

    note_read(data[31:16], 1'b1);
    note_read(data[15:0], 1'b0);
  endfunction

  function automatic void note_read(input logic [15:0] entry, input bit odd);
    int node;

    node = int'(entry[9:0]);
    for (int slot = READS_KEPT - 1; slot > 0; slot--)
      recent_reads[node][slot] = recent_reads[node][slot - 1];
    recent_reads[node][0] = cycle;
    prior_read[node] = (last_read[node] == cycle - 1) ? last_read[node] : -1;
    last_read[node]  = cycle;
    odd_entry[node]  = odd;
    entry_of[node]   = entry;
  endfunction

  // ============================================================================
  // Decisions
  // ============================================================================
  // The bench reports each upward decision, sampled before the edge that
  // ends the decision cycle, with that edge's number. The read at that edge
  // comes after this call, so the latest read seen here is the last one
  // whose data the decision could have used, and the landing counts from it.
  // A design that reads the word again without using the data is counted
  // from that later read, which this monitor cannot tell apart.
  //
  // An odd entry is read just ahead of its even sibling. Where the decision
  // comes two or more cycles after the read, the sibling's read falls in
  // between, so a read of the same word one cycle after another is taken as
  // the sibling's, and the odd entry counts from the read before it. If the
  // word is read once more at the decision edge, the sibling's read is still
  // to come and the later read counts after all. A design that decides one
  // cycle after the read and reads a stalled odd entry again in the very
  // next cycle, with no read at its decision edge, is counted one cycle long.
  function automatic void decided(input logic [9:0] node_bits);
    int          node;
    int          parent;
    logic [15:0] entry;

    if (!active || $isunknown(node_bits))
      return;
    node = int'(node_bits);
    decision_edge = cycle;
    decision_node = node;

    if (!in_pass) begin
      if (!run_seen) begin
        fault($sformatf("node %0d decided upward in cycle %0d with no read of order word 511 before it", node, cycle));
        return;
      end
      open_pass();
    end

    if (decided_in_pass[node]) begin
      fault($sformatf("node %0d decided twice in upward pass %0d, again in cycle %0d", node, passes, cycle));
      return;
    end
    decided_in_pass[node] = 1'b1;
    results_decided[node % 2]++;

    if (last_read[node] < pass_start) begin
      fault($sformatf("node %0d decided in cycle %0d with no read of its order word in upward pass %0d", node, cycle, passes));
      return;
    end

    entry = entry_of[node];
    if (entry[13]) begin
      pass_roots++;
      root_decided = 1'b1;
      return;
    end
    pass_nodes++;

    parent = parent_from(node, entry[11:10]);
    if (parent < 0 || parent >= NODES || (parent % 32 != node % 32 && parent / 32 != node / 32)) begin
      fault($sformatf("node %0d has its parent outside the tile", node));
      return;
    end

    if (entry[12])
      closing_edge[parent] = cycle;

    waiting[node]      = 1'b1;
    parent_of[node]    = parent;
    read_cycle[node]   = last_read[node];
    if (odd_entry[node] && prior_read[node] >= pass_start) begin
      read_cycle[node] = prior_read[node];
      sibling_node     = node;
      sibling_cycle    = cycle;
      sibling_read     = last_read[node];
    end
    // The first read of the word in the pass takes in the reads of a
    // stalled node and the sibling's read.
    first_cycle[node] = read_cycle[node];
    for (int slot = 0; slot < READS_KEPT; slot++)
      if (recent_reads[node][slot] >= pass_start && recent_reads[node][slot] >= cycle - READ_SPAN &&
          recent_reads[node][slot] < first_cycle[node])
        first_cycle[node] = recent_reads[node][slot];
    decide_cycle[node] = cycle;
    arrived[parent]++;
    rank[node]         = arrived[parent];
    pending[parent]++;
  endfunction

  // ============================================================================
  // Sums writes
  // ============================================================================
  // Children of one parent arrive in the order of their decisions. The k-th
  // write of the parent's word in a pass is taken to carry the first k
  // children to arrive, which is exact for a design that writes the group's
  // running sum after every child. A design that writes the group sum once
  // is judged late for every child but the first to arrive, since its later
  // children are landed only by a later write of that word.
  function automatic bit land_children(input int parent);
    int child;
    int landing;
    int from_decision;
    bit landed;

    landed = 1'b0;
    for (int side = 0; side < 4; side++) begin
      case (side)
        0:       child = (parent % 32 != 31) ? parent + 1 : -1;
        1:       child = parent + 32;
        2:       child = (parent % 32 != 0) ? parent - 1 : -1;
        default: child = parent - 32;
      endcase
      if (child >= 0 && child < NODES && waiting[child] && parent_of[child] == parent && rank[child] <= written[parent]) begin
        landed  = 1'b1;
        landing = int'(cycle - read_cycle[child]);
        judged++;
        if (best < 0 || landing < best)
          best = landing;
        if (landing > worst) begin
          worst        = landing;
          worst_node   = child;
          worst_parent = parent;
        end
        if (landing > LIMIT)
          miss(child, parent, read_cycle[child], $sformatf("parent's word written in cycle %0d, %0d cycles later", cycle, landing));

        // The first read of the word in the pass, for odd and even entries
        // alike, is a figure for the record and not a criterion.
        first_judged++;
        if (first_best < 0 || int'(cycle - first_cycle[child]) < first_best)
          first_best = int'(cycle - first_cycle[child]);
        if (int'(cycle - first_cycle[child]) > first_worst) begin
          first_worst      = int'(cycle - first_cycle[child]);
          first_worst_node = child;
        end
        if (cycle - first_cycle[child] > LIMIT)
          first_over++;

        from_decision = int'(cycle - decide_cycle[child]);
        decision_judged++;
        if (decision_best < 0 || from_decision < decision_best)
          decision_best = from_decision;
        if (from_decision > decision_worst) begin
          decision_worst      = from_decision;
          decision_worst_node = child;
        end
        if (from_decision > LIMIT) begin
          decision_misses++;
          print(child, parent, read_cycle[child], $sformatf("decided in cycle %0d, parent's word written in cycle %0d, %0d cycles after the decision", decide_cycle[child], cycle, from_decision));
        end

        waiting[child] = 1'b0;
        pending[parent]--;
      end
    end
    return landed;
  endfunction

  // In a pass, a write that lands no child must be the first write of the
  // node's own result after its decision.
  function automatic void sums_write(input int role, input logic [8:0] word);
    int node;

    if (!active || $isunknown(word))
      return;
    node = 2 * int'(word) + (role == SUMS_1 ? 1 : 0);

    if (pending[node] != 0) begin
      written[node]++;
      if (land_children(node))
        return;
    end

    if (!in_pass)
      return;
    if (decided_in_pass[node] && !own_written[node]) begin
      own_written[node] = 1'b1;
      results_written[node % 2]++;
      return;
    end
    fault($sformatf("sums word of node %0d written in cycle %0d of upward pass %0d, with no child of it waiting and not as its own result",
                    node, cycle, passes));
  endfunction

endpackage
