"""GDS via check"""

# Compares the via cuts of a streamed GDS with those of its DEF, read here
# with the LEFs named by absolute path. A .lyt whose LEF paths do not count
# from the DEF's folder streams a GDS without the LEFs' vias, and KLayout
# warns of nothing. Prints PASS or FAIL for each cut layer, exits 1 on a
# difference or on a layer that has no cut at all. Run with the Python that
# has the klayout module.

import argparse
import os
import sys

import klayout.db as db

# Cut layers of ASAP7 up to M6 as GDS layer and datatype
CUT_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}


def count_cuts(layout):
    """Return the cut count of each layer in the top cell's own shapes and
    its via cells, with the cells' own layouts left out."""
    top = layout.top_cell()
    counts = {}
    for name, (layer, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            count += top.shapes(index).size()
            per_cell = {}
            for instance in top.each_inst():
                cell = layout.cell(instance.cell_index)
                if not cell.name.startswith("VIA"):
                    continue
                if cell.cell_index() not in per_cell:
                    shapes = cell.begin_shapes_rec(index)
                    cell_count = 0
                    while not shapes.at_end():
                        cell_count += 1
                        shapes.next()
                    per_cell[cell.cell_index()] = cell_count
                count += instance.size() * per_cell[cell.cell_index()]
        counts[name] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEFs by absolute path
    print(f"check_gds: reading {args.def_file}", flush=True)
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    reference = db.Layout()
    reference.read(args.def_file, options)
    expected = count_cuts(reference)

    # Read the streamed GDS
    print(f"check_gds: reading {args.gds}", flush=True)
    streamed = db.Layout()
    streamed.read(args.gds)
    found = count_cuts(streamed)

    # Compare each cut layer
    failed = False
    for name in CUT_LAYERS:
        if expected[name] == 0 or found[name] != expected[name]:
            print(f"FAIL {name}: {found[name]} cuts in the GDS, {expected[name]} in the DEF")
            failed = True
        else:
            print(f"PASS {name}: {found[name]} cuts")
    print("check_gds: FAIL" if failed else "check_gds: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
