#!/usr/bin/env python3
"""Scan shift hold exceptions proof"""

import argparse
import fnmatch
import gzip
import re
import sys
from itertools import product


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Read the shift constraints
def read_constraints(path):
    text = read_text(path)
    lines = [re.sub(r"#.*", "", line) for line in text.splitlines()]
    joined = " ".join(lines)
    case_high = re.search(r"set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]", joined)
    case_low = re.search(r"set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\]", joined)
    patterns = []
    for match in re.finditer(r"set_false_path\s+-hold\s+-to\s+\[get_pins\s+\{([^}]*)\}\]", joined):
        patterns.extend(match.group(1).split())
    for match in re.finditer(r"set_false_path\s+-hold\s+-to\s+\[get_pins\s+([^\s{\]]+)\]", joined):
        patterns.append(match.group(1))
    other = [statement for statement in re.findall(r"(set_false_path[^\]]*\]|set_multicycle_path[^\]]*\])", joined)
             if not re.match(r"set_false_path\s+-hold\s+-to\s+\[get_pins", statement)]
    return bool(case_high) and not case_low, patterns, other


# Read each scan cell's next state function from the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        text = read_text(path)
        for cell in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
            if state:
                functions[cell.group(1)] = state.group(1)
    return functions


# Evaluate a Liberty expression for one assignment of its pins
def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: str(values[m.group(1)]), python)
    return eval(python)


# Return whether the next state ignores D while SE is 1
def ignores_data(expression):
    pins = sorted(set(re.findall(r"\b([A-Z][A-Z0-9]*)\b", expression)))
    if not {"D", "SE", "SI"} <= set(pins):
        return False
    others = [pin for pin in pins if pin not in ("D", "SE")]
    for assignment in product([False, True], repeat=len(others)):
        values = dict(zip(others, assignment), SE=True)
        if evaluate(expression, dict(values, D=False)) != evaluate(expression, dict(values, D=True)):
            return False
    return True


# Read the netlist's cells, their pins' nets, and each net's driver
def read_netlist(path):
    text = read_text(path)
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    ports = {}
    for direction, names in re.findall(r"\b(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = direction
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell_type, name, connections in statement.findall(body):
        if cell_type in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (cell_type, pins)
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (name.lstrip("\\"), pin)
    return cells, drivers, ports


# Follow a net back through buffers and inverter pairs to a port
def trace_to_port(net, cells, drivers, ports):
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        port = re.sub(r"\[\d+\]$", "", net)
        if ports.get(port) == "input":
            return net, inversions
        if net not in drivers:
            return None, inversions
        name, pin = drivers[net]
        cell_type, pins = cells[name]
        if cell_type.startswith(("BUF", "HB")) and pin == "Y":
            net = pins["A"]
        elif cell_type.startswith("INV") and pin == "Y":
            net = pins["A"]
            inversions += 1
        else:
            return None, inversions
    return None, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()
    failures = []

    print(f"Reading {args.sdc}")
    shifting, patterns, other = read_constraints(args.sdc)
    if not shifting:
        failures.append("the constraints do not hold scan_en at 1")
    if not patterns:
        failures.append("the constraints hold no hold exception to pins")
    for statement in other:
        failures.append(f"an exception that this proof does not cover: {statement}")
    print(f"Reading {len(args.liberty)} Liberty files")
    functions = read_functions(args.liberty)
    print(f"Reading {args.netlist}")
    cells, drivers, ports = read_netlist(args.netlist)
    print(f"{len(cells)} cells, {len(patterns)} exception patterns")

    proved = 0
    for pattern in patterns:
        matched = []
        head, _, pin_pattern = pattern.rpartition("/")
        for name, (cell_type, pins) in cells.items():
            if fnmatch.fnmatchcase(name, head) and any(fnmatch.fnmatchcase(pin, pin_pattern) for pin in pins):
                matched.extend(f"{name}/{pin}" for pin in pins if fnmatch.fnmatchcase(pin, pin_pattern))
        if not matched:
            failures.append(f"{pattern} matches no pin")
            continue
        for full_name in matched:
            name, _, pin = full_name.rpartition("/")
            cell_type, pins = cells[name]
            reason = ""
            if pin != "D":
                reason = "not a data pin"
            elif cell_type not in functions:
                reason = f"{cell_type} has no next state in the Liberty files"
            elif not ignores_data(functions[cell_type]):
                reason = f"{cell_type} stores D while SE is 1 ({functions[cell_type]})"
            else:
                port, inversions = trace_to_port(pins.get("SE", ""), cells, drivers, ports)
                source, _ = trace_to_port(pins.get("SI", ""), cells, drivers, ports)
                si_driver = drivers.get(pins.get("SI", ""))
                if port != "scan_en" or inversions % 2:
                    reason = "SE is not driven by scan_en through buffers"
                elif si_driver is None and not (source or "").startswith("scan_in"):
                    reason = "SI is on no chain"
                elif si_driver is not None and cells[si_driver[0]][0].startswith("TIE"):
                    reason = "SI is tied"
            if reason:
                failures.append(f"{full_name}: {reason}")
            else:
                proved += 1
        print(f"{pattern}: {len(matched)} pins")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL shift exceptions: {len(failures)} items not proved, {proved} pins proved")
        return 1
    print(f"PASS shift exceptions: {proved} pins proved, each the D pin of a scan flop that takes SI while scan_en is 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
