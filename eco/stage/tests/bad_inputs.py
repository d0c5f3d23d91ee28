import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d)(?: TAPER)? \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")


def layer_widths(lef):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(lef).read(), re.S | re.M):
        found = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if found:
            widths[name] = round(float(found.group(1)) * 1000)
    return widths


# the line numbers of each net's entry in the NETS section
def net_entries(lines):
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if inside:
            found = re.match(r"\s+- (\S+)", line)
            if found:
                name = found.group(1)
            if name:
                entries.setdefault(name, []).append(number)
    return entries


def insert_wire(lines, entries, net, text):
    for number in entries[net]:
        if "+ ROUTED" in lines[number]:
            lines.insert(number + 1, f"      NEW {text}\n")
            return
    raise SystemExit(f"bad_inputs: net {net} has no routed wiring")


# one cell moved by a site and one wire added on M8
def grid_and_cell(arguments):
    lines = open(arguments.input).readlines()
    entries = net_entries(lines)
    moved = None
    for number, line in enumerate(lines):
        found = re.match(r"(\s+- (\S+) (\S+) .*\+ PLACED \( )(\d+) (\d+)( \) \S+ ;.*)", line)
        if found and not found.group(2).startswith(("FILLER", "TAP")):
            lines[number] = f"{found.group(1)}{int(found.group(4)) + 54} {found.group(5)}{found.group(6)}\n"
            moved = found.group(2)
            break
    net = next(name for name, numbers in entries.items() if any("+ ROUTED" in lines[n] for n in numbers))
    insert_wire(lines, entries, net, "M8 ( 20000 20000 ) ( 21000 * )")
    open(arguments.output, "w").writelines(lines)
    print(f"bad_inputs: {moved} moved by 54 nm, an M8 wire added to {net}")


# the same two faults in a stream: a box on M8 (80/0) and one cell moved by a site
def stream(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        if not master.startswith(("VIA_", "FILLER", "TAPCELL", "DECAP")):
            instance.transform(db.Trans(round(0.054 / layout.dbu), 0))
            break
    top.shapes(layout.layer(80, 0)).insert(db.Box(round(20 / layout.dbu), round(20 / layout.dbu),
                                                 round(21 / layout.dbu), round(20.1 / layout.dbu)))
    layout.write(arguments.output)
    print(f"bad_inputs: a {master} moved by 54 nm, a box added on 80/0")


# a piece of a changed net 10 nm beside the longest straight wire of a clock root
def near_clock(arguments):
    widths = layer_widths(arguments.lef)
    lines = open(arguments.input).readlines()
    entries = net_entries(lines)
    best = None
    for name, numbers in entries.items():
        if not name.startswith("clknet_0_"):
            continue
        for number in numbers:
            for layer, x1, y1, x2, y2 in SEGMENT.findall(lines[number]):
                if layer not in ("M3", "M4", "M5"):
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                if best is None or length > best[0]:
                    best = (length, name, layer, int(x1), int(y1), int(x2), int(y2))
    length, clock, layer, x1, y1, x2, y2 = best
    offset = widths[layer] + arguments.gap
    if x1 == x2:
        middle = (y1 + y2) // 2
        wire = f"{layer} ( {x1 + offset} {middle - 100} ) ( * {middle + 100} )"
    else:
        middle = (x1 + x2) // 2
        wire = f"{layer} ( {middle - 100} {y1 + offset} ) ( {middle + 100} * )"
    insert_wire(lines, entries, arguments.net, wire)
    open(arguments.output, "w").writelines(lines)
    print(f"bad_inputs: {arguments.net} gets {wire}, {arguments.gap} nm from {clock} ({length} nm long on {layer})")


# one routed slack through a changed net lowered
def slack(arguments):
    text = open(arguments.input).read()
    pattern = re.compile(rf"^(timing: net {re.escape(arguments.net)} slow max )(-?[\d.]+)", re.M)
    if not pattern.search(text):
        raise SystemExit(f"bad_inputs: no slow setup slack of {arguments.net}")
    text = pattern.sub(lambda found: f"{found.group(1)}{float(found.group(2)) - arguments.drop:.1f}", text, count=1)
    open(arguments.output, "w").write(text)
    print(f"bad_inputs: setup slack of {arguments.net} lowered by {arguments.drop} ps")


def main():
    parser = argparse.ArgumentParser(description="bad copies of the ECO's results")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("grid_and_cell")
    command.add_argument("input")
    command.add_argument("output")
    command = commands.add_parser("stream")
    command.add_argument("input")
    command.add_argument("output")
    command = commands.add_parser("near_clock")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--net", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--gap", type=int, default=10)
    command = commands.add_parser("slack")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--net", required=True)
    command.add_argument("--drop", type=float, default=100.0)
    arguments = parser.parse_args()
    {"grid_and_cell": grid_and_cell, "stream": stream, "near_clock": near_clock, "slack": slack}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
