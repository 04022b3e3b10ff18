# usage: klayout -zz -r flow/layout_picture.py -rd sources=SOURCES -rd output=PNG [-rd width=1200]
import re
import struct
import sys
import zlib

import numpy
import pya

WHITE = (255, 255, 255)
INK = (34, 34, 34)
MACRO_FILL = (214, 222, 232)
MACRO_LINE = (20, 45, 80)
SUPPLY = (120, 120, 120)
SUPPLY_OPACITY = 0.22

# signal metals, drawn with an opacity that follows the share of each pixel that the layer covers
RAIL_METALS = ("M1", "M2")
LOCAL_METALS = ("M1", "M2", "M3", "M4")
LOCAL_COLOR = (40, 80, 160)
LOCAL_GAIN = 3.5
LOCAL_SPREAD = 2
LOCAL_STEPS = 6
METAL_COLORS = {
    "M5": (200, 30, 40),
    "M6": (140, 60, 180),
    "M7": (0, 150, 90),
    "M8": (120, 80, 40),
    "M9": (90, 90, 90),
}
METAL_GAIN = 1.5
METAL_OPACITY = 0.8

# pin groups by port name, in the order in which they are matched
PIN_GROUPS = [
    ("vec_", re.compile(r"^vec_"), (200, 20, 30)),
    ("cmd_", re.compile(r"^cmd_"), (30, 70, 190)),
    ("res_", re.compile(r"^res_"), (20, 130, 50)),
    ("clk_ring", re.compile(r"^clk_ring$"), (210, 110, 0)),
    ("rst_ring_n", re.compile(r"^rst_ring_n$"), (120, 70, 20)),
    ("ring_", re.compile(r"^ring_"), (130, 40, 170)),
    ("clk, rst_n", re.compile(r"^(clk|rst_n)$"), (210, 110, 0)),
    ("scan_, test_mode", re.compile(r"^(scan_|test_mode$)"), (90, 90, 90)),
]


def fail(message):
    print(f"FAIL layout picture: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as lines:
            return [line.split() for line in lines if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_sources(path):
    found = {"layout": [], "shapes": [], "tech": [], "lef": []}
    for words in read_lines(path):
        if words[0] not in found or len(words) != 2:
            fail(f"unreadable line in {path}: {' '.join(words)}")
        found[words[0]].append(words[1])
    for key in ("layout", "shapes", "tech"):
        if len(found[key]) != 1:
            fail(f"{path} must name one {key}")
    return found["layout"][0], found["shapes"][0], found["tech"][0], found["lef"]


# GDS numbers of the metals from the LEF/DEF layer map of the kit's technology file
def read_metals(tech_path):
    try:
        with open(tech_path) as text:
            technology = text.read()
    except OSError as error:
        fail(f"cannot read {tech_path}: {error.strerror}")
    metals = {}
    for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", technology):
        metals[name] = (int(number), int(datatype))
    if sorted(metals) != [f"M{level}" for level in range(1, 10)]:
        fail(f"no layer map for M1 to M9 in {tech_path}")
    return metals


def read_shapes(path):
    die = None
    macros = []
    pins = []
    special = {}
    for words in read_lines(path):
        try:
            box = pya.DBox(*[float(value) for value in words[-4:]])
        except (ValueError, TypeError):
            fail(f"unreadable line in {path}: {' '.join(words)}")
        if words[0] == "die" and len(words) == 5:
            die = box
        elif words[0] == "macro" and len(words) == 7:
            macros.append((words[1].replace("\\", ""), words[2], box))
        elif words[0] == "pin" and len(words) == 7:
            pins.append((words[1].replace("\\", ""), box))
        elif words[0] == "special" and len(words) == 7:
            special.setdefault(words[2], []).append(box)
        else:
            fail(f"unreadable line in {path}: {' '.join(words)}")
    if die is None or not macros or not pins or not special:
        fail(f"{path} holds {0 if die is None else 1} die areas, {len(macros)} macros, {len(pins)} pins and "
             f"{sum(len(boxes) for boxes in special.values())} special wires")
    return die, macros, pins, special


def load(layout_path, tech_path, lefs):
    layout = pya.Layout()
    options = pya.LoadLayoutOptions()
    if layout_path.lower().endswith(".def"):
        technology = pya.Technology()
        technology.load(tech_path)
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        options.lefdef_config = config
    try:
        layout.read(layout_path, options)
    except RuntimeError as error:
        fail(f"cannot read {layout_path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{layout_path} has {len(tops)} top cells")
    return layout, tops[0]


class Canvas:
    def __init__(self, layout, box, pixel):
        self.dbu = layout.dbu
        self.pixel = int(round(pixel / self.dbu))
        self.width = int(round(box.width() / pixel))
        self.height = int(round(box.height() / pixel))
        self.box = pya.DBox(box.left, box.bottom, box.left + self.width * pixel, box.bottom + self.height * pixel)
        self.origin = pya.Point(int(round(box.left / self.dbu)), int(round(box.bottom / self.dbu)))
        self.image = numpy.full((self.height, self.width, 3), 255.0)

    def blend(self, alpha, color):
        alpha = alpha[:, :, None]
        self.image = self.image * (1.0 - alpha) + numpy.array(color, dtype=float) * alpha

    def share(self, region):
        step = pya.Vector(self.pixel, self.pixel)
        area = numpy.array(region.rasterize(self.origin, step, step, self.width, self.height))
        return area / float(self.pixel) ** 2

    def paint(self, region, color, opacity=1.0, gain=1.0):
        self.blend(numpy.clip(self.share(region) * gain, 0.0, 1.0) * opacity, color)

    # text is stroked by a layout view, one color at a time, and blended by its darkness
    def write(self, labels):
        for color in sorted({label[-1] for label in labels}):
            # the view draws a text alone in its cell as a dot, so the canvas box goes in on a hidden layer
            layout = pya.Layout()
            layout.dbu = self.dbu
            cell = layout.create_cell("labels")
            cell.shapes(layout.layer(2, 0)).insert(self.box)
            shapes = cell.shapes(layout.layer(1, 0))
            for string, x, y, size, rotated, _ in [label for label in labels if label[-1] == color]:
                text = pya.DText(string, pya.DTrans(1 if rotated else 0, False, x, y))
                text.size = size
                text.halign = pya.HAlign.HAlignCenter
                text.valign = pya.VAlign.VAlignCenter
                shapes.insert(text)
            view = pya.LayoutView()
            view.show_layout(layout, False)
            # font 2 is the stroked sans serif, because the default bitmap font neither scales nor turns
            for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                               ("grid-show-ruler", "false"), ("text-visible", "true"), ("text-font", "2"),
                               ("apply-text-trans", "true"), ("text-color", "#000000")):
                view.set_config(key, value)
            view.clear_layers()
            properties = pya.LayerPropertiesNode()
            properties.source = "1/0@1"
            view.insert_layer(view.end_layers(), properties)
            view.select_cell(cell.cell_index(), 0)
            view.max_hier()
            pixels = view.get_pixels_with_options(self.width, self.height, 2, 2, 0, self.box)
            darkness = numpy.array([[255 - (pixels.pixel(x, y) & 0xff) for x in range(self.width)]
                                    for y in range(self.height - 1, -1, -1)], dtype=float)
            self.blend(darkness / 255.0, color)

    def rows(self):
        return numpy.flipud(numpy.rint(self.image).astype(numpy.uint8))


def region_of(boxes, dbu):
    region = pya.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    return region


def frame_of(box, thickness, dbu):
    return region_of([box], dbu) - region_of([box.enlarged(-thickness, -thickness)], dbu)


# length of a text in the view's sans-serif font, whose size is its cap height
def text_length(string, size):
    return 0.85 * size * len(string)


# every pin as a tick outside its edge, then one bar and label per group and edge. a label that would overlap
# another takes the next row outwards, with a leader from its bar.
def pin_marks(die, pins, pixel, size):
    edges = {}
    for name, box in pins:
        group = next((entry for entry in PIN_GROUPS if entry[1].search(name)), None)
        if group is None:
            fail(f"pin {name} belongs to no group")
        centre = box.center()
        distances = {"W": centre.x - die.left, "E": die.right - centre.x,
                     "S": centre.y - die.bottom, "N": die.top - centre.y}
        edge = min(distances, key=distances.get)
        along = centre.y if edge in "WE" else centre.x
        edges.setdefault((edge, group[0]), (group[2], []))[1].append(along)

    tick = 4 * pixel
    bar = tick + 2 * pixel
    row = 1.9 * size
    marks = []
    taken = []
    for (edge, label), (color, places) in sorted(edges.items(), key=lambda item: (item[0][0], min(item[1][1]))):
        low = min(places) - pixel
        high = max(places) + pixel
        centre = (low + high) / 2
        text = label if len(places) == 1 else f"{label} ({len(places)})"
        half = text_length(text, size) / 2 + size
        step = 0
        while any(other[0] == edge and other[1] == step and abs(other[2] - centre) < other[3] + half
                  for other in taken):
            step += 1
        taken.append((edge, step, centre, half))
        out = bar + 2 * pixel + row * (step + 0.5)
        bars = [(place - 0.4 * pixel, place + 0.4 * pixel, 0.0, tick) for place in places]
        bars.append((low, high, bar, bar + 1.5 * pixel))
        if step > 0:
            bars.append((centre - 0.5 * pixel, centre + 0.5 * pixel, bar, out - 0.6 * size))
        marks.append((edge, color, bars, text, centre, out))
    return marks


def edge_box(die, edge, low, high, inner, outer):
    if edge == "W":
        return pya.DBox(die.left - outer, low, die.left - inner, high)
    if edge == "E":
        return pya.DBox(die.right + inner, low, die.right + outer, high)
    if edge == "S":
        return pya.DBox(low, die.bottom - outer, high, die.bottom - inner)
    return pya.DBox(low, die.top + inner, high, die.top + outer)


def edge_point(die, edge, along, out):
    if edge == "W":
        return die.left - out, along
    if edge == "E":
        return die.right + out, along
    if edge == "S":
        return along, die.bottom - out
    return along, die.top + out


# palette PNG. the palette is cut from the colors at the median of their widest channel, then every color
# goes to its nearest entry.
def write_png(path, rows, colors=256):
    height, width, _ = rows.shape
    pixels = rows.reshape(-1, 3).astype(numpy.int32)
    coarse = (pixels[:, 0] >> 2) << 12 | (pixels[:, 1] >> 2) << 6 | (pixels[:, 2] >> 2)
    bins, inverse, counts = numpy.unique(coarse, return_inverse=True, return_counts=True)
    means = numpy.zeros((len(bins), 3))
    numpy.add.at(means, inverse.reshape(-1), pixels)
    means /= counts[:, None]
    boxes = [numpy.arange(len(bins))]
    while len(boxes) < colors:
        spans = [numpy.ptp(means[box], axis=0).max() * numpy.sqrt(counts[box].sum()) if len(box) > 1 else -1.0
                 for box in boxes]
        widest = int(numpy.argmax(spans))
        if spans[widest] <= 0:
            break
        box = boxes.pop(widest)
        channel = int(numpy.ptp(means[box], axis=0).argmax())
        box = box[numpy.argsort(means[box, channel])]
        split = int(numpy.searchsorted(numpy.cumsum(counts[box]), counts[box].sum() / 2))
        split = min(max(split, 1), len(box) - 1)
        boxes += [box[:split], box[split:]]
    palette = numpy.array([numpy.average(means[box], axis=0, weights=counts[box]) for box in boxes])
    nearest = numpy.empty(len(bins), dtype=numpy.uint8)
    for start in range(0, len(bins), 4096):
        block = means[start:start + 4096]
        distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    indices = nearest[inverse.reshape(-1)].reshape(height, width)
    raw = b"".join(b"\x00" + line.tobytes() for line in indices)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", numpy.rint(palette).astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


layout_path, shapes_path, tech_path, lefs = read_sources(sources)  # noqa: F821 (set by -rd)
picture_width = int(globals().get("width", 1200))
metals = read_metals(tech_path)
die, macros, pins, special = read_shapes(shapes_path)
layout, top = load(layout_path, tech_path, lefs)
dbu = layout.dbu

# scale and text size, where the pin labels take a share of the width that does not depend on the scale
text_pixels = max(9, round(picture_width / 110))
pixel = die.width() / picture_width
for attempt in range(10):
    size = text_pixels * pixel
    marks = pin_marks(die, pins, pixel, size)
    reach = {edge: max([out for side, _, _, _, _, out in marks if side == edge], default=0.0) + size
             for edge in "WESN"}
    fitted = (die.width() + reach["W"] + reach["E"] + 2 * size) / picture_width
    if abs(fitted - pixel) < 1e-6 * pixel:
        break
    pixel = fitted
legend_height = 3 * size
canvas_box = pya.DBox(die.left - reach["W"] - size, die.bottom - reach["S"] - legend_height,
                      die.right + reach["E"] + size, die.top + reach["N"] + size)
canvas = Canvas(layout, canvas_box, pixel)
labels = []

# signal wires are what the top cell holds on each metal besides the special wires
signal = {}
for name, (number, datatype) in sorted(metals.items()):
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    wires = pya.Region(top.shapes(index)) - region_of(special.get(name, []), dbu)
    if not wires.is_empty():
        signal[name] = wires
if not signal:
    fail(f"no signal wires in {top.name} of {layout_path}")

# layers from the bottom up. the rails are drawn as an even tint, since they repeat every 1.4 pixels.
canvas.paint(region_of([die], dbu), (250, 250, 247))
canvas.paint(region_of([box for _, _, box in macros], dbu), MACRO_FILL)
rails = [box for name in RAIL_METALS for box in special.get(name, [])]
straps = [box for name, boxes in special.items() if name not in RAIL_METALS for box in boxes]
canvas.paint(region_of(rails, dbu), SUPPLY, opacity=SUPPLY_OPACITY / 2, gain=10.0)
canvas.paint(region_of(straps, dbu), SUPPLY, opacity=SUPPLY_OPACITY)

# the lower metals as one smoothed density in a few steps, which also keeps the PNG small, and the upper
# metals wire by wire
local = [name for name in sorted(signal) if name in LOCAL_METALS]
if local:
    share = sum(canvas.share(signal[name]) for name in local) / len(local)
    window = 2 * LOCAL_SPREAD + 1
    total = numpy.cumsum(numpy.cumsum(numpy.pad(numpy.pad(share, LOCAL_SPREAD, mode="edge"), ((1, 0), (1, 0))),
                                      axis=0), axis=1)
    share = (total[window:, window:] - total[:-window, window:] - total[window:, :-window]
             + total[:-window, :-window]) / window ** 2
    share = numpy.rint(numpy.clip(share * LOCAL_GAIN, 0.0, 1.0) * LOCAL_STEPS) / LOCAL_STEPS
    canvas.blend(share * METAL_OPACITY, LOCAL_COLOR)
for name in sorted(signal):
    if name not in LOCAL_METALS:
        canvas.paint(signal[name], METAL_COLORS[name], opacity=METAL_OPACITY, gain=METAL_GAIN)
canvas.paint(frame_of(die, pixel, dbu), INK)

# macro outlines and names
for name, master, box in macros:
    canvas.paint(frame_of(box, 2 * pixel, dbu), MACRO_LINE)
    rotated = box.height() > box.width()
    room = (box.height() if rotated else box.width()) - 4 * size
    height = min(size, room / text_length(name, 1.0))
    half_along = text_length(name, height) / 2 + height / 2
    half_across = height
    backing = pya.DBox(-half_across, -half_along, half_across, half_along) if rotated else \
        pya.DBox(-half_along, -half_across, half_along, half_across)
    centre = box.center()
    canvas.paint(region_of([backing.moved(centre.x, centre.y)], dbu), WHITE, opacity=0.85)
    labels.append((name, centre.x, centre.y, height, rotated, MACRO_LINE))

# pins by group
for edge, color, bars, text, along, out in marks:
    canvas.paint(region_of([edge_box(die, edge, low, high, inner, outer) for low, high, inner, outer in bars], dbu),
                 color)
    x, y = edge_point(die, edge, along, out)
    labels.append((text, x, y, size, edge in "WE", color))

# legend and scale along the bottom
y = canvas.box.bottom + 1.5 * size
x = die.left
legend = [(f"{local[0]} to {local[-1]} density", LOCAL_COLOR, METAL_OPACITY)] if local else []
legend += [(name, METAL_COLORS[name], METAL_OPACITY) for name in sorted(signal) if name not in LOCAL_METALS]
legend += [("supply grid", SUPPLY, SUPPLY_OPACITY * 2), ("SRAM macro", MACRO_FILL, 1.0)]
for text, color, opacity in legend:
    swatch = pya.DBox(x, y - size * 0.6, x + 1.2 * size, y + size * 0.6)
    canvas.paint(region_of([swatch], dbu), color, opacity)
    if text == "SRAM macro":
        canvas.paint(frame_of(swatch, pixel, dbu), MACRO_LINE)
    length = text_length(text, size)
    labels.append((text, x + 1.8 * size + length / 2, y, size, False, INK))
    x += 3.2 * size + length

legend_end = x
scale = 20.0
x = die.right - scale
canvas.paint(region_of([pya.DBox(x, y - pixel, x + scale, y + pixel),
                        pya.DBox(x, y - size / 2, x + pixel, y + size / 2),
                        pya.DBox(x + scale - pixel, y - size / 2, x + scale, y + size / 2)], dbu), INK)
text = f"{scale:.0f} um"
x -= text_length(text, size) / 2 + size
labels.append((text, x, y, size, False, INK))
right = x - text_length(text, size) / 2 - 2 * size
text = f"die {die.width():.3f} x {die.height():.3f} um"
if right - text_length(text, size) > legend_end:
    labels.append((text, right - text_length(text, size) / 2, y, size, False, INK))
canvas.write(labels)

write_png(output, canvas.rows())  # noqa: F821 (set by -rd)
summary = f"{len(macros)} macros, {len(pins)} pins, signal wires on {', '.join(sorted(signal))} of {top.name}"
print(f"layout picture: {output}, {canvas.width} x {canvas.height} px, {summary} from {layout_path}")
