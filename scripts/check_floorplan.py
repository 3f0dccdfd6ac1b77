# ==============================================================================
# check_floorplan.py           Floorplan and scan targets of a placed design
# ==============================================================================
# Run as: openroad -python -no_splash -exit scripts/check_floorplan.py
#             PLACED.odb FLOORPLAN.odb flow/layout.mk

import re
import sys
from itertools import combinations

import odb

NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5
ASPECT = 1.5
ORIENTATIONS = {"R0", "R180", "MX", "MY"}
TOP_PITCH = 6.9
TOP_OFFSET = 0.0
CHANNEL = 60.0
TAP_REACH = 14.0
UTILIZATION_TOLERANCE = 1.0
CORNER_REACH = 100.0
SUPPLY_LAYER = "met5"
SCAN_CHAINS = 8
BUFFER_CELL = r"sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)"

WEST_PORTS = r"reg_\w+|clk_reg|rst_reg_n|scan_en|test_mode|scan_in|scan_out"
CORNER_PORTS = r"clk_core|rst_core_n"

failures = []


def check(name, problems):
    problems = list(problems)
    if problems:
        failures.append(name)
        print(f"FAIL  {name}")
        for problem in problems[:12]:
            print(f"      {problem}")
        if len(problems) > 12:
            print(f"      and {len(problems) - 12} more")
    else:
        print(f"PASS  {name}")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(\S+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def shoelace(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def overlap(low_a, high_a, low_b, high_b):
    return low_a < high_b and low_b < high_a


class Outline:
    """The L in database units, so that edges compare exactly."""

    def __init__(self, block):
        self.unit = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.width = die.xMax()
        self.height = die.yMax()
        self.notch_x = round((1 - NOTCH_WIDTH) * self.width)
        self.notch_y = round((1 - NOTCH_HEIGHT) * self.height)
        self.die = self.points(block.getDieAreaPolygon())
        self.core = self.points(block.getCoreAreaPolygon())

    @staticmethod
    def points(polygon):
        return [(point.x(), point.y()) for point in polygon.getPoints()]

    def um(self, value):
        return value / self.unit

    def microns(self, box):
        return tuple(round(self.um(value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def in_notch(self, box):
        return overlap(box.xMin(), box.xMax(), self.notch_x, self.width) and \
            overlap(box.yMin(), box.yMax(), self.notch_y, self.height)

    def is_notch(self, box):
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax()) == (self.notch_x, self.notch_y, self.width, self.height)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if len(sys.argv) != 4:
    sys.exit("usage: check_floorplan.py PLACED.odb FLOORPLAN.odb flow/layout.mk")

placed = load(sys.argv[1])
floorplan = load(sys.argv[2])
flow = settings(sys.argv[3])
outline = Outline(placed)
tech = placed.getDataBase().getTech()

print(f"Outline W {outline.um(outline.width):.2f} um, H {outline.um(outline.height):.2f} um, "
      f"notch from x {outline.um(outline.notch_x):.2f} um and y {outline.um(outline.notch_y):.2f} um")

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
expected = [(0, 0), (outline.width, 0), (outline.width, outline.notch_y),
            (outline.notch_x, outline.notch_y), (outline.notch_x, outline.height), (0, outline.height)]
problems = []
if sorted(set(outline.die)) != sorted(expected):
    problems.append(f"die polygon {outline.die} is not the L {expected} (database units)")
if abs(outline.width / outline.height - ASPECT) > 0.01 * ASPECT:
    problems.append(f"bounding box {outline.um(outline.width):.1f} x {outline.um(outline.height):.1f} um is not 3:2")
check("outline is a 3:2 box without its northeast 0.4 W x 0.5 H", problems)

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
target = float(flow["FLOORPLAN_UTILIZATION"])
for label, block in (("floorplan", floorplan), ("placement", placed)):
    core_area = shoelace(Outline(block).core) / outline.unit ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()) / outline.unit ** 2
    percent = 100.0 * used / core_area
    print(f"      {label}: {used:.0f} um2 of cells, taps and macros in a core L of {core_area:.0f} um2, {percent:.2f}%")
    if label == "floorplan":
        check(f"utilization over the L at the floorplan is {target:g}% within {UTILIZATION_TOLERANCE:g}",
              [] if abs(percent - target) <= UTILIZATION_TOLERANCE else [f"{percent:.2f}%"])

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------
check("no instance in the notch",
      [inst.getName() for inst in placed.getInsts() if inst.isPlaced() and outline.in_notch(inst.getBBox())])
check("no row in the notch",
      [row.getName() for row in placed.getRows() if outline.in_notch(row.getBBox())])
check("no pin in the notch",
      [bterm.getName() for bterm in placed.getBTerms()
       for bpin in bterm.getBPins() for box in bpin.getBoxes() if outline.in_notch(box)])
check("no supply shape in the notch",
      [f"{net.getName()} {outline.microns(box)}" for net in placed.getNets() if net.isSpecial()
       for swire in net.getSWires() for box in swire.getWires() if outline.in_notch(box)])

def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.layer, shape.shape


signal_wires = []
for net in placed.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    for layer, shape in wire_shapes(wire):
        box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if outline.in_notch(box):
            signal_wires.append(f"{net.getName()} {outline.microns(box)}")
check("no signal wire in the notch", signal_wires)

hard = [blockage for blockage in placed.getBlockages()
        if not blockage.isSoft() and outline.is_notch(blockage.getBBox())]
covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in placed.getObstructions()
           if outline.is_notch(obstruction.getBBox())}
problems = [] if hard else ["no hard placement blockage covers the notch"]
problems += [f"no {layer} obstruction covers the notch"
             for layer in ("met1", "met2", "met3", "met4", "met5") if layer not in covered]
check("the notch carries a placement blockage and obstructions on met1 to met5", problems)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def side_of(box):
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if y1 == 0 and x2 <= outline.width:
        return "south"
    if x1 == 0:
        return "west"
    if y2 == outline.notch_y and x1 >= outline.notch_x:
        return "notch floor"
    if x2 == outline.notch_x and y1 >= outline.notch_y:
        return "notch wall"
    return "none"


problems = []
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    port = re.sub(r"\[\d+\]$", "", name)
    if re.fullmatch(r"in_\w+", port):
        wanted = "notch floor"
    elif re.fullmatch(r"out_\w+", port):
        wanted = "south"
    elif re.fullmatch(WEST_PORTS, port):
        wanted = "west"
    elif re.fullmatch(CORNER_PORTS, port):
        wanted = "notch wall"
    else:
        problems.append(f"{name} has no side in the plan")
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        problems.append(f"{name} is not placed")
    for box in boxes:
        side = side_of(box)
        if side != wanted:
            problems.append(f"{name} lies on {side}, not on the {wanted} edge")
        if wanted == "notch wall" and outline.um(box.yMin() - outline.notch_y) > CORNER_REACH:
            problems.append(f"{name} is more than {CORNER_REACH:g} um from the inner corner")
check("pins lie on the sides of their interfaces", problems)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
macros = [inst for inst in placed.getInsts() if inst.isBlock()]
problems = [f"{inst.getName()} in {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
problems += [f"{inst.getName()} is {inst.getPlacementStatus()}" for inst in macros if not inst.isFixed()]
check("macros are fixed in R0, R180, MX or MY", problems)

problems = []
for inst in macros:
    top = outline.microns(inst.getBBox())[3]
    rest = (top - TOP_OFFSET) % TOP_PITCH
    if min(rest, TOP_PITCH - rest) > 0.005:
        problems.append(f"{inst.getName()} top edge at {top:.3f} um")
check(f"macro top edges lie {TOP_OFFSET:g} um above a multiple of the {TOP_PITCH:g} um gcell pitch", problems)

problems = []
for first, second in combinations(macros, 2):
    a = outline.microns(first.getBBox())
    b = outline.microns(second.getBBox())
    if overlap(a[1], a[3], b[1], b[3]):
        gap = max(b[0] - a[2], a[0] - b[2])
    elif overlap(a[0], a[2], b[0], b[2]):
        gap = max(b[1] - a[3], a[1] - b[3])
    else:
        continue
    if gap < CHANNEL:
        problems.append(f"{first.getName()} and {second.getName()} are {gap:.2f} um apart")
check(f"channels between facing macros are at least {CHANNEL:g} um", problems)

halo = float(flow["MACRO_HALO"])
core = outline.core
edges = list(zip(core, core[1:] + core[:1]))
problems = []
for inst in macros:
    box = inst.getBBox()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    upright = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    level = [(a[1], min(a[0], b[0]), max(a[0], b[0])) for a, b in edges if a[1] == b[1]]
    gaps = {
        "west": min((x1 - x for x, low, high in upright if x <= x1 and overlap(low, high, y1, y2)), default=None),
        "east": min((x - x2 for x, low, high in upright if x >= x2 and overlap(low, high, y1, y2)), default=None),
    }
    for side, gap in gaps.items():
        if gap is None:
            problems.append(f"{inst.getName()} has no core edge to its {side}")
        elif halo < outline.um(gap) < CHANNEL:
            problems.append(f"{inst.getName()} is {outline.um(gap):.2f} um from the core edge to its {side}")
check(f"macro sides face the west and east core edges flush (within the {halo:g} um halo) or {CHANNEL:g} um away",
      problems)

check(f"no row beside a macro is shorter than {TAP_REACH:g} um",
      [f"{row.getName()} {outline.microns(row.getBBox())}" for row in placed.getRows()
       if (row.getBBox().xMax() - row.getBBox().xMin()) / outline.unit < TAP_REACH])

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
top_layer = tech.findLayer(flow["MAX_ROUTING_LAYER"])
problems = [] if top_layer.getName() == "met4" else [f"MAX_ROUTING_LAYER is {top_layer.getName()}"]
top_level = top_layer.getRoutingLevel()
supply_level = tech.findLayer(SUPPLY_LAYER).getRoutingLevel()
for bterm in placed.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            limit = supply_level if bterm.getSigType() in ("POWER", "GROUND") else top_level
            if layer is not None and layer.getRoutingLevel() > limit:
                problems.append(f"pin {bterm.getName()} on {layer.getName()}")
for net in placed.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    for layer, shape in wire_shapes(wire):
        if layer is not None and layer.getRoutingLevel() > top_level:
            problems.append(f"net {net.getName()} on {layer.getName()}")
            break
check("signals stay on met1 to met4 and supplies on met5 at most", problems)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
flops = [inst for inst in placed.getInsts() if re.match(r"sky130_fd_sc_hd__s?e?df", inst.getMaster().getName())]
check("every flip-flop is a scan flip-flop",
      [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in flops
       if not re.match(r"sky130_fd_sc_hd__se?df", inst.getMaster().getName())])

scan_flops = [inst for inst in flops if inst.getMaster().findMTerm("SCD") is not None]
clock_of = {}


def clock_port(net):
    """Input port behind a clock net, through buffers, inverters and clock gates."""
    path = []
    port = None
    while port is None:
        if net.getName() in clock_of:
            port = clock_of[net.getName()]
            break
        path.append(net.getName())
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            port = inputs[0]
            break
        driver = net.getFirstOutput()
        cell = driver.getInst().getMaster().getName() if driver is not None else "no driver"
        if re.match(BUFFER_CELL, cell):
            net = driver.getInst().findITerm("A").getNet()
        elif cell.startswith("sky130_fd_sc_hd__sdlclkp"):
            net = driver.getInst().findITerm("CLK").getNet()
        else:
            net = None
        if net is None:
            port = f"no port ({cell})"
    for name in path:
        clock_of[name] = port
    return port


def reached(net):
    """Scan flip-flops and scan outputs that a net reaches through buffers and inverters."""
    found_flops, found_ports = [], []
    pending, seen = [net], {net.getName()}
    while pending:
        net = pending.pop()
        found_ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                found_flops.append(inst)
            elif pin == "A" and re.match(BUFFER_CELL, inst.getMaster().getName()):
                for output in inst.getITerms():
                    after = output.getNet() if output.isOutputSignal() else None
                    if after is not None and after.getName() not in seen:
                        seen.add(after.getName())
                        pending.append(after)
    return found_flops, found_ports


first_stages = []
for mod_inst in placed.getModInsts():
    module = mod_inst.getMaster().getName()
    if module.startswith("sync_bit"):
        first_stages.append(mod_inst.getHierarchicalName() + "/meta$")
    elif module.startswith("reset_sync"):
        first_stages.append(mod_inst.getHierarchicalName() + "/stage\\[0\\]$")

chains = {}
problems = []
for index in range(SCAN_CHAINS):
    scan_in = placed.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        problems.append(f"scan_in[{index}] is missing or open")
        continue
    members = []
    names = set()
    net = scan_in.getNet()
    while True:
        found_flops, found_ports = reached(net)
        if found_ports == [f"scan_out[{index}]"] and not found_flops:
            chains[index] = members
            break
        if len(found_flops) != 1 or found_ports or found_flops[0].getName() in names:
            where = members[-1].getName() if members else f"scan_in[{index}]"
            reach = [inst.getName() for inst in found_flops] + found_ports
            problems.append(f"chain {index} forks, loops or stops after {where}: it reaches {reach or 'nothing'}")
            break
        members.append(found_flops[0])
        names.add(found_flops[0].getName())
        net = found_flops[0].findITerm("Q").getNet()
        if net is None:
            problems.append(f"chain {index} stops at {members[-1].getName()}, whose Q is open")
            break
check(f"{SCAN_CHAINS} scan chains run from scan_in[i] to scan_out[i]", problems)

problems = []
for index, members in chains.items():
    wanted = "clk_reg" if index == 0 else "clk_core"
    nets = [inst.findITerm("CLK").getNet() for inst in members]
    clocks = {clock_port(net) if net is not None else "no clock" for net in nets}
    if clocks != {wanted}:
        problems.append(f"chain {index} of {len(members)} flip-flops is clocked from {sorted(clocks)}, not {wanted}")
    else:
        print(f"      chain {index}: {len(members)} flip-flops on {wanted}")
check("scan chain 0 is on clk_reg and chains 1 to 7 on clk_core", problems)

on_chains = {inst.getName() for members in chains.values() for inst in members}
check("every scan flip-flop is on a chain",
      [inst.getName() for inst in scan_flops if inst.getName() not in on_chains])

problems = [] if first_stages else ["no sync_bit or reset_sync instance in the design hierarchy"]
for index, members in chains.items():
    last = members[-1].getName() if members else ""
    if any(last.startswith(prefix) for prefix in first_stages):
        problems.append(f"chain {index} ends on {last}")
check("no scan chain ends on a synchronizer's first stage", problems)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if failures:
    print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks above")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
