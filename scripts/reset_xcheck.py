import argparse
import glob
import os
import sys

import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to simulate; the first that exists is taken, in the order given")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, simulated when no netlist exists")
    parser.add_argument("--work", required=True, help="scratch folder for models and the simulation")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    netlists = [n for n in args.netlist if os.path.exists(n)]
    if netlists:
        design = [netlists[0]]
        what = f"netlist {netlists[0]}"
    else:
        sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")) + glob.glob(os.path.join(args.rtl, "*.v")))
        design = [s for s in sources if s.endswith("_pkg.sv")] + [s for s in sources if not s.endswith("_pkg.sv")]
        what = f"RTL in {args.rtl}/, since no netlist is built yet ({', '.join(args.netlist) or 'none given'})"
        if not design:
            print(f"FAIL  nothing to simulate: no netlist ({', '.join(args.netlist)}) and no RTL in {args.rtl}/")
            return 1

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL  FLOW_HOME is not set, so the cell models can't be found")
        return 1
    print(f"reset_xcheck: simulating the {what}")
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.v")
    try:
        model_dir = os.path.join(args.work, "models")
        models = simulation.cell_models(flow_home, model_dir) + simulation.macro_models(flow_home, args.root, model_dir)
        lines = simulation.run("reset_xcheck_tb", [testbench] + design + models, args.work, [], "reset_xcheck:")
    except simulation.SimulationError as error:
        print(f"FAIL  {error}")
        return 1
    print("\n".join(lines))
    if not netlists:
        print("reset_xcheck: note, RTL if and case statements resolve X to a branch, so a pass on RTL does not carry to the netlist")
    return 0 if lines[-1].startswith("reset_xcheck: pass") else 1


if __name__ == "__main__":
    sys.exit(main())
