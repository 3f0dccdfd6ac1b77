# ==============================================================================
# cycle_model.py               Cycle estimates of the tile engines
# ==============================================================================

from dataclasses import dataclass

import dpu_model as model
from dpu_model import PIXELS


@dataclass
class Timing:
    aggregation_latency: int = 6
    sequencer_interval: int = 2
    sequencer_latency: int = 4
    scatter_latency: int = 3
    union_find_fill: int = 3
    divider_latency: int = 8
    overlap_union: bool = False


# ------------------------------------------------------------------------------
# Scatter
# ------------------------------------------------------------------------------


def scatter_cycles(tile, timing):
    """One right and one down edge written per cycle, one weights word in two."""
    cycles = 0
    for word in range(PIXELS // 2):
        pair = (2 * word, 2 * word + 1)
        right = sum(1 for p in pair if tile.right[p] >= 0)
        down = sum(1 for p in pair if tile.down[p] >= 0)
        cycles += max(right, down, 1)
    return cycles + timing.scatter_latency


# ------------------------------------------------------------------------------
# Union-find
# ------------------------------------------------------------------------------


@dataclass
class UnionFindCount:
    cycles: int
    edges: int
    unions: int
    reads: int
    longest_find: int
    stalls: int
    double_writes: int


def union_find_cycles(tile, timing):
    """Kruskal with two finds per edge, one on each port of parents.

    A hop issues one read per cycle from the raw data of the last one. An
    edge whose ends share a root releases the next edge in the cycle its last
    data returns. A union writes the link one cycle later and, when the new
    root's rank grows in another word, its rank in the cycle after. With
    overlap_union the next edge starts on port 1 in the link cycle and on
    port 0 once the writes are done; a read of a word with a write still due
    waits until the cycle after that write.
    """
    parent = list(range(PIXELS))
    rank = [0] * PIXELS

    def path(node):
        nodes = [node]
        while parent[node] != node:
            node = parent[node]
            nodes.append(node)
        return nodes

    pending = {}
    stalls = 0

    def run_find(nodes, start):
        nonlocal stalls
        cycle = start
        for node in nodes:
            due = pending.get(node >> 1)
            if due is not None and due >= cycle:
                stalls += due + 1 - cycle
                cycle = due + 1
            cycle += 1
        return cycle

    start = timing.union_find_fill
    port0_free = start
    edges = unions = reads = longest = double_writes = 0
    for pixel, is_down in tile.edges:
        if unions == PIXELS - 1:
            break
        edges += 1
        a, b = model.edge_ends(pixel, is_down)
        path_a = path(a)
        path_b = path(b)
        reads += len(path_a) + len(path_b)
        longest = max(longest, len(path_a), len(path_b))
        done = max(run_find(path_a, max(start, port0_free)), run_find(path_b, start))
        pending = {word: cycle for word, cycle in pending.items() if cycle >= done - 2}

        root_a = path_a[-1]
        root_b = path_b[-1]
        if root_a == root_b:
            start = done
            continue

        unions += 1
        if rank[root_a] < rank[root_b]:
            child, root = root_a, root_b
        else:
            child, root = root_b, root_a
        grows = rank[root_a] == rank[root_b]
        parent[child] = root
        if grows:
            rank[root] += 1
        writes = [(done + 1, child >> 1)]
        if grows and root >> 1 != child >> 1:
            writes.append((done + 2, root >> 1))
            double_writes += 1
        for cycle, word in writes:
            pending[word] = cycle
        port0_free = writes[-1][0] + 1
        start = done + 1 if timing.overlap_union else port0_free

    end = max(start, port0_free)
    return UnionFindCount(end, edges, unions, reads, longest, stalls, double_writes)


# ------------------------------------------------------------------------------
# Tree sequencer
# ------------------------------------------------------------------------------


def sequencer_cycles(tile, timing):
    """Queue in the order memory, one read port and one write port.

    A node is dequeued at most every sequencer_interval cycles, once its
    entry is written. Its children are written one per cycle from
    sequencer_latency cycles after the dequeue. A read and a write of one
    order word never share a cycle, so the read waits.
    """
    order = tile.traversal.order
    children = tile.traversal.children
    written = [None] * PIXELS
    waiting = [(0, 0)]
    head = 0
    tail = 1
    last_read = -timing.sequencer_interval
    last_slot = 0
    cycle = 0
    stalls = 0
    while head < PIXELS or waiting:
        write_word = None
        if waiting and waiting[0][0] <= cycle:
            entry = waiting.pop(0)[1]
            written[entry] = cycle
            write_word = entry >> 1
        if head < PIXELS and cycle >= last_read + timing.sequencer_interval \
                and written[head] is not None and written[head] < cycle:
            if head >> 1 == write_word:
                stalls += 1
            else:
                node = order[head]
                for _ in children[node]:
                    last_slot = max(cycle + timing.sequencer_latency, last_slot + 1)
                    waiting.append((last_slot, tail))
                    tail += 1
                head += 1
                last_read = cycle
        cycle += 1
    return max(cycle, last_read + timing.sequencer_latency), stalls


# ------------------------------------------------------------------------------
# Aggregation passes and output
# ------------------------------------------------------------------------------


def up_pass_cycles(tile, timing):
    """Reverse order, one node per cycle, each after its first child's result.

    A node that is not ready is read again from the order list and decided
    two cycles later, or three when its first child was decided in the cycle
    before. The nodes behind it are read again as well, so the next node
    follows one cycle after its decision. Result credits and the write ports
    of the sums memories are not modelled.
    """
    order = tile.traversal.order
    children = tile.traversal.children
    decided = [0] * PIXELS
    cycle = -1
    stalls = 0
    rereads = 0
    for index in range(PIXELS - 1, -1, -1):
        node = order[index]
        attempt = cycle + 1
        if children[node]:
            closing = decided[children[node][0]]
            while attempt < closing + timing.aggregation_latency:
                attempt += 3 if attempt == closing + 1 else 2
                rereads += 1
        stalls += attempt - (cycle + 1)
        decided[node] = cycle = attempt
    return cycle + timing.aggregation_latency, stalls, rereads


def down_pass_cycles(tile, timing):
    """Order from index 1, one node per cycle; a node waits for its parent."""
    order = tile.traversal.order
    parent = tile.traversal.parent
    issued = [-timing.aggregation_latency] * PIXELS
    cycle = -1
    stalls = 0
    for index in range(1, PIXELS):
        node = order[index]
        ready = max(cycle + 1, issued[parent[node]] + timing.aggregation_latency)
        stalls += ready - (cycle + 1)
        issued[node] = cycle = ready
    return cycle + timing.aggregation_latency, stalls


def output_cycles(timing):
    return PIXELS + timing.divider_latency


def ingest_cycles(buckets):
    return PIXELS + 2 * buckets


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------


@dataclass
class TileCycles:
    scatter: int
    union_find: UnionFindCount
    sequencer: int
    sequencer_stalls: int
    up: int
    up_stalls: int
    up_rereads: int
    down: int
    down_stalls: int
    output: int
    ingest: int

    @property
    def construction(self):
        return self.scatter + self.union_find.cycles

    @property
    def traversal(self):
        return self.sequencer + self.up + self.down + self.output + self.ingest

    @property
    def period(self):
        return max(self.construction, self.traversal)


def tile_cycles(tile, buckets, timing=None):
    timing = timing or Timing()
    sequencer, sequencer_stalls = sequencer_cycles(tile, timing)
    up, up_stalls, up_rereads = up_pass_cycles(tile, timing)
    down, down_stalls = down_pass_cycles(tile, timing)
    return TileCycles(scatter_cycles(tile, timing), union_find_cycles(tile, timing),
                      sequencer, sequencer_stalls, up, up_stalls, up_rereads, down, down_stalls,
                      output_cycles(timing), ingest_cycles(buckets))
