#!/usr/bin/env python3
# ============================================================================
# move_pin.py : fault of the floorplan rules, one pin moved to another edge
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
PINS = re.compile(r"^PINS \d+ ;$(.*?)^END PINS$", re.M | re.S)
SHAPE = re.compile(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;")


def fail(message):
    sys.exit(f"move_pin: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("pin")
    parser.add_argument("edge", choices=["north", "south", "east", "west"])
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    die = DIE.search(text)
    pins = PINS.search(text)
    if die is None or pins is None:
        fail(f"{arguments.def_file} has no die area or no PINS section")
    die_left, die_bottom, die_right, die_top = (int(value) for value in die.groups())

    # One pin with a single shape, placed without rotation
    entry = re.search(rf"^\s*- {re.escape(arguments.pin)} \+.*?;\s*$", pins.group(1), re.M | re.S)
    if entry is None:
        fail(f"no pin {arguments.pin} in {arguments.def_file}")
    shape = SHAPE.findall(entry.group(0))
    placed = PLACED.findall(entry.group(0))
    if len(shape) != 1 or len(placed) != 1:
        fail(f"{arguments.pin} needs one shape placed with orientation N")
    left, bottom, right, top = (int(value) for value in shape[0])
    status, x, y = placed[0][0], int(placed[0][1]), int(placed[0][2])

    # The shape's outer side on the chosen edge
    if arguments.edge == "north":
        y = die_top - top
    elif arguments.edge == "south":
        y = die_bottom - bottom
    elif arguments.edge == "east":
        x = die_right - right
    else:
        x = die_left - left
    moved = PLACED.sub(f"+ {status} ( {x} {y} ) N ;", entry.group(0))
    if moved == entry.group(0):
        fail(f"{arguments.pin} is on the {arguments.edge} edge already")

    start = pins.start(1) + entry.start()
    end = pins.start(1) + entry.end()
    temporary = arguments.def_file.with_name(arguments.def_file.name + ".fault")
    temporary.write_text(text[:start] + moved + text[end:])
    temporary.replace(arguments.def_file)
    print(f"move_pin: {arguments.pin} of {arguments.def_file} placed at ( {x} {y} ) on the {arguments.edge} edge")


if __name__ == "__main__":
    main()
