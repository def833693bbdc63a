"""Render a placed or routed DEF to a PNG with KLayout.

klayout -zz -r scripts/layout_picture.py -rd input=IN.def -rd output=OUT.png [-rd lefs=A.lef] [-rd parts=B.def] [-rd width=700]
The kit's technology, cell and memory LEFs come from $FLOW_HOME. A partition's abstract comes from lefs,
and its own DEF from parts, whose cells are then drawn into every placed copy.
"""
import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]
abstract_files = [path for path in globals().get("lefs", "").split(",") if path]
lef_files += abstract_files
part_files = [path for path in globals().get("parts", "").split(",") if path]
image_width = int(globals().get("width", "700"))

# macro sizes from the LEFs, since the reader leaves the macro cells empty
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# signal pins of the partition abstracts
block_pins = {}
for path in abstract_files:
    macro = None
    signal = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                block_pins[macro] = []
            elif words[0] == "PIN":
                signal = True
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                signal = False
            elif words[0] in ("OBS", "END") and len(words) == 1:
                signal = False
            elif signal and words[0] == "RECT":
                block_pins[macro].append(tuple(float(word) for word in words[1:5]))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.instance_property_name = 1
options.lefdef_config.special_routing_suffix = ".SPECIAL"

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")

# drawing layers, each drawn over the ones above it, and
# partitions hatched (pattern 5) unless their own cells are drawn
styles = [
    ("die", 0xffffff, 0x000000, 2, 1),
    ("fill", 0xeeeeee, 0xeeeeee, 0, 0),
    ("route", 0xc8c8d8, 0xc8c8d8, 0, 0),
    ("logic", 0x4f7fc0, 0x4f7fc0, 0, 0),
    ("flop", 0x2ca02c, 0x2ca02c, 0, 0),
    ("clock", 0xd62728, 0xd62728, 0, 0),
    ("macro", 0xf4b183, 0x843c0c, 1, 0),
    ("partition", 0x808080, 0x202020, 3, 1 if part_files else 5),
    ("pin", 0x7030a0, 0x7030a0, 0, 0),
]
layers = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}
routing = ("M4", "M5", "M6", "M7")


def kind_of(master, instance_name):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if master.startswith(("ICG", "CKINV")) or instance_name.startswith(("clkbuf", "clkload")):
        return "clock"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flop"
    return "logic"


def draw_level(path, cell):
    """Draw a DEF's cells and wires, return its die and blocks"""
    source = pya.Layout()
    source.read(path, options)
    top = source.top_cell()
    scale = source.dbu / picture.dbu
    blocks = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        if master not in sizes:
            raise RuntimeError(f"{path}: no LEF for {master}")
        width, height = sizes[master]
        box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        if master in block_pins:
            blocks.append((master, instance.dcplx_trans, box))
            continue
        kind = kind_of(master, str(instance.property(1) or ""))
        cell.shapes(layers[kind]).insert(box)

    # routed wires, without pins and labels
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name in routing:
            region = pya.Region(top.begin_shapes_rec(index))
            cell.shapes(layers["route"]).insert(region.transformed(pya.ICplxTrans(scale)))
    outline = source.find_layer(pya.LayerInfo("OUTLINE"))
    return top.dbbox_per_layer(outline), blocks


# partitions' own cells, one cell each
part_cells = {}
for path in part_files:
    with open(path) as part:
        name = next(line.split()[1] for line in part if line.startswith("DESIGN"))
    part_cell = picture.create_cell(name + "_cells")
    die, _ = draw_level(path, part_cell)
    part_cells[name] = (part_cell, die)

die, blocks = draw_level(input, canvas)
canvas.shapes(layers["die"]).insert(die)
for master, trans, box in blocks:
    canvas.shapes(layers["partition"]).insert(box)
    # pins widened to about a pixel, so the pin edges stand out
    for rect in block_pins[master]:
        canvas.shapes(layers["pin"]).insert(pya.DBox(*rect).enlarged(0.3, 0.3).transformed(trans))
    if master in part_cells:
        part_cell, part_die = part_cells[master]
        placement = trans * pya.DCplxTrans(-part_die.left, -part_die.bottom)
        canvas.insert(pya.DCellInstArray(part_cell.cell_index(), placement))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), index)
for number, (name, fill, frame, line_width, dither) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

image_height = max(200, int(image_width * die.height() / max(die.width(), 1e-6)))
view.save_image_with_options(output, image_width, image_height, 0, 3, 0, pya.DBox(), False)
print(f"wrote {output} ({image_width} x {image_height})")
