#!/usr/bin/env python3
"""Verdict on the simulator's report of timing-check violations (-tchk_report).

Rows before the given time (ps) are known and pass. With a record of the
partitions' reset windows and the list of partition flops reset from rst_n,
a later row at such a flop whose reference time lies inside its partition
copy's window passes too. With a list of scan data checks that cannot act
(tests/sim/scan_data_rows.py: the SCD checks of scan flops whose SCE follows
a scan_en that the run holds low), a row whose instance, check and limit
are listed there passes as well. Any other row fails.
Usage: timing_violations.py CHECK REPORT KNOWN_BEFORE_PS [WINDOWS RESET_FLOPS [SCAN_DATA_ROWS]]
"""
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
NAMED = 3


def read_report(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError("no header line")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ValueError(f"line {number} has {len(fields)} fields")
        for index in (0, 4, 5, 6, 7):
            int(fields[index])
        rows.append(fields)
    return rows


# Written by the testbench: "window SCOPE FALL_PS RISE_PS" lines, then "end"
def read_windows(path):
    with open(path) as file:
        lines = [line.split() for line in file.read().splitlines() if line and not line.startswith("#")]
    if not lines or lines[-1] != ["end"]:
        raise ValueError("no end line")
    windows = {}
    for fields in lines[:-1]:
        if len(fields) != 4 or fields[0] != "window":
            raise ValueError(f"cannot read '{' '.join(fields)}'")
        fall, rise = int(fields[2]), int(fields[3])
        if rise <= fall:
            raise ValueError(f"window of {fields[1]} rises before it falls")
        windows.setdefault(fields[1], []).append((fall, rise))
    return windows


# Written by the netlist trace: one instance a line, then "end"
def read_flops(path):
    with open(path) as file:
        lines = [line.strip() for line in file.read().splitlines() if line and not line.startswith("#")]
    if len(lines) < 2 or lines[-1] != "end":
        raise ValueError("no flops or no end line")
    return set(lines[:-1])


# Written by tests/sim/scan_data_rows.py: "row INSTANCE CHECK LIMIT_PS" lines, then "end"
def read_scan_rows(path):
    with open(path) as file:
        lines = [line.split() for line in file.read().splitlines() if line and not line.startswith("#")]
    if len(lines) < 2 or lines[-1] != ["end"]:
        raise ValueError("no rows or no end line")
    rows = set()
    for fields in lines[:-1]:
        if len(fields) != 4 or fields[0] != "row":
            raise ValueError(f"cannot read '{' '.join(fields)}'")
        rows.add((fields[1], fields[2], int(fields[3])))
    return rows


def in_reset_window(fields, windows, flops):
    for scope, spans in windows.items():
        if fields[1].startswith(scope + ".") and fields[1][len(scope) + 1:] in flops:
            reference = int(fields[4])
            return any(fall <= reference < rise for fall, rise in spans)
    return False


def describe(fields):
    return (f"{fields[3]} at {int(fields[0]) / 1000:.3f} ns (reference {int(fields[4]) / 1000:.3f} ns) "
            f"on {fields[1]} ({fields[2]}), short by {fields[7]} ps")


def main():
    if len(sys.argv) not in (4, 6, 7):
        print("usage: timing_violations.py CHECK REPORT KNOWN_BEFORE_PS [WINDOWS RESET_FLOPS [SCAN_DATA_ROWS]]")
        return 1
    check, report, known_before = sys.argv[1], sys.argv[2], sys.argv[3]

    try:
        known_before = int(known_before)
        rows = read_report(report)
    except (OSError, ValueError) as error:
        print(f"CHECK {check} FAIL: cannot read the timing-check report {report}: {error}")
        return 1
    windows, flops, scan_rows = {}, set(), set()
    if len(sys.argv) >= 6:
        try:
            windows = read_windows(sys.argv[4])
        except (OSError, ValueError) as error:
            print(f"CHECK {check} FAIL: cannot read the reset windows {sys.argv[4]}: {error}")
            return 1
        try:
            flops = read_flops(sys.argv[5])
        except (OSError, ValueError) as error:
            print(f"CHECK {check} FAIL: cannot read the list of flops reset from rst_n {sys.argv[5]}: {error}")
            return 1
    if len(sys.argv) == 7:
        try:
            scan_rows = read_scan_rows(sys.argv[6])
        except (OSError, ValueError) as error:
            print(f"CHECK {check} FAIL: cannot read the list of scan data checks {sys.argv[6]}: {error}")
            return 1

    known = [fields for fields in rows if int(fields[0]) < known_before]
    late = [fields for fields in rows if int(fields[0]) >= known_before]
    excused = [fields for fields in late if in_reset_window(fields, windows, flops)]
    scan_data = [fields for fields in late if fields not in excused
                 and (fields[1], fields[3], int(fields[6])) in scan_rows]
    failed = [fields for fields in late if fields not in excused and fields not in scan_data]

    if known:
        print(f"{check}: {len(known)} timing violations before {known_before / 1000:g} ns, "
              f"while the resets are asserted (known case)")
    if excused:
        print(f"{check}: {len(excused)} timing violations later at partition flops reset from rst_n, "
              f"inside that partition's reset window (known case)")
        for fields in excused[:NAMED]:
            print(f"{check}: excused {describe(fields)}")
    if scan_data:
        print(f"{check}: {len(scan_data)} timing violations later at scan data pins of flops whose scan enable "
              f"is held low (known case)")
        for fields in scan_data[:NAMED]:
            print(f"{check}: excused {describe(fields)}")
    for fields in failed[:10]:
        print(f"{check}: {describe(fields)}")
    if failed:
        print(f"CHECK {check} FAIL: {len(failed)} timing violations after {known_before / 1000:g} ns "
              f"outside the reset and scan data rules")
        return 1
    if len(sys.argv) == 7:
        print(f"CHECK {check} PASS: no timing violation after {known_before / 1000:g} ns "
              f"outside the partitions' reset windows ({sum(map(len, windows.values()))} windows recorded) "
              f"and the scan data checks of flops whose scan enable is held low ({len(scan_rows)} listed)")
    elif len(sys.argv) == 6:
        print(f"CHECK {check} PASS: no timing violation after {known_before / 1000:g} ns "
              f"outside the partitions' reset windows ({sum(map(len, windows.values()))} windows recorded)")
    else:
        print(f"CHECK {check} PASS: no timing violation after {known_before / 1000:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
