#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants"""

import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TESTS = ROOT / "tests" / "equivalence"
CASES = ROOT / "tests" / "cases" / "equivalence"
BUILD = ROOT / "build" / "equivalence"
OBSERVE = CASES / "observe.patch"

# Mutants to prove equivalent, and a caught mutant that the same check must not prove
EQUIVALENT = [
    ("expect_slot", CASES / "expect_slot_in_rx_reset.patch"),
]
CONTROL = ("control", ROOT / "tests" / "cases" / "bench" / "link_known_after_rx_reset.patch")

failures = []


def report(name, passed, detail=""):
    """Print one step's result and remember a failure."""
    print(f"{'PASS' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}", flush=True)
    if not passed:
        failures.append(name)


def run(command, log, cwd=ROOT, timeout=1200):
    """Run a command, keep its output in a log, and return exit code and output."""
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(command, cwd=cwd, env=environment, capture_output=True, text=True,
                                timeout=timeout)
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


def prepare(folder, patches):
    """Copy rtl/ into a folder and apply the patches to the copy."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in patches:
        code, _ = run(["patch", "-s", "-p1", "-i", str(patch)], folder / f"{patch.stem}.patch.log", cwd=folder)
        if code != 0:
            report(f"apply {patch.name} in {folder.relative_to(ROOT)}", False, f"see {folder / (patch.stem + '.patch.log')}")
            return False
    return True


def prove(name, script):
    """Run one sby proof on the lemma copy and report it."""
    work = BUILD / name
    code, output = run(["sby", "-f", "-d", str(work), str(TESTS / script)], BUILD / f"{name}.log")
    passed = code == 0 and "DONE (PASS" in output
    report(name.replace("_", " "), passed, "" if passed else f"see {BUILD / (name + '.log')}")


def check_tracker(name, patch):
    """Run the tracker equivalence check on the design and a mutant's copy."""
    folder = BUILD / name
    if not (prepare(folder / "design", [OBSERVE]) and prepare(folder / "mutant", [OBSERVE, patch])):
        return None
    shutil.copyfile(TESTS / "unmatched.txt", folder / "unmatched.txt")
    log = folder / "equivalence.log"
    code, output = run(["yosys", "-q", "-l", str(log), "-s", str(TESTS / "tracker.ys")], folder / "yosys.out",
                       cwd=folder)
    text = log.read_text() if log.exists() else output
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not counts:
        return None, f"the check did not run, see {log}"
    proven, unproven = counts[-1]
    unproven_names = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold", text)
    detail = f"{proven} matches proven, {unproven} unproven"
    if unproven_names:
        detail += f" ({', '.join(sorted(set(unproven_names)))})"
    return code == 0 and "Equivalence successfully proven!" in text, detail


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    print("equivalence: arbiter lemma on the design with its observation points", flush=True)
    if prepare(BUILD / "lemma", [OBSERVE]):
        prove("push_allowed", "push_allowed.sby")
        prove("arbiter_lemma", "arbiter_lemma.sby")

    # Prove each surviving mutant equivalent at the tracker's ports
    for name, patch in EQUIVALENT:
        print(f"equivalence: {patch.name} against the design", flush=True)
        result = check_tracker(name, patch)
        if result is not None:
            report(f"{name} mutant equivalent", result[0] is True, result[1])

    # Show that the same check fails on a mutant that a bench run catches
    name, patch = CONTROL
    print(f"equivalence: {patch.name} against the design, which must differ", flush=True)
    result = check_tracker(name, patch)
    if result is not None:
        report(f"{name} mutant not proven", result[0] is False, result[1])

    print(f"equivalence: {'all proofs passed' if not failures else 'failed: ' + ', '.join(failures)}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
