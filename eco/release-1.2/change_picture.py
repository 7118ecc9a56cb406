#!/usr/bin/env python3
import argparse
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("change_picture: FAIL: no klayout module in this python, run the script with $PYTHON_EXE")

CELL_FILL = "#e4e4e4"
CELL_FRAME = "#cccccc"
MACRO_FILL = "#e4e4e4"
MACRO_FRAME = "#707070"
UNUSED_SPARE_COLOUR = "#000000"
USED_SPARE_COLOUR = "#e8171f"
REGISTER_COLOUR = "#1f5fbf"
VIA_COLOUR = "#404040"
METAL_COLOURS = {
    "Metal1": "#17becf",
    "Metal2": "#ff7f0e",
    "Metal3": "#2ca02c",
    "Metal4": "#9467bd",
    "Metal5": "#8c564b",
}

SKIPPED_CELL = re.compile(r"^sg13g2_(fill|decap)_|tap")
SPARE_GROUP = re.compile(r"^spare_(\d+)_")

# tie cells beside a register carry its name plus a number, so the cell type suffix must end the name
REGISTER_NAME = re.compile(r"u_window\.(fe_gain\[\d+\]|fe_rx_en)\$_[A-Z]+(_[A-Z0-9]+)?_")

REGION_MARGIN = 60.0
VIA_SIZE = 1.6
WIRE_WIDTH = 3
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER")


def fail(message):
    print(f"change_picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def read_report(path):
    patterns = {
        "spares used": re.compile(r"  (spare_\d+_\w+) \(-?\d+(\.\d+)?, -?\d+(\.\d+)?\)"),
        "nets touched": re.compile(r"  (\S+) \d+ loads"),
    }
    entries = {}
    expected = {}
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        header = re.fullmatch(r"(spares used|nets touched): (\d+)", line)
        if header:
            section = header.group(1)
            if section in entries:
                fail(f"{path} line {number}: a second '{section}:' section")
            entries[section] = []
            expected[section] = int(header.group(2))
            continue
        if section and line.startswith("  "):
            entry = patterns[section].fullmatch(line)
            if not entry:
                fail(f"{path} line {number}: cannot parse '{line.strip()}' under '{section}:'")
            entries[section].append(unescape(entry.group(1)))
            continue
        section = None

    for section in patterns:
        if section not in entries:
            fail(f"{path} has no '{section}:' section")
        if len(entries[section]) != expected[section]:
            fail(f"{path} gives {expected[section]} {section} but lists {len(entries[section])}")
    return entries["spares used"], entries["nets touched"]


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "END" and macro and words[1:2] == [macro]:
                macro = None
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    return sizes


# statements of the sections read, and only the nets asked for, which keeps the NETS section cheap
def def_sections(path, wanted_nets):
    section = None
    statement = []
    keep = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            if words[0] == "-":
                keep = section == "COMPONENTS" or (len(words) > 1 and unescape(words[1]) in wanted_nets)
            if keep:
                statement.extend(words)
            if words[-1] == ";":
                if keep:
                    yield section, statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def coordinate(word, previous):
    if word == "*":
        if previous is None:
            raise ValueError("'*' without a previous point")
        return previous
    return int(word)


# wire segments, vias and patches of one net's regular wiring
def route_shapes(words):
    segments = []
    vias = []
    patches = []
    routing = False
    layer = None
    last = None
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ROUTE_KEYWORDS
            if routing:
                layer = words[index + 2]
                last = None
                index += 3
            else:
                index += 2
            continue
        if not routing or word == ";":
            index += 1
            continue

        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word in ("(", "VIRTUAL"):
            start = index + (word == "VIRTUAL")
            end = words.index(")", start)
            values = words[start + 1:end]
            point = (coordinate(values[0], last and last[0]), coordinate(values[1], last and last[1]))
            if last is not None and word == "(":
                segments.append((layer, last, point))
            last = point
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            left, bottom, right, top = (int(value) for value in words[index + 2:end])
            patches.append((layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            if last is None:
                raise ValueError(f"via {word} without a point")
            vias.append((layer, last))
            index += 1
    return segments, vias, patches


def read_def(path, wanted_nets):
    scale = 1000.0
    components = []
    routes = {}
    for section, words in def_sections(path, wanted_nets):
        if section == "HEADER":
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
        elif section == "COMPONENTS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = float(words[index + 2]), float(words[index + 3])
                    components.append((words[1], words[2], x, y, words[index + 5]))
                    break
        elif section == "NETS":
            name = unescape(words[1])
            try:
                routes[name] = route_shapes(words)
            except (ValueError, IndexError) as error:
                fail(f"cannot parse the wiring of net {name} in {path}: {error}")
    if not components:
        fail(f"no placed components in {path}")
    return scale, components, routes


def hex_colour(text):
    return int(text.lstrip("#"), 16)


def add_layer(view, layout, index, fill, frame, hollow=False, width=1):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = hex_colour(fill)
    properties.frame_color = hex_colour(frame)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def overlaps(box, region):
    return box[0] <= region[2] and box[2] >= region[0] and box[1] <= region[3] and box[3] >= region[1]


def clip(box, region):
    return (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))


def bounding_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(
        description="Draws the spare cells and rerouted nets of a metal-only change around the front-end registers.")
    parser.add_argument("change_report")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    options = parser.parse_args()

    used_spares, touched_nets = read_report(options.change_report)
    sizes = read_macro_sizes(options.lef_files)
    scale, components, routes = read_def(options.def_file, set(touched_nets))

    missing = [name for name in touched_nets if name not in routes]
    if missing:
        fail(f"{len(missing)} nets of {options.change_report} are not in {options.def_file}: {', '.join(missing[:5])}")

    # placed boxes in microns
    macros = []
    cells = []
    boxes = {}
    for name, cell, x, y, orient in components:
        if cell not in sizes:
            fail(f"{name} is a {cell}, which no LEF file defines")
        if SKIPPED_CELL.search(cell):
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        if cell.startswith("RM_"):
            macros.append(box)
        else:
            cells.append((name, box))
            boxes[unescape(name)] = box

    registers = {name: box for name, box in boxes.items() if REGISTER_NAME.fullmatch(name)}
    gain_registers = [name for name in registers if "fe_gain" in name]
    enable_registers = [name for name in registers if "fe_rx_en" in name]
    if not gain_registers:
        fail(f"no u_window.fe_gain register in {options.def_file}")
    if not enable_registers:
        fail(f"no u_window.fe_rx_en register in {options.def_file}")
    missing = [name for name in used_spares if name not in boxes]
    if missing:
        fail(f"{len(missing)} spares of {options.change_report} are not in {options.def_file}: {', '.join(missing[:5])}")

    # region around the used spares and the registers
    left, bottom, right, top_edge = bounding_box([boxes[name] for name in used_spares] + list(registers.values()))
    region = (left - REGION_MARGIN, bottom - REGION_MARGIN, right + REGION_MARGIN, top_edge + REGION_MARGIN)
    region_box = db.DBox(*region)
    region_width = region[2] - region[0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rxbb")
    macro_layer = layout.layer(1, 0)
    cell_layer = layout.layer(2, 0)
    unused_layer = layout.layer(3, 0)
    used_layer = layout.layer(4, 0)
    register_layer = layout.layer(5, 0)
    via_layer = layout.layer(6, 0)
    text_layer = layout.layer(7, 0)
    frame_layer = layout.layer(8, 0)
    label_layer = layout.layer(9, 0)
    metal_layers = {name: layout.layer(20 + number, 0) for number, name in enumerate(METAL_COLOURS)}

    # cells
    used = set(used_spares)
    cell_count = 0
    for box in macros:
        if overlaps(box, region):
            top.shapes(macro_layer).insert(db.DBox(*clip(box, region)))
    for name, box in cells:
        if not overlaps(box, region):
            continue
        name = unescape(name)
        if name in used:
            layer = used_layer
        elif name in registers:
            layer = register_layer
        elif name.startswith("spare_"):
            layer = unused_layer
        else:
            layer = cell_layer
        top.shapes(layer).insert(db.DBox(*clip(box, region)))
        cell_count += 1

    # wires of the touched nets
    segment_count = 0
    via_count = 0
    wired_nets = 0
    for name in touched_nets:
        segments, vias, patches = routes[name]
        drawn = 0
        unknown = {layer for layer, *_ in segments + patches} - set(METAL_COLOURS)
        if unknown:
            fail(f"net {name} has wires on {', '.join(sorted(unknown))}, which the picture has no colour for")
        for layer, start, end in segments:
            if start == end:
                continue
            edge = db.DEdge(start[0] / scale, start[1] / scale, end[0] / scale, end[1] / scale).clipped(region_box)
            if edge is None:
                continue
            top.shapes(metal_layers[layer]).insert(edge)
            drawn += 1
        for layer, box in patches:
            box = tuple(value / scale for value in box)
            if overlaps(box, region):
                top.shapes(metal_layers[layer]).insert(db.DBox(*clip(box, region)))
        for _, (x, y) in vias:
            x, y = x / scale, y / scale
            if overlaps((x, y, x, y), region):
                top.shapes(via_layer).insert(db.DBox(x - VIA_SIZE / 2, y - VIA_SIZE / 2,
                                                     x + VIA_SIZE / 2, y + VIA_SIZE / 2))
                via_count += 1
        segment_count += drawn
        wired_nets += drawn > 0
    if segment_count == 0:
        fail(f"no wire of the {len(touched_nets)} touched nets lies in the region")

    top.shapes(frame_layer).insert(region_box)
    generator = db.TextGenerator.default_generator()

    def text_at(label, x, y, height):
        text = generator.text(label, layout.dbu, height / generator.dheight())
        text.move(db.DVector(x, y).to_itype(layout.dbu))
        return text, text.bbox().enlarged(round(0.2 * height / layout.dbu))

    def add_text(label, x, y, height):
        text, background = text_at(label, x, y, height)
        top.shapes(text_layer).insert(text)
        top.shapes(label_layer).insert(background)
        return background

    # labels go below their cells, or above where they would cover an earlier label
    label_height = 0.009 * region_width
    labelled = [("fe_gain", bounding_box([registers[name] for name in gain_registers]))]
    labelled += [("fe_rx_en", registers[name]) for name in enable_registers]
    groups = {}
    for name in used_spares:
        groups.setdefault(SPARE_GROUP.match(name).group(1), []).append(boxes[name])
    labelled += [(group, bounding_box(group_boxes)) for group, group_boxes in sorted(groups.items())]
    placed = []
    for label, box in labelled:
        y = box[1] - 1.3 * label_height
        if any(text_at(label, box[0], y, label_height)[1].overlaps(other) for other in placed):
            y = box[3] + 0.3 * label_height
        placed.append(add_text(label, box[0], y, label_height))

    # title above, legend below in columns
    text_height = 0.011 * region_width
    row_height = 1.7 * text_height
    swatch = 1.2 * text_height
    add_text(f"{options.def_file}: spare cells and nets of the change", region[0], region[3] + 0.8 * text_height,
             text_height)
    entries = [
        ("standard cells", cell_layer),
        ("macros", macro_layer),
        ("unused spare cells", unused_layer),
        (f"used spare cells ({len(used_spares)})", used_layer),
        ("fe_gain and fe_rx_en registers", register_layer),
        ("vias", via_layer),
    ] + [(f"{name} wires", layer) for name, layer in metal_layers.items()]
    columns = 3
    rows = (len(entries) + columns - 1) // columns
    for position, (label, layer) in enumerate(entries):
        column, row = divmod(position, rows)
        x = region[0] + column * region_width / columns
        y = region[1] - 1.5 * text_height - (row + 1) * row_height
        if layer in metal_layers.values():
            top.shapes(layer).insert(db.DEdge(x, y + swatch / 2, x + swatch, y + swatch / 2))
        else:
            top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        add_text(label, x + 1.5 * swatch, y + 0.15 * swatch, text_height)

    # the layer list is painted in order, last on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, layout, macro_layer, MACRO_FILL, MACRO_FRAME, width=2)
    add_layer(view, layout, cell_layer, CELL_FILL, CELL_FRAME)
    add_layer(view, layout, frame_layer, "#000000", "#000000", hollow=True)
    for name, colour in METAL_COLOURS.items():
        add_layer(view, layout, metal_layers[name], colour, colour, width=WIRE_WIDTH)
    add_layer(view, layout, via_layer, VIA_COLOUR, VIA_COLOUR)
    add_layer(view, layout, unused_layer, UNUSED_SPARE_COLOUR, UNUSED_SPARE_COLOUR)
    add_layer(view, layout, register_layer, REGISTER_COLOUR, REGISTER_COLOUR)
    add_layer(view, layout, used_layer, USED_SPARE_COLOUR, USED_SPARE_COLOUR)
    add_layer(view, layout, label_layer, "#ffffff", "#ffffff")
    add_layer(view, layout, text_layer, "#000000", "#000000")
    view.max_hier()

    area = db.DBox(region[0] - 0.01 * region_width, region[1] - 2.5 * text_height - (rows + 1) * row_height,
                   region[2] + 0.01 * region_width, region[3] + 2.5 * text_height)
    height = round(options.width * area.height() / area.width())
    try:
        view.save_image_with_options(options.output, options.width, height, 0, 2, 0, area, False)
    except RuntimeError as error:
        fail(f"cannot write {options.output}: {error}")

    print(f"region ({region[0]:.1f}, {region[1]:.1f}) to ({region[2]:.1f}, {region[3]:.1f}) um, "
          f"{cell_count} cells, {len(used_spares)} used spares, {len(touched_nets)} nets ({wired_nets} wired in the region), "
          f"{segment_count} wire segments, {via_count} vias, wrote {options.output} ({options.width} x {height})")


if __name__ == "__main__":
    main()
