#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"change_victims: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# total capacitance of every net, by its name in the layout
def net_caps(path):
    names = {}
    caps = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}: D_NET line not understood: {line.strip()}")
                name = names.get(fields[1], fields[1])
                caps[name.replace("\\", "")] = float(fields[2])
            elif not caps and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if not caps:
        fail(f"{path} holds no net")
    return caps


# output pins' capacitance limits, the library default where a pin gives none
def output_limits(paths):
    limits = {}
    for path in paths:
        text = read_text(path)
        default = re.search(r"default_max_capacitance\s*:\s*([0-9.eE+-]+)", text)
        default = float(default.group(1)) if default else None
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 3000]
                end = re.search(r"\n\s*pin\s*\(", pin_body)
                pin_body = pin_body[:end.start()] if end else pin_body
                if not re.search(r"direction\s*:\s*\"?output", pin_body):
                    continue
                limit = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
                value = float(limit.group(1)) if limit else default
                if value is not None:
                    limits[(cell.group(1), pin.group(1))] = value
    if not limits:
        fail("no output pin with a capacitance limit in the Liberty files")
    return limits


# driver cell and pin of every net of the DEF
def drivers(path, limits):
    text = read_text(path)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components.group(1)))
    found = {}
    for entry in re.finditer(r"\n\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets.group(1)):
        name = entry.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.group(2)):
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master and (master, pin) in limits:
                found[name] = (inst.replace("\\", ""), master, pin)
                break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="parasitics of the layout before the change")
    parser.add_argument("--after", required=True, help="parasitics of the changed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--fraction", type=float, default=0.8)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    before = net_caps(options.before)
    after = net_caps(options.after)
    limits = output_limits(options.lib)
    driven = drivers(options.def_file, limits)
    if not driven:
        fail(f"no net of {options.def_file} has a driver with a capacitance limit")

    # nets that the change brought closer to their driver's limit
    victims = []
    for name, cap in after.items():
        if name not in before or name not in driven or cap - before[name] < 0.001:
            continue
        inst, master, pin = driven[name]
        limit = limits[(master, pin)]
        if cap >= options.fraction * limit:
            victims.append((name, before[name], cap, limit, inst))

    with open(options.out, "w") as handle:
        for name, *_ in sorted(victims):
            handle.write(f"{name}\n")
    print(f"change_victims: {len(victims)} nets rose by 1 fF or more to {options.fraction:.0%} of their driver's limit")
    for name, old, new, limit, inst in sorted(victims):
        print(f"  {name}: {old * 1000:.1f} to {new * 1000:.1f} fF of {limit * 1000:.0f}, driven by {inst}")


main()
