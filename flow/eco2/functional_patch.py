#!/usr/bin/env python3
"""Functional patch of ECO 2: compares release 1.3's and the patched synthesis netlists register by register and
writes the Tcl that copies the changed registers' fan-in cones into the routed database.

A register input or output port whose cone synthesis restructured is compared under random patterns first, and
where those agree, by a SAT proof with ABC on the two cones, their leaves (ports and register outputs) shared by
name. A register input that the proof finds different or leaves undecided is patched like one that the patterns
told apart."""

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
CONFLICTS = 100000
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


# PROOF
# Both netlists' cones as one and-inverter graph, each compared pair as one output (their XOR), which ABC's SAT solver
# takes one by one: UNSAT proves the pair equal, SAT shows a difference, and anything else is undecided.
class Literal:
    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def lift(self, other):
        return other if isinstance(other, Literal) else self.graph.constant(other & 1)

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)

    def __and__(self, other):
        return self.graph.conjoin(self, self.lift(other))

    def __or__(self, other):
        return ~(~self & ~self.lift(other))

    def __xor__(self, other):
        other = self.lift(other)
        return (self & ~other) | (~self & other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Graph:
    def __init__(self):
        self.inputs = {}
        self.nodes = []
        self.table = {}
        self.memo = {}

    def constant(self, value):
        return Literal(self, value)

    def leaf(self, key):
        if key not in self.inputs:
            self.nodes.append(("input", key))
            self.inputs[key] = 2 * len(self.nodes)
        return Literal(self, self.inputs[key])

    def conjoin(self, left, right):
        a, b = sorted((left.value, right.value))
        if a == 0 or (a ^ b) == 1:
            return Literal(self, 0)
        if a == 1 or a == b:
            return Literal(self, b)
        if (a, b) not in self.table:
            self.nodes.append(("and", a, b))
            self.table[(a, b)] = 2 * len(self.nodes)
        return Literal(self, self.table[(a, b)])

    # A net of a netlist, built from its leaves as simulation keys them.
    def net(self, netlist, tag, bit, functions):
        if not isinstance(bit, int):
            return Literal(self, 1 if bit == "1" else 0)
        if (tag, bit) in self.memo:
            return self.memo[(tag, bit)]
        if bit in netlist.inputs:
            result = self.leaf(f"P{netlist.inputs[bit]}")
        elif bit not in netlist.drivers:
            result = self.leaf("U")
        elif netlist.sequential(netlist.drivers[bit][0]):
            result = self.leaf("R{}/{}".format(*netlist.drivers[bit]))
        else:
            cell, pin = netlist.drivers[bit]
            data = netlist.cells[cell]
            expression = functions.get(data["type"], {}).get(pin)
            if expression is None:
                raise SystemExit(f"FAIL  no Liberty function for {data['type']}/{pin}")
            scope = {input_pin: self.net(netlist, tag, bits[0], functions)
                     for input_pin, bits in data["connections"].items() if data["dirs"][input_pin] != "output"}
            result = eval(expression, {"__builtins__": {}}, scope)
            if not isinstance(result, Literal):
                result = self.constant(result & 1)
        self.memo[(tag, bit)] = result
        return result

    # Binary AIGER: inputs first, then the gates in the order made, which is already drivers first.
    def write(self, path, outputs):
        index = {}
        for position, node in enumerate(self.nodes):
            if node[0] == "input":
                index[2 * (position + 1)] = 2 * (len(index) + 1)
        count = len(index)
        for position, node in enumerate(self.nodes):
            if node[0] == "and":
                index[2 * (position + 1)] = 2 * (len(index) + 1)

        def literal(value):
            return value if value < 2 else index[value & ~1] | (value & 1)
        gates = sum(1 for node in self.nodes if node[0] == "and")
        with open(path, "wb") as handle:
            handle.write(f"aig {count + gates} {count} 0 {len(outputs)} {gates}\n".encode())
            for output in outputs:
                handle.write(f"{literal(output.value)}\n".encode())

            def number(value):
                data = bytearray()
                while value & ~0x7F:
                    data.append((value & 0x7F) | 0x80)
                    value >>= 7
                data.append(value)
                return bytes(data)
            for position, node in enumerate(self.nodes):
                if node[0] != "and":
                    continue
                lhs = index[2 * (position + 1)]
                right, left = sorted((literal(node[1]), literal(node[2])))
                handle.write(number(lhs - left) + number(left - right))


# LINEAR CONES
# A cell output that is an affine function of its inputs (XOR, XNOR, inverter, buffer), found by evaluating its
# Liberty function on every input value, maps to the inputs that it sums and its constant.
def affine(expression, pins):
    def evaluate(values):
        return eval(expression, {"__builtins__": {}}, dict(zip(pins, values))) & 1
    constant = evaluate([0] * len(pins))
    terms = [evaluate([int(index == position) for index in range(len(pins))]) ^ constant
             for position in range(len(pins))]
    for number in range(1 << len(pins)):
        values = [(number >> position) & 1 for position in range(len(pins))]
        expected = constant
        for term, value in zip(terms, values):
            expected ^= term & value
        if evaluate(values) != expected:
            return None
    return constant, [pin for pin, term in zip(pins, terms) if term]


# A net as a sum over GF(2) of leaves (a bit mask over leaf numbers) and a constant, or None where its cone has a
# cell that is not affine. Two such sums over the same leaves are the same function only if they are equal.
class Linear:
    def __init__(self, functions):
        self.functions = functions
        self.leaves = {}
        self.cells = {}
        self.memo = {}

    def leaf(self, key):
        return (1 << self.leaves.setdefault(key, len(self.leaves)), 0)

    def net(self, netlist, tag, bit):
        if not isinstance(bit, int):
            return (0, 1 if bit == "1" else 0)
        if (tag, bit) in self.memo:
            return self.memo[(tag, bit)]
        if bit in netlist.inputs:
            result = self.leaf(f"P{netlist.inputs[bit]}")
        elif bit not in netlist.drivers:
            result = self.leaf("U")
        elif netlist.sequential(netlist.drivers[bit][0]):
            result = self.leaf("R{}/{}".format(*netlist.drivers[bit]))
        else:
            cell, pin = netlist.drivers[bit]
            data = netlist.cells[cell]
            if (data["type"], pin) not in self.cells:
                expression = self.functions.get(data["type"], {}).get(pin)
                pins = sorted(input_pin for input_pin in data["connections"] if data["dirs"][input_pin] != "output")
                self.cells[(data["type"], pin)] = None if expression is None else affine(expression, pins)
            form = self.cells[(data["type"], pin)]
            result = None
            if form is not None:
                mask, constant = 0, form[0]
                for input_pin in form[1]:
                    term = self.net(netlist, tag, data["connections"][input_pin][0])
                    if term is None:
                        break
                    mask ^= term[0]
                    constant ^= term[1]
                else:
                    result = (mask, constant)
        self.memo[(tag, bit)] = result
        return result


# Which of the pairs ((netlist, bit), (netlist, bit)) differ or stay undecided, by index. Pairs of affine cones are
# decided by their sums, the rest by SAT.
def prove(pairs, functions, work, tag, labels):
    graph = Graph()
    linear = Linear(functions)
    outputs = []
    numbers = []
    differ = set()
    summed = 0
    for number, ((first, first_bit), (second, second_bit)) in enumerate(pairs):
        first_sum = linear.net(first, id(first), first_bit)
        second_sum = linear.net(second, id(second), second_bit)
        if first_sum is not None and second_sum is not None:
            summed += 1
            if first_sum != second_sum:
                differ.add(number)
            continue
        numbers.append(number)
        outputs.append(graph.net(first, id(first), first_bit, functions)
                       ^ graph.net(second, id(second), second_bit, functions))
    with open(os.path.join(work, f"{tag}_miter.txt"), "w") as handle:
        handle.write(f"{summed} pairs of affine cones decided by their sums, {len(differ)} of them different\n")
        handle.write("".join(f"{position} {labels[number]}\n" for position, number in enumerate(numbers)))
    if not outputs:
        return differ, set()
    path = os.path.join(work, f"{tag}_miter.aig")
    graph.write(path, outputs)
    log = subprocess.run(["yosys-abc", "-c", f"read_aiger {path}; fraig; &get; &sat3 -s -C {CONFLICTS} -v"],
                         check=True, capture_output=True, text=True).stdout
    with open(os.path.join(work, f"{tag}_miter.log"), "w") as handle:
        handle.write(log)
    verdicts = {}
    for line in log.splitlines():
        match = re.match(r"^Output\s+(\d+) : (\w+)", line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)
    differ |= {numbers[position] for position in range(len(outputs)) if verdicts.get(position) == "SATISFIABLE"}
    undecided = {numbers[position] for position in range(len(outputs))
                 if verdicts.get(position) not in ("SATISFIABLE", "UNSATISFIABLE")}
    return differ, undecided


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
    agreeing = []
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
            else:
                agreeing.append((name, pin))
    report.append(f"register inputs whose cone synthesis restructured: {restructured}, of which "
                  f"{len(changed)} differ under {PATTERNS} random patterns")
    removed = [name for name in released.cells if released.sequential(name) and name not in patched.cells]
    outputs = [port for port, bit in patched.outputs.items()
               if patched.value(bit, functions, leaves, mask) != released.value(released.outputs[port], functions,
                                                                            leaves, mask)]
    ports = [port for port, bit in patched.outputs.items() if port not in outputs
             and patched.signature(bit) != released.signature(released.outputs[port])]
    pairs = [((patched, patched.bit(name, pin)), (released, released.bit(name, pin))) for name, pin in agreeing]
    pairs += [((patched, patched.outputs[port]), (released, released.outputs[port])) for port in ports]
    differ, undecided = prove(pairs, functions, args.work, "released",
                              [f"{name}/{pin}" for name, pin in agreeing] + ports)
    proved = [agreeing[number] for number in sorted(differ | undecided) if number < len(agreeing)]
    outputs += [ports[number - len(agreeing)] for number in sorted(differ | undecided) if number >= len(agreeing)]
    report.append(f"of the {len(agreeing)} that agree and {len(ports)} restructured output ports, by SAT proof: "
                  f"{len(pairs) - len(differ) - len(undecided)} equal, {len(differ)} differ, "
                  f"{len(undecided)} undecided within {CONFLICTS} conflicts")
    report += [f"  {name}/{pin} {'differs' if agreeing.index((name, pin)) in differ else 'undecided'}"
               for name, pin in proved]
    changed = sorted(changed + proved)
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
    points = [(name, pin) for name, cell in patched.cells.items() if patched.sequential(name)
              for pin in cell["connections"] if cell["dirs"][pin] != "output"]
    differ = [f"{name}/{pin}" for name, pin in points if name not in written.cells]
    points = [(name, pin) for name, pin in points if name in written.cells]
    differ += [f"{name}/{pin}" for name, pin in points
               if patched.value(patched.bit(name, pin), functions, leaves, mask)
               != written.value(written.bit(name, pin), functions, leaves, mask)]
    differ += [port for port, bit in patched.outputs.items()
               if patched.value(bit, functions, leaves, mask) != written.value(written.outputs[port], functions, leaves,
                                                                           mask)]
    report.append(f"release netlist with the patch against the patched RTL's synthesis: {len(differ)} register "
                  f"inputs and outputs differ under {PATTERNS} random patterns {differ[:10]}")
    points = [(name, pin) for name, pin in points if f"{name}/{pin}" not in differ
              and patched.signature(patched.bit(name, pin)) != written.signature(written.bit(name, pin))]
    ports = [port for port in patched.outputs if port not in differ
             and patched.signature(patched.outputs[port]) != written.signature(written.outputs[port])]
    pairs = [((patched, patched.bit(name, pin)), (written, written.bit(name, pin))) for name, pin in points]
    pairs += [((patched, patched.outputs[port]), (written, written.outputs[port])) for port in ports]
    labels = [f"{name}/{pin}" for name, pin in points] + ports
    proof_differ, proof_undecided = prove(pairs, functions, args.work, "written", labels)
    report.append(f"of the {len(pairs)} restructured ones that agree there, by SAT proof: "
                  f"{len(proof_differ)} differ, {len(proof_undecided)} undecided within {CONFLICTS} conflicts "
                  f"{[labels[number] for number in sorted(proof_differ | proof_undecided)][:10]}")
    differ += [labels[number] for number in sorted(proof_differ | proof_undecided)]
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
