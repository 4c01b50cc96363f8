#!/usr/bin/env python3
"""Functional patch of ECO 2: compares release 1.3's and the patched synthesis netlists register by register and
writes the Tcl that copies the changed registers' fan-in cones into the routed database."""

import argparse
import gzip
import hashlib
import random
import json
import os
import re
import subprocess
import sys
import threading

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")
PATTERNS = 4096
TIE = {"0": "TIELOx1_ASAP7_75t_L", "1": "TIEHIx1_ASAP7_75t_L"}


# CELL FUNCTIONS
# Output functions of the combinational cells, from Liberty, as Python expressions on bit-parallel integers.
def read_functions(libs):
    functions = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# NETLIST
def read_netlist(path, libs, work, tag):
    json_path = os.path.join(work, f"{tag}.json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_verilog {path}; hierarchy -top turbanshell_ll; write_json {json_path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(json_path) as handle:
        design = json.load(handle)
    netlist = Netlist(design["modules"]["turbanshell_ll"], design["modules"])
    netlist.design = design
    netlist.module = design["modules"]["turbanshell_ll"]
    return netlist


class Netlist:
    def __init__(self, module, library):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, data in module["netnames"].items():
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, int):
                    label = name if len(data["bits"]) == 1 else f"{name}[{index + data.get('offset', 0)}]"
                    if bit not in self.names or data.get("hide_name", 0) == 0:
                        self.names.setdefault(bit, label)
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions") or library.get(cell["type"], {}).get("port_directions", {})
            if not directions and cell["type"] in library:
                directions = {pin: port["direction"] for pin, port in library[cell["type"]]["ports"].items()}
            cell["dirs"] = directions
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise ValueError(f"{name}: no direction for pin {pin} of {cell['type']}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.inputs = {}
        self.outputs = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = label
                else:
                    self.outputs[label] = bit
        self.memo = {}
        self.values = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def bit(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    # A net's cone as a hash of cell types, pins and leaves: ports, constants and register or macro outputs.
    def signature(self, bit):
        if not isinstance(bit, int):
            return f"C{bit}"
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs:
            value = f"P{self.inputs[bit]}"
        elif bit not in self.drivers:
            value = "U"
        else:
            cell, pin = self.drivers[bit]
            if self.sequential(cell):
                value = f"R{cell}/{pin}"
            else:
                self.memo[bit] = "LOOP"
                parts = [self.cells[cell]["type"], pin]
                for input_pin in sorted(self.cells[cell]["connections"]):
                    if self.cells[cell]["dirs"][input_pin] != "output":
                        parts.append(f"{input_pin}={self.signature(self.bit(cell, input_pin))}")
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[bit] = value
        return value

    # Bit-parallel value of a net under random leaves, keyed by leaf name so that both netlists see the same ones.
    def value(self, bit, functions, leaves, mask):
        if not isinstance(bit, int):
            return mask if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        if bit in self.inputs:
            key = f"P{self.inputs[bit]}"
        elif bit not in self.drivers:
            key = "U"
        elif self.sequential(self.drivers[bit][0]):
            key = "R{}/{}".format(*self.drivers[bit])
        else:
            key = None
        if key is not None:
            if key not in leaves:
                leaves[key] = random.Random(key).getrandbits(mask.bit_length())
            result = leaves[key]
        else:
            cell, pin = self.drivers[bit]
            data = self.cells[cell]
            expression = functions.get(data["type"], {}).get(pin)
            if expression is None:
                raise SystemExit(f"FAIL  no Liberty function for {data['type']}/{pin}")
            scope = {input_pin: self.value(bits[0], functions, leaves, mask)
                     for input_pin, bits in data["connections"].items() if data["dirs"][input_pin] != "output"}
            result = eval(expression, {"__builtins__": {}}, scope) & mask
        self.values[bit] = result
        return result

    # The bit ahead of any buffers that drive it. Synthesis buffers high-fanout nets, and the copy needs none.
    def unbuffered(self, bit, functions):
        while isinstance(bit, int) and bit in self.drivers:
            cell, pin = self.drivers[bit]
            data = self.cells[cell]
            expression = functions.get(data["type"], {}).get(pin)
            if self.sequential(cell) or expression not in data["connections"]:
                break
            bit = data["connections"][expression][0]
        return bit

    # Combinational cells from the bit back to the leaves, drivers first, buffers left out.
    def cone(self, bit, seen, order, functions):
        bit = self.unbuffered(bit, functions)
        if not isinstance(bit, int) or bit in self.inputs or bit not in self.drivers:
            return
        cell, _ = self.drivers[bit]
        if self.sequential(cell) or cell in seen:
            return
        seen.add(cell)
        for pin, bits in self.cells[cell]["connections"].items():
            if self.cells[cell]["dirs"][pin] != "output":
                self.cone(bits[0], seen, order, functions)
        order.append(cell)


# RELEASE NETLIST WITH THE PATCH
# The same edits on release 1.3's synthesis netlist give the ECO's synthesis netlist: unchanged cones keep their
# release structure, as they do in the database, so sign-off's equivalence check compares like with like.
def write_patched_release(released, patched, added, peers, order, roots, functions, libs, work, verilog):
    module = released.module
    cells = module["cells"]
    bits = [bit for cell in cells.values() for value in cell["connections"].values() for bit in value]
    bits += [bit for port in module["ports"].values() for bit in port["bits"]]
    next_bit = max(bit for bit in bits if isinstance(bit, int)) + 1
    port_bits = {label: bit for bit, label in released.inputs.items()}
    mapped = {}

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        module["netnames"][f"eco2_net_{next_bit}"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        return next_bit

    def released_bit(bit):
        bit = patched.unbuffered(bit, functions)
        if not isinstance(bit, int):
            return bit
        if bit not in mapped:
            if bit in patched.inputs:
                mapped[bit] = port_bits[patched.inputs[bit]]
            elif (bit in patched.drivers and patched.sequential(patched.drivers[bit][0])
                  and patched.drivers[bit][0] not in added):
                mapped[bit] = released.bit(*patched.drivers[bit])
            else:
                mapped[bit] = new_bit()
        return mapped[bit]

    def copy_cell(name, data, connections):
        cells[name] = {"hide_name": 0, "type": data["type"], "parameters": {}, "attributes": {},
                       "port_directions": dict(data["dirs"]), "connections": connections}

    for name in added:
        data = patched.cells[name]
        copy_cell(name, data, {"CLK": [released.bit(peers[name], "CLK")], "QN": [released_bit(patched.bit(name, "QN"))]})
        for pin in data["connections"]:
            if pin not in ("CLK", "QN"):
                cells[name]["connections"][pin] = [released_bit(patched.bit(name, pin))]
    for name in order:
        data = patched.cells[name]
        copy_cell(f"eco2_{name}", data, {pin: [released_bit(value[0])] for pin, value in data["connections"].items()})
    old = []
    for name, pin in roots:
        if name in released.cells and name not in added:
            old.append(cells[name]["connections"][pin][0])
        cells[name]["connections"][pin] = [released_bit(patched.bit(name, pin))]

    # Dead gates, as in the database
    outputs = set(released.outputs.values())
    removed = []
    while old:
        bit = old.pop()
        if not isinstance(bit, int) or bit in outputs:
            continue
        loads = [name for name, cell in cells.items() for pin, value in cell["connections"].items()
                 if bit in value and cell.get("port_directions", cell.get("dirs", {})).get(pin) != "output"]
        if loads:
            continue
        for name, cell in list(cells.items()):
            directions = cell.get("port_directions") or cell.get("dirs", {})
            if any(bit in value and directions.get(pin) == "output" for pin, value in cell["connections"].items()):
                if SEQUENTIAL.match(cell["type"]):
                    continue
                old += [value[0] for pin, value in cell["connections"].items() if directions.get(pin) != "output"]
                removed.append(name)
                del cells[name]
    for cell in cells.values():
        cell.pop("dirs", None)
    json_path = os.path.join(work, "release_patched.json")
    with open(json_path, "w") as handle:
        json.dump({"creator": released.design.get("creator", ""), "modules": {"turbanshell_ll": module}}, handle)
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_json {json_path}; hierarchy -top turbanshell_ll; write_verilog -noattr {verilog}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return removed


# REGISTER NAMES
# Synthesis names a register after its internal cell type, so a register that loses its reset in the RTL comes out
# under another suffix. Such a register takes its release name when exactly one released register of the same base
# name and cell type is missing from the patched netlist.
def release_names(released, patched):
    def base(name):
        return name.split("$")[0]
    missing = {}
    for name in released.cells:
        if released.sequential(name) and name not in patched.cells:
            missing.setdefault(base(name), []).append(name)
    renames = {}
    for name in patched.cells:
        if not patched.sequential(name) or name in released.cells:
            continue
        candidates = missing.get(base(name), [])
        if len(candidates) == 1 and released.cells[candidates[0]]["type"] == patched.cells[name]["type"]:
            renames[name] = candidates[0]
    return renames


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="release 1.3's synthesis netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesis netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files of the cells and macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="release 1.3's synthesis netlist with the patch")
    parser.add_argument("--chains", required=True, help="release 1.3's scan chains, one register a line")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    released = read_netlist(args.released, args.lib, args.work, "released")
    patched = read_netlist(args.patched, args.lib, args.work, "patched")
    renames = release_names(released, patched)
    if renames:
        module = patched.module
        module["cells"] = {renames.get(name, name): cell for name, cell in module["cells"].items()}
        for cell in module["cells"].values():
            cell.pop("dirs", None)
        design = patched.design
        patched = Netlist(module, design["modules"])
        patched.design = design
        patched.module = module

    # CHANGED REGISTERS
    # A register input whose cone differs from the release's, or a register that the release lacks.
    functions = read_functions(args.lib)
    leaves = {}
    mask = (1 << PATTERNS) - 1
    restructured = 0
    report = []
    changed = []
    added = []
    for name, cell in sorted(patched.cells.items()):
        if not patched.sequential(name):
            continue
        if name not in released.cells:
            added.append(name)
            continue
        if released.cells[name]["type"] != cell["type"]:
            raise SystemExit(f"FAIL  {name} is {released.cells[name]['type']} in the release and {cell['type']} now")
        for pin, bits in cell["connections"].items():
            if cell["dirs"][pin] == "output":
                continue
            if patched.signature(bits[0]) == released.signature(released.bit(name, pin)):
                continue
            restructured += 1
            if patched.value(bits[0], functions, leaves, mask) != released.value(released.bit(name, pin), functions,
                                                                              leaves, mask):
                changed.append((name, pin))
    report.append(f"register inputs whose cone synthesis restructured: {restructured}, of which "
                  f"{len(changed)} differ under {PATTERNS} random patterns")
    removed = [name for name in released.cells if released.sequential(name) and name not in patched.cells]
    outputs = [port for port, bit in patched.outputs.items()
               if patched.value(bit, functions, leaves, mask) != released.value(released.outputs[port], functions,
                                                                            leaves, mask)]
    if removed or outputs:
        raise SystemExit(f"FAIL  registers removed {removed}, outputs changed {outputs}: not handled by this patch")
    report.append(f"registers renamed to their release names: {len(renames)}")
    report += [f"  {name} as {renames[name]}" for name in sorted(renames)]
    report.append(f"registers added: {len(added)}")
    report += [f"  {name} ({patched.cells[name]['type']})" for name in added]
    report.append(f"register inputs changed: {len(changed)}")
    report += [f"  {name}/{pin}" for name, pin in changed]

    # CONES
    seen = set()
    order = []
    roots = [(name, pin) for name in added for pin in sorted(patched.cells[name]["connections"])
             if pin not in ("CLK", "QN")] + changed
    for name, pin in roots:
        patched.cone(patched.bit(name, pin), seen, order, functions)
    report.append(f"cone cells copied: {len(order)}")
    kinds = {}
    for cell in order:
        kinds[patched.cells[cell]["type"]] = kinds.get(patched.cells[cell]["type"], 0) + 1
    report += [f"  {kind} {count}" for kind, count in sorted(kinds.items())]

    # TCL
    lines = ["# Generated by flow/eco2/functional_patch.py from the two synthesis netlists; do not edit.", ""]
    net_of = {}
    counter = 0

    def net(bit):
        nonlocal counter
        bit = patched.unbuffered(bit, functions)
        if not isinstance(bit, int):
            return f"[eco2_constant {bit}]"
        if bit in net_of:
            return net_of[bit]
        if bit in patched.inputs:
            reference = f"[eco2_port_net {tcl_name(patched.inputs[bit])}]"
        elif bit in patched.drivers and patched.sequential(patched.drivers[bit][0]):
            cell, pin = patched.drivers[bit]
            reference = f"[eco2_register_net {tcl_name(cell)} {pin}]"
        else:
            counter += 1
            reference = f"$eco2_net({counter})"
            lines.append(f"set eco2_net({counter}) [eco2_new_net]")
        net_of[bit] = reference
        return reference

    lines.append("# REGISTERS ADDED")
    peer_of = {}
    with open(args.chains) as handle:
        chained = {line.strip().replace("\\", "") for line in handle if not line.startswith(("chain ", "#"))}
    for name in added:
        cell = patched.cells[name]
        clock = patched.bit(name, "CLK")
        # A register with a scan twin joins a chain after a peer on one, and one without (asynchronous reset) stays
        # off the chains beside a peer of its own type.
        scanned = re.match(r"^DFFHQNx", cell["type"]) is not None
        peers = [other for other, _ in patched.loads.get(clock, [])
                 if other != name and other in released.cells and patched.sequential(other)
                 and (other in chained if scanned else released.cells[other]["type"] == cell["type"])]
        if not peers:
            raise SystemExit(f"FAIL  no released register of the right kind shares the clock of {name}")
        # The peer with the most of the name in common lends its clock leaf and its place in a scan chain.
        peer = max(peers, key=lambda other: (len(os.path.commonprefix([other, name]))
                                             + len(os.path.commonprefix([other[::-1], name[::-1]])), other))
        peer_of[name] = peer
        command = "eco2_add_register" if scanned else "eco2_add_unscanned_register"
        lines.append(f"{command} {tcl_name(name)} {cell['type']} {tcl_name(peer)}")
    lines.append("")
    lines.append("# CONE CELLS")
    for cell in order:
        data = patched.cells[cell]
        pins = []
        for pin, bits in sorted(data["connections"].items()):
            pins.append(f"{pin} {net(bits[0])}")
        lines.append(f"eco2_add_cell {data['type']} [list {' '.join(pins)}]")
    lines.append("")
    lines.append("# REGISTER INPUTS")
    for name, pin in roots:
        lines.append(f"eco2_connect {tcl_name(name)} {pin} {net(patched.bit(name, pin))}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    removed = write_patched_release(released, patched, added, peer_of, order, roots, functions, args.lib, args.work,
                                    args.netlist)
    report.append(f"release netlist with the patch: {len(order) + len(added)} cells added, {len(removed)} removed")

    # The patched release netlist must match the patched RTL's synthesis at every register input and output port,
    # under the same random patterns that found the changes above.
    written = read_netlist(args.netlist, args.lib, args.work, "written")
    differ = [f"{name}/{pin}" for name, cell in patched.cells.items() if patched.sequential(name)
              for pin, value in cell["connections"].items() if cell["dirs"][pin] != "output"
              and (name not in written.cells
                   or patched.value(value[0], functions, leaves, mask)
                   != written.value(written.bit(name, pin), functions, leaves, mask))]
    differ += [port for port, bit in patched.outputs.items()
               if patched.value(bit, functions, leaves, mask) != written.value(written.outputs[port], functions, leaves,
                                                                           mask)]
    report.append(f"release netlist with the patch against the patched RTL's synthesis: {len(differ)} register "
                  f"inputs and outputs differ under {PATTERNS} random patterns {differ[:10]}")
    if differ:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        raise SystemExit("FAIL  " + report[-1])
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
