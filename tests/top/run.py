#!/usr/bin/env python3
"""Top-level unit tests: merge path, relays and register port.

Builds each test with Verilator and runs it with several seeds. Exits
non-zero when a build fails, a run fails, an assertion fires, or a run ends
without its pass line.
"""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "top")
THREADS = 4

# Files of each test, relative to the project root
COMMON = ["rtl/chirp_pkg.sv"]
TESTS = {
    "merge": {
        "top": "merge_test",
        "files": COMMON + [
            "tests/top/merge_test_pkg.sv",
            "rtl/chirp_merger.sv",
            "rtl/link_slice.sv",
            "rtl/bank_writer.sv",
            "rtl/merge_readout.sv",
            "rtl/axi_slice.sv",
            "rtl/frame_relay.sv",
            "rtl/announce_relay.sv",
            "rtl/reg_port.sv",
            "rtl/reg_file.sv",
            "rtl/reset_sync.sv",
            "rtl/sync_bit.sv",
            "rtl/sram_256x64.sv",
            "tests/top/strict_ram.sv",
            "tests/top/lane_model.sv",
            "tests/top/merge_test.sv",
        ],
        "pass": "MERGE TEST PASS",
        "seeds": [1, 2, 3],
    },
    "register_reset": {
        "top": "register_reset_test",
        "files": COMMON + [
            "tests/top/merge_test_pkg.sv",
            "rtl/chirp_merger.sv",
            "rtl/link_slice.sv",
            "rtl/bank_writer.sv",
            "rtl/merge_readout.sv",
            "rtl/axi_slice.sv",
            "rtl/frame_relay.sv",
            "rtl/announce_relay.sv",
            "rtl/reg_port.sv",
            "rtl/reg_file.sv",
            "rtl/reset_sync.sv",
            "rtl/sync_bit.sv",
            "rtl/sram_256x64.sv",
            "tests/top/strict_ram.sv",
            "tests/top/lane_model.sv",
            "tests/top/register_reset_test.sv",
        ],
        "pass": "REGISTER RESET TEST PASS",
        "seeds": [1],
    },
    "relay": {
        "top": "relay_test",
        "files": COMMON + [
            "rtl/frame_relay.sv",
            "rtl/announce_relay.sv",
            "tests/top/relay_test.sv",
        ],
        "pass": "RELAY TEST PASS",
        "seeds": [1, 2, 3],
    },
    "frame_number": {
        "top": "frame_number_test",
        "files": COMMON + [
            "rtl/frame_relay.sv",
            "tests/top/frame_number_test.sv",
        ],
        "pass": "FRAME NUMBER TEST PASS",
        "seeds": [1],
    },
    "register": {
        "top": "register_test",
        "files": COMMON + [
            "rtl/reg_port.sv",
            "rtl/reg_file.sv",
            "rtl/reset_sync.sv",
            "rtl/sync_bit.sv",
            "tests/top/register_test.sv",
        ],
        "pass": "REGISTER TEST PASS",
        "seeds": [1, 2, 3],
    },
}


def build(name, test):
    # Compile the test into its own folder
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    missing = [path for path in test["files"] if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        print(f"  missing files: {' '.join(missing)}")
        return None
    command = [
        "verilator", "--binary", "--timing", "--assert",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-j", str(THREADS),
        "--top-module", test["top"],
        "-Mdir", os.path.join(folder, "obj"),
    ] + [os.path.join(ROOT, path) for path in test["files"]]
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"  build failed, see {log_path}")
        return None
    return os.path.join(folder, "obj", "V" + test["top"])


def failing(line):
    # Tell a failure in a run's log
    return "FAIL" in line or "Assertion failed" in line or "%Error" in line


def run(name, test, binary, seed, timeout):
    # Run one seed and judge its log
    log_path = os.path.join(BUILD, name, f"seed{seed}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+seed={seed}"]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
        code = -1
    with open(log_path, "w") as log:
        log.write(output)
    lines = output.splitlines()
    failed = [line for line in lines if failing(line)]
    passed = code == 0 and not failed and any(line.strip() == test["pass"] for line in lines)
    # Show progress and the first five failures in log order
    shown = 0
    for line in lines:
        if line.startswith(name + " test:") or (failing(line) and shown < 5):
            print(f"    {line}")
            shown += failing(line)
    verdict = "pass" if passed else "FAIL"
    print(f"  {name} seed {seed}: {verdict} in {time.time() - started:.1f} s, log {log_path}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tests", nargs="*", default=list(TESTS), help="tests to run")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds per run")
    arguments = parser.parse_args()

    failures = 0
    for name in arguments.tests:
        if name not in TESTS:
            print(f"unknown test {name}")
            return 2
        test = TESTS[name]
        print(f"{name}: building")
        binary = build(name, test)
        if binary is None:
            failures += 1
            continue
        for seed in test["seeds"]:
            print(f"{name}: running seed {seed}")
            if not run(name, test, binary, seed, arguments.timeout):
                failures += 1

    if failures:
        print(f"top tests: {failures} failed")
        return 1
    print("top tests: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
