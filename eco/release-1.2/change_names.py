#!/usr/bin/env python3
"""Give the spare flops that a change in metal took as requested-gain bits the
same instance names in a netlist copy, so that two revisions whose changes
took different spares can be compared register by register.

usage: change_names.py CHANGE_REPORT NETLIST > RENAMED_NETLIST

The change report is the one that flow/change.tcl writes; each of its lines
"bit u_window.fe_gain\\[N\\]...: flop NAME at ..." names the spare flop that
holds bit N. Each such flop is renamed change_gain_request_reg_N. The script
fails on a report without all six bits, a bit named twice, a flop that the
netlist does not declare exactly once, or a new name that the netlist
already uses.
"""
import re
import sys

BITS = 6


def fail(message):
    print("change_names: FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def read_bits(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    bits = {}
    pattern = re.compile(r"^bit u_window\.fe_gain\\\[(\d+)\\\]\S*: flop (\S+) at ")
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        bit = int(match.group(1))
        if bit in bits:
            fail("%s names bit %d twice" % (path, bit))
        bits[bit] = match.group(2)
    missing = [bit for bit in range(BITS) if bit not in bits]
    if missing:
        fail("%s names no flop for bit %s" % (path, ", ".join(str(bit) for bit in missing)))
    if len(set(bits.values())) != BITS:
        fail("%s gives one flop to two bits" % path)
    return bits


def main():
    if len(sys.argv) != 3:
        fail("usage: change_names.py CHANGE_REPORT NETLIST")
    bits = read_bits(sys.argv[1])
    try:
        netlist = open(sys.argv[2]).read()
    except OSError as error:
        fail("cannot read %s: %s" % (sys.argv[2], error))
    for bit, flop in sorted(bits.items()):
        new = "change_gain_request_reg_%d" % bit
        if re.search(r"(?<![\w\\])" + re.escape(new) + r"(?!\w)", netlist):
            fail("%s already uses the name %s" % (sys.argv[2], new))
        declaration = re.compile(r"^(\s*\w+\s+)" + re.escape(flop) + r"(\s*\()", re.M)
        netlist, count = declaration.subn(r"\g<1>" + new + r"\g<2>", netlist)
        if count != 1:
            fail("%s declares %s %d times, not once" % (sys.argv[2], flop, count))
        print("change_names: bit %d: %s -> %s" % (bit, flop, new), file=sys.stderr)
    sys.stdout.write(netlist)


if __name__ == "__main__":
    main()
