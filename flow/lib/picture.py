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
# a window "x0 y0 x1 y1" in um, else the whole design
box = globals().get("box", "")
if box:
    x0, y0, x1, y1 = (float(value) for value in box.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# pixels on a side, 1600 unless given
side = int(globals().get("size", 1600))
view.save_image(image, side, side)
