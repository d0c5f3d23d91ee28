import argparse
import collections
import glob
import os
import re
import sys
import time

import klayout.db as db

GRID_LAYERS = ("M8", "M9")


def say(text):
    print(f"compare_layers: {text}", flush=True)


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x128.lef")]
    missing = [path for path in files if not glob.glob(path)]
    if missing:
        raise SystemExit(f"compare_layers: FAIL missing LEF {missing[0]}")
    return files


def load(path, lefs):
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        # LEFs by absolute path: a DEF read from another folder otherwise loses its vias
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.paths_relative_to_cwd = True
        config.produce_fills = True
        config.produce_pins = True
        config.produce_lef_pins = True
        config.produce_obstructions = True
        config.produce_labels = False
        config.produce_lef_labels = False
        config.produce_cell_outlines = False
        config.produce_regions = False
        config.produce_placement_blockages = False
        config.instance_property_name = "instance"
        options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


# the NETS and SPECIALNETS entries of a DEF: {name: (pins, wiring)}, with
# the wiring as its text from the first ROUTED, FIXED or COVER on
def def_nets(path):
    entries = {}
    section = None
    text = []
    for line in open(path):
        word = line.split()[0] if line.split() else ""
        if word in ("NETS", "SPECIALNETS") and section is None:
            section = word
            continue
        if section and word == "END":
            section = None
            continue
        if section:
            text.append(line)
    joined = " ".join(" ".join(text).split())
    for entry in joined.split(" ;"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        tokens = entry[2:].split()
        name = tokens[0]
        body = " ".join(tokens[1:])
        cut = min([body.find(f"+ {word}") for word in ("ROUTED", "FIXED", "COVER") if f"+ {word}" in body] or [len(body)])
        wiring = body[cut:]
        pins = " ".join(sorted(re.findall(r"\( \S+ \S+ \)", body[:cut]))) + re.sub(r"\( \S+ \S+ \)", "", body[:cut])
        previous = entries.get(name, ("", ""))
        entries[name] = (previous[0] + pins, previous[1] + wiring)
    return entries


def shape_key(shape, trans):
    if shape.is_text():
        return "text " + str(shape.text.transformed(trans))
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return str(shape.polygon.transformed(trans))
    return None


# GDS layer numbers by name, from the lefdef layer map of a KLayout technology
def layer_names(path):
    text = open(path).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise SystemExit(f"compare_layers: FAIL no lefdef layer map in {path}")
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([^':]+) : (\d+)/(\d+)'", found.group(1))}


# every wire, via, pin and fill shape on each layer, as a count of its
# polygon's canonical text, with vias flattened; placed cells by instance
# name, master and place (DEF), or, where the stream has no instance names
# (GDS), as a count of master and place
def contents(layout, numbers):
    top = layout.top_cell()
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names[index] = info.name or numbers.get((info.layer, info.datatype)) or f"{info.layer}/{info.datatype}"
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            key = shape_key(shape, db.ICplxTrans())
            if key is not None:
                shapes[names[index]][key] += 1
    cells = {}
    placed = collections.Counter()
    flat = {}
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        name = instance.property("instance")
        if name is not None:
            cells[name] = (master, str(instance.trans))
            continue
        if not master.startswith("VIA_"):
            for trans in instance.cell_inst.each_cplx_trans():
                placed[(master, str(trans))] += 1
            continue
        if instance.cell_index not in flat:
            flat[instance.cell_index] = []
            for index in layout.layer_indexes():
                iterator = layout.cell(instance.cell_index).begin_shapes_rec(index)
                while not iterator.at_end():
                    shape = iterator.shape()
                    if shape.is_text():
                        flat[instance.cell_index].append((index, shape.text.transformed(iterator.trans())))
                    elif shape_key(shape, iterator.trans()) is not None:
                        flat[instance.cell_index].append((index, shape.polygon.transformed(iterator.trans())))
                    iterator.next()
        for trans in instance.cell_inst.each_cplx_trans():
            for index, item in flat[instance.cell_index]:
                key = str(item.transformed(trans))
                if isinstance(item, db.Text):
                    key = "text " + key
                shapes[names[index]][key] += 1
    return shapes, cells, placed


def main():
    parser = argparse.ArgumentParser(description="per-layer shape comparison of two layouts (DEF or GDS)")
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--lef", action="append", help="LEF files for DEF input (default: the platform's)")
    parser.add_argument("--nets", help="file of the nets that may change, one a line (DEF input)")
    parser.add_argument("--tech", help="KLayout technology whose layer map names the GDS layers")
    arguments = parser.parse_args()
    lefs = arguments.lef or platform_lefs()
    numbers = layer_names(arguments.tech) if arguments.tech else {}

    started = time.time()
    start_layout = load(arguments.start, lefs)
    patched_layout = load(arguments.patched, lefs)
    say(f"{arguments.start} against {arguments.patched}, read in {time.time() - started:.0f} s")
    say(f"cell definitions: {start_layout.cells()} in the start, {patched_layout.cells()} patched; "
        f"layers: {len(start_layout.layer_indexes())} and {len(patched_layout.layer_indexes())}")
    start_shapes, start_cells, start_placed = contents(start_layout, numbers)
    patched_shapes, patched_cells, patched_placed = contents(patched_layout, numbers)

    print(f"{'layer':<12} {'start':>9} {'patched':>9} {'added':>7} {'removed':>7}")
    changed = []
    for layer in sorted(set(start_shapes) | set(patched_shapes)):
        before = start_shapes.get(layer, collections.Counter())
        after = patched_shapes.get(layer, collections.Counter())
        added = sum((after - before).values())
        removed = sum((before - after).values())
        if added or removed:
            changed.append(layer)
        print(f"{layer:<12} {sum(before.values()):>9} {sum(after.values()):>9} {added:>7} {removed:>7}")

    moved = [name for name in start_cells if name in patched_cells and start_cells[name] != patched_cells[name]]
    removed_cells = [name for name in start_cells if name not in patched_cells]
    added_cells = [name for name in patched_cells if name not in start_cells]
    faults = []
    if start_cells or patched_cells:
        say(f"cells: {len(start_cells)} in the start, {len(patched_cells)} patched; "
            f"{len(moved)} moved or changed, {len(added_cells)} added, {len(removed_cells)} removed")
        if moved or added_cells or removed_cells:
            faults.append("placed cells differ (" + ", ".join((moved + added_cells + removed_cells)[:5]) + ")")
    if start_placed or patched_placed:
        added_places = sum((patched_placed - start_placed).values())
        removed_places = sum((start_placed - patched_placed).values())
        say(f"placed cells by master and place: {sum(start_placed.values())} in the start, "
            f"{sum(patched_placed.values())} patched; {added_places} new places, {removed_places} lost")
        if added_places or removed_places:
            example = sorted(patched_placed - start_placed) + sorted(start_placed - patched_placed)
            faults.append(f"placed cells differ ({', '.join(f'{master} at {trans}' for master, trans in example[:3])})")
    if start_layout.cells() != patched_layout.cells():
        say(f"note: the number of cell definitions differs ({start_layout.cells()} and {patched_layout.cells()}), "
            "which new via definitions explain")
    bases = sorted({layer.split(".")[0] for layer in changed})
    say(f"changed {' '.join(bases) if bases else 'none'}")

    # nets whose wiring or pins differ in the DEF text, which must be the patched ones
    if arguments.start.endswith(".def") and arguments.patched.endswith(".def"):
        start_wiring = def_nets(arguments.start)
        patched_wiring = def_nets(arguments.patched)
        rewired = sorted(net for net in set(start_wiring) | set(patched_wiring)
                         if start_wiring.get(net, (None, None))[1] != patched_wiring.get(net, (None, None))[1])
        repinned = sorted(net for net in set(start_wiring) | set(patched_wiring)
                          if start_wiring.get(net, (None, None))[0] != patched_wiring.get(net, (None, None))[0])
        say(f"nets with new wiring: {len(rewired)} ({', '.join(rewired)})")
        say(f"nets with new pins: {len(repinned)} ({', '.join(repinned)})")
        if arguments.nets:
            allowed = {line.strip() for line in open(arguments.nets) if line.strip()}
            others = [net for net in set(rewired) | set(repinned) if net not in allowed]
            if others:
                faults.append(f"nets outside the patch differ: {', '.join(sorted(others)[:5])}")
    grid = [layer for layer in changed if layer.split(".")[0] in GRID_LAYERS]
    if grid:
        faults.append(f"power grid layers changed: {', '.join(grid)}")
    else:
        say("power grid layers M8 and M9: unchanged")
    for fault in faults:
        say(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
