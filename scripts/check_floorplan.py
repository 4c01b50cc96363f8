import argparse
import os
import re
import sys

import odb

UTILIZATION_PCT = 53.0
# The outline is kept in whole microns at exactly 4:3, and one micron of width (with the
# height) moves utilization by about 0.65 points at 53%, so one point admits the nearest outline.
UTILIZATION_TOLERANCE_PCT = 1.0
HEIGHT_TO_WIDTH = 4.0 / 3.0

PIN_SIDES = [
    (r"phy_|pclk$|prst_n$", "west"),
    (r"m2s_|s2m_|lclk$|lrst_n$", "east"),
    (r"apb_|scan_|cfgclk$|cfgrst_n$", "south"),
]
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}}
PORT_DOMAINS = [(r"phy_", "pclk"), (r"m2s_|s2m_", "lclk"), (r"apb_", "cfgclk")]

MACRO_COUNTS = {"fakeram_256x128": 5, "fakeregfile_64x64": 18}
MACRO_ORIENTATIONS = {"R0", "MY"}
MIN_CHANNEL_UM = 8.0  # the floorplan script stops below this gap

TOP_ROUTING_LAYER = "M7"

CLOCK_PORTS = ("lclk", "pclk", "cfgclk")
CHAIN_DOMAINS = ["lclk"] * 13 + ["pclk"] * 2 + ["cfgclk"]  # chain k on scan_in[k] and scan_out[k]

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}


class Report:
    def __init__(self):
        self.failed = 0
        self.skipped = 0

    def line(self, verdict, item, text):
        print(f"{verdict:<5} {item:<22} {text}")

    def check(self, ok, item, text):
        self.line("pass" if ok else "FAIL", item, text)
        if not ok:
            self.failed += 1

    def skip(self, item, text):
        self.line("skip", item, text)
        self.skipped += 1


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP")


def is_sequential(master):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master.getName()) is not None


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def signal_iterms(inst, direction):
    return [t for t in inst.getITerms()
            if t.getSigType() not in ("POWER", "GROUND") and t.getIoType() == direction]


def is_pass_through(master):
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not is_sequential(master) and not master.isBlock()


def port_side(name):
    for pattern, side in PIN_SIDES:
        if re.match(pattern, name):
            return side
    return None


def port_domain(name):
    for pattern, domain in PORT_DOMAINS:
        if re.match(pattern, name):
            return domain
    return None


# OUTLINE AND UTILIZATION

def check_outline(block, report, dbu):
    die = block.getDieArea()
    rectangle = block.getDieAreaPolygon().isRect()
    report.check(rectangle, "outline", "rectangle" if rectangle else "not a rectangle")
    rows = block.getRows()
    site = rows[0].getSite()
    width, height = die.dx(), die.dy()
    height_off = abs(height - HEIGHT_TO_WIDTH * width)
    width_off = abs(width - height / HEIGHT_TO_WIDTH)
    ok = height_off <= site.getHeight() or width_off <= site.getWidth()
    report.check(ok, "aspect",
                 f"{width / dbu:.3f} x {height / dbu:.3f} um, height:width {height / width:.4f} "
                 f"(4:3 within one row {site.getHeight() / dbu} um or one site {site.getWidth() / dbu} um)")


def check_utilization(block, report, dbu, source):
    core = block.getCoreArea()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not is_physical(master):
            cells += area
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cells + macros) / core_area
    ok = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    report.check(ok, "utilization",
                 f"{utilization:.2f}% (cells {cells / dbu**2:.0f} + macros {macros / dbu**2:.0f} "
                 f"over core {core_area / dbu**2:.0f} um2 in {source}, target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


# PINS

def check_pins(block, report):
    die = block.getDieArea()
    misplaced, wrong_layer, unplanned, unplaced = [], [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = port_side(name)
        if side is None:
            unplanned.append(name)
            continue
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                     "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
            if not edges[side]:
                misplaced.append(f"{name} (plan {side})")
            elif side in PIN_LAYERS and box.getTechLayer().getName() not in PIN_LAYERS[side]:
                wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
    report.check(not unplanned, "pin plan", f"{len(unplanned)} ports with no planned side"
                 + (f": {', '.join(unplanned[:5])}" if unplanned else ""))
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced" + (f": {unplaced[0]}" if unplaced else ""))
    report.check(not misplaced, "pin sides", f"{len(misplaced)} off their edge"
                 + (f": {', '.join(misplaced[:5])}" if misplaced else ""))
    report.check(not wrong_layer, "pin layers", f"{len(wrong_layer)} west or east pins off M4 and M6"
                 + (f": {', '.join(wrong_layer[:5])}" if wrong_layer else ""))


# MACROS

def pin_edge(inst):
    box = inst.getBBox()
    centers = [(t.getBBox().xMin() + t.getBBox().xMax()) / 2 for t in inst.getITerms()
               if t.getSigType() == "SIGNAL" and t.getBBox() is not None]
    middle = (box.xMin() + box.xMax()) / 2
    if centers and all(c < middle for c in centers):
        return "west"
    if centers and all(c > middle for c in centers):
        return "east"
    return None


def keepout(inst, rows):
    halo = inst.getHalo()
    if halo is not None:
        return min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
    box = inst.getBBox()
    gaps = []
    for row in rows:
        r = row.getBBox()
        beside = r.yMin() < box.yMax() and r.yMax() > box.yMin()
        above_below = r.xMin() < box.xMax() and r.xMax() > box.xMin()
        if beside and above_below:
            return 0
        if beside:
            gaps.append(box.xMin() - r.xMax() if r.xMax() <= box.xMin() else r.xMin() - box.xMax())
        elif above_below:
            gaps.append(box.yMin() - r.yMax() if r.yMax() <= box.yMin() else r.yMin() - box.yMax())
    return min(gaps) if gaps else None


def check_macros(block, report, dbu):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report.check(counts == MACRO_COUNTS, "macro count",
                 ", ".join(f"{n} {name}" for name, n in sorted(counts.items())) or "none")
    if not macros:
        return

    turned = [f"{i.getName()} {i.getOrient()}" for i in macros if i.getOrient() not in MACRO_ORIENTATIONS]
    report.check(not turned, "macro orientation", f"{len(macros) - len(turned)} of {len(macros)} R0 or MY"
                 + (f", {', '.join(turned[:4])}" if turned else ""))

    core = block.getCoreArea()
    blocked, clearances = [], []
    for inst in macros:
        box = inst.getBBox()
        edge = pin_edge(inst)
        if edge is None:
            blocked.append(f"{inst.getName()} has pins on both edges")
            continue
        clearance = box.xMin() - core.xMin() if edge == "west" else core.xMax() - box.xMax()
        for other in macros:
            o = other.getBBox()
            if other.getId() == inst.getId() or o.yMin() >= box.yMax() or o.yMax() <= box.yMin():
                continue
            if edge == "west" and o.xMax() <= box.xMin():
                clearance = min(clearance, box.xMin() - o.xMax())
            if edge == "east" and o.xMin() >= box.xMax():
                clearance = min(clearance, o.xMin() - box.xMax())
        clearances.append(clearance)
        if clearance < MIN_CHANNEL_UM * dbu:
            blocked.append(f"{inst.getName()} pins {edge} {clearance / dbu:.2f} um")
    narrowest = f", narrowest {min(clearances) / dbu:.2f} um" if clearances else ""
    report.check(not blocked, "macro pins", f"pin edges face a channel of {MIN_CHANNEL_UM:g} um or more{narrowest}"
                 + (f", {'; '.join(blocked[:4])}" if blocked else ""))

    rows = block.getRows()
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
    widths, bare, intruders = [], [], []
    for inst in macros:
        width = keepout(inst, rows)
        if width is None:
            continue
        widths.append(width)
        if width <= 0:
            bare.append(inst.getName())
            continue
        box = inst.getBBox()
        ring = odb.Rect(box.xMin() - width, box.yMin() - width, box.xMax() + width, box.yMax() + width)
        intruders += [c.getName() for c in cells if overlaps(c.getBBox(), ring)]
    narrowest = f", narrowest {min(widths) / dbu:.3f} um" if widths else ""
    report.check(not bare, "macro halos", f"{len(macros) - len(bare)} of {len(macros)} have a keep-out{narrowest}"
                 + (f", none at {', '.join(bare[:4])}" if bare else ""))
    if not legalized(cells, rows):
        report.skip("cells in halos", "cells are not legalized yet, judged after detailed placement")
    else:
        report.check(not intruders, "cells in halos", f"{len(intruders)}"
                     + (f" (first {intruders[0]})" if intruders else ""))


def legalized(cells, rows):
    row_origins = {row.getOrigin()[1]: row.getSite().getWidth() for row in rows}
    row_x = {row.getOrigin()[1]: row.getOrigin()[0] for row in rows}
    for cell in cells:
        x, y = cell.getLocation()
        if y not in row_origins or (x - row_x[y]) % row_origins[y]:
            return False
    return True


def overlaps(cell, ring):
    return (cell.xMin() < ring.xMax() and cell.xMax() > ring.xMin()
            and cell.yMin() < ring.yMax() and cell.yMax() > ring.yMin())


# ROUTING LAYERS

def check_routing(block, report, db):
    levels = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers()
              if layer.getType() == "ROUTING"}
    top = levels.get(block.getMaxRoutingLayer(), "unset")
    bottom = levels.get(block.getMinRoutingLayer(), "unset")
    clock_top = levels.get(block.getMaxLayerForClock(), "unset")
    report.check(top == TOP_ROUTING_LAYER, "routing layers", f"signals {bottom} to {top} (top {TOP_ROUTING_LAYER})")
    report.check(clock_top == TOP_ROUTING_LAYER, "clock layers", f"top {clock_top} (top {TOP_ROUTING_LAYER})")
    report.line("note", "routed wires", "wires above the top layer are judged by signoff's routing check")


# CLOCK DOMAINS

clock_memo = {}


def clock_roots(net, depth=0):
    if net is None or depth > 60:
        return set()
    key = net.getId()
    if key in clock_memo:
        return clock_memo[key]
    roots = {b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"}
    for driver in net.getITerms():
        if driver.getIoType() != "OUTPUT":
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if is_sequential(master) or master.isBlock():
            continue
        inputs = signal_iterms(inst, "INPUT")
        if is_clock_gate(master):
            inputs = [inst.findITerm("CLK")]
        for term in inputs:
            roots |= clock_roots(term.getNet(), depth + 1)
    clock_memo[key] = roots
    return roots


def flop_domain(inst):
    clock = inst.findITerm("CLK")
    roots = clock_roots(clock.getNet()) & set(CLOCK_PORTS) if clock else set()
    return roots.pop() if len(roots) == 1 else None


def source_domains(net, depth=0, seen=None):
    seen = set() if seen is None else seen
    if net is None or depth > 20 or net.getId() in seen:
        return set()
    seen.add(net.getId())
    domains = {port_domain(b.getName()) for b in net.getBTerms() if b.getIoType() == "INPUT"}
    for driver in net.getITerms():
        if driver.getIoType() != "OUTPUT":
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_sequential(master):
            domains.add(flop_domain(inst))
            continue
        for term in signal_iterms(inst, "INPUT"):
            domains |= source_domains(term.getNet(), depth + 1, seen)
    domains.discard(None)
    return domains


# SCAN CHAINS

def scan_targets(net, seen):
    targets = []
    if net is None or net.getId() in seen:
        return targets
    seen.add(net.getId())
    targets += [b for b in net.getBTerms() if re.match(r"scan_out\[\d+\]$", b.getName())]
    for load in net.getITerms():
        if load.getIoType() != "INPUT":
            continue
        master = load.getInst().getMaster()
        if load.getMTerm().getName() == "SI":
            targets.append(load)
        elif is_pass_through(master):
            for out in signal_iterms(load.getInst(), "OUTPUT"):
                targets += scan_targets(out.getNet(), seen)
    return targets


def trace_chain(block, index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        return None, f"no port scan_in[{index}]"
    flops = []
    net = scan_in.getNet()
    visited = set()
    while True:
        targets = scan_targets(net, set())
        where = flops[-1].getName() if flops else scan_in.getName()
        if not targets:
            return flops, f"broken after {where}"
        if len(targets) > 1:
            return flops, f"forks after {where}"
        target = targets[0]
        if isinstance(target, odb.dbBTerm):
            if target.getName() != f"scan_out[{index}]":
                return flops, f"ends on {target.getName()}"
            return flops, None
        inst = target.getInst()
        if inst.getId() in visited:
            return flops, f"loops at {inst.getName()}"
        visited.add(inst.getId())
        flops.append(inst)
        outputs = signal_iterms(inst, "OUTPUT")
        net = outputs[0].getNet() if outputs else None


def check_scan(block, report):
    scan_ins = [b for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())]
    if not scan_ins:
        report.check(False, "scan ports", "no scan_in ports in the database")
        return
    loaded = [b for b in scan_ins if b.getNet() and [t for t in b.getNet().getITerms() if t.getIoType() == "INPUT"]]
    if not loaded:
        report.skip("scan chains", f"not stitched yet ({len(scan_ins)} scan_in ports drive nothing)")
        return
    if len(loaded) < len(scan_ins):
        report.check(False, "scan chains", f"only {len(loaded)} of {len(scan_ins)} scan_in ports are stitched")

    chains = []
    for index in range(len(scan_ins)):
        flops, problem = trace_chain(block, index)
        if problem:
            report.check(False, f"chain {index}", problem)
            continue
        domains = {flop_domain(f) for f in flops}
        if len(domains) != 1 or None in domains:
            names = ", ".join(sorted(str(d) for d in domains))
            report.check(False, f"chain {index}", f"{len(flops)} flops on clocks {names}")
            continue
        domain = domains.pop()
        planned = CHAIN_DOMAINS[index] if index < len(CHAIN_DOMAINS) else None
        chains.append((index, domain, flops))
        sources = source_domains(flops[-1].findITerm("D").getNet())
        foreign = sources - {domain}
        problems = []
        if domain != planned:
            problems.append(f"planned on {planned}")
        if foreign:
            problems.append(f"ends on a synchronizer first stage, {flops[-1].getName()} (D from {', '.join(sorted(foreign))})")
        report.check(not problems, f"chain {index}", f"{len(flops)} flops on {domain}"
                     + (", " + ", ".join(problems) if problems else ""))

    for domain in dict.fromkeys(CHAIN_DOMAINS):
        lengths = [len(f) for _, d, f in chains if d == domain]
        count = CHAIN_DOMAINS.count(domain)
        report.check(len(lengths) == count, f"chains on {domain}", f"{len(lengths)} (plan {count})")
        if lengths:
            spread = max(lengths) - min(lengths)
            report.check(spread <= 1, f"lengths on {domain}",
                         f"{min(lengths)} to {max(lengths)} flops (balanced within one)")

    chained = {f.getId() for _, _, flops in chains for f in flops}
    loose = [i.getName() for i in block.getInsts()
             if i.findITerm("SI") is not None and is_sequential(i.getMaster()) and i.getId() not in chained]
    report.check(not loose, "unchained scan flops", f"{len(loose)}" + (f" (first {loose[0]})" if loose else ""))
    plain = [i.getName() for i in block.getInsts()
             if is_sequential(i.getMaster()) and i.findITerm("SI") is None
             and i.findITerm("RESETN") is None and i.findITerm("SETN") is None]
    report.check(not plain, "non-scan flops",
                 f"{len(plain)} without a reset synchronizer's asynchronous reset"
                 + (f" (first {plain[0]})" if plain else ""))


# MAIN

def read_block(path):
    db = odb.dbDatabase.create()
    if not os.path.exists(path):
        print(f"FAIL  no database {path}")
        return db, None
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  cannot read a block from {path}")
        return db, None
    return db, chip.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization")
    args = parser.parse_args()

    db, block = read_block(args.odb)
    if block is None:
        return 1
    dbu = db.getTech().getDbUnitsPerMicron()
    print(f"floorplan check of {args.odb}")

    report = Report()
    check_outline(block, report, dbu)
    if args.floorplan:
        _, floorplan = read_block(args.floorplan)
        if floorplan is None:
            return 1
        check_utilization(floorplan, report, dbu, "the floorplan")
    else:
        check_utilization(block, report, dbu, "the placed database")
    check_pins(block, report)
    check_macros(block, report, dbu)
    check_routing(block, report, db)
    check_scan(block, report)

    print(f"floorplan check: {report.failed} failed, {report.skipped} skipped")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
