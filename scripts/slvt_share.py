# SLVT share of cells

# Holds each level's share of SLVT cells to the limit of 25% of its cells.
# Cells are the level's standard cells, counted by instance. Taps, fillers
# and decaps carry no logic and are left out, and so are macros and hardened
# partitions, which count at their own level. openroad reads each level
# with scripts/slvt_share.tcl. Run from the project's root:
#
#   python3 scripts/slvt_share.py chirp_lane=build/chirp_lane/5_place.odb \
#     chirp_merger=build/chirp_merger/5_place.odb
#
# A level may also be a DEF, read on the kit's LEFs. The last lines give
# PASS or FAIL for each level, and the exit status is 1 on any FAIL.

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT_PERCENT = 25.0
FLAVOURS = ("SL", "L", "R", "SRAM")
TIMEOUT_SECONDS = 900


def kit_lefs():
    """Return the kit's technology, cell and RAM LEFs."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    return [os.path.join(lef_dir, name) for name in names + ["fakeram_256x64.lef"]]


def count_level(path, threads):
    """Run openroad on one level and return its counts, or a reason it failed."""
    environment = dict(os.environ, MEASURE_INPUT=path, MEASURE_LEFS=" ".join(kit_lefs()))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(HERE, "slvt_share.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"openroad took over {TIMEOUT_SECONDS} s"
    if run.returncode != 0:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        return None, f"openroad exited with {run.returncode}"

    # Read the DATA lines, and fail on any that does not parse
    counts = {"cells": {}, "unknown": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "DATA":
            continue
        kind = words[1] if len(words) > 1 else ""
        if kind == "cells" and len(words) == 4 and words[2] in FLAVOURS and words[3].isdigit():
            counts["cells"][words[2]] = int(words[3])
        elif kind in ("blocks", "physical") and len(words) == 3 and words[2].isdigit():
            counts[kind] = int(words[2])
        elif kind == "level" and len(words) == 3:
            counts["level"] = words[2]
        elif kind == "unknown" and len(words) == 4:
            counts["unknown"].append(f"{words[3]} ({words[2]})")
        elif kind == "done" and len(words) == 2:
            counts["done"] = True
        else:
            return None, f"unparsed line from openroad: {line}"
    missing = [flavour for flavour in FLAVOURS if flavour not in counts["cells"]]
    if missing or "done" not in counts:
        return None, "openroad's report ended early" + (f", no count for {' '.join(missing)}" if missing else "")
    return counts, None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's cells")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=PATH", help="a level's name and its .odb or .def")
    parser.add_argument("--threads", type=int, default=2, help="openroad threads (default 2)")
    args = parser.parse_args()

    results = []
    for item in args.levels:
        name, _, path = item.partition("=")
        print(f"slvt_share: counting {name} in {path}", flush=True)

        # Fail on a missing input
        if not name or not path:
            results.append(("FAIL", name or item, f"no path given in '{item}'"))
            continue
        if not os.path.isfile(path):
            results.append(("FAIL", name, f"{path} is missing"))
            continue
        counts, error = count_level(path, args.threads)
        if error:
            results.append(("FAIL", name, error))
            continue

        # Judge the share, and fail a level with a cell of unknown flavour
        cells = sum(counts["cells"].values())
        slvt = counts["cells"]["SL"]
        print(f"slvt_share: {name}: " + ", ".join(f"{flavour} {counts['cells'][flavour]}" for flavour in FLAVOURS)
              + f", {counts.get('physical', 0)} taps, fillers and decaps and {counts.get('blocks', 0)} macros left out",
              flush=True)
        if counts["unknown"]:
            results.append(("FAIL", name, f"{len(counts['unknown'])} cells of unknown flavour, such as "
                            + ", ".join(counts["unknown"][:3])))
            continue
        if cells == 0:
            results.append(("FAIL", name, "no standard cells found"))
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
        results.append((verdict, name, f"{share:.1f}% ({slvt} of {cells} cells), limit {LIMIT_PERCENT:g}%"))

    # Print one line for each level
    for verdict, name, detail in results:
        print(f"{verdict} SLVT share {name}: {detail}")
    return 1 if any(verdict == "FAIL" for verdict, _, _ in results) else 0


if __name__ == "__main__":
    sys.exit(main())
