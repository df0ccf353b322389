# ============================================================================
# picture.py : placement picture of a level's final DEF
# ============================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/scripts/picture.py -rd def_file=DEF -rd lef_files="LEF.."
#     -rd picture=PNG -rd memory_cells="PATTERN.." [-rd by_module=1] [-rd pin_names=1] [-rd width=PIXELS]

import fnmatch
import re

import pya

memory_patterns = memory_cells.split() if "memory_cells" in globals() else []
group_by_module = globals().get("by_module") == "1"
name_pins = globals().get("pin_names") == "1"
width_pixels = int(globals().get("width", 960))

# ----------------------------------------------------------------------------
# Placement and pins from the DEF
# ----------------------------------------------------------------------------

# Wires, vias and the power grid are left out, so only cells and pins remain
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = False
lefdef.produce_regions = False
lefdef.produce_lef_pins = False
lefdef.instance_property_name = 1

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()
die = design.bbox()
dbu = layout.dbu

# The cells come in empty, so their outlines are taken from the LEF sizes
sizes = {}
for lef_file in lefdef.lef_files:
    with open(lef_file) as lef:
        for master, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
                                                 lef.read(), re.M | re.S):
            sizes[master] = pya.DBox(0, 0, float(size_x), float(size_y)).to_itype(dbu)

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

library_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")
physical_cell = re.compile(r"^(DECAP|FILLER|TAPCELL)")

fill_region = pya.Region()
logic_regions = {}
memories = []
partitions = []

for instance in design.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    box = sizes[master].transformed(instance.trans)
    name = instance.property(1)
    if library_cell.search(master):
        if physical_cell.match(master):
            fill_region.insert(box)
            continue
        group = name.split(".")[0] if group_by_module and "." in name else ""
        logic_regions.setdefault(group, pya.Region()).insert(box)
    elif any(fnmatch.fnmatch(master, pattern) for pattern in memory_patterns):
        memories.append((name, master, box))
    else:
        partitions.append((name, master, box))

print(f"picture: {len(partitions)} partitions, {len(memories)} memories, "
      f"{sum(region.count() for region in logic_regions.values())} logic cells")

# Signal pins with the die edge that each sits on
pins = []
for layer_index in layout.layer_indexes():
    if not layout.get_info(layer_index).name.endswith(".LABEL"):
        continue
    for shape in design.shapes(layer_index).each():
        if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
            point = shape.text_pos
            distances = {"bottom": point.y - die.bottom, "top": die.top - point.y,
                         "left": point.x - die.left, "right": die.right - point.x}
            pins.append((shape.text_string, point, min(distances, key=distances.get)))

# ----------------------------------------------------------------------------
# Scale and text
# ----------------------------------------------------------------------------

# Qt's fonts need the GUI application that klayout -z starts and -zz does not
font = pya.QFont("DejaVu Sans Condensed")


def text_width(text, pixels):
    font.setPixelSize(pixels)
    return pya.QFontMetrics(font).horizontalAdvance(text)


# Neighbouring pins of one bus share a name
runs = []
for side in ("bottom", "top", "left", "right"):
    along = (lambda point: point.x) if side in ("bottom", "top") else (lambda point: point.y)
    for name, point, _ in sorted((pin for pin in pins if pin[2] == side), key=lambda pin: along(pin[1])):
        bus = re.sub(r"\[\d+\]$", "", name)
        if runs and runs[-1]["side"] == side and runs[-1]["bus"] == bus:
            runs[-1]["names"].append(name)
            runs[-1]["points"].append(point)
        else:
            runs.append({"side": side, "bus": bus, "names": [name], "points": [point]})
for run in runs:
    count = len(run["names"])
    run["text"] = run["names"][0] if count == 1 else f"{run['bus']} ({count} pins)"

# Pin names run outward from the edges and set the margins
pin_pixels = 11
margins = {side: 20 for side in ("bottom", "top", "left", "right")}
for run in runs if name_pins else []:
    if run["side"] in ("left", "right"):
        margins[run["side"]] = max(margins[run["side"]], 26 + text_width(run["text"], pin_pixels))
pixel = die.width() / (width_pixels - margins["left"] - margins["right"])

# Longer runs are named first, and a name that would touch another is left out
named_runs = []
for run in sorted(runs, key=lambda run: -len(run["names"])) if name_pins else []:
    points = run["points"]
    run["middle"] = pya.Point(sum(p.x for p in points) // len(points), sum(p.y for p in points) // len(points))
    position = run["middle"].x if run["side"] in ("bottom", "top") else run["middle"].y
    run["span"] = (position - 7 * pixel, position + 7 * pixel)
    if any(run["side"] == other["side"] and run["span"][0] < other["span"][1] and other["span"][0] < run["span"][1]
           for other in named_runs):
        continue
    named_runs.append(run)
    margins[run["side"]] = max(margins[run["side"]], 26 + text_width(run["text"], pin_pixels))

# Each memory group is named below its row, or above it where another row is below
group_pixels = 12
memory_groups = {}
for name, master, box in memories:
    memory_groups.setdefault((name.split(".")[0], master), []).append(box)

group_labels = []
for (group, master), boxes in memory_groups.items():
    extent = pya.Box()
    for box in boxes:
        extent += box
    text = f"{group}: {len(boxes)} x {master}"
    distance = int((group_pixels + 2) * pixel)
    place = pya.Point(extent.center().x, extent.bottom - distance)
    clearance = pya.Box(place, place).enlarged(int(text_width(text, group_pixels) / 2 * pixel), int(group_pixels * pixel))
    if any(box.overlaps(clearance) for _, _, box in memories + partitions):
        place = pya.Point(extent.center().x, max(extent.top + distance, die.top + int((group_pixels + 4) * pixel)))
        margins["top"] = max(margins["top"], (place.y - die.top) / pixel + group_pixels + 4)
    group_labels.append((text, place))

legend_pixels = 28
area = pya.DBox((die.left - margins["left"] * pixel) * dbu,
                (die.bottom - (margins["bottom"] + legend_pixels) * pixel) * dbu,
                (die.right + margins["right"] * pixel) * dbu,
                (die.top + margins["top"] * pixel) * dbu)
height_pixels = int(round(area.height() / area.width() * width_pixels))


def to_pixels(point):
    return pya.QPointF((point.x * dbu - area.left) / area.width() * width_pixels,
                       (area.top - point.y * dbu) / area.height() * height_pixels)


# Labels are painted on the image after the layout is drawn
labels = []


def label(text, point, pixels, color="#000000", angle=0, backed=True, anchor="center"):
    labels.append((text, to_pixels(point), pixels, color, angle, backed, anchor))


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

picture_layout = pya.Layout()
picture_layout.dbu = dbu
picture_cell = picture_layout.create_cell(design.name)
layers = {}


def draw(layer, shapes):
    index = layers.setdefault(layer, picture_layout.layer(len(layers) + 1, 0))
    picture_cell.shapes(index).insert(shapes)


draw("fill", fill_region.merged())
module_names = sorted(group for group in logic_regions if group)
for group, region in logic_regions.items():
    draw(f"logic{module_names.index(group)}" if group else "logic", region.merged())

for name, master, box in partitions:
    draw("partition", box)
    draw("partition_edge", pya.Region(box) - pya.Region(box.enlarged(-int(pixel))))
    label(name, box.center() + pya.Vector(0, int(9 * pixel)), 16, backed=False)
    label(master, box.center() - pya.Vector(0, int(9 * pixel)), 11, backed=False)

# Each memory carries its own name
for name, master, box in memories:
    draw("memory", box)
    draw("memory_edge", pya.Region(box) - pya.Region(box.enlarged(-int(pixel))))
    path = name.split(".")
    leaf = path[-2] if path[-1] == "u_macro" and len(path) > 1 else path[-1]
    leaf = re.sub(rf"^{path[0]}_|^u_", "", leaf)
    label(leaf, box.center(), 10, "#ffffff", 90, backed=False)

for text, place in group_labels:
    label(text, place, 12)

# Registers keep their module names, so they mark where each module is placed
for group in module_names:
    polygons = list(logic_regions[group].each())
    weight = sum(polygon.area() for polygon in polygons)
    x = sum(polygon.bbox().center().x * polygon.area() for polygon in polygons) / weight
    y = sum(polygon.bbox().center().y * polygon.area() for polygon in polygons) / weight
    label(group, pya.Point(int(x), int(y)), 14)

marker = int(2 * pixel)
for _, point, _ in pins:
    draw("pin", pya.Box(point, point).enlarged(marker))
draw("die", pya.Region(die) - pya.Region(die.enlarged(-int(pixel))))

# ----------------------------------------------------------------------------
# Pin names
# ----------------------------------------------------------------------------

offset = int(4 * pixel)
for run in named_runs:
    side, text, middle = run["side"], run["text"], run["middle"]
    if side == "top":
        label(text, pya.Point(middle.x, die.top + offset), pin_pixels, angle=90, backed=False, anchor="start")
    elif side == "bottom":
        label(text, pya.Point(middle.x, die.bottom - offset), pin_pixels, angle=90, backed=False, anchor="end")
    elif side == "left":
        label(text, pya.Point(die.left - offset, middle.y), pin_pixels, backed=False, anchor="end")
    else:
        label(text, pya.Point(die.right + offset, middle.y), pin_pixels, backed=False, anchor="start")

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

legend = [("memory", "SRAM macro"), ("partition", "partition"), ("logic", "standard cells"),
          ("fill", "fill, decap and tap cells"), ("pin", "pin")]
if module_names:
    legend[2] = ("logic", "standard cells, registers colored by module")
x = die.left
y = int(area.bottom / dbu + legend_pixels / 2 * pixel)
for layer, text in legend:
    if layer not in layers:
        continue
    draw(layer, pya.Box(x, y - int(6 * pixel), x + int(12 * pixel), y + int(6 * pixel)))
    label(text, pya.Point(x + int(18 * pixel), y), 12, backed=False, anchor="start")
    x += int((text_width(text, 12) + 42) * pixel)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

palette = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#edc948", "#b07aa1", "#ff9da7", "#9c755f", "#59a14f"]
colors = {"fill": "#e6e6e6", "logic": "#9ccc7e", "partition": "#f6d5a0", "partition_edge": "#b07020",
          "memory": "#2f5f9e", "memory_edge": "#102a4c", "pin": "#c00000", "die": "#404040"}
for index, _ in enumerate(module_names):
    colors[f"logic{index}"] = palette[index % len(palette)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
for layer, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture_layout.get_info(index).layer}/0"
    properties.fill_color = int(colors[layer][1:], 16)
    properties.frame_color = int(colors[layer][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image = view.get_image_with_options(width_pixels, height_pixels, 0, 2, 0, area, False)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
for text, point, pixels, color, angle, backed, anchor in labels:
    font.setPixelSize(pixels)
    painter.setFont(font)
    text_pixels = text_width(text, pixels)
    left = {"start": 0, "center": -text_pixels / 2, "end": -text_pixels}[anchor]
    box = pya.QRectF(left, -pixels * 0.8, text_pixels, pixels * 1.6)
    painter.save()
    painter.translate(point)
    painter.rotate(-angle)
    if backed:
        painter.fillRect(box.adjusted(-3, 1, 3, -1), pya.QColor(255, 255, 255, 215))
    painter.setPen(pya.QColor(color))
    painter.drawText(box, pya.Qt.AlignCenter.to_i(), text)
    painter.restore()
painter.end()

image.setText("Description", f"Placement of {design.name} from {def_file}, written by flow/scripts/picture.py")
image.save(picture, "PNG")
print(f"picture: wrote {picture} ({width_pixels} x {height_pixels})")
