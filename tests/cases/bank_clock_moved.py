#!/usr/bin/env python3
import argparse
from pathlib import Path

from netlist_edit import tie_pin

parser = argparse.ArgumentParser(description="Copies a netlist with one bank's write clock taken from another net.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--bank", required=True)
parser.add_argument("--net", default="reg_clk")
parser.add_argument("--out", required=True)
args = parser.parse_args()

Path(args.out).write_text(tie_pin(Path(args.netlist).read_text(), args.bank, "B_CLK", args.net))
print(f"{args.bank}/B_CLK on {args.net}")
