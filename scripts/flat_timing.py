# Flat timing across the hierarchy

# Times the top with its four partitions flat: both levels' netlists linked,
# each level's parasitics read (the partition's once for each instance),
# at each corner (SS, TT, FF) and in each mode. sta runs one session for
# each corner and mode with scripts/flat_timing.tcl.
#
# The top's constraints give the clocks, delays and exceptions. The
# partition's own exceptions (its synchronizers, FIFO entries, resets and
# scan ports) are applied at each instance as well, since the top's
# constraints leave those paths to the partition. An exception from or to
# a partition's pin, in either level's constraints, runs through that pin
# flat, where the pin is no start or end point. An exception that the timer
# still drops fails the run.
#
# The top's bounds that ignore clock latency count the insertion inside a
# partition that they reach, as the partition's Liberty view does. Each of
# their paths in or out of a partition gets a bound of its own, so the
# search for those paths must find all of them. It fails where an end point
# has --path-limit paths or more.
#
# Run from the project's root with the final netlists and parasitics:
#
#   python3 scripts/flat_timing.py --top-netlist build/chirp_merger/6_final.v \
#     --lane-netlist build/chirp_lane/6_final.v \
#     --top-spef SS=FILE --top-spef TT=FILE --top-spef FF=FILE \
#     --lane-spef SS=FILE --lane-spef TT=FILE --lane-spef FF=FILE
#
# Before those exist, --top-odb and --lane-odb take each level's database:
# openroad writes its netlist and parasitics estimated from placement, the
# same at every corner. Each corner and mode ends in a PASS or FAIL line
# for setup and for hold, and the exit status is 1 on any FAIL. The worst
# paths and a list of every endpoint that misses go to the reports folder.

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

import parasitics

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "TT", "FF")
TIMEOUT_SECONDS = 3600

# The top's modes: constraints, and the partition's constraints whose exceptions apply
DEFAULT_MODES = [
    "func=constraints/chirp_merger_func.sdc,constraints/chirp_lane_func.sdc",
    "shift=constraints/chirp_merger_shift.sdc,constraints/chirp_lane_shift.sdc",
]

# Warnings of an exception, or part of one, that the timer drops
UNAPPLIED = re.compile(r"is not a valid (endpoint|start point)|no valid objects specified")

# Cells without logic, which the netlists may hold and the Liberty lacks
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# Export a level's database as a netlist and estimated parasitics
EXPORT_TCL = """\
suppress_message STA 1212
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_db $::env(MEASURE_INPUT)
set block [ord::get_db_block]

# Give each port's net the port's name. A buffer that repair put at a port
# can leave that name on the inner net, and the netlist then joins the two
# nets by an assign, a loop through the buffer once read back.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set inner [$block findNet $name]
  if {$inner ne "NULL"} {
    set free ${name}_inner
    while {[$block findNet $free] ne "NULL"} {
      append free _
    }
    $inner rename $free
    puts "renamed the inner net $name to $free"
  }
  $net rename $name
}
write_verilog $::env(MEASURE_NETLIST)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
"""


def kit_dir():
    """Return the kit's platform folder."""
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_libs(corner, vts):
    """Return the kit's Liberty files at one corner, and the RAM's single view."""
    lib_dir = os.path.join(kit_dir(), "lib", "NLDM")
    files = []
    for vt in vts.split():
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz"))
        files.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    return files + [os.path.join(lib_dir, "fakeram_256x64.lib")]


def export_level(name, database, work, log):
    """Write a level's netlist and estimated parasitics from its database, and return both paths."""
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{name}.v")
    spef = os.path.join(work, f"{name}_estimated.spef")
    script = os.path.join(work, "export.tcl")
    with open(script, "w") as output:
        output.write(EXPORT_TCL)
    environment = dict(os.environ, PLATFORM_DIR=kit_dir(), MEASURE_INPUT=database, MEASURE_NETLIST=netlist,
                       MEASURE_SPEF=spef, MEASURE_LIBS=" ".join(kit_libs("TT", "LVT RVT SLVT")))
    log(f"writing {name}'s netlist and estimated parasitics from {database}")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                         env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    with open(os.path.join(work, f"{name}_export.log"), "w") as output:
        output.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(spef):
        raise RuntimeError(f"openroad could not export {database} (exit {run.returncode}), "
                           f"see {os.path.join(work, name + '_export.log')}")
    return netlist, spef


def corner_files(items, option):
    """Read CORNER=FILE items, or one FILE for every corner, into a dictionary."""
    files = {}
    for item in items:
        corner, equals, path = item.partition("=")
        if not equals:
            files.update({corner_name: item for corner_name in CORNERS})
        elif corner in CORNERS and path:
            files[corner] = path
        else:
            raise ValueError(f"--{option} {item} names no corner of {' '.join(CORNERS)}")
    missing = [corner for corner in CORNERS if corner not in files]
    if missing:
        raise ValueError(f"--{option} has no file for {' '.join(missing)}")
    return files


def prepare_levels(args, log, names=("top", "lane")):
    """Return the levels' netlists and parasitics by corner, exporting databases as needed."""
    levels = {}
    for level in names:
        database = getattr(args, f"{level}_odb")
        if database:
            if not os.path.isfile(database):
                raise ValueError(f"{database} is missing")
            netlist, spef = export_level(level, database, args.work, log)
            levels[level] = (netlist, {corner: spef for corner in CORNERS})
            log(f"{level}: parasitics estimated from placement, the same at every corner")
        else:
            netlist = getattr(args, f"{level}_netlist")
            if not netlist:
                raise ValueError(f"give --{level}-netlist with --{level}-spef, or --{level}-odb")
            levels[level] = (netlist, corner_files(getattr(args, f"{level}_spef"), f"{level}-spef"))
    paths = [levels[level][0] for level in levels] + [path for level in levels for path in levels[level][1].values()]
    missing = sorted({path for path in paths if not os.path.isfile(path)})
    if missing:
        raise ValueError(", ".join(f"{path} is missing" for path in missing))
    return levels


def read_session(output, log_path):
    """Read a session's DATA lines and the timer's warnings, and return the facts, or raise."""
    facts = {"exceptions": {}, "references": {}, "path_limits": [], "warnings": collections.Counter(), "examples": {},
             "black_boxes": set()}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue

        # Collect the timer's warnings and black boxes
        warning = re.match(r"^Warning (\d+): (.*)$", line)
        if warning:
            black_box = re.search(r"module (\S+) not found\. Creating black box", line)
            if black_box:
                facts["black_boxes"].add(black_box.group(1))
            else:
                facts["warnings"][warning.group(1)] += 1
                facts["examples"].setdefault(warning.group(1), warning.group(2))
            continue
        if re.match(r"^Error", line):
            raise RuntimeError(f"{line}, see {log_path}")
        if words[0] != "DATA":
            continue
        try:
            kind = words[1]
            if kind == "partitions":
                facts["partitions"] = words[3:]
                if int(words[2]) != len(facts["partitions"]):
                    raise ValueError
            elif kind == "instances" and len(words) == 3:
                facts["instances"] = int(words[2])
            elif kind == "exceptions" and len(words) == 4:
                facts["exceptions"][words[2]] = int(words[3])
            elif kind == "annotation" and len(words) >= 5:
                facts["annotation"] = parasitics.parse(words[2:])
            elif kind in ("setup", "hold") and len(words) == 4:
                facts[kind] = (float(words[2]), float(words[3]))
            elif kind in ("worst_setup", "worst_hold") and len(words) == 4:
                facts[kind] = (float(words[2]), words[3])
            elif kind in ("pin_bounds", "pin_exceptions") and len(words) == 3:
                facts[kind] = int(words[2])
            elif kind == "path_limit" and len(words) == 4:
                facts["path_limits"].append((int(words[2]), words[3]))
            elif kind == "reference" and len(words) == 4:
                facts["references"][words[2]] = words[3]
            elif kind == "loops" and len(words) == 3:
                facts["loops"] = int(words[2])
            elif kind == "done" and len(words) == 2:
                facts["done"] = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RuntimeError(f"unparsed line: {line}")
    for key in ("partitions", "instances", "pin_exceptions", "pin_bounds", "loops", "annotation", "setup", "hold",
                "done"):
        if key not in facts:
            raise RuntimeError(f"the report has no '{key}' line, see {log_path}")
    return facts


def run_session(args, levels, corner, mode, sdc, exceptions):
    """Run sta at one corner and mode and return its facts, or raise."""
    name = f"{corner}_{mode}"
    environment = dict(os.environ, PLATFORM_DIR=kit_dir(), MEASURE_CORNER=corner, MEASURE_VTS=args.vts,
                       MEASURE_LIBS=os.path.join(kit_dir(), "lib", "NLDM", "fakeram_256x64.lib"),
                       MEASURE_NETLISTS=f"{levels['lane'][0]} {levels['top'][0]}",
                       MEASURE_TOP=args.top, MEASURE_PARTITION=args.partition,
                       MEASURE_TOP_SPEF=levels["top"][1][corner], MEASURE_LANE_SPEF=levels["lane"][1][corner],
                       MEASURE_SDC=sdc, MEASURE_EXCEPTIONS=exceptions, MEASURE_PATH_LIMIT=str(args.path_limit),
                       MEASURE_REPORTS=os.path.join(args.reports, name))
    log_path = os.path.join(args.reports, f"{name}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "flat_timing.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"sta took over {TIMEOUT_SECONDS} s")
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("Error")]
        reason = f": {errors[0]}" if errors else ""
        raise RuntimeError(f"sta exited with {run.returncode}{reason}, see {log_path}")
    return read_session(run.stdout + run.stderr, log_path)


def judge(args, corner, mode, facts):
    """Return the session's result lines and notes."""
    target = f"flat {mode} {corner}"
    problems = []

    # Fail on a missing partition, a black box, missing parasitics or an unmatched exception
    if len(facts["partitions"]) != args.partitions:
        problems.append(f"{len(facts['partitions'])} instances of {args.partition}, {args.partitions} expected")
    logic_boxes = sorted(box for box in facts["black_boxes"] if not PHYSICAL_CELLS.match(box))
    if logic_boxes:
        problems.append(f"no model for {', '.join(logic_boxes[:5])}")
    if facts["loops"]:
        problems.append(f"{facts['loops']} combinational loops, such as a netlist's assign joining two nets; "
                        "see the check_setup report")
    problems += parasitics.problems(facts["annotation"], os.path.join(args.reports, f"{corner}_{mode}_annotation.rpt"))
    unmatched = [number for number, example in facts["examples"].items() if "not found" in example]
    if unmatched:
        problems.append("the constraints name objects that the netlists lack, such as "
                        + facts["examples"][unmatched[0]])
    unapplied = [number for number, example in facts["examples"].items() if UNAPPLIED.search(example)]
    if unapplied:
        problems.append("an exception does not apply flat, such as " + facts["examples"][unapplied[0]])
    for limit, end in facts["path_limits"]:
        where = "in all" if end == "all" else f"at {end}"
        problems.append(f"a bound that ignores clock latency has {limit} paths or more {where}, the search's limit, "
                        "so some may lack their partition's insertion")
    if args.exceptions_needed.get(mode) and sorted(facts["exceptions"]) != sorted(facts["partitions"]):
        problems.append("the partition's exceptions were not applied at every instance")
    if problems:
        return [("FAIL", f"{target}: {problem}") for problem in problems], []

    # Judge setup and hold
    lines = []
    for check in ("setup", "hold"):
        wns, tns = facts[check]
        worst = facts.get(f"worst_{check}")
        endpoint = f", worst at {worst[1]}" if worst and wns < 0 else ""
        lines.append(("PASS" if wns >= 0 else "FAIL",
                      f"{target} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps{endpoint}"))
    notes = [f"{target}: {count} warnings {number} such as: {facts['examples'][number]}"
             for number, count in sorted(facts["warnings"].items())]
    notes += [f"{target}: port budgets count from {clock} at {pin}" for clock, pin in sorted(facts["references"].items())]
    if facts["pin_exceptions"]:
        notes.append(f"{target}: {facts['pin_exceptions']} of the top's exceptions run through a partition's pins")
    if facts["pin_bounds"]:
        notes.append(f"{target}: {facts['pin_bounds']} paths of the top's bounds that ignore clock latency "
                     "count the insertion inside their partition")
    return lines, notes


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions")
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--lane-netlist", help="the partition's final netlist")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the top's parasitics at a corner (or one FILE for all)")
    parser.add_argument("--lane-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the partition's parasitics at a corner (or one FILE for all)")
    parser.add_argument("--top-odb", help="the top's database, in place of its netlist and parasitics")
    parser.add_argument("--lane-odb", help="the partition's database, in place of its netlist and parasitics")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=TOP_SDC[,PARTITION_SDC]",
                        help="a mode's constraints, and the partition's whose exceptions apply at each instance")
    parser.add_argument("--top", default="chirp_merger", help="the top module")
    parser.add_argument("--partition", default="chirp_lane", help="the partition's module")
    parser.add_argument("--partitions", type=int, default=4, help="instances of the partition expected")
    parser.add_argument("--vts", default="LVT RVT SLVT", help="the kit's threshold voltages to read")
    parser.add_argument("--reports", default="build/measure/flat_timing", help="folder for reports and logs")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--path-limit", type=int, default=1024,
                        help="paths to one end point that a bound's search may find before it fails")
    args = parser.parse_args()
    args.work = os.path.join(args.reports, "levels")

    def log(message):
        print(f"flat_timing: {message}", flush=True)

    # Find the modes and the inputs, and fail on any that is missing
    modes = {}
    args.exceptions_needed = {}
    try:
        for item in args.mode or DEFAULT_MODES:
            name, equals, files = item.partition("=")
            sdc, _, exceptions = files.partition(",")
            if not equals or not sdc:
                raise ValueError(f"--mode {item} gives no constraints")
            modes[name] = (sdc, exceptions)
            args.exceptions_needed[name] = bool(exceptions)
            for path in (sdc, exceptions):
                if path and not os.path.isfile(path):
                    raise ValueError(f"{path} is missing")
        os.makedirs(args.reports, exist_ok=True)
        levels = prepare_levels(args, log)
    except (ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL flat timing: {error}")
        return 1
    log(f"top {levels['top'][0]}, partition {levels['lane'][0]}, modes {' '.join(modes)}")

    # Time each corner in each mode
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, levels, corner, mode, *modes[mode]): (corner, mode)
                   for corner in CORNERS for mode in modes}
        for future in concurrent.futures.as_completed(futures):
            corner, mode = futures[future]
            try:
                facts = future.result()
                results[corner, mode] = judge(args, corner, mode, facts)
                log(f"{corner} {mode}: {facts['instances']} instances, setup WNS {facts['setup'][0]:.1f} ps, "
                    f"hold WNS {facts['hold'][0]:.1f} ps")
            except RuntimeError as error:
                results[corner, mode] = ([("FAIL", f"flat {mode} {corner}: {error}")], [])
                log(f"{corner} {mode}: {error}")

    # Print the notes, then one line for each check
    for corner in CORNERS:
        for mode in modes:
            for note in results[corner, mode][1]:
                print(f"note: {note}")
    verdicts = []
    for corner in CORNERS:
        for mode in modes:
            for verdict, line in results[corner, mode][0]:
                print(f"{verdict} {line}")
                verdicts.append(verdict)
    print(f"flat_timing: worst paths in {args.reports}/CORNER_MODE_setup.rpt and _hold.rpt, "
          "every missed endpoint in CORNER_MODE_missed.txt")
    return 1 if "FAIL" in verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
