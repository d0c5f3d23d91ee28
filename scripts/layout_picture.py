#!/usr/bin/env python3
"""Layout picture of a placed or routed database, drawn by KLayout from OpenROAD's DEF.

    $PYTHON_EXE scripts/layout_picture.py DATABASE.odb PICTURE.png [--width 1000]
        [--congestion CONGESTION.rpt]

With --congestion, the global router's report (markers of overflowed gcells) is drawn over the layout.
"""

import argparse
import os
import subprocess
import sys
import tempfile

try:
    import pya as db
    import pya as lay
except ImportError:
    from klayout import db, lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x128.lef",
]

# wire colours, lower metals in cool colours
WIRE_COLOURS = {
    "M1": 0x4060ff,
    "M2": 0x30a0ff,
    "M3": 0x20c080,
    "M4": 0xa0c020,
    "M5": 0xffb000,
    "M6": 0xff6000,
    "M7": 0xe02060,
    "M8": 0xa040c0,
    "M9": 0x8080a0,
}


def write_def(database, folder):
    def_file = os.path.join(folder, "layout.def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n")
        handle.write(f"write_def {{{def_file}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(def_file):
        sys.exit(f"layout_picture: openroad could not write the DEF of {database}\n{result.stdout[-2000:]}")
    return def_file


def read_layout(def_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(LEF_DIR, name) for name in LEFS]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_special_routing = False
    config.produce_regular_routing = True
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_labels = False
    config.produce_lef_labels = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)

    # die and macro outlines apart from the cells'
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    die = layout.layer(db.LayerInfo("DIE"))
    macro = layout.layer(db.LayerInfo("MACRO"))
    for cell in layout.each_cell():
        if cell.cell_index() == layout.top_cell().cell_index():
            cell.move(outline, die)
        elif cell.name.startswith("fake"):
            cell.move(outline, macro)
    return layout


def congestion_markers(layout, report):
    """Overflow boxes from the global router's congestion report, as a layer of their own."""
    layer = layout.layer(db.LayerInfo("CONGESTION"))
    top = layout.top_cell()
    scale = layout.dbu
    count = 0
    with open(report) as handle:
        for line in handle:
            # the router's report lists each overflowed gcell's box in microns
            if "bbox" not in line.lower():
                continue
            numbers = [float(word) for word in line.replace("(", " ").replace(")", " ")
                       .replace(",", " ").replace("=", " ").split() if _is_number(word)]
            if len(numbers) < 4:
                continue
            x1, y1, x2, y2 = numbers[-4:]
            top.shapes(layer).insert(db.DBox(x1, y1, x2, y2).to_itype(scale))
            count += 1
    return count


def _is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def layer_style(info):
    name = info.name or ""
    base = name.split(".")[0]
    if name == "DIE":
        return dict(frame=0x000000, fill=0xffffff, dither=1, width=2)
    if name == "MACRO":
        return dict(frame=0x000000, fill=0x404060, dither=0, width=1)
    if name == "OUTLINE":
        return dict(frame=0x60a060, fill=0x90c890, dither=0, width=0)
    if name == "CONGESTION":
        return dict(frame=0xff0000, fill=0xff0000, dither=0, width=1)
    if name == "PLACEMENT_BLK":
        return dict(frame=0x808080, fill=0x808080, dither=5, width=1)
    if "OBS" in name or "PIN" in name:
        return None
    if base in WIRE_COLOURS:
        colour = WIRE_COLOURS[base]
        return dict(frame=colour, fill=colour, dither=0, width=0)
    return None


def draw(layout, picture, width, title):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    order = sorted(layout.layer_indexes(), key=lambda i: _draw_order(layout.get_info(i)))
    for layer in order:
        info = layout.get_info(layer)
        style = layer_style(info)
        if style is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source_cellview = index
        properties.source_layer_index = layer
        properties.frame_color = style["frame"]
        properties.fill_color = style["fill"]
        properties.dither_pattern = style["dither"]
        properties.width = style["width"]
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"layout_picture {title}: {picture} ({width} x {height} px, {os.path.getsize(picture) // 1024} KB)")


def _draw_order(info):
    name = info.name or ""
    base = name.split(".")[0]
    if name == "DIE":
        return 0
    if name == "PLACEMENT_BLK":
        return 1
    if name == "OUTLINE":
        return 2
    if name == "MACRO":
        return 3
    if name == "CONGESTION":
        return 100
    if base.startswith("M") and base[1:].isdigit():
        return 10 + int(base[1:])
    return 50


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--congestion")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.database):
        sys.exit(f"layout_picture: no database {arguments.database}")
    with tempfile.TemporaryDirectory(prefix="layout_picture_") as folder:
        def_file = write_def(arguments.database, folder)
        layout = read_layout(def_file)
    if arguments.congestion:
        count = congestion_markers(layout, arguments.congestion)
        print(f"layout_picture: {count} congestion markers from {arguments.congestion}")
    draw(layout, arguments.picture, arguments.width, os.path.basename(arguments.database))


if __name__ == "__main__":
    main()
