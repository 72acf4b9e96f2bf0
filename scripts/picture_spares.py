import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from eco_assign import SPARE_NAME

NAME_PROPERTY = 1

# LAYERS OF THE PICTURE
# Cell outlines and the macros' Metal4 blockage as the reader names them, then the marks that the
# script adds, each with its frame and fill colour
CELLS = "OUTLINE"
MACRO_BLOCKAGE = "Metal4.OBS"
SPARE_CELLS = db.LayerInfo(1000, 0, "spare cells")
USED_SPARES = db.LayerInfo(1003, 0, "used spares")
REWIRED_CELLS = db.LayerInfo(1004, 0, "rewired cells")
CHANGED_WIRES = db.LayerInfo(1005, 0, "changed wires")
CLUSTER_FRAMES = db.LayerInfo(1001, 0, "cluster frames")
CLUSTER_NAMES = db.LayerInfo(1002, 0, "cluster names")
COLOURS = {
    CELLS: (0x5a5a5a, 0x3a3a3a),
    MACRO_BLOCKAGE: (0x3060c0, 0x1c3872),
    SPARE_CELLS.name: (0xffd020, 0xffd020),
    CLUSTER_FRAMES.name: (0xff4040, 0xff4040),
    CLUSTER_NAMES.name: (0xffffff, 0xffffff),
}
# An ECO result adds the spares that it uses, the cells whose pins it rewired and the wires of its nets
ECO_COLOURS = {
    CHANGED_WIRES.name: (0x40ff40, 0x40ff40),
    USED_SPARES.name: (0xff40ff, 0xff40ff),
    REWIRED_CELLS.name: (0x40e0ff, 0x40e0ff),
}
NET_PROPERTY = 2


def lef_files(macros):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    files = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    for macro in macros:
        files.append(platform / f"{macro}.lef" if (platform / f"{macro}.lef").exists() else kit / f"{macro}.lef")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SystemExit(f"picture_spares: missing LEF {missing}")
    return [str(path) for path in files]


def read_layout(def_file, macros, wires=False):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files(macros)
    config.read_lef_with_def = False
    # The cell libraries name a FOREIGN layout that is not loaded, so the LEF geometry is taken instead
    config.macro_resolution_mode = 1
    config.produce_routing = wires
    config.produce_net_names = wires
    config.net_property_name = NET_PROPERTY
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_cell_outlines = True
    config.produce_instance_names = True
    config.instance_property_name = NAME_PROPERTY
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def find_layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    sys.exit(f"picture_spares: the layout has no layer {name}")


def main():
    parser = argparse.ArgumentParser(description="Picture of a layout with its spare cell clusters marked and named")
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--macros", nargs="+", required=True, help="macro names, whose LEF is read")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--clusters", type=int, default=32, help="clusters that the layout must hold")
    parser.add_argument("--edits", help="edit file of a metal-only ECO: its spares, rewired cells and nets are marked")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), help="area to show, in um")
    arguments = parser.parse_args()

    edits = json.load(open(arguments.edits)) if arguments.edits else None
    layout = read_layout(arguments.def_file, arguments.macros, wires=edits is not None)
    top = layout.top_cell()
    die = top.bbox()
    if arguments.window:
        x1, y1, x2, y2 = (round(value / layout.dbu) for value in arguments.window)
        die = db.Box(x1, y1, x2, y2)

    # SPARE CELLS
    # The placed outline of each spare cell, and the frame of each cluster
    spare_layer = layout.layer(SPARE_CELLS)
    outline_layer = find_layer(layout, CELLS)
    frames = {}
    count = 0
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        match = SPARE_NAME.match(str(name)) if name else None
        if not match:
            continue
        box = instance.cell.bbox_per_layer(outline_layer).transformed(instance.cplx_trans)
        if box.empty():
            sys.exit(f"picture_spares: spare cell {name} has no outline")
        top.shapes(spare_layer).insert(box)
        cluster = match.group("cluster")
        frames[cluster] = frames[cluster] + box if cluster in frames else box
        count += 1
    print(f"SPARES {count} cells in {len(frames)} clusters")

    # ECO MARKS
    colours = dict(COLOURS)
    if edits is not None:
        used = {spare["instance"].replace("\\", "") for spare in edits["spares"]}
        rewired = {entry["instance"].replace("\\", "") for entry in edits["rewire"]}
        nets = set(edits["new_nets"])
        for spare in edits["spares"]:
            nets.update(spare["connect"].values())
        nets.update(entry["net"] for entry in edits["rewire"])
        nets = {net.replace("\\", "") for net in nets}
        used_layer = layout.layer(USED_SPARES)
        rewired_layer = layout.layer(REWIRED_CELLS)
        found = {"used": 0, "rewired": 0}
        for instance in top.each_inst():
            name = str(instance.property(NAME_PROPERTY) or "").replace("\\", "")
            kind = "used" if name in used else "rewired" if name in rewired else None
            if kind:
                box = instance.cell.bbox_per_layer(outline_layer).transformed(instance.cplx_trans)
                top.shapes(used_layer if kind == "used" else rewired_layer).insert(box.enlarged(round(1 / layout.dbu), round(1 / layout.dbu)))
                found[kind] += 1
        if found["used"] != len(used) or found["rewired"] != len(rewired):
            sys.exit(f"picture_spares: found {found['used']} of {len(used)} used spares and {found['rewired']} of {len(rewired)} rewired cells")
        wire_layer = layout.layer(CHANGED_WIRES)
        wires = 0
        for index in layout.layer_indexes():
            if index in (wire_layer, used_layer, rewired_layer):
                continue
            for shape in top.shapes(index).each():
                if shape.prop_id and str(shape.property(NET_PROPERTY) or "").replace("\\", "") in nets:
                    top.shapes(wire_layer).insert(shape.bbox())
                    wires += 1
        print(f"ECO {found['used']} used spares, {found['rewired']} rewired cells, {wires} wire shapes of {len(nets)} nets")
        colours.update(ECO_COLOURS)
    if len(frames) != arguments.clusters:
        sys.exit(f"picture_spares: {len(frames)} clusters found, {arguments.clusters} expected")

    # NAMES
    # Each name stands beside its frame, on the right unless it would leave the die or cover another
    # frame or name there. The view draws names in a bitmap font of about 8 by 12 pixels.
    frame_layer = layout.layer(CLUSTER_FRAMES)
    name_layer = layout.layer(CLUSTER_NAMES)
    pixel = die.width() / arguments.width
    margin = round(6 / layout.dbu)
    framed = {cluster: box.enlarged(margin, margin) for cluster, box in frames.items()}
    taken = list(framed.values())
    for cluster, frame in sorted(framed.items()):
        top.shapes(frame_layer).insert(db.Path([db.Point(frame.left, frame.bottom), db.Point(frame.right, frame.bottom),
                                                db.Point(frame.right, frame.top), db.Point(frame.left, frame.top),
                                                db.Point(frame.left, frame.bottom)], round(2 / layout.dbu)))
        width = round(len(cluster) * 8 * pixel)
        height = round(12 * pixel)
        y = frame.center().y
        right = db.Box(frame.right + margin, y - height // 2, frame.right + margin + width, y + height // 2)
        left = db.Box(frame.left - margin - width, y - height // 2, frame.left - margin, y + height // 2)
        free = [box for box in (right, left)
                if die.contains(box.p1) and die.contains(box.p2) and not any(box.overlaps(other) for other in taken)]
        place = (free or [right])[0]
        taken.append(place)
        on_right = place == right
        text = db.Text(cluster, db.Trans(db.Point(place.left if on_right else place.right, y)))
        text.halign = db.Text.HAlignLeft if on_right else db.Text.HAlignRight
        text.valign = db.Text.VAlignCenter
        top.shapes(name_layer).insert(text)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (frame_color, fill_color) in colours.items():
        info = layout.get_info(find_layer(layout, name))
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = name
        node.frame_color = frame_color
        node.fill_color = fill_color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
    height = round(arguments.width * die.height() / die.width())
    view.save_image(arguments.picture, arguments.width, height)
    print(f"picture {arguments.picture}: {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
