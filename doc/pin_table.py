#!/usr/bin/env python3
"""Write the pin table of the routed dqm_top for the integration notes."""

import argparse
import fnmatch
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

FUNCTIONAL_MODES = ("func", "bist")
TEST_MODES = ("capture", "shift")
ALL_MODES = FUNCTIONAL_MODES + TEST_MODES
TEST_PINS = {"tck", "tms", "tdi", "tdo", "trst_n", "test_clk", "scan_en", "scan_in", "scan_out"}
SIDE_ORDER = {"west": 0, "south": 1, "north": 2, "east": 3}


class TableError(Exception):
    pass


def read_def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layers and places):
            raise TableError(f"{path}: pin {name} has no direction, layer or placement")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "layers": sorted(set(layers)),
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
        })
    if len(pins) != int(section.group(1)):
        raise TableError(f"{path}: PINS says {section.group(1)} pins, {len(pins)} found")
    return die, pins


def edge_of(die, x, y):
    low_x, low_y, high_x, high_y = die
    distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
    side = min(distances, key=distances.get)
    along = y if side in ("west", "east") else x
    return side, along


def group_ports(die, pins):
    ports = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        port = ports.setdefault(base, {"name": base, "bits": [], "directions": set(), "sides": set(),
                                       "layers": set(), "along": []})
        port["bits"].append(index)
        port["directions"].add(pin["direction"])
        port["layers"].update(pin["layers"])
        for x, y in pin["places"]:
            side, along = edge_of(die, x, y)
            port["sides"].add(side)
            port["along"].append(along)

    for port in ports.values():
        bits = port["bits"]
        if None in bits and len(bits) > 1:
            raise TableError(f"port {port['name']} is both a scalar and a bus")
        if None not in bits:
            missing = sorted(set(range(max(bits) + 1)) - set(bits))
            if missing:
                raise TableError(f"bus {port['name']} has {len(bits)} pins, "
                                 f"bits {', '.join(map(str, missing))} of 0 to {max(bits)} are missing")
        if len(port["directions"]) != 1:
            raise TableError(f"bus {port['name']} mixes directions {sorted(port['directions'])}")
        port["width"] = 1 if None in bits else max(bits) + 1
        port["direction"] = port["directions"].pop()
    return ports


def read_budgets(config_path):
    config_path = Path(config_path)
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    entries = []
    if "include" in config:
        included = config_path.parent.parent / config["include"]
        if not included.exists():
            raise TableError(f"{config_path}: included file {config['include']} not found")
        with open(included, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    entries += config.get("timing", {}).get("port", [])
    if not entries:
        raise TableError(f"{config_path}: no [[timing.port]] entries")
    return entries


def budget_of(entries, name, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    found = []
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", ALL_MODES):
            found.append(tuple(entry[key]))
    if len(set(found)) > 1:
        raise TableError(f"port {name} has conflicting {key} budgets in {mode}: {sorted(set(found))}")
    return found[0] if found else None


def drive_of(entries, name, direction):
    key = "driver" if direction == "input" else "load_ff"
    values = [entry[key] for entry in entries if key in entry and fnmatch.fnmatchcase(name, entry["name"])]
    return values[-1] if values else None


def read_sdc_clocks(path):
    """Map (port pattern, direction, mode group) to the clock of its delay."""
    clock_of_variable = {}
    ports_of_variable = {}
    relations = []
    stack = []
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue

        # Branches on the functional modes
        if re.fullmatch(r"if \{\$functional\} \{", line):
            stack.append("functional")
            continue
        if re.fullmatch(r"if \{!\$functional\} \{", line):
            stack.append("test")
            continue
        if line == "} else {" and stack and stack[-1] in ("functional", "test"):
            stack[-1] = "test" if stack[-1] == "functional" else "functional"
            continue

        # Variables
        clock = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
        if clock:
            clock_of_variable[clock.group(1)] = clock.group(2)
        port_list = re.fullmatch(r"set (\w+) \[get_ports \{?([^\]}]*)\}?\]", line)
        if port_list:
            ports_of_variable[port_list.group(1)] = port_list.group(2).split()

        # Port delays
        delay = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -max \S+ (.*)", line)
        if delay:
            if delay.group(2) not in clock_of_variable:
                raise TableError(f"{path}: {line}: ${delay.group(2)} is no clock reference")
            target = delay.group(3)
            named = re.fullmatch(r"\[get_ports \{?([^\]}]*)\}?\]", target)
            variable = re.fullmatch(r"\$(\w+)", target)
            if named:
                patterns = named.group(1).split()
            elif variable and variable.group(1) in ports_of_variable:
                patterns = ports_of_variable[variable.group(1)]
            else:
                raise TableError(f"{path}: {line}: cannot read the ports")
            branches = [entry for entry in stack if entry in ("functional", "test")]
            group = branches[-1] if branches else "all"
            for pattern in patterns:
                relations.append((pattern, delay.group(1), group, clock_of_variable[delay.group(2)]))

        stack.extend([None] * max(0, line.count("{") - line.count("}")))
        for _ in range(max(0, line.count("}") - line.count("{"))):
            if stack:
                stack.pop()
    if not relations:
        raise TableError(f"{path}: no set_input_delay or set_output_delay read")
    return relations


def clock_of(relations, name, direction, group):
    clocks = {clock for pattern, kind, where, clock in relations
              if kind == direction and where in (group, "all") and fnmatch.fnmatchcase(name, pattern)}
    if len(clocks) > 1:
        raise TableError(f"port {name} is related to clocks {sorted(clocks)} in the {group} modes")
    return clocks.pop() if clocks else None


def number(value):
    return f"{value:,.1f}"


def budget_text(budget):
    return "--" if budget is None else f"{budget[0]:g} to {budget[1]:g}"


def build_rows(ports, design, entries, relations):
    clock_periods = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if not clock_periods:
        raise TableError("the design description lists no clocks")
    resets = {reset["port"] for reset in [design.get("reset", {})] + design.get("more_resets", []) if reset}

    rows = []
    problems = []
    for port in ports.values():
        name = port["name"]
        direction = "in" if port["direction"] == "input" else "out" if port["direction"] == "output" else port["direction"]
        budgets = {mode: budget_of(entries, name, port["direction"], mode) for mode in ALL_MODES}
        for modes in (FUNCTIONAL_MODES, TEST_MODES):
            if budgets[modes[0]] != budgets[modes[1]]:
                raise TableError(f"port {name} has different budgets in {modes[0]} and {modes[1]}")

        if name in clock_periods:
            clock = f"clock, {clock_periods[name]:g} ns"
        elif name in resets:
            clock = "reset"
        else:
            functional = clock_of(relations, name, port["direction"], "functional")
            test = clock_of(relations, name, port["direction"], "test")
            if functional == test:
                clock = functional or ""
            else:
                clock = f"{functional or '--'}, {test or '--'}"

        exempt = name in clock_periods or name in resets or name in TEST_PINS
        if not exempt:
            missing = [mode for mode in ALL_MODES if budgets[mode] is None]
            if missing:
                problems.append(f"{name} has no budget in {', '.join(missing)}")
            if not clock or "--" in clock:
                problems.append(f"{name} has no related clock in every mode")
        if not clock:
            clock = "--"

        width = f"{name}[{port['width'] - 1}:0]" if port["width"] > 1 else name
        sides = sorted(port["sides"], key=SIDE_ORDER.get)
        low, high = min(port["along"]), max(port["along"])
        rows.append({
            "sort": (SIDE_ORDER[sides[0]], low, name),
            "cells": [f"``{width}``", direction, ", ".join(sides), ", ".join(sorted(port["layers"])),
                      number(low) if low == high else f"{number(low)} to {number(high)}", clock,
                      budget_text(budgets["func"]), budget_text(budgets["capture"])],
            "drive": drive_of(entries, name, port["direction"]),
        })
    if problems:
        raise TableError("; ".join(problems))
    return sorted(rows, key=lambda row: row["sort"])


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_table(out, die, pins, rows):
    drives = sorted({str(row["drive"]) for row in rows if row["cells"][1] == "in"})
    loads = sorted({str(row["drive"]) for row in rows if row["cells"][1] == "out"})
    supplies = sorted({pin["name"] for pin in pins if pin["use"] in ("power", "ground")})
    layers = sorted({layer for pin in pins if pin["use"] in ("power", "ground") for layer in pin["layers"]})
    signal_pins = sum(1 for pin in pins if pin["use"] not in ("power", "ground"))

    summary = (
        f"The routed ``dqm_top`` has {signal_pins} signal pins in {len(rows)} ports on a die of "
        f"{number(die[2] - die[0])} x {number(die[3] - die[1])} um. Positions are pin centres in um along "
        "the edge, x on the north and south edges and y on the west and east edges, from the south-west corner. "
        "Budgets are the time in ns, minimum to maximum, that the chip may take outside the block "
        "(the input and output delays of the block's constraints), counted from the mean clock arrival "
        "at the block's registers. "
        f"Every input is driven by {', '.join(drives)} and every output loads {', '.join(loads)} fF."
    )
    lines = [".. Generated by doc/pin_table.py from the routed top's DEF; edit the script or its inputs, not this file.",
             ""]
    lines += textwrap.wrap(summary, 78) + [""]
    header = ["port", "dir", "side", "layer", "position (um)", "clock", "func, bist (ns)", "capture, shift (ns)"]
    lines += table(header, [row["cells"] for row in rows])
    lines += [""] + textwrap.wrap(f"The supply pins ({', '.join(supplies)}) are area pins on {', '.join(layers)}, "
                                  "given under Power.", 78) + [""]
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off TOML, which includes its limits")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, pins = read_def_pins(args.def_path)
        design = json.loads(Path(args.design).read_text())
        entries = read_budgets(args.config)
        relations = read_sdc_clocks(args.sdc)
        rows = build_rows(group_ports(die, pins), design, entries, relations)
        write_table(args.out, die, pins, rows)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, TableError) as error:
        print(f"CHECK pin_table FAIL: {error}")
        return 1
    print(f"CHECK pin_table PASS: {len(rows)} ports written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
