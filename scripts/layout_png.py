# Small PNG of a placed block from scripts/layout_boxes.tcl:
# klayout -zz -r scripts/layout_png.py -rd boxes=X.txt -rd out=X.png
import pya

colours = {"die": "#404040", "cell": "#9fb8d8", "flop": "#e0a040", "macro": "#b03030", "pin": "#202020"}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, kind in enumerate(colours):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                pya.DPoint(box.right, box.bottom), box.p1], 0.3))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (list(colours).index(kind) + 1)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 640))
height = int(globals().get("height", 400))
view.save_image(out, width, height)
