import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

placed = sys.argv[1] if len(sys.argv) > 1 else "build/flow/4_place.odb"
picture = sys.argv[2] if len(sys.argv) > 2 else "doc/figures/placed.png"
# with a start database, the cells that it lacks are drawn in orange
start = sys.argv[3] if len(sys.argv) > 3 else None
width = 600
platform = os.environ.get("PLATFORM_OUT", "build/platform")
# a metal-only fix: instances and nets named one a line in the files that these name, drawn in
# orange and purple, and an optional window "x0 y0 x1 y1" in um
marked_cells = os.environ.get("PICTURE_CELLS")
marked_nets = os.environ.get("PICTURE_NETS")
window = os.environ.get("PICTURE_WINDOW")


def names(path):
    with open(path) as handle:
        listed = {line.split()[0] for line in handle if line.strip()}
    if not listed:
        sys.exit(f"layout_picture: {path} names nothing")
    return listed

# klayout reads no odb, so the database goes through def
work = os.path.join(os.path.dirname(placed), "picture")
os.makedirs(work, exist_ok=True)
def_path = os.path.join(work, "placed.def")
script = os.path.join(work, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {placed}\nwrite_def {def_path}\n")
subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)

new_boxes = []
if start:
    names_path = os.path.join(work, "start_names.txt")
    boxes_path = os.path.join(work, "new_boxes.txt")
    with open(script, "w") as handle:
        handle.write(f"read_db {start}\nset channel [open {names_path} w]\n"
                     "foreach inst [[ord::get_db_block] getInsts] { puts $channel [$inst getName] }\n"
                     "close $channel\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    with open(script, "w") as handle:
        handle.write(f"read_db {placed}\nset names {{}}\nset channel [open {names_path} r]\n"
                     "while {[gets $channel line] >= 0} { dict set names $line 1 }\nclose $channel\n"
                     f"set channel [open {boxes_path} w]\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "  if {![dict exists $names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {\n"
                     "    set box [$inst getBBox]\n"
                     "    set units [[ord::get_db_block] getDbUnitsPerMicron]\n"
                     "    puts $channel [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]\n"
                     "  }\n}\nclose $channel\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    with open(boxes_path) as handle:
        new_boxes = [[float(value) for value in line.split()] for line in handle if line.strip()]
    if not new_boxes:
        sys.exit(f"layout_picture: {placed} has no cell that {start} lacks")

if marked_cells:
    cells_path = os.path.join(work, "marked_boxes.txt")
    wanted = " ".join(sorted(names(marked_cells)))
    with open(script, "w") as handle:
        handle.write(f"read_db {placed}\nset channel [open {cells_path} w]\n"
                     f"foreach name {{{wanted}}} {{\n"
                     "  set inst [[ord::get_db_block] findInst $name]\n"
                     "  if {$inst eq \"NULL\"} { puts stderr \"no instance $name\"; exit 1 }\n"
                     "  set box [$inst getBBox]\n"
                     "  set units [[ord::get_db_block] getDbUnitsPerMicron]\n"
                     "  puts $channel [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]\n"
                     "}\nclose $channel\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
    with open(cells_path) as handle:
        new_boxes += [[float(value) for value in line.split()] for line in handle if line.strip()]

lef_files = sorted(glob.glob(os.path.join(os.path.abspath(platform), "lef", "*.lef")))
lef_files.sort(key=lambda path: "tech" not in os.path.basename(path))
if not lef_files:
    sys.exit(f"layout_picture: no lef files in {platform}/lef")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
if marked_nets:
    options.lefdef_config.net_property_name = "net"

view = lay.LayoutView()
view.load_layout(def_path, options, True)
layout = view.active_cellview().layout()
view.clear_layers()


def show(name, colour, pattern, frame=None):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = colour
            node.frame_color = colour if frame is None else frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
            return
    sys.exit(f"layout_picture: no layer {name} in {def_path}")


# new cells as boxes of their own, grown by 1 um to stay visible at the picture's scale
if new_boxes:
    new_layer = layout.layer(db.LayerInfo(1000, 0, "NEW"))
    for x0, y0, x1, y1 in new_boxes:
        layout.top_cell().shapes(new_layer).insert(db.DBox(x0 - 1, y0 - 1, x1 + 1, y1 + 1))

# the marked nets' routing shapes on a layer of their own, grown by 0.2 um
marked_shapes = 0
if marked_nets:
    wanted_nets = names(marked_nets)
    net_layer = layout.layer(db.LayerInfo(1001, 0, "NETS"))
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name or not info.name[:1] == "M" or "." in info.name:
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") in wanted_nets:
                top.shapes(net_layer).insert(shape.dbbox().enlarged(0.2, 0.2))
                marked_shapes += 1
    if not marked_shapes:
        sys.exit(f"layout_picture: no wire of the nets in {marked_nets}")

# cells grey by their rails, macros blue, M7 straps red, north and south ports green
show("OUTLINE", 0xffffff, 1, 0x606060)
show("M1.PIN", 0xa0a0a0, 0)
show("M4.OBS", 0x2850a0, 0)
show("M7", 0xd03030, 0)
show("M5.PIN", 0x20a020, 0)
if new_boxes:
    show("NEW", 0xff8000, 0)
if marked_nets:
    show("NETS", 0x8020c0, 0)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
die = layout.top_cell().dbbox()
if window:
    die = db.DBox(*[float(value) for value in window.split()])
    view.zoom_box(die)
view.save_image(picture, width, round(width * die.height() / die.width()))
print(f"layout_picture: {picture}")
