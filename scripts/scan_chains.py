#!/usr/bin/env python3
import re
import sys

CHAIN_COUNT = 16
CLOCK_PORTS = ("clk", "apb_clk")

# buffers, inverters and the delay cells of hold repair pass a chain through
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_")


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def cell_outputs(path):
    outputs = {}
    module = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            continue
        found = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
        if found and module:
            outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    assigns = {}
    for found in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+?)\s*;", body):
        assigns[net_name(found.group(1))] = net_name(found.group(2))
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in statement.finditer(body):
        master, name, pins = found.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
            connections[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(name)] = (master, connections)
    return instances, assigns


def main():
    if len(sys.argv) != 5:
        fail("usage: scan_chains.py NETLIST CELL_MODELS CHAINS PLUSARGS")
    netlist, models, chains_path, plusargs_path = sys.argv[1:]
    outputs = cell_outputs(models)
    instances, assigns = read_netlist(netlist)
    if not instances:
        fail(f"no instances read from {netlist}")

    # drivers and loads of every net
    driver = {}
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns.items():
        loads.setdefault(source, []).append(("assign", target))

    flops = {name for name, (master, _) in instances.items() if master.startswith("sg13g2_sdfrbpq_")}
    if not flops:
        fail("no scan flops in the netlist")
    written = len(re.findall(r"^\s*sg13g2_sdfrbpq_\w+\s", open(netlist).read(), re.M))
    if written != len(flops):
        fail(f"read {len(flops)} of the {written} scan flops in {netlist}")

    def clock_domain(net):
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            if net not in driver:
                return None
            inst, _pin = driver[net]
            master, connections = instances[inst]
            if PASS_CELL.match(master):
                net = connections["A"]
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = connections["CLK"]
            else:
                return None
        return None

    # the next scan input or the scan_out port, through buffers and inverters
    def next_stage(start, port):
        found = []
        pending = [(start, 0)]
        while pending:
            net, inverted = pending.pop()
            if net == port:
                found.append(("port", inverted))
            for inst, pin in loads.get(net, []):
                if inst == "assign":
                    if pin == port:
                        found.append(("port", inverted))
                elif pin == "SCD":
                    found.append((inst, inverted))
                elif PASS_CELL.match(instances[inst][0]):
                    connections = instances[inst][1]
                    flip = instances[inst][0].startswith("sg13g2_inv_")
                    pending.append((connections.get("X", connections.get("Y")), inverted ^ flip))
        if len(found) > 1:
            fail(f"net {start} leads to {len(found)} scan inputs or outputs")
        return found[0] if found else (None, 0)

    seen = set()
    table = []
    for index in range(CHAIN_COUNT):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        net = port_in
        length = 0
        inversion = 0
        domains = set()
        while True:
            stage, inverted = next_stage(net, port_out)
            inversion ^= inverted
            if stage == "port":
                break
            if stage is None:
                fail(f"chain {index} is cut after {length} flops at net {net}")
            if stage in seen:
                fail(f"chain {index} reaches {stage} a second time")
            seen.add(stage)
            length += 1
            master, connections = instances[stage]
            domain = clock_domain(connections.get("CLK", ""))
            if domain is None:
                fail(f"chain {index}: no clock port found behind {stage}")
            domains.add(domain)
            net = connections["Q"]
        if length == 0:
            fail(f"chain {index} holds no flop")
        if len(domains) != 1:
            fail(f"chain {index} mixes the domains {sorted(domains)}")
        table.append((index, length, domains.pop(), inversion))

    # spare flops stay off the chains, held in capture by a tie cell on their scan enable
    spares = {name for name in flops - seen if name.startswith("spare_")}
    for name in sorted(spares):
        tie = driver.get(instances[name][1].get("SCE"), ("", ""))[0]
        if not instances.get(tie, ("",))[0].startswith("sg13g2_tielo"):
            fail(f"spare flop {name} has its scan enable on {instances[name][1].get('SCE')}, not a tie-low cell")
    off_chain = len(flops - seen - spares)
    if off_chain:
        fail(f"{off_chain} of {len(flops) - len(spares)} scan flops lie on no chain")

    with open(chains_path, "w") as report, open(plusargs_path, "w") as plusargs:
        report.write("chain length domain inverted\n")
        for index, length, domain, inversion in table:
            line = f"{index} {length} {domain} {inversion}"
            report.write(line + "\n")
            print(f"scan_chains: chain {index:2d} {length:5d} flops on {domain}" + (" inverted" if inversion else ""))
            plusargs.write(f"+length_{index}={length} +domain_{index}={domain} +inverted_{index}={inversion}\n")
    print(f"scan_chains: {len(table)} chains, {len(seen)} flops, all scan flops chained but {len(spares)} spares")


if __name__ == "__main__":
    main()
