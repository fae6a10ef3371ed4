"""Picture of ltl_top from its DEF: partitions, SRAMs, standard cells and the M8/M9 grid."""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.read_lef_with_def = False
config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# One layer per kind of object, drawn from the instances' boxes.
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {
    "die": (picture.layer(1, 0), 0x000000, 0),
    "partition": (picture.layer(4, 0), 0x4070d0, 0),
    "sram": (picture.layer(3, 0), 0xd06020, 0),
    "cells": (picture.layer(2, 0), 0x208020, 0),
    "grid": (picture.layer(5, 0), 0xa0a0a0, 0),
}
cell.shapes(layers["die"][0]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("fakeram"):
        kind = "sram"
    elif name == "ltl_port":
        kind = "partition"
    elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
        kind = "cells"
    else:
        continue
    cell.shapes(layers[kind][0]).insert(inst.bbox())

for layer_name in ("M8", "M9"):
    index = source.find_layer(layer_name)
    if index is not None:
        cell.shapes(layers["grid"][0]).insert(top.begin_shapes_rec(index))

view = lay.LayoutView()
view.show_layout(picture, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {picture.get_info(index).layer: (kind, color) for kind, (index, color, _) in layers.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    kind, color = styles[props.source_layer]
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = {"die": 1, "grid": 9}.get(kind, 0)
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 2400, 640)
