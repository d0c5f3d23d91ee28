import re
import sys

import odb

floorplan_path, placed_path, config_path = sys.argv[1:4]

settings = {}
for line in open(config_path):
    match = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
    if match:
        settings[match.group(1)] = match.group(2).strip()

misses = []


def check(passed, message):
    print(("ok    " if passed else "MISS  ") + message)
    if not passed:
        misses.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def overlaps(box, area):
    x1, y1, x2, y2 = area
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


# a routed wire's segments and vias as boxes (odb.Rect), from its path points: a
# via, and a patch, is taken at the point it hangs on, without its own extent
def wire_boxes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if previous is not None:
                yield odb.Rect(min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
            else:
                yield odb.Rect(x, y, x, y)
            previous = (x, y)


# utilization at the floorplan over the core less the notch
block = load(floorplan_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
notch = [round(float(value) * dbu) for value in settings["NOTCH_AREA"].split()]
margin = core.xMin() - die.xMin()
core_notch = [notch[0] - margin, notch[1] - margin, core.xMax(), core.yMax()]
core_area = core.dx() * core.dy() - (core_notch[2] - core_notch[0]) * (core_notch[3] - core_notch[1])
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * cell_area / core_area
check(51.0 <= utilization <= 57.0, f"utilization over the notched core at floorplan {utilization:.1f}% (54% planned)")

# the placed design
block = load(placed_path)
insts = list(block.getInsts())
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} not)")

in_notch = [inst.getName() for inst in insts if overlaps(inst.getBBox(), core_notch)]
check(not in_notch, f"no cell in the notch ({len(in_notch)}: {' '.join(in_notch[:5])})")

pins_in_notch = [term.getName() for term in block.getBTerms() for pin in term.getBPins()
                 if any(overlaps(box, notch) for box in pin.getBoxes())]
check(not pins_in_notch, f"no pin in the notch ({len(pins_in_notch)})")

shapes = 0
for net in block.getNets():
    for special in net.getSWires():
        shapes += sum(1 for box in special.getWires() if overlaps(box, notch))
    wire = net.getWire()
    if wire:
        shapes += sum(1 for box in wire_boxes(wire) if overlaps(box, notch))
check(shapes == 0, f"no wire or strap in the notch ({shapes} shapes)")


# pin sides
def side(term):
    box = term.getBBox()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


middle = (die.xMin() + die.xMax()) / 2
wrong = []
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        check(layers == {"M9"}, f"{name} pins on {' '.join(sorted(layers))} (M9 planned)")
        continue
    where = side(term)
    if name.startswith("s_axis_"):
        wanted = where == "west"
    elif name.startswith("m_axis_"):
        wanted = where == "east" and term.getBBox().yMax() <= notch[1]
    elif name in ("clk", "rst_n"):
        wanted = where == "south" and abs(term.getBBox().xCenter() - middle) <= 10 * dbu
    elif name.startswith(("apb_", "scan_")) or name == "pclk":
        wanted = where == "south"
    else:
        wanted = where != "inside"
    if not wanted:
        wrong.append(f"{name} ({where})")
check(not wrong, f"pins on their edges ({len(wrong)} not: {' '.join(wrong[:5])})")

# macro pins facing the logic: banks west, kernel table east
facing = {"fakeregfile_128x64": "west", "fakeram_256x128": "east"}
for inst in insts:
    master = inst.getMaster().getName()
    if master not in facing:
        continue
    box = inst.getBBox()
    centres = [iterm.getBBox().xCenter() for iterm in inst.getITerms()
               if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
    mean = sum(centres) / max(len(centres), 1)
    where = "west" if mean - box.xMin() < box.xMax() - mean else "east"
    check(where == facing[master], f"{inst.getName()} pins face {where} ({inst.getOrient()})")

# scan flops, chains not yet stitched
plain = [inst.getName() for inst in insts if re.match(r"(DFF|DLL|DHL)", inst.getMaster().getName())]
scan = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
check(scan and not plain, f"every flop a scan flop ({len(scan)} scan, {len(plain)} plain)")

# signal routing layers
layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
check(layers[1] == "M7" and layers[0] in ("M1", "M2"), f"signal routing on {layers[0]} to {layers[1]}")
high_pins = [term.getName() for term in block.getBTerms() if term.getSigType() == "SIGNAL"
             for pin in term.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > 7]
check(not high_pins, f"no signal pin above M7 ({len(high_pins)})")

print(f"{len(misses)} misses")
sys.exit(1 if misses else 0)
