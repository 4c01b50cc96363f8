import argparse
import os
import re
import sys

import simulation

CHAINS = 16
HEADER = re.compile(r"chain\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\d+)\s+([01])$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.split()[0] == "chain":
            match = HEADER.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed chain line: {line}")
            scan_in, scan_out, domain, length, invert = match.groups()
            if scan_in != scan_out or int(scan_in) in chains:
                raise ValueError(f"{path}:{number}: chain on scan_in[{scan_in}] and scan_out[{scan_out}]")
            current = int(scan_in)
            chains[current] = {"domain": domain, "length": int(length), "invert": int(invert), "flops": []}
        elif current is None:
            raise ValueError(f"{path}:{number}: flop listed before any chain line")
        else:
            chains[current]["flops"].append(line)
    for index, chain in chains.items():
        if chain["flops"] and len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops but gives length {chain['length']}")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final (stitched) netlist")
    parser.add_argument("--chains", required=True, help="chain file written by the stitching step")
    parser.add_argument("--work", required=True, help="scratch folder for models and the simulation")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    if not os.path.exists(args.chains):
        print(f"FAIL  scan chains are not stitched yet: no chain file {args.chains}")
        return 1
    if not os.path.exists(args.netlist):
        print(f"FAIL  no netlist {args.netlist}")
        return 1
    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL  FLOW_HOME is not set, so the cell models can't be found")
        return 1
    os.makedirs(args.work, exist_ok=True)
    table = os.path.join(args.work, "chains.mem")
    with open(table, "w") as handle:
        for index in range(CHAINS):
            handle.write(f"{(chains[index]['invert'] << 24) | chains[index]['length']:08x}\n")

    print(f"scan_shift: flushing {CHAINS} chains of {args.netlist} as {args.chains} gives them")
    for index in range(CHAINS):
        chain = chains[index]
        print(f"scan_shift: chain {index} on {chain['domain']}, {chain['length']} flops"
              + (", scan_out inverted" if chain["invert"] else ""))
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.v")
    try:
        model_dir = os.path.join(args.work, "models")
        models = simulation.cell_models(flow_home, model_dir) + simulation.macro_models(flow_home, args.root, model_dir)
        lines = simulation.run("scan_shift_tb", [testbench, args.netlist] + models, args.work,
                               [f"+chains={table}"], "scan_shift:")
    except simulation.SimulationError as error:
        print(f"FAIL  {error}")
        return 1
    print("\n".join(lines))
    return 0 if lines[-1].startswith("scan_shift: pass") else 1


if __name__ == "__main__":
    sys.exit(main())
