#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402
import spare_gates  # noqa: E402

parser = argparse.ArgumentParser(description="Copy of a routed netlist with one spare gate tied open, "
                                             "or one spare flop clocked past its gate.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--tied_open", help="spare gate whose GATE goes to its tie-high")
parser.add_argument("--bypass", help="spare flop whose CLK goes to its gate's clock input")
parser.add_argument("--out", required=True)
args = parser.parse_args()

library = scan_shift.read_liberty(args.liberty)
netlist = scan_shift.read_netlist(args.netlist, library.directions)
text = Path(args.netlist).read_text()
changes = {}
if args.tied_open:
    tie = f"{args.tied_open}_tiehi"
    if args.tied_open not in netlist.cells or tie not in netlist.cells:
        raise SystemExit(f"no {args.tied_open} with {tie} in {args.netlist}")
    net = netlist.cells[tie][1].get("L_HI")
    if net is None:
        net = f"{args.tied_open}_open"
        first = re.search(r"^\s*wire\s", text, re.M)
        text = text[:first.start()] + f" wire {net};\n" + text[first.start():]
        changes[tie] = {"L_HI": net}
    changes[args.tied_open] = {"GATE": net}
if args.bypass:
    if args.bypass not in netlist.cells:
        raise SystemExit(f"no {args.bypass} in {args.netlist}")
    gate = spare_gates.gate_behind(netlist, library, netlist.cells[args.bypass][1].get("CLK"))
    if gate is None:
        raise SystemExit(f"{args.bypass} is behind no gate")
    changes[args.bypass] = {"CLK": netlist.cells[gate][1]["CLK"]}
if not changes:
    raise SystemExit("nothing to change")
Path(args.out).write_text(spare_gates.reconnect(text, changes))
print(f"{args.out}: " + ", ".join(f"{name} {' '.join(f'{pin} on {net}' for pin, net in pins.items())}"
                                  for name, pins in changes.items()))
