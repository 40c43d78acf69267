#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests" / "scan_shift"
BUILD = ROOT / "build" / "xsim" / "scan_shift"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
THREADS = 2

# The specification's longest chain, and the cycles shifted: enough to
# measure a chain twice that long against 100 bits
MAX_LENGTH = 300
CYCLES = 700
LEAST_COMPARED = 100
SEED = 7
TIMEOUT = 3600

LIBERTY_GROUPS = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", "")]
VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+)\s*;", re.M)

# The clock gate's model, which read_liberty leaves out: the enable is
# latched while the clock is low
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def net_name(text):
    # Drop an escaped name's backslash and closing space
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """One flat module: its ports, instances and the loads of each net."""

    def __init__(self, path, module):
        text = path.read_text()
        match = re.search(r"^module " + re.escape(module) + r"\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise ValueError(f"no module {module} in {path}")
        body = match.group(1)
        self.path = path
        self.module = module
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            self.ports[net_name(name)] = (direction, int(high or 0), int(low or 0))

        # Join nets that assign statements make one
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.union(net_name(left), net_name(right))

        # Read each instance's pins, a bus pin as one entry a bit
        self.instances = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = net_name(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [net_name(n) for n in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[(pin, index)] = self.find(bit)
                else:
                    connections[(pin, None)] = self.find(net_name(net)) if net.strip() else None
            self.instances[name] = (cell, connections)
            for key, net in connections.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, key))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def width(self, port):
        _, high, low = self.ports[port]
        return high - low + 1

    def cells(self, prefix):
        return [name for name, (cell, _) in self.instances.items() if cell.startswith(prefix)]


def next_sinks(netlist, net, out_nets):
    # Follow buffers and inverters from a net to the chain's next element
    sinks = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_nets:
            sinks.append(("out", out_nets[current], None, parity))
        for instance, (pin, index) in netlist.loads.get(current, []):
            cell, connections = netlist.instances[instance]
            if cell.startswith("SDFH") and pin == "SI":
                sinks.append(("flop", instance, None, parity))
            elif cell.startswith("DLL") and pin == "D":
                sinks.append(("latch", instance, None, parity))
            elif cell == "chirp_lane" and pin == "scan_in":
                sinks.append(("lane", instance, index, parity))
            elif (cell.startswith("BUF") or cell.startswith("HB")) and pin == "A":
                queue.append((connections[("Y", None)], parity))
            elif cell.startswith("INV") and pin == "A":
                queue.append((connections[("Y", None)], parity ^ 1))
    return sinks


def trace_chains(netlist, lane_chains=None):
    # Walk each chain from scan_in[i] to its scan output
    chains = netlist.width("scan_in")
    out_nets = {netlist.find(f"scan_out[{i}]"): i for i in range(netlist.width("scan_out"))}
    traced = []
    on_chains = set()
    for chain in range(chains):
        net = netlist.find(f"scan_in[{chain}]")
        length, parity, latches, lanes, problem, members = 0, 0, 0, [], "", []
        while True:
            sinks = next_sinks(netlist, net, out_nets)
            if len(sinks) != 1:
                problem = (f"breaks after {length} flops" if not sinks else
                           f"forks after {length} flops into {', '.join(str(s[1]) for s in sinks[:4])}")
                break
            kind, name, index, step_parity = sinks[0]
            parity ^= step_parity
            if kind == "out":
                if name != chain:
                    problem = f"ends on scan_out[{name}]"
                break
            cell, connections = netlist.instances[name]
            if name in on_chains:
                problem = f"reaches {name} a second time"
                break
            on_chains.add(name)
            if kind == "flop":
                length += 1
                members.append(name)
                parity ^= 1
                net = connections[("QN", None)]
            elif kind == "latch":
                latches += 1
                net = connections[("Q", None)]
            else:
                lane_length, lane_parity, lane_problem = lane_chains[index][:3]
                if lane_problem:
                    problem = f"enters {name} chain {index}, which {lane_problem}"
                    break
                length += lane_length
                parity ^= lane_parity
                lanes.append(f"{name}[{index}]")
                on_chains.discard(name)
                net = connections[("scan_out", index)]
        traced.append((length, parity, problem, latches, lanes, members))
    flops = netlist.cells("SDFH")
    left_out = [name for name in flops if name not in on_chains]
    return traced, len(flops), left_out


def liberty_models(folder):
    # Build cell models from the kit's Liberty, at TT, for every Vt
    target = folder / "liberty_cells.v"
    files = []
    for vt in VTS.values():
        for group, date, suffix in LIBERTY_GROUPS:
            files.append(PLATFORM_DIR / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib{suffix}")
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        raise SystemExit(f"SCAN_SHIFT FAIL: Liberty files missing: {', '.join(missing)}")
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "liberty_cells.log"), "-p",
                          "read_liberty -ignore_miss_func " + " ".join(str(f) for f in files)
                          + f"; write_verilog -noattr {target}"], capture_output=True, text=True)
    if run.returncode != 0 or not target.exists():
        raise SystemExit(f"SCAN_SHIFT FAIL: yosys read_liberty failed\n{run.stdout}{run.stderr}")
    modules = set(re.findall(r"^module (\w+)", target.read_text(), re.M))
    print(f"cell models: {len(modules)} from Liberty in {time.time() - started:.0f} s")
    return target, modules


def extra_models(folder, netlists, defined):
    # Write the clock gates' models and empty physical cells
    used = {}
    for netlist in netlists:
        for name, (cell, connections) in netlist.instances.items():
            used.setdefault(cell, set()).add(bool(connections))
    defined = defined | {"fakeram_256x64", "chirp_lane"}
    text, gates, empty = [], [], []
    for cell in sorted(used):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            text.append(CLOCK_GATE.format(name=cell))
            gates.append(cell)
        elif used[cell] == {False}:
            text.append(f"module {cell};\nendmodule\n")
            empty.append(cell)
        else:
            raise SystemExit(f"SCAN_SHIFT FAIL: no model for {cell}")
    target = folder / "extra_cells.v"
    target.write_text("\n".join(text))
    print(f"cell models: clock gates {', '.join(gates) or 'none'}; empty {', '.join(empty) or 'none'}")
    return target


def write_netlist(odb, target, log):
    # Write the stitched netlist from a database
    if not odb.exists():
        raise FileNotFoundError(f"{odb} missing")
    target.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(target))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
                          str(HERE / "write_netlist.tcl")], env=env, capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("scan_shift:"):
            print(f"  {line[len('scan_shift: '):]}")
    if run.returncode != 0 or not target.exists():
        raise RuntimeError(f"openroad could not write {target}, see {log}")


def simulate(name, bench, top, sources, chains, folder):
    # Build the bench with Verilator and shift a random pattern through every chain
    generator = random.Random(f"{SEED}{name}")
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(CYCLES)]
    stimulus = folder / "stimulus.hex"
    response = folder / "response.hex"
    stimulus.write_text("".join(f"{int(''.join(map(str, reversed(bits))), 2):x}\n" for bits in pattern))
    started = time.time()
    print(f"{name}: building with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-MODDUP",
               "--x-initial", "unique", "--top-module", top, f"-GCHAINS={chains}", f"-GCYCLES={CYCLES}",
               "-I" + str(HERE), "--Mdir", str(folder / "obj"), "-o", "shift"] + [str(s) for s in sources + [bench]]
    with open(folder / "build.log", "w") as log:
        run = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if run.returncode != 0:
        print(f"{name}: Verilator failed, see {folder / 'build.log'}")
        return None
    print(f"{name}: built in {time.time() - started:.0f} s")
    started = time.time()
    process = subprocess.Popen([str(folder / "obj" / "shift"), f"+stimulus={stimulus}", f"+response={response}"],
                               cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(TIMEOUT, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        line = line.rstrip()
        lines.append(line)
        print(f"  {line}", flush=True)
    process.wait()
    timer.cancel()
    print(f"{name}: simulated in {time.time() - started:.0f} s")
    if process.returncode != 0 or "SHIFT DONE" not in lines or not response.exists():
        return None
    rows = [int(line, 16) for line in response.read_text().split()]
    if len(rows) != CYCLES:
        return None
    inputs = ["".join(str(bits[chain]) for bits in pattern) for chain in range(chains)]
    outputs = ["".join(str((row >> chain) & 1) for row in rows) for chain in range(chains)]
    return inputs, outputs


def measure(sent, seen):
    # Find the delay and inversion at which scan_out repeats scan_in
    flipped = sent.translate(str.maketrans("01", "10"))
    for length in range(0, CYCLES - LEAST_COMPARED + 1):
        tail = seen[length:]
        if tail == sent[:len(tail)]:
            return length, 0
        if tail == flipped[:len(tail)]:
            return length, 1
    return None, None


def check_level(name, traced, flop_count, left_out, result):
    # Compare each chain's shifted length and polarity with its trace
    inputs, outputs = result if result else (None, None)
    failures = []
    print(f"{name}: {len(traced)} chains")
    print(f"  {'Chain':>5} {'Traced':>6} {'Shifted':>7} {'Inverted':>8} {'Latches':>7}  Result")
    lengths = []
    for chain, (length, parity, problem, latches, lanes, _) in enumerate(traced):
        shifted, inverted = (None, None) if inputs is None else measure(inputs[chain], outputs[chain])
        problems = []
        if problem:
            problems.append(f"trace {problem}")
        if inputs is not None and shifted is None:
            problems.append(f"scan_out[{chain}] repeats scan_in[{chain}] at no delay")
        elif shifted is not None and not problem and (shifted != length or inverted != parity):
            problems.append(f"traced {length} {'inverting' if parity else 'plain'}")
        if max(length, shifted or 0) > MAX_LENGTH:
            problems.append(f"longer than {MAX_LENGTH}")
        verdict = "FAIL " + "; ".join(problems) if problems else "pass"
        if verdict != "pass":
            failures.append(chain)
        lengths.append(shifted if shifted is not None else length)
        through = f" through {', '.join(lanes)}" if lanes else ""
        print(f"  {chain:>5} {length:>6} {'-' if shifted is None else shifted:>7} "
              f"{'-' if inverted is None else ('yes' if inverted else 'no'):>8} {latches:>7}  {verdict}{through}")
    print(f"{name}: {len(traced)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all; "
          f"{flop_count - len(left_out)} of the level's own {flop_count} scan flops on a chain")
    for flop in left_out[:10]:
        print(f"  FAIL {flop} is on no chain")
    if len(left_out) > 10:
        print(f"  FAIL {len(left_out) - 10} more scan flops are on no chain")
    if result is None:
        failures.append("simulation")
    return not failures and not left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-odb", default="build/chirp_lane/5_place.odb")
    parser.add_argument("--merger-odb", default="build/chirp_merger/5_place.odb")
    parser.add_argument("--lane-netlist", help="simulate this partition netlist instead of one written from its database")
    parser.add_argument("--merger-netlist", help="simulate this top netlist instead of one written from its database")
    parser.add_argument("--levels", nargs="+", choices=["lane", "merger"], default=["lane", "merger"])
    parser.add_argument("--out", default=str(BUILD), help="folder for the netlists, models and runs")
    args = parser.parse_args()
    out = ROOT / args.out
    verdicts = {}

    # Write or take the netlists; the top also needs the partition's
    netlists = {}
    for name in ["lane", "merger"] if "merger" in args.levels else ["lane"]:
        given = getattr(args, f"{name}_netlist")
        target = ROOT / given if given else out / name / "netlist.v"
        if given:
            print(f"{name}: netlist {target}")
        else:
            odb = ROOT / getattr(args, f"{name}_odb")
            print(f"{name}: writing the netlist from {odb}")
            try:
                write_netlist(odb, target, out / name / "write_netlist.log")
            except (FileNotFoundError, RuntimeError) as error:
                print(f"{name}: {error}")
                continue
        netlists[name] = Netlist(target, "chirp_lane" if name == "lane" else "chirp_merger")

    cells, defined = liberty_models(out / "cells")
    extra = extra_models(out / "cells", list(netlists.values()), defined)
    ram = ROOT / "tb" / "fakeram_256x64.sv"

    # Trace and shift each level, the top with the partition's traces
    benches = {"lane": "lane_shift_tb", "merger": "top_shift_tb"}
    lane_traced = None
    for name in ["lane", "merger"]:
        if name not in netlists or (name == "merger" and lane_traced is None):
            continue
        traced, flops, left_out = trace_chains(netlists[name], lane_traced)
        if name == "lane":
            lane_traced = traced
        if name not in args.levels:
            continue
        print(f"{name}: traced {len(traced)} chains")
        sources = [netlists[name].path] + ([netlists["lane"].path] if name == "merger" else [])
        (out / name).mkdir(parents=True, exist_ok=True)
        result = simulate(name, HERE / f"{benches[name]}.sv", benches[name], sources + [ram, cells, extra],
                          len(traced), out / name)
        verdicts[name] = "PASS" if check_level(name, traced, flops, left_out, result) else "FAIL"

    for name in args.levels:
        print(f"{name:8} {verdicts.get(name, 'FAIL')}")
    passed = all(verdicts.get(name) == "PASS" for name in args.levels)
    print("SCAN_SHIFT PASS" if passed else "SCAN_SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
