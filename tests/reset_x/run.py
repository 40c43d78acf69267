#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BUILD = ROOT / "build" / "xsim" / "reset_x" / "rtl"


def design_files(rtl):
    # Package first, then the other modules and the kit RAM model
    files = sorted(rtl.glob("*.sv"))
    package = [f for f in files if f.name == "chirp_pkg.sv"]
    return package + [f for f in files if f.name != "chirp_pkg.sv"] + [ROOT / "tb" / "fakeram_256x64.sv"]


def show_rejected(output):
    # Quote each source line that Icarus rejects
    seen = set()
    for match in re.finditer(r"^(\S+\.sv):(\d+): (syntax error|sorry: .*)$", output, re.M):
        path, line = match.group(1), int(match.group(2))
        if (path, line) in seen:
            continue
        seen.add((path, line))
        text = Path(path).read_text().splitlines()[line - 1].strip()
        print(f"  {path}:{line}: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the design's sources")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = design_files(Path(args.rtl)) + [ROOT / "tests" / "reset_x" / "reset_x_tb.sv"]

    print(f"compiling {len(sources)} files with iverilog -g2012")
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-gno-assertions", "-o", str(BUILD / "sim"), "-s", "reset_x_tb"]
        + [str(f) for f in sources],
        cwd=ROOT, capture_output=True, text=True)
    if compile_run.returncode != 0:
        print("Icarus rejects these lines:")
        show_rejected(compile_run.stdout + compile_run.stderr)
        print("RESET_X FAIL: the design does not compile under Icarus")
        return 1

    print("simulating")
    simulation = subprocess.run(["vvp", "-n", str(BUILD / "sim")], cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in simulation.stdout.splitlines() if line.strip()]
    for line in lines:
        print(f"  {line}")
    passed = simulation.returncode == 0 and "RESET_X PASS" in lines
    passed = passed and not any(line.startswith("RESET_X FAIL") for line in lines)
    print("RESET_X PASS" if passed else "RESET_X FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
