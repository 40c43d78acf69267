"""Predictor unit test."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_model
import concealment as model
import generate_predictor_cases as generator

RTL = ROOT / "rtl" / "predictor.sv"
BENCH = ROOT / "tests" / "predictor" / "predictor_tb.sv"
BUILD = ROOT / "build" / "predictor" / "test"
LATENCY = 11
LANE_COUNTS = (1, 2)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}: {name}{': ' + detail if detail else ''}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def read_cases(path):
    """Return (prev, prev2, next, flags, expected) for each case line."""
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path.name} line {number}: expected 5 fields, got {len(fields)}")
        cases.append(tuple(int(field, 16) for field in fields))
    return cases


def coverage_points(case):
    """Yield the named coverage points that one case reaches."""
    prev_word, prev2_word, next_word, flags, expected = case
    yield f"flags {flags}"
    if flags >> 1 & 1:
        prev = model.split_sample(prev_word)
        prev2 = model.split_sample(prev2_word)
        shift = model.reduction_shift(prev + prev2)
        yield f"shift {shift}"
        for value in prev + prev2:
            if shift and value >> shift == 2047 and value >> (shift - 1) & 1:
                yield "rounding held at 2047"
        _, reduced, reduced2 = model.reduce_pair(prev, prev2)
        product = model.conjugate_product(reduced, reduced2)
        if product == (0, 0):
            yield "zero product"
        else:
            yield f"product length {(abs(product[0]) | abs(product[1])).bit_length()}"
            normal = model.normalize(product)
            index = (normal[0] ** 2 + normal[1] ** 2) >> 14
            yield f"table index {index}"
            scale = model.RECIPROCAL_ROOT[index]
            if any(abs((v * scale + 4096) >> 13) > model.UNIT for v in normal):
                yield "u clamped"
    for value in model.split_sample(expected):
        if value == 32767:
            yield "estimate at +full scale"
        if value == -32768:
            yield "estimate at -full scale"


def required_points():
    points = {f"flags {flags}" for flags in range(8)}
    points |= {f"shift {shift}" for shift in range(5)}
    points |= {f"product length {length}" for length in range(1, 25)}
    points |= {f"table index {index}" for index in model.RECIPROCAL_ROOT}
    points |= {"rounding held at 2047", "zero product", "u clamped",
               "estimate at +full scale", "estimate at -full scale"}
    return points


def check_cases(case_files, results):
    # Hold every expected sample to the model and measure coverage
    reached = set()
    for path in case_files:
        try:
            cases = read_cases(path)
        except ValueError as error:
            results.record(f"case file {path.name}", False, str(error))
            continue
        wrong = 0
        for case in cases:
            prev_word, prev2_word, next_word, flags, expected = case
            if expected != model.predict(prev_word, prev2_word, next_word,
                                         flags & 1, flags >> 1 & 1, flags >> 2 & 1):
                wrong += 1
            reached.update(coverage_points(case))
        results.record(f"case file {path.name} against the model", wrong == 0 and len(cases) > 0,
                       f"{len(cases)} samples, {wrong} differ")
    missing = sorted(required_points() - reached)
    results.record("case coverage", not missing,
                   f"{len(required_points()) - len(missing)} of {len(required_points())} points"
                   + (f", missing {', '.join(missing[:8])}" if missing else ""))


def run(command, log):
    # Run a tool, keeping its output in the log
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=BUILD).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases" / "predictor",
                        help="folder of case files")
    parser.add_argument("--seed", type=int, default=1, help="seed for the input gaps")
    args = parser.parse_args()
    args.cases = args.cases.resolve()
    results = Results()
    BUILD.mkdir(parents=True, exist_ok=True)

    # Check the model
    for name, passed, detail in check_model.checks():
        results.record(f"model {name}", passed, detail)

    # Check the generated table in the RTL
    text = RTL.read_text()
    results.record("RTL table matches the model", generator.render_table(text) == text)

    case_files = sorted(args.cases.glob("*.hex"))
    results.record("case files found", bool(case_files), f"{len(case_files)} in {args.cases}")
    check_cases(case_files, results)

    rng = random.Random(args.seed)
    for lanes in LANE_COUNTS:
        # Lint the RTL
        log = BUILD / f"lint_lanes{lanes}.log"
        code = run(["verilator", "--lint-only", "-Wall", f"-GLANES={lanes}", "--top-module",
                    "predictor", str(RTL)], log)
        results.record(f"lint at LANES = {lanes}", code == 0, f"log {log.relative_to(ROOT)}")

        # Build the harness
        print(f"building the harness at LANES = {lanes}", flush=True)
        objects = BUILD / f"lanes{lanes}"
        log = BUILD / f"build_lanes{lanes}.log"
        code = run(["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal",
                    f"-GLANES={lanes}", f"-GLATENCY={LATENCY}", "--top-module", "predictor_tb",
                    "-Mdir", str(objects), str(RTL), str(BENCH)], log)
        binary = objects / "Vpredictor_tb"
        if code != 0 or not binary.exists():
            results.record(f"build at LANES = {lanes}", False, f"log {log.relative_to(ROOT)}")
            continue

        # Stream each case file with random gaps
        for path in case_files:
            seed = rng.randrange(1, 1 << 31)
            log = BUILD / f"{path.stem}_lanes{lanes}.log"
            code = run([str(binary), f"+cases={path}", f"+seed={seed}", "+verbose"], log)
            lines = log.read_text().splitlines()
            verdict = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
            passed = code == 0 and len(verdict) == 1 and verdict[0].startswith("PASS:")
            for line in verdict[:-1][:5]:
                print(f"  {line}")
            results.record(f"{path.name} at LANES = {lanes}, seed {seed}", passed,
                           verdict[-1] if verdict else f"no verdict, log {log.relative_to(ROOT)}")

    print(f"{results.passed} passed, {results.failed} failed")
    print("PASS" if results.failed == 0 else "FAIL")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
