#!/usr/bin/env python3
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
    spare_file = os.path.join(folder, "spares.txt")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n")
        handle.write(f"write_def {{{def_file}}}\n")
        # the spare cells' boxes, in microns, for the island marks
        handle.write(f"set out [open {{{spare_file}}} w]\n"
                     "set dbu [[ord::get_db_block] getDbUnitsPerMicron]\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "    if {[string match spare_* [$inst getName]]} {\n"
                     "        set box [$inst getBBox]\n"
                     "        puts $out [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
                     " [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]\n"
                     "    }\n"
                     "}\n"
                     "close $out\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(def_file):
        sys.exit(f"layout_picture: openroad could not write the DEF of {database}\n{result.stdout[-2000:]}")
    return def_file


# each spare island as one box around its cells, widened to 3 um so that it
# shows at the picture's scale
def mark_spares(layout, spare_file):
    islands = {}
    with open(spare_file) as handle:
        for line in handle:
            name, x1, y1, x2, y2 = line.split()
            island = name.split("_")[1]
            box = db.DBox(float(x1), float(y1), float(x2), float(y2))
            islands[island] = islands[island] + box if island in islands else box
    layer = layout.layer(db.LayerInfo("SPARES"))
    for box in islands.values():
        centre = box.center()
        half_w = max(box.width(), 3.0) / 2
        half_h = max(box.height(), 3.0) / 2
        layout.top_cell().shapes(layer).insert(
            db.DBox(centre.x - half_w, centre.y - half_h, centre.x + half_w, centre.y + half_h))
    return len(islands)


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


# routing layers: direction and track pitch in um
TRACKS = {"M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
USE_BANDS = [(0.5, "USE50"), (0.7, "USE70"), (0.9, "USE90")]


def guide_usage(layout, guide_file, def_units):
    """Share of the tracks that the global router's guides take in each gcell.

    Each net's guide counts once in every gcell and layer it covers; the share is
    the demand of the horizontal (or vertical) layers over their track count,
    whichever direction is fuller."""
    boxes = []
    with open(guide_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in TRACKS:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not boxes:
        sys.exit(f"layout_picture: no guides in {guide_file}")
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
    scale = 1.0 / gcell
    demand = {}
    for x1, y1, x2, y2, layer in boxes:
        direction = TRACKS[layer][0]
        for i in range(round(x1 * scale), round(x2 * scale)):
            for j in range(round(y1 * scale), round(y2 * scale)):
                key = (i, j, direction)
                demand[key] = demand.get(key, 0) + 1
    gcell_um = gcell / def_units
    capacity = {
        direction: sum(gcell_um / pitch for d, pitch in TRACKS.values() if d == direction)
        for direction in ("H", "V")
    }
    usage = {}
    for (i, j, direction), count in demand.items():
        share = count / capacity[direction]
        usage[(i, j)] = max(usage.get((i, j), 0.0), share)
    top = layout.top_cell()
    counts = {}
    for (i, j), share in usage.items():
        band = None
        for low, name in USE_BANDS:
            if share >= low:
                band = name
        if band:
            layer = layout.layer(db.LayerInfo(band))
            top.shapes(layer).insert(db.DBox(i * gcell_um, j * gcell_um, (i + 1) * gcell_um, (j + 1) * gcell_um))
            counts[band] = counts.get(band, 0) + 1
    return len(usage), max(usage.values()), counts


def layer_style(info):
    name = info.name or ""
    base = name.split(".")[0]
    if name == "DIE":
        return dict(frame=0x000000, fill=0xffffff, dither=1, width=2)
    if name == "MACRO":
        return dict(frame=0x000000, fill=0x404060, dither=0, width=1)
    if name == "OUTLINE":
        return dict(frame=0x60a060, fill=0x90c890, dither=0, width=0)
    if name == "USE50":
        return dict(frame=0xf0e040, fill=0xf0e040, dither=0, width=0)
    if name == "USE70":
        return dict(frame=0xff9000, fill=0xff9000, dither=0, width=0)
    if name == "USE90":
        return dict(frame=0xff0000, fill=0xff0000, dither=0, width=0)
    if name == "PLACEMENT_BLK":
        return dict(frame=0x808080, fill=0x808080, dither=5, width=1)
    if name == "SPARES":
        return dict(frame=0x000000, fill=0xff00ff, dither=0, width=1)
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
    if name.startswith("USE"):
        return 100
    if name == "SPARES":
        return 200
    if base.startswith("M") and base[1:].isdigit():
        return 10 + int(base[1:])
    return 50


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--guides", help="route.guide of the global router, drawn as track use per gcell")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.database):
        sys.exit(f"layout_picture: no database {arguments.database}")
    with tempfile.TemporaryDirectory(prefix="layout_picture_") as folder:
        def_file = write_def(arguments.database, folder)
        layout = read_layout(def_file)
        islands = mark_spares(layout, os.path.join(folder, "spares.txt"))
        with open(def_file) as handle:
            def_units = next(int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))
    if arguments.guides:
        gcells, worst, counts = guide_usage(layout, arguments.guides, def_units)
        bands = ", ".join(f"{counts.get(name, 0)} at {round(100 * low)}% or more" for low, name in USE_BANDS)
        print(f"layout_picture: {gcells} gcells with guides, fullest {100 * worst:.0f}% of its tracks; {bands}")
    draw(layout, arguments.picture, arguments.width,
         f"{os.path.basename(arguments.database)}, {islands} spare islands marked")


if __name__ == "__main__":
    main()
