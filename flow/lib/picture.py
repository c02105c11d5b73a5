# Layout picture of a DEF, with the LEF abstracts of its cells and macros
import re
import struct
import zlib
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

# The power grid covers everything else, so it is left out of the picture.
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = globals().get("routing", "1") != "0"
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "inst"
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# Marked cells and nets
# The file holds one "cell NAME" or "net NAME" a line, names as OpenDB
# writes them. The DEF reader drops the backslash escapes, so they are
# dropped here too. Every name must be found, so that a stale list fails.
mark = globals().get("mark", "")
if mark:
    wanted = {"cell": set(), "net": set()}
    with open(mark) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in wanted:
                raise RuntimeError(f"{mark}:{number}: not 'cell NAME' or 'net NAME': {line.strip()}")
            wanted[fields[0]].add(re.sub(r"\\(.)", r"\1", fields[1]))
    if not wanted["cell"] and not wanted["net"]:
        raise RuntimeError(f"{mark} lists no cell or net")

    cell_layer = layout.layer(pya.LayerInfo(1000, 0, "marked cells"))
    net_layer = layout.layer(pya.LayerInfo(1001, 0, "marked nets"))
    found = {"cell": set(), "net": set()}
    for inst in top.each_inst():
        name = inst.property("inst")
        if name in wanted["cell"]:
            top.shapes(cell_layer).insert(inst.bbox())
            found["cell"].add(name)
    for index in layout.layer_indexes():
        if index in (cell_layer, net_layer):
            continue
        for shape in top.shapes(index).each():
            name = shape.property("net")
            if name in wanted["net"]:
                top.shapes(net_layer).insert(shape)
                found["net"].add(name)
    for kind in ("cell", "net"):
        missing = sorted(wanted[kind] - found[kind])
        if missing:
            raise RuntimeError(f"{len(missing)} {kind}s of {mark} not in the layout, such as {missing[0]}")
        print(f"picture: {len(found[kind])} {kind}s marked")

    # Dim the layout to a pale tint of its own colours
    def pale(color):
        return sum((255 - (255 - ((color >> shift) & 255)) // 5) << shift for shift in (0, 8, 16))
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.fill_color = pale(properties.eff_fill_color(True))
        properties.frame_color = pale(properties.eff_frame_color(True))
        view.set_layer_properties(layers, properties)
        layers.next()

    # Nets in red, cells as blue frames. The view draws the end of its layer
    # list on top, so the marks go there.
    for index, color in ((net_layer, 0xe00000), (cell_layer, 0x0030ff)):
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = color
        properties.frame_color = color
        properties.width = 2
        properties.dither_pattern = 0 if index == net_layer else 1
        view.insert_layer(view.end_layers(), properties)

# a window "x0 y0 x1 y1" in um, else the whole design
box = globals().get("box", "")
if box:
    x0, y0, x1, y1 = (float(value) for value in box.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# "width height" in pixels, or one number for a square, 1600 unless given
pixels = [int(value) for value in globals().get("size", "1600").split()]
view.save_image(image, pixels[0], pixels[-1])

# Generator tag
with open(image, "rb") as file:
    data = file.read()
body = b"Software\0flow/lib/picture.py (make picture)"
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
end = data.rindex(b"IEND") - 4
with open(image, "wb") as file:
    file.write(data[:end] + chunk + data[end:])
