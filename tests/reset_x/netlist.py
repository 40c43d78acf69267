#!/usr/bin/env python3
# Four-state reset simulation of the netlists

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests" / "reset_x"
BUILD = ROOT / "build" / "xsim" / "reset_x"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MODELS = PLATFORM_DIR / "verilog" / "stdcell"
SIMULATION_TIMEOUT = 3600

# The kit's cell models are RVT only, and the netlists also use LVT and SLVT
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_TAGS = ["R", "L", "SL"]

# Icarus warns about these model lines and then ignores them
KNOWN_WARNINGS = [
    "sorry: ifnone with an edge-sensitive path is not supported",
]

RTL_REASON = ("Icarus 13 rejects the RTL's concurrent assertions (|-> and |=>), "
              "'{default: '0} in predictor.sv and functions that return unpacked arrays")


def cell_models(folder):
    # Write one copy of the RVT models for each Vt tag.
    # Flop and latch outputs get 10 ps: at zero delay, a flop behind a clock
    # gate takes the new value of a flop on the ungated clock.
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "asap7_cells_icarus.v"
    text = []
    for name in KIT_FILES:
        path = MODELS / name
        if not path.exists():
            raise SystemExit(f"RESET_X FAIL: the kit model {path} is missing")
        text.append(path.read_text())
    source = "\n".join(text)
    delayed, outputs = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", source, flags=re.M)
    sequential = len(re.findall(r"^module (DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R", source, re.M))
    if outputs < sequential:
        raise SystemExit(f"RESET_X FAIL: {outputs} flop and latch outputs delayed, "
                         f"the models have {sequential} flops and latches")
    copies = []
    for tag in VT_TAGS:
        copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", delayed))
    target.write_text("\n".join(copies))
    modules = len(re.findall(r"^module ", "\n".join(copies), re.M))
    print(f"cell models: {modules} modules for Vt {', '.join(VT_TAGS)}, "
          f"{outputs} flop and latch outputs delayed, in {target.relative_to(ROOT)}")
    return target


def compile_level(name, sources, top, folder):
    # Compile with Icarus, failing on any error or unexpected message
    folder.mkdir(parents=True, exist_ok=True)
    simulation = folder / "sim"
    started = time.time()
    print(f"{name}: compiling {len(sources)} files with iverilog -g2012")
    run = subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", top] + [str(s) for s in sources],
                         cwd=ROOT, capture_output=True, text=True)
    log = run.stdout + run.stderr
    (folder / "compile.log").write_text(log)
    messages = [line for line in log.splitlines() if line.strip()]
    known = [line for line in messages if any(k in line for k in KNOWN_WARNINGS)]
    other = [line for line in messages if line not in known]
    print(f"{name}: compiled in {time.time() - started:.0f} s, {len(known)} known model warnings, "
          f"{len(other)} other messages")
    for line in other[:20]:
        print(f"  {line}")
    if run.returncode != 0 or not simulation.exists():
        return None, "does not compile"
    if other:
        return None, "unexpected compiler messages"
    return simulation, ""


def simulate_level(name, simulation, folder):
    # Run the bench and echo its progress as it comes
    started = time.time()
    print(f"{name}: simulating")
    lines = []
    with open(folder / "simulation.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(simulation)], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(SIMULATION_TIMEOUT, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line:
                lines.append(line)
                print(f"  {line}", flush=True)
        process.wait()
        timer.cancel()
    print(f"{name}: simulated in {time.time() - started:.0f} s")
    if process.returncode != 0:
        return f"vvp exited with {process.returncode}, or was stopped after {SIMULATION_TIMEOUT} s"
    if any(line.startswith("RESET_X FAIL") for line in lines):
        return next(line for line in lines if line.startswith("RESET_X FAIL"))[len("RESET_X FAIL: "):]
    if "RESET_X PASS" not in lines:
        return "the bench gave no verdict"
    return ""


def rtl_status():
    # Ask the RTL run whether Icarus takes the RTL yet
    run = subprocess.run([sys.executable, str(HERE / "run.py")], cwd=ROOT, capture_output=True, text=True)
    if run.returncode == 0:
        return "PASS", "make reset-x passes"
    if "does not compile under Icarus" in run.stdout:
        return "miss", RTL_REASON + " (make reset-x lists the lines)"
    return "FAIL", "make reset-x fails in simulation"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", default=str(ROOT / "build" / "chirp_lane" / "1_synth.v"),
                        help="the partition's synthesized netlist")
    parser.add_argument("--merger-netlist", default=str(ROOT / "build" / "chirp_merger" / "1_synth.v"),
                        help="the top's synthesized netlist, partitions as black boxes")
    parser.add_argument("--levels", nargs="+", choices=["lane", "merger"], default=["lane", "merger"])
    parser.add_argument("--out", default=str(BUILD), help="folder for the models and runs")
    args = parser.parse_args()
    out, lane_netlist, merger_netlist = (ROOT / path for path in (args.out, args.lane_netlist, args.merger_netlist))

    cells = cell_models(out / "cells")
    ram = ROOT / "tb" / "fakeram_256x64.sv"
    levels = {
        "lane": ([lane_netlist], [lane_netlist, ram, cells, HERE / "lane_netlist_tb.sv"], "lane_netlist_tb"),
        "merger": ([merger_netlist, lane_netlist],
                   [ROOT / "rtl" / "chirp_pkg.sv", merger_netlist, lane_netlist, ram, cells,
                    HERE / "top_netlist_tb.sv"], "top_netlist_tb"),
    }

    results = []
    for name in args.levels:
        netlists, sources, top = levels[name]
        missing = [n for n in netlists if not n.exists()]
        if missing:
            reason = ", ".join(str(n) for n in missing) + " missing"
            if merger_netlist in missing:
                reason += "; make merger-synth writes the top's netlist"
            print(f"{name}: {reason}")
            results.append((name, "FAIL", reason))
            continue
        for netlist in netlists:
            print(f"{name}: netlist {netlist}")
        simulation, reason = compile_level(name, sources, top, out / name)
        if simulation is not None:
            reason = simulate_level(name, simulation, out / name)
        results.append((name, "FAIL" if reason else "PASS", reason or "no unknown control output"))

    # List every run, the RTL's among them
    print("checking whether Icarus takes the RTL")
    results.insert(0, ("rtl",) + rtl_status())
    print(f"{'Run':8} {'Result':6} Detail")
    for name, result, detail in results:
        print(f"{name:8} {result:6} {detail}")
    passed = all(result == "PASS" for name, result, _ in results if name != "rtl")
    print("RESET_X_NETLIST PASS" if passed else "RESET_X_NETLIST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
