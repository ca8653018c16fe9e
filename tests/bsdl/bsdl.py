#!/usr/bin/env python3
"""Write the BSDL of dqm_top from the RTL of its TAP and boundary-scan register.

Usage: bsdl.py RTL_DIR SDC OUTPUT
"""

import re
import sys

SCRIPT = "tests/bsdl/bsdl.py"
ENTITY = "dqm_top"
STANDARD = "STD_1149_1_2001"
PUBLIC = {"EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "BYPASS"}


class RtlError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RtlError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def one(pattern, text, what, flags=re.S):
    found = re.findall(pattern, text, flags)
    if len(found) != 1:
        raise RtlError(f"{what}: expected one match, found {len(found)}")
    return found[0]


def width_of(text, name, what):
    msb, lsb = one(r"logic\s*\[(\d+):(\d+)\]\s*" + name + r"\s*[;,)=]", text, f"{what} width of {name}")
    if int(lsb) != 0:
        raise RtlError(f"{what}: {name} does not start at bit 0")
    return int(msb) + 1


def binary(literal, width, what):
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", literal.strip())
    if not match or int(match.group(1)) != width:
        raise RtlError(f"{what}: cannot read {literal!r} as a {width}-bit constant")
    digits = match.group(3).replace("_", "")
    value = int(digits, 2 if match.group(2) == "b" else 16)
    if value >= 1 << width:
        raise RtlError(f"{what}: {literal} does not fit {width} bits")
    return format(value, f"0{width}b")


# TAP
def parse_tap(text):
    tap = {}
    ir_width = width_of(text, "ir_shift", "instruction register")
    if width_of(text, "instruction", "instruction register") != ir_width:
        raise RtlError("instruction register: ir_shift and instruction differ in width")
    tap["ir_width"] = ir_width

    codes = {}
    for msb, name, literal in re.findall(r"localparam\s+logic\s*\[(\d+):0\]\s*(\w+)_CODE\s*=\s*([^;]+);", text):
        if int(msb) + 1 != ir_width:
            raise RtlError(f"opcode {name}: {int(msb) + 1} bits, the instruction register has {ir_width}")
        codes[name] = binary(literal, ir_width, f"opcode {name}")
    if not codes:
        raise RtlError("no *_CODE opcodes found")
    if len(set(codes.values())) != len(codes):
        raise RtlError("two opcodes share a code")
    tap["codes"] = codes

    capture = one(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*ir_shift\s*<=\s*([^;]+);", text, "Capture-IR value")
    tap["ir_capture"] = binary(capture, ir_width, "Capture-IR value")
    shift = one(r"state\s*==\s*SHIFT_IR\s*\)\s*begin\s*ir_shift\s*<=\s*([^;]+);", text, "Shift-IR")
    if re.sub(r"\s", "", shift) != "{tdi,ir_shift[%d:1]}" % (ir_width - 1):
        raise RtlError(f"Shift-IR: cannot read {shift!r} as a shift from tdi towards bit 0")
    reset_code = one(r"TEST_LOGIC_RESET\)\s*begin\s*instruction\s*<=\s*(\w+)_CODE\s*;", text,
                     "instruction after Test-Logic-Reset")
    if reset_code != "IDCODE" or "IDCODE" not in codes:
        raise RtlError(f"Test-Logic-Reset selects {reset_code}, expected IDCODE")

    idcode_width = width_of(text, "IDCODE_VALUE", "IDCODE")
    tap["idcode"] = binary(one(r"IDCODE_VALUE\s*=\s*([^;]+);", text, "IDCODE value"), idcode_width, "IDCODE value")
    if idcode_width != 32 or width_of(text, "idcode_reg", "identification register") != 32:
        raise RtlError("the identification register is not 32 bits")
    if tap["idcode"][-1] != "1":
        raise RtlError("IDCODE bit 0 is not 1")

    # Register of each select signal, read from the tdo multiplexer
    mux = one(r"always_comb\s+begin\s*(if\s*\(\s*select_\w+\s*\).*?)\bend\s+always_ff", text, "tdo multiplexer")
    branches = re.findall(r"if\s*\(\s*(select_\w+)\s*\)\s*begin\s*dr_out\s*=\s*(\w+)(?:\[0\])?\s*;", mux)
    default = one(r"else\s+begin\s*dr_out\s*=\s*(\w+)\s*;", mux, "tdo multiplexer default")
    if not branches or default != "bypass_reg":
        raise RtlError("tdo multiplexer: cannot read the selected registers")

    selected = {}
    for select, source in branches:
        terms = one(r"assign\s+" + select + r"\s*=\s*([^;]+);", text, f"{select}")
        names = []
        for term in re.split(r"\|\|", terms):
            names.append(one(r"^\s*instruction\s*==\s*(\w+)_CODE\s*$", term, f"{select} term {term.strip()!r}"))
        for name in names:
            if name not in codes:
                raise RtlError(f"{select}: unknown opcode {name}")
            if name in selected:
                raise RtlError(f"{name} selects two registers")
        if source == "bsr_tdo":
            register, length = "BOUNDARY", None
        elif source == "idcode_reg":
            register, length = "DEVICE_ID", 32
        else:
            if len(names) != 1:
                raise RtlError(f"{source} is selected by more than one opcode")
            register, length = names[0] + "_REG", width_of(text, source, "data register")
            shift = one(source + r"\s*<=\s*(\{tdi,[^;]+\});", text, f"shift of {source}")
            if re.sub(r"\s", "", shift) != "{tdi,%s[%d:1]}" % (source, length - 1):
                raise RtlError(f"{source}: cannot read {shift!r} as a shift from tdi towards bit 0")
        for name in names:
            selected[name] = (register, length)

    capture = one(r"state\s*==\s*CAPTURE_DR\s*\)\s*begin\s*bypass_reg\s*<=\s*([^;]+);", text, "bypass capture")
    if binary(capture, 1, "bypass capture") != "0":
        raise RtlError("the bypass register does not capture 0")
    for name in codes:
        selected.setdefault(name, ("BYPASS", 1))
    tap["registers"] = selected

    if selected.get("EXTEST", ("",))[0] != "BOUNDARY" or selected.get("SAMPLE", ("",))[0] != "BOUNDARY":
        raise RtlError("EXTEST and SAMPLE must both select the boundary-scan register")
    extest = one(r"extest_q\s*<=\s*ir_shift\s*==\s*(\w+)_CODE\s*;", text, "extest decode")
    if extest != "EXTEST":
        raise RtlError(f"extest is decoded from {extest}")
    one(r"sg13g2_buf_\d+\s+\w+\s*\(\s*\.A\s*\(\s*extest_q\s*\)\s*,\s*\.X\s*\(\s*extest\s*\)\s*\)\s*;", text,
        "extest buffer")
    return tap


def tap_ports(text):
    header = one(r"module\s+dqm_tap\s*\((.*?)\);", text, "dqm_tap ports")
    ports = {name: direction for direction, name in re.findall(r"(input|output)\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", header)}
    for name in ("tck", "tms", "tdi", "tdo", "trst_n"):
        if name not in ports:
            raise RtlError(f"dqm_tap has no port {name}")
    return ports


# Boundary-scan cells
def parse_cell(text, module):
    body = one(r"module\s+" + module + r"\s*\((.*?)endmodule", text, module)
    capture = one(r"if\s*\(\s*capture\s*\)\s*begin\s*scan_out\s*<=\s*(\w+)\s*;", body, f"{module} capture")
    shift = one(r"if\s*\(\s*shift\s*\)\s*begin\s*scan_out\s*<=\s*(\w+)\s*;", body, f"{module} shift")
    if shift != "scan_in":
        raise RtlError(f"{module}: shift loads {shift}, not scan_in")
    has_update = re.search(r"\bupdate\b", body) is not None
    if capture == "pin" and not has_update:
        if re.search(r"output\s+logic\s+pin\b", body):
            raise RtlError(f"{module}: an observe-only cell drives its pin")
        return {"type": "BC_4", "function": "input", "direction": "in"}
    if capture == "core" and has_update:
        one(r"negedge\s+tck\s*\)\s*begin\s*if\s*\(\s*update\s*\)\s*begin\s*update_q\s*<=\s*scan_out\s*;", body,
            f"{module} update stage")
        one(r"assign\s+pin\s*=\s*extest\s*\?\s*update_q\s*:\s*core\s*;", body, f"{module} output multiplexer")
        return {"type": "BC_1", "function": "output2", "direction": "out"}
    raise RtlError(f"{module}: capture of {capture} with{'' if has_update else 'out'} an update stage is no known cell")


def parse_chain(text, cells):
    """Cells from tdi to tdo as (cell module, vector of the pins, index)."""
    loops = re.findall(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\d+)\s*;\s*\1\+\+\s*\)\s*begin\s*:\s*(\w+)\s*"
                       r"(\w+)\s+\w+\s*\((.*?)\)\s*;\s*end", text, re.S)
    if not loops:
        raise RtlError("boundary-scan register: no cell loops found")
    segments = {}
    for index, count, label, module, connections in loops:
        if module not in cells:
            raise RtlError(f"{label}: unknown cell {module}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        chain = one(r"^(\w+)\[" + index + r"\]$", pins.get("scan_in", ""), f"{label} scan_in")
        if re.sub(r"\s", "", pins.get("scan_out", "")) != f"{chain}[{index}+1]":
            raise RtlError(f"{label}: scan_out does not follow scan_in")
        side = "pin" if cells[module]["direction"] == "in" else "core"
        source = one(r"^(\w+)\[" + index + r"\]$", pins.get(side, ""), f"{label} {side}")
        if cells[module]["direction"] == "out":
            target = one(r"^(\w+)\[" + index + r"\]$", pins.get("pin", ""), f"{label} pin")
            if pins.get("extest") != "extest" or pins.get("update") != "bsr_update":
                raise RtlError(f"{label}: extest or update not connected")
        else:
            target = None
        segments[chain] = {"count": int(count), "module": module, "source": source, "target": target}

    order = []
    head = one(r"assign\s+(\w+)\[0\]\s*=\s*bsr_tdi\s*;", text, "chain head at bsr_tdi")
    seen = set()
    while True:
        if head not in segments or head in seen:
            raise RtlError(f"chain {head} is not a cell loop")
        seen.add(head)
        segment = segments[head]
        width = width_of(text, head, "chain")
        if width != segment["count"] + 1:
            raise RtlError(f"chain {head} is {width} wide for {segment['count']} cells")
        order.append(segment)
        tail = f"{head}\\[{segment['count']}\\]"
        following = re.findall(r"assign\s+(\w+)\[0\]\s*=\s*" + tail + r"\s*;", text)
        if following:
            head = one(r"(.+)", following[0], "next chain") if len(following) == 1 else None
            if head is None:
                raise RtlError(f"chain {segment} continues twice")
            continue
        one(r"assign\s+bsr_tdo\s*=\s*(" + tail + r")\s*;", text, f"bsr_tdo at the end of {head}")
        break
    if len(seen) != len(segments):
        raise RtlError("a cell loop is not on the chain from bsr_tdi to bsr_tdo")
    return order


# Top level
def parse_top(text):
    header = one(r"module\s+dqm_top\s*\((.*?)\);", text, "dqm_top ports")
    ports = []
    for direction, msb, lsb, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
        if lsb and int(lsb) != 0:
            raise RtlError(f"port {name} does not start at bit 0")
        ports.append({"name": name, "direction": "out" if direction == "output" else "in",
                      "width": int(msb) + 1 if msb else None})
    if len(ports) != len(re.findall(r"\b(?:input|output|inout)\b", header)):
        raise RtlError("dqm_top: a port could not be read")
    return ports


def concatenation(text, pattern, what):
    body = one(pattern, text, what)
    names = [term.strip() for term in body.split(",")]
    for name in names:
        if not re.fullmatch(r"\w+", name):
            raise RtlError(f"{what}: cannot read the term {name!r}")
    return names


def bits_of(names, widths, what):
    """Bits of a concatenation, from bit 0 up, as (name, index or None)."""
    bits = []
    for name in reversed(names):
        if name not in widths:
            raise RtlError(f"{what}: no width known for {name}")
        width = widths[name]
        bits.extend([(name, None)] if width is None else [(name, index) for index in range(width)])
    return bits


def tck_frequency(sdc):
    period = one(r"create_clock\s+-name\s+tck\s+-period\s+([0-9.]+)\s+\[get_ports\s+tck\]", read(sdc),
                 "tck clock in the constraints")
    megahertz = 1000.0 / float(period)
    return f"{megahertz:.1f}e6"


def build(rtl, sdc):
    tap_text = read(f"{rtl}/top/dqm_tap.sv")
    scan_text = read(f"{rtl}/top/dqm_boundary_scan.sv")
    top_text = read(f"{rtl}/top/dqm_top.sv")
    cells = {}
    for module in ("dqm_boundary_input_cell", "dqm_boundary_output_cell"):
        cells[module] = parse_cell(read(f"{rtl}/top/{module}.sv"), module)

    tap = parse_tap(tap_text)
    tap_ports(tap_text)
    chain = parse_chain(scan_text, cells)
    ports = parse_top(top_text)
    widths = {port["name"]: port["width"] for port in ports}
    directions = {port["name"]: port["direction"] for port in ports}

    # TAP and boundary-scan instances
    tap_instance = one(r"dqm_tap\s+\w+\s*\((.*?)\);", top_text, "TAP instance")
    tap_pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", tap_instance))
    tap_map = {}
    for pin in ("tck", "tms", "tdi", "tdo", "trst_n"):
        port = tap_pins.get(pin)
        if port not in directions:
            raise RtlError(f"TAP pin {pin} is not on a port of dqm_top")
        tap_map[pin] = port
    scan_instance = one(r"dqm_boundary_scan\s+\w+\s*\((.*?)\);", top_text, "boundary-scan instance")
    scan_pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", scan_instance))
    for pin in ("tck", "extest", "bsr_capture", "bsr_shift", "bsr_update", "bsr_tdi", "bsr_tdo"):
        if scan_pins.get(pin) != tap_pins.get(pin) or pin not in tap_pins:
            raise RtlError(f"boundary-scan pin {pin} is not on the TAP's {pin}")

    # Port bit of every cell, from tdi on
    pin_in = concatenation(top_text, r"assign\s+" + scan_pins.get("pin_in", "-") + r"\s*=\s*\{([^}]*)\}\s*;", "pin_in")
    pin_out = concatenation(top_text, r"assign\s*\{([^}]*)\}\s*=\s*" + scan_pins.get("pin_out", "-") + r"\s*;",
                            "pin_out")
    core_out = concatenation(top_text, r"assign\s+" + scan_pins.get("core_out", "-") + r"\s*=\s*\{([^}]*)\}\s*;",
                             "core_out")
    core_widths = {}
    for name in core_out:
        core_widths[name] = width_of(top_text, name, "core value") if re.search(
            r"logic\s*\[\d+:0\]\s*" + name + r"\s*;", top_text) else None
    if [core_widths[name] for name in core_out] != [widths.get(name, -1) for name in pin_out]:
        raise RtlError("core_out and pin_out differ in their terms' widths")
    vectors = {
        "pin_in": bits_of(pin_in, widths, "pin_in"),
        "pin_out": bits_of(pin_out, widths, "pin_out"),
    }
    for name in pin_in:
        if directions.get(name) != "in":
            raise RtlError(f"pin_in term {name} is not an input of dqm_top")
    for name in pin_out:
        if directions.get(name) != "out":
            raise RtlError(f"pin_out term {name} is not an output of dqm_top")

    from_tdi = []
    for segment in chain:
        vector = segment["source"] if segment["target"] is None else segment["target"]
        if vector != scan_pins.get(vector):
            raise RtlError(f"{vector} is not connected by name to the boundary-scan instance")
        module_vector = "pin_in" if segment["target"] is None else "pin_out"
        module_width = width_of(scan_text, vector, "boundary-scan vector")
        bits = vectors[module_vector]
        if len(bits) != segment["count"] or module_width != segment["count"]:
            raise RtlError(f"{vector}: {len(bits)} port bits for {segment['count']} cells")
        if segment["target"] is not None and segment["source"] != "core_out":
            raise RtlError(f"output cells take their core value from {segment['source']}")
        cell = cells[segment["module"]]
        for name, index in bits:
            from_tdi.append({"port": name, "index": index, **cell})
    used = {(cell["port"], cell["index"]) for cell in from_tdi}
    if len(used) != len(from_tdi):
        raise RtlError("a port bit has two boundary-scan cells")
    return {"tap": tap, "tap_map": tap_map, "tck": tck_frequency(sdc), "ports": ports, "cells": list(reversed(from_tdi))}


# BSDL text
def quoted_list(items, indent, width=100):
    lines = []
    line = ""
    for item in items:
        if line and len(indent) + len(line) + len(item) + 6 > width:
            lines.append(line)
            line = ""
        line += item
    lines.append(line)
    return " &\n".join(f'{indent}"{text}"' for text in lines)


def pin_names(port):
    if port["width"] is None:
        return [port["name"]]
    return [f"{port['name']}_{index}" for index in range(port["width"] - 1, -1, -1)]


def write_bsdl(design, path):
    tap = design["tap"]
    tap_map = design["tap_map"]
    cells = design["cells"]
    with_cells = {cell["port"] for cell in cells}
    tap_ports = set(tap_map.values())
    ports = design["ports"]
    codes = tap["codes"]
    ir_width = tap["ir_width"]

    out = []
    out.append(f"-- Generated by {SCRIPT} from the RTL of dqm_top and its tck constraint. Edit those")
    out.append("-- or the script, not this file.")
    out.append("--")
    out.append("-- dqm_top is a hard block inside a chip, so its pins are the block's own ports. The chip's")
    out.append("-- own BSDL maps them to package pins. Ports without a boundary-scan cell (clocks, resets,")
    out.append("-- test_clk and the scan pins) are linkage here, their direction is given in the comments.")
    out.append("")
    out.append(f"entity {ENTITY} is")
    out.append("")
    out.append('  generic (PHYSICAL_PIN_MAP : string := "BLOCK_PORTS");')
    out.append("")

    # Port list
    groups = [
        ("TAP", [port for port in ports if port["name"] in tap_ports]),
        ("Inputs with boundary-scan cells",
         [port for port in ports if port["name"] in with_cells and port["direction"] == "in"]),
        ("Outputs with boundary-scan cells",
         [port for port in ports if port["name"] in with_cells and port["direction"] == "out"]),
        ("Inputs without boundary-scan cells",
         [port for port in ports if port["name"] not in with_cells | tap_ports and port["direction"] == "in"]),
        ("Outputs without boundary-scan cells",
         [port for port in ports if port["name"] not in with_cells | tap_ports and port["direction"] == "out"]),
    ]
    if sum(len(group) for _, group in groups) != len(ports):
        raise RtlError("a port falls in no group of the port list")
    declarations = []
    for label, group in groups:
        for port in group:
            if port["name"] in with_cells | tap_ports:
                mode = port["direction"]
            else:
                mode = "linkage"
            kind = "bit" if port["width"] is None else f"bit_vector ({port['width'] - 1} downto 0)"
            declarations.append((label, port["name"], mode, kind))
    name_width = max(len(name) for _, name, _, _ in declarations)
    out.append("  port (")
    last_label = None
    for position, (label, name, mode, kind) in enumerate(declarations):
        if label != last_label:
            if last_label is not None:
                out.append("")
            out.append(f"    -- {label}")
            last_label = label
        end = ";" if position < len(declarations) - 1 else ""
        out.append(f"    {name.ljust(name_width)} : {mode.ljust(7)} {kind}{end}")
    out.append("  );")
    out.append("")
    out.append(f"  use {STANDARD}.all;")
    out.append("")
    out.append(f'  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "{STANDARD}";')
    out.append("")

    # Pin map
    out.append(f"  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;")
    out.append("")
    out.append("  -- Pins named after the port bits, most significant bit first as declared")
    entries = []
    ordered = [port for _, group in groups for port in group]
    for position, port in enumerate(ordered):
        names = pin_names(port)
        entry = f"{port['name']}:{names[0]}" if port["width"] is None else f"{port['name']}:({', '.join(names)})"
        entries.append(entry + (", " if position < len(ordered) - 1 else ""))
    pieces = []
    for entry in entries:
        while len(entry) > 90:
            cut = entry.rfind(", ", 0, 90) + 2
            pieces.append(entry[:cut])
            entry = entry[cut:]
        pieces.append(entry)
    out.append("  constant BLOCK_PORTS : PIN_MAP_STRING :=")
    out.append(" &\n".join(f'    "{piece}"' for piece in pieces) + ";")
    out.append("")

    # TAP
    out.append(f"  attribute TAP_SCAN_IN    of {tap_map['tdi']} : signal is true;")
    out.append(f"  attribute TAP_SCAN_MODE  of {tap_map['tms']} : signal is true;")
    out.append(f"  attribute TAP_SCAN_OUT   of {tap_map['tdo']} : signal is true;")
    out.append(f"  attribute TAP_SCAN_CLOCK of {tap_map['tck']} : signal is ({design['tck']}, BOTH);")
    out.append(f"  attribute TAP_SCAN_RESET of {tap_map['trst_n']} : signal is true;")
    out.append("")

    # Instructions
    instructions = []
    for name, code in codes.items():
        instructions.append((name, [code]))
        if name == "SAMPLE":
            instructions.append(("PRELOAD", [code]))
    if "BYPASS" in codes:
        raise RtlError("BYPASS has its own *_CODE, expected it to take every other code")
    unused = [format(value, f"0{ir_width}b") for value in range(1 << ir_width)
              if format(value, f"0{ir_width}b") not in codes.values()]
    if "1" * ir_width not in unused:
        raise RtlError("the all-ones code is not BYPASS")
    unused.remove("1" * ir_width)
    instructions.append(("BYPASS", ["1" * ir_width] + unused))
    name_width = max(len(name) for name, _ in instructions)
    out.append(f"  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {ir_width};")
    out.append("")
    out.append(f"  -- Codes without an instruction of their own are BYPASS")
    out.append(f"  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is")
    lines = []
    for position, (name, opcodes) in enumerate(instructions):
        end = ", " if position < len(instructions) - 1 else ""
        text = f"{name.ljust(name_width)} ({', '.join(opcodes)}){end}"
        lines.append(f'    "{text}"')
    out.append(" &\n".join(lines) + ";")
    out.append("")
    out.append(f'  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{tap["ir_capture"]}";')
    private = [name for name, _ in instructions if name not in PUBLIC]
    out.append("")
    out.append(f'  attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is "{", ".join(private)}";')
    out.append("")

    # Identification
    idcode = tap["idcode"]
    out.append(f"  -- IDCODE 0x{int(idcode, 2):08X}")
    out.append(f"  attribute IDCODE_REGISTER of {ENTITY} : entity is")
    out.append(f'    "{idcode[0:4]}" &              -- version')
    out.append(f'    "{idcode[4:20]}" &  -- part number')
    out.append(f'    "{idcode[20:31]}" &       -- manufacturer')
    out.append(f'    "{idcode[31]}";')
    out.append("")

    # Data registers
    registers = tap["registers"]
    boundary_length = len(cells)
    out.append("  -- Data register of each instruction")
    standard_register = {"EXTEST": "BOUNDARY", "SAMPLE": "BOUNDARY", "PRELOAD": "BOUNDARY",
                         "IDCODE": "DEVICE_ID", "BYPASS": "BYPASS"}
    lengths = {"BOUNDARY": boundary_length, "DEVICE_ID": 32, "BYPASS": 1}
    table = [(name, registers.get(name, registers.get("SAMPLE") if name == "PRELOAD" else ("BYPASS", 1)))
             for name, _ in instructions]
    for name, (register, length) in table:
        length = lengths[register] if length is None else length
        out.append(f"  --   {name.ljust(name_width)} {register} ({length} bit{'s' if length != 1 else ''})")
    for name, (register, _) in table:
        if name in standard_register and standard_register[name] != register:
            raise RtlError(f"{name} selects {register}, the standard asks for {standard_register[name]}")
    out.append("  -- The standard fixes the registers of EXTEST, SAMPLE, PRELOAD, IDCODE and BYPASS, so the")
    out.append("  -- attribute names only those of the private instructions.")
    access = {}
    for name, (register, length) in table:
        if name in standard_register:
            continue
        key = register if register in lengths else f"{register}[{length}]"
        access.setdefault(key, []).append(name)
    out.append(f"  attribute REGISTER_ACCESS of {ENTITY} : entity is")
    lines = []
    for position, (register, names) in enumerate(access.items()):
        end = ", " if position < len(access) - 1 else ""
        lines.append(f'    "{register} ({", ".join(names)}){end}"')
    out.append(" &\n".join(lines) + ";")
    out.append("")

    # Boundary-scan register
    out.append(f"  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {boundary_length};")
    out.append("")
    out.append("  -- Cell 0 is next to tdo. Input cells observe the port, output cells capture the core's")
    out.append("  -- value and drive the port from their update stage under EXTEST.")
    out.append(f"  attribute BOUNDARY_REGISTER of {ENTITY} : entity is")
    out.append("    --  num  cell  port              function  safe")
    lines = []
    for number, cell in enumerate(cells):
        port = cell["port"] if cell["index"] is None else f"{cell['port']}({cell['index']})"
        end = ", " if number < len(cells) - 1 else ""
        lines.append(f'    "{number:3d} ({cell["type"]}, {(port + ",").ljust(17)} {(cell["function"] + ",").ljust(8)} X){end}"')
    out.append(" &\n".join(lines) + ";")
    out.append("")

    # Notes for the user
    notes = [
        "SCAN puts the block in scan test mode, in which test_clk clocks the scan chains. ",
        "BIST_START starts the memory BIST on entering Run-Test/Idle, and the core is reset at its end. ",
        "The clocks, resets, test_clk and the scan pins have no boundary-scan cells.",
    ]
    out.append(f"  attribute DESIGN_WARNING of {ENTITY} : entity is")
    out.append(" &\n".join(f'    "{note}"' for note in notes) + ";")
    out.append("")
    out.append(f"end {ENTITY};")

    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    if len(sys.argv) != 4:
        print("usage: bsdl.py RTL_DIR SDC OUTPUT", file=sys.stderr)
        return 2
    try:
        design = build(sys.argv[1], sys.argv[2])
        write_bsdl(design, sys.argv[3])
    except RtlError as error:
        print(f"BSDL FAIL: {error}", file=sys.stderr)
        return 1
    cells = design["cells"]
    print(f"BSDL {sys.argv[3]}: {len(design['tap']['codes'])} opcodes, {len(cells)} cells "
          f"({sum(cell['function'] == 'input' for cell in cells)} input)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
