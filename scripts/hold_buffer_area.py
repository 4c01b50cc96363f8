import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 10.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}


def is_hold_buffer(inst):
    # Hold repair names its buffers hold<N>; the HB delay cells count wherever they came from.
    return re.match(r"hold\d+$", inst.getName()) is not None or inst.getMaster().getName().startswith("HB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="final database")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL  no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL  cannot read a block from {args.odb}")
        return 1
    block = db.getChip().getBlock()
    dbu2 = db.getTech().getDbUnitsPerMicron() ** 2

    cell_area = 0
    hold_area = 0
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP"):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        if is_hold_buffer(inst):
            hold_area += area
            count, total = hold_masters.get(master.getName(), (0, 0))
            hold_masters[master.getName()] = (count + 1, total + area)

    if cell_area == 0:
        print(f"FAIL  {args.odb} has no standard cells")
        return 1

    print(f"hold buffers in {args.odb}")
    print(f"{'cell':<24} {'count':>7} {'area um2':>10}")
    for name, (count, area) in sorted(hold_masters.items()):
        print(f"{name:<24} {count:>7} {area / dbu2:>10.2f}")
    share = 100.0 * hold_area / cell_area
    count = sum(c for c, _ in hold_masters.values())
    print(f"{'total':<24} {count:>7} {hold_area / dbu2:>10.2f}")
    print(f"standard-cell area {cell_area / dbu2:.2f} um2 (no fill, decap or tap)")
    verdict = "pass" if share < LIMIT_PCT else "FAIL"
    print(f"{verdict}  hold buffers are {share:.2f}% of standard-cell area (limit under {LIMIT_PCT:g}%)")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
