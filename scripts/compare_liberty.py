#!/usr/bin/env python3
"""List the port arcs and pin capacitances that differ between two sets of the block's Liberty views.

Each view set is a folder with turbanshell_ll_CORNER.lib for every corner named. For every pin, every timing arc
(related pin, timing type) and every table (cell_rise, cell_fall, rise/fall_transition, rise/fall_constraint) the
largest value of the table is compared; a pin's capacitance is compared as it stands. Rows whose change reaches the
threshold at any corner are printed as a reStructuredText list-table, with the value before and after at each corner.
An arc or pin found in only one set is a row of its own. A missing view, or a view in which no arc is read, is an
error.

    compare_liberty.py BEFORE_DIR AFTER_DIR [--corners SS TT FF] [--threshold 2.0] [--cap-threshold 0.05] [--title T] [--out FILE]
"""

import argparse
import os
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'^\s*values\s*\((.*)')
CAP = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE]+)')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


def parse(path):
    """Return {key: value}: key (pin, 'capacitance') or (pin, related, type, table), value the table's maximum."""
    if not os.path.isfile(path):
        sys.exit(f"compare_liberty: no view {path}")
    values = {}
    pin = related = kind = table = None
    in_values = False
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin, related, kind, table = match.group(1), None, None, None
                continue
            if TIMING.match(line):
                related = kind = table = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            match = CAP.match(line)
            if match and pin is not None and related is None:
                values[(pin, "capacitance")] = float(match.group(1))
                continue
            match = VALUES.match(line)
            if match or in_values:
                text = match.group(1) if match else line
                numbers = [float(x) for x in NUMBER.findall(text.replace('"', " "))]
                in_values = not text.rstrip().endswith(";")
                if pin is None or table is None:
                    continue
                key = (pin, related or "", kind or "", table)
                if numbers:
                    values[key] = max(values.get(key, float("-inf")), max(numbers))
    if not any(len(key) == 4 for key in values):
        sys.exit(f"compare_liberty: no timing arc read from {path}")
    return values


def label(key):
    if len(key) == 2:
        return f"``{key[0]}``", "pin capacitance (fF)"
    pin, related, kind, table = key
    source = f" from ``{related}``" if related else ""
    return f"``{pin}``", f"{kind} {table}{source} (ps)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--threshold", type=float, default=2.0, help="ps, for the arcs")
    parser.add_argument("--cap-threshold", type=float, default=0.05, help="fF, for the pin capacitances")
    parser.add_argument("--title", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    before = {c: parse(os.path.join(args.before, f"turbanshell_ll_{c}.lib")) for c in args.corners}
    after = {c: parse(os.path.join(args.after, f"turbanshell_ll_{c}.lib")) for c in args.corners}
    keys = set()
    for corner in args.corners:
        keys |= set(before[corner]) | set(after[corner])
    rows = []
    largest_below = 0.0
    for key in sorted(keys, key=lambda k: tuple(str(x) for x in k)):
        cells = []
        changed = False
        for corner in args.corners:
            old, new = before[corner].get(key), after[corner].get(key)
            if old is None or new is None:
                changed = True
            elif abs(new - old) >= (args.threshold if len(key) == 4 else args.cap_threshold):
                changed = True
            elif len(key) == 4:
                largest_below = max(largest_below, abs(new - old))
            fmt = lambda v: "absent" if v is None else f"{v:.1f}" if len(key) == 4 else f"{v:.3f}"
            cells.append(f"{fmt(old)} to {fmt(new)}")
        if changed:
            rows.append((key, cells))
    arcs = sum(1 for key in keys if len(key) == 4)
    lines = [
        ".. Generated by scripts/compare_liberty.py; rerun it rather than editing this table.",
        "",
        f"{len(rows)} of {len(keys)} entries ({arcs} arc tables and {len(keys) - arcs} pin capacitances, largest value"
        f" of each table) change at one corner at least by {args.threshold} ps or more (an arc) or by"
        f" {args.cap_threshold} fF or more (a capacitance). The largest change of the other arcs is"
        f" {largest_below:.2f} ps.",
        "",
    ]
    if rows:
        lines += [".. list-table::" + (f" {args.title}" if args.title else ""), "   :header-rows: 1", "",
                  "   * - Port", "     - Entry"] + [f"     - {c}, before to after" for c in args.corners]
        for key, cells in rows:
            port, entry = label(key)
            lines += [f"   * - {port}", f"     - {entry}"] + [f"     - {cell}" for cell in cells]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
