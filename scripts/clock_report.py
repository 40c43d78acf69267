# Clock skew and insertion

# Holds the clock trees to their targets at each corner (SS, TT, FF):
#
#   clk_core   skew 100 ps and insertion 600 ps across the hierarchy, from
#              the top's port through its tree into each partition's tree
#   rx_clk     skew 80 ps and insertion 350 ps inside each partition, from
#              its rx_clk pin
#   pins       clk_core 100 to 255 ps after rx_clk at each partition's pins,
#              the offset that the partition's shift constraints assume
#
# Insertion is the largest latency at a sink and skew the largest less the
# smallest. A sink is the clock pin of a flop, a latch or a RAM. Clock gates
# belong to the tree. Latency is the latest arrival of the edge that
# launches data at the sink, less the source edge's time, with the
# parasitics read and without the constraints' derates. sta links both
# levels' netlists flat for each corner with scripts/clock_report.tcl.
#
# Run from the project's root with the netlists and parasitics of both
# levels, as for scripts/flat_timing.py, or with their databases:
#
#   python3 scripts/clock_report.py --top-odb build/chirp_merger/6_cts.odb \
#     --lane-odb build/chirp_lane/6_cts.odb
#
# With --lane-only the partition stands alone: rx_clk is judged from its
# port, and clk_core's figures inside the partition are printed as notes,
# since its target needs the top. Each corner's sinks of clk_core are listed
# with their latency in REPORTS/CORNER_clk_core_sinks.txt, and the notes give
# their range in each level, registers and memories apart. The last lines
# give PASS or FAIL for each target and corner, and the exit status is 1 on
# any FAIL. A corner fails without judging its clocks where a net with a
# driver and a load has no or partial parasitics (scripts/parasitics.tcl).
#
# A pin's arrival is that of the rising edge at the driver of the top's net
# to the pin. In the functional constraints every clock port has its edge at
# 0 and no source latency, as the tester clock has at every port in shift
# mode, so the offset between a partition's pins is that of shift mode. The
# notes also give each part of the clk_core skew budget across the
# hierarchy beside its budget: each level's registers either side of their
# mean (a partition's about its own mean), where the RAMs lie against their
# level's registers, the spread of the partitions' clk_core pins, and the
# partitions' register mean against the top's.

import argparse
import concurrent.futures
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402
import parasitics  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = flat_timing.CORNERS
TIMEOUT_SECONDS = 3600

# Targets in ps: skew, insertion
DESIGN_CLOCKS = {"clk_core": (100.0, 600.0)}
PARTITION_CLOCKS = {"rx_clk": (80.0, 350.0)}

# Clock pins of the partition whose trees are printed from each instance's pin
PARTITION_PINS = ("clk_core", "rx_clk")

# Arrival at the partition's clk_core pin after that at its rx_clk pin, in ps
PIN_OFFSET = ("clk_core", "rx_clk", 100.0, 255.0)

# Skew budget of clk_core by corner, in ps: each level's registers either
# side of their mean, the partitions' pin spread, and their register mean
# against the top's
SKEW_BUDGET = {"SS": (22.5, 10.0, 10.0), "TT": (20.0, 8.0, 8.0), "FF": (17.5, 6.0, 6.0)}


def run_corner(args, levels, corner):
    """Run sta at one corner and return the clocks' figures, or raise."""
    alone = args.lane_only
    environment = dict(os.environ, PLATFORM_DIR=flat_timing.kit_dir(), MEASURE_CORNER=corner, MEASURE_VTS=args.vts,
                       MEASURE_LIBS=os.path.join(flat_timing.kit_dir(), "lib", "NLDM", "fakeram_256x64.lib"),
                       MEASURE_NETLISTS=levels["lane"][0] if alone else f"{levels['lane'][0]} {levels['top'][0]}",
                       MEASURE_TOP=args.partition if alone else args.top,
                       MEASURE_PARTITION="" if alone else args.partition,
                       MEASURE_TOP_SPEF=levels["lane" if alone else "top"][1][corner],
                       MEASURE_LANE_SPEF=levels["lane"][1][corner],
                       MEASURE_SDC=args.lane_sdc if alone else args.top_sdc,
                       MEASURE_CLOCKS=" ".join(DESIGN_CLOCKS), MEASURE_PIN_CLOCKS=" ".join(PARTITION_PINS),
                       MEASURE_REPORTS=os.path.join(args.reports, corner))
    log_path = os.path.join(args.reports, f"{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "clock_report.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"sta took over {TIMEOUT_SECONDS} s")
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"sta exited with {run.returncode}, see {log_path}")

    # Read the DATA lines, and fail the corner on any that does not parse
    facts = {"clocks": {}, "pin_clocks": {}, "pin_arrivals": {}}
    for line in run.stdout.splitlines():
        words = line.split()
        if line.startswith("Error"):
            raise RuntimeError(f"{line}, see {log_path}")
        if not words or words[0] != "DATA":
            continue
        try:
            if words[1] == "partitions":
                facts["partitions"] = words[3:]
                if int(words[2]) != len(facts["partitions"]):
                    raise ValueError
            elif words[1] == "clock" and len(words) == 5 and words[4] == "0":
                facts["clocks"][words[2]] = {"clock": words[3], "sinks": 0}
            elif words[1] == "clock" and len(words) == 10:
                facts["clocks"][words[2]] = {"clock": words[3], "sinks": int(words[4]), "other": int(words[5]),
                                             "earliest": (float(words[6]), words[7]),
                                             "latest": (float(words[8]), words[9])}
            elif words[1] == "pin_clocks" and len(words) == 4:
                facts["pin_clocks"][words[2]] = int(words[3])
            elif words[1] == "pin_arrival" and len(words) == 5:
                facts["pin_arrivals"][words[2]] = (words[3], None if words[4] == "none" else float(words[4]))
            elif words[1] == "loops" and len(words) == 3:
                facts["loops"] = int(words[2])
            elif words[1] == "annotation" and len(words) >= 5:
                facts["annotation"] = parasitics.parse(words[2:])
            elif words[1] == "done" and len(words) == 2:
                facts["done"] = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RuntimeError(f"unparsed line: {line}")
    if any(key not in facts for key in ("done", "partitions", "loops", "annotation")):
        raise RuntimeError(f"the report ended early, see {log_path}")
    return facts


def judge_clock(target, figures, limits):
    """Return a result line for one clock tree against its skew and insertion limits."""
    skew_limit, insertion_limit = limits
    if not figures or figures["sinks"] == 0:
        return [("FAIL", f"{target}: no sinks found")]
    skew = figures["latest"][0] - figures["earliest"][0]
    insertion = figures["latest"][0]
    detail = (f"{figures['sinks']} sinks, earliest {figures['earliest'][0]:.1f} ps at {figures['earliest'][1]}, "
              f"latest at {figures['latest'][1]}")
    return [("PASS" if skew <= skew_limit else "FAIL", f"{target} skew: {skew:.1f} ps, limit {skew_limit:g} ps"),
            ("PASS" if insertion <= insertion_limit else "FAIL",
             f"{target} insertion: {insertion:.1f} ps, limit {insertion_limit:g} ps ({detail})")]


def read_sinks(args, corner, clock, partitions):
    """Return a clock's sink latencies by level and kind, each a list of (latency, pin), from its sink list."""
    path = os.path.join(args.reports, f"{corner}_{clock}_sinks.txt")
    groups = {}
    try:
        with open(path) as sinks:
            for line in sinks:
                latency, kind, pin = line.split()
                if kind not in ("register", "memory"):
                    raise ValueError(f"unknown kind of sink {kind}")
                scope = pin.split("/")[0]
                level = scope if scope in partitions else "top"
                groups.setdefault((level, kind), []).append((float(latency), pin))
    except (OSError, ValueError) as error:
        raise RuntimeError(f"sink list {path}: {error}")
    return groups


def group_notes(corner, clock, groups):
    """Return notes of a clock's latency range in each level and kind of sink."""
    plural = {"register": "registers", "memory": "memories"}
    notes = []
    for (level, kind), sinks in sorted(groups.items()):
        values = [latency for latency, _ in sinks]
        notes.append(f"{clock} {corner} {level} {plural[kind]}: {min(values):.1f} to {max(values):.1f} ps "
                     f"over {len(values)}")
    return notes


def judge_pin_offsets(corner, facts):
    """Return a result line for each partition: its clk_core pin's arrival after its rx_clk pin's."""
    late_pin, early_pin, least, most = PIN_OFFSET
    lines = []
    for scope in facts["partitions"]:
        label = f"{scope} {corner} {late_pin} after {early_pin} at the pins"
        arrivals = {}
        for pin in (late_pin, early_pin):
            clock, arrival = facts["pin_arrivals"].get(f"{scope}/{pin}", (None, None))
            if arrival is None:
                lines.append(("FAIL", f"{label}: no arrival at {scope}/{pin}, which needs one clock and one driver"))
                break
            if (clock == late_pin) != (pin == late_pin):
                lines.append(("FAIL", f"{label}: {clock} reaches {scope}/{pin}"))
                break
            arrivals[pin] = (clock, arrival)
        else:
            offset = arrivals[late_pin][1] - arrivals[early_pin][1]
            verdict = "PASS" if least <= offset <= most else "FAIL"
            lines.append((verdict, f"{label}: {offset:.1f} ps, limits {least:g} to {most:g} ps "
                          f"({arrivals[late_pin][0]} at {arrivals[late_pin][1]:.1f} ps, "
                          f"{arrivals[early_pin][0]} at {arrivals[early_pin][1]:.1f} ps)"))
    return lines


def mean(values):
    """Return the mean of a list of numbers."""
    return sum(values) / len(values)


def budget_notes(corner, clock, facts, groups):
    """Return notes of the parts of a clock's skew budget across the hierarchy."""
    excursion_budget, spread_budget, offset_budget = SKEW_BUDGET[corner]
    notes = []
    prefix = f"{clock} {corner} budget"

    # Note the spread of the partitions' pin arrivals
    arrivals = sorted((facts["pin_arrivals"][f"{scope}/{clock}"][1], scope) for scope in facts["partitions"]
                      if facts["pin_arrivals"].get(f"{scope}/{clock}", (None, None))[1] is not None)
    if len(arrivals) == len(facts["partitions"]) and arrivals:
        notes.append(f"{prefix}, partitions' pins: spread {arrivals[-1][0] - arrivals[0][0]:.1f} ps, from "
                     f"{arrivals[0][0]:.1f} ps at {arrivals[0][1]} to {arrivals[-1][0]:.1f} ps at {arrivals[-1][1]} "
                     f"(budget {spread_budget:g} ps)")
    else:
        notes.append(f"{prefix}, partitions' pins: no spread, {len(arrivals)} of "
                     f"{len(facts['partitions'])} pins have an arrival")

    # Note each level's registers either side of their mean, each partition about its own
    means = {}
    for level in ["top"] + facts["partitions"]:
        values = [latency for latency, _ in groups.get((level, "register"), [])]
        if values:
            means[level] = (mean(values), min(values), max(values))
    if "top" in means:
        center, earliest, latest = means["top"]
        notes.append(f"{prefix}, top registers: {center - earliest:.1f} ps before and {latest - center:.1f} ps after "
                     f"their mean of {center:.1f} ps (budget {excursion_budget:g} ps either side)")
    else:
        notes.append(f"{prefix}, top registers: none")
    inner = [level for level in facts["partitions"] if level in means]
    if inner:
        before = max(inner, key=lambda level: means[level][0] - means[level][1])
        after = max(inner, key=lambda level: means[level][2] - means[level][0])
        notes.append(f"{prefix}, partition registers: up to {means[before][0] - means[before][1]:.1f} ps before "
                     f"their instance's mean at {before} and {means[after][2] - means[after][0]:.1f} ps after "
                     f"at {after} (budget {excursion_budget:g} ps either side)")
    else:
        notes.append(f"{prefix}, partition registers: none")

    # Note where the memories lie against their level's registers
    for level in ["top"] + facts["partitions"]:
        memories = groups.get((level, "memory"), [])
        if not memories:
            continue
        if level not in means:
            notes.append(f"{prefix}, {level} memories: {len(memories)} with no registers to lie against")
            continue
        _, earliest, latest = means[level]
        early = [(earliest - latency, pin) for latency, pin in memories if latency < earliest]
        late = [(latency - latest, pin) for latency, pin in memories if latency > latest]
        spread = f"their registers' spread of {earliest:.1f} to {latest:.1f} ps"
        if not early and not late:
            notes.append(f"{prefix}, {level} memories: all {len(memories)} inside {spread}")
            continue
        outside = [f"{len(side)} {word} by up to {max(side)[0]:.1f} ps at {max(side)[1]}"
                   for side, word in ((early, "before"), (late, "after")) if side]
        notes.append(f"{prefix}, {level} memories: {len(early) + len(late)} of {len(memories)} outside {spread}, "
                     f"{' and '.join(outside)}")

    # Note the partitions' register mean against the top's
    inner_values = [latency for level in facts["partitions"] for latency, _ in groups.get((level, "register"), [])]
    if "top" in means and inner_values:
        offset = mean(inner_values) - means["top"][0]
        notes.append(f"{prefix}, partitions' register mean against the top's: {offset:+.1f} ps, "
                     f"{mean(inner_values):.1f} against {means['top'][0]:.1f} ps (budget {offset_budget:g} ps)")
    return notes


def judge(args, corner, facts):
    """Return the corner's result lines and notes."""
    lines = []
    notes = []
    scopes = facts["partitions"] or [""]
    if facts["loops"]:
        lines.append(("FAIL", f"{corner}: {facts['loops']} combinational loops, such as a netlist's assign "
                      f"joining two nets; see {args.reports}/{corner}_loops.rpt"))
    if not args.lane_only and len(facts["partitions"]) != args.partitions:
        lines.append(("FAIL", f"{corner}: {len(facts['partitions'])} instances of {args.partition}, "
                      f"{args.partitions} expected"))

    # Judge no clock on parasitics that miss a loaded net
    missed = parasitics.problems(facts["annotation"], os.path.join(args.reports, f"{corner}_annotation.rpt"))
    if missed:
        return lines + [("FAIL", f"{corner}: {problem}") for problem in missed], notes

    # Note sinks where another clock arrives latest, which are left out
    for name, figures in sorted(facts["clocks"].items()):
        if figures.get("other"):
            notes.append(f"{name} {corner}: {figures['other']} sinks of {figures['clock']} left out, "
                         "where another clock arrives latest")

    # Judge the design's clocks, or note them for a partition alone
    for clock, limits in DESIGN_CLOCKS.items():
        figures = facts["clocks"].get("all")
        if figures and figures["clock"] != clock:
            figures = None
        if args.lane_only:
            if figures and figures["sinks"]:
                notes.append(f"{clock} {corner} inside the partition alone: skew "
                             f"{figures['latest'][0] - figures['earliest'][0]:.1f} ps, insertion "
                             f"{figures['latest'][0]:.1f} ps over {figures['sinks']} sinks")
        else:
            lines += judge_clock(f"{clock} {corner}", figures, limits)
            groups = read_sinks(args, corner, clock, facts["partitions"])
            notes += group_notes(corner, clock, groups)
            notes += budget_notes(corner, clock, facts, groups)

    # Judge the offset between each partition's clock pins
    if not args.lane_only:
        lines += judge_pin_offsets(corner, facts)

    # Judge each partition's clocks from its pins, and note the others
    for scope in scopes:
        for pin in PARTITION_PINS:
            name = f"{scope}/{pin}" if scope else pin
            figures = facts["clocks"].get(name)
            if pin in PARTITION_CLOCKS:
                if name in facts["pin_clocks"]:
                    lines.append(("FAIL", f"{name} {corner}: {facts['pin_clocks'][name]} clocks reach the pin, "
                                  "one expected"))
                else:
                    clock = figures["clock"] if figures else "no clock"
                    label = name if clock == pin else f"{name} ({clock})"
                    lines += judge_clock(f"{label} {corner}", figures, PARTITION_CLOCKS[pin])
            elif scope:
                if not figures or not figures["sinks"]:
                    lines.append(("FAIL", f"{name} {corner}: no sinks of {pin} inside the partition"))
                else:
                    notes.append(f"{name} {corner} from the pin: skew "
                                 f"{figures['latest'][0] - figures['earliest'][0]:.1f} ps, insertion "
                                 f"{figures['latest'][0]:.1f} ps over {figures['sinks']} sinks")
    return lines, notes


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion at each corner")
    parser.add_argument("--top-netlist", help="the top's netlist")
    parser.add_argument("--lane-netlist", help="the partition's netlist")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the top's parasitics at a corner (or one FILE for all)")
    parser.add_argument("--lane-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the partition's parasitics at a corner (or one FILE for all)")
    parser.add_argument("--top-odb", help="the top's database, in place of its netlist and parasitics")
    parser.add_argument("--lane-odb", help="the partition's database, in place of its netlist and parasitics")
    parser.add_argument("--lane-only", action="store_true", help="measure the partition alone")
    parser.add_argument("--top-sdc", default="constraints/chirp_merger_func.sdc", help="the top's constraints")
    parser.add_argument("--lane-sdc", default="constraints/chirp_lane_func.sdc", help="the partition's constraints")
    parser.add_argument("--top", default="chirp_merger", help="the top module")
    parser.add_argument("--partition", default="chirp_lane", help="the partition's module")
    parser.add_argument("--partitions", type=int, default=4, help="instances of the partition expected")
    parser.add_argument("--vts", default="LVT RVT SLVT", help="the kit's threshold voltages to read")
    parser.add_argument("--reports", default="build/measure/clock_report", help="folder for logs")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    args = parser.parse_args()
    args.work = os.path.join(args.reports, "levels")

    def log(message):
        print(f"clock_report: {message}", flush=True)

    # Find the inputs, and fail on any that is missing
    try:
        sdc = args.lane_sdc if args.lane_only else args.top_sdc
        if not os.path.isfile(sdc):
            raise ValueError(f"{sdc} is missing")
        if args.lane_only:
            args.top_odb = None
            args.top_netlist = None
        os.makedirs(args.reports, exist_ok=True)
        levels = flat_timing.prepare_levels(args, log, ("lane",) if args.lane_only else ("top", "lane"))
    except (ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL clock report: {error}")
        return 1
    log("partition alone" if args.lane_only else f"top {levels['top'][0]} with partition {levels['lane'][0]}")

    # Measure each corner
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_corner, args, levels, corner): corner for corner in CORNERS}
        for future in concurrent.futures.as_completed(futures):
            corner = futures[future]
            try:
                results[corner] = judge(args, corner, future.result())
                log(f"{corner} measured")
            except RuntimeError as error:
                results[corner] = ([("FAIL", f"clock report {corner}: {error}")], [])
                log(f"{corner}: {error}")

    # Print the notes, then one line for each target
    for corner in CORNERS:
        for note in results[corner][1]:
            print(f"note: {note}")
    verdicts = []
    for corner in CORNERS:
        for verdict, line in results[corner][0]:
            print(f"{verdict} {line}")
            verdicts.append(verdict)
    return 1 if "FAIL" in verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
