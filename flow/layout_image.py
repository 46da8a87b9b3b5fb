import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
    "fakeram7_256x256.lef",
    "fakeram7_256x34.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef")]

# LAYOUT
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
layout = db.Layout()
layout.read(os.environ["IMAGE_DEF"], options)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.add_missing_layers()

# Cell and macro outlines, blockages and pins by default; the supply grid would hide the placement.
# IMAGE_SHOW names other layers by their source, such as M6 for a routed layout.
shown = ("OUTLINE", "BLK", "PIN") + tuple(filter(None, os.environ.get("IMAGE_SHOW", "").split(",")))
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    props.visible = any(key in props.source for key in shown)
    view.set_layer_properties(layer, props)
    layer.next()

# MARKERS
# Boxes of a router report (such as the global router's congestion report), drawn in red over
# the placement.
markers = os.environ.get("IMAGE_MARKERS")
if markers:
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")
    marker_layer = layout.layer(db.LayerInfo(1000, 0, "MARKERS"))
    count = 0
    with open(markers) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x1, y1, x2, y2 = (float(value) for value in found.groups())
                layout.top_cell().shapes(marker_layer).insert(db.DBox(x1, y1, x2, y2))
                count += 1
    if count == 0:
        raise SystemExit(f"layout_image: no boxes read from {markers}")
    print(f"layout_image: {count} marker boxes")
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current().dup()
        if props.source_layer == 1000:
            props.visible = True
            props.fill_color = 0xff0000
            props.frame_color = 0xff0000
            props.dither_pattern = 0
            view.set_layer_properties(layer, props)
        layer.next()

view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1300"))
box = layout.top_cell().dbbox()
view.save_image(os.environ["IMAGE_PNG"], width, int(width * box.height() / box.width()))
