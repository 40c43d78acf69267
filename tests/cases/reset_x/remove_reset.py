#!/usr/bin/env python3
# Netlist with one flop's reset removed

# Writes a copy of a synthesized netlist in which one flop no longer sees its
# module's synchronous reset: the pin of the flop's D driver that carries
# reset_n, directly or through buffers, is tied high. The default flop is bit 0
# of the partition's MISSING counter, which holds its value while nothing is
# counted, so an unknown start stays unknown.

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent.parent
INSTANCE = re.compile(r"^(\s+)(\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build" / "chirp_lane" / "1_synth.v"))
    parser.add_argument("--module", default="lane_counters", help="module name, before any $ suffix")
    parser.add_argument("--flop", default="missing[0]", help="register name of the flop")
    parser.add_argument("--reset", default="reset_n", help="the module's reset input")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the module
    start = re.search(r"^module \\?" + re.escape(args.module) + r"\b\S*", text, re.M)
    if not start:
        sys.exit(f"no module {args.module} in {args.netlist}")
    end = text.index("\nendmodule", start.end())
    body = text[start.end():end]

    # Read its instances and their pins
    instances = []
    for match in INSTANCE.finditer(body):
        pins = dict(PIN.findall(match.group(4)))
        instances.append((match, match.group(2), match.group(3).strip(), pins))

    # Find the flop and the driver of its D pin
    flops = [i for i in instances if i[2].startswith("\\" + args.flop + "$") and "D" in i[3]]
    if len(flops) != 1:
        sys.exit(f"found {len(flops)} flops named {args.flop} in {args.module}")
    data = flops[0][3]["D"].strip()
    drivers = [i for i in instances if i[3].get("Y", "").strip() == data]
    if len(drivers) != 1:
        sys.exit(f"found {len(drivers)} drivers of {data}")
    driver = drivers[0]

    # Follow the reset through buffers
    reset_nets = {args.reset}
    grown = True
    while grown:
        grown = False
        for _, cell, _, pins in instances:
            if cell.startswith("BUF") and pins.get("A", "").strip() in reset_nets:
                net = pins["Y"].strip()
                if net not in reset_nets:
                    reset_nets.add(net)
                    grown = True

    # Tie the driver's reset pin high
    reset_pins = [pin for pin, net in driver[3].items() if net.strip() in reset_nets and pin != "Y"]
    if len(reset_pins) != 1:
        sys.exit(f"{driver[2]} ({driver[1]}) has {len(reset_pins)} pins on {args.reset}")
    pin = reset_pins[0]
    match = driver[0]
    old = match.group(0)
    new = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b1)", old)
    offset = start.end() + match.start()
    text = text[:offset] + new + text[offset + len(old):]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"tied {driver[2]} ({driver[1]}) pin {pin} high, off {args.reset}: "
          f"{args.module} flop {flops[0][2]} has no reset in {args.output}")


if __name__ == "__main__":
    main()
