# Hand-off timing check

# Times a level's hand-off set in a session of its own and holds it to the
# final layout's timing, at each corner in each mode. openroad runs
# scripts/check_handoff.tcl twice for each corner and mode:
#
# - final: the final database, its SPEF and the committed constraints, with
#   the partition's views that the flow used, as the flow times them.
# - hand-off: the kit's Liberty and LEF, the hand-off netlist, SPEF and
#   stand-alone SDC, and each partition's hand-off Liberty and LEF, and no
#   other file of the project.
#
# The worst setup and hold slack overall must agree within the tolerance,
# and so must the worst slack of each path group (each capture clock, with
# the path delays as one group) and of the paths through each port, so that
# a port delay that the hand-off SDC lost or resolved wrongly shows even
# where it holds no worst path. A group or port that only one session
# times fails, and so does a missing hand-off file, a session that stops
# early, an unread figure, a warning that the SDC names nothing or a SPEF
# that misses a net with a driver and a load (scripts/parasitics.tcl).
# Ports that differ are reported by bus.
#
# Run from the project's root, for example:
#
#   python3 scripts/check_handoff.py chirp_merger --handoff build/handoff/chirp_merger \
#     --block chirp_lane=build/handoff/chirp_lane --odb build/chirp_merger/8_final.odb \
#     --spef 'build/chirp_merger/8_final_{corner}.spef' \
#     --final-lib 'build/chirp_merger/lane/chirp_lane_{corner}.lib' \
#     --mode func=constraints/chirp_merger_func.sdc --mode shift=constraints/chirp_merger_shift.sdc
#
# {corner} stands for slow, typical or fast. --sdc MODE=FILE times FILE in
# place of the hand-off SDC of that mode, for the check's own cases. The
# last line is PASS or FAIL, and the exit status is 1 on any FAIL.

import argparse
import os
import re
import subprocess
import sys

import parasitics

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "typical", "fast")
SIDES = {"max": "setup", "min": "hold"}
TIMEOUT_SECONDS = 1800
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?|-?INF|-?inf)"
FIGURE = re.compile(r"^figure (max|min) (\S+) " + NUMBER + r"(?: (\S+))?$")
PORT = re.compile(r"^port (max|min) (\S+) " + NUMBER + "$")
SDC_FAILURES = re.compile(r"^Error|not found|STA-03[3-6][0-9]")


def kit_dir():
    """Return the kit's platform folder."""
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def handoff_files(level, folder, modes):
    """Return the files that a level's hand-off set must hold."""
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in modes for corner in CORNERS]
    return [os.path.join(folder, name) for name in names]


def run_session(args, label, environment):
    """Run one openroad session and return its group and port figures, or raise.

    Groups are {(side, group): (slack, pin)} and ports {(side, port): slack},
    with None for a port that no constrained path runs through.
    """
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(HERE, "check_handoff.tcl")]
    log_path = os.path.join(args.logs, f"{label}.log")
    report_path = os.path.join(args.logs, f"{label}_annotation.rpt")
    try:
        run = subprocess.run(command, env=dict(os.environ, PLATFORM_DIR=kit_dir(), THREADS=str(args.threads),
                                               CHECK_ANNOTATION=report_path, **environment),
                             capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad took over {TIMEOUT_SECONDS} s")
    output = run.stdout + run.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if run.returncode != 0:
        raise RuntimeError(f"openroad ended with status {run.returncode}, see {log_path}")
    lines = output.splitlines()
    if "figures done" not in lines:
        raise RuntimeError(f"openroad stopped before its figures, see {log_path}")
    failures = [line for line in lines if SDC_FAILURES.search(line)]
    if failures:
        raise RuntimeError(f"{len(failures)} warnings in {log_path}, first: {failures[0]}")

    # Fail where the SPEF misses a net with loads
    annotations = [line.split()[1:] for line in lines if line.startswith("annotation ")]
    try:
        figures = parasitics.parse(annotations[0]) if len(annotations) == 1 else None
    except ValueError as error:
        raise RuntimeError(f"{error} in {log_path}")
    if figures is None:
        raise RuntimeError(f"{len(annotations)} parasitics annotation lines in {log_path}, one expected")
    problems = parasitics.problems(figures, report_path)
    if problems:
        raise RuntimeError("; ".join(problems))
    groups = {}
    ports = {}
    for line in lines:
        if line.startswith("figure "):
            match = FIGURE.match(line)
            if not match:
                raise RuntimeError(f"unread figure line in {log_path}: {line}")
            side, group, text, pin = match.groups()
            slack = parse_slack(text)
            if slack is None:
                raise RuntimeError(f"{SIDES[side]} {group} has no slack in {log_path}")
            key = (side, group)
            if key not in groups or slack < groups[key][0]:
                groups[key] = (slack, pin or "")
        elif line.startswith("port "):
            match = PORT.match(line)
            if not match:
                raise RuntimeError(f"unread port line in {log_path}: {line}")
            side, port, text = match.groups()
            ports[(side, port)] = parse_slack(text)
    for side in SIDES:
        if (side, "all") not in groups:
            raise RuntimeError(f"no {SIDES[side]} WNS in {log_path}")
    if not ports:
        raise RuntimeError(f"no port slacks in {log_path}")
    return groups, ports


def parse_slack(text):
    """Return a slack in ps, None for an unconstrained one."""
    value = float(text)
    return None if abs(value) >= 1e20 else value


def describe(slack):
    """Return a slack for a report line."""
    return "unconstrained" if slack is None else f"{slack:+.2f} ps"


def compare_groups(args, name, side, final, handoff):
    """Print one line for the WNS and each path group of one side, and return the failures."""
    failures = 0
    groups = sorted({group for key_side, group in list(final) + list(handoff) if key_side == side},
                    key=lambda group: (group != "all", group))
    for group in groups:
        what = "WNS" if group == "all" else group
        if (side, group) not in handoff:
            print(f"FAIL {name} {what}: no paths in the hand-off, {final[(side, group)][0]:+.2f} ps on the final layout")
            failures += 1
            continue
        if (side, group) not in final:
            print(f"FAIL {name} {what}: {handoff[(side, group)][0]:+.2f} ps in the hand-off, no paths on the final layout")
            failures += 1
            continue
        slack, pin = handoff[(side, group)]
        reference = final[(side, group)][0]
        apart = abs(slack - reference)
        verdict = "PASS" if apart <= args.tolerance else "FAIL"
        failures += verdict == "FAIL"
        at = f" at {pin}" if pin else ""
        print(f"{verdict} {name} {what}: hand-off {slack:+.2f} ps, final {reference:+.2f} ps, {apart:.2f} ps apart{at}")
    return failures


def compare_ports(args, name, side, final, handoff):
    """Print one line for the ports of one side, or one for each bus that differs, and return the failures."""
    names = sorted({port for key_side, port in list(final) + list(handoff) if key_side == side})
    differ = {}
    widest = (0.0, "")
    timed = 0
    for port in names:
        reference = final.get((side, port))
        slack = handoff.get((side, port))
        if slack is None and reference is None:
            continue
        elif slack is None or reference is None:
            gap = None
        else:
            gap = abs(slack - reference)
            timed += 1
            if gap <= args.tolerance:
                widest = max(widest, (gap, port))
                continue
        bus = re.sub(r"\[[0-9]+\]$", "[*]", port)
        differ.setdefault(bus, []).append((port, reference, slack, gap))
    for bus, items in sorted(differ.items()):
        port, reference, slack, gap = max(items, key=lambda item: float("inf") if item[3] is None else item[3])
        bits = f"{len(items)} bits differ, widest at {port}" if bus.endswith("[*]") else "differs"
        print(f"FAIL {name} port {bus}: {bits}, hand-off {describe(slack)}, final {describe(reference)}")
    if not differ:
        print(f"PASS {name} ports: {timed} ports within {args.tolerance:g} ps, widest gap {widest[0]:.2f} ps"
              + (f" at {widest[1]}" if widest[1] else ""))
    return len(differ)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="the hand-off set's top module")
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FOLDER",
                        help="a partition and its hand-off folder")
    parser.add_argument("--odb", required=True, help="the final database")
    parser.add_argument("--spef", required=True, help="the final SPEF, {corner} for the corner")
    parser.add_argument("--final-lib", action="append", default=[],
                        help="a partition's Liberty view that the flow used, {corner} for the corner")
    parser.add_argument("--mode", action="append", required=True, metavar="MODE=SDC",
                        help="a mode and its committed constraints")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC",
                        help="time this SDC in place of the hand-off's, at every corner")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--logs", default="build/handoff/check")
    args = parser.parse_args()
    modes = dict(item.split("=", 1) for item in args.mode)
    replaced = dict(item.split("=", 1) for item in args.sdc)
    blocks = dict(item.split("=", 1) for item in args.block)
    os.makedirs(args.logs, exist_ok=True)

    # Look for every file of the hand-off sets
    failures = 0
    for level, folder in [(args.level, args.handoff)] + list(blocks.items()):
        for path in handoff_files(level, folder, modes if level == args.level else []):
            if not os.path.isfile(path):
                print(f"FAIL {level} hand-off set: no {path}")
                failures += 1
    for path in [args.odb] + [value for value in modes.values()] + list(replaced.values()):
        if not os.path.isfile(path):
            print(f"FAIL {args.level}: no {path}")
            failures += 1
    if failures:
        print(f"FAIL hand-off check of {args.level}: {failures} files missing")
        return 1

    # Time each mode at each corner, from the final layout and from the hand-off set
    for mode, constraints in modes.items():
        for corner in args.corners:
            label = f"{args.level}_{mode}_{corner}"
            print(f"Timing {args.level} {mode} at the {corner} corner", flush=True)
            final_libs = [lib.format(corner=corner) for lib in args.final_lib]
            block_libs = [os.path.join(folder, f"{name}_{corner}.lib") for name, folder in blocks.items()]
            block_lefs = [os.path.join(folder, f"{name}.lef") for name, folder in blocks.items()]
            handoff_sdc = replaced.get(mode, os.path.join(args.handoff, f"{args.level}_{mode}_{corner}.sdc"))
            try:
                final, final_ports = run_session(args, f"{label}_final", {
                    "CHECK_FROM": "final", "CHECK_CORNER": corner, "CHECK_ODB": args.odb,
                    "CHECK_SPEF": args.spef.format(corner=corner), "CHECK_SDC": constraints,
                    "CHECK_BLOCK_LIBS": " ".join(final_libs)})
                handoff, handoff_ports = run_session(args, f"{label}_handoff", {
                    "CHECK_FROM": "handoff", "CHECK_CORNER": corner, "CHECK_TOP": args.level,
                    "CHECK_NETLIST": os.path.join(args.handoff, f"{args.level}.v"),
                    "CHECK_SPEF": os.path.join(args.handoff, f"{args.level}_{corner}.spef"),
                    "CHECK_SDC": handoff_sdc, "CHECK_BLOCK_LIBS": " ".join(block_libs),
                    "CHECK_BLOCK_LEFS": " ".join(block_lefs)})
            except RuntimeError as error:
                print(f"FAIL {args.level} {mode} {corner}: {error}")
                failures += 1
                continue
            for side, check in SIDES.items():
                name = f"{args.level} {mode} {corner} {check}"
                failures += compare_groups(args, name, side, final, handoff)
                failures += compare_ports(args, name, side, final_ports, handoff_ports)

    # Give the verdict
    if failures:
        print(f"FAIL hand-off check of {args.level}: {failures} figures differ or could not be read")
        return 1
    print(f"PASS hand-off check of {args.level}: every figure within {args.tolerance:g} ps of the final layout's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
