# Lumut-FH routed picture from a rectangle list

import pya

# Units of the standard cells with their colour and legend label
UNITS = [
    ("front", 0x1f77b4, "Ingress, framer"),
    ("parser", 0x17becf, "Extractor, stages"),
    ("queue", 0x9467bd, "Message queue"),
    ("book", 0xff7f0e, "Lookup and update"),
    ("bank", 0xbcbd22, "Bank address"),
    ("subscription", 0x8c564b, "Subscription"),
    ("event", 0xd62728, "Event queue"),
    ("registers", 0x2ca02c, "Registers, AHB"),
    ("clock", 0x7f7f7f, "Clock tree"),
]
BUSES = [
    ("write", 0xe000e0, "Write bus"),
    ("return", 0x000000, "Return bus"),
]
MACRO_COLOR = 0xd0d0d0
BUS_WIDTH = 1500
TILE = 3000
OVERSAMPLING = 2
IMAGE_WIDTH = 1200
TEXT_HEIGHT = 11000
ROW_PITCH = 16000
COLUMNS = 2

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lumut_fh")
kinds = [kind for kind, color, label in UNITS] + ["macro"] + [kind for kind, color, label in BUSES] + ["die", "text"]
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}

# Read the rectangles, widening the bus wires so that they show at a small size
buses = {kind: pya.Region() for kind, color, label in BUSES}
cells = []
die = None
with open(shapes) as listing:
    for line in listing:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if kind in buses:
            grow_x = max(0, (BUS_WIDTH - box.width()) // 2)
            grow_y = max(0, (BUS_WIDTH - box.height()) // 2)
            buses[kind].insert(box.enlarged(grow_x, grow_y))
        elif kind == "die":
            die = box
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(box)
        else:
            cells.append((kind, box))

# Colour each tile by the unit with the most cell area in it. The cells
# cover only a few percent of the die, too little to show one by one.
area = {}
used = set()
for kind, box in cells:
    tile = (box.center().x // TILE, box.center().y // TILE)
    shares = area.setdefault(tile, {})
    shares[kind] = shares.get(kind, 0) + box.area()
for (i, j), shares in area.items():
    kind = max(shares, key=shares.get)
    used.add(kind)
    top.shapes(layers[kind]).insert(pya.Box(i * TILE, j * TILE, (i + 1) * TILE, (j + 1) * TILE))

# Buses on top of the cells and macros
for kind, region in buses.items():
    top.shapes(layers[kind]).insert(region.merged())

# Die outline
edge = 600
for side in (pya.Box(die.left, die.bottom, die.right, die.bottom + edge),
             pya.Box(die.left, die.top - edge, die.right, die.top),
             pya.Box(die.left, die.bottom, die.left + edge, die.top),
             pya.Box(die.right - edge, die.bottom, die.right, die.top)):
    top.shapes(layers["die"]).insert(side)

# Legend under the die, a swatch and a label for each kind shown
generator = pya.TextGenerator.default_generator()
scale = TEXT_HEIGHT / generator.text("X", layout.dbu).bbox().height()
entries = [(kind, label) for kind, color, label in UNITS if kind in used]
entries += [(kind, label) for kind, color, label in BUSES] + [("macro", "SRAM macro")]
rows = (len(entries) + COLUMNS - 1) // COLUMNS
column_width = die.width() // COLUMNS
for number, (kind, label) in enumerate(entries):
    x = die.left + (number // rows) * column_width
    y = die.bottom - (number % rows + 1) * ROW_PITCH - 4000
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + 2 * TEXT_HEIGHT, y + TEXT_HEIGHT))
    text = generator.text(label.upper(), layout.dbu, scale)
    top.shapes(layers["text"]).insert(text.moved(x + 3 * TEXT_HEIGHT, y))

# Show each kind in its colour, later kinds on top, and save the picture
colors = {kind: color for kind, color, label in UNITS + BUSES}
colors.update({"macro": MACRO_COLOR, "die": 0x000000, "text": 0x000000})
view = pya.LayoutView()
index = view.create_layout(True)
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = colors[kind] | 0xff000000
    properties.frame_color = (0x606060 if kind == "macro" else colors[kind]) | 0xff000000
    properties.dither_pattern = 0
    properties.width = 1 if kind == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
extent = top.bbox().enlarged(3000, 3000)
height = round(IMAGE_WIDTH * extent.height() / extent.width())
view.save_image_with_options(png, IMAGE_WIDTH, height, 0, OVERSAMPLING, 0, extent.to_dtype(layout.dbu), False)
print("Routed picture:", png)
