#!/usr/bin/env python3
# Netlist with one broken scan chain

# Writes the stitched partition netlist from its database, and a copy in
# which one flop of one chain takes its scan input from a constant, so the
# flops ahead of it no longer reach scan_out.

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scan_shift"))
from run import INSTANCE, Netlist, net_name, trace_chains, write_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/chirp_lane/5_place.odb", help="the stitched partition")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain, counted from scan_in")
    parser.add_argument("output")
    args = parser.parse_args()
    output = ROOT / args.output
    path = output.parent / "stitched.v"
    write_netlist(ROOT / args.odb, path, output.parent / "write_netlist.log")

    # Find the flop on the chain
    netlist = Netlist(path, "chirp_lane")
    traced, _, _ = trace_chains(netlist)
    members = traced[args.chain][5]
    if traced[args.chain][2] or args.position >= len(members):
        sys.exit(f"chain {args.chain} has no intact flop {args.position}")
    flop = members[args.position]

    # Tie its scan input low
    text = path.read_text()
    for match in INSTANCE.finditer(text):
        if net_name(match.group(2)) == flop:
            edited = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(0), count=1)
            text = text[:match.start()] + edited + text[match.end():]
            break
    else:
        sys.exit(f"{flop} not found in the text of {path}")
    output.write_text(text)
    print(f"tied SI of {flop}, flop {args.position} of chain {args.chain}, low in {output}")


if __name__ == "__main__":
    main()
