# Layout picture of a level

import fnmatch
import os

import pya

# Read the level's DEF with the platform and partition LEFs
platform = os.environ["PLATFORM_DIR"] + "/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "asap7sc7p5t_28_SL_1x_220121a.lef",
] + os.environ["ADDITIONAL_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

# Leave out the power grid, which would hide the cells
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

# Draw 800 pixels wide at the die's aspect
box = view.active_cellview().cell.dbbox()
width = 800
height = round(width * box.height() / box.width())

# Mark the instances that PICTURE_HIGHLIGHT names on a layer of their own
# Each mark reaches at least two pixels beyond its cell, so that a cluster
# of small cells still shows at the picture's scale.
pattern = os.environ.get("PICTURE_HIGHLIGHT", "")
if pattern:
    cellview = view.active_cellview()
    layout = cellview.layout()
    layer = layout.layer(pya.LayerInfo(1000, 0, "highlight"))
    margin = round(max(0.4, 2 * box.width() / width) / layout.dbu)
    marked = 0
    for instance in cellview.cell.each_inst():
        name = instance.property("name")
        if name is not None and fnmatch.fnmatchcase(str(name), pattern):
            cellview.cell.shapes(layer).insert(instance.bbox().enlarged(margin, margin))
            marked += 1
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xff2020
    node.frame_color = 0xff2020
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"Picture: {marked} instances matching {pattern} highlighted")

view.save_image(os.environ["PICTURE"], width, height)
print("Picture: wrote " + os.environ["PICTURE"])
