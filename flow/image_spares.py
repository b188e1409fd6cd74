# Picture of a routed layout with its spare islands marked, by KLayout from
# the GDS: klayout -zz -r flow/image_spares.py -rd gds=G -rd spares=CSV -rd out=PNG
import csv

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Islands: the box of each island's cells, widened by its last cell
islands = {}
for row in csv.DictReader(line for line in open(spares) if not line.startswith("#")):
    x, y = float(row["x_um"]), float(row["y_um"])
    box = islands.get(row["island"])
    islands[row["island"]] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)) if box else (x, y, x, y)
marker = layout.layer(1000, 0)
for x0, y0, x1, y1 in islands.values():
    top.shapes(marker).insert(db.DBox(x0 - 1.5, y0 - 1.5, x1 + 3.0, y1 + 2.0))

# M2 to M4 wires in grey, the marks in red, everything else hidden
view.add_missing_layers()
shown = {20: 0x505050, 30: 0x404040, 40: 0x303060, 1000: 0xff3030}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = shown.get(properties.source_layer)
    properties.visible = colour is not None and properties.source_datatype == 0
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 800)
