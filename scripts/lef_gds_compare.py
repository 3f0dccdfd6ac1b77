# ==============================================================================
# lef_gds_compare.py           Hand-off LEF against the GDS
# ==============================================================================
# Run as: $PYTHON_EXE scripts/lef_gds_compare.py BLOCK.lef BLOCK.gds

import sys
from collections import defaultdict

import klayout.db as kdb

GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
BOUNDARY = (235, 4)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path):
    size = None
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions[layer].append(box)
            elif pin is not None:
                pins[pin].append((layer, box))
    return size, pins, obstructions


def edge_of(box, size, notch):
    width, height = size
    notch_x, notch_y = notch
    if box[0] == 0:
        return "west"
    if box[1] == 0:
        return "south"
    if box[2] == width:
        return "east"
    if box[3] == height:
        return "north"
    if abs(box[3] - notch_y) < 1e-6 and box[0] >= notch_x:
        return "notch, horizontal"
    if abs(box[2] - notch_x) < 1e-6 and box[1] >= notch_y:
        return "notch, vertical"
    return "inside"


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
size, lef_pins, obstructions = read_lef(sys.argv[1])
layout = kdb.Layout()
layout.read(sys.argv[2])
top = layout.top_cell()
scale = layout.dbu
failures = []


def to_box(box):
    return kdb.Box(*(round(value / scale) for value in box))


def um(value):
    return value * scale


# Outline and notch
lef_l = kdb.Region()
for box in obstructions["met1"]:
    lef_l.insert(to_box(box))
lef_l.merge()
die = kdb.Box(0, 0, round(size[0] / scale), round(size[1] / scale))
notch_region = kdb.Region(die) - lef_l
notch_box = notch_region.bbox()
notch = (um(notch_box.left), um(notch_box.bottom))

boundary = kdb.Region(top.begin_shapes_rec(layout.layer(*BOUNDARY)))
gds_box = top.bbox()
print("Outline")
print(f"  {'':28s} {'LEF':>24s} {'GDS':>24s}")
print(f"  {'bounding box (um)':28s} {size[0]:>11.3f} x {size[1]:<10.3f} {um(gds_box.width()):>11.3f} x {um(gds_box.height()):<10.3f}")
print(f"  {'boundary layer 235/4 (um)':28s} {'':24s} {um(boundary.bbox().width()):>11.3f} x {um(boundary.bbox().height()):<10.3f}")
print(f"  {'notch lower left (um)':28s} {notch[0]:>11.3f}, {notch[1]:<10.3f}")
if gds_box != die or boundary.bbox() != die:
    failures.append("the GDS bounding box or boundary differs from the LEF size")
if notch_region.count() != 1 or notch_region.area() != notch_box.area():
    failures.append("the LEF's met1 obstructions do not leave one rectangular notch")

print(f"  {'GDS shapes in the notch':28s}", end="")
inside = kdb.Region(notch_box).sized(-1)
counts = []
for name, number in GDS_LAYERS.items():
    shapes = kdb.Region(top.begin_shapes_rec_touching(layout.layer(number, DRAWING), inside.bbox()))
    found = (shapes & inside).count()
    counts.append(f"{name} {found}")
    if found:
        failures.append(f"{found} {name} shapes lie in the notch")
print(" " + ", ".join(counts))

# Obstructions cover the L on every layer except around the pins
for layer, boxes in sorted(obstructions.items()):
    covered = kdb.Region()
    for box in boxes:
        covered.insert(to_box(box))
    if not (covered - lef_l).is_empty():
        failures.append(f"{layer} obstructions reach into the notch")

# Pins
gds_shapes = {}
gds_labels = defaultdict(list)
for name, number in GDS_LAYERS.items():
    gds_shapes[name] = [shape.bbox() for shape in top.shapes(layout.layer(number, PIN)).each()]
    for shape in top.shapes(layout.layer(number, LABEL)).each():
        if shape.is_text():
            text = shape.text
            gds_labels[text.string].append((name, kdb.Point(text.x, text.y)))

rows = defaultdict(lambda: {"pins": 0, "shapes": 0, "matched": 0, "labelled": 0, "layers": set()})
for pin, shapes in sorted(lef_pins.items()):
    supply = pin in ("VDD", "VSS")
    edge = "supply straps" if supply else edge_of(shapes[0][1], size, notch)
    row = rows[edge]
    row["pins"] += 1
    labelled = False
    for layer, box in shapes:
        row["shapes"] += 1
        row["layers"].add(layer)
        wanted = to_box(box)
        if wanted in gds_shapes[layer]:
            row["matched"] += 1
        else:
            failures.append(f"{pin}: no {layer} pin shape at {box} in the GDS")
        if any(label_layer == layer and wanted.contains(point) for label_layer, point in gds_labels.get(pin, [])):
            labelled = True
    if labelled:
        row["labelled"] += 1
    else:
        failures.append(f"{pin}: no label of that name on one of its LEF shapes")
extra = sorted(set(gds_labels) - set(lef_pins))
if extra:
    failures.append(f"{len(extra)} GDS labels without a LEF pin, first {extra[0]}")
lef_shapes = sum(len(shapes) for shapes in lef_pins.values())
gds_pin_shapes = sum(len(shapes) for shapes in gds_shapes.values())
if gds_pin_shapes != lef_shapes:
    failures.append(f"{gds_pin_shapes} pin shapes in the GDS against {lef_shapes} in the LEF")

print()
print("Pins")
print(f"  {'Edge':20s} {'Layers':12s} {'Pins':>5s} {'Shapes':>7s} {'Same box in GDS':>16s} {'Label on shape':>15s}")
for edge, row in sorted(rows.items()):
    print(f"  {edge:20s} {' '.join(sorted(row['layers'])):12s} {row['pins']:5d} {row['shapes']:7d} "
          f"{row['matched']:16d} {row['labelled']:15d}")
print(f"  {'GDS pin shapes':20s} {'':12s} {'':5s} {gds_pin_shapes:7d}")

print()
for failure in failures[:20]:
    print(f"FAIL  {failure}")
if len(failures) > 20:
    print(f"FAIL  and {len(failures) - 20} more")
print(f"LEF AGAINST GDS {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
