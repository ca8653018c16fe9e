#!/usr/bin/env python3
"""Holds each level's hand-off LEF to its routed DEF: outline, pins, layers, shapes and sides."""

import argparse
import csv
import os
import re
import sys

CHECK = "check_handoff_pins"
TOLERANCE = 0.005
SIDES = ("west", "east", "south", "north")


class ParseError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


# LEF

LEF_PIN_SKIPPED = ("ANTENNA", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


def read_lef(path, macro_name):
    lines = read_lines(path)
    size = None
    pins = {}
    in_macro = False
    pin = None
    in_port = False
    layer = None
    in_obstruction = False
    obstructions = []
    obstruction_layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.replace(";", " ; ").split()
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            elif words[0] == "LAYER":
                obstruction_layer = words[1]
            elif words[0] == "RECT" and obstruction_layer is not None:
                try:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                except ValueError:
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                obstructions.append((obstruction_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}' in OBS")
            continue
        if not in_macro:
            if words[:2] == ["MACRO", macro_name]:
                in_macro = True
            continue
        if pin is None:
            if words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
                if not match:
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "ORIGIN":
                match = re.fullmatch(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", line)
                if not match or float(match.group(1)) != 0 or float(match.group(2)) != 0:
                    raise ParseError(f"{where}: an ORIGIN other than 0 0 is not handled: '{raw.strip()}'")
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in pins:
                    raise ParseError(f"{where}: pin {words[1]} given twice")
            elif words[0] == "OBS":
                in_obstruction = True
                obstruction_layer = None
            elif words[:2] == ["END", macro_name]:
                in_macro = False
                break
            elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK"):
                continue
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
            continue
        if in_port:
            if words[0] == "END" and len(words) == 1:
                in_port = False
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                if layer is None or len(numbers) != 4:
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                try:
                    x1, y1, x2, y2 = (float(value) for value in numbers)
                except ValueError:
                    raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
                pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "CLASS":
                continue
            else:
                raise ParseError(f"{where}: cannot parse '{raw.strip()}' (only LAYER and RECT are read in a PORT)")
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[:2] == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
        elif words[0].startswith(LEF_PIN_SKIPPED):
            continue
        else:
            raise ParseError(f"{where}: cannot parse '{raw.strip()}'")
    if size is None:
        raise ParseError(f"{path}: no SIZE of macro {macro_name}")
    if in_macro or pin is not None:
        raise ParseError(f"{path}: macro {macro_name} does not end")
    if not pins:
        raise ParseError(f"{path}: no PIN in macro {macro_name}")
    return size, pins, obstructions


# DEF

def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def parse_def_pin(statement, where, scale, origin):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: cannot parse pin '{statement[:60]}'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2

    def take_point():
        nonlocal index
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            raise ParseError(f"{where}: pin {pin['name']}: cannot parse a point")
        try:
            point = (int(tokens[index + 1]), int(tokens[index + 2]))
        except ValueError:
            raise ParseError(f"{where}: pin {pin['name']}: cannot parse a point")
        index += 4
        return point

    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise ParseError(f"{where}: pin {pin['name']}: unexpected '{token}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(tokens):
                raise ParseError(f"{where}: pin {pin['name']}: {keyword} without a value")
            if keyword != "NET":
                pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index:index + 1] and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first = take_point()
            second = take_point()
            port["shapes"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            point = take_point()
            orient = tokens[index] if index < len(tokens) else ""
            if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ParseError(f"{where}: pin {pin['name']}: unknown orientation '{orient}'")
            index += 1
            port["place"] = (point, orient)
        else:
            raise ParseError(f"{where}: pin {pin['name']}: '+ {keyword}' is not handled")
    for port in ports:
        if port["place"] is None:
            raise ParseError(f"{where}: pin {pin['name']}: a port without placement")
        (px, py), orient = port["place"]
        for layer, (x1, y1), (x2, y2) in port["shapes"]:
            corners = [transform(orient, x1, y1), transform(orient, x2, y2)]
            xs = [px + x for x, _ in corners]
            ys = [py + y for _, y in corners]
            pin["shapes"].append((layer, (
                (min(xs) - origin[0]) / scale, (min(ys) - origin[1]) / scale,
                (max(xs) - origin[0]) / scale, (max(ys) - origin[1]) / scale)))
    if pin["direction"] is None:
        pin["direction"] = "INOUT" if pin["use"] in ("POWER", "GROUND") else None
    return pin


def read_def(path):
    scale = None
    die = None
    pins = {}
    expected = None
    section = False
    statement = ""
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        raise ParseError(f"{path}:{number}: cannot parse '{line}'")
                    scale = int(match.group(1))
                elif line.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2 or not line.endswith(";"):
                        raise ParseError(f"{path}:{number}: only a rectangular DIEAREA is handled: '{line}'")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif line.startswith("PINS "):
                    match = re.fullmatch(r"PINS\s+(\d+)\s*;", line)
                    if not match:
                        raise ParseError(f"{path}:{number}: cannot parse '{line}'")
                    if scale is None or die is None:
                        raise ParseError(f"{path}:{number}: PINS ahead of UNITS or DIEAREA")
                    expected = int(match.group(1))
                    section = True
                continue
            if line == "END PINS":
                if statement.strip():
                    raise ParseError(f"{path}:{start}: pin statement without ';'")
                break
            if not statement:
                start = number
            statement += " " + line
            while ";" in statement:
                head, statement = statement.split(";", 1)
                if head.strip():
                    pin = parse_def_pin(head.strip(), f"{path}:{start}", scale, die[:2])
                    if pin["name"] in pins:
                        raise ParseError(f"{path}:{start}: pin {pin['name']} given twice")
                    pins[pin["name"]] = pin
                start = number
        else:
            raise ParseError(f"{path}: no PINS section" if expected is None else f"{path}: PINS does not end")
    if len(pins) != expected:
        raise ParseError(f"{path}: PINS {expected} announced, {len(pins)} read")
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    return (width, height), pins


# Comparison

# The die edge that a shape touches. Supply straps and tap squares touch
# none and are reported as inside.
def side(rect, size):
    x1, y1, x2, y2 = rect
    distances = (x1, size[0] - x2, y1, size[1] - y2)
    nearest = min(distances)
    return SIDES[distances.index(nearest)] if nearest <= TOLERANCE else "inside"


def close(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def fmt(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


def compare_pin(level, name, def_pin, lef_pin, size):
    problems = []
    prefix = f"{level}: pin {name}"
    if def_pin["direction"] != lef_pin["direction"]:
        problems.append(f"{prefix}: direction {def_pin['direction']} in the DEF, {lef_pin['direction']} in the LEF")
    if def_pin["use"] != lef_pin["use"]:
        problems.append(f"{prefix}: use {def_pin['use']} in the DEF, {lef_pin['use']} in the LEF")
    left = list(lef_pin["shapes"])
    unmatched = []
    for layer, rect in def_pin["shapes"]:
        for index, (lef_layer, lef_rect) in enumerate(left):
            if lef_layer == layer and close(rect, lef_rect):
                if side(rect, size) != side(lef_rect, size):
                    problems.append(f"{prefix}: side {side(rect, size)} in the DEF, {side(lef_rect, size)} in the LEF")
                del left[index]
                break
        else:
            unmatched.append((layer, rect))
    for layer, rect in unmatched:
        same_place = [index for index, (lef_layer, lef_rect) in enumerate(left) if close(rect, lef_rect)]
        if same_place:
            lef_layer = left.pop(same_place[0])[0]
            problems.append(f"{prefix}: layer {layer} in the DEF, {lef_layer} in the LEF at {fmt(rect)}")
            continue
        same_layer = [(max(abs(a - b) for a, b in zip(rect, lef_rect)), index)
                      for index, (lef_layer, lef_rect) in enumerate(left) if lef_layer == layer]
        if same_layer:
            _, index = min(same_layer)
            lef_rect = left.pop(index)[1]
            shift = (rect[0] - lef_rect[0], rect[1] - lef_rect[1])
            message = (f"{prefix}: position on {layer} {fmt(rect)} in the DEF, {fmt(lef_rect)} in the LEF"
                       f" (DEF off by {shift[0]:.3f}, {shift[1]:.3f} um)")
            if side(rect, size) != side(lef_rect, size):
                message += f", side {side(rect, size)} in the DEF, {side(lef_rect, size)} in the LEF"
            problems.append(message)
            continue
        if left:
            lef_layer, lef_rect = left.pop(0)
            problems.append(f"{prefix}: layer {layer} {fmt(rect)} in the DEF, {lef_layer} {fmt(lef_rect)} in the LEF")
        else:
            problems.append(f"{prefix}: shape on {layer} {fmt(rect)} in the DEF has none in the LEF")
    for lef_layer, lef_rect in left:
        problems.append(f"{prefix}: shape on {lef_layer} {fmt(lef_rect)} in the LEF has none in the DEF")
    return problems


def check_level(level, lef_path, def_path, rows):
    die_size, def_pins = read_def(def_path)
    lef_size, lef_pins, obstructions = read_lef(lef_path, level)
    problems = []
    if not close(die_size, lef_size):
        problems.append(f"{level}: SIZE {lef_size[0]:.3f} BY {lef_size[1]:.3f} in the LEF,"
                        f" DIEAREA {die_size[0]:.3f} by {die_size[1]:.3f} in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"{level}: pin {name}: in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{level}: pin {name}: in the LEF but not in the DEF")
    for name, def_pin in def_pins.items():
        if not def_pin["shapes"]:
            problems.append(f"{level}: pin {name}: no shape in the DEF")
        if name in lef_pins:
            problems.extend(compare_pin(level, name, def_pin, lef_pins[name], die_size))
        for layer, rect in def_pin["shapes"]:
            rows.append([level, name, def_pin["direction"], def_pin["use"], side(rect, die_size), layer,
                         f"{(rect[0] + rect[2]) / 2:.3f}", f"{(rect[1] + rect[3]) / 2:.3f}"])
    # The chip lands its supply taps on the supply pins, so no obstruction of
    # their layer may cover any part of them
    for name, lef_pin in sorted(lef_pins.items()):
        if lef_pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, rect in lef_pin["shapes"]:
            for obstruction_layer, obstruction in obstructions:
                if obstruction_layer == layer and overlap(rect, obstruction):
                    problems.append(f"{level}: pin {name}: obstruction {fmt(obstruction)} on {layer}"
                                    f" covers its shape {fmt(rect)}")
                    break
    summary = f"{level}: {len(def_pins)} pins, {sum(len(pin['shapes']) for pin in def_pins.values())} shapes"
    return problems, summary


def run_check(triples, table):
    rows = []
    problems = []
    for level, lef_path, def_path in triples:
        try:
            level_problems, summary = check_level(level, lef_path, def_path, rows)
        except ParseError as error:
            problems.append(f"{level}: {error}")
            continue
        problems.extend(level_problems)
        print(summary)
    if table:
        os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
        with open(table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "name", "direction", "use", "side", "layer", "x", "y"])
            writer.writerows(rows)
    return problems


def report(problems):
    for problem in problems:
        print(f"CHECK {CHECK} FAIL: {problem}")
    if problems:
        print(f"CHECK {CHECK} FAIL: {len(problems)} differences")
        return 1
    print(f"CHECK {CHECK} PASS")
    return 0


# Self-test on doctored copies

def selftest(folder, level, lef_path, def_path):
    os.makedirs(folder, exist_ok=True)
    lef_lines = read_lines(lef_path)
    _, def_pins = read_def(def_path)
    signal = sorted(name for name, pin in def_pins.items() if pin["use"] == "SIGNAL")[0]
    cases = []

    # One pin moved by 1 um along x in the DEF
    moved = os.path.join(folder, f"{level}_moved.def")
    with open(def_path) as source, open(moved, "w") as target:
        in_pin = False
        done = False
        for line in source:
            if re.match(rf"\s*-\s+{re.escape(signal)}\s", line):
                in_pin = True
            if in_pin and not done:
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x = int(match.group(2)) + 1000
                    line = line[:match.start(2)] + str(x) + line[match.end(2):]
                    done = True
            target.write(line)
    cases.append(("one pin moved by 1 um", lef_path, moved, f"pin {signal}: position"))

    # One pin's layer changed in the LEF
    relayered = os.path.join(folder, f"{level}_layer.lef")
    layer_lines = list(lef_lines)
    start = layer_lines.index(f"  PIN {signal}")
    for index in range(start, len(layer_lines)):
        match = re.match(r"(\s*LAYER\s+)(\S+)(.*)", layer_lines[index])
        if match:
            new_layer = "Metal4" if match.group(2) != "Metal4" else "Metal3"
            layer_lines[index] = match.group(1) + new_layer + match.group(3)
            break
    with open(relayered, "w") as handle:
        handle.write("\n".join(layer_lines) + "\n")
    cases.append(("one pin's layer changed", relayered, def_path, f"pin {signal}: layer"))

    # One pin removed from the LEF
    removed = os.path.join(folder, f"{level}_removed.lef")
    end = lef_lines.index(f"  END {signal}", start)
    with open(removed, "w") as handle:
        handle.write("\n".join(lef_lines[:start] + lef_lines[end + 1:]) + "\n")
    cases.append(("one pin removed", removed, def_path, f"pin {signal}: in the DEF but not in the LEF"))

    # The top metal's obstruction drawn over the whole die again
    covered = os.path.join(folder, f"{level}_covered.lef")
    obstruction_start = lef_lines.index("  OBS")
    top_layer = next(index for index in range(obstruction_start, len(lef_lines))
                     if lef_lines[index].strip() == "LAYER TopMetal1 ;")
    size_words = next(line for line in lef_lines if line.strip().startswith("SIZE ")).split()
    covered_lines = list(lef_lines)
    covered_lines.insert(top_layer + 1, f"     RECT  0 0 {size_words[1]} {size_words[3]} ;")
    with open(covered, "w") as handle:
        handle.write("\n".join(covered_lines) + "\n")
    cases.append(("TopMetal1 obstruction over the straps", covered, def_path, "pin VDD: obstruction"))

    # A missing file and a line that cannot be parsed
    cases.append(("missing LEF", os.path.join(folder, "missing.lef"), def_path, "cannot read"))
    garbled = os.path.join(folder, f"{level}_garbled.lef")
    garbled_lines = list(lef_lines)
    garbled_lines.insert(start + 1, "    DIRECTON INPUT ;")
    with open(garbled, "w") as handle:
        handle.write("\n".join(garbled_lines) + "\n")
    cases.append(("unparseable LEF line", garbled, def_path, "cannot parse"))

    failures = 0
    for title, case_lef, case_def, expected in cases:
        problems = run_check([(level, case_lef, case_def)], None)
        hits = [problem for problem in problems if expected in problem]
        if hits:
            print(f"{title}: FAIL as expected: {hits[0]}")
        else:
            failures += 1
            print(f"{title}: not caught, expected '{expected}', got {problems or 'PASS'}")
    clean = run_check([(level, lef_path, def_path)], None)
    if clean:
        failures += 1
        print(f"untouched views: {len(clean)} differences, first: {clean[0]}")
    print(f"{level}: {len(cases) + 1 - failures} of {len(cases) + 1} self-test cases right")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", help="pin table to write (CSV)")
    parser.add_argument("--selftest", metavar="FOLDER", help="run on doctored copies written to FOLDER")
    parser.add_argument("views", nargs="+", help="LEVEL LEF DEF, once a level")
    args = parser.parse_args()
    if len(args.views) % 3:
        parser.error("views come as LEVEL LEF DEF")
    triples = [tuple(args.views[index:index + 3]) for index in range(0, len(args.views), 3)]
    if args.selftest:
        try:
            failures = sum([selftest(args.selftest, *triple) for triple in triples])
        except (ParseError, ValueError, OSError) as error:
            print(f"CHECK {CHECK}_selftest FAIL: cannot prepare the doctored copies: {error}")
            return 1
        if failures:
            print(f"CHECK {CHECK}_selftest FAIL: {failures} cases wrong")
            return 1
        print(f"CHECK {CHECK}_selftest PASS")
        return 0
    return report(run_check(triples, args.table))


if __name__ == "__main__":
    sys.exit(main())
