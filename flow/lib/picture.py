# Layout picture of a DEF, with the LEF abstracts of its cells and macros
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

# The power grid covers everything else, so it is left out of the picture.
options.lefdef_config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# pixels on a side, 1600 unless given
side = int(globals().get("size", 1600))
view.save_image(image, side, side)
