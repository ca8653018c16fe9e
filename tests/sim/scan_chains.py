#!/usr/bin/env python3
"""Scan chain lengths of the routed netlists, as plusargs for the shift testbench.

Usage: scan_chains.py TOP.v PORT.v OUT.f
"""

import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
PARTITION = "dqm_port"
CHAINS = 20
CHAINS_PER_GROUP = 4


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []
        self.loads = {}

    def add_load(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return re.findall(r"\\\S+|[^,\s{}]+", text[1:-1])
    return [text]


def parse(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        statements = body.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
                continue
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", " ".join(statement.split()))
            if match:
                target = match.group(1).strip()
                source = match.group(2).strip()
                instance = {"master": "assign", "name": f"assign {target}", "pins": {"A": [source], "X": [target]}}
                module.instances.append(instance)
                module.add_load(source, instance, "A")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"unparsed statement in {path}: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", match.group(3)):
                pins[pin.group(1)] = [split for split in split_nets(pin.group(2)) if split]
            instance = {"master": match.group(1), "name": match.group(2), "pins": pins}
            module.instances.append(instance)
            for pin, nets in pins.items():
                for net in nets:
                    module.add_load(net, instance, pin)
        modules[module.name] = module
    return modules


def port_bit(net):
    match = re.match(r"(scan_in|scan_out)\[(\d+)\]$", net)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def bus_net(instance, pin, bit):
    """Net on bit BIT of a bus pin; concatenations list the top bit first."""
    nets = instance["pins"][pin]
    return nets[len(nets) - 1 - bit]


def next_links(module, net):
    """Scan flops, partition pins and scan_out ports fed by NET, through buffers."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        kind, bit = port_bit(current)
        if kind == "scan_out":
            found.append(("port", bit, parity))
        for instance, pin in module.loads.get(current, []):
            master = instance["master"]
            if master in SCAN_FLOPS and pin == "SCD":
                found.append(("flop", instance, parity))
            elif master == PARTITION and pin == "scan_in":
                bit = instance["pins"]["scan_in"][::-1].index(current)
                found.append(("partition", (instance, bit), parity))
            elif (PASS_CELLS.match(master) or master == "assign") and pin == "A":
                pending.append((instance["pins"]["X"][0], parity))
            elif INVERTERS.match(master) and pin == "A":
                pending.append((instance["pins"]["Y"][0], parity ^ 1))
    return found


def walk(module, start, errors, label):
    """Follow a chain inside one module from net START; return flops and end."""
    flops = []
    net = start
    parity = 0
    while True:
        links = next_links(module, net)
        if len(links) != 1:
            names = [link[0] if link[0] != "flop" else link[1]["name"] for link in links]
            errors.append(f"{label}: {len(links)} successors after {len(flops)} flops ({names[:4]})")
            return flops, None, parity
        kind, target, link_parity = links[0]
        parity ^= link_parity
        if kind != "flop":
            return flops, (kind, target), parity
        if target in flops:
            errors.append(f"{label}: loop at {target['name']}")
            return flops, None, parity
        flops.append(target)
        net = target["pins"]["Q"][0]


def main():
    top_path, port_path, out_path = sys.argv[1:4]
    top = parse(top_path)["dqm_top"]
    port = parse(port_path)[PARTITION]
    errors = []
    lengths = {}
    chained = {"top": set(), "port": {}}

    port_chains = {}
    for bit in range(CHAINS_PER_GROUP):
        flops, end, parity = walk(port, f"scan_in[{bit}]", errors, f"{PARTITION} chain {bit}")
        if end is None:
            continue
        if end[1] != bit:
            errors.append(f"{PARTITION} chain {bit} ends on scan_out[{end[1]}]")
        port_chains[bit] = (len(flops), parity, flops)
    port_flops = {inst["name"] for inst in port.instances if inst["master"] in SCAN_FLOPS}
    port_chained = set()
    for count, parity, flops in port_chains.values():
        port_chained |= {flop["name"] for flop in flops}
    if port_chained != port_flops:
        errors.append(f"{PARTITION}: {len(port_flops - port_chained)} of {len(port_flops)} scan flops on no chain")

    top_flops = {inst["name"] for inst in top.instances if inst["master"] in SCAN_FLOPS}
    top_chained = set()
    for chain in range(CHAINS):
        group = chain // CHAINS_PER_GROUP
        label = f"chain {chain} (group {group})"
        count = 0
        parity = 0
        net = f"scan_in[{chain}]"
        partitions = []
        while True:
            flops, end, step_parity = walk(top, net, errors, label)
            count += len(flops)
            parity ^= step_parity
            top_chained |= {flop["name"] for flop in flops}
            if flops and group != 0:
                errors.append(f"{label}: passes {len(flops)} top flops")
            if end is None:
                count = None
                break
            kind, target = end
            if kind == "port":
                if target != chain:
                    errors.append(f"{label}: ends on scan_out[{target}]")
                    count = None
                break
            instance, bit = target
            partitions.append(instance["name"])
            if bit not in port_chains:
                count = None
                break
            length, port_parity, flops = port_chains[bit]
            count += length
            parity ^= port_parity
            net = bus_net(instance, "scan_out", bit)
        expected = [] if group == 0 else [f"u_port{group - 1}"]
        if count is not None and partitions != expected:
            errors.append(f"{label}: passes partitions {partitions}, expected {expected}")
        if count is not None and parity:
            errors.append(f"{label}: inverts the pattern")
        if count is not None:
            lengths[chain] = count
    if top_chained != top_flops:
        errors.append(f"dqm_top: {len(top_flops - top_chained)} of {len(top_flops)} scan flops on no chain")

    with open(out_path, "w") as out:
        for chain, count in sorted(lengths.items()):
            out.write(f"+chain_length{chain}={count}\n")
    for chain, count in sorted(lengths.items()):
        print(f"chain {chain:2d}: {count} flops")
    for error in errors:
        print(f"error: {error}")
    if errors or len(lengths) != CHAINS:
        print(f"CHECK scan_chains FAIL: {len(errors)} errors, {len(lengths)} of {CHAINS} chains traced")
        sys.exit(1)
    print(f"CHECK scan_chains PASS: {CHAINS} chains, {sum(lengths.values())} flops")


if __name__ == "__main__":
    main()
