#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("unit_picture: FAIL: no klayout module in this python, run the script with $PYTHON_EXE")

# legend entries: label, top-level instances, fill colour
UNITS = [
    ("ADC input, NCO, derotators", ("u_adc_in", "u_nco", "u_derot"), "#17becf"),
    ("aligner and window", ("u_align", "u_window"), "#1f5fbf"),
    ("fold lanes", ("u_fold_lane",), "#ff7f0e"),
    ("correlator", ("u_corr",), "#2ca02c"),
    ("CIR store", ("u_cir",), "#9467bd"),
    ("detector", ("u_fpd",), "#d62728"),
    ("NB receiver, scheduler", ("u_nb_rx", "u_sched"), "#e6b800"),
    ("results", ("u_results",), "#8c564b"),
    ("APB slave", ("u_apb",), "#e377c2"),
    ("memory self-test, collars", ("u_mbist",), "#ff00ff"),
    ("spare cells", ("spare",), "#000000"),
]
OTHER_LABEL = "buffers, clock tree, other"
OTHER_COLOUR = "#b0b0b0"
MACRO_FILL = "#e4e4e4"
MACRO_FRAME = "#707070"
PIN_COLOUR = "#000000"

# these instances are units of their own but too small to show
SMALL_UNITS = ("u_reset", "u_gate_front", "u_gate_mbist")

SKIPPED_CELL = re.compile(r"^sg13g2_(fill|decap)_|tap")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

# nets wider than this are clocks, resets, enables and buses that span units
NET_FANOUT_LIMIT = 16


def fail(message):
    print(f"unit_picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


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


def def_sections(path):
    section = None
    statement = []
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
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    parts = re.split(r"[./]", unescape(name))

    # a collar sits inside the unit of its macro but is drawn with the controller
    if any(part.startswith("u_collar") or part == "u_mbist" for part in parts):
        return "u_mbist"
    for part in parts:
        if part.startswith("u_"):
            return part
        if not part.startswith("g_"):
            return None
    return None


def read_def(path, net_attribution):
    scale = 1000.0
    die = None
    components = []
    pins = []
    nets = []
    for section, words in def_sections(path):
        if section == "HEADER":
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
        elif section == "COMPONENTS" and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = float(words[index + 2]), float(words[index + 3])
                    components.append((words[1], words[2], x, y, words[index + 5]))
                    break
        elif section == "PINS" and words[0] == "-":
            if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    pins.append((float(words[index + 2]), float(words[index + 3])))
                    break
        elif section == "NETS" and net_attribution and words[0] == "-":
            members = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 1] != "PIN":
                    members.append(words[index + 1])
                index += 4
            nets.append(members)
    if die is None:
        fail(f"no DIEAREA in {path}")
    if not components:
        fail(f"no placed components in {path}")
    return scale, die, components, pins, nets


# each unnamed cell takes the unit most of its labelled neighbours have, breadth first from the named cells
def attribute_by_nets(labels, nets, candidates):
    neighbours = {}
    for members in nets:
        if len(members) < 2 or len(members) > NET_FANOUT_LIMIT:
            continue
        for member in members:
            neighbours.setdefault(member, []).append(members)

    frontier = {member for name in labels for members in neighbours.get(name, ()) for member in members}
    while frontier:
        found = {}
        for name in frontier:
            if name in labels or name not in candidates:
                continue
            votes = Counter(labels[member] for members in neighbours.get(name, ()) for member in members
                            if member in labels)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        labels = {**labels, **found}
        frontier = {member for name in found for members in neighbours[name] for member in members}
    return labels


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


def main():
    parser = argparse.ArgumentParser(description="Draws the standard cells of a placed DEF coloured by top-level unit.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    parser.add_argument("--names-only", action="store_true",
                        help="colour only cells whose names carry a unit, and leave synthesized logic neutral")
    options = parser.parse_args()

    sizes = read_macro_sizes(options.lef_files)
    scale, die, components, pins, nets = read_def(options.def_file, not options.names_only)

    group_of = {}
    for group, (_, instances, _) in enumerate(UNITS):
        for instance in instances:
            group_of[instance] = group
    other = len(UNITS)

    # units from the instance names
    labels = {}
    unknown = Counter()
    skipped = 0
    macros = []
    cells = []
    for name, cell, x, y, orient in components:
        if cell not in sizes:
            fail(f"{name} is a {cell}, which no LEF file defines")
        if SKIPPED_CELL.search(cell):
            skipped += 1
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / scale, y / scale, x / scale + width, y / scale + height)
        if cell.startswith("RM_"):
            macros.append(box)
            continue
        cells.append((name, box))
        unit = unit_of(name)
        if unit is None:
            continue
        if unit in group_of:
            labels[name] = group_of[unit]
        elif unit not in SMALL_UNITS:
            unknown[unit] += 1
    if not labels:
        fail(f"no component of {options.def_file} belongs to a unit of rxbb")
    for unit, count in sorted(unknown.items()):
        print(f"unit_picture: {unit} ({count} cells) has no legend entry and is drawn as other", file=sys.stderr)
    named = Counter(labels.values())

    # synthesized logic takes the unit of the cells it connects to; cells the router added stay neutral
    if not options.names_only:
        unnamed = {name for name, _ in cells if unit_of(name) is None}
        labels = attribute_by_nets(labels, nets, unnamed)
        labels = {name: group for name, group in labels.items() if name not in unnamed or SYNTHESIS_NAME.match(name)}

    # layout with one layer per legend entry
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rxbb")
    macro_layer = layout.layer(1, 0)
    unit_layers = [layout.layer(10 + group, 0) for group in range(len(UNITS) + 1)]
    pin_layer = layout.layer(3, 0)
    die_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)

    for box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))
    counts = Counter()
    unattributed = 0
    for name, box in cells:
        group = labels.get(name, other)
        counts[group] += 1
        if group == other and SYNTHESIS_NAME.match(name):
            unattributed += 1
        top.shapes(unit_layers[group]).insert(db.DBox(*box))

    left, bottom, right, top_edge = (value / scale for value in die)
    die_width, die_height = right - left, top_edge - bottom
    top.shapes(die_layer).insert(db.DBox(left, bottom, right, top_edge))

    # pins as ticks pointing into the die from the nearest edge
    tick_length, tick_width = 0.012 * die_height, 0.004 * die_height
    for x, y in pins:
        x, y = x / scale, y / scale
        edge = min((x - left, "W"), (right - x, "E"), (y - bottom, "S"), (top_edge - y, "N"))[1]
        if edge == "W":
            tick = db.DBox(left - tick_length / 2, y - tick_width / 2, left + tick_length, y + tick_width / 2)
        elif edge == "E":
            tick = db.DBox(right - tick_length, y - tick_width / 2, right + tick_length / 2, y + tick_width / 2)
        elif edge == "S":
            tick = db.DBox(x - tick_width / 2, bottom - tick_length / 2, x + tick_width / 2, bottom + tick_length)
        else:
            tick = db.DBox(x - tick_width / 2, top_edge - tick_length, x + tick_width / 2, top_edge + tick_length / 2)
        top.shapes(pin_layer).insert(tick)

    # legend below the die in two columns, with text large enough to read at a third of the width
    generator = db.TextGenerator.default_generator()
    margin = 0.02 * die_width
    text_height = 0.02 * (die_width + 2 * margin)
    row_height = 1.7 * text_height
    swatch = 1.2 * text_height
    entries = [(label, group) for group, (label, _, _) in enumerate(UNITS)] + [(OTHER_LABEL, other)]
    rows = (len(entries) + 1) // 2
    for position, (label, group) in enumerate(entries):
        column, row = divmod(position, rows)
        x = left + column * die_width / 2
        y = bottom - 2 * margin - (row + 1) * row_height
        top.shapes(unit_layers[group]).insert(db.DBox(x, y, x + swatch, y + swatch))
        text = generator.text(label, layout.dbu, text_height / generator.dheight())
        text.move(db.DVector(x + 1.5 * swatch, y + 0.15 * swatch).to_itype(layout.dbu))
        top.shapes(text_layer).insert(text)

    # drawing order follows the layer list, last on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, layout, text_layer, "#000000", "#000000")
    add_layer(view, layout, pin_layer, PIN_COLOUR, PIN_COLOUR)
    add_layer(view, layout, die_layer, "#000000", "#000000", hollow=True, width=2)
    for group, layer in enumerate(unit_layers):
        colour = UNITS[group][2] if group < len(UNITS) else OTHER_COLOUR
        add_layer(view, layout, layer, colour, colour)
    add_layer(view, layout, macro_layer, MACRO_FILL, MACRO_FRAME, width=2)
    view.max_hier()

    area = db.DBox(left - margin, bottom - 3 * margin - rows * row_height, right + margin, top_edge + margin)
    height = round(options.width * area.height() / area.width())
    try:
        view.save_image_with_options(options.output, options.width, height, 0, 2, 0, area, False)
    except RuntimeError as error:
        fail(f"cannot write {options.output}: {error}")

    total = 0
    for label, group in entries:
        print(f"{label:<28} {counts[group]:>7} cells" +
              (f" ({named[group]} by name)" if group in named else ""))
        total += counts[group]
    print(f"{'standard cells drawn':<28} {total:>7}")
    print(f"{'synthesized, no unit found':<28} {unattributed:>7}")
    print(f"{'macros':<28} {len(macros):>7}")
    print(f"{'fill, decap and tap skipped':<28} {skipped:>7}")
    print(f"{'pins':<28} {len(pins):>7}")
    print(f"wrote {options.output} ({options.width} x {height})")


if __name__ == "__main__":
    main()
