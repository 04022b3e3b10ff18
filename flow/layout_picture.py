# usage: klayout -zz -r flow/layout_picture.py -rd sources=SOURCES -rd output=PNG [-rd width=800]
# SOURCES holds lines "layout PATH" (GDS or DEF), "tech LYT" and "lef PATH", as flow/picture_source.tcl writes them
import sys

import pya

MACRO_LAYER = (1000, 0)
CELL_LAYER = (1001, 0)
FRAME_LAYER = (1002, 0)
TOP_METAL = (90, 0)
DIE_AREA = (235, 0)

# drawing order, last on top: layer, fill, frame, dither pattern
STYLE = [
    (CELL_LAYER, 0x9fb8d0, 0x9fb8d0, 0),
    (MACRO_LAYER, 0x2f4f6f, 0x10202f, 0),
    (TOP_METAL, 0xe08a2e, 0xa05a10, 0),
    (FRAME_LAYER, 0x000000, 0x000000, 1),
]


def fail(message):
    print(f"FAIL layout picture: {message}")
    sys.exit(1)


def read_sources(path):
    found = {"layout": [], "tech": [], "lef": []}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.strip().partition(" ")
            if key not in found or not value:
                fail(f"unreadable line in {path}: {line.strip()}")
            found[key].append(value)
    if len(found["layout"]) != 1 or len(found["tech"]) != 1:
        fail(f"{path} must name one layout and one technology")
    return found["layout"][0], found["tech"][0], found["lef"]


# class and size of every LEF macro, in um
def read_macros(lefs):
    macros = {}
    for lef in lefs:
        name = None
        with open(lef) as lines:
            for line in lines:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "origin": (0.0, 0.0)}
                elif name is None or not words:
                    continue
                elif words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and len(words) >= 3:
                    macros[name]["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return macros


def load(layout_path, tech_path, lefs):
    layout = pya.Layout()
    if layout_path.lower().endswith(".def"):
        technology = pya.Technology()
        technology.load(tech_path)
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        options.lefdef_config = config
        layout.read(layout_path, options)
    else:
        layout.read(layout_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{layout_path} has {len(tops)} top cells")
    return layout, tops[0]


# macro outlines from their LEF size, because the kit's SRAMs stream as empty cells; standard cells as
# their placed boxes, without fill, taps and decaps
def mark_instances(layout, top, macros):
    macro_shapes = top.shapes(layout.layer(*MACRO_LAYER))
    cell_shapes = top.shapes(layout.layer(*CELL_LAYER))
    counts = {"macro": 0, "cell": 0}
    for instance in top.each_inst():
        if instance.is_regular_array():
            fail(f"array instance of {instance.cell.name} in {top.name}")
        macro = macros.get(instance.cell.name)
        if macro is None:
            continue
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            width, height = macro["size"]
            origin_x, origin_y = macro["origin"]
            outline = pya.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
            macro_shapes.insert(outline.transformed(instance.dcplx_trans))
            counts["macro"] += 1
        elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
            cell_shapes.insert(instance.bbox())
            counts["cell"] += 1
    if counts["macro"] == 0 or counts["cell"] == 0:
        fail(f"found {counts['macro']} macros and {counts['cell']} standard cells in {top.name}")
    return counts


def die_box(layout, top):
    index = layout.find_layer(*DIE_AREA)
    if index is not None:
        box = pya.Region(top.shapes(index)).bbox()
        if not box.empty():
            return box
    return top.bbox()


def render(layout, top, output, width):
    die = die_box(layout, top)
    frame = top.shapes(layout.layer(*FRAME_LAYER))
    thickness = max(1, int(die.width() / width))
    frame.insert(pya.Region(die) - pya.Region(die.enlarged(-thickness, -thickness)))
    if layout.find_layer(*TOP_METAL) is None:
        fail(f"no top metal ({TOP_METAL[0]}/{TOP_METAL[1]}) in {top.name}")

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.clear_layers()
    for (number, datatype), fill, outline, dither in STYLE:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.select_cell(top.cell_index(), 0)
    view.max_hier()

    margin = die.width() // 100
    target = die.enlarged(margin, margin).to_dtype(layout.dbu)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(output, width, height, 0, 0, 0, target, False)
    return height


layout_path, tech_path, lefs = read_sources(sources)  # noqa: F821 (set by -rd)
picture_width = int(globals().get("width", 800))
layout, top = load(layout_path, tech_path, lefs)
counts = mark_instances(layout, top, read_macros(lefs))
summary = f"{counts['macro']} macros and {counts['cell']} standard cells of {top.name} from {layout_path}"
picture_height = render(layout, top, output, picture_width)  # noqa: F821 (set by -rd)
print(f"layout picture: {output}, {picture_width} x {picture_height} px, {summary}")
