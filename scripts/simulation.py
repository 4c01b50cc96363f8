import os
import re
import subprocess

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FAKERAM = "platforms/asap7/verilog/fakeram_256x128.v"
REGFILE_MODEL = "views/fakeregfile_64x64.v"
FLOP_DELAY_NS = 0.01
TIMEOUT_S = 3600


class SimulationError(Exception):
    pass


def cell_models(flow_home, out_dir):
    # The kit ships RVT models only, so each file is copied with its module names changed for
    # LVT and SLVT. Flop and latch outputs get 10 ps in the copies: the clock tree has no delay
    # in simulation, and a register behind more tree buffers can take its neighbour's new value
    # on the same edge.
    source_dir = os.path.join(flow_home, KIT_MODELS)
    if not os.path.isdir(source_dir):
        raise SimulationError(f"missing model folder {source_dir}")
    sources = sorted(f for f in os.listdir(source_dir) if re.match(r"asap7sc7p5t_.*\.v$", f))
    sources.append("empty.v")
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for name in sources:
        path = os.path.join(source_dir, name)
        if not os.path.exists(path):
            raise SimulationError(f"missing model {path}")
        text = open(path).read()
        text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({FLOP_DELAY_NS}) (\1, \2);", text)
        if "_SEQ_" in name and delayed == 0:
            raise SimulationError(f"no flop outputs found in {path}")
        for flavor in ("R", "L", "SL"):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            out = os.path.join(out_dir, f"{flavor}_{name}")
            with open(out, "w") as handle:
                handle.write(copy)
            paths.append(out)
    return paths


def macro_models(flow_home, project_root, out_dir):
    # Icarus rejects the edge paths in the kit's specify blocks, so the copies go without them.
    paths = []
    for path in (os.path.join(flow_home, KIT_FAKERAM), os.path.join(project_root, REGFILE_MODEL)):
        if not os.path.exists(path):
            raise SimulationError(f"missing model {path}")
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(path).read(), flags=re.S)
        out = os.path.join(out_dir, os.path.basename(path))
        with open(out, "w") as handle:
            handle.write(text)
        paths.append(out)
    return paths


def run(top, sources, work, plusargs, prefix):
    binary = os.path.join(work, f"{top}.vvp")
    try:
        built = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", top] + sources,
                               capture_output=True, text=True, timeout=TIMEOUT_S)
        if built.returncode != 0:
            errors = [line for line in (built.stdout + built.stderr).splitlines() if "error" in line]
            raise SimulationError("iverilog could not compile the testbench and the design\n" + "\n".join(errors[:20]))
        ran = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError as error:
        raise SimulationError(f"{error.filename} is not on PATH")
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the simulation did not finish within {TIMEOUT_S} s")
    lines = [line for line in ran.stdout.splitlines() if line.startswith(prefix)]
    if ran.returncode != 0 or not lines:
        tail = (ran.stdout + ran.stderr)[-2000:]
        raise SimulationError(f"the simulation ended without a verdict (exit {ran.returncode})\n{tail}")
    return lines
