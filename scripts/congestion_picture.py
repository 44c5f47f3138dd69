"""Congestion heat map drawn with KLayout from a tile list (picture_congestion.tcl)."""
import sys

import klayout.db as db
import klayout.lay as lay

# Upper bound of each bin in track use, and its colour
BINS = [
    (0.10, 0xfff7d6),
    (0.20, 0xfee391),
    (0.30, 0xfec44f),
    (0.45, 0xfe9929),
    (0.60, 0xec7014),
    (0.75, 0xcc4c02),
    (0.90, 0x993404),
    (float("inf"), 0x4d0b00),
]

tiles_file, picture = sys.argv[1], sys.argv[2]
tile = origin = die = nets = None
macros = []
use = {}

with open(tiles_file) as tiles:
    for line in tiles:
        fields = line.split()
        if fields[0] == "tile":
            tile, *origin = map(float, fields[1:4])
        elif fields[0] == "nets":
            nets = tuple(map(int, fields[1:3]))
        elif fields[0] == "die":
            die = list(map(float, fields[1:]))
        elif fields[0] == "macro":
            macros.append(db.DBox(*map(float, fields[1:5])))
        elif fields[0] == "use":
            name, column, row = fields[1], int(fields[2]), int(fields[3])
            use.setdefault((column, row), {})[name] = float(fields[4]) / float(fields[5])
        else:
            sys.exit(f"congestion_picture: unknown line in {tiles_file}: {line.strip()}")

if tile is None or nets is None or die is None or not use:
    sys.exit(f"congestion_picture: no tile, nets, die or use lines in {tiles_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("orx_cal")
outline = db.DPolygon([db.DPoint(x, y) for x, y in zip(die[0::2], die[1::2])])
die_region = db.Region(outline.to_itype(layout.dbu))
bin_layers = [layout.layer(number + 1, 0) for number in range(len(BINS))]
frame_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

# Tiles by worst layer, clipped to the die
layer_names = sorted({name for ratios in use.values() for name in ratios})
peaks = {name: 0.0 for name in layer_names}
for (column, row), ratios in use.items():
    for name, ratio in ratios.items():
        peaks[name] = max(peaks[name], ratio)
    worst = max(ratios.values())
    number = next(index for index, (bound, _) in enumerate(BINS) if worst < bound)
    box = db.DBox(origin[0] + column * tile, origin[1] + row * tile,
                  origin[0] + (column + 1) * tile, origin[1] + (row + 1) * tile)
    top.shapes(bin_layers[number]).insert(db.Region(box.to_itype(layout.dbu)) & die_region)

top.shapes(frame_layer).insert(outline)
for macro in macros:
    top.shapes(frame_layer).insert(macro)

# Legend and caption
text = db.TextGenerator.default_generator()


def place_text(string, x, y):
    offset = db.Vector(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(text_layer).insert(text.text(string, layout.dbu, 6.0).moved(offset))


bounds = outline.bbox()
legend_x = bounds.right + 10
for number, (bound, _) in enumerate(BINS):
    low = BINS[number - 1][0] if number else 0.0
    label = f">= {low:.0%}" if bound == float("inf") else f"{low:.0%} - {bound:.0%}"
    y = bounds.top - 10 - number * 9
    box = db.DBox(legend_x, y - 6, legend_x + 8, y)
    top.shapes(bin_layers[number]).insert(box)
    top.shapes(frame_layer).insert(box)
    place_text(label, legend_x + 11, y - 5.5)

captions = [
    f"Track use, worst of {layer_names[0]}-{layer_names[-1]} per {tile:g} um tile",
    f"{nets[0]} nets routed, {nets[1]} with global-route guides only",
    "Peak tile  " + "  ".join(f"{name} {peak:.0%}" for name, peak in peaks.items()),
]
for number, caption in enumerate(captions):
    place_text(caption, bounds.left, bounds.top + 22 - number * 8)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
# Bins filled, frames hollow, text solid black
styles = [(number + 1, colour, 0, 1) for number, (_, colour) in enumerate(BINS)]
styles += [(100, 0x000000, 1, 2), (101, 0x000000, 0, 1)]
for number, colour, pattern, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(bounds.left - 5, bounds.bottom - 5, legend_x + 50, bounds.top + 30))
view.save_image(picture, 1000, 740)
