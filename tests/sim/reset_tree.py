#!/usr/bin/env python3
"""Flops of the routed partition whose RESET_B is cleared from its rst_n pin.

Usage: reset_tree.py NETLIST LIST
"""
import re
import sys

MODULE = "dqm_port"
RESET_PORT = "rst_n"
BUFFER = re.compile(r"sg13g2_buf_\d+$")
SYNC_FLOP = re.compile(r"u_reset_sync/stage\d+_reg$")
BYPASS_MUX = "u_reset_sync/u_bypass/u_cell"

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise ValueError(f"cannot read the netlist near '{text[position:position + 40]}'")
        position = match.end()
        yield match.group(1)
    if text[position:].strip():
        raise ValueError("cannot read the end of the netlist")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token in (";", "endmodule"):
            yield statement
            statement = []
    if statement:
        yield statement


def net_name(expression):
    if len(expression) == 1:
        return expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0]}[{expression[2]}]"
    return " ".join(expression)


def instance(statement):
    # CELL NAME ( .PIN ( NET ) , ... ) ;
    cell, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-2:] != [")", ";"]:
        raise ValueError(f"cannot read the instance {name}")
    pins = {}
    body = statement[3:-2]
    index = 0
    while index < len(body):
        if body[index] != "." or body[index + 2] != "(":
            raise ValueError(f"cannot read the pins of {name}")
        pin = body[index + 1]
        depth, end = 1, index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins[pin] = net_name(body[index + 3:end - 1])
        index = end
        if index < len(body):
            if body[index] != ",":
                raise ValueError(f"cannot read the pins of {name}")
            index += 1
    return cell, name.lstrip("\\"), pins


def read_module(path):
    with open(path) as file:
        text = file.read()
    inside = False
    found = False
    ended = False
    cells = []
    inputs = set()
    for statement in statements(text):
        if statement[0] == "module":
            inside = statement[1] == MODULE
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
            raise ValueError("the netlist holds an assign, which the trace does not follow")
        else:
            cells.append(instance(statement))
    if not found or not ended:
        raise ValueError(f"no complete module {MODULE}")
    if RESET_PORT not in inputs:
        raise ValueError(f"module {MODULE} has no input {RESET_PORT}")
    return cells


def trace(cells):
    loads = {}
    for cell in cells:
        for pin, net in cell[2].items():
            loads.setdefault(net, []).append((cell, pin))

    # Nets that fall with rst_n
    reached = {RESET_PORT}
    pending = [RESET_PORT]
    while pending:
        net = pending.pop()
        for (cell_type, name, pins), pin in loads.get(net, []):
            output = None
            if BUFFER.match(cell_type) and pin == "A":
                output = pins.get("X")
            elif SYNC_FLOP.match(name) and cell_type.startswith("sg13g2_sdfrbpq") and pin == "RESET_B":
                output = pins.get("Q")
            elif name == BYPASS_MUX and cell_type.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
                # Both data inputs must fall, whichever the select picks
                if pins.get("A0") in reached and pins.get("A1") in reached and pins.get("S") not in reached:
                    output = pins.get("X")
            if output and output not in reached:
                reached.add(output)
                pending.append(output)

    flops = [name for cell_type, name, pins in cells if pins.get("RESET_B") in reached]
    resettable = [name for cell_type, name, pins in cells if "RESET_B" in pins]
    mux_output = [pins.get("X") for cell_type, name, pins in cells if name == BYPASS_MUX]
    synchroniser = [name for name in flops if SYNC_FLOP.match(name)]
    if len(synchroniser) < 2:
        raise ValueError("the reset synchroniser's flops are not reset from rst_n")
    if not mux_output or mux_output[0] not in reached:
        raise ValueError(f"the trace does not pass {BYPASS_MUX}")
    if len(flops) <= len(synchroniser):
        raise ValueError("no flop beyond the synchroniser is reset from rst_n")
    return sorted(flops), len(resettable)


def main():
    if len(sys.argv) != 3:
        print("usage: reset_tree.py NETLIST LIST")
        return 1
    netlist, listing = sys.argv[1], sys.argv[2]
    try:
        flops, resettable = trace(read_module(netlist))
    except (OSError, ValueError, IndexError) as error:
        print(f"reset_tree FAIL: cannot trace {RESET_PORT} in {netlist}: {error}")
        return 1
    with open(listing, "w") as file:
        file.write(f"# {MODULE} flops reset from {RESET_PORT}, written by tests/sim/reset_tree.py from {netlist}\n")
        for name in flops:
            file.write(name + "\n")
        file.write("end\n")
    print(f"reset_tree: {len(flops)} of {resettable} flops with RESET_B in {MODULE} are reset from {RESET_PORT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
