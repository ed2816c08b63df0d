#!/usr/bin/env python3
import argparse
import re
import sys


def swap(text, one, other):
    marker = "\0"
    return text.replace(one, marker).replace(other, one).replace(marker, other)


def main():
    parser = argparse.ArgumentParser(description="swap the nets of two clock pins in a DEF and its SPEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pins", nargs=2, required=True, help="two pins, each INSTANCE/PIN")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()
    pins = [pin.rsplit("/", 1) for pin in args.pins]

    design = open(args.def_path).read()
    members = []
    for name, pin in pins:
        escaped = re.sub(r"([][])", r"\\\1", name)
        members.append(f"( {escaped} {pin} )")
    for member in members:
        if design.count(member) != 1:
            sys.exit(f"{member} appears {design.count(member)} times in {args.def_path}")
    open(args.out_def, "w").write(swap(design, *members))

    parasitics = open(args.spef).read()
    nodes = []
    for name, pin in pins:
        spef_name = re.sub(r"([][.])", r"\\\1", name)
        found = re.search(r"^(\*\d+) " + re.escape(spef_name) + "$", parasitics, re.M)
        if not found:
            sys.exit(f"{name} is not in the name map of {args.spef}")
        node = f"{found.group(1)}:{pin}"
        if node not in parasitics:
            sys.exit(f"{node} is not in {args.spef}")
        nodes.append(node)
    open(args.out_spef, "w").write(swap(parasitics, *nodes))


if __name__ == "__main__":
    main()
