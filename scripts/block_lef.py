# ==============================================================================
# block_lef.py                 Abstract LEF of the L-shaped block
# ==============================================================================
# Run as: openroad -python -no_splash -exit scripts/block_lef.py FINAL.odb OUT.lef [PINS.tsv]

import sys

import odb

OBSTRUCTED = ["li1", "met1", "met2", "met3", "met4", "met5"]
CLOCK_PORTS = {"clk_core", "clk_reg"}

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"block_lef: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
tech = db.getTech()
scale = block.getDbUnitsPerMicron()
design = block.getName()


def um(value):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ------------------------------------------------------------------------------
# Rectangle subtraction
# ------------------------------------------------------------------------------
# The area is cut into vertical slabs at every rectangle edge, each slab's
# covered y intervals are found, and slabs with equal intervals are merged.
def subtract(kept, removed):
    xs = sorted({x for box in kept + removed for x in (box[0], box[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        intervals = [(box[1], box[3]) for box in kept if box[0] <= left and box[2] >= right]
        holes = sorted((box[1], box[3]) for box in removed if box[0] < right and box[2] > left)
        pieces = []
        for low, high in sorted(intervals):
            start = low
            for hole_low, hole_high in holes:
                if hole_high <= start or hole_low >= high:
                    continue
                if hole_low > start:
                    pieces.append((start, hole_low))
                start = max(start, hole_high)
            if start < high:
                pieces.append((start, high))
        merged = []
        for low, high in pieces:
            if merged and low <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(high, merged[-1][1]))
            else:
                merged.append((low, high))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == merged:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, merged])
    return [(left, low, right, high) for left, right, pieces in slabs for low, high in pieces]


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The notch is the die area that the floorplan closed to routing, so every
# routing obstruction in the database stands for it.
die = rect(block.getDieArea())
notch = sorted({rect(obstruction.getBBox()) for obstruction in block.getObstructions()
                if obstruction.getBBox().getTechLayer() is not None
                and obstruction.getBBox().getTechLayer().getType() == "ROUTING"})
if len(notch) != 1:
    sys.exit(f"block_lef: {len(notch)} distinct routing obstructions, one expected for the notch")
outline = subtract([die], notch)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
pins = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    shapes = [(box.getTechLayer().getName(), rect(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        sys.exit(f"block_lef: pin {bterm.getName()} has no shape")
    for layer, shape in shapes:
        if subtract([shape], outline):
            sys.exit(f"block_lef: pin {bterm.getName()} on {layer} lies outside the L")
    pins.append((bterm, shapes))


def antenna(bterm):
    # Gate area behind an input and diffusion area behind an output, from
    # the cells on the port's net
    net = bterm.getNet()
    gate, diffusion = 0.0, 0.0
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        if iterm.isOutputSignal():
            diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
# Each layer is closed over the L except around its own signal pins, which
# keep one spacing clear so that the parent reaches them from outside.
obstructions = {}
for layer_name in OBSTRUCTED:
    layer = tech.findLayer(layer_name)
    spacing = layer.getSpacing()
    clear = [(shape[0] - spacing, shape[1] - spacing, shape[2] + spacing, shape[3] + spacing)
             for bterm, shapes in pins if bterm.getSigType() not in ("POWER", "GROUND")
             for layer_of_pin, shape in shapes if layer_of_pin == layer_name]
    obstructions[layer_name] = subtract(outline, clear)

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {scale} ;",
    "END UNITS",
    "",
    f"MACRO {design}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {design} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;",
    "  SYMMETRY X Y ;",
]
for bterm, shapes in pins:
    name = bterm.getName()
    kind = bterm.getSigType()
    lines.append(f"  PIN {name}")
    lines.append(f"    DIRECTION {bterm.getIoType()} ;")
    if kind in ("POWER", "GROUND"):
        lines.append(f"    USE {kind} ;")
    else:
        lines.append(f"    USE {'CLOCK' if name in CLOCK_PORTS else 'SIGNAL'} ;")
        gate, diffusion = antenna(bterm)
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    lines.append("    PORT")
    for layer in sorted({layer for layer, _ in shapes}):
        lines.append(f"      LAYER {layer} ;")
        for shape_layer, shape in sorted(shapes):
            if shape_layer == layer:
                lines.append(f"        RECT {' '.join(um(value) for value in shape)} ;")
    lines.append("    END")
    lines.append(f"  END {name}")
lines.append("  OBS")
for layer_name in OBSTRUCTED:
    lines.append(f"    LAYER {layer_name} ;")
    for box in obstructions[layer_name]:
        lines.append(f"      RECT {' '.join(um(value) for value in box)} ;")
lines.append("  END")
lines.append(f"END {design}")
lines.append("")
lines.append("END LIBRARY")

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")

signal = sum(1 for bterm, _ in pins if bterm.getSigType() not in ("POWER", "GROUND"))
print(f"VIEWS  LEF {design}: {um(die[2])} by {um(die[3])} um, L of {len(outline)} rectangles, "
      f"notch {' '.join(um(value) for value in notch[0])}, {signal} signal pins, "
      f"{len(pins) - signal} supply pins, "
      + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items()) + " obstruction rectangles")

# ------------------------------------------------------------------------------
# Pin list for the datasheet
# ------------------------------------------------------------------------------
if len(sys.argv) > 3:
    notch_x, notch_y = notch[0][0], notch[0][1]
    with open(sys.argv[3], "w") as handle:
        for bterm, shapes in pins:
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            layer, box = shapes[0]
            if box[0] == die[0]:
                edge = "west"
            elif box[1] == die[1]:
                edge = "south"
            elif box[2] == die[2]:
                edge = "east"
            elif box[3] == die[3]:
                edge = "north"
            elif box[3] == notch_y and box[0] >= notch_x:
                edge = "notch floor"
            elif box[2] == notch_x and box[1] >= notch_y:
                edge = "notch wall"
            else:
                edge = "inside"
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            handle.write("\t".join([bterm.getName(), bterm.getIoType().lower(), layer, edge,
                                    um(center[0]), um(center[1])]) + "\n")
