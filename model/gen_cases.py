#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py                 Test cases for the testbench
# ==============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
import dpu_model as model
import tiles
from dpu_model import SIDE

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# ------------------------------------------------------------------------------
# Directed tiles
# ------------------------------------------------------------------------------
STRIPE_COLOURS = [(200, 40, 150), (40, 200, 90), (120, 120, 240), (240, 160, 20), (20, 20, 20)]
STALL_SEED = 1745


def stall_tile(seed=STALL_SEED):
    """Stripes two pixels wide, cut into segments of two to four colours.

    Every stripe hangs its odd column off the even one, so the running sums
    gather on sums_0 and its result credits run out, while the joins between
    segments make parents that follow their closing child closely. The seed
    gives a parent that meets a hazard and a missing credit one cycle after
    its closing child, and a parent stalled again after a hazard stall.
    """
    rng = np.random.RandomState(seed)
    colours = rng.randint(2, 5)
    colour = np.zeros((SIDE, SIDE, 3), dtype=int)
    for stripe in range(SIDE // 2):
        row = 0
        while row < SIDE:
            length = rng.randint(2, 33)
            colour[row:row + length, 2 * stripe:2 * stripe + 2] = STRIPE_COLOURS[rng.randint(colours)]
            row += length
    disparity, valid = tiles._depth(308)
    return tiles.to_pixels(colour, disparity, valid)


def adversarial_tiles():
    return tiles.adversarial_tiles() + [("stall", stall_tile())]


def overflow_tile():
    """Colour ramps for a table of 255, with every eighth pixel invalid.

    The ramps of neighbouring rows meet at alternate ends, so the spanning
    tree is one serpentine path through all 1024 pixels, each of its edges
    in bucket 0. Every valid pixel has disparity 127, and along the path the
    pair numerator grows past the 13-bit field unless it saturates.
    """
    pixels = []
    for row in range(SIDE):
        for col in range(SIDE):
            phase = row % 4
            green = 252 - 4 * col if phase in (0, 3) else 4 + 4 * col
            blue = 128 + 4 * col if phase in (0, 1) else 128 - 4 * col
            valid = (row * SIDE + col) % 8 != 0
            pixels.append(model.make_pixel(0, green, blue, 127 if valid else 0, valid))
    return pixels


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def worst_cycles(framed, buckets):
    table = tiles.table_a(buckets)
    return max(cycle_model.tile_cycles(model.build_tree(tile.pixels, table, buckets), buckets).period
               for tile in framed)


def write_case(directory, name, transfers, table, buckets, number, second_table=None):
    write_lines(os.path.join(directory, name + ".in.hex"),
                ["%09x" % ((int(last) << 32) | data) for data, last in transfers])

    outputs, framed, short, long_ = model.run_stream(transfers, table, buckets, number)
    write_lines(os.path.join(directory, name + ".out.hex"), ["%05x" % word for word in outputs])
    write_lines(os.path.join(directory, name + ".table.hex"), ["%02x" % value for value in table])

    if second_table is not None:
        outputs_b, _, _, _ = model.run_stream(transfers, second_table, buckets, number)
        write_lines(os.path.join(directory, name + ".outb.hex"), ["%05x" % word for word in outputs_b])
        write_lines(os.path.join(directory, name + ".tableb.hex"), ["%02x" % value for value in second_table])

    meta = [len(transfers), len(framed), buckets, short, long_, worst_cycles(framed, buckets)]
    write_lines(os.path.join(directory, name + ".meta.hex"), ["%08x" % value for value in meta])
    return len(framed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buckets", type=int, default=model.DEFAULT_BUCKETS)
    parser.add_argument("--exp-w", type=int, default=model.DEFAULT_FORMAT[0])
    parser.add_argument("--frac-w", type=int, default=model.DEFAULT_FORMAT[1])
    parser.add_argument("--num-w", type=int, default=model.DEFAULT_FORMAT[2])
    parser.add_argument("--output", default=CASES_DIR)
    args = parser.parse_args()
    if not 32 <= args.buckets <= 128:
        parser.error("BUCKETS must lie in 32..128")

    number = model.PairFormat(args.exp_w, args.frac_w, args.num_w)
    table_a = tiles.table_a(args.buckets)
    table_b = tiles.table_b(args.buckets)
    os.makedirs(args.output, exist_ok=True)

    def pixels_of(named):
        return [pixels for _, pixels in named]

    cases = [
        ("workload", tiles.transfers_of(pixels_of(tiles.workload_tiles())), table_a, None),
        ("adversarial", tiles.transfers_of(pixels_of(adversarial_tiles())), table_a,
         tiles.table_constant(args.buckets, 128)),
        ("framing", tiles.framing_stream(), table_a, None),
        ("commit", tiles.transfers_of(pixels_of(tiles.commit_tiles())), table_a, table_b),
        ("sparse", tiles.transfers_of(pixels_of(tiles.sparse_tiles())), table_a, None),
        ("overflow", tiles.transfers_of([overflow_tile()]), tiles.table_constant(args.buckets, 255), None),
    ]
    for name, transfers, table, second in cases:
        count = write_case(args.output, name, transfers, table, args.buckets, number, second)
        print("%-12s %6d transfers %3d tiles" % (name, len(transfers), count))


if __name__ == "__main__":
    main()
