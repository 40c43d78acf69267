#!/usr/bin/env python3
# Unknown bit cone of the partition netlist

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reset_x  # noqa: E402

ROOT = reset_x.ROOT
HERE = reset_x.HERE
BENCH = "lane_netlist_tb"
TOP_SCOPE = f"{BENCH}.dut"
LEAF_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def parse_netlist(path):
    # Read each module's wires, ports and cells
    modules = {}
    text = path.read_text()
    for match in re.finditer(r"^module (\\\S+|\w+)\s*\(.*?^endmodule", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(0)
        widths, directions = {}, {}
        for declaration in re.finditer(r"^\s*(input|output|inout|wire|reg)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;",
                                       body, re.M):
            kind, high, low, wire = declaration.groups()
            widths[wire] = (int(high), int(low)) if high else None
            if kind in ("input", "output", "inout"):
                directions[wire] = kind
        cells = []
        for cell in re.finditer(r"(?:\(\* src = \"([^\"]*)\" \*\)\s*)?^  (\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\n  \);",
                                body, re.M | re.S):
            source, kind, instance, pins = cell.groups()
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?=,\n|\n|$)", pins, re.S):
                connections[pin] = expand(expression, widths)
            cells.append((kind.lstrip("\\"), instance, connections, source or ""))
        modules[name] = {"widths": widths, "directions": directions, "cells": cells}
    return modules


def expand(expression, widths):
    # Turn a connection into its bits, most significant first
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+ |[^,{}\s]+", expression[1:-1]):
            bits += expand(part, widths)
        return bits
    if expression.startswith("\\"):
        return [expression.rstrip()]
    constant = re.match(r"(\d+)'([bh])(\w+)$", expression)
    if constant:
        size, base, digits = constant.groups()
        value = int(digits.replace("x", "0"), 2 if base == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(size)))]
    part = re.match(r"(\w+)\[(\d+):(\d+)\]$", expression)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
    if re.match(r"\w+\[\d+\]$", expression) or widths.get(expression) is None:
        return [expression]
    high, low = widths[expression]
    return [f"{expression}[{i}]" for i in range(high, low - 1, -1)]


def leaf_outputs(files):
    # Find the output pins of the cell and RAM models
    outputs = {}
    for path in files:
        for match in re.finditer(r"^module (\w+)(.*?)^endmodule", path.read_text(), re.M | re.S):
            names = re.findall(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(names) or LEAF_OUTPUTS
    return outputs


def port_bits(module, port):
    # List a port's bit names, most significant first
    width = module["widths"].get(port)
    if width is None:
        return [port]
    return [f"{port}[{i}]" for i in range(width[0], width[1] - 1, -1)]


class Design:
    def __init__(self, modules, leaves, top):
        self.modules = modules
        self.leaves = leaves
        self.scopes = {TOP_SCOPE: top}
        self.parents = {}
        self.drivers = {}
        self.place(TOP_SCOPE, top)

    def place(self, scope, name):
        # Map every instance scope and every driven bit
        drivers = {}
        for kind, instance, connections, source in self.modules[name]["cells"]:
            if kind in self.modules:
                child = self.modules[kind]
                child_scope = f"{scope}.{instance}"
                self.scopes[child_scope] = kind
                self.parents[child_scope] = (scope, connections)
                for pin, bits in connections.items():
                    if child["directions"].get(pin) == "output":
                        for net, port in zip(bits, port_bits(child, pin)):
                            drivers[net] = ("instance", instance, port, child_scope)
                self.place(child_scope, kind)
            else:
                outputs = self.leaves.get(kind, LEAF_OUTPUTS)
                inputs = {pin: bits[0] for pin, bits in connections.items() if pin not in outputs and bits}
                for pin, bits in connections.items():
                    if pin in outputs and bits:
                        drivers[bits[0]] = ("cell", kind, instance, pin, inputs, source)
        self.drivers[scope] = drivers

    def upward(self, scope, net):
        # Follow an input port bit to the parent's net
        if scope not in self.parents:
            return None
        module = self.modules[self.scopes[scope]]
        port = re.match(r"(\\\S+|\w+?)(?:\[(\d+)\])?$", net)
        name = port.group(1)
        if module["directions"].get(name) != "input":
            return None
        parent, connections = self.parents[scope]
        bits = dict(zip(port_bits(module, name), connections.get(name, [])))
        return (parent, bits[net]) if net in bits else None


def read_values(vcd, time):
    # Take every dumped value at the given time
    codes, widths, values, scopes = {}, {}, {}, []
    header = True
    with open(vcd) as stream:
        for line in stream:
            line = line.strip()
            if header:
                if line.startswith("$scope"):
                    scopes.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scopes.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    key = (".".join(scopes), fields[4])
                    codes.setdefault(fields[3], []).append(key)
                    span = re.match(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) > 6 else None
                    widths[key] = (int(span.group(1)), int(span.group(2))) if span else None
                elif line.startswith("$enddefinitions"):
                    header = False
                continue
            if line.startswith("#"):
                if int(line[1:]) > time:
                    break
            elif line.startswith("b"):
                value, code = line[1:].split()
                for key in codes.get(code, []):
                    values[key] = value
            elif line and line[0] in "01xzXZ":
                for key in codes.get(line[1:], []):
                    values[key] = line[0].lower()
    return values, widths


def value_of(values, widths, scope, net):
    # Look up one bit, padding vectors on the left
    if net.startswith("1'b"):
        return net[-1]
    if (scope, net) in values:
        return values[(scope, net)]
    bit = re.match(r"(\w+)\[(\d+)\]$", net)
    if bit and (scope, bit.group(1)) in values:
        key = (scope, bit.group(1))
        high, low = widths[key] or (0, 0)
        text = values[key].rjust(high - low + 1, values[key][0] if values[key][0] in "xz" else "0")
        return text[high - int(bit.group(2))]
    return "?"


def simulate(args, out):
    # Compile the reset bench with a dump of the partition and run it
    cells = reset_x.cell_models(out / "cells")
    dump = out / "dump.sv"
    vcd = out / "lane.vcd"
    dump.write_text("// Partition dump for the unknown bit trace\n\n"
                    "module trace_dump;\n"
                    "  initial begin\n"
                    f"    $dumpfile(\"{vcd}\");\n"
                    f"    $dumpvars(0, {TOP_SCOPE});\n"
                    f"    #({args.at + 1000}ps) $finish;\n"
                    "  end\n"
                    "endmodule\n")
    simulation = out / "sim"
    sources = [args.lane_netlist, ROOT / "tb" / "fakeram_256x64.sv", cells, HERE / "lane_netlist_tb.sv", dump]
    reset_x.resolution([args.lane_netlist], "chirp_lane", out)
    print(f"compiling {args.lane_netlist}")
    run = subprocess.run(["iverilog", "-g2012", f"-I{out}", "-o", str(simulation), "-s", BENCH, "-s", "trace_dump"]
                         + [str(s) for s in sources], cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        raise SystemExit("TRACE_X FAIL: the bench does not compile")
    print(f"simulating to {args.at} ps")
    run = subprocess.run(["vvp", "-n", str(simulation)], cwd=ROOT, capture_output=True, text=True,
                         timeout=reset_x.SIMULATION_TIMEOUT)
    if run.returncode != 0 or not vcd.exists():
        print(run.stdout + run.stderr)
        raise SystemExit("TRACE_X FAIL: the simulation stopped without a dump")
    return sources, vcd


def main():
    parser = argparse.ArgumentParser(description="Walk the unknown inputs back from one bit of the partition "
                                                 "netlist in the reset bench, through every level of hierarchy")
    parser.add_argument("--lane-netlist", type=Path, default=ROOT / "build" / "chirp_lane" / "1_synth.v")
    parser.add_argument("--bit", default="mrg_chirp[13]",
                        help="the bit to trace, as scope.net below the partition, e.g. u_tracker.\\head_index[13]")
    parser.add_argument("--at", type=int, default=100000, help="time in ps; the bench releases its resets at 50000")
    parser.add_argument("--depth", type=int, default=40, help="cells to walk back at most")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xsim" / "reset_x_trace")
    args = parser.parse_args()
    args.lane_netlist, args.out = ROOT / args.lane_netlist, ROOT / args.out
    if not args.lane_netlist.exists():
        raise SystemExit(f"TRACE_X FAIL: {args.lane_netlist} missing")
    args.out.mkdir(parents=True, exist_ok=True)

    sources, vcd = simulate(args, args.out)
    print("reading the netlist and the models")
    modules = parse_netlist(args.lane_netlist)
    design = Design(modules, leaf_outputs(sources[1:3]), "chirp_lane")
    print(f"reading {vcd} at {args.at} ps")
    values, widths = read_values(vcd, args.at)

    # Split the start bit into its scope and net
    if "\\" in args.bit:
        scope, net = args.bit.split("\\", 1)
        scope, net = scope.rstrip("."), "\\" + net
    else:
        scope, _, net = args.bit.rpartition(".")
    scope = f"{TOP_SCOPE}.{scope}" if scope else TOP_SCOPE
    if scope not in design.scopes:
        raise SystemExit(f"TRACE_X FAIL: no instance {scope}")
    start = value_of(values, widths, scope, net)
    if start not in ("x", "z"):
        print(f"{args.bit} is {start} at {args.at} ps, nothing to trace")
        return 1

    seen = set()
    flops = []

    def walk(scope, net, depth):
        # Pass through hierarchy, then show the cell and its unknown inputs
        while True:
            driver = design.drivers[scope].get(net)
            if driver and driver[0] == "instance":
                scope, net = driver[3], driver[2]
                continue
            if driver is None:
                parent = design.upward(scope, net)
                if parent:
                    scope, net = parent
                    continue
            break
        value = value_of(values, widths, scope, net)
        indent = "  " * depth
        local = scope[len(TOP_SCOPE) + 1:] or "(partition)"
        if driver is None:
            print(f"{indent}{local} {net} = {value}, undriven or a partition input")
            return
        _, kind, instance, pin, inputs, source = driver
        origin = re.sub(r"^.*?(rtl/\S+?\.sv:\d+)\.\d+.*$", r"\1", source.split("|")[0]) if source else ""
        print(f"{indent}{local} {net} = {value} from {kind} {instance}.{pin}" + (f" ({origin})" if origin else ""))
        if (scope, instance) in seen:
            print(f"{indent}  seen above")
            return
        seen.add((scope, instance))
        if SEQUENTIAL.match(kind):
            flops.append((local, instance, origin))
        listed = ", ".join(f"{p}={n}:{value_of(values, widths, scope, n)}" for p, n in inputs.items())
        print(f"{indent}  inputs {listed}")
        if depth >= args.depth:
            print(f"{indent}  stopped at depth {args.depth}")
            return
        for pin_name, input_net in inputs.items():
            if pin_name != "CLK" and value_of(values, widths, scope, input_net) in ("x", "z", "?"):
                walk(scope, input_net, depth + 1)

    print(f"tracing {args.bit}")
    walk(scope, net, 0)

    # List the flops in the cone
    print(f"{len(flops)} unknown flops in the cone")
    for local, instance, origin in flops:
        print(f"  {local} {instance} {origin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
