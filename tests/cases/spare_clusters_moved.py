#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")


def read_positions(path):
    positions = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                sys.exit(f"{path}:{number}: expected cell, x, y and orientation")
            try:
                positions[words[0]] = (float(words[1]), float(words[2]), words[3])
            except ValueError:
                sys.exit(f"{path}:{number}: no position in um")
    if not positions:
        sys.exit(f"{path}: no cells")
    return positions


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with the listed cells moved to the listed positions")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--positions", required=True, help="cell, x and y in um, and orientation, a cell a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    positions = read_positions(args.positions)

    units = None
    section = None
    moved = set()
    with open(args.def_path) as layout, open(args.out, "w") as copy:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section and len(words) > 1 and words[0] == "-" and words[1] in positions:
                if units is None:
                    sys.exit(f"{args.def_path}: components before UNITS")
                x, y, orientation = positions[words[1]]
                found = PLACEMENT.search(line)
                if not found or words[1] in moved:
                    sys.exit(f"{args.def_path}: {words[1]} is not placed on one line, or is listed twice")
                line = (line[:found.start()] + found.group(1) + f"{round(x * units)} {round(y * units)}" +
                        found.group(4) + orientation + line[found.end():])
                moved.add(words[1])
            copy.write(line)

    missing = sorted(set(positions) - moved)
    if missing:
        sys.exit(f"{args.def_path}: {len(missing)} listed cells not in the layout, such as {missing[0]}")
    print(f"{len(moved)} cells moved to their listed positions in {args.out}")


if __name__ == "__main__":
    main()
