#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copies a netlist with the test enable of one clock gate tied low.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
found = re.search(r"sg13g2_slgcp_1\s+(\\\S+\s|\w+)[^;]*?\.SCE\(([^)]*)\)", text)
if not found:
    raise SystemExit(f"no clock gate with a test enable in {args.netlist}")
start, end = found.span(2)
Path(args.out).write_text(text[:start] + "1'b0" + text[end:])
print(f"test enable of {found.group(1).strip().lstrip(chr(92))} tied low")
