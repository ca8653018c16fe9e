"""Copy of a timing model with one pin's tables moved, for the timing model check's self-test.

usage: timing_model_selftest.py MODEL.lib OUT.lib CHECK_LOG {setup|delay} SHIFT_NS

The pin is the first port of the check's table in CHECK_LOG that the check
does not name as failing and that has the wanted tables, so that the check
on the copy can only fail at it because of the change. setup adds SHIFT_NS
to every setup_rising table of an input pin, delay adds it to every
cell_rise and cell_fall table of an output pin. The pin is printed.
"""

import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"unbalanced braces after offset {start}")


def shift_values(table, shift):
    head, values = table.split("values", 1)
    values = re.sub(r"-?[0-9]+(\.[0-9]*)?([eE]-?[0-9]+)?",
                    lambda number: f"{float(number.group(0)) + shift:.5f}", values)
    return head + "values" + values


def candidates(log):
    ports = []
    failing = set()
    in_table = False
    for line in open(log):
        fields = line.split()
        if fields[:3] == ["FIGURE", "port", "clock"]:
            in_table = True
        elif in_table and fields[:1] == ["FIGURE"] and len(fields) == 6:
            if fields[1] not in ports:
                ports.append(fields[1])
        elif fields[:1] == ["FAILING"]:
            failing.add(fields[1])
    if not ports:
        raise SystemExit(f"no table in {log}")
    return [port for port in ports if port not in failing]


def main():
    model, output, log, kind, shift = sys.argv[1:6]
    shift = float(shift)
    text = open(model).read()
    for pin in candidates(log):
        changed = shift_pin(text, pin, kind, shift)
        if changed:
            with open(output, "w") as file:
                file.write(changed)
            print(pin)
            return
    raise SystemExit(f"no passing port of {log} has a {kind} table in {model}")


def shift_pin(text, pin, kind, shift):
    match = re.search(r'\bpin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not match:
        return None
    pin_start, pin_end = match.start(), block_end(text, match.start())
    body = text[pin_start:pin_end]

    tables = {"setup": r"(rise|fall)_constraint", "delay": r"cell_(rise|fall)"}[kind]
    wanted = {"setup": "setup_rising", "delay": None}[kind]
    changed = 0
    pieces = []
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        timing_end = block_end(body, timing.start())
        group = body[timing.start():timing_end]
        if wanted and not re.search(r"timing_type\s*:\s*%s\s*;" % wanted, group):
            continue
        if not wanted and not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;|timing_type\s*:\s*combinational", group):
            continue
        new_group = ""
        group_position = 0
        for table in re.finditer(tables + r"\s*\([^)]*\)\s*\{", group):
            table_end = block_end(group, table.start())
            new_group += group[group_position:table.start()] + shift_values(group[table.start():table_end], shift)
            group_position = table_end
            changed += 1
        new_group += group[group_position:]
        pieces.append(body[position:timing.start()] + new_group)
        position = timing_end
    pieces.append(body[position:])
    if changed == 0:
        return None
    return text[:pin_start] + "".join(pieces) + text[pin_end:]


if __name__ == "__main__":
    main()
