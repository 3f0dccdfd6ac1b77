# ==============================================================================
# dpu_model.py                 Bit-exact tile model of Sawatch-DPU
# ==============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

SIDE = 32
PIXELS = SIDE * SIDE
EDGES_PER_DIRECTION = SIDE * (SIDE - 1)

DEFAULT_BUCKETS = 32
DEFAULT_FORMAT = (8, 11, 13)

SATURATION = 2047

DIRECTION_LEFT = 0
DIRECTION_UP = 1
DIRECTION_RIGHT = 2
DIRECTION_DOWN = 3

# ------------------------------------------------------------------------------
# Pixel words
# ------------------------------------------------------------------------------


def make_pixel(red, green, blue, disparity, valid):
    return ((int(valid) & 1) << 31) | ((int(disparity) & 0x7F) << 24) | \
        ((int(red) & 0xFF) << 16) | ((int(green) & 0xFF) << 8) | (int(blue) & 0xFF)


def split_pixels(words):
    words = np.asarray(words, dtype=np.uint32)
    blue = (words & 0xFF).astype(np.int32)
    green = ((words >> 8) & 0xFF).astype(np.int32)
    red = ((words >> 16) & 0xFF).astype(np.int32)
    disparity = ((words >> 24) & 0x7F).astype(np.int32)
    valid = ((words >> 31) & 1).astype(np.int32)
    return red, green, blue, disparity, valid


def output_word(value, filled, last=False):
    return (int(last) << 16) | (int(filled) << 15) | (value & 0x7FF)


# ------------------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------------------


@dataclass
class FramedTile:
    pixels: list
    short: bool = False
    long: bool = False


def frame_tiles(transfers):
    """Split (data, last) transfers into tiles as the ingest unit does."""
    tiles = []
    current = []
    dropping = False
    for data, last in transfers:
        if dropping:
            if not tiles[-1].long:
                tiles[-1].long = True
            dropping = not last
            continue
        current.append(int(data) & 0xFFFFFFFF)
        if len(current) == PIXELS:
            tiles.append(FramedTile(current))
            current = []
            dropping = not last
        elif last:
            padded = current + [0] * (PIXELS - len(current))
            tiles.append(FramedTile(padded, short=True))
            current = []
    return tiles


# ------------------------------------------------------------------------------
# Edge buckets
# ------------------------------------------------------------------------------


def edge_buckets(pixels, buckets=DEFAULT_BUCKETS):
    """Right and down buckets per pixel, -1 where the edge is absent."""
    red, green, blue, _, _ = split_pixels(pixels)
    colour = np.stack([red, green, blue]).reshape(3, SIDE, SIDE)

    right = np.full((SIDE, SIDE), -1, dtype=np.int32)
    down = np.full((SIDE, SIDE), -1, dtype=np.int32)
    right_diff = np.abs(colour[:, :, 1:] - colour[:, :, :-1]).max(axis=0)
    down_diff = np.abs(colour[:, 1:, :] - colour[:, :-1, :]).max(axis=0)
    right[:, :-1] = (right_diff * buckets) >> 8
    down[:-1, :] = (down_diff * buckets) >> 8
    return right.reshape(PIXELS), down.reshape(PIXELS)


# ------------------------------------------------------------------------------
# Kruskal order and tree
# ------------------------------------------------------------------------------


def sorted_edges(right, down, buckets=DEFAULT_BUCKETS):
    """Edges in Kruskal order as (pixel, is_down) pairs."""
    order = []
    for bucket in range(buckets):
        order.extend((int(p), False) for p in np.flatnonzero(right == bucket))
        order.extend((int(p), True) for p in np.flatnonzero(down == bucket))
    return order


def edge_ends(pixel, is_down):
    return pixel, pixel + (SIDE if is_down else 1)


def kruskal_tree(edges):
    """Tree bits of the right and down edge of every pixel."""
    parent = list(range(PIXELS))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    tree_right = np.zeros(PIXELS, dtype=bool)
    tree_down = np.zeros(PIXELS, dtype=bool)
    unions = 0
    for pixel, is_down in edges:
        if unions == PIXELS - 1:
            break
        a, b = edge_ends(pixel, is_down)
        root_a = find(a)
        root_b = find(b)
        if root_a == root_b:
            continue
        parent[root_b] = root_a
        unions += 1
        if is_down:
            tree_down[pixel] = True
        else:
            tree_right[pixel] = True
    return tree_right, tree_down


# ------------------------------------------------------------------------------
# Breadth-first order
# ------------------------------------------------------------------------------


@dataclass
class Traversal:
    order: list
    parent: list
    direction: list
    first_child: list
    children: list = field(default_factory=list)


def tree_neighbours(node, tree_right, tree_down):
    """Tree neighbours in the order right, down, left, up."""
    row, col = divmod(node, SIDE)
    result = []
    if col < SIDE - 1 and tree_right[node]:
        result.append((node + 1, DIRECTION_LEFT))
    if row < SIDE - 1 and tree_down[node]:
        result.append((node + SIDE, DIRECTION_UP))
    if col > 0 and tree_right[node - 1]:
        result.append((node - 1, DIRECTION_RIGHT))
    if row > 0 and tree_down[node - SIDE]:
        result.append((node - SIDE, DIRECTION_DOWN))
    return result


def breadth_first(tree_right, tree_down):
    """Direction of a child is that of its parent as seen from the child."""
    parent = [-1] * PIXELS
    direction = [0] * PIXELS
    first_child = [False] * PIXELS
    children = [[] for _ in range(PIXELS)]
    order = [0]
    head = 0
    while head < len(order):
        node = order[head]
        head += 1
        for child, child_direction in tree_neighbours(node, tree_right, tree_down):
            if child == parent[node]:
                continue
            parent[child] = node
            direction[child] = child_direction
            first_child[child] = not children[node]
            children[node].append(child)
            order.append(child)
    if len(order) != PIXELS:
        raise ValueError("tree does not span the tile")
    return Traversal(order, parent, direction, first_child, children)


def order_entry(traversal, index):
    node = traversal.order[index]
    if index == 0:
        return node | (1 << 13)
    return node | (traversal.direction[node] << 10) | (int(traversal.first_child[node]) << 12)


def parent_edge_bucket(node, parent, right, down):
    if parent == node - 1:
        return int(right[parent])
    if parent == node + 1:
        return int(right[node])
    if parent == node - SIDE:
        return int(down[parent])
    return int(down[node])


# ------------------------------------------------------------------------------
# Pair number format
# ------------------------------------------------------------------------------

ZERO = (0, 0, 0)


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class PairFormat:
    """Shared exponent e, denominator mantissa D and numerator N in 32 bits."""

    def __init__(self, exp_w=8, frac_w=11, num_w=13):
        if exp_w + frac_w + num_w != 32:
            raise ValueError("format must fill 32 bits")
        self.exp_w = exp_w
        self.frac_w = frac_w
        self.num_w = num_w
        self.guard = num_w - 8
        self.bias = (1 << exp_w) - 12
        self.one = 1 << frac_w
        self.two = 1 << (frac_w + 1)
        self.exp_max = (1 << exp_w) - 1
        self.num_max = (1 << num_w) - 1

    @property
    def name(self):
        return "(%d,%d,%d)" % (self.exp_w, self.frac_w, self.num_w)

    def from_pixel(self, disparity, valid):
        if not valid:
            return ZERO
        return (self.bias, self.one, disparity << self.guard)

    def mul(self, pair, factor, shift):
        exponent, mantissa, numerator = pair
        if exponent == 0 or factor == 0:
            return ZERO
        mantissa *= factor
        numerator *= factor
        drop = mantissa.bit_length() - (self.frac_w + 1)
        mantissa = rshr(mantissa, drop)
        numerator = rshr(numerator, drop)
        if mantissa == self.two:
            mantissa = self.one
            numerator = (numerator + 1) >> 1
            drop += 1
        exponent = exponent + drop - shift
        if exponent <= 0:
            return ZERO
        return self.check((exponent, mantissa, min(numerator, self.num_max)))

    def add(self, first, second):
        if first[0] == 0:
            return second
        if second[0] == 0:
            return first
        if second[0] > first[0]:
            big, small = second, first
        else:
            big, small = first, second
        distance = min(big[0] - small[0], 15)
        exponent = big[0]
        mantissa = big[1] + rshr(small[1], distance)
        numerator = big[2] + rshr(small[2], distance)
        if mantissa >= self.two:
            mantissa = (mantissa + 1) >> 1
            numerator = (numerator + 1) >> 1
            exponent += 1
        return self.check((exponent, mantissa, min(numerator, self.num_max)))

    def check(self, pair):
        exponent, mantissa, numerator = pair
        if exponent > self.exp_max or not self.one <= mantissa < self.two \
                or numerator > self.num_max:
            raise OverflowError("pair %r out of range in format %s" % (pair, self.name))
        return pair

    def quotient(self, pair):
        """Output value in 7.4, round half up, saturated."""
        _, mantissa, numerator = pair
        scale = self.frac_w - self.guard + 5
        value = (numerator * (1 << scale) + mantissa) // (2 * mantissa)
        return min(value, SATURATION)

    def pack(self, pair):
        exponent, mantissa, numerator = pair
        if exponent == 0:
            return 0
        return (exponent << (self.frac_w + self.num_w)) | \
            ((mantissa - self.one) << self.num_w) | numerator

    def unpack(self, word):
        exponent = word >> (self.frac_w + self.num_w)
        if exponent == 0:
            return ZERO
        mantissa = self.one + ((word >> self.num_w) & (self.one - 1))
        return (exponent, mantissa, word & self.num_max)

    def value(self, pair):
        """Numerator and denominator as floats, for checks."""
        exponent, mantissa, numerator = pair
        if exponent == 0:
            return 0.0, 0.0
        den = math.ldexp(mantissa, exponent - self.bias - self.frac_w)
        num = math.ldexp(numerator, exponent - self.bias - self.guard)
        return num, den

    def smallest_denominator_log2(self):
        return 1 - self.bias


# ------------------------------------------------------------------------------
# Tile model
# ------------------------------------------------------------------------------


@dataclass
class TileResult:
    right: np.ndarray
    down: np.ndarray
    edges: list
    tree_right: np.ndarray
    tree_down: np.ndarray
    traversal: Traversal
    similarity: list
    disparity: np.ndarray
    valid: np.ndarray
    up: list = None
    final: list = None
    output: list = None


def build_tree(pixels, table, buckets=DEFAULT_BUCKETS):
    if len(table) != buckets:
        raise ValueError("table needs one entry per bucket")
    right, down = edge_buckets(pixels, buckets)
    edges = sorted_edges(right, down, buckets)
    tree_right, tree_down = kruskal_tree(edges)
    traversal = breadth_first(tree_right, tree_down)
    similarity = [0] * PIXELS
    for node in traversal.order[1:]:
        bucket = parent_edge_bucket(node, traversal.parent[node], right, down)
        similarity[node] = int(table[bucket])
    _, _, _, disparity, valid = split_pixels(pixels)
    return TileResult(right, down, edges, tree_right, tree_down, traversal,
                      similarity, disparity, valid)


def run_passes(tile, number):
    order = tile.traversal.order
    parent = tile.traversal.parent

    # up pass
    child_sum = [ZERO] * PIXELS
    has_sum = [False] * PIXELS
    up = [ZERO] * PIXELS
    for index in range(PIXELS - 1, 0, -1):
        node = order[index]
        own = number.from_pixel(int(tile.disparity[node]), int(tile.valid[node]))
        total = number.add(own, child_sum[node])
        up[node] = total
        contribution = number.mul(total, tile.similarity[node], 8)
        target = parent[node]
        if has_sum[target]:
            child_sum[target] = number.add(child_sum[target], contribution)
        else:
            child_sum[target] = contribution
            has_sum[target] = True
    root = order[0]
    up[root] = number.add(number.from_pixel(int(tile.disparity[root]), int(tile.valid[root])),
                          child_sum[root])

    # down pass
    final = [ZERO] * PIXELS
    final[root] = up[root]
    for index in range(1, PIXELS):
        node = order[index]
        similarity = tile.similarity[node]
        keep = 65536 - similarity * similarity
        final[node] = number.add(number.mul(final[parent[node]], similarity, 8),
                                 number.mul(up[node], keep, 16))
    tile.up = up
    tile.final = final
    return tile


def output_words(tile, number):
    words = []
    for pixel in range(PIXELS):
        if tile.valid[pixel]:
            value = int(tile.disparity[pixel]) << 4
            filled = 0
        elif tile.final[pixel][0] == 0:
            value = 0
            filled = 1
        else:
            value = number.quotient(tile.final[pixel])
            filled = 1
        words.append(output_word(value, filled, pixel == PIXELS - 1))
    return words


def run_tile(pixels, table, buckets=DEFAULT_BUCKETS, number=None):
    number = number or PairFormat(*DEFAULT_FORMAT)
    tile = build_tree(pixels, table, buckets)
    run_passes(tile, number)
    tile.output = output_words(tile, number)
    return tile


def run_stream(transfers, table, buckets=DEFAULT_BUCKETS, number=None):
    """Output words of every complete tile, with framing counts."""
    framed = frame_tiles(transfers)
    words = []
    for tile in framed:
        words.extend(run_tile(tile.pixels, table, buckets, number).output)
    short = sum(tile.short for tile in framed)
    long_ = sum(tile.long for tile in framed)
    return words, framed, short, long_


# ------------------------------------------------------------------------------
# Memory images
# ------------------------------------------------------------------------------


def weights_image(tile):
    words = []
    for word in range(PIXELS // 2):
        value = 0
        for half in range(2):
            pixel = 2 * word + half
            low = 0 if tile.right[pixel] < 0 else (int(tile.tree_right[pixel]) << 7) | int(tile.right[pixel])
            high = 0 if tile.down[pixel] < 0 else (int(tile.tree_down[pixel]) << 7) | int(tile.down[pixel])
            value |= (low | (high << 8)) << (16 * half)
        words.append(value)
    return words


def order_image(tile):
    entries = [order_entry(tile.traversal, index) for index in range(PIXELS)]
    return [entries[2 * word] | (entries[2 * word + 1] << 16) for word in range(PIXELS // 2)]


# ------------------------------------------------------------------------------
# Exact tree filter
# ------------------------------------------------------------------------------
# Pairs are (num, den, exponent) with den normalized to [0.5, 1) so that long
# chains of small similarities do not leave the double range.


def _scaled(num, den, exponent):
    if den == 0.0:
        return (0.0, 0.0, 0)
    mantissa, shift = math.frexp(den)
    return (math.ldexp(num, -shift), mantissa, exponent + shift)


def _scaled_mul(pair, factor):
    if pair[1] == 0.0 or factor == 0.0:
        return (0.0, 0.0, 0)
    return _scaled(pair[0] * factor, pair[1] * factor, pair[2])


def _scaled_add(first, second):
    if first[1] == 0.0:
        return second
    if second[1] == 0.0:
        return first
    if second[2] > first[2]:
        first, second = second, first
    shift = second[2] - first[2]
    num = first[0] + math.ldexp(second[0], shift)
    den = first[1] + math.ldexp(second[1], shift)
    return _scaled(num, den, first[2])


def exact_pairs(tile):
    """Final (num, den, exponent) of every pixel on the model's tree."""
    order = tile.traversal.order
    parent = tile.traversal.parent
    zero = (0.0, 0.0, 0)

    def own(node):
        if tile.valid[node]:
            return (float(tile.disparity[node]), 1.0, 0)
        return zero

    child_sum = [zero] * PIXELS
    up = [zero] * PIXELS
    for index in range(PIXELS - 1, 0, -1):
        node = order[index]
        up[node] = _scaled_add(own(node), child_sum[node])
        contribution = _scaled_mul(up[node], tile.similarity[node] / 256.0)
        child_sum[parent[node]] = _scaled_add(child_sum[parent[node]], contribution)
    root = order[0]
    up[root] = _scaled_add(own(root), child_sum[root])

    final = [zero] * PIXELS
    final[root] = up[root]
    for index in range(1, PIXELS):
        node = order[index]
        similarity = tile.similarity[node] / 256.0
        keep = (65536 - tile.similarity[node] ** 2) / 65536.0
        final[node] = _scaled_add(_scaled_mul(final[parent[node]], similarity),
                                  _scaled_mul(up[node], keep))
    return final


def exact_filter(tile):
    """Filled value of every pixel in disparity units, None where den is zero."""
    values = []
    for num, den, _ in exact_pairs(tile):
        if den == 0.0:
            values.append(None)
        else:
            values.append(min(num / den, SATURATION / 16.0))
    return values


def denominator_log2(pairs):
    return [None if den == 0.0 else math.log2(den) + exponent for _, den, exponent in pairs]
