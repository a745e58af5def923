#!/usr/bin/env python3
# ============================================================================
# open_scan_input.py : fault of the scan shift check, one scan input tied low
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\s*\([^()]*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--flop", type=int, required=True, help="index of the scan flop in file order")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    flops = list(FLOP.finditer(text))
    if arguments.flop >= len(flops):
        sys.exit(f"open_scan_input: {arguments.netlist} has {len(flops)} scan flops")
    match = flops[arguments.flop]
    cut, count = SCAN_INPUT.subn(".SI(1'b0)", match.group(0))
    if count != 1:
        sys.exit(f"open_scan_input: {match.group(2)} has {count} scan inputs")

    # Write beside the file and rename, so that a hard link shared with
    # another build folder keeps its content.
    temporary = arguments.netlist.with_name(arguments.netlist.name + ".fault")
    temporary.write_text(text[:match.start()] + cut + text[match.end():])
    temporary.replace(arguments.netlist)
    print(f"open_scan_input: {match.group(2)} in {arguments.netlist} has its scan input tied low")


if __name__ == "__main__":
    main()
