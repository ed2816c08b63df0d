#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402
from netlist_edit import tie_pin  # noqa: E402

parser = argparse.ArgumentParser(description="Copies a netlist with the reset pin of the res_valid flop tied high.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

library = scan_shift.read_liberty(args.liberty)
netlist = scan_shift.read_netlist(args.netlist, library.directions)

# back from the port through buffers to the flop
net = "res_valid"
for _ in range(100):
    driver, _ = netlist.drivers.get(net, (None, None))
    if driver in (None, "port"):
        sys.exit(f"res_valid is not driven by a flop in {args.netlist}")
    cell, pins = netlist.cells[driver]
    if cell in library.sequential:
        break
    through = scan_shift.passes_through(library, cell)
    if not through:
        sys.exit(f"res_valid is driven through {driver} ({cell})")
    net = pins[through[0]]
if "RESET_B" not in pins:
    sys.exit(f"the res_valid flop {driver} ({cell}) has no RESET_B")

Path(args.out).write_text(tie_pin(Path(args.netlist).read_text(), driver, "RESET_B", "1'b1"))
print(f"reset of {driver} ({cell}) tied high")
