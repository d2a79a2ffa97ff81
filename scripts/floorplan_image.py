import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS BY COLOUR
# Each placed cell is drawn as its outline on the layer of its unit, so that
# macros, channels, units and pins show without the wiring.
UNITS = [
    ("lookup ports", r"^g_port", 0xe8a33d),
    ("request crossbar", r"^u_request_xbar", 0x4f9fe0),
    ("bank-to-bank crossbar", r"^u_bank_xbar", 0x9c6ade),
    ("response crossbar", r"^u_response_xbar", 0x4cc38a),
    ("range banks", r"^g_bank", 0x3aa6a6),
    ("walk and maintenance unit", r"^u_walk", 0xe05a5a),
    ("ring", r"^u_ring", 0xf2d24b),
]
OTHER = 0x3a3a3a
MACRO = 0x5b6f91
PIN = 0xffffff


def fail(message):
    print("FAIL image: " + message)
    sys.exit(2)


def sizes(lef_files):
    found = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = (float(words[1]), float(words[3]))
    return found


def main():
    def_file = os.environ.get("IMAGE_DEF", "")
    out_file = os.environ.get("IMAGE_FILE", "")
    lef_files = os.environ.get("IMAGE_LEFS", "").split()
    width = int(os.environ.get("IMAGE_WIDTH", "700"))
    if not os.path.exists(def_file) or not out_file or not lef_files:
        fail("IMAGE_DEF, IMAGE_FILE and IMAGE_LEFS must be given")
    master_size = sizes(lef_files)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ptw")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    pin_layer = layout.layer(22, 0)
    die_layer = layout.layer(23, 0)

    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("no DIEAREA in " + def_file)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    for box in ((x0, y0, x1, y0 + 0.5), (x0, y1 - 0.5, x1, y1), (x0, y0, x0 + 0.5, y1), (x1 - 0.5, y0, x1, y1)):
        top.shapes(die_layer).insert(db.DBox(*box))

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    drawn = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in master_size:
            fail("no size for " + master)
        w, h = master_size[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        if master.startswith("fakeram"):
            layer = macro_layer
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            clean = name.replace("\\", "")
            layer = other_layer
            for index, (_, pattern, _) in enumerate(UNITS):
                if re.match(pattern, clean):
                    layer = layers[index]
                    break
        top.shapes(layer).insert(db.DBox(x, y, x + w, y + h))
        drawn += 1
    if not drawn:
        fail("no placed component in " + def_file)

    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"PLACED \( (-?\d+) (-?\d+) \)", pins):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        top.shapes(pin_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    styles = [(layers[i], UNITS[i][2]) for i in range(len(UNITS))]
    styles += [(other_layer, OTHER), (macro_layer, MACRO), (pin_layer, PIN), (die_layer, PIN)]
    for layer, colour in styles:
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layer
        props.source_cellview = index
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 4, y0 - 4, x1 + 4, y1 + 4))
    height = int(width * (y1 - y0 + 8) / (x1 - x0 + 8))
    view.save_image(out_file, width, height)
    print(f"image: {drawn} cells, {out_file}")


main()
