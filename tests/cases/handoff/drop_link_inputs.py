#!/usr/bin/env python3
# Hand-off SDC without the link input delays

# Writes a copy of the top's hand-off SDC of one mode and corner without
# the input delays of rx_data and rx_valid, which the links' loop sets
# against each rx_clk. The hand-off check must then fail on the four link
# clocks' groups and the link ports, and on nothing else.

import argparse
import re
import sys
from pathlib import Path

LINK_DELAY = re.compile(r"^\s*set_input_delay -clock rx_clk\$\{link\} .*\$link_inputs\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the top's hand-off SDC")
    parser.add_argument("output")
    args = parser.parse_args()
    lines = Path(args.sdc).read_text().splitlines(keepends=True)

    # Drop the link inputs' delays
    kept = [line for line in lines if not LINK_DELAY.match(line)]
    dropped = len(lines) - len(kept)
    if dropped != 2:
        sys.exit(f"found {dropped} link input delays in {args.sdc}, not the -max and the -min")
    Path(args.output).write_text("".join(kept))
    print(f"Wrote {args.output} without the {dropped} link input delays")


if __name__ == "__main__":
    main()
