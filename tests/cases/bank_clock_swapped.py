#!/usr/bin/env python3
import argparse
import re
import sys


def swap(text, one, other):
    marker = "\0"
    return text.replace(one, marker).replace(other, one).replace(marker, other)


def main():
    parser = argparse.ArgumentParser(description="swap the B_CLK pins of two banks in a DEF and its SPEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--banks", nargs=2, type=int, required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()
    names = [f"g_channel\\[{bank}\\].u_update.u_ram.u_sram" for bank in args.banks]

    design = open(args.def_path).read()
    pins = [f"( {name} B_CLK )" for name in names]
    for pin in pins:
        if design.count(pin) != 1:
            sys.exit(f"{pin} appears {design.count(pin)} times in {args.def_path}")
    open(args.out_def, "w").write(swap(design, *pins))

    parasitics = open(args.spef).read()
    indices = []
    for name in names:
        spef_name = name.replace(".", "\\.")
        found = re.search(r"^(\*\d+) " + re.escape(spef_name) + "$", parasitics, re.M)
        if not found:
            sys.exit(f"{name} is not in the name map of {args.spef}")
        indices.append(found.group(1))
    nodes = [f"{index}:B_CLK" for index in indices]
    for node in nodes:
        if node not in parasitics:
            sys.exit(f"{node} is not in {args.spef}")
    open(args.out_spef, "w").write(swap(parasitics, *nodes))


if __name__ == "__main__":
    main()
