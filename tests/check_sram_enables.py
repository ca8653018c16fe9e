#!/usr/bin/env python3
"""Every enable of the top's SRAMs comes from a flop without asynchronous reset.

Usage: check_sram_enables.py NETLIST

The enables (A_MEN, A_WEN, A_REN) of each SRAM macro in dqm_top are traced
back through buffers, hold delay cells and inverters to the cell that drives
them. That cell
must be a flop whose RESET_B (and SET_B, where it has one) is tied high, so
that the enable changes only at a clock edge, also when rst_n falls.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
from reset_tree import statements, instance  # noqa: E402

MODULE = "dqm_top"
MACRO = re.compile(r"RM_IHPSG13_1P_\w+$")
ENABLES = ("A_MEN", "A_WEN", "A_REN")
MACROS_EXPECTED = 4
PASS_THROUGH = {re.compile(r"sg13g2_buf_\d+$"): ("A", "X"), re.compile(r"sg13g2_dlygate4sd\d_\d+$"): ("A", "X"),
                re.compile(r"sg13g2_inv_\d+$"): ("A", "Y")}
FLOP = re.compile(r"sg13g2_s?df\w*$")
TIE_HIGH = re.compile(r"sg13g2_tiehi$")
ASYNC_PINS = ("RESET_B", "SET_B")


def read_cells(path):
    with open(path) as file:
        text = file.read()
    inside = found = ended = False
    cells = []
    for statement in statements(text):
        if statement[0] == "module":
            inside = statement[1] == MODULE
            found |= inside
            continue
        if statement[0] == "endmodule":
            ended |= inside
            inside = False
            continue
        if not inside or statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            raise ValueError("the netlist holds an assign, which the trace does not follow")
        cells.append(instance(statement))
    if not found or not ended:
        raise ValueError(f"no complete module {MODULE}")
    return cells


def output_pin(cell_type, pins):
    for pattern, (_, output) in PASS_THROUGH.items():
        if pattern.match(cell_type):
            return output
    if FLOP.match(cell_type):
        return "Q"
    if TIE_HIGH.match(cell_type):
        return "L_HI"
    return None


def check(cells):
    drivers = {}
    for cell_type, name, pins in cells:
        output = output_pin(cell_type, pins)
        if output and output in pins:
            drivers[pins[output]] = (cell_type, name, pins)

    # The layout may buffer a tie cell's output
    def tied_high(net):
        for _ in range(50):
            if net in ("1'b1", "1'h1"):
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            cell_type, _, driver_pins = driver
            if TIE_HIGH.match(cell_type):
                return True
            if not re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$", cell_type):
                return False
            net = driver_pins.get("A")
        return False

    macros = [(name, pins) for cell_type, name, pins in cells if MACRO.match(cell_type)]
    if len(macros) != MACROS_EXPECTED:
        raise ValueError(f"found {len(macros)} SRAM macros in {MODULE}, expected {MACROS_EXPECTED}")
    failures = []
    for macro, pins in macros:
        for enable in ENABLES:
            net = pins.get(enable)
            if net is None:
                raise ValueError(f"{macro} has no pin {enable}")
            path = []
            while True:
                driver = drivers.get(net)
                if driver is None:
                    failures.append(f"{macro}/{enable}: net {net} is not driven by a flop, buffer or inverter")
                    break
                cell_type, name, driver_pins = driver
                path.append(name)
                if FLOP.match(cell_type):
                    asynchronous = [pin for pin in ASYNC_PINS if pin in driver_pins and not tied_high(driver_pins[pin])]
                    if asynchronous:
                        failures.append(f"{macro}/{enable}: driven by {name} ({cell_type}) whose "
                                        f"{', '.join(asynchronous)} is not tied high")
                    break
                if TIE_HIGH.match(cell_type) or len(path) > 50:
                    failures.append(f"{macro}/{enable}: no flop found through {' '.join(path)}")
                    break
                net = driver_pins.get(PASS_THROUGH[next(p for p in PASS_THROUGH if p.match(cell_type))][0])
    return len(macros), failures


def main():
    if len(sys.argv) != 2:
        print("usage: check_sram_enables.py NETLIST")
        return 1
    try:
        macros, failures = check(read_cells(sys.argv[1]))
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"CHECK check_sram_enables FAIL: cannot read {sys.argv[1]}: {error}")
        return 1
    for failure in failures:
        print(f"CHECK check_sram_enables FAIL: {failure}")
    if failures:
        return 1
    print(f"CHECK check_sram_enables PASS: {macros * len(ENABLES)} enables of {macros} SRAMs in {MODULE} "
          f"come from flops without asynchronous reset ({sys.argv[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
