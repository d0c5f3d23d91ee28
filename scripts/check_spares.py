import collections
import math
import os
import re
import sys

import odb

CELLS = {
    "inv_0": "INVx2", "inv_1": "INVx2", "nand2_0": "NAND2xp5", "nand2_1": "NAND2xp5",
    "nor2_0": "NOR2xp33", "nor2_1": "NOR2xp33", "aoi21": "AOI21xp5", "oai21": "OAI21xp5",
    "oa21": "OA21x2", "ao21": "AO21x1", "aoi22": "AOI22xp5", "xor2": "XOR2xp5", "buf": "BUFx4",
    "flop": "SDFHx1", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
LIBRARY = "_ASAP7_75t_L"
TIES = {"tielo": "L", "tiehi": "H"}
UNITS = ["apb", "cdc", "counters", "ingress", "flush"]
COVERAGE_UM = 20.0
UNIT_REACH_UM = 10.0
NAME = re.compile(r"spare_(\d\d)_(\w+)$")


class Undecided(Exception):
    pass


def say(text):
    print(f"check_spares: {text}")


def examples(items, shown=3):
    items = sorted(items)
    text = ", ".join(items[:shown])
    return text + (f" and {len(items) - shown} more" if len(items) > shown else "")


def signal_pins(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == io_type and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def parse_arguments(arguments):
    if len(arguments) not in (1, 3) or (len(arguments) == 3 and arguments[1] != "--used"):
        raise Undecided(f"usage: check_spares.py DB.odb [--used NAME,NAME], not {' '.join(arguments)}")
    used = set()
    if len(arguments) == 3:
        used = {name.strip() for name in arguments[2].split(",") if name.strip()}
    return arguments[0], used


def load(path):
    if not os.path.isfile(path):
        raise Undecided(f"cannot read database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise Undecided(f"{path} holds no block")
    return block


# the lower envelope of the islands' |x - xi| + |y - yi| along one row; between
# two neighbours on the envelope the distance peaks once, so the worst site is a
# row end or one of the two sites either side of a peak
def row_worst(row, centres):
    if row.getDirection() != "HORIZONTAL":
        raise Undecided(f"row {row.getName()} is {row.getDirection()}, not horizontal")
    box = row.getBBox()
    pitch = row.getSpacing()
    count = row.getSiteCount()
    first = box.xMin() + row.getSite().getWidth() / 2
    y = (box.yMin() + box.yMax()) / 2

    envelope = []
    for x, offset in sorted((xi, abs(y - yi)) for xi, yi, _ in centres):
        if envelope and envelope[-1][1] + x - envelope[-1][0] <= offset:
            continue
        while envelope and offset + x - envelope[-1][0] <= envelope[-1][1]:
            envelope.pop()
        envelope.append((x, offset))

    sites = {0, count - 1}
    for (x1, offset1), (x2, offset2) in zip(envelope, envelope[1:]):
        below = math.floor(((x1 + x2 + offset2 - offset1) / 2 - first) / pitch)
        sites.update(site for site in (below, below + 1) if 0 <= site < count)

    worst = None
    for site in sites:
        x = first + site * pitch
        distance, index = min((abs(x - xi) + abs(y - yi), index) for xi, yi, index in centres)
        if worst is None or distance > worst[0]:
            worst = (distance, x, y, site, index)
    return worst


def check(path, used, faults):
    block = load(path)
    dbu = block.getDbUnitsPerMicron()

    # spares by island
    islands = collections.defaultdict(dict)
    unparsable = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if match is None or match.group(2) not in CELLS:
            unparsable.append(name)
            continue
        islands[match.group(1)][match.group(2)] = inst
    if unparsable:
        faults.append(f"names not of the form spare_<II>_<cell>: {len(unparsable)} ({examples(unparsable)})")
    if not islands:
        raise Undecided(f"no spare cells (spare_<II>_<cell>) in {path}")
    spares = {inst.getName(): (index, cell, inst) for index, cells in islands.items() for cell, inst in cells.items()}
    unknown = used - set(spares)
    if unknown:
        faults.append(f"--used names no spare: {examples(unknown)}")

    last = max(int(index) for index in islands)
    missing = [f"{index:02d}" for index in range(last + 1) if f"{index:02d}" not in islands]
    say(f"{len(islands)} islands (00 to {last:02d}), {len(spares)} spare cells, {len(used & set(spares))} used")
    if missing:
        faults.append(f"island {', '.join(missing)} missing from 00 to {last:02d}")
    short = {index: sorted(set(CELLS) - set(cells)) for index, cells in islands.items() if len(cells) < len(CELLS)}
    for index, cells in sorted(short.items()):
        faults.append(f"island {index} lacks {' '.join(cells)}")

    # masters
    masters = collections.Counter(inst.getMaster().getName() for _, _, inst in spares.values())
    say("cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    wrong = [f"{name} is {inst.getMaster().getName()}, not {CELLS[cell]}{LIBRARY}"
             for name, (_, cell, inst) in spares.items() if inst.getMaster().getName() != CELLS[cell] + LIBRARY]
    if wrong:
        faults.append(f"spares of the wrong master: {len(wrong)} ({examples(wrong)})")

    # placement
    core = block.getCoreArea()
    unplaced = [name for name, (_, _, inst) in spares.items() if inst.getPlacementStatus() not in ("PLACED", "FIXED")]
    outside = []
    for name, (_, _, inst) in spares.items():
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(name)
    say(f"placement: {len(spares) - len(unplaced)} placed or fixed, {len(spares) - len(outside)} inside the core")
    if unplaced:
        faults.append(f"spares not placed: {len(unplaced)} ({examples(unplaced)})")
    if outside:
        faults.append(f"spares outside the core: {len(outside)} ({examples(outside)})")

    # ties
    on_ties = 0
    open_inputs = []
    off_ties = []
    tie_leaks = []
    for index, cells in sorted(islands.items()):
        members = {inst.getId() for inst in cells.values()}
        ties = {}
        for cell, pin in TIES.items():
            if cell in cells:
                net = cells[cell].findITerm(pin).getNet()
                if net is not None:
                    ties[net.getName()] = (cell, net)
        for cell, inst in cells.items():
            if cell in TIES or inst.getName() in used:
                continue
            for iterm in signal_pins(inst, "INPUT"):
                net = iterm.getNet()
                if net is None:
                    open_inputs.append(pin_name(iterm))
                elif net.getName() not in ties:
                    off_ties.append(f"{pin_name(iterm)} on {net.getName()}")
                else:
                    on_ties += 1
        for cell, net in ties.values():
            if cells[cell].getName() in used:
                continue
            for iterm in net.getITerms():
                if iterm.getInst().getId() not in members or (iterm.getInst().getId() != cells[cell].getId()
                                                              and iterm.getMTerm().getIoType() == "OUTPUT"):
                    tie_leaks.append(f"{net.getName()} of island {index} at {pin_name(iterm)}")
            for bterm in net.getBTerms():
                tie_leaks.append(f"{net.getName()} of island {index} at port {bterm.getName()}")
    say(f"ties: {on_ties} spare inputs on their island's tie nets, {len(open_inputs)} open, {len(off_ties)} on other nets, "
        f"{len(tie_leaks)} tie net pins outside their island")
    if open_inputs:
        faults.append(f"spare inputs open: {len(open_inputs)} ({examples(open_inputs)})")
    if off_ties:
        faults.append(f"spare inputs off their island's tie nets: {len(off_ties)} ({examples(off_ties)})")
    if tie_leaks:
        faults.append(f"tie net pins outside their island: {len(tie_leaks)} ({examples(tie_leaks)})")

    # open outputs
    outputs = 0
    wired = []
    for name, (_, cell, inst) in spares.items():
        if cell in TIES or name in used:
            continue
        for iterm in signal_pins(inst, "OUTPUT"):
            outputs += 1
            if iterm.getNet() is not None:
                wired.append(f"{pin_name(iterm)} on {iterm.getNet().getName()}")
    say(f"open outputs: {outputs - len(wired)} of {outputs} unused spare outputs have no net")
    if wired:
        faults.append(f"unused spare outputs with a net: {len(wired)} ({examples(wired)})")

    # dont_touch
    untouched = [name for name, (_, cell, inst) in spares.items()
                 if cell != "flop" and name not in used and not inst.isDoNotTouch()]
    touched_flops = [name for name, (_, cell, inst) in spares.items() if cell == "flop" and inst.isDoNotTouch()]
    gates = sum(1 for name, (_, cell, _) in spares.items() if cell != "flop" and name not in used)
    flops = sum(1 for _, cell, _ in spares.values() if cell == "flop")
    say(f"dont_touch: set on {gates - len(untouched)} of {gates} unused gates and tie cells, "
        f"clear on {flops - len(touched_flops)} of {flops} flops")
    if untouched:
        faults.append(f"dont_touch not set: {len(untouched)} ({examples(untouched)})")
    if touched_flops:
        faults.append(f"dont_touch set on spare flops: {len(touched_flops)} ({examples(touched_flops)})")

    # coverage of every row site
    centres = []
    for index, cells in sorted(islands.items()):
        points = [centre(inst) for inst in cells.values()]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), index))
    rows = list(block.getRows())
    if not rows:
        raise Undecided(f"no rows in {path}")
    worst = None
    sites = 0
    for row in rows:
        if row.getSiteCount() == 0:
            continue
        sites += row.getSiteCount()
        distance, x, y, site, index = row_worst(row, centres)
        if worst is None or distance > worst[0]:
            worst = (distance, x, y, row.getName(), site, index)
    distance, x, y, row_name, site, index = worst
    distance, x, y = distance / dbu, x / dbu, y / dbu
    say(f"coverage: worst of {sites} row sites {distance:.3f} um from island {index}, at ({x:.3f}, {y:.3f}) um "
        f"({row_name} site {site}), limit {COVERAGE_UM:.0f} um")
    if distance > COVERAGE_UM:
        faults.append(f"coverage {distance:.3f} um at ({x:.3f}, {y:.3f}) um in {row_name}, over {COVERAGE_UM:.0f} um")

    # control units
    cells_by_unit = {unit: [] for unit in UNITS}
    for inst in block.getInsts():
        unit = inst.getName().split("/", 1)[0]
        if unit in cells_by_unit and "/" in inst.getName() and inst.getMaster().isCore():
            cells_by_unit[unit].append(inst)
    for unit, insts in cells_by_unit.items():
        if not insts:
            faults.append(f"unit {unit} has no standard cells")
            say(f"unit {unit}: no standard cells named {unit}/")
            continue
        area = 0
        x_sum = 0.0
        y_sum = 0.0
        for inst in insts:
            size = inst.getMaster().getWidth() * inst.getMaster().getHeight()
            x, y = centre(inst)
            area += size
            x_sum += size * x
            y_sum += size * y
        x = x_sum / area
        y = y_sum / area
        distance, index = min((abs(x - xi) + abs(y - yi), index) for xi, yi, index in centres)
        distance /= dbu
        say(f"unit {unit}: centroid of {len(insts)} cells at ({x / dbu:.3f}, {y / dbu:.3f}) um, island {index} "
            f"at {distance:.3f} um, limit {UNIT_REACH_UM:.0f} um")
        if distance > UNIT_REACH_UM:
            faults.append(f"unit {unit} {distance:.3f} um from its nearest island {index}, over {UNIT_REACH_UM:.0f} um")


def main():
    faults = []
    try:
        path, used = parse_arguments(sys.argv[1:])
        check(path, used, faults)
    except Undecided as problem:
        faults.append(str(problem))
    except Exception as problem:
        faults.append(f"could not decide: {type(problem).__name__}: {problem}")
    if faults:
        say("FAIL " + "; ".join(faults))
        sys.exit(1)
    say("PASS")
    sys.exit(0)


main()
