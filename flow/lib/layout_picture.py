# Layout picture of a level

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
view.save_image(os.environ["PICTURE"], width, height)
print("Picture: wrote " + os.environ["PICTURE"])
