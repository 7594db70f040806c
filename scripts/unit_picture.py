import colorsys
import re
import sys
from collections import Counter, defaultdict

import pya

WIDTH = 800  # pixels
OVERSAMPLING = 1
MAX_NET_PINS = 32
LEVELS = 4

# Nets wider than MAX_NET_PINS (reset, scan enable and select trees) reach many units, so they
# give no vote. A cell that finds no register within LEVELS nets is drawn as "no unit".

# UNIT COLOURS
# A family of numbered units (banks, lanes, engines) shares one hue in shades.
FAMILY_COLOURS = {
    "u_bank": "#2b6cc4",
    "u_lane": "#2e9e48",
    "g_bac": "#e8821e",
    "u_seq": "#8e44ad",
    "u_ctx_store": "#7b2140",
    "u_ctx_sel": "#e754b0",
    "u_bin_route": "#d4b300",
    "u_packer": "#17a2a6",
    "u_base_skid": "#7f8c1a",
    "u_enh_skid": "#47c2f0",
    "u_ahb": "#d62728",
    "u_cdc": "#f28ca6",
    "u_reset_sync": "#000000",
}
SPARE_COLOURS = ["#6b4c9a", "#3e7a6f", "#b85c38", "#5a6e8c"]
CLOCK_COLOUR = "#a0a0a0"
HOLD_COLOUR = "#d0d0d0"
NO_UNIT_COLOUR = "#606060"

# PIN GROUPS
# Checked in order, the first match wins.
PIN_GROUPS = [
    ("base_", r"base_", "#1f5fa8"),
    ("enh_", r"enh_", "#1f5fa8"),
    ("bs_", r"bs_", "#1f5fa8"),
    ("clock", r"(clk|hclk)$", "#c0392b"),
    ("reset", r"(rst_n|hresetn)$", "#c0392b"),
    ("scan", r"(scan_|test_mode)", "#7d3c98"),
    ("AHB", r"(h|irq)", "#1e8449"),
]
OTHER_PIN_COLOUR = "#333333"
CLUSTER_GAP = 30.0  # microns

BACKGROUND = "#ffffff"
DIE_COLOUR = "#f4f4f4"
DIE_EDGE = "#808080"
TEXT_COLOUR = "#202020"
MACRO_FILL = "#ffffff"
MACRO_EDGE = "#202020"

# SIZES IN PIXELS
PAD = 8
TICK = 5
ROW = 14
LABEL_HEIGHT = 8
LEGEND_HEIGHT = 9
LEGEND_ROW = 17
LEGEND_COLUMNS = 4

# KLayout's built-in font has capitals only, and lower case is drawn as upper case.
FONT = pya.TextGenerator.default_generator()
CAP = 0.7  # glyph height at magnification 1
ADVANCE = 0.6
DBU = 0.001


def colour_value(text):
    return int(text.lstrip("#"), 16)


def shade(colour, step, steps):
    red, green, blue = (((colour_value(colour) >> shift) & 255) / 255 for shift in (16, 8, 0))
    hue, lightness, saturation = colorsys.rgb_to_hls(red, green, blue)
    lightness = 0.34 + 0.40 * step / max(steps - 1, 1)
    red, green, blue = colorsys.hls_to_rgb(hue, lightness, saturation)
    return "#%02x%02x%02x" % tuple(round(value * 255) for value in (red, green, blue))


def unit_of(name):
    top, dot, _ = name.replace("\\", "").partition(".")
    return top if dot and top.startswith(("u_", "g_")) else None


def family_of(unit):
    return re.sub(r"(_\d+|\[\d+\])$", "", unit)


def index_of(unit):
    found = re.search(r"(\d+)\]?$", unit)
    return int(found.group(1)) if found else 0


def kind_of(name, master, master_type):
    if master_type == "BLOCK":
        return "macro"
    if re.match(r"(clkbuf_|clkload|delaybuf_)", name):
        return "clock"
    if re.match(r"hold\d", name):
        return "hold"
    if re.match(r"(DFF|SDF|DHL|DLL|ICG)", master) and unit_of(name):
        return "register"
    return "logic"


def text_width(string, height):
    return len(string) * ADVANCE * height / CAP


# READ DATA
data_path, png_path = sys.argv[1], sys.argv[2]
die = None
pins = []
cells = {}
nets = []
with open(data_path) as data:
    for line in data:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            pins.append((fields[1], [float(value) for value in fields[3:7]]))
        elif fields[0] == "inst":
            name, master, master_type = fields[2:5]
            cells[int(fields[1])] = (name, kind_of(name, master, master_type), [float(value) for value in fields[5:9]])
        elif fields[0] == "net":
            nets.append([int(value) for value in fields[1:]])
if die is None or not cells:
    sys.exit(f"unit_picture: no die or no instances in {data_path}")

# UNIT ASSIGNMENT
unit = {index: unit_of(name) for index, (name, kind, box) in cells.items() if kind == "register"}
if not unit:
    sys.exit(f"unit_picture: no register in {data_path} has a unit prefix")
neighbours = defaultdict(list)
for net in nets:
    if len(net) > MAX_NET_PINS:
        continue
    for index in net:
        neighbours[index].extend(other for other in net if other != index and other in cells)

pending = {index for index, (name, kind, box) in cells.items() if kind in ("logic", "hold")}
print(f"unit_picture: {len(unit)} registers named by unit, {len(pending)} other cells")
for level in range(1, LEVELS + 1):
    found = {}
    for index in pending:
        votes = Counter(unit[other] for other in neighbours[index] if other in unit)
        if votes:
            found[index] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
    unit.update(found)
    pending -= found.keys()
    print(f"unit_picture: level {level} assigned {len(found)} cells, {len(pending)} left")

# COLOURS AND LEGEND
families = defaultdict(set)
for name in set(unit.values()):
    families[family_of(name)].add(name)
order = [family for family in FAMILY_COLOURS if family in families]
order += sorted(family for family in families if family not in FAMILY_COLOURS)
unit_colour = {}
legend = []
spare = iter(SPARE_COLOURS * len(order))
for family in order:
    members = sorted(families[family], key=index_of)
    base = FAMILY_COLOURS.get(family) or next(spare)
    if len(members) == 1:
        unit_colour[members[0]] = base
        legend.append((members[0], [base]))
        continue
    for step, member in enumerate(members):
        unit_colour[member] = shade(base, step, len(members))
    span = f"{index_of(members[0])}..{index_of(members[-1])}"
    legend.append((re.sub(r"\d+(\]?)$", span + r"\1", members[0]), [unit_colour[member] for member in members]))
legend += [("clock tree", [CLOCK_COLOUR]), ("hold buffers", [HOLD_COLOUR]), ("no unit", [NO_UNIT_COLOUR])]

# PIN CLUSTERS
# Pins of one group on one side, less than CLUSTER_GAP apart, share one label.
die_left, die_bottom, die_right, die_top = die
sides = defaultdict(lambda: defaultdict(list))
for name, (x0, y0, x1, y1) in pins:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    side = min(distances, key=distances.get)
    bus = re.sub(r"\[\d+\]$", "", name)
    group = next(((label, colour) for label, pattern, colour in PIN_GROUPS if re.match(pattern, name)),
                 (bus, OTHER_PIN_COLOUR))
    sides[side][group].append((y if side in ("west", "east") else x, bus))

clusters = defaultdict(list)
for side, groups in sides.items():
    for (group, colour), members in groups.items():
        members.sort()
        start = 0
        for end in range(1, len(members) + 1):
            if end == len(members) or members[end][0] - members[end - 1][0] > CLUSTER_GAP:
                part = members[start:end]
                clusters[side].append({"group": group, "colour": colour, "low": part[0][0], "high": part[-1][0],
                                       "positions": [position for position, bus in part],
                                       "buses": list(dict.fromkeys(bus for position, bus in part))})
                start = end


# Labels that would overlap along a side go to further rows out from the die.
def pack_rows(side, scale):
    row_ends = []
    for cluster in sorted(clusters[side], key=lambda item: (item["low"], -item["high"])):
        label = ", ".join(cluster["buses"])
        if len(cluster["buses"]) > 1 and text_width(label, LABEL_HEIGHT) > (cluster["high"] - cluster["low"]) * scale:
            label = cluster["group"]
        middle = (cluster["low"] + cluster["high"]) / 2
        half = (text_width(label, LABEL_HEIGHT) / 2 + 3) / scale
        start, end = min(cluster["low"], middle - half), max(cluster["high"], middle + half)
        row = next((number for number, last in enumerate(row_ends) if last < start), len(row_ends))
        if row == len(row_ends):
            row_ends.append(end)
        row_ends[row] = end
        cluster.update(label=label, row=row)
    return len(row_ends)


# GEOMETRY
# The scale depends on the label margins and they on the scale, so a few passes settle both.
die_width = die_right - die_left
scale = (WIDTH - 2 * PAD - 2 * TICK) / die_width
for attempt in range(3):
    margin = {side: TICK + ROW * pack_rows(side, scale) for side in ("west", "east", "south", "north")}
    scale = (WIDTH - 2 * PAD - margin["west"] - margin["east"]) / die_width

legend_rows = -(-len(legend) // LEGEND_COLUMNS)
legend_top = die_bottom - (margin["south"] + PAD) / scale
view_box = pya.DBox(die_left - (margin["west"] + PAD) / scale,
                    legend_top - (legend_rows * LEGEND_ROW + PAD) / scale,
                    die_right + (margin["east"] + PAD) / scale,
                    die_top + (margin["north"] + PAD) / scale)
height = round(view_box.height() * scale)

# LAYOUT
layout = pya.Layout()
layout.dbu = DBU
top = layout.create_cell("picture")
layers = {}


def layer_for(colour, filled=True, width=1):
    key = (colour, filled, width)
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def to_dbu(value):
    return round(value / DBU)


def add_box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))


# A rotated label reads upwards and lies between x and x + height.
def add_text(layer, string, x, y, height, rotate=False, centre=False):
    region = FONT.text(string, DBU, height / CAP)
    shift = region.bbox().width() * DBU / 2 if centre else 0
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90, to_dbu(x + height), to_dbu(y - shift)))
    else:
        region.transform(pya.Trans(to_dbu(x - shift), to_dbu(y)))
    top.shapes(layer).insert(region)


# Die and cells
add_box(layer_for(DIE_COLOUR), die_left, die_bottom, die_right, die_top)
add_box(layer_for(DIE_EDGE, filled=False), die_left, die_bottom, die_right, die_top)
for index, (name, kind, box) in cells.items():
    if kind == "macro":
        continue
    if kind == "hold":
        colour = HOLD_COLOUR
    elif kind == "clock":
        colour = CLOCK_COLOUR
    else:
        colour = unit_colour[unit[index]] if index in unit else NO_UNIT_COLOUR
    add_box(layer_for(colour), *box)

# Macros
macro_fill = layer_for(MACRO_FILL)
macro_edge = layer_for(MACRO_EDGE, filled=False, width=2)
text_layer = layer_for(TEXT_COLOUR)
text_height = LABEL_HEIGHT / scale
for name, kind, (x0, y0, x1, y1) in cells.values():
    if kind != "macro":
        continue
    add_box(macro_fill, x0, y0, x1, y1)
    add_box(macro_edge, x0, y0, x1, y1)
    label = name.replace("\\", "")
    if text_width(label, LABEL_HEIGHT) <= (x1 - x0) * scale - 6:
        add_text(text_layer, label, (x0 + x1) / 2, (y0 + y1 - text_height) / 2, text_height, centre=True)
    elif text_width(label, LABEL_HEIGHT) <= (y1 - y0) * scale - 6:
        add_text(text_layer, label, (x0 + x1 - text_height) / 2, (y0 + y1) / 2, text_height,
                 rotate=True, centre=True)
    else:
        parts = label.split(".")
        spacing = 1.5 * text_height
        first = (y0 + y1 - text_height) / 2 + (len(parts) - 1) * spacing / 2
        for number, part in enumerate(parts):
            add_text(text_layer, part, (x0 + x1) / 2, first - number * spacing, text_height, centre=True)

# Pins and labels
tick = TICK / scale
gap = 2 / scale
half_pin = 0.5 / scale
for side, side_clusters in clusters.items():
    for cluster in side_clusters:
        layer = layer_for(cluster["colour"])
        depth = tick + cluster["row"] * ROW / scale
        for position in cluster["positions"]:
            if side == "west":
                add_box(layer, die_left - depth, position - half_pin, die_left + tick / 2, position + half_pin)
            elif side == "east":
                add_box(layer, die_right - tick / 2, position - half_pin, die_right + depth, position + half_pin)
            elif side == "south":
                add_box(layer, position - half_pin, die_bottom - depth, position + half_pin, die_bottom + tick / 2)
            else:
                add_box(layer, position - half_pin, die_top - tick / 2, position + half_pin, die_top + depth)
        middle = (cluster["low"] + cluster["high"]) / 2
        if side == "west":
            add_text(layer, cluster["label"], die_left - depth - gap - text_height, middle, text_height,
                     rotate=True, centre=True)
        elif side == "east":
            add_text(layer, cluster["label"], die_right + depth + gap, middle, text_height, rotate=True, centre=True)
        elif side == "south":
            add_text(layer, cluster["label"], middle, die_bottom - depth - gap - text_height, text_height, centre=True)
        else:
            add_text(layer, cluster["label"], middle, die_top + depth + gap, text_height, centre=True)

# Legend
column_width = (view_box.width() - 2 * PAD / scale) / LEGEND_COLUMNS
swatch = 10 / scale
legend_height = LEGEND_HEIGHT / scale
for number, (label, colours) in enumerate(legend):
    x = view_box.left + PAD / scale + number // legend_rows * column_width
    y = legend_top - (number % legend_rows + 1) * LEGEND_ROW / scale
    for colour in colours:
        add_box(layer_for(colour), x, y, x + swatch, y + swatch)
        x += swatch + 1 / scale
    add_text(text_layer, label, x + 4 / scale, y + (swatch - legend_height) / 2, legend_height)

# RENDER
# Layers are drawn in the order they were made, so text and pins come out on top of the cells.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
for (colour, filled, width), index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.frame_color = colour_value(colour)
    node.width = width
    node.dither_pattern = 0 if filled else 1
    if filled:
        node.fill_color = colour_value(colour)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(png_path, WIDTH, height, 0, OVERSAMPLING, 0, view_box, False)
print(f"unit_picture: {png_path} written, {WIDTH} x {height} pixels")
