# ----------------------------------------------------------------------------
# layout_picture.py    Unit map of a placed or routed layout
# ----------------------------------------------------------------------------
#
# Run as: klayout -zz -rd layout=LAYOUT.def -rd picture=PICTURE.png -rd width=900 -r scripts/layout_picture.py

import collections
import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lef_files = (
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "SL", "R")]
    + [platform + "/lef/%s.lef" % master for master in ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")]
)

# ============================================================================
# Colours
# ============================================================================

UNITS = [
    ("u_pixel_input",       "pixel input",       0x1F77B4),
    ("u_horizontal_filter", "horizontal filter", 0x6BAED6),
    ("u_line_buffer",       "line buffer",       0x8C564B),
    ("u_bank_crossbar",     "bank crossbar",     0xE377C2),
    ("u_vertical_filter",   "vertical filter",   0xD62728),
    ("u_color_matrix",      "colour matrix",     0xFF7F0E),
    ("u_tensor_convert",    "tensor convert",    0xBCBD22),
    ("u_tensor_output",     "tensor output",     0x2CA02C),
    ("u_sequencer",         "sequencer",         0x9467BD),
    ("u_descriptor_port",   "descriptor port",   0x17BECF),
    ("u_descriptor_queue",  "descriptor queue",  0x0B6E70),
    ("u_apb_registers",     "APB registers",     0xF5C242),
    ("u_reset_control",     "reset control",     0x7B4173),
    ("u_bus_pipeline",      "bus pipeline",      0x98DF8A),
]
OTHER_COLOUR = 0xA0A0A0
MACRO_COLOUR = 0x202020
PIN_COLOUR = 0x000000
CORE_COLOUR = 0xF4F4F4

UNIT_NAMES = [prefix for prefix, _, _ in UNITS]
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_PINS = {"SI", "SE"}

# ============================================================================
# Cell sizes
# ============================================================================

sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# ============================================================================
# Placed cells, ports and connections
# ============================================================================


def statements(lines):
    """DEF statements of one section, each as a word list up to its ';'."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def unit_of(name):
    name = name.replace("\\", "")
    for prefix in UNIT_NAMES:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return prefix
    return None


die = None
dbu_per_um = 1000
components = []
pins = []
loads = collections.defaultdict(list)
drivers = {}
net_open = False

with open(layout) as deffile:
    section = None
    for line in deffile:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_um = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
            die = numbers[:4]
        elif re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
            section = stripped.split()[0]
            body = []
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            if section == "COMPONENTS":
                for words in statements(body):
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                        components.append((words[1], words[2], int(words[at + 2]),
                                           int(words[at + 3]), words[at + 5]))
            elif section == "PINS":
                for words in statements(body):
                    placed = "PLACED" if "PLACED" in words else "FIXED"
                    if placed in words:
                        at = words.index(placed)
                        pins.append((words[1], int(words[at + 2]), int(words[at + 3])))
            section = None
        elif section == "NETS":
            # Only the connections before the routing are kept, so that the
            # wires, which are most of the file, are never collected.
            if stripped.startswith("- "):
                net_words = stripped.split()
                net_open = True
            elif net_open and not stripped.startswith(("+", "NEW")):
                net_words += stripped.split()
            else:
                net_open = False
                continue
            if "+" in net_words or net_words[-1] == ";":
                end = net_words.index("+") if "+" in net_words else len(net_words) - 1
                terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(net_words[2:end]))
                net_open = False
                source = [inst for inst, pin in terms if pin in OUTPUT_PINS and inst != "PIN"]
                sinks = [inst for inst, pin in terms
                         if inst != "PIN" and pin not in OUTPUT_PINS and pin not in SCAN_PINS]
                for inst in source:
                    loads[inst].extend(sinks)
                for inst in sinks:
                    drivers[inst] = source[0] if source else None
        elif section:
            body.append(line)

if die is None or not components or not pins:
    raise RuntimeError("%s has no die area, components or pins" % layout)

# ============================================================================
# Units of cells added by the layout
# ============================================================================

resolved = {}


def driven_unit(inst, depth=0):
    """Unit that most of a cell's loads belong to, through added buffers."""
    if inst in resolved:
        return resolved[inst]
    resolved[inst] = None
    votes = collections.Counter()
    if depth < 40:
        for sink in loads.get(inst, []):
            votes[unit_of(sink) or driven_unit(sink, depth + 1)] += 1
    votes.pop(None, None)
    if votes:
        resolved[inst] = votes.most_common(1)[0][0]
    else:
        source = drivers.get(inst)
        if source and depth < 40:
            resolved[inst] = unit_of(source) or driven_unit(source, depth + 1)
    return resolved[inst]


# ============================================================================
# Shapes
# ============================================================================

drawing = pya.Layout()
drawing.dbu = 1.0 / dbu_per_um
top = drawing.create_cell("units")
layers = {}
for index, (prefix, _, _) in enumerate(UNITS):
    layers[prefix] = drawing.layer(index + 1, 0)
layers["other"] = drawing.layer(100, 0)
layers["macro"] = drawing.layer(101, 0)
layers["pin"] = drawing.layer(102, 0)
layers["core"] = drawing.layer(103, 0)
layers["text"] = drawing.layer(104, 0)

x_low, y_low, x_high, y_high = die
top.shapes(layers["core"]).insert(pya.Box(x_low, y_low, x_high, y_high))

counts = collections.Counter()
macros = []
for name, master, x, y, orient in components:
    if PHYSICAL_ONLY.match(name) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(x, y, x + round(cell_width * dbu_per_um), y + round(cell_height * dbu_per_um))
    if master.startswith("fakeram"):
        macros.append((name.replace("\\", ""), box))
        continue
    unit = unit_of(name) or driven_unit(name)
    counts[unit or "other"] += 1
    top.shapes(layers[unit or "other"]).insert(box)

font = pya.TextGenerator.default_generator()


def draw_text(value, x, y, height, rotation=pya.Trans.R0, centre=True):
    """Text as polygons of the stroke font, centred on x, y or starting there."""
    region = font.text(value, drawing.dbu, height / 700.0)
    box = region.bbox()
    shift = pya.Trans(-box.center().x if centre else 0, -box.center().y)
    region.transform(shift)
    region.transform(pya.Trans(rotation, x, y))
    top.shapes(layers["text"]).insert(region)


for name, box in macros:
    top.shapes(layers["macro"]).insert(box)
    label = re.search(r"(bank|ram)\[\d+\]", name).group(0)
    draw_text(label, box.center().x, box.center().y, 3500, pya.Trans.R90)

# Ports, widened to show at picture scale
for name, x, y in pins:
    if name in ("VDD", "VSS"):
        continue
    half = 500
    top.shapes(layers["pin"]).insert(pya.Box(x - half, y - half, x + half, y + half))


# Edge names
margin = 4000
label_height = 3500
middle_x = (x_low + x_high) // 2
middle_y = (y_low + y_high) // 2
draw_text("north: tensor out", middle_x, y_high + margin, label_height)
draw_text("south: descriptors, APB, interrupt, clocks, resets, test", middle_x,
          y_low - margin, label_height)
draw_text("west: pixel in, bus entry", x_low - margin, middle_y, label_height, pya.Trans.R90)
draw_text("east: bus exit", x_high + margin, middle_y, label_height, pya.Trans.R90)

# Legend in columns below the die
legend = [(prefix, label) for prefix, label, _ in UNITS]
legend += [("other", "clock root, top level"), ("macro", "SRAM macro"), ("pin", "port")]
columns = 5
column_width = (x_high - x_low) // columns
row_height = 7000
legend_top = y_low - 13000
for index, (layer_name, label) in enumerate(legend):
    column = index % columns
    row = index // columns
    x = x_low + column * column_width
    y = legend_top - row * row_height
    top.shapes(layers[layer_name]).insert(pya.Box(x, y - 4000, x + 4000, y))
    draw_text(label, x + 5500, y - 2000, 3000, centre=False)
legend_bottom = legend_top - ((len(legend) - 1) // columns + 1) * row_height

# ============================================================================
# Picture
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.set_config("cell-box-visible", "false")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()


def show(layer_name, colour, fill=True, frame=None, width=0):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % drawing.get_info(layers[layer_name]).layer
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show("core", CORE_COLOUR, frame=0x000000, width=1)
for prefix, _, colour in UNITS:
    show(prefix, colour)
show("other", OTHER_COLOUR)
show("macro", 0xFFFFFF, fill=False, frame=MACRO_COLOUR, width=2)
show("pin", PIN_COLOUR)
show("text", 0x000000)

picture_width = int(width)
extent = pya.DBox(x_low / dbu_per_um - 10, legend_bottom / dbu_per_um - 2,
                  x_high / dbu_per_um + 10, y_high / dbu_per_um + 10)
picture_height = round(picture_width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image(picture, picture_width, picture_height)

for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print("%-22s %7d cells" % (unit, count))
