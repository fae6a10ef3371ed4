"""Picture of the routed ltl_port from its GDS (klayout -zz -rd gds=... -rd image=...)."""

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Routing layers from the bottom up, each in its own colour over the cell rows
# (M1). M6 is drawn as an outline, since its straps would hide the rest.
colours = [
    ((19, 0), 0xc8c8c8, 0),
    ((20, 0), 0x3060c0, 0),
    ((30, 0), 0x20a040, 0),
    ((40, 0), 0xd08020, 0),
    ((50, 0), 0xc03030, 0),
    ((60, 0), 0x8040a0, 1),
]

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for (number, datatype), colour, hollow in colours:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 420)
