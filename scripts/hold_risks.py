# Hold risk figures

# Measures the paths of the requirements' hold risks on one level's final
# layout: for each path group of scripts/hold_risks.toml, the worst hold at
# FF, the setup at SS on the same endpoints, and the hold buffers on the
# worst hold path to each endpoint. openroad reads the level once for each
# corner and mode with scripts/hold_risks.tcl.
#
# Run from the project's root, for example:
#
#   python3 scripts/hold_risks.py chirp_lane build/chirp_lane/8_final.odb --vts "LVT SLVT" \
#     --sdc func=constraints/chirp_lane_func.sdc --sdc shift=constraints/chirp_lane_shift.sdc \
#     --spef build/chirp_lane/8_final.spef --json build/hold/risks_chirp_lane.json
#
# The top needs its partition's Liberty view at each corner (--lib SS=FILE).
# Each group and mode ends in a line PASS or FAIL. It fails where hold at
# FF or setup at SS misses, where a selector finds nothing, where a check
# that the constraints keep finds no path, or where a session fails, as it
# does where the parasitics of --spef miss a net with a driver and a load
# (scripts/parasitics.tcl). The exit status is 1 on any FAIL.

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import tomllib

import parasitics as annotation

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "FF")
TIMEOUT_SECONDS = 1800


def kit_dir():
    """Return the kit's platform folder."""
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_lefs():
    """Return the kit's technology, cell and RAM LEFs, for a DEF input."""
    lef_dir = os.path.join(kit_dir(), "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("SL", "L", "R", "SRAM")]
    return [os.path.join(lef_dir, name) for name in names + ["fakeram_256x64.lef"]]


def tcl_list(words):
    """Return a Tcl list of words, each braced."""
    return " ".join("{" + word + "}" for word in words)


def read_groups(path, level):
    """Return the level's path groups from the groups file, or raise."""
    with open(path, "rb") as source:
        groups = [group for group in tomllib.load(source).get("group", []) if group.get("level") == level]
    for group in groups:
        missing = [key for key in ("name", "risk", "modes") if key not in group]
        if missing or not (group.get("from") or group.get("to")):
            raise ValueError(f"group {group.get('name', '?')} lacks {' '.join(missing) or 'from and to'}")
    if not groups:
        raise ValueError(f"{path} has no group of {level}")
    return groups


def time_corner(args, corner, mode, groups, libs):
    """Run openroad at one corner and mode and return each group's paths, or raise."""
    lines = [tcl_list([group["name"], tcl_list(group.get("from", [])), tcl_list(group.get("to", []))])
             for group in groups if mode in group["modes"]]
    environment = dict(os.environ, PLATFORM_DIR=kit_dir(), MEASURE_INPUT=args.database,
                       MEASURE_LEFS=" ".join(kit_lefs()), MEASURE_CORNER=corner, MEASURE_VTS=args.vts,
                       MEASURE_LIBS=" ".join(libs), MEASURE_SDC=args.sdc[mode],
                       MEASURE_SPEF=args.spef.get(corner, ""), MEASURE_GROUPS="\n".join(lines))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(HERE, "hold_risks.tcl")]
    log_path = os.path.join(args.logs, f"{args.level}_{corner}_{mode}.log")
    report_path = os.path.join(args.logs, f"{args.level}_{corner}_{mode}_annotation.rpt")
    environment["MEASURE_ANNOTATION"] = report_path
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad took over {TIMEOUT_SECONDS} s at {corner} in {mode}")
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"openroad exited with {run.returncode} at {corner} in {mode}, see {log_path}")

    # Read the DATA lines, and fail the run on any that does not parse
    found = {group["name"]: {"selected": {}, "ends": {}, "hold": {}, "setup": {}} for group in groups}
    parasitics = None
    figures = None
    done = False
    for line in run.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "DATA":
            continue
        try:
            if words[1] == "parasitics" and len(words) == 3:
                parasitics = words[2]
            elif words[1] == "annotation" and len(words) >= 5:
                figures = annotation.parse(words[2:])
            elif words[1] == "selected" and len(words) == 5:
                found[words[2]]["selected"][words[3]] = int(words[4])
            elif words[1] == "ends" and len(words) == 5:
                found[words[2]]["ends"][words[3]] = int(words[4])
            elif words[1] == "end" and len(words) == 11:
                group, check, slack, count, delay, skew, endpoint, start, buffers = words[2:]
                found[group][check][endpoint] = {"slack": float(slack), "buffers": int(count),
                                                 "delay": float(delay), "skew": None if skew == "none" else float(skew),
                                                 "start": start,
                                                 "names": [] if buffers == "-" else buffers.split(",")}
            elif words[1] == "done" and len(words) == 2:
                done = True
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise RuntimeError(f"unparsed line at {corner} in {mode}: {line}")
    if not done or parasitics is None or (parasitics == "spef") != (figures is not None):
        raise RuntimeError(f"openroad's report ended early at {corner} in {mode}, see {log_path}")

    # Fail where the parasitics read miss a net with loads
    problems = annotation.problems(figures, report_path) if figures else []
    if problems:
        raise RuntimeError(f"at {corner} in {mode}, " + "; ".join(problems))
    return found


def summarize(group, mode, hold_paths, setup_paths):
    """Return a group's figures in one mode: hold at FF, setup at SS on the same endpoints."""
    summary = {"name": group["name"], "risk": group["risk"], "mode": mode,
               "hold_endpoints": len(hold_paths), "setup_endpoints": len(setup_paths)}
    if hold_paths:
        worst = min(hold_paths, key=lambda end: hold_paths[end]["slack"])
        repaired = [end for end, path in hold_paths.items() if path["buffers"]]
        summary.update(hold_ps=hold_paths[worst]["slack"], hold_endpoint=worst,
                       hold_start=hold_paths[worst]["start"], hold_buffers=hold_paths[worst]["buffers"],
                       hold_delay_ps=hold_paths[worst]["delay"], hold_skew_ps=hold_paths[worst]["skew"],
                       repaired_endpoints=len(repaired),
                       distinct_buffers=len({name for end in repaired for name in hold_paths[end]["names"]}))
        if worst in setup_paths:
            summary["setup_at_hold_endpoint_ps"] = setup_paths[worst]["slack"]
        repaired_setup = [setup_paths[end]["slack"] for end in repaired if end in setup_paths]
        if repaired_setup:
            summary["setup_repaired_ps"] = min(repaired_setup)
    if setup_paths:
        worst = min(setup_paths, key=lambda end: setup_paths[end]["slack"])
        summary.update(setup_ps=setup_paths[worst]["slack"], setup_endpoint=worst,
                       setup_start=setup_paths[worst]["start"])
    return summary


def main():
    parser = argparse.ArgumentParser(description="Hold and setup on the paths of the hold risks")
    parser.add_argument("level", help="the level's name, such as chirp_lane")
    parser.add_argument("database", help="the level's final database (.odb), or a DEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="constraints of a mode (repeat for each)")
    parser.add_argument("--groups", default=os.path.join(HERE, "hold_risks.toml"), help="the path groups")
    parser.add_argument("--vts", default="LVT RVT SLVT", help="the kit's threshold voltages to read")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a further Liberty view at one corner, such as a partition's")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics at one corner, or one FILE for all; give all or none")
    parser.add_argument("--logs", default="build/hold/risks", help="folder for openroad's logs")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at a time, one thread each")
    args = parser.parse_args()
    print(f"hold_risks: {args.level} from {args.database}", flush=True)

    # Fail on a missing or half-given input
    failures = []
    modes = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            failures.append(f"--sdc {item} names no mode")
        modes[mode] = path
    args.sdc = modes
    libs = {corner: [os.path.join(kit_dir(), "lib", "NLDM", "fakeram_256x64.lib")] for corner in CORNERS}
    spef = {}

    # Take a view at TT as hold_buffers.py does, though only SS and FF are timed
    for option, target in (("lib", libs), ("spef", spef)):
        for item in getattr(args, option):
            corner, equals, path = item.partition("=")
            if option == "spef" and not equals:
                spef.update({corner_name: item for corner_name in CORNERS})
            elif corner not in CORNERS + ("TT",) or not path:
                failures.append(f"--{option} {item} names no corner of SS TT FF")
            elif corner not in CORNERS:
                continue
            elif option == "lib":
                target[corner].append(path)
            else:
                target[corner] = path
    if spef and sorted(spef) != sorted(CORNERS):
        failures.append(f"--spef given for {' '.join(sorted(spef))} only")
    args.spef = spef
    paths = [args.database, args.groups] + list(modes.values()) + list(spef.values())
    paths += [path for corner in CORNERS for path in libs[corner]]
    failures += [f"{path} is missing" for path in dict.fromkeys(paths) if not os.path.isfile(path)]
    groups = []
    if os.path.isfile(args.groups):
        try:
            groups = read_groups(args.groups, args.level)
        except (ValueError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{args.groups}: {error}")
    for group in groups:
        failures += [f"group {group['name']} has mode {mode}, which no --sdc gives"
                     for mode in group["modes"] if mode not in modes]
    if failures:
        for failure in failures:
            print(f"FAIL hold risks {args.level}: {failure}")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    # Time each corner in each mode
    runs = {}
    sessions = [(corner, mode) for corner in CORNERS for mode in modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(time_corner, args, corner, mode, groups, libs[corner]): (corner, mode)
                   for corner, mode in sessions}
        for future in concurrent.futures.as_completed(futures):
            corner, mode = futures[future]
            try:
                runs[corner, mode] = future.result()
                print(f"hold_risks: {args.level} {corner} {mode}: timed", flush=True)
            except RuntimeError as error:
                runs[corner, mode] = error
                print(f"hold_risks: {args.level} {corner} {mode}: {error}", flush=True)

    # Judge each group in each mode on hold at FF and setup at SS
    results = []
    summaries = []
    for group in groups:
        for mode in group["modes"]:
            label = f"{group['name']} {mode}"
            errors = [str(runs[corner, mode]) for corner in CORNERS if isinstance(runs[corner, mode], RuntimeError)]
            if errors:
                results.append(("FAIL", label, "; ".join(errors)))
                continue
            fast = runs["FF", mode][group["name"]]
            slow = runs["SS", mode][group["name"]]
            empty = [f"{key} at {corner}" for corner, found in (("FF", fast), ("SS", slow))
                     for key, count in found["selected"].items() if count == 0]
            if empty:
                results.append(("FAIL", label, f"the selector {', '.join(empty)} finds nothing"))
                continue
            unchecked = set(group.get("unchecked", []))
            missing = [f"{check} at {corner}" for corner, found, check in (("FF", fast, "hold"), ("SS", slow, "setup"))
                       if not found[check] and f"{mode} {check}" not in unchecked]
            if missing:
                results.append(("FAIL", label, f"no path checked for {', '.join(missing)}"))
                continue
            summary = summarize(group, mode, fast["hold"], slow["setup"])
            summaries.append(summary)
            detail = []
            if "hold_ps" in summary:
                detail.append(f"hold at FF {summary['hold_ps']:.1f} ps at {summary['hold_endpoint']} "
                              f"({summary['hold_endpoints']} endpoints, {summary['repaired_endpoints']} "
                              f"with hold buffers)")
            else:
                detail.append("no hold check")
            if "setup_ps" in summary:
                detail.append(f"setup at SS {summary['setup_ps']:.1f} ps at {summary['setup_endpoint']}")
            else:
                detail.append("no setup check")
            misses = summary.get("hold_ps", 0) < 0 or summary.get("setup_ps", 0) < 0
            results.append(("FAIL" if misses else "PASS", label, ", ".join(detail)))

    # Write the figures and print one line for each group and mode
    if args.json:
        with open(args.json, "w") as output:
            json.dump({"level": args.level, "database": args.database, "groups": summaries}, output, indent=1)
    for verdict, label, detail in results:
        print(f"{verdict} hold risks {args.level} {label}: {detail}")
    return 1 if any(verdict == "FAIL" for verdict, _, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
