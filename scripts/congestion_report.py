#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("congestion-report: FAIL: no klayout module in this python, run the script with $PYTHON_EXE")

# entry lines of the router's congestion report, in this order
ENTRY_LINES = [
    ("violation type", re.compile(r"violation type: (Horizontal|Vertical) congestion\s*")),
    ("srcs", re.compile(r"\s*srcs:((?:\s+net:\S+)*)\s*")),
    ("comment", re.compile(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*")),
    ("bbox", re.compile(r"\s*bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)\s*")),
]

ADJUSTMENT = re.compile(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)\s*$")
SKIPPED_CELL = re.compile(r"^sg13g2_(fill|decap)_|tap")
REGISTER_CELL = re.compile(r"^sg13g2_s?df")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
BUFFER_NET = re.compile(r"^net\d+$")
REGISTER_SUFFIX = re.compile(r"\$_.*$")

# overflow of a gcell: the lower bound of each band, and the colours from light to dark
BANDS = [1, 3, 6, 10]
COLOURS = {
    "horizontal": ["#fdd49e", "#fc8d59", "#d7301f", "#7f0000"],
    "vertical": ["#c6dbef", "#6baed6", "#2171b5", "#08306b"],
    "both": ["#dadaeb", "#9e9ac8", "#6a51a3", "#3f007d"],
}
MACRO_FILL = "#ececec"
MACRO_FRAME = "#606060"
SOFT_FRAME = "#2ca02c"

# a region lies beside a macro or an edge within this distance
NEAR_UM = 30.0


def fail(message):
    print(f"congestion-report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Entry:
    __slots__ = ("direction", "nets", "capacity", "usage", "overflow", "box", "column", "row")


def read_report(path):
    entries = []
    step = 0
    entry = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            name, pattern = ENTRY_LINES[step]
            match = pattern.fullmatch(line)
            if not match:
                fail(f"{path} line {number}: expected the {name} line of an entry, found '{line.strip()[:80]}'")
            if step == 0:
                entry = Entry()
                entry.direction = match.group(1).lower()
            elif step == 1:
                entry.nets = [word[4:] for word in match.group(1).split()]
            elif step == 2:
                entry.capacity, entry.usage, entry.overflow = (int(value) for value in match.groups())
            else:
                entry.box = tuple(float(value) for value in match.groups()[:4])
                if entry.box[2] <= entry.box[0] or entry.box[3] <= entry.box[1]:
                    fail(f"{path} line {number}: empty bbox")
                entries.append(entry)
            step = (step + 1) % len(ENTRY_LINES)
    if step != 0:
        fail(f"{path} ends inside an entry, before its {ENTRY_LINES[step][0]} line")
    if not entries:
        fail(f"{path} holds no congestion entry")
    return entries


def read_lefs(paths):
    sizes = {}
    blocks = set()
    layers = []
    for path in paths:
        macro = None
        layer = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = {"name": words[1]}
                elif words[0] == "END" and len(words) > 1:
                    if macro and words[1] == macro:
                        macro = None
                    elif layer and words[1] == layer["name"]:
                        if layer.get("type") == "ROUTING":
                            layers.append(layer)
                        layer = None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1:2] == ["BLOCK"]:
                    blocks.add(macro)
                elif layer and words[0] in ("TYPE", "DIRECTION", "PITCH") and len(words) > 1:
                    layer[words[0].lower()] = words[1]
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    if not blocks:
        fail("no macro of CLASS BLOCK in the LEF files")
    if not layers:
        fail("no routing layer in the LEF files")
    return sizes, blocks, layers


def def_statements(path):
    section = None
    statement = []
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section in ("NETS", "SPECIALNETS"):
                if words[:2] == ["END", section]:
                    section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[:2] == ["END", section]:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def read_def(path, sizes, blocks):
    scale = 1000.0
    die = None
    rows = []
    macros = []
    cells = []
    pins = []
    soft = []
    hard = []
    for section, words in def_statements(path):
        if section == "HEADER":
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW" and len(words) >= 11:
                rows.append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            place = placement(words)
            if place is None:
                continue
            name, master = words[1].replace("\\", ""), words[2]
            if master not in sizes:
                fail(f"{name} is a {master}, which no LEF file defines")
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (place[0] / scale, place[1] / scale, place[0] / scale + width, place[1] / scale + height)
            if master in blocks:
                macros.append((name, box))
            elif not SKIPPED_CELL.search(master):
                cells.append((name, master, box))
        elif section == "PINS" and words[0] == "-":
            if "POWER" in words or "GROUND" in words:
                continue
            place = placement(words)
            if place:
                pins.append((place[0] / scale, place[1] / scale))
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
            index = words.index("RECT")
            box = tuple(float(words[index + offset]) / scale for offset in (2, 3, 6, 7))
            (soft if "SOFT" in words or "PARTIAL" in words else hard).append(box)
    if die is None:
        fail(f"no DIEAREA in {path}")
    die = tuple(value / scale for value in die)
    if not rows:
        fail(f"no ROW in {path}")
    if not macros:
        fail(f"no macro among the components of {path}")
    if not cells:
        fail(f"no placed standard cell in {path}")
    core = core_of(rows, scale, sizes)
    return die, core, macros, cells, pins, soft, hard


def core_of(rows, scale, sizes):
    left = bottom = math.inf
    right = top = -math.inf
    for words in rows:
        x, y = float(words[3]) / scale, float(words[4]) / scale
        count, step = int(words[7]), float(words[11]) / scale
        if words[2] not in sizes:
            fail(f"row {words[1]} stands on site {words[2]}, which no LEF file defines")
        height = sizes[words[2]][1]
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + count * step), max(top, y + height)
    return left, bottom, right, top


def read_adjustments(path, layers, layer_range):
    names = [layer["name"] for layer in layers]

    def span(text):
        first, _, last = text.partition("-")
        last = last or first
        if first not in names or last not in names:
            fail(f"{path} names a layer range {text} that the LEF files do not hold")
        return names[names.index(first):names.index(last) + 1]

    routed = span(layer_range)
    adjustments = {}
    with open_text(path) as stream:
        for line in stream:
            match = ADJUSTMENT.match(line)
            if match:
                for name in span(match.group(1)):
                    adjustments[name] = float(match.group(2))
    if not adjustments:
        fail(f"no set_global_routing_layer_adjustment in {path}")
    used = []
    for layer in layers:
        if layer["name"] not in routed:
            continue
        if layer.get("direction") not in ("HORIZONTAL", "VERTICAL") or "pitch" not in layer:
            fail(f"routing layer {layer['name']} has no direction or pitch in the LEF files")
        used.append((layer["name"], layer["direction"].lower(), float(layer["pitch"]),
                     adjustments.get(layer["name"], 0.0)))
    return used


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


# where the box lies as seen from the macro, by its centre
def side_of(box, macro):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    if centre_x > macro[2]:
        return "east of"
    if centre_x < macro[0]:
        return "west of"
    if centre_y > macro[3]:
        return "north of"
    if centre_y < macro[1]:
        return "south of"
    return "over"


def net_family(name):
    name = name.replace("\\", "")
    if name.startswith("clknet_"):
        return "clock tree (clknet_*)"
    if SYNTHESIS_NAME.match(name):
        return "synthesized (_N_)"
    if BUFFER_NET.match(name):
        return "buffered (netN)"
    return re.sub(r"\[\d+\]", "[*]", name)


def register_family(name):
    return re.sub(r"\[\d+\]", "[*]", REGISTER_SUFFIX.sub("", name))


def shares(counter, total, count):
    return ", ".join(f"{name} {100.0 * value / total:.0f}%" for name, value in counter.most_common(count))


def box_text(box):
    return f"({box[0]:.0f}, {box[1]:.0f}) - ({box[2]:.0f}, {box[3]:.0f})"


def regions_of(gcells):
    seen = set()
    regions = []
    for start in gcells:
        if start in seen:
            continue
        seen.add(start)
        stack = [start]
        members = []
        while stack:
            column, row = stack.pop()
            members.append((column, row))
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in gcells and neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        regions.append(members)
    return regions


def features(box, macros, core, pins, soft):
    near = sorted((distance(box, macro_box), name, macro_box) for name, macro_box in macros)
    beside = [item for item in near if item[0] <= NEAR_UM] or near[:1]
    sides = defaultdict(list)
    for gap, name, macro_box in beside:
        sides[side_of(box, macro_box)].append(f"{macro_label(name)} ({gap:.0f} um)")
    words = []
    for side, names in sides.items():
        more = f" and {len(names) - 4} more" if len(names) > 4 else ""
        words.append(f"{side} {', '.join(names[:4])}{more}")
    edges = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
    for edge, gap in edges.items():
        if gap <= NEAR_UM:
            grown = (box[0] - NEAR_UM, box[1] - NEAR_UM, box[2] + NEAR_UM, box[3] + NEAR_UM)
            count = sum(1 for x, y in pins if grown[0] <= x <= grown[2] and grown[1] <= y <= grown[3])
            words.append(f"{edge} core edge ({max(gap, 0.0):.0f} um, {count} pins)")
    for blockage in soft:
        if overlap(box, blockage) > 0:
            words.append(f"soft blockage {box_text(blockage)}")
    return words


def hex_colour(text):
    return int(text.lstrip("#"), 16)


def add_layer(view, layout, index, fill, frame, hollow=False, width=1, pattern=0):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = hex_colour(fill)
    properties.frame_color = hex_colour(frame)
    properties.dither_pattern = 1 if hollow else pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def band_of(overflow):
    return max([index for index, low in enumerate(BANDS) if overflow >= low] or [0])


def kind_of(horizontal, vertical):
    if horizontal >= 2 * vertical:
        return "horizontal"
    if vertical >= 2 * horizontal:
        return "vertical"
    return "both"


def macro_label(name):
    return re.sub(r"\.u_macro$", "", name)


def draw(output, width, die, core, macros, soft, gcell_boxes, gcell_overflow, ranked):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    die_layer = layout.layer(1, 0)
    core_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    soft_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)
    region_layer = layout.layer(6, 0)
    label_layer = layout.layer(7, 0)
    kinds = list(COLOURS)
    band_layers = {(kind, band): layout.layer(20 + 4 * position + band, 0)
                   for position, kind in enumerate(kinds) for band in range(len(BANDS))}

    generator = db.TextGenerator.default_generator()
    left, bottom, right, top_edge = die
    die_width = right - left

    def text(label, x, y, height, layer):
        shape = generator.text(label, layout.dbu, height / generator.dheight())
        shape.move(db.DVector(x, y).to_itype(layout.dbu))
        top.shapes(layer).insert(shape)

    top.shapes(die_layer).insert(db.DBox(*die))
    top.shapes(core_layer).insert(db.DBox(*core))
    for name, box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))
        label = macro_label(name)
        height = min(0.25 * (box[3] - box[1]), 0.9 * (box[2] - box[0]) / max(len(label), 1), 0.012 * die_width)
        text(label, box[0] + 0.4 * height, box[1] + 0.4 * height, height, label_layer)
    for box in soft:
        top.shapes(soft_layer).insert(db.DBox(*box))

    for key, (horizontal, vertical) in gcell_overflow.items():
        layer = band_layers[(kind_of(horizontal, vertical), band_of(horizontal + vertical))]
        top.shapes(layer).insert(db.DBox(*gcell_boxes[key]))

    rank_height = 0.018 * die_width
    for rank, region in enumerate(ranked, 1):
        box = region["box"]
        top.shapes(region_layer).insert(db.DBox(*box))
        text(str(rank), box[0], box[3] + 0.2 * rank_height, rank_height, text_layer)

    # legend below the die: one row per direction, one swatch per band
    margin = 0.02 * die_width
    text_height = 0.016 * die_width
    row_height = 1.8 * text_height
    swatch = 1.2 * text_height
    label_width = 9 * text_height
    column_width = 4.5 * text_height
    header_y = bottom - 2 * margin - row_height
    for band, low in enumerate(BANDS):
        high = BANDS[band + 1] - 1 if band + 1 < len(BANDS) else None
        label = f"{low}" if high == low else f"{low}-{high}" if high else f"{low}+"
        text(label, left + label_width + band * column_width, header_y, text_height, text_layer)
    text("overflow per gcell, tracks", left + label_width + len(BANDS) * column_width, header_y,
         text_height, text_layer)
    for position, kind in enumerate(kinds):
        y = header_y - (position + 1) * row_height
        text(kind, left, y, text_height, text_layer)
        for band in range(len(BANDS)):
            x = left + label_width + band * column_width
            top.shapes(band_layers[(kind, band)]).insert(db.DBox(x, y, x + swatch, y + swatch))
    note_y = header_y - (len(kinds) + 1) * row_height
    text("numbered frames: the regions of the summary, green hatch: soft placement blockages", left, note_y,
         text_height, text_layer)
    legend_bottom = note_y

    # drawing order follows the layer list, last on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, layout, macro_layer, MACRO_FILL, MACRO_FRAME, width=2)
    add_layer(view, layout, core_layer, "#a0a0a0", "#a0a0a0", hollow=True)
    add_layer(view, layout, die_layer, "#000000", "#000000", hollow=True, width=2)
    add_layer(view, layout, soft_layer, SOFT_FRAME, SOFT_FRAME, width=1, pattern=5)
    add_layer(view, layout, label_layer, "#808080", "#808080")
    for kind in kinds:
        for band in range(len(BANDS)):
            colour = COLOURS[kind][band]
            add_layer(view, layout, band_layers[(kind, band)], colour, colour)
    add_layer(view, layout, region_layer, "#000000", "#000000", hollow=True, width=2)
    add_layer(view, layout, text_layer, "#000000", "#000000")
    view.max_hier()

    area = db.DBox(left - margin, legend_bottom - margin, right + margin, top_edge + margin + rank_height)
    height = round(width * area.height() / area.width())
    try:
        view.save_image_with_options(output, width, height, 0, 2, 0, area, False)
    except RuntimeError as error:
        fail(f"cannot write {output}: {error}")
    return height


def main():
    parser = argparse.ArgumentParser(
        description="Draws the congested gcells of a global-route congestion report over the die and lists the hot regions.")
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--adjustments", required=True, help="Tcl file with the layer adjustments of the global route")
    parser.add_argument("--layers", required=True, help="routing layers, such as Metal2-Metal5")
    parser.add_argument("--top", type=int, default=10, help="regions and tiles listed")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    parser.add_argument("--compare", help="another congestion report, whose overflow in each region is listed")
    options = parser.parse_args()

    entries = read_report(options.report)
    others = read_report(options.compare) if options.compare else None
    sizes, blocks, layers = read_lefs(options.lef_files)
    routed = read_adjustments(options.adjustments, layers, options.layers)
    die, core, macros, cells, pins, soft, hard = read_def(options.def_file, sizes, blocks)

    # gcell grid from the entries' boxes
    pitch = Counter(round(entry.box[2] - entry.box[0], 3) for entry in entries).most_common(1)[0][0]
    gcell_boxes = {}
    for entry in entries:
        entry.column, entry.row = round(entry.box[0] / pitch), round(entry.box[1] / pitch)
        if abs(entry.box[0] - entry.column * pitch) > 0.005 or abs(entry.box[1] - entry.row * pitch) > 0.005:
            fail(f"entry at {box_text(entry.box)} is off the {pitch} um gcell grid")
        if entry.box[0] >= die[2] or entry.box[1] >= die[3] or entry.box[0] < die[0] or entry.box[1] < die[1]:
            fail(f"entry at {box_text(entry.box)} lies outside the die {box_text(die)} of {options.def_file}")
        gcell_boxes[(entry.column, entry.row)] = entry.box

    # overflow and counts by direction
    directions = ("horizontal", "vertical")
    count = Counter(entry.direction for entry in entries)
    overflow = Counter()
    excess = Counter()
    within = Counter()
    for entry in entries:
        overflow[entry.direction] += entry.overflow
        excess[entry.direction] += max(entry.usage - entry.capacity, 0)
        within[entry.direction] += entry.usage <= entry.capacity
    total_overflow = sum(overflow.values())

    print(f"report                 {options.report}")
    print(f"layout                 {options.def_file}")
    print(f"die                    {box_text(die)} um, core {box_text(core)} um")
    print(f"gcell                  {pitch:g} um")
    print()
    print(f"{'':<44}{'entries':>8}{'overflow':>10}{'usage-capacity':>16}{'usage<=capacity':>17}")
    for direction in directions:
        print(f"{direction:<44}{count[direction]:>8}{overflow[direction]:>10}{excess[direction]:>16}{within[direction]:>17}")
    print(f"{'total':<44}{len(entries):>8}{total_overflow:>10}{sum(excess.values()):>16}{sum(within.values()):>17}")
    print("Overflow is the report's congestion figure, the sum of each layer's excess over its adjusted capacity.")
    print("Capacity and usage are summed over the direction's layers, so an entry can overflow within its capacity.")

    # layer tracks, and the entries that may lack real tracks
    print()
    print(f"{'layer':<10}{'direction':<12}{'pitch um':>9}{'adjustment':>12}{'tracks':>8}{'adjusted':>10}")
    adjustment_range = defaultdict(list)
    for name, direction, layer_pitch, adjustment in routed:
        tracks = int(pitch / layer_pitch + 1e-6)
        adjusted = int(tracks * (1.0 - adjustment) + 1e-6)
        adjustment_range[direction].append(adjustment)
        print(f"{name:<10}{direction:<12}{layer_pitch:>9g}{adjustment:>12g}{tracks:>8}{adjusted:>10}")
    for direction in directions:
        if direction not in adjustment_range:
            fail(f"no {direction} layer among {options.layers}")
    print()
    print(f"{'entries whose usage exceeds':<60}{'horizontal':>11}{'vertical':>10}")
    tests = [
        ("capacity 0 (no adjusted track left)", lambda entry: entry.capacity == 0 and entry.usage > 0),
        ("capacity / (1 - largest adjustment)",
         lambda entry: entry.usage > entry.capacity / (1.0 - max(adjustment_range[entry.direction]))),
        ("capacity / (1 - smallest adjustment)",
         lambda entry: entry.usage > entry.capacity / (1.0 - min(adjustment_range[entry.direction]))),
    ]
    for label, test in tests:
        found = Counter(entry.direction for entry in entries if test(entry))
        print(f"{label:<60}{found['horizontal']:>11}{found['vertical']:>10}")
    over_macro = sum(1 for entry in entries if entry.capacity == 0 and entry.usage > 0 and
                     any(overlap(entry.box, box) > 0.5 * pitch * pitch for _, box in macros))
    print(f"{'capacity 0 entries over a macro':<60}{over_macro:>21}")

    # overflow per gcell
    gcell_overflow = defaultdict(lambda: [0, 0])
    gcell_nets = defaultdict(Counter)
    for entry in entries:
        gcell_overflow[(entry.column, entry.row)][directions.index(entry.direction)] += entry.overflow
        for net in entry.nets:
            gcell_nets[(entry.column, entry.row)][net_family(net)] += 1

    # cells by gcell, for density and the registers beneath a region
    cell_area = defaultdict(float)
    registers = defaultdict(Counter)
    for name, master, box in cells:
        key = (int(box[0] // pitch), int(box[1] // pitch))
        cell_area[key] += (box[2] - box[0]) * (box[3] - box[1])
        if REGISTER_CELL.match(master) and name.startswith(("u_", "g_")):
            registers[key][register_family(name)] += 1

    # gcells whose centre no cell may take, under a macro or a hard blockage
    blocked = set()
    for box in [macro for _, macro in macros] + hard:
        for column in range(int(box[0] // pitch), int(box[2] // pitch) + 1):
            for row in range(int(box[1] // pitch), int(box[3] // pitch) + 1):
                x, y = (column + 0.5) * pitch, (row + 0.5) * pitch
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    blocked.add((column, row))

    # regions of touching gcells, the largest overflow first
    ranked = []
    for members in regions_of(set(gcell_overflow)):
        columns = [column for column, _ in members]
        rows = [row for _, row in members]
        box = (min(columns) * pitch, min(rows) * pitch, (max(columns) + 1) * pitch, (max(rows) + 1) * pitch)
        box = (box[0], box[1], min(box[2], die[2]), min(box[3], die[3]))
        horizontal = sum(gcell_overflow[key][0] for key in members)
        vertical = sum(gcell_overflow[key][1] for key in members)
        nets = sum((gcell_nets[key] for key in members), Counter())
        inside = [(column, row) for column in range(min(columns), max(columns) + 1)
                  for row in range(min(rows), max(rows) + 1)]
        free = [key for key in inside if key not in blocked]
        density = sum(cell_area.get(key, 0.0) for key in free) / (len(free) * pitch * pitch) if free else None
        beneath = sum((registers[key] for key in inside if key in registers), Counter())
        over = sum(sum(gcell_overflow[key]) for key in members
                   if any(overlap(gcell_boxes[key], macro) > 0.5 * pitch * pitch for _, macro in macros))
        peak = max(members, key=lambda key: sum(gcell_overflow[key]))
        ranked.append({"box": box, "gcells": len(members), "horizontal": horizontal, "vertical": vertical,
                       "peak": sum(gcell_overflow[peak]), "peak_at": gcell_boxes[peak][:2], "nets": nets,
                       "density": density, "registers": beneath, "over_macro": over})
    ranked.sort(key=lambda region: -(region["horizontal"] + region["vertical"]))
    shown = ranked[:options.top]

    print()
    listed = sum(region["horizontal"] + region["vertical"] for region in shown)
    print(f"{len(ranked)} regions of touching congested gcells, and the top {len(shown)} hold {listed} of "
          f"{total_overflow} tracks ({100.0 * listed / max(total_overflow, 1):.0f}%)")
    for rank, region in enumerate(shown, 1):
        box = region["box"]
        total = region["horizontal"] + region["vertical"]
        crossings = sum(region["nets"].values())
        named = Counter({name: value for name, value in region["nets"].items() if "(" not in name})
        print()
        print(f"{rank:>2}. {box_text(box)} um, {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um, {region['gcells']} gcells")
        print(f"    overflow {total} (horizontal {region['horizontal']}, vertical {region['vertical']}), "
              f"peak {region['peak']} at ({region['peak_at'][0]:.0f}, {region['peak_at'][1]:.0f}), "
              f"{100.0 * region['over_macro'] / max(total, 1):.0f}% over macros")
        if others is not None:
            compared = Counter()
            for other in others:
                x, y = (other.box[0] + other.box[2]) / 2, (other.box[1] + other.box[3]) / 2
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    compared[other.direction] += other.overflow
            print(f"    in {options.compare}: overflow {sum(compared.values())} "
                  f"(horizontal {compared['horizontal']}, vertical {compared['vertical']})")
        print(f"    beside: {'; '.join(features(box, macros, core, pins, soft))}")
        if region["density"] is None:
            print("    no placeable area in the box")
        else:
            print(f"    cell density {100.0 * region['density']:.0f}% of the placeable area in the box")
        if crossings:
            groups = Counter({name: value for name, value in region["nets"].items() if "(" in name})
            if named:
                groups["named"] = sum(named.values())
            print(f"    nets on its edges: {shares(groups, crossings, 4)}")
            if named:
                print(f"    named: {shares(named, crossings, 4)}")
        if region["registers"]:
            print(f"    registers in the box: {shares(region['registers'], sum(region['registers'].values()), 4)}")

    # fixed tiles, which split the long regions
    tiles = defaultdict(lambda: [0, 0])
    for key, (horizontal, vertical) in gcell_overflow.items():
        box = gcell_boxes[key]
        tile = (int(box[0] // options.tile), int(box[1] // options.tile))
        tiles[tile][0] += horizontal
        tiles[tile][1] += vertical
    print()
    print(f"tiles of {options.tile:g} um, the top {options.top}")
    print(f"{'tile':<32}{'overflow':>9}{'horizontal':>12}{'vertical':>10}  beside")
    for tile, (horizontal, vertical) in sorted(tiles.items(), key=lambda item: -sum(item[1]))[:options.top]:
        box = (tile[0] * options.tile, tile[1] * options.tile, (tile[0] + 1) * options.tile, (tile[1] + 1) * options.tile)
        gap, name = min((distance(box, macro), name) for name, macro in macros)
        print(f"{box_text(box):<32}{horizontal + vertical:>9}{horizontal:>12}{vertical:>10}  "
              f"{macro_label(name)} ({gap:.0f} um)")

    # nets over the whole report
    families = sum((entry_nets for entry_nets in gcell_nets.values()), Counter())
    crossings = sum(families.values())
    print()
    print(f"net crossings of congested edges: {crossings}, {len({net for entry in entries for net in entry.nets})} nets")
    for name, value in families.most_common(options.top):
        print(f"  {name:<48}{value:>8}{100.0 * value / max(crossings, 1):>6.0f}%")

    height = draw(options.output, options.width, die, core, macros, soft, gcell_boxes, gcell_overflow, shown)
    print()
    print(f"wrote {options.output} ({options.width} x {height})")


if __name__ == "__main__":
    main()
