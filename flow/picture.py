# Layout picture

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform))
        if name.startswith(("asap7_tech", "asap7sc7p5t_28_L", "asap7sc7p5t_28_SL", "fakeregfile_128x64", "fakeram7_64x256"))]

# read the DEF with the LEF views of every cell and memory
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["STAGE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines and the lower metals only, so cells and memories show through the grid
for layer in view.each_layer():
    name = layer.source
    layer.visible = ("OUTLINE" in name.upper()) or name.startswith(("M1", "M2 ", "M4"))
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 820)
print("wrote", os.environ["PICTURE"])
