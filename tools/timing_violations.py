#!/usr/bin/env python3
"""Verdict on the simulator's report of timing-check violations (-tchk_report).

Rows before the given time (ps) are listed as known and pass; any later row fails.
Usage: timing_violations.py CHECK REPORT KNOWN_BEFORE_PS
"""
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    if len(sys.argv) != 4:
        print("usage: timing_violations.py CHECK REPORT KNOWN_BEFORE_PS")
        return 1
    check, report, known_before = sys.argv[1], sys.argv[2], sys.argv[3]

    try:
        known_before = int(known_before)
        with open(report) as file:
            lines = file.read().splitlines()
        if not lines or lines[0].split("\t") != HEADER:
            raise ValueError("no header line")
        rows = []
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"line {number} has {len(fields)} fields")
            rows.append((int(fields[0]), fields))
    except (OSError, ValueError) as error:
        print(f"CHECK {check} FAIL: cannot read the timing-check report {report}: {error}")
        return 1

    known = [fields for time, fields in rows if time < known_before]
    late = [fields for time, fields in rows if time >= known_before]
    if known:
        print(f"{check}: {len(known)} timing violations before {known_before / 1000:g} ns, "
              f"while the resets are asserted (known case)")
    for fields in late[:10]:
        print(f"{check}: {fields[3]} at {int(fields[0]) / 1000:g} ns on {fields[1]} ({fields[2]}), "
              f"short by {fields[7]} ps")
    if late:
        print(f"CHECK {check} FAIL: {len(late)} timing violations after {known_before / 1000:g} ns")
        return 1
    print(f"CHECK {check} PASS: no timing violation after {known_before / 1000:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
