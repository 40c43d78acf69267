# Hold buffer share of cell area

# Holds one level's hold buffers to a share of its standard-cell area, at
# each corner (SS, TT and FF). openroad reads the level once for each corner
# and mode with scripts/hold_buffers.tcl.
#
# What is counted:
# - Hold buffers are the cells that repair_timing -hold inserted. OpenROAD
#   names each hold<number> inside the module where it sits (such as
#   u_tracker/u_sender/hold1330), and only those names count. A register
#   that the RTL calls hold[0] does not.
# - Cell area is the area of the level's standard cells. Taps, fillers and
#   decaps are left out, and so are macros and hardened partitions, which
#   count at their own level.
# - Inserted: all hold buffers. One netlist serves every corner, so this
#   share is the same at each, and it is what each corner is judged on.
# - Needed at a corner: the hold buffers that the corner's hold slack cannot
#   spare, in either mode. Hold buffers that drive one another form a group.
#   Taking a buffer out shortens its paths by its delay, so a group can lose
#   buffers, smallest delay first, while their delays add up to no more than
#   the group's worst hold slack at that corner. The rest are needed. This
#   counts every removed delay against every path of the group, so it may
#   count a few buffers too many, never too few.
#
# Run from the project's root, for example:
#
#   python3 scripts/hold_buffers.py chirp_lane build/chirp_lane/6_cts.odb --limit 8 \
#     --vts "LVT SLVT" --sdc constraints/chirp_lane_func.sdc --sdc constraints/chirp_lane_shift.sdc
#
# The top needs its partition's Liberty view at each corner (--lib SS=FILE).
# Without --spef the parasitics are estimated from placement. With it, a
# corner fails where they miss a net with a driver and a load
# (scripts/parasitics.tcl). The last lines give PASS or FAIL for each
# corner, and the exit status is 1 on any FAIL.
# --json writes each corner's figures and its worst hold slack in each mode,
# which scripts/hold_tables.py puts in a table.

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

import parasitics as annotation

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "TT", "FF")
TIMEOUT_SECONDS = 1800


def kit_dir():
    """Return the kit's platform folder."""
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_lefs():
    """Return the kit's technology, cell and RAM LEFs, for a DEF input."""
    lef_dir = os.path.join(kit_dir(), "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("SL", "L", "R", "SRAM")]
    return [os.path.join(lef_dir, name) for name in names + ["fakeram_256x64.lef"]]


def parse_number(text):
    """Return a slack or delay in ps as a float, None for an unconstrained one."""
    if text in ("none", "INF", "-INF", "inf", "-inf"):
        return None
    value = float(text)
    return None if abs(value) >= 1e20 else value


def time_corner(args, corner, sdc, libs):
    """Run openroad at one corner and mode and return (buffers, cell area, parasitics, worst hold), or raise."""
    environment = dict(os.environ, PLATFORM_DIR=kit_dir(), MEASURE_INPUT=args.database,
                       MEASURE_LEFS=" ".join(kit_lefs()), MEASURE_CORNER=corner, MEASURE_VTS=args.vts,
                       MEASURE_LIBS=" ".join(libs), MEASURE_SDC=sdc, MEASURE_SPEF=args.spef.get(corner, ""))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(HERE, "hold_buffers.tcl")]
    mode = os.path.basename(sdc)
    log_path = os.path.join(args.logs, f"{args.level}_{corner}_{os.path.splitext(mode)[0]}.log")
    report_path = os.path.splitext(log_path)[0] + "_annotation.rpt"
    environment["MEASURE_ANNOTATION"] = report_path
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad took over {TIMEOUT_SECONDS} s at {corner} with {mode}")
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"openroad exited with {run.returncode} at {corner} with {mode}, see {log_path}")

    # Read the DATA lines, and fail the run on any that does not parse
    buffers = {}
    cell_area = None
    parasitics = None
    worst_hold = None
    figures = None
    done = False
    for line in run.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "DATA":
            continue
        try:
            if words[1] == "cell_area" and len(words) == 3:
                cell_area = float(words[2])
            elif words[1] == "worst_hold_slack" and len(words) == 3:
                worst_hold = float(words[2]) * 1e12
            elif words[1] == "parasitics" and len(words) == 3:
                parasitics = words[2]
            elif words[1] == "annotation" and len(words) >= 5:
                figures = annotation.parse(words[2:])
            elif words[1] == "hold" and len(words) == 8:
                name, master, area, delay, slack, driver = words[2:]
                buffers[name] = {"master": master, "area": float(area), "delay": parse_number(delay),
                                 "slack": parse_number(slack), "driver": None if driver == "-" else driver}
            elif words[1] == "done" and len(words) == 2:
                done = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RuntimeError(f"unparsed line at {corner} with {mode}: {line}")
    if not done or cell_area is None or parasitics is None or worst_hold is None \
            or (parasitics == "spef") != (figures is not None):
        raise RuntimeError(f"openroad's report ended early at {corner} with {mode}, see {log_path}")

    # Fail where the parasitics read miss a net with loads
    problems = annotation.problems(figures, report_path) if figures else []
    if problems:
        raise RuntimeError(f"at {corner} with {mode}, " + "; ".join(problems))
    return buffers, cell_area, parasitics, worst_hold


def mode_name(sdc):
    """Return a mode's name from its constraints' file name, such as func for chirp_lane_func.sdc."""
    return os.path.splitext(os.path.basename(sdc))[0].rsplit("_", 1)[-1]


def needed_buffers(buffers):
    """Return the names of the hold buffers that the slack cannot spare."""
    # Join each buffer to the hold buffer that drives it
    group_of = {name: name for name in buffers}

    def root(name):
        while group_of[name] != name:
            group_of[name] = group_of[group_of[name]]
            name = group_of[name]
        return name

    for name, buffer in buffers.items():
        if buffer["driver"] in buffers:
            group_of[root(name)] = root(buffer["driver"])
    groups = {}
    for name in buffers:
        groups.setdefault(root(name), []).append(name)

    # Take out the smallest delays while the group's worst slack covers them
    needed = set()
    for members in groups.values():
        slacks = [buffers[name]["slack"] for name in members if buffers[name]["slack"] is not None]
        if not slacks:
            continue
        spare = min(slacks)
        removed = 0.0
        for name in sorted(members, key=lambda name: (buffers[name]["delay"] is None, buffers[name]["delay"] or 0)):
            delay = buffers[name]["delay"]
            if spare >= 0 and delay is not None and removed + delay <= spare:
                removed += delay
            else:
                needed.add(name)
    return needed


def main():
    parser = argparse.ArgumentParser(description="Hold buffer share of a level's cell area, at each corner")
    parser.add_argument("level", help="the level's name, such as chirp_lane")
    parser.add_argument("database", help="the level's database after hold repair (.odb), or a DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest share of cell area, in percent")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of a mode (repeat for each)")
    parser.add_argument("--vts", default="LVT RVT SLVT", help="the kit's threshold voltages to read")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a further Liberty view at one corner, such as a partition's")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics at one corner, or one FILE for all; give all three or none")
    parser.add_argument("--logs", default="build/measure/hold_buffers", help="folder for openroad's logs")
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at a time, one thread each")
    parser.add_argument("--json", help="file for each corner's figures")
    args = parser.parse_args()
    print(f"hold_buffers: {args.level} from {args.database}", flush=True)

    # Fail on a missing or half-given input
    failures = []
    libs = {corner: [os.path.join(kit_dir(), "lib", "NLDM", "fakeram_256x64.lib")] for corner in CORNERS}
    spef = {}
    for option, target in (("lib", libs), ("spef", spef)):
        for item in getattr(args, option):
            corner, equals, path = item.partition("=")
            if option == "spef" and not equals:
                spef.update({corner_name: item for corner_name in CORNERS})
            elif corner not in CORNERS or not path:
                failures.append(f"--{option} {item} names no corner of {' '.join(CORNERS)}")
            elif option == "lib":
                target[corner].append(path)
            else:
                target[corner] = path
    if spef and sorted(spef) != sorted(CORNERS):
        failures.append(f"--spef given for {' '.join(sorted(spef))} only")
    args.spef = spef
    paths = [args.database] + args.sdc + list(spef.values()) + [path for corner in CORNERS for path in libs[corner]]
    failures += [f"{path} is missing" for path in paths if not os.path.isfile(path)]
    if failures:
        for failure in failures:
            print(f"FAIL hold buffers {args.level}: {failure}")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    # Time each corner in each mode
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(time_corner, args, corner, sdc, libs[corner]): (corner, sdc)
                   for corner in CORNERS for sdc in args.sdc}
        for future in concurrent.futures.as_completed(futures):
            corner, sdc = futures[future]
            try:
                runs[corner, sdc] = future.result()
                buffers, cell_area, parasitics, worst_hold = runs[corner, sdc]
                print(f"hold_buffers: {args.level} {corner} {os.path.basename(sdc)}: {len(buffers)} hold buffers, "
                      f"{cell_area:.1f} um2 of cells, worst hold {worst_hold:.1f} ps, parasitics from {parasitics}",
                      flush=True)
            except RuntimeError as error:
                runs[corner, sdc] = error
                print(f"hold_buffers: {args.level} {corner} {os.path.basename(sdc)}: {error}", flush=True)

    # Judge each corner on the inserted share, and give the needed share beside it
    results = []
    figures = {"level": args.level, "database": args.database, "limit": args.limit, "corners": {}}
    for corner in CORNERS:
        errors = [runs[corner, sdc] for sdc in args.sdc if isinstance(runs[corner, sdc], RuntimeError)]
        if errors:
            results.append(("FAIL", corner, "; ".join(str(error) for error in errors)))
            continue
        buffers, cell_area, _, _ = runs[corner, args.sdc[0]]
        if any(set(runs[corner, sdc][0]) != set(buffers) for sdc in args.sdc):
            results.append(("FAIL", corner, "the modes found different hold buffers"))
            continue
        if cell_area <= 0:
            results.append(("FAIL", corner, "no standard cells found"))
            continue
        needed = set()
        for sdc in args.sdc:
            needed |= needed_buffers(runs[corner, sdc][0])
        inserted_area = sum(buffer["area"] for buffer in buffers.values())
        needed_area = sum(buffers[name]["area"] for name in needed)
        inserted_share = 100 * inserted_area / cell_area
        needed_share = 100 * needed_area / cell_area
        verdict = "PASS" if inserted_share <= args.limit else "FAIL"
        figures["corners"][corner] = {
            "inserted": len(buffers), "inserted_share": inserted_share, "cell_area": cell_area,
            "needed": len(needed), "needed_share": needed_share,
            "worst_hold_ps": {mode_name(sdc): runs[corner, sdc][3] for sdc in args.sdc}}
        results.append((verdict, corner,
                        f"inserted {inserted_share:.2f}% ({len(buffers)} cells, {inserted_area:.1f} of "
                        f"{cell_area:.1f} um2), needed at {corner} {needed_share:.2f}% ({len(needed)} cells), "
                        f"limit {args.limit:g}%"))
        if not buffers:
            print(f"hold_buffers: {args.level} {corner}: no cell named hold<number>; "
                  "is the database from before hold repair?")

    # Write the figures and print one line for each corner
    if args.json:
        with open(args.json, "w") as output:
            json.dump(figures, output, indent=1)
    for verdict, corner, detail in results:
        print(f"{verdict} hold buffers {args.level} {corner}: {detail}")
    return 1 if any(verdict == "FAIL" for verdict, _, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
