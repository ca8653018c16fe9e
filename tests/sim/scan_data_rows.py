#!/usr/bin/env python3
"""Timing checks at scan data pins that cannot act while scan_en is low.

The timed TAP and BIST runs hold the scan_en port low. A scan flop whose SCE
is reached from that port through buffers, delay cells and an even number of
inverters then takes D whatever SCD does. The kit's cell models check SCD
against CLK with no scan-enable condition, and the chains are stitched by
place, so SCD may come from a flop of another clock and change close to this
flop's edge. For each such flop this lists the setup and hold limits of its
SCD checks in the corner's SDF, in ps, that no check of the same kind at
another pin of that flop comes within 1 ps of, so that a row of the
simulator's report at that flop, of that kind and with that limit, can only
be the SCD check.

Both levels are read: the top's own flops, and the partition's flops in
every copy whose scan_en pin the top reaches from its own scan_en port in
the same way.

Usage: scan_data_rows.py SCOPE MTM TOP_NETLIST TOP_SDF PORT_NETLIST PORT_SDF LIST
  SCOPE  the testbench's instance of dqm_top, such as tap_bist_tb.u_dut
  MTM    min, typ or max: the SDF value that the run takes
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_tree import instance, statements  # noqa: E402

TOP, PORT = "dqm_top", "dqm_port"
SCAN_ENABLE = "scan_en"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
MTM_INDEX = {"min": 0, "typ": 1, "max": 2}
KINDS = {"SETUP": "$setup", "HOLD": "$hold"}

CHECK_ROW = re.compile(r"\((SETUP|HOLD)\s+\((?:posedge|negedge)\s+([\w\[\]]+)\)\s+\((?:posedge|negedge)\s+\w+\)\s+"
                       r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)\)\s*$")
OTHER_ROW = re.compile(r"\((RECOVERY|REMOVAL|WIDTH)\s")


def read_module(path, module):
    with open(path) as file:
        text = file.read()
    inside = found = ended = False
    cells, inputs = [], set()
    for statement in statements(text):
        if statement[0] == "module":
            inside = statement[1] == module
            found |= inside
            continue
        if statement[0] == "endmodule":
            ended |= inside
            inside = False
            continue
        if not inside:
            continue
        if statement[0] == "input":
            inputs.add(statement[-2])
        elif statement[0] in ("output", "inout", "wire", "supply0", "supply1"):
            continue
        elif statement[0] == "assign":
            raise ValueError(f"{module} holds an assign, which the trace does not follow")
        else:
            cells.append(instance(statement))
    if not found or not ended:
        raise ValueError(f"no complete module {module} in {path}")
    if SCAN_ENABLE not in inputs:
        raise ValueError(f"module {module} has no input {SCAN_ENABLE}")
    return cells


def held_by_scan_enable(cells):
    """Nets reached from the scan_en port with its own polarity."""
    drivers = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUTS:
                drivers[net] = cell

    def follow(net):
        """True where the net is scan_en through buffers and an even number of inverters."""
        inverted = False
        for _ in range(64):
            if net == SCAN_ENABLE:
                return not inverted
            cell = drivers.get(net)
            if cell is None:
                return None
            cell_type, name, pins = cell
            if INVERTER.match(cell_type):
                inverted = not inverted
            elif not BUFFER.match(cell_type):
                return None
            net = pins.get("A")
        return None

    return follow


def read_sdf(path, index):
    """{instance: [(kind, pin, limit in ps)]} from the TIMINGCHECK rows."""
    checks = {}
    name = None
    in_checks = False
    depth = 0
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            stripped = line.strip()
            match = re.match(r"\(INSTANCE\s*(.*?)\)$", stripped)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                in_checks = False
                continue
            if stripped == "(TIMINGCHECK":
                in_checks = True
                depth = 1
                continue
            if not in_checks:
                continue
            if stripped == ")":
                in_checks = False
                continue
            match = CHECK_ROW.match(stripped)
            if match:
                kind, pin = match.group(1), match.group(2)
                value = float(match.group(3 + index))
                checks.setdefault(name, []).append((KINDS[kind], pin, value * 1000.0))
            elif not OTHER_ROW.match(stripped):
                raise ValueError(f"{path}:{number}: cannot read the timing check '{stripped}'")
    if not checks:
        raise ValueError(f"{path} holds no setup or hold check")
    return checks


def scan_rows(checks):
    """(kind, limit) pairs of the SCD checks that no other pin's check comes near."""
    rows = set()
    for kind, pin, limit in checks:
        if pin != "SCD":
            continue
        near = [other for other_kind, other_pin, other in checks
                if other_kind == kind and other_pin != "SCD" and abs(other - limit) < 1.0]
        if not near:
            rows.add((kind, round(limit)))
    return rows


def flop_rows(cells, follow, checks, prefix, level):
    listed = []
    flops = held = 0
    for cell_type, name, pins in cells:
        if not SCAN_FLOP.match(cell_type):
            continue
        flops += 1
        if follow(pins.get("SCE")) is not True:
            continue
        held += 1
        if name not in checks:
            raise ValueError(f"the {level} SDF has no timing check of {name}")
        for kind, limit in sorted(scan_rows(checks[name])):
            listed.append(f"row {prefix}{name} {kind} {limit}")
    return listed, flops, held


def main():
    if len(sys.argv) != 8:
        print("usage: scan_data_rows.py SCOPE MTM TOP_NETLIST TOP_SDF PORT_NETLIST PORT_SDF LIST")
        return 1
    scope, mtm, top_netlist, top_sdf, port_netlist, port_sdf, listing = sys.argv[1:]
    try:
        if mtm not in MTM_INDEX:
            raise ValueError(f"unknown SDF value {mtm}")
        top_cells = read_module(top_netlist, TOP)
        port_cells = read_module(port_netlist, PORT)
        top_follow = held_by_scan_enable(top_cells)
        port_follow = held_by_scan_enable(port_cells)
        top_checks = read_sdf(top_sdf, MTM_INDEX[mtm])
        port_checks = read_sdf(port_sdf, MTM_INDEX[mtm])
        lines, flops, held = flop_rows(top_cells, top_follow, top_checks, f"{scope}.", TOP)
        summary = [f"{TOP}: {held} of {flops} scan flops"]
        copies = [(name, pins) for cell_type, name, pins in top_cells if cell_type == PORT]
        if not copies:
            raise ValueError(f"{TOP} holds no {PORT}")
        for name, pins in sorted(copies):
            if top_follow(pins.get(SCAN_ENABLE)) is not True:
                summary.append(f"{name}: none, its {SCAN_ENABLE} pin is not held by the top's")
                continue
            copy_lines, flops, held = flop_rows(port_cells, port_follow, port_checks, f"{scope}.{name}.", PORT)
            lines += copy_lines
            summary.append(f"{name}: {held} of {flops}")
    except (OSError, ValueError, IndexError) as error:
        print(f"scan_data_rows FAIL: {error}")
        return 1
    with open(listing, "w") as file:
        file.write(f"# SCD checks of scan flops whose SCE follows {SCAN_ENABLE} ({mtm} values), written by "
                   f"tests/sim/scan_data_rows.py from {top_netlist}, {top_sdf}, {port_netlist} and {port_sdf}\n")
        for line in lines:
            file.write(line + "\n")
        file.write("end\n")
    print(f"scan_data_rows: {len(lines)} rows; SCE held by {SCAN_ENABLE} at " + ", ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
