// ==============================================================================
// upward_landing.sv            Upward pass landing monitor
// ==============================================================================
`timescale 1ns/1ps

package upward_landing;

  localparam int LIMIT      = 8;
  localparam int NODES      = 1024;
  localparam int PRINTS_MAX = 20;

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

  // pass tracking
  bit     in_pass;
  int     next_word;
  bit     held;
  longint held_cycle;
  logic [31:0] held_data;
  int     pass_roots;

  // nodes waiting for their parent's word
  bit     waiting      [NODES];
  int     parent_of    [NODES];
  longint read_cycle   [NODES];
  longint decide_cycle [NODES];
  int     rank         [NODES];
  int     arrived      [NODES];
  int     written      [NODES];
  int     outstanding;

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
    end
    outstanding = 0;
  endfunction

  function automatic void start();
    active       = 1'b1;
    cycle        = 0;
    in_pass      = 1'b0;
    next_word    = 0;
    held         = 1'b0;
    held_cycle   = 0;
    held_data    = '0;
    pass_roots   = 0;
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
    clear_waiting();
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
  function automatic void miss(input int node, input int parent, input longint read_at, input string landing);
    misses++;
    print(node, parent, read_at, landing);
  endfunction

  function automatic void print(input int node, input int parent, input longint read_at, input string landing);
    if (printed < PRINTS_MAX)
      $display("ERROR upward landing: node %0d, parent %0d, order read in cycle %0d, %s", node, parent, read_at, landing);
    else if (printed == PRINTS_MAX)
      $display("NOTE upward landing: further misses are counted but not printed");
    printed++;
  endfunction

  function automatic void fault(input string message);
    faults++;
    $display("ERROR upward landing: %s", message);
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
    settle();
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
  // Events
  // ============================================================================
  // A core reset ends the pass in flight, and its tile is discarded.
  function automatic void core_reset();
    for (int node = 0; node < NODES; node++)
      discarded += int'(waiting[node]);
    clear_waiting();
    in_pass = 1'b0;
    held    = 1'b0;
  endfunction

  function automatic void take_entry(input logic [15:0] entry, input longint read_at);
    int node;
    int parent;

    node = int'(entry[9:0]);
    if (entry[13]) begin
      pass_roots++;
      return;
    end
    case (entry[11:10])
      2'd0:    parent = node - 1;
      2'd1:    parent = node - 32;
      2'd2:    parent = node + 1;
      default: parent = node + 32;
    endcase
    if (parent < 0 || parent >= NODES || (parent % 32 != node % 32 && parent / 32 != node / 32)) begin
      fault($sformatf("node %0d has its parent outside the tile", node));
      return;
    end
    if (waiting[node]) begin
      fault($sformatf("node %0d read twice in one pass", node));
      return;
    end
    waiting[node]      = 1'b1;
    parent_of[node]    = parent;
    read_cycle[node]   = read_at;
    decide_cycle[node] = -1;
    arrived[parent]++;
    rank[node]         = arrived[parent];
    outstanding++;
  endfunction

  // The bench reports each upward decision, sampled before the edge that
  // ends the decision cycle, with that edge's number.
  function automatic void decided(input logic [9:0] node);
    if (!active || $isunknown(node))
      return;
    if (waiting[int'(node)] && decide_cycle[int'(node)] < 0)
      decide_cycle[int'(node)] = cycle;
  endfunction

  function automatic void take_word(input logic [31:0] data, input longint read_at);
    take_entry(data[31:16], read_at);
    take_entry(data[15:0], read_at);
  endfunction

  // The upward pass reads the order list once, from word 511 down to word 0.
  // A read of word 511 is held until the next read shows the direction.
  function automatic void order_read(input logic [8:0] word, input logic [31:0] data);
    if (!active || $isunknown(word))
      return;

    if (in_pass) begin
      if (int'(word) != next_word) begin
        fault($sformatf("order word %0d read in cycle %0d where the upward pass reads word %0d", word, cycle, next_word));
        in_pass = 1'b0;
      end else begin
        take_word(data, cycle);
        if (word == 9'd0) begin
          in_pass = 1'b0;
          if (pass_roots != 1)
            fault($sformatf("upward pass ending in cycle %0d read %0d root entries", cycle, pass_roots));
        end else
          next_word--;
        return;
      end
    end

    if (held && word == 9'd510) begin
      // The group counts start again with every pass.
      if (outstanding != 0)
        settle();
      else
        clear_waiting();
      passes++;
      pass_roots = 0;
      in_pass    = 1'b1;
      take_word(held_data, held_cycle);
      take_word(data, cycle);
      next_word  = 509;
      held       = 1'b0;
      return;
    end

    held       = (word == 9'd511);
    held_cycle = cycle;
    held_data  = data;
  endfunction

  // Children of one parent arrive in the order in which the upward pass reads
  // them. The k-th write of the parent's word in a pass is taken to carry the
  // first k children to arrive, which is exact for a design that writes the
  // group's running sum after every child. A design that writes the group
  // sum once is judged late for every child but the first to arrive, since
  // its later children are landed only by a later write of that word.
  function automatic void sums_write(input int role, input logic [8:0] word);
    int parent;
    int child;
    int landing;
    int from_decision;

    if (!active || $isunknown(word))
      return;
    parent = 2 * int'(word) + (role == SUMS_1 ? 1 : 0);
    if (arrived[parent] == 0)
      return;
    written[parent]++;

    for (int side = 0; side < 4; side++) begin
      case (side)
        0:       child = (parent % 32 != 31) ? parent + 1 : -1;
        1:       child = parent + 32;
        2:       child = (parent % 32 != 0) ? parent - 1 : -1;
        default: child = parent - 32;
      endcase
      if (child >= 0 && child < NODES && waiting[child] && parent_of[child] == parent && rank[child] <= written[parent]) begin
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

        if (decide_cycle[child] < 0) begin
          decision_misses++;
          print(child, parent, read_cycle[child], $sformatf("parent's word written in cycle %0d with no decision of the node seen", cycle));
        end else begin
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
        end
        waiting[child] = 1'b0;
        outstanding--;
      end
    end
  endfunction

endpackage
