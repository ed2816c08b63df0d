#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

SEGMENT = re.compile(r"(\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routed_lengths(path, names):
    """Wire length in um of each named net, from the segments of its routing."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL {path}: no NETS section")
    lengths = {}
    layers = {}
    pins = {}
    for entry in section.group(1).split(";\n"):
        head = entry.strip().split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1].replace("\\", "")
        if name not in names:
            continue
        total = 0
        used = collections.Counter()
        for layer, x1, y1, x2, y2 in SEGMENT.findall(entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            step = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
            total += step
            used[layer] += step
        lengths[name] = total
        layers[name] = used
        pins[name] = len(re.findall(r"\( [^()\s]+ [^()\s]+ \)", entry.split("+")[0]))
    return lengths, layers, pins


def fit_lengths(path):
    """Centre-to-centre length of the fit's connections, summed by the net they join."""
    sums = collections.Counter()
    for connection in json.load(open(path)).get("connections", []):
        sums[connection["net"]] += connection["um"]
    if not sums:
        raise SystemExit(f"FAIL {path}: no connections")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Routed length of each changed net against the fit's figure.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--fit", required=True, help="pin changes of the mask fit, with its connections")
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    lengths, layers, pins = routed_lengths(args.layout, set(names))
    fit = fit_lengths(args.fit)
    faults = []
    print(f"{'net':36} {'routed um':>10} {'fit um':>8}  layers")
    for name in names:
        if name not in lengths:
            faults.append(f"{name} is not in {args.layout}")
            continue
        if pins[name] > 1 and lengths[name] == 0:
            faults.append(f"{name} joins {pins[name]} pins and has no wire")
        shares = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers[name].items()) if length >= 1)
        expected = f"{fit[name]:.1f}" if name in fit else "-"
        print(f"{name:36} {lengths[name]:10.1f} {expected:>8}  {shares}")
    routed = [name for name in names if name in lengths]
    if not routed:
        faults.append("no changed net routed")
    else:
        longest = max(routed, key=lambda name: lengths[name])
        made = [name for name in routed if name in fit]
        print(f"\n{len(routed)} nets, {sum(lengths[name] for name in routed):.0f} um of wire on them in all, "
              f"longest {longest} {lengths[longest]:.1f} um")
        print(f"{len(made)} nets carry connections of the fit: {sum(lengths[name] for name in made):.0f} um routed "
              f"(whole nets), {sum(fit[name] for name in made):.0f} um between centres (new connections)")
    for fault in faults:
        print(f"FAIL {fault}")
    print("CHANGED NETS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
