#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser(description="Copies a netlist with the scan input of one flop tied low.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--out", required=True)
args = parser.parse_args()

library = scan_shift.read_liberty(args.liberty)
netlist = scan_shift.read_netlist(args.netlist, library.directions)
flops, _, fault = scan_shift.trace_chain(netlist, library, args.chain)
if fault or not flops:
    sys.exit(f"scan chain {args.chain} is not whole in {args.netlist}: {fault}")
flop = flops[len(flops) // 2]

# the instance is written with an escaped name when it holds brackets or dots
text = Path(args.netlist).read_text()
name = re.escape(flop) if re.fullmatch(r"[A-Za-z_]\w*", flop) else re.escape("\\" + flop) + r"\s"
found = re.search(name + r"[^;]*?\.SCD\(([^)]*)\)", text)
if not found:
    sys.exit(f"no SCD connection of {flop} in {args.netlist}")
start, end = found.span(1)
Path(args.out).write_text(text[:start] + "1'b0" + text[end:])
print(f"scan chain {args.chain} cut at {flop}, flop {len(flops) // 2} of {len(flops)}")
