#!/usr/bin/env python3
import argparse
import csv
import sys

EDGES = ("west", "east", "north", "south")
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_COUNT = 19
PLACEMENTS = ("PLACED", "FIXED", "COVER")
WIRINGS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SHAPES = ("RECT", "POLYGON", "VIA")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")
SHOWN = 20

# (x, y) turns to (a x + b y, c x + d y)
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}


class DefError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = {}

    def note(self, text):
        print(f"narrow-check: {text}")

    def fail(self, kind, text):
        count = self.failures.get(kind, 0) + 1
        self.failures[kind] = count
        if count <= SHOWN:
            print(f"narrow-check: FAIL: {text}")

    def finish(self):
        for kind, count in self.failures.items():
            if count > SHOWN:
                print(f"narrow-check: FAIL: {count - SHOWN} more of {kind} not shown")
        if self.failures:
            total = sum(self.failures.values())
            print(f"narrow-check: FAIL, {total} finding{'s' if total > 1 else ''}")
            return 1
        print("narrow-check: PASS")
        return 0


def micrometres(value):
    return f"{value / 1000:.3f}"


def read_pin_order(path, report):
    try:
        with open(path, newline="") as file:
            lines = list(csv.reader(file))
    except OSError as error:
        report.fail("unreadable inputs", f"cannot read {path}: {error.strerror}")
        return None
    if not lines or lines[0] != ["edge", "pin", "layer", "x_um", "y_um"]:
        report.fail("unreadable inputs", f"{path} does not start with the header edge,pin,layer,x_um,y_um")
        return None
    pins = {}
    for number, fields in enumerate(lines[1:], 2):
        if not fields:
            continue
        try:
            edge, name, layer, x, y = fields
            if edge not in EDGES:
                raise ValueError
            position = (round(float(x) * 1000), round(float(y) * 1000))
        except ValueError:
            report.fail("unreadable inputs", f"{path} line {number} not understood: {','.join(fields)}")
            return None
        if name in pins:
            report.fail("unreadable inputs", f"{path} line {number} lists {name} a second time")
            return None
        pins[name] = (edge, layer) + position
    if not pins:
        report.fail("unreadable inputs", f"{path} lists no pins")
        return None
    return pins


def read_sizes(paths, report):
    sizes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                    elif words[0] == "SIZE" and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and words[1:2] == [macro]:
                        macro = None
        except OSError as error:
            report.fail("unreadable inputs", f"cannot read {path}: {error.strerror}")
            return None
        except (ValueError, IndexError):
            report.fail("unreadable inputs", f"{path} has a SIZE that is not w BY h")
            return None
    return sizes


class Layout:
    def __init__(self, path, sizes, wiring):
        self.path = path
        self.sizes = sizes
        self.wiring = wiring
        self.units = None
        self.die = None
        self.rows = 0
        self.counts = {}
        self.macros = {}
        self.signal_pins = {}
        self.beyond = []
        self.unknown_masters = set()

    def east(self):
        return self.die[2]

    def number(self, token):
        try:
            return int(token)
        except ValueError:
            raise DefError(f"{token} is not a coordinate") from None

    def point(self, tokens, index):
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            raise DefError("a point ( x y ) is missing")
        return self.number(tokens[index + 1]), self.number(tokens[index + 2])

    def read(self):
        wanted = {"COMPONENTS", "PINS"} | ({"SPECIALNETS", "NETS"} if self.wiring else set())
        handlers = {"COMPONENTS": self.component, "PINS": self.pin, "SPECIALNETS": self.wire, "NETS": self.wire}
        section = None
        expected = None
        statement = []
        start = 0
        ended = False
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                if ";" in line:
                    line = line.replace(";", " ; ")
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                try:
                    if section is None:
                        if not statement:
                            start = number
                            if tokens[0] == "END" and tokens[1:] == ["DESIGN"]:
                                ended = True
                                break
                            if tokens[0] == "BEGINEXT":
                                section = "ENDEXT"
                                continue
                            if tokens[0] in SECTIONS:
                                section = tokens[0]
                                self.counts[section] = 0
                                expected = self.number(tokens[1]) if tokens[2:] == [";"] else None
                                if section in wanted and self.die is None:
                                    raise DefError(f"DIEAREA must come before {section}")
                                continue
                            if tokens[0] not in STATEMENTS:
                                raise DefError(f"unexpected {tokens[0]}")
                        statement.extend(tokens)
                        if statement[-1] == ";":
                            self.top_level(statement)
                            statement = []
                        continue
                    if tokens[0] == "ENDEXT" and section == "ENDEXT":
                        section = None
                        continue
                    if tokens[0] == "END" and tokens[1:] == [section]:
                        if statement:
                            raise DefError(f"{section} ends inside a statement")
                        if section in wanted and expected is not None and self.counts[section] != expected:
                            raise DefError(f"{section} holds {self.counts[section]} statements, not {expected}")
                        section = None
                        if not self.wiring and {"COMPONENTS", "PINS"} <= self.counts.keys():
                            ended = True
                            break
                        continue
                    if section not in wanted:
                        continue
                    if not statement:
                        if tokens[0] != "-":
                            raise DefError(f"{section} statement does not start with -")
                        start = number
                    while ";" in tokens:
                        end = tokens.index(";")
                        statement.extend(tokens[:end])
                        tokens = tokens[end + 1:]
                        handlers[section](section, statement)
                        self.counts[section] += 1
                        statement = []
                        if tokens and tokens[0] != "-":
                            raise DefError(f"{section} statement does not start with -")
                    statement.extend(tokens)
                except (DefError, IndexError) as error:
                    text = str(error) if isinstance(error, DefError) else "statement cut short"
                    raise DefError(f"{self.path} line {start}: {text}") from None
        if not ended:
            raise DefError(f"{self.path} ends without END DESIGN")
        for section in sorted(wanted):
            if section not in self.counts:
                raise DefError(f"{self.path} has no {section} section")
        if self.units is None or self.die is None:
            raise DefError(f"{self.path} has no UNITS or DIEAREA")

    def top_level(self, tokens):
        if tokens[0] == "UNITS":
            self.units = self.number(tokens[3])
        elif tokens[0] == "DIEAREA":
            points = [self.point(tokens, index) for index in range(1, len(tokens) - 1, 4)]
            xs = [x for x, y in points]
            ys = [y for x, y in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif tokens[0] == "ROW":
            if self.die is None:
                raise DefError("DIEAREA must come before the rows")
            x = self.number(tokens[3])
            count = self.number(tokens[7])
            step = self.number(tokens[11])
            self.rows += 1
            if x + count * step > self.east():
                self.beyond.append(("rows", tokens[1], x + count * step))

    def component(self, section, tokens):
        name, master = tokens[1], tokens[2]
        place = None
        for index in range(3, len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
                x, y = self.point(tokens, index + 2)
                orient = tokens[index + 6]
                if orient not in TURNS:
                    raise DefError(f"{name} has the orientation {orient}")
                place = (tokens[index + 1], x, y, orient)
        if master.startswith(MACRO_PREFIX):
            self.macros[name] = (master, place)
        if place is None:
            return
        x, orient = place[1], place[3]
        reach = x
        if self.sizes is not None:
            if master not in self.sizes:
                self.unknown_masters.add(master)
                return
            width, height = self.sizes[master]
            reach = x + round((width if orient in ("N", "S", "FN", "FS") else height) * self.units)
        if reach > self.east():
            self.beyond.append(("components", name, reach))

    def pin(self, section, tokens):
        name = tokens[1]
        use = "SIGNAL"
        ports = [{"shapes": [], "place": None}]
        shape = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                index += 2
                shape = None
                if key == "USE":
                    use = tokens[index]
                elif key == "PORT" and (ports[-1]["shapes"] or ports[-1]["place"]):
                    ports.append({"shapes": [], "place": None})
                elif key in ("LAYER", "POLYGON", "VIA"):
                    shape = {"layer": tokens[index] if key != "VIA" else None, "points": []}
                    ports[-1]["shapes"].append(shape)
                elif key in PLACEMENTS:
                    x, y = self.point(tokens, index)
                    orient = tokens[index + 4]
                    if orient not in TURNS:
                        raise DefError(f"pin {name} has the orientation {orient}")
                    ports[-1]["place"] = (x, y, orient)
                    index += 5
                continue
            if token == "(":
                if shape is None:
                    raise DefError(f"pin {name} has a point outside its shapes and placement")
                last = shape["points"][-1] if shape["points"] else (0, 0)
                x = last[0] if tokens[index + 1] == "*" else self.number(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else self.number(tokens[index + 2])
                if tokens[index + 3] != ")":
                    raise DefError(f"pin {name} has a point that is not ( x y )")
                shape["points"].append((x, y))
                index += 4
                continue
            index += 1

        boxes = []
        reach = None
        for port in ports:
            if port["place"] is None:
                continue
            origin_x, origin_y, orient = port["place"]
            a, b, c, d = TURNS[orient]
            reach = origin_x if reach is None else max(reach, origin_x)
            for shape in port["shapes"]:
                points = [(origin_x + a * x + b * y, origin_y + c * x + d * y) for x, y in shape["points"]]
                if not points:
                    continue
                box = (min(x for x, y in points), min(y for x, y in points),
                       max(x for x, y in points), max(y for x, y in points))
                reach = max(reach, box[2])
                boxes.append((shape["layer"], box))
        if reach is not None and reach > self.east():
            self.beyond.append(("pins", name, reach))
        if use not in ("POWER", "GROUND"):
            self.signal_pins[name] = boxes

    def wire(self, section, tokens):
        special = section == "SPECIALNETS"
        name = tokens[1]
        try:
            index = tokens.index("+")
        except ValueError:
            return
        reach = None
        routing = False
        width = 0
        last = None
        path = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                index += 2
                path = None
                if key == "SUBNET":
                    raise DefError(f"net {name} has subnets, which are not read")
                if key in WIRINGS or key == "SHIELD":
                    routing = True
                    index += 2 if key == "SHIELD" else 1
                    if special:
                        width = self.number(tokens[index])
                        index += 1
                elif special and key in SHAPES:
                    routing = True
                    width = 0
                    if key != "VIA":
                        index += 1
                elif key not in WIRE_OPTIONS:
                    routing = False
                continue
            if token == "NEW":
                if not routing:
                    raise DefError(f"net {name} has NEW outside its routing")
                path = None
                index += 2
                if special:
                    width = self.number(tokens[index])
                    index += 1
                continue
            if token == "(":
                if not routing:
                    raise DefError(f"net {name} has a point outside its routing")
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) in (2, 3):
                    if "*" in values[:2] and last is None:
                        raise DefError(f"net {name} repeats a coordinate before its first point")
                    x = last[0] if values[0] == "*" else self.number(values[0])
                    y = last[1] if values[1] == "*" else self.number(values[1])
                    extent = x + (self.number(values[2]) if len(values) == 3 else 0)
                    if special and path is not None and path[0] == x and path[1] != y:
                        extent = x + width // 2
                    last = path = (x, y)
                elif len(values) == 4 and not special and last is not None:
                    extent = last[0] + max(self.number(values[0]), self.number(values[2]))
                else:
                    raise DefError(f"net {name} has the point ( {' '.join(values)} )")
                reach = extent if reach is None else max(reach, extent)
                index = end + 1
                continue
            index += 1
        if reach is not None and reach > self.east():
            self.beyond.append(("special nets" if special else "nets", name, reach))


def read_layout(path, sizes, wiring, report):
    layout = Layout(path, sizes, wiring)
    try:
        layout.read()
    except OSError as error:
        report.fail("unreadable inputs", f"cannot read {path}: {error.strerror}")
        return None
    except DefError as error:
        report.fail("unreadable inputs", str(error))
        return None
    for master in sorted(layout.unknown_masters):
        report.fail("unknown masters", f"{path}: master {master} is in none of the LEF files")
    return layout


def pin_rows(layout):
    west, south, east, north = layout.die
    rows = {}
    for name, boxes in layout.signal_pins.items():
        for layer, (x_min, y_min, x_max, y_max) in boxes:
            if x_min <= west:
                edge = "west"
            elif x_max >= east:
                edge = "east"
            elif y_max >= north:
                edge = "north"
            else:
                edge = "south"
            x = round((x_min + x_max) / 2 * 1000 / layout.units)
            y = round((y_min + y_max) / 2 * 1000 / layout.units)
            rows.setdefault(name, []).append((edge, layer, x, y))
    return rows


def check_order_file(pins, layout, label, report):
    # the centre of an odd-sized box falls on a half unit, where the two roundings may differ by 1 nm
    rows = pin_rows(layout)
    for name in sorted(pins.keys() - rows.keys()):
        report.fail("pin files", f"{label} pin {name} is in the pin order but not placed in {layout.path}")
    for name in sorted(rows.keys() - pins.keys()):
        report.fail("pin files", f"{label} pin {name} is placed in {layout.path} but not in the pin order")
    for name in sorted(pins.keys() & rows.keys()):
        edge, layer, x, y = pins[name]
        found = rows[name]
        if len(found) != 1 or found[0][:2] != (edge, layer) or abs(found[0][2] - x) > 1 or abs(found[0][3] - y) > 1:
            shown = "; ".join(f"{row[0]} {row[1]} {micrometres(row[2])} {micrometres(row[3])}" for row in found)
            report.fail("pin files", f"{label} pin {name} is {edge} {layer} {micrometres(x)} {micrometres(y)} "
                        f"in the pin order but {shown} in {layout.path}")


def check_die(base, narrow, args, report):
    base_width = (base.die[2] - base.die[0]) / base.units
    base_height = (base.die[3] - base.die[1]) / base.units
    width = (narrow.die[2] - narrow.die[0]) / narrow.units
    height = (narrow.die[3] - narrow.die[1]) / narrow.units
    report.note(f"die {width:.3f} x {height:.3f} um, base {base_width:.3f} x {base_height:.3f} um")
    if narrow.units != base.units:
        report.fail("die", f"the DEF units differ: base {base.units}, narrow {narrow.units} per um")
        return False
    if not args.min_width <= width <= args.max_width:
        report.fail("die", f"die width {width:.3f} um is outside {args.min_width:.3f} to {args.max_width:.3f} um")
    if (narrow.die[0], narrow.die[1], narrow.die[3]) != (base.die[0], base.die[1], base.die[3]):
        report.fail("die", f"die height or origin differs from the base: {narrow.die} against {base.die}")
    return True


def check_macros(base, narrow, report):
    for label, layout in (("base", base), ("narrow", narrow)):
        if len(layout.macros) != MACRO_COUNT:
            report.fail("macros", f"{label} has {len(layout.macros)} SRAM macros, not {MACRO_COUNT}")
    kept = 0
    for name, (master, place) in sorted(base.macros.items()):
        if name not in narrow.macros:
            report.fail("macros", f"macro {name} is missing")
            continue
        narrow_master, narrow_place = narrow.macros[name]
        if place is None or narrow_place is None:
            report.fail("macros", f"macro {name} is unplaced")
        elif narrow_master != master or narrow_place[1:] != place[1:]:
            report.fail("macros", f"macro {name} is {narrow_master} at {micrometres(narrow_place[1])} "
                        f"{micrometres(narrow_place[2])} {narrow_place[3]}, base {master} at "
                        f"{micrometres(place[1])} {micrometres(place[2])} {place[3]}")
        else:
            kept += 1
    for name in sorted(narrow.macros.keys() - base.macros.keys()):
        report.fail("macros", f"macro {name} is not in the base")
    report.note(f"{kept} of {len(base.macros)} macros at the base's places and orientations")


def check_pins(base_pins, narrow_pins, base, narrow, report):
    for name in sorted(base_pins.keys() - narrow_pins.keys()):
        report.fail("pin sets", f"pin {name} is missing from the narrow pin order")
    for name in sorted(narrow_pins.keys() - base_pins.keys()):
        report.fail("pin sets", f"pin {name} is not in the base pin order")

    kept = 0
    sides = 0
    for name, (edge, layer, x, y) in sorted(base_pins.items()):
        if edge == "east" or name not in narrow_pins:
            continue
        sides += 1
        if narrow_pins[name] != (edge, layer, x, y):
            narrow_edge, narrow_layer, narrow_x, narrow_y = narrow_pins[name]
            report.fail("north, west and south pins", f"{edge} pin {name} is {narrow_edge} {narrow_layer} "
                        f"{micrometres(narrow_x)} {micrometres(narrow_y)}, base {edge} {layer} "
                        f"{micrometres(x)} {micrometres(y)}")
        else:
            kept += 1
    report.note(f"{kept} of {sides} north, west and south pins at the base's places")

    # east pins keep their distance from the die's east edge
    base_east = round(base.die[2] * 1000 / base.units)
    narrow_east = round(narrow.die[2] * 1000 / narrow.units)
    east = sorted((y, name) for name, (edge, layer, x, y) in base_pins.items() if edge == "east")
    on_edge = 0
    same_y = 0
    for y, name in east:
        if name not in narrow_pins:
            continue
        edge, layer, x, narrow_y = narrow_pins[name]
        base_layer, base_x = base_pins[name][1:3]
        if edge != "east" or layer != base_layer or narrow_east - x != base_east - base_x:
            report.fail("east pins", f"east pin {name} is {edge} {layer} {micrometres(x)} {micrometres(narrow_y)}, "
                        f"not {base_layer} at {micrometres(narrow_east - base_east + base_x)} on the east edge")
        else:
            on_edge += 1
        same_y += narrow_y == y
    order = sorted((narrow_pins[name][3], name) for y, name in east if name in narrow_pins)
    base_order = [name for y, name in east if name in narrow_pins]
    for index, (y, name) in enumerate(order):
        if name != base_order[index]:
            report.fail("east order", f"east pins out of the base's order: {name} at y {micrometres(y)} "
                        f"stands where the base has {base_order[index]}")
            break
    for (low, low_name), (high, high_name) in zip(order, order[1:]):
        if low == high:
            report.fail("east order", f"east pins {low_name} and {high_name} share y {micrometres(low)}")
    report.note(f"{on_edge} of {len(east)} east pins on the east edge, {same_y} at the base's y")


def check_strip(narrow, sizes, report):
    east = narrow.east()
    for kind, name, reach in narrow.beyond:
        report.fail(kind, f"{kind[:-1]} {name} reaches x {micrometres(reach * 1000 / narrow.units)} um, "
                    f"beyond the east edge at {micrometres(east * 1000 / narrow.units)} um")
    counts = narrow.counts
    report.note(f"east edge at x {micrometres(east * 1000 / narrow.units)} um, checked {counts['COMPONENTS']} "
                f"components, {counts['PINS']} pins, {narrow.rows} rows, {counts['SPECIALNETS']} special nets "
                f"and {counts['NETS']} nets")
    if sizes is None:
        report.note("no LEF files given, so components are checked at their origins only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-pins", required=True)
    parser.add_argument("--narrow-pins", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--narrow-def", required=True)
    parser.add_argument("--max-width", type=float, default=2875.392)
    parser.add_argument("--min-width", type=float, default=2870.0)
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    report = Report()
    base_pins = read_pin_order(args.base_pins, report)
    narrow_pins = read_pin_order(args.narrow_pins, report)
    sizes = read_sizes(args.lef, report) if args.lef else None
    base = read_layout(args.base_def, sizes, False, report)
    narrow = read_layout(args.narrow_def, sizes, True, report)
    if None in (base_pins, narrow_pins, base, narrow) or (args.lef and sizes is None):
        return report.finish()

    if check_die(base, narrow, args, report):
        check_order_file(base_pins, base, "base", report)
        check_order_file(narrow_pins, narrow, "narrow", report)
        check_macros(base, narrow, report)
        check_pins(base_pins, narrow_pins, base, narrow, report)
        check_strip(narrow, sizes, report)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
