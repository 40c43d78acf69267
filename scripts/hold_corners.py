# Hold repair by corner

# Counts the hold buffers that each corner alone would need. The level's
# tree stage runs again on its placed database and stops at its hold
# repair, and the database there is saved. Then one scratch session for
# each corner (SS, TT, FF) loads that corner's Liberty only and runs the
# stage's own hold repair on it, and one more loads SS and FF together, as
# the stage does. The buffers that each session inserts show which corner
# drives the fixes. scripts/hold_corners.tcl runs each session.
#
# The tree stage runs from the flow in --flow-root, the project's checkout
# by default, or a copy of the flow that built the layout. It counts only
# the tree stage's functional repair; later stages repair on the routed
# parasitics and in scan shift.
#
# Run from the project's root, for example:
#
#   python3 scripts/hold_corners.py chirp_lane --place-db build/chirp_lane/5_place.odb \
#     --level-flow flow/chirp_lane --sdc constraints/chirp_lane_func.sdc --vts "LVT SLVT" \
#     --limit 8 --work build/hold/corners/chirp_lane --json build/hold/corners_chirp_lane.json
#
# --tree-db skips the tree stage and takes that database instead. Each
# session ends in a line PASS or FAIL: FAIL where the session fails, where
# hold still misses after its repair, or where its buffers alone take more
# than --limit percent of the cell area. The exit status is 1 on any FAIL.

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "TT", "FF")
STAGE_CORNERS = "SS FF"
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
TIMEOUT_SECONDS = 5400


def kit_dir():
    """Return the kit's platform folder."""
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_lefs():
    """Return the kit's technology, cell and RAM LEFs, for a DEF input."""
    lef_dir = os.path.join(kit_dir(), "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("SL", "L", "R", "SRAM")]
    return [os.path.join(lef_dir, name) for name in names + ["fakeram_256x64.lef"]]


def run_openroad(environment, threads, log_path):
    """Run scripts/hold_corners.tcl and return its DATA lines, or raise."""
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(HERE, "hold_corners.tcl")]
    try:
        run = subprocess.run(command, env=dict(os.environ, **environment), cwd=environment["HOLD_CWD"],
                             capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad took over {TIMEOUT_SECONDS} s, see {log_path}")
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"openroad exited with {run.returncode}, see {log_path}")
    return [line.split() for line in run.stdout.splitlines() if line.startswith("DATA ")]


def recreate_tree(args, environment):
    """Run the tree stage up to its hold repair; return the database and settings."""
    tree_db = os.path.join(args.work, "tree_before_hold.odb")
    settings = os.path.join(args.work, "tree_settings.tcl")
    stage_environment = dict(environment, HOLD_ACTION="tree", STAGE_INPUT=os.path.abspath(args.place_db),
                             STAGE_OUTPUT=os.path.join(args.work, "stage_output.odb"),
                             HOLD_STAGE=os.path.join(args.flow_root, args.level_flow, "cts.tcl"),
                             HOLD_TREE_DB=tree_db, HOLD_SETTINGS=settings)
    log_path = os.path.join(args.work, "tree.log")
    print(f"hold_corners: {args.level}: tree stage from {args.place_db}, log in {log_path}", flush=True)
    lines = run_openroad(stage_environment, args.threads, log_path)
    if ["DATA", "tree_saved"] not in lines:
        raise RuntimeError(f"the tree stage saved no database, see {log_path}")
    stage = None
    for words in lines:
        try:
            if words[1] == "tree_hold_buffers" and len(words) == 3:
                print(f"hold_corners: {args.level}: {words[2]} hold buffers before the tree stage's repair", flush=True)
            elif words[1] == "tree_repaired" and len(words) == 7:
                stage = {"added": int(words[2]), "added_area": float(words[3]), "cell_area": float(words[4]),
                         "hold_after_ps": float(words[5]), "setup_after_ps": float(words[6]), "log": log_path}
                stage["share"] = 100 * stage["added_area"] / stage["cell_area"]
            elif words[1] != "tree_saved":
                raise ValueError
        except ValueError:
            raise RuntimeError(f"unparsed line: {' '.join(words)}")
    if stage is None:
        raise RuntimeError(f"the tree stage's own hold repair reported nothing, see {log_path}")
    print(f"hold_corners: {args.level}: {stage['added']} hold buffers from the stage's own repair in its session",
          flush=True)
    return tree_db, settings, stage


def repair_at(args, environment, corners, tree_db, settings):
    """Repair hold with the given corners loaded; return the session's figures."""
    name = corners.replace(" ", "_")
    log_path = os.path.join(args.work, f"repair_{name}.log")
    session = dict(environment, HOLD_ACTION="repair", HOLD_CORNERS=corners,
                   HOLD_TREE_DB=tree_db, HOLD_SETTINGS=settings)
    figures = {"corners": corners, "log": log_path}
    done = False
    for words in run_openroad(session, 1, log_path):
        try:
            if words[1] == "before" and len(words) == 5:
                figures["before"] = int(words[2])
                figures["hold_before_ps"] = float(words[4])
            elif words[1] == "repair":
                figures["repair"] = " ".join(words[2:])
            elif words[1] == "after" and len(words) == 7:
                figures["added"] = int(words[2])
                figures["added_area"] = float(words[3])
                figures["cell_area"] = float(words[4])
                figures["hold_after_ps"] = float(words[5])
                figures["setup_after_ps"] = float(words[6])
            elif words[1] == "done" and len(words) == 2:
                done = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RuntimeError(f"unparsed line: {' '.join(words)}")
    if not done or "added" not in figures or "before" not in figures:
        raise RuntimeError(f"the session's report ended early, see {log_path}")
    figures["share"] = 100 * figures["added_area"] / figures["cell_area"]
    return figures


def flow_count(args, environment):
    """Return the hold buffers in the flow's own database after the tree stage, or raise."""
    log_path = os.path.join(args.work, "flow_count.log")
    lines = run_openroad(dict(environment, HOLD_ACTION="count", HOLD_FLOW_DB=os.path.abspath(args.flow_db)),
                         1, log_path)
    counts = [int(words[2]) for words in lines if len(words) == 3 and words[1] == "flow_hold_buffers"]
    if len(counts) != 1:
        raise RuntimeError(f"no hold buffer count from {args.flow_db}, see {log_path}")
    return counts[0]


def main():
    parser = argparse.ArgumentParser(description="Hold buffers that each corner alone would need")
    parser.add_argument("level", help="the level's name, such as chirp_lane")
    parser.add_argument("--place-db", help="the level's placed database, which the tree stage reads")
    parser.add_argument("--tree-db", help="a database (or DEF) before hold repair, in place of the tree stage")
    parser.add_argument("--repair", default="-hold -hold_margin 10 -setup_margin 10",
                        help="the hold repair's arguments with --tree-db")
    parser.add_argument("--flow-root", default=".", help="the project tree whose flow runs the tree stage")
    parser.add_argument("--level-flow", required=True, help="the level's flow folder, such as flow/chirp_lane")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--shift-sdc", default="", help="the shift constraints, for a stage that names them")
    parser.add_argument("--vts", default="LVT SLVT", help="the kit's threshold voltages")
    parser.add_argument("--dont-use", default="", help="cells that repair may not use")
    parser.add_argument("--block-lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a hardened block's Liberty at one corner; give all three or none")
    parser.add_argument("--limit", type=float, required=True, help="largest share of cell area, in percent")
    parser.add_argument("--flow-db", help="the flow's own database after the tree stage, to compare with")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("--threads", type=int, default=4, help="openroad threads of the tree stage")
    parser.add_argument("--jobs", type=int, default=4, help="repair sessions at a time, one thread each")
    args = parser.parse_args()
    print(f"hold_corners: {args.level}", flush=True)

    # Fail on a missing or half-given input
    failures = []
    if bool(args.place_db) == bool(args.tree_db):
        failures.append("give either --place-db or --tree-db")
    block_libs = {}
    for item in args.block_lib:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            failures.append(f"--block-lib {item} names no corner of {' '.join(CORNERS)}")
        block_libs[corner] = os.path.abspath(path)
    if block_libs and sorted(block_libs) != sorted(CORNERS):
        failures.append(f"--block-lib given for {' '.join(sorted(block_libs))} only")
    paths = [args.sdc, args.place_db or args.tree_db] + list(block_libs.values())
    if args.shift_sdc:
        paths.append(args.shift_sdc)
    if args.flow_db:
        paths.append(args.flow_db)
    if args.place_db:
        paths.append(os.path.join(args.flow_root, args.level_flow, "cts.tcl"))
    paths.append(os.path.join(args.flow_root, args.level_flow, "layout.tcl"))
    failures += [f"{path} is missing" for path in paths if not os.path.isfile(path)]
    if failures:
        for failure in failures:
            print(f"FAIL hold corners {args.level}: {failure}")
        return 1
    args.work = os.path.abspath(args.work)
    args.flow_root = os.path.abspath(args.flow_root)
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(os.path.join(args.work, "reports"))

    # Give the stage its settings, with the partition's views where the stage reads them
    fakeram = os.path.join(kit_dir(), "lib", "NLDM", "fakeram_256x64.lib")
    libs = []
    for corner in CORNERS:
        libs += [corner, fakeram]
        if block_libs:
            libs += [corner, block_libs[corner]]
    if block_libs:
        os.makedirs(os.path.join(args.work, "lane"))
        for corner, path in block_libs.items():
            shutil.copy(path, os.path.join(args.work, "lane", f"chirp_lane_{VIEW_NAMES[corner]}.lib"))
    environment = {
        "HOLD_CWD": os.path.abspath(args.flow_root), "PROJECT_ROOT": os.path.abspath(args.flow_root),
        "THREADS": str(args.threads), "PLATFORM_DIR": kit_dir(), "ASAP7_USE_VT": args.vts,
        "HOLD_VTS": args.vts, "DONT_USE_CELLS": args.dont_use, "FAKERAM_LIB": fakeram,
        "LEVEL_FLOW": args.level_flow, "LEVEL_BUILD": os.path.abspath(args.work),
        "FUNC_SDC": os.path.abspath(args.sdc), "HOLD_SDC": os.path.abspath(args.sdc),
        "HOLD_LIBS": " ".join(libs), "HOLD_LEFS": " ".join(kit_lefs())}
    if args.shift_sdc:
        environment["SHIFT_SDC"] = os.path.abspath(args.shift_sdc)

    # Take the database before hold repair
    stage = None
    try:
        if args.tree_db:
            tree_db = os.path.abspath(args.tree_db)
            settings = os.path.join(args.work, "tree_settings.tcl")
            with open(settings, "w") as output:
                output.write(f"repair_timing {args.repair}\n")
        else:
            tree_db, settings, stage = recreate_tree(args, environment)
    except RuntimeError as error:
        print(f"FAIL hold corners {args.level}: {error}")
        return 1

    # Repair at each corner alone, and at the stage's corners together
    results = {}
    variants = list(CORNERS) + [STAGE_CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(repair_at, args, environment, corners, tree_db, settings): corners
                   for corners in variants}
        for future in concurrent.futures.as_completed(futures):
            corners = futures[future]
            try:
                results[corners] = future.result()
                figures = results[corners]
                print(f"hold_corners: {args.level} {corners}: {figures['added']} hold buffers, "
                      f"hold {figures['hold_before_ps']:.1f} ps before, {figures['hold_after_ps']:.1f} ps after",
                      flush=True)
            except RuntimeError as error:
                results[corners] = error
                print(f"hold_corners: {args.level} {corners}: {error}", flush=True)

    # Judge each session
    verdicts = []
    for corners in variants:
        figures = results[corners]
        label = f"{corners} alone" if corners in CORNERS else f"{corners} together"
        if isinstance(figures, RuntimeError):
            verdicts.append(("FAIL", label, str(figures)))
            continue
        detail = (f"{figures['added']} hold buffers, {figures['share']:.2f}% of {figures['cell_area']:.1f} um2, "
                  f"hold {figures['hold_after_ps']:.1f} ps and setup {figures['setup_after_ps']:.1f} ps after, "
                  f"limit {args.limit:g}%")
        if figures["hold_after_ps"] < 0:
            verdicts.append(("FAIL", label, f"hold still misses; {detail}"))
        elif figures["share"] > args.limit:
            verdicts.append(("FAIL", label, f"over the limit; {detail}"))
        else:
            verdicts.append(("PASS", label, detail))

    # Write the figures, with the flow's own count beside them
    summary = {"level": args.level, "limit": args.limit, "flow_root": args.flow_root,
               "database": args.place_db or args.tree_db, "sessions": {}}
    if stage:
        summary["stage_session"] = stage
    if args.flow_db:
        try:
            summary["flow_count"] = flow_count(args, environment)
            print(f"hold_corners: {args.level}: the flow's {args.flow_db} holds {summary['flow_count']} "
                  "hold buffers", flush=True)
        except RuntimeError as error:
            verdicts.append(("FAIL", "flow count", str(error)))
    for corners in variants:
        if not isinstance(results[corners], RuntimeError):
            summary["sessions"][corners] = results[corners]
    if args.json:
        with open(args.json, "w") as output:
            json.dump(summary, output, indent=1)
    for verdict, label, detail in verdicts:
        print(f"{verdict} hold corners {args.level} {label}: {detail}")
    return 1 if any(verdict == "FAIL" for verdict, _, _ in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
