#!/usr/bin/env python3
"""Read a BSDL file and write the facts the TAP netlist testbench checks.

Usage: bsdl_facts.py BSDL OUTPUT

The output has one fact a line: the instruction register, every opcode with
its data register and length, the IDCODE and every boundary-scan cell.
"""

import re
import sys

# Registers that the standard gives to its own instructions
STANDARD_REGISTERS = {"EXTEST": "BOUNDARY", "SAMPLE": "BOUNDARY", "PRELOAD": "BOUNDARY",
                      "IDCODE": "DEVICE_ID", "USERCODE": "DEVICE_ID", "BYPASS": "BYPASS"}
CHECKED_FUNCTIONS = {"input", "output2"}


class BsdlError(Exception):
    pass


def strip_comments(text):
    lines = []
    for line in text.splitlines():
        quoted = False
        for position, char in enumerate(line):
            if char == '"':
                quoted = not quoted
            elif not quoted and line.startswith("--", position):
                line = line[:position]
                break
        lines.append(line)
    return "\n".join(lines)


def attribute(text, name, entity):
    pattern = r"attribute\s+" + name + r"\s+of\s+" + entity + r"\s*:\s*entity\s+is\s+(.*?);"
    found = re.findall(pattern, text, re.S | re.I)
    if len(found) != 1:
        raise BsdlError(f"attribute {name}: found {len(found)} times")
    return found[0].strip()


def string_value(value, name):
    parts = re.split(r"\s*&\s*", value.strip())
    text = ""
    for part in parts:
        match = re.fullmatch(r'"([^"]*)"', part.strip(), re.S)
        if not match:
            raise BsdlError(f"attribute {name}: cannot read {part.strip()[:40]!r} as a string")
        text += match.group(1)
    return text


def integer_value(value, name):
    if not re.fullmatch(r"\d+", value):
        raise BsdlError(f"attribute {name}: {value!r} is not an integer")
    return int(value)


def parse(text):
    text = strip_comments(text)
    entity = re.findall(r"^\s*entity\s+(\w+)\s+is\b", text, re.M | re.I)
    if len(entity) != 1:
        raise BsdlError("no single entity")
    entity = entity[0]

    # Ports and their widths
    port_body = re.search(r"\bport\s*\((.*?)\)\s*;\s*use\b", text, re.S | re.I)
    if not port_body:
        raise BsdlError("no port list")
    ports = {}
    for declaration in port_body.group(1).split(";"):
        match = re.fullmatch(r"\s*([\w\s,]+?)\s*:\s*(in|out|inout|buffer|linkage)\s+"
                             r"(bit|bit_vector\s*\(\s*(\d+)\s+(downto|to)\s+(\d+)\s*\))\s*", declaration, re.I)
        if not match:
            raise BsdlError(f"cannot read the port declaration {declaration.strip()!r}")
        for name in re.split(r"\s*,\s*", match.group(1)):
            if match.group(3).lower() == "bit":
                ports[name] = (match.group(2).lower(), None)
            else:
                left, right = int(match.group(4)), int(match.group(6))
                ports[name] = (match.group(2).lower(), (min(left, right), max(left, right)))

    length = integer_value(attribute(text, "INSTRUCTION_LENGTH", entity), "INSTRUCTION_LENGTH")
    capture = string_value(attribute(text, "INSTRUCTION_CAPTURE", entity), "INSTRUCTION_CAPTURE").strip()
    if not re.fullmatch(r"[01xX]{%d}" % length, capture):
        raise BsdlError(f"INSTRUCTION_CAPTURE {capture!r} is not {length} bits")

    # Opcodes
    opcodes = string_value(attribute(text, "INSTRUCTION_OPCODE", entity), "INSTRUCTION_OPCODE")
    instructions = []
    for name, codes in re.findall(r"(\w+)\s*\(([^)]*)\)", opcodes):
        for code in re.split(r"\s*,\s*", codes.strip()):
            if not re.fullmatch(r"[01]{%d}" % length, code):
                raise BsdlError(f"opcode {code!r} of {name} is not {length} bits of 0 and 1")
            instructions.append((name.upper(), code))
    if re.sub(r"(\w+)\s*\(([^)]*)\)|[\s,]", "", opcodes):
        raise BsdlError("INSTRUCTION_OPCODE holds text that is no instruction")
    by_code = {}
    for name, code in instructions:
        by_code.setdefault(code, set()).add(name)
    for code, names in by_code.items():
        if len(names) > 1 and names != {"SAMPLE", "PRELOAD"}:
            raise BsdlError(f"opcode {code} is given to {', '.join(sorted(names))}")
    # The standard makes every code without a name BYPASS
    for value in range(1 << length):
        code = format(value, f"0{length}b")
        if code not in by_code:
            instructions.append(("BYPASS", code))
    names = {name for name, _ in instructions}
    for needed in ("BYPASS", "EXTEST", "SAMPLE", "PRELOAD"):
        if needed not in names:
            raise BsdlError(f"no {needed} instruction")

    # IDCODE
    idcode = None
    if "IDCODE" in names:
        idcode = string_value(attribute(text, "IDCODE_REGISTER", entity), "IDCODE_REGISTER")
        if not re.fullmatch(r"[01]{31}1", idcode):
            raise BsdlError(f"IDCODE_REGISTER {idcode!r} is not 32 bits ending in 1")

    # Data registers
    boundary_length = integer_value(attribute(text, "BOUNDARY_LENGTH", entity), "BOUNDARY_LENGTH")
    lengths = {"BOUNDARY": boundary_length, "DEVICE_ID": 32, "BYPASS": 1}
    registers = {}
    access = string_value(attribute(text, "REGISTER_ACCESS", entity), "REGISTER_ACCESS")
    for register, size, members in re.findall(r"(\w+)\s*(?:\[\s*(\d+)\s*\])?\s*\(([^)]*)\)", access):
        register = register.upper()
        if register in lengths:
            if size:
                raise BsdlError(f"REGISTER_ACCESS gives the standard register {register} a length")
        elif not size:
            raise BsdlError(f"REGISTER_ACCESS gives {register} no length")
        else:
            lengths[register] = int(size)
        for member in re.split(r"\s*,\s*", members.strip()):
            member = member.upper()
            if member in STANDARD_REGISTERS:
                raise BsdlError(f"REGISTER_ACCESS names the standard instruction {member}")
            if member not in names:
                raise BsdlError(f"REGISTER_ACCESS names {member}, which has no opcode")
            if member in registers:
                raise BsdlError(f"REGISTER_ACCESS names {member} twice")
            registers[member] = register
    if re.sub(r"(\w+)\s*(?:\[\s*\d+\s*\])?\s*\(([^)]*)\)|[\s,]", "", access):
        raise BsdlError("REGISTER_ACCESS holds text that is no register")
    for name in names:
        if name in STANDARD_REGISTERS:
            registers[name] = STANDARD_REGISTERS[name]
        elif name not in registers:
            raise BsdlError(f"instruction {name} has no register in REGISTER_ACCESS")

    # Boundary-scan cells
    cells = {}
    boundary = string_value(attribute(text, "BOUNDARY_REGISTER", entity), "BOUNDARY_REGISTER")
    entries = re.findall(r"(\d+)\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", boundary)
    if re.sub(r"(\d+)\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)|[\s,]", "", boundary):
        raise BsdlError("BOUNDARY_REGISTER holds text that is no cell")
    for number, fields in entries:
        number = int(number)
        parts = [part.strip() for part in fields.split(",")]
        if len(parts) not in (4, 7):
            raise BsdlError(f"cell {number}: cannot read {fields!r}")
        cell_type, port, function, safe = parts[:4]
        function = function.lower()
        if number in cells:
            raise BsdlError(f"cell {number} is given twice")
        if number >= boundary_length:
            raise BsdlError(f"cell {number} lies beyond BOUNDARY_LENGTH {boundary_length}")
        if function not in CHECKED_FUNCTIONS:
            raise BsdlError(f"cell {number}: the testbench checks no {function} cell")
        match = re.fullmatch(r"(\w+)(?:\((\d+)\))?", port)
        if not match or match.group(1) not in ports:
            raise BsdlError(f"cell {number}: {port!r} is no port")
        name, index = match.group(1), match.group(2)
        mode, bounds = ports[name]
        if (index is None) != (bounds is None) or (index is not None and not bounds[0] <= int(index) <= bounds[1]):
            raise BsdlError(f"cell {number}: {port} does not fit the port's width")
        if mode != {"input": "in", "output2": "out"}[function]:
            raise BsdlError(f"cell {number}: {function} cell on the {mode} port {name}")
        if not re.fullmatch(r"[01xX]", safe):
            raise BsdlError(f"cell {number}: safe value {safe!r}")
        cells[number] = (cell_type, name, -1 if index is None else int(index), function)
    missing = [number for number in range(boundary_length) if number not in cells]
    if missing:
        raise BsdlError(f"{len(missing)} cells missing, the first is {missing[0]}")
    bits = [(name, index) for _, name, index, _ in cells.values()]
    if len(set(bits)) != len(bits):
        raise BsdlError("a port bit has two cells")

    return {"entity": entity, "length": length, "capture": capture, "instructions": instructions,
            "registers": registers, "lengths": lengths, "idcode": idcode, "boundary_length": boundary_length,
            "cells": cells}


def write(facts, path):
    lines = [f"instruction_length {facts['length']}",
             f"instruction_capture {facts['capture'].lower()}",
             f"boundary_length {facts['boundary_length']}"]
    if facts["idcode"]:
        lines.append(f"idcode {facts['idcode']}")
    for name, code in facts["instructions"]:
        register = facts["registers"][name]
        lines.append(f"opcode {name} {code} {register} {facts['lengths'][register]}")
    for number in sorted(facts["cells"]):
        cell_type, name, index, function = facts["cells"][number]
        lines.append(f"cell {number} {name} {index} {function} {cell_type}")
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        print("usage: bsdl_facts.py BSDL OUTPUT", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            facts = parse(handle.read())
        write(facts, sys.argv[2])
    except (OSError, BsdlError) as error:
        print(f"BSDL FAIL: {sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    print(f"BSDL facts {sys.argv[2]}: {len(facts['instructions'])} opcodes, {facts['boundary_length']} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
