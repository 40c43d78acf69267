#!/usr/bin/env python3
"""Receiver unit tests"""

import argparse
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TESTS = ROOT / "tests" / "receive"
BUILD = ROOT / "build" / "receive"
THREADS = "3"

# Runs of the FIFO test: clock periods and rates
FIFO_RUNS = [
    ("link and core clocks", ["+rx_ps=6400", "+core_ps=889", "+ready=70", "+verilator+seed+1"]),
    ("slow reader", ["+rx_ps=6400", "+core_ps=889", "+ready=10", "+verilator+seed+2"]),
    ("core slower than link", ["+rx_ps=6400", "+core_ps=7900", "+ready=60", "+verilator+seed+3"]),
    ("close clocks", ["+rx_ps=5300", "+core_ps=5170", "+ready=90", "+write=95", "+verilator+seed+4"]),
    ("odd clocks", ["+rx_ps=5300", "+core_ps=1310", "+ready=35", "+write=95", "+verilator+seed+5"]),
]

failures = []


def report(name, passed, detail=""):
    """Print one step's result and remember a failure."""
    print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}", flush=True)
    if not passed:
        failures.append(name)


def run(command, log, cwd=ROOT, timeout=600):
    """Run a command, keep its output in a log, and return exit code and output."""
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError as error:
        output = f"cannot run: {error}\n"
        code = 127
    except subprocess.TimeoutExpired:
        output = f"timed out after {timeout} s\n"
        code = 124
    log.write_text(output)
    return code, output


def passed_run(code, output, banner):
    """A run passes on exit code 0 with its PASS banner and no failure."""
    return code == 0 and banner in output and "FAIL" not in output and "Assertion failed" not in output


def verilate(name, top, sources, extra=()):
    """Build a Verilator binary; return its path or None."""
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", top, "-Mdir", str(folder / "obj"), *extra, *map(str, sources)]
    code, output = run(command, folder / "build.log")
    binary = folder / "obj" / f"V{top}"
    if code != 0 or not binary.exists():
        report(f"build {name}", False, f"see {folder / 'build.log'}")
        return None
    return binary


def test_wrappers(tree):
    """Run the wrapper test on Verilator and on Icarus."""
    rtl = tree / "rtl"
    sources = [rtl / "sync_bit.sv", rtl / "reset_sync.sv", rtl / "sram_256x64.sv",
               tree / "tb" / "fakeram_256x64.sv", TESTS / "wrappers_tb.sv"]
    binary = verilate("wrappers", "wrappers_tb", sources, ["--assert"])
    if binary:
        code, output = run([str(binary)], BUILD / "wrappers" / "verilator.log")
        report("wrappers on Verilator", passed_run(code, output, "wrappers test PASS"))

    # Compile and run the same test on Icarus
    folder = BUILD / "wrappers"
    code, output = run(["iverilog", "-g2012", "-o", str(folder / "wrappers.vvp"), *map(str, sources)],
                       folder / "icarus_build.log")
    if code != 0:
        report("wrappers on Icarus", False, f"see {folder / 'icarus_build.log'}")
        return
    code, output = run(["vvp", "-n", str(folder / "wrappers.vvp")], folder / "icarus.log")
    report("wrappers on Icarus", passed_run(code, output, "wrappers test PASS"))


def test_receiver(tree):
    """Run the csi_rx test with two seeds."""
    rtl = tree / "rtl"
    sources = [rtl / "chirp_pkg.sv", rtl / "csi_rx.sv", TESTS / "csi_rx_tb.sv"]
    binary = verilate("csi_rx", "csi_rx_tb", sources, ["--assert"])
    if not binary:
        return
    for seed in (1, 2):
        log = BUILD / "csi_rx" / f"seed{seed}.log"
        code, output = run([str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], log)
        for line in output.splitlines():
            if line.startswith("csi_rx:"):
                print(f"      {line}", flush=True)
        report(f"csi_rx seed {seed}", passed_run(code, output, "csi_rx test PASS"),
               "" if code == 0 else f"see {log}")


def test_fifo(tree):
    """Run the rx_fifo test in each clock setting, then into a full FIFO."""
    rtl = tree / "rtl"
    sources = [rtl / "sync_bit.sv", rtl / "reset_sync.sv", rtl / "rx_fifo.sv", TESTS / "rx_fifo_tb.sv"]
    binary = verilate("rx_fifo", "rx_fifo_tb", sources, ["--assert"])
    if not binary:
        return
    for number, (name, arguments) in enumerate(FIFO_RUNS):
        log = BUILD / "rx_fifo" / f"run{number}.log"
        code, output = run([str(binary), *arguments, "+verilator+rand+reset+2"], log)
        summary = [line for line in output.splitlines() if line.startswith("rx_fifo: ") and "writes" in line]
        report(f"rx_fifo {name}", passed_run(code, output, "rx_fifo test PASS"),
               summary[0][len("rx_fifo: "):] if summary and code == 0 else f"see {log}")

    # Overflow keeps the oldest entries, with the assertion off
    log = BUILD / "rx_fifo" / "overflow.log"
    code, output = run([str(binary), "+overflow=1", "+resets=0", "+verilator+noassert"], log)
    report("rx_fifo overflow keeps the oldest entries", passed_run(code, output, "rx_fifo test PASS"),
           "" if code == 0 else f"see {log}")

    # Overflow fires the full-FIFO assertion
    log = BUILD / "rx_fifo" / "overflow_assert.log"
    code, output = run([str(binary), "+overflow=1", "+resets=0"], log)
    fired = code != 0 and re.search(r"rx_fifo\.sv:\d+: Assertion failed", output) is not None
    report("rx_fifo overflow fires the full-FIFO assertion", fired, "" if fired else f"see {log}")


def synthesize(tree):
    """Synthesize csi_rx and rx_fifo for ASAP7 SS and time them."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        report("synthesis", False, "FLOW_HOME is not set")
        return
    library = pathlib.Path(flow) / "platforms" / "asap7" / "lib" / "NLDM"
    folder = BUILD / "synth"
    cells = folder / "lib"
    cells.mkdir(parents=True, exist_ok=True)

    # Unpack run-time copies of the RVT SS libraries
    for kind in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        found = sorted(library.glob(f"asap7sc7p5t_{kind}_RVT_SS_nldm_*.lib*"))
        if not found:
            report("synthesis", False, f"no {kind} RVT SS library in {library}")
            return
        target = cells / found[0].name.removesuffix(".gz")
        if found[0].suffix == ".gz":
            with gzip.open(found[0], "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        else:
            shutil.copyfile(found[0], target)

    for top, period in (("csi_rx", "6400"), ("rx_fifo", "889")):
        environment = dict(os.environ, RECEIVE_TOP=top, RECEIVE_OUT=str(folder), RECEIVE_LIBS=str(cells),
                           RECEIVE_PERIOD_PS=period)
        for stale in (folder / f"{top}.v", folder / f"{top}.stat.txt"):
            stale.unlink(missing_ok=True)
        result = subprocess.run(["yosys", "-q", "-l", str(folder / f"{top}.yosys.log"), "-c",
                                 str(TESTS / "synth.tcl")], cwd=tree, env=environment,
                                capture_output=True, text=True, timeout=1200)
        stat = folder / f"{top}.stat.txt"
        if result.returncode != 0 or not stat.exists():
            report(f"synthesis of {top}", False, f"see {folder / (top + '.yosys.log')}")
            continue
        text = stat.read_text()
        count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.MULTILINE)
        area = re.search(r"Chip area for module '\\\w+': ([\d.]+)", text)
        flops = sum(int(number) for number in re.findall(r"^\s+(\d+)\s+\S+\s+DFF\w+$", text, re.MULTILINE))
        if not count or not area:
            report(f"synthesis of {top}", False, f"no cell count in {stat}")
            continue
        report(f"synthesis of {top}", True, f"{count.group(1)} cells, {flops} flops, {area.group(1)} um2")

        # Time the netlist
        timing = folder / f"{top}.timing.txt"
        result = subprocess.run(["sta", "-no_init", "-exit", "-threads", THREADS, str(TESTS / "timing.tcl")],
                                cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1200)
        timing.write_text(result.stdout + result.stderr)
        sections = re.findall(r"worst path of (\w+)\n.*?Path Type: max.*?([\d.]+)\s+data arrival time.*?"
                              r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", timing.read_text(), re.DOTALL)
        expected = 2 if top == "rx_fifo" else 1
        if result.returncode != 0 or len(sections) != expected:
            report(f"timing of {top}", False, f"see {timing}")
            continue
        for clock, arrival, slack, verdict in sections:
            report(f"timing of {top} on {clock}", verdict == "MET", f"worst path {arrival} ps, slack {slack} ps")


def main():
    parser = argparse.ArgumentParser(description="Receiver unit tests")
    parser.add_argument("--synth", action="store_true", help="also synthesize and time csi_rx and rx_fifo")
    parser.add_argument("--tree", default=str(ROOT), help="tree whose rtl and tb folders are under test")
    arguments = parser.parse_args()
    tree = pathlib.Path(arguments.tree).resolve()
    BUILD.mkdir(parents=True, exist_ok=True)

    print(f"receive: testing the sources in {tree}", flush=True)
    test_wrappers(tree)
    test_receiver(tree)
    test_fifo(tree)
    if arguments.synth:
        synthesize(tree)

    if failures:
        print(f"receive: {len(failures)} step(s) failed: {', '.join(failures)}", flush=True)
        sys.exit(1)
    print("receive: all steps pass", flush=True)


if __name__ == "__main__":
    main()
