# Layout picture of the placed top: die, keep-out, lanes, SRAMs, standard cells, pins and M7 straps
import pya

def_path = globals()["def"]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [line.strip() for line in open(def_path + ".lefs") if line.strip()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(def_path, options)
top = placed.top_cell()

# A flat copy with one layer for each kind of object, so that no cell frames are drawn
picture = pya.Layout()
picture.dbu = placed.dbu
cell = picture.create_cell("lucca_cms")
kinds = ["die", "m7", "cells", "lanes", "srams", "keepout", "pins"]
colours = {"die": 0x303030, "m7": 0xb8d8b8, "cells": 0x4a7fc1, "lanes": 0xe0a030, "srams": 0xc04040,
           "keepout": 0x808080, "pins": 0x000000}
layers = {kind: picture.layer(number, 0, kind) for number, kind in enumerate(kinds)}

cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("lucca_lane"):
        kind = "lanes"
    elif name.startswith("fakeram"):
        kind = "srams"
    elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind = "cells"
    else:
        continue
    cell.shapes(layers[kind]).insert(instance.bbox())

for info_index in placed.layer_indexes():
    name = placed.get_info(info_index).name
    if name == "PLACEMENT_BLK":
        cell.shapes(layers["keepout"]).insert(top.shapes(info_index))
    elif name == "M7":
        cell.shapes(layers["m7"]).insert(top.shapes(info_index))
    elif name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(info_index).each():
            cell.shapes(layers["pins"]).insert(shape.bbox().enlarged(int(0.6 / placed.dbu)))

view = pya.LayoutView()
index = view.show_layout(picture, False)
view.select_cell(cell.cell_index(), index)
view.clear_layers()
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (kinds.index(kind), index + 1)
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = kind == "m7"
    view.insert_layer(view.end_layers(), properties)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 820)
