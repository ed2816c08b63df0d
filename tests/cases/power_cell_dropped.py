#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Copies an instance power report without its largest standard cells, 1% of their power.")
parser.add_argument("--instances", required=True)
parser.add_argument("--netlist", required=True, help="the netlist, for the banks, which are left in")
parser.add_argument("--out", required=True)
args = parser.parse_args()

banks = set(re.findall(r"^\s*RM_IHPSG13\w*\s+\\?(\S+)", Path(args.netlist).read_text(), re.M))
lines = Path(args.instances).read_text().splitlines(keepends=True)
cells = [(float(line.split()[3]), index) for index, line in enumerate(lines)
         if len(line.split()) == 5 and re.fullmatch(r"[-+.\deE]+", line.split()[3])
         and line.split()[4].replace("\\", "") not in banks]
if not cells:
    raise SystemExit(f"{args.instances}: no standard cell read")
total = sum(watts for watts, _ in cells)
removed = 0.0
skip = []
for watts, index in sorted(cells, reverse=True):
    if removed >= 0.01 * total:
        break
    skip.append(index)
    removed += watts
Path(args.out).write_text("".join(line for index, line in enumerate(lines) if index not in set(skip)))
print(f"{len(skip)} cells dropped, the largest {lines[skip[0]].split()[4]}, {removed * 1e3:.4f} mW in all")
