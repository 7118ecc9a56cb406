#!/usr/bin/env python3
import argparse
import hashlib
import heapq
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LINE = re.compile(r"^(\d+)/(\d+) (\S+) (\d+) ([0-9a-f]{64})$")


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"gds_layers: FAIL: {message}")
        sys.exit(2)


def sha256(lines):
    return hashlib.sha256("".join(f"{line}\n" for line in lines).encode()).hexdigest()


def kit_layer_names():
    root = os.environ.get("PDK_ROOT", "")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for properties in tree.getroot().iter("properties"):
        name = properties.findtext("name")
        source = re.fullmatch(r"(\d+)/(\d+)", (properties.findtext("source") or "").strip())
        if name and source:
            names[(int(source[1]), int(source[2]))] = name.strip()
    if not names:
        raise Failure(f"{path} names no layer")
    return names


def shape_text(shape):
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon)
    raise Failure(f"shape of an unknown kind: {shape}")


def placements(instance):
    base = instance.cplx_trans
    if not instance.is_regular_array():
        return [str(base)]
    found = []
    for i in range(instance.na):
        for j in range(instance.nb):
            offset = db.ICplxTrans(instance.a * i + instance.b * j)
            found.append(str(offset * base))
    return found


def read_layout(path, top_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top


# digest of each layer as placed in the top cell, built bottom-up: a cell's digest on a layer hashes its own
# sorted shapes and, for every child digest, the sorted transformations that place it
def layer_digests(path, top_name):
    layout, top = read_layout(path, top_name)
    layers = list(layout.layer_indexes())
    wanted = set(top.called_cells()) | {top.cell_index()}
    digests = {}
    counts = {}
    for index in layout.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = layout.cell(index)

        # placements by child
        children = {}
        for instance in cell.each_inst():
            children.setdefault(instance.cell_index, []).extend(placements(instance))
        for child_placements in children.values():
            child_placements.sort()
        placement_digests = {child: sha256(child_placements) for child, child_placements in children.items()}

        for layer in layers:
            shapes = cell.shapes(layer)
            own = sorted(shape_text(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            count = len(own)
            by_digest = {}
            for child, child_placements in children.items():
                child_digest = digests.get((child, layer))
                if child_digest is None:
                    continue
                count += counts[(child, layer)] * len(child_placements)
                by_digest.setdefault(child_digest, []).append(child)
            if not count:
                continue

            # children with equal geometry on this layer share one placement list, so a swap between them changes nothing
            merged = []
            for child_digest, alike in by_digest.items():
                if len(alike) == 1:
                    merged.append(f"{child_digest} {placement_digests[alike[0]]}")
                else:
                    lines = heapq.merge(*(children[child] for child in alike))
                    merged.append(f"{child_digest} {sha256(lines)}")
            merged.sort()
            digests[(index, layer)] = sha256([sha256(own)] + merged)
            counts[(index, layer)] = count

    top_index = top.cell_index()
    found = {}
    for layer in layers:
        if (top_index, layer) in digests:
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            if key in found:
                raise Failure(f"{path} holds layer {info.layer}/{info.datatype} twice")
            found[key] = (counts[(top_index, layer)], digests[(top_index, layer)])
    if not found:
        raise Failure(f"{path} holds no shape under {top_name}")
    return found


def digest_lines(found, names):
    lines = []
    for (layer, datatype), (count, digest) in sorted(found.items()):
        lines.append(f"{layer}/{datatype} {names.get((layer, datatype), '-')} {count} {digest}")
    return lines


def read_digest(path):
    try:
        with open(path) as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            raise Failure(f"{path} line {number} not understood: {line!r}")
        key = (int(match[1]), int(match[2]))
        if key in found:
            raise Failure(f"{path} line {number} repeats layer {match[1]}/{match[2]}")
        found[key] = (match[3], int(match[4]), match[5])
    if not found:
        raise Failure(f"{path} holds no layer")
    return found


def mask_name(key, name):
    return f"{key[0]}/{key[1]}" if name == "-" else name.split(".")[0]


def write(arguments):
    names = kit_layer_names()
    found = layer_digests(arguments.gds, arguments.top)
    header = f"# written by scripts/gds_layers.py from {arguments.gds}, top cell {arguments.top}"
    if arguments.note:
        header += f", {arguments.note}"
    lines = [header, "# layer/datatype, kit name, shapes placed in the top cell, sha256 of the placed geometry"]
    lines += digest_lines(found, names)
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"gds_layers: {len(found)} layers of {arguments.gds} written to {arguments.out}")
    return 0


def compare(arguments):
    names = kit_layer_names()
    known_masks = {name.split(".")[0] for name in names.values()}
    for entry in arguments.allow:
        if entry not in known_masks and entry not in names.values() and not re.fullmatch(r"\d+/\d+", entry):
            raise Failure(f"--allow {entry} is no layer of the kit")
    if arguments.masks and os.path.exists(arguments.masks):
        os.remove(arguments.masks)

    expected = read_digest(arguments.digest)
    found = layer_digests(arguments.gds, arguments.top)

    differing = []
    for key in sorted(set(expected) | set(found)):
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        if key in expected and key in found and expected[key][0] != name:
            raise Failure(f"layer {label} is {expected[key][0]} in {arguments.digest} but {name} in the kit")
        if key not in found:
            name, count, _ = expected[key]
            print(f"removed {label} {name}: {count} shapes in {arguments.digest}, none in {arguments.gds}")
        elif key not in expected:
            print(f"added   {label} {name}: {found[key][0]} shapes, none in {arguments.digest}")
        elif expected[key][2] != found[key][1]:
            print(f"changed {label} {name}: {found[key][0]} shapes, {expected[key][1]} in {arguments.digest}")
        else:
            continue
        differing.append((key, name))

    if not arguments.allow:
        if differing:
            print(f"gds_layers: FAIL: {len(differing)} of {len(expected)} layers differ from {arguments.digest}")
            return 1
        print(f"gds_layers: all {len(expected)} layers equal {arguments.digest}")
        return 0

    masks = sorted({mask_name(key, name) for key, name in differing})
    print(f"masks to be remade: {' '.join(masks) if masks else 'none'}")
    allowed = set(arguments.allow)
    outside = [(key, name) for key, name in differing
               if not {mask_name(key, name), name, f"{key[0]}/{key[1]}"} & allowed]
    for key, name in outside:
        print(f"gds_layers: FAIL: {key[0]}/{key[1]} {name} differs and is not an allowed layer")
    if outside:
        return 1
    if arguments.masks:
        with open(arguments.masks, "w") as file:
            file.write("".join(f"{mask}\n" for mask in masks))
    print(f"gds_layers: {len(differing)} of {len(expected)} layers differ, all on allowed layers")
    return 0


def main():
    parser = Parser()
    commands = parser.add_subparsers(dest="command", required=True, parser_class=Parser)
    writing = commands.add_parser("write")
    writing.add_argument("gds")
    writing.add_argument("out")
    writing.add_argument("--top", default="rxbb")
    writing.add_argument("--note", help="appended to the first line, such as the release and commit")
    comparing = commands.add_parser("compare")
    comparing.add_argument("digest")
    comparing.add_argument("gds")
    comparing.add_argument("--top", default="rxbb")
    comparing.add_argument("--allow", nargs="+", default=[], metavar="LAYER")
    comparing.add_argument("--masks", help="file for the masks to be remade, written when the comparison passes")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else compare(arguments)
    except Failure as error:
        print(f"gds_layers: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
