#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copies a netlist with the first scan flop outside reg_clk's tree "
                                             "clocked from the reg_clk port.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
for found in re.finditer(r"sg13g2_sdfrbpq_\w+\s+(\\\S+\s|\w+)[^;]*?\.CLK\(([^)]*)\)", text):
    if not found.group(2).strip().endswith("reg_clk"):
        break
else:
    raise SystemExit(f"no scan flop outside reg_clk's tree in {args.netlist}")
start, end = found.span(2)
Path(args.out).write_text(text[:start] + "reg_clk" + text[end:])
print(f"clock of {found.group(1).strip().lstrip(chr(92))} moved from {found.group(2)} to reg_clk")
