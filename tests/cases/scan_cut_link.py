#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402
from netlist_edit import tie_pin  # noqa: E402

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

Path(args.out).write_text(tie_pin(Path(args.netlist).read_text(), flop, "SCD", "1'b0"))
print(f"scan chain {args.chain} cut at {flop}, flop {len(flops) // 2} of {len(flops)}")
