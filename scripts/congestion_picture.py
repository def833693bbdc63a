"""Draw a global-route congestion map from scripts/congestion_map.tcl as a PNG with KLayout.

klayout -zz -r scripts/congestion_picture.py -rd input=MAP -rd output=OUT.png [-rd measure=total|worst]
  [-rd caption=OUT.txt] [-rd width=700]
"total" divides a gcell's demand summed over the routing layers by their summed capacity; "worst" takes the
layer with the highest usage.
"""
import pya

# usage bands in percent, low to over-full
bands = [
    (0, 10, 0xf0f4fa),
    (10, 20, 0xd3e4f3),
    (20, 30, 0xa9cfe6),
    (30, 40, 0x74b2d6),
    (40, 50, 0xa6d96a),
    (50, 60, 0xfee08b),
    (60, 70, 0xfdae61),
    (70, 80, 0xf46d43),
    (80, 90, 0xd73027),
    (90, 100, 0xa50026),
    (100, None, 0xc000c0),
]
no_tracks_colour = 0x909090


def fail(number, line, reason):
    raise RuntimeError(f"{input}:{number}: {reason}: {line.strip()[:80]}")


# read the map; every line must parse
header = {}
layers = []
macros = []
cells = {}
with open(input) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        try:
            if keyword == "design" and len(words) == 2:
                header["design"] = words[1]
            elif keyword == "dbu" and len(words) == 2:
                header["dbu"] = int(words[1])
            elif keyword == "die" and len(words) == 5:
                header["die"] = [int(word) for word in words[1:]]
            elif keyword in ("columns", "rows") and len(words) >= 3:
                header[keyword] = [int(word) for word in words[1:]]
            elif keyword == "layer" and len(words) == 4 and words[2] in ("horizontal", "vertical"):
                layers.append((words[1], words[2], float(words[3])))
            elif keyword == "macro" and len(words) >= 6:
                macros.append([int(word) for word in words[1:5]])
            elif keyword == "gcell" and layers and len(words) == 3 + 2 * len(layers):
                column, row = int(words[1]), int(words[2])
                if (column, row) in cells:
                    fail(number, line, "gcell given twice")
                values = [float(word) for word in words[3:]]
                if min(values) < 0:
                    fail(number, line, "negative demand or capacity")
                cells[(column, row)] = list(zip(values[0::2], values[1::2]))
            else:
                fail(number, line, "unexpected line")
        except ValueError:
            fail(number, line, "unreadable number")

for key in ("design", "dbu", "die", "columns", "rows"):
    if key not in header:
        raise RuntimeError(f"{input}: no {key} line")
if not layers:
    raise RuntimeError(f"{input}: no layer lines")
columns, rows = header["columns"], header["rows"]
expected = (len(columns) - 1) * (len(rows) - 1)
outside = [key for key in cells if not (0 <= key[0] < len(columns) - 1 and 0 <= key[1] < len(rows) - 1)]
if outside or len(cells) != expected:
    raise RuntimeError(f"{input}: {len(cells)} gcells ({len(outside)} off the grid), the grid has {expected}")

# usage per gcell; demand without capacity is over-full
measure = globals().get("measure", "total")
if measure not in ("total", "worst"):
    raise RuntimeError(f"measure {measure}: use total or worst")


def ratio(demand, capacity):
    if capacity > 0:
        return demand / capacity
    return float("inf") if demand > 0 else None


usage = {}
for key, values in cells.items():
    if measure == "total":
        usage[key] = ratio(sum(demand for demand, _ in values), sum(capacity for _, capacity in values))
    else:
        ratios = [value for value in (ratio(demand, capacity) for demand, capacity in values) if value is not None]
        usage[key] = max(ratios) if ratios else None
measured = [value for value in usage.values() if value is not None]
peak = max(measured)
finite = [value for value in measured if value != float("inf")]
mean = sum(finite) / max(len(finite), 1)
over = sum(1 for value in measured if value > 1.0)
layer_names = [name for name, _, _ in layers]
layer_range = f"{layer_names[0]}-{layer_names[-1]}" if len(layer_names) > 1 else layer_names[0]
measure_text = f"summed over {layer_range}" if measure == "total" else f"worst layer of {layer_range}"
adjustments = sorted({adjustment for _, _, adjustment in layers})
adjustment_text = "/".join(f"{100 * adjustment:g}%" for adjustment in adjustments)
gcell_size = (columns[1] - columns[0]) / header["dbu"]

# one layer for each band, plus die, macros, text and the cells without tracks
picture = pya.Layout()
picture.dbu = 1.0 / header["dbu"]
canvas = picture.create_cell("congestion")
band_layers = [picture.layer(index + 10, 0) for index in range(len(bands))]
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
text_layer = picture.layer(3, 0)
empty_layer = picture.layer(4, 0)

band_regions = [pya.Region() for _ in bands]
empty_region = pya.Region()
for (column, row), value in usage.items():
    box = pya.Box(columns[column], rows[row], columns[column + 1], rows[row + 1])
    if value is None:
        empty_region.insert(box)
        continue
    percent = 100.0 * value
    for index, (low, high, _) in enumerate(bands):
        if high is None or percent < high or (high == 100 and percent <= 100.0):
            band_regions[index].insert(box)
            break
for layer, region in zip(band_layers, band_regions):
    canvas.shapes(layer).insert(region.merged())
canvas.shapes(empty_layer).insert(empty_region.merged())

die = pya.Box(*header["die"])
canvas.shapes(die_layer).insert(die)
for corners in macros:
    canvas.shapes(macro_layer).insert(pya.Box(*corners))

# legend under the die: title, measure, colour scale
width_dbu = die.width()
text_height = width_dbu / 45.0
generator = pya.TextGenerator.default_generator()


def put_text(string, x, y, height, room=width_dbu):
    region = generator.text(string, picture.dbu, 1.0)
    scale = min(height / max(region.bbox().height(), 1), room / max(region.bbox().width(), 1))
    glyphs = region.transformed(pya.ICplxTrans(scale, 0, False, 0, 0))
    canvas.shapes(text_layer).insert(glyphs.moved(int(x), int(y - glyphs.bbox().height())))


peak_text = "no capacity" if peak == float("inf") else f"{100 * peak:.0f}%"
lines = [
    f"{header['design']} global route, {gcell_size:g} um gcells",
    f"usage = demand / capacity, {measure_text}, {adjustment_text} adjustment",
    f"mean {100 * mean:.0f}%, max {peak_text}, {over} gcells over 100%"
    + (", grey: no tracks" if not empty_region.is_empty() else ""),
]

# one text height for every line, small enough for the longest
for line in lines:
    glyphs = generator.text(line, picture.dbu, 1.0).bbox()
    text_height = min(text_height, width_dbu * glyphs.height() / max(glyphs.width(), 1))
top = die.bottom - 1.5 * text_height
for line in lines:
    put_text(line, die.left, top, text_height)
    top -= 1.7 * text_height
slot = width_dbu / len(bands)
swatch_height = 1.5 * text_height
for index, (low, high, _) in enumerate(bands):
    left = die.left + index * slot
    swatch = pya.Box(int(left), int(top - swatch_height), int(left + slot * 0.9), int(top))
    canvas.shapes(band_layers[index]).insert(swatch)
    canvas.shapes(die_layer).insert(swatch)
    put_text(f"{low}" if high is not None else f">{low}%", left, top - swatch_height - 0.6 * text_height,
             0.8 * text_height, slot * 0.9)
legend_bottom = top - swatch_height - 2.0 * text_height

view = pya.LayoutView()
view_index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), view_index)
styles = [(layer, colour, colour, 0, 0) for layer, (_, _, colour) in zip(band_layers, bands)]
styles += [
    (empty_layer, no_tracks_colour, no_tracks_colour, 0, 0),
    (macro_layer, 0x303030, 0x303030, 1, 2),
    (die_layer, 0x000000, 0x000000, 1, 1),
    (text_layer, 0x000000, 0x000000, 0, 0),
]
for layer, fill, frame, pattern, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

margin = text_height
frame = pya.DBox(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin) * picture.dbu
image_width = int(globals().get("width", "700"))
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(output, image_width, image_height, 0, 2, 0, frame, False)

summary = (f"{header['design']}: global-route usage (demand over capacity) per {gcell_size:g} um gcell, "
           f"{measure_text}, after the {adjustment_text} layer adjustment; mean over gcells {100 * mean:.1f}%, "
           f"max {peak_text}, {over} of {len(measured)} gcells over 100%.")
if "caption" in globals():
    with open(caption, "w") as text:
        text.write(summary + "\n")
print(f"wrote {output} ({image_width} x {image_height})")
print(summary)
