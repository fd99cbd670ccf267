# =====================================================================
# layout_picture.py   routed layout picture, coloured by layer
# =====================================================================

import os

import pya

# The DEF reader looks for relative LEF paths beside the DEF
LEFS       = [os.path.abspath(path) for path in in_lefs.split()]
RESOLUTION = float(resolution)

missing = [path for path in LEFS if not os.path.isfile(path)]
if missing:
    raise RuntimeError("missing LEF: " + " ".join(missing))

# ---------------------------------------------------------------------
# Styles
# ---------------------------------------------------------------------

BACKGROUND  = 0x000000
TEXT        = 0xffffff
BLOCK_FILL  = 0x24344c
BLOCK_FRAME = 0xd0d0d0
LEGEND      = 170
FONT        = "DejaVu Sans"

# Block boxes go on a layer of their own, drawn twice: filled under the
# routing and framed over it.
BLOCK = pya.LayerInfo(1000, 0, "BLOCK")

# Drawn in order, the last on top. The DEF reader puts the special
# wiring on datatype 5, so the straps are coloured apart from the
# signal routing on the same layer. The M8 and M9 straps cover a third
# of the die, so they go under the routing.
STYLES = [
    # source   group      legend            fill         width  dither
    ("31/0",   "Cells",   "standard cells", 0x484848,    0,     "solid"),
    ("1000/0", None,      None,             BLOCK_FILL,  0,     "solid"),
    ("26/5",   "Straps",  "M8",             0x8c6428,    0,     "solid"),
    ("28/5",   "Straps",  "M9",             0x8c3434,    0,     "solid"),
    ("14/0",   "Routing", "M2",             0x2c4ca0,    0,     "solid"),
    ("16/0",   "Routing", "M3",             0x2c8060,    0,     "solid"),
    ("18/0",   "Routing", "M4",             0x3c8cc8,    0,     "solid"),
    ("20/0",   "Routing", "M5",             0x30a8a8,    0,     "solid"),
    ("22/0",   "Routing", "M6",             0x6c5cc8,    0,     "solid"),
    ("24/0",   "Routing", "M7",             0xa050b8,    0,     "solid"),
    ("20/5",   "Straps",  "M5",             0xe8e8e8,    1,     "solid"),
    ("22/5",   "Straps",  "M6",             0xf0e060,    1,     "solid"),
    ("1000/0", None,      None,             BLOCK_FRAME, 2,     "hollow"),
]

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------

def block_masters(paths):
    blocks = set()
    for path in paths:
        name = None
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return blocks


options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = LEFS
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.special_routing_suffix = ".SPNET"
lefdef.special_routing_datatype = 5
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (31/0)"
lefdef.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(in_def, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()

# Block instances
masters = block_masters(LEFS)
block_shapes = top.shapes(layout.layer(BLOCK))
blocks = []
for inst in top.each_inst():
    if inst.cell.name in masters:
        box = inst.dbbox()
        block_shapes.insert(box)
        parts = str(inst.property("name")).replace("/", ".").split(".")
        # Every SRAM wrapper calls its macro u_macro, so the wrapper's
        # name is the one worth printing.
        if parts[-1] == "u_macro" and len(parts) > 1:
            parts.pop()
        blocks.append((box, parts[-1], inst.cell.name))


def has_shapes(source):
    number, datatype = (int(field) for field in source.split("/"))
    index = layout.find_layer(number, datatype)
    return index is not None and not top.begin_shapes_rec(index).at_end()


shown = [style for style in STYLES if style[2] and has_shapes(style[0])]
if not any(group == "Routing" for _, group, _, _, _, _ in shown):
    raise RuntimeError(f"{in_def} holds no signal routing")

# ---------------------------------------------------------------------
# Layout view
# ---------------------------------------------------------------------

view.set_config("background-color", "#%06x" % BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

dithers = {"solid": 0, "hollow": 1}
view.clear_layers()
for source, _, _, fill, frame_width, dither in STYLES:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = fill
    node.width = frame_width
    node.dither_pattern = dithers[dither]
    # The top cell's outline is the die; only the cells' own count
    if source == "31/0":
        node.lower_hier_level = 1
    view.insert_layer(view.end_layers(), node)

width = int(round(die.width() / RESOLUTION))
height = int(round(die.height() / RESOLUTION))
image = view.get_image_with_options(width, height, 1, 1, 0, die, False)

picture = pya.QImage(width + LEGEND, height, pya.QImage.Format_RGB32)
picture.fill(pya.QColor(BACKGROUND))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
painter.drawImage(0, 0, image)


def font(size, bold=False):
    face = pya.QFont(FONT)
    face.setPixelSize(size)
    face.setBold(bold)
    painter.setFont(face)
    return painter.fontMetrics()

# ---------------------------------------------------------------------
# Block labels
# ---------------------------------------------------------------------

# Across the box at the largest size that fits, or up a tall box when
# the name would be small across it
def fit(name, room, sizes):
    for size in sizes:
        metrics = font(size, True)
        if metrics.horizontalAdvance(name) + 12 <= room:
            return metrics
    return None


for box, name, master in blocks:
    box_width = box.width() / RESOLUTION
    box_height = box.height() / RESOLUTION
    center_x = (box.center().x - die.left) / RESOLUTION
    center_y = height - (box.center().y - die.bottom) / RESOLUTION
    upright = False
    metrics = fit(name, box_width, range(18, 11, -1))
    if metrics is None and box_height > box_width:
        metrics = fit(name, box_height, range(18, 8, -1))
        upright = metrics is not None
    if metrics is None:
        metrics = font(9, True)
    text_width = metrics.horizontalAdvance(name)
    text_height = metrics.height()
    painter.save()
    painter.translate(center_x, center_y)
    if upright:
        painter.rotate(-90)
    plate = pya.QRectF(-text_width / 2 - 4, -text_height / 2 - 1, text_width + 8, text_height + 2)
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0, 190)))
    painter.drawRoundedRect(plate, 3, 3)
    painter.setPen(pya.QColor(TEXT))
    painter.drawText(plate, pya.Qt.AlignCenter.to_i(), name)
    painter.restore()

# ---------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------

left = width + 14
y = 24
painter.setPen(pya.QColor(TEXT))
font(16, True)
painter.drawText(left, y, top.name)
y += 18
font(12)
painter.drawText(left, y, "%.1f x %.1f um" % (die.width(), die.height()))
y += 10

groups = {}
for _, group, legend, fill, _, _ in shown:
    groups.setdefault(group, []).append((legend, fill))
groups["Blocks"] = [(master, BLOCK_FILL) for master in sorted({block[2] for block in blocks})]

for group in ("Routing", "Straps", "Cells", "Blocks"):
    if not groups.get(group):
        continue
    y += 24
    font(13, True)
    painter.setPen(pya.QColor(TEXT))
    painter.drawText(left, y, group)
    font(12)
    for legend, fill in groups[group]:
        y += 19
        painter.fillRect(left, y - 11, 24, 12, pya.QColor(fill))
        if group == "Blocks":
            painter.setPen(pya.QColor(BLOCK_FRAME))
            painter.drawRect(left, y - 11, 24, 12)
        painter.setPen(pya.QColor(TEXT))
        painter.drawText(left + 34, y, legend)

# Scale bar of a round length
for length in (200, 100, 50, 20, 10, 5):
    if length / RESOLUTION <= LEGEND - 40:
        break
y = height - 20
bar = length / RESOLUTION
painter.fillRect(pya.QRectF(left, y - 6, bar, 4), pya.QColor(TEXT))
painter.drawText(left, y + 14, "%d um" % length)

painter.end()
if not picture.save(out_png, "PNG"):
    raise RuntimeError(f"cannot write {out_png}")
