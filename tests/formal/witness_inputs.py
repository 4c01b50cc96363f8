#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: witness_inputs.py TRACE.yw OUT.yw SOURCE")
    trace_path, out_path, source = sys.argv[1:]
    with open(trace_path) as handle:
        trace = json.load(handle)

    # Bits of a step are the signals' values in reverse order of the signal list.
    widths = [signal["width"] for signal in trace["signals"]]
    total = sum(widths)
    kept = []
    offset = 0
    for signal, width in zip(trace["signals"], widths):
        if len(signal["path"]) == 1 and not signal["init_only"]:
            kept.append((signal, offset, width))
        offset += width
    if not kept:
        sys.exit(f"{trace_path}: no top-level inputs")

    steps = []
    for step in trace["steps"]:
        bits = step["bits"]
        if len(bits) != total:
            sys.exit(f"{trace_path}: a step has {len(bits)} bits, expected {total}")
        value = ""
        for signal, start, width in reversed(kept):
            value += bits[total - start - width:total - start]
        steps.append({"bits": value})

    out = {
        "format": trace["format"],
        "generator": trace["generator"],
        "note": f"Written by tests/formal/witness_inputs.py from the counterexample of {source}. Do not edit.",
        "clocks": [],
        "signals": [signal for signal, _, _ in kept],
        "steps": steps,
    }
    with open(out_path, "w") as handle:
        json.dump(out, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
