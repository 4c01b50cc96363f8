import argparse
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|reg|assign|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # Escaped names end at white space and may hold any character, so they are set aside first.
    names = []

    def keep(match):
        names.append(match.group(0))
        return f"\\escaped{len(names) - 1} "

    text = re.sub(r"\\\S+\s", keep, text)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield re.sub(r"\\escaped(\d+) ", lambda m: names[int(m.group(1))], statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL  cannot read {args.netlist}: {error}")
        return 1

    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    counts = {}
    others = {}
    physical = 0
    for statement in statements(text):
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            print(f"FAIL  unparsed statement in {args.netlist}: {statement[:80]}")
            return 1
        cell = match.group(1)
        if cell in modules:
            continue
        flavor = CELL.search(cell)
        if PHYSICAL.match(cell):
            physical += 1
        elif flavor:
            counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1
        else:
            others[cell] = others.get(cell, 0) + 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  no standard cells in {args.netlist}")
        return 1
    print(f"threshold-voltage mix in {args.netlist}")
    print(f"{'flavor':<8} {'cells':>8} {'share':>8}")
    for flavor in ("L", "R", "SL", "SRAM"):
        if flavor in counts:
            print(f"{flavor + 'VT':<8} {counts[flavor]:>8} {100.0 * counts[flavor] / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    if others:
        print("not counted: " + ", ".join(f"{n} {cell}" for cell, n in sorted(others.items())))
    if physical:
        print(f"not counted: {physical} tap, fill and decap cells")
    share = 100.0 * counts.get("SL", 0) / total
    verdict = "pass" if share < LIMIT_PCT else "FAIL"
    print(f"{verdict}  SLVT is {share:.2f}% of standard cells (limit under {LIMIT_PCT:g}%)")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
