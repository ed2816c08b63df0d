#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import mask_gate  # noqa: E402
from netlist_edit import tie_pin  # noqa: E402

parser = argparse.ArgumentParser(
    description="Copies a netlist in which one channel's update gate takes its accept window without the mask.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--channel", type=int, default=3)
parser.add_argument("--mask-net", default="u_frame.mask_copy[{channel}]")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def verilog(name):
    if name.startswith("1'b") or re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return f"\\{name} "


# The path from the mask net to the gate's enable is copied with the mask input tied low,
# and the copy drives the gate alone, so the other loads of the path keep the mask.
design = mask_gate.Design(args.netlist, args.liberty)
channels = len([port for port in design.netlist.ports if re.fullmatch(r"ev_valid\[\d+\]", port)])
channel = mask_gate.Channel(design, args.channel, channels, args.mask_net)
if channel.faults:
    raise SystemExit("; ".join(channel.faults))
wires = []
cells = []
previous = "1'b0"
for index, (name, pin, net) in enumerate(channel.path):
    master, pins = design.netlist.cells[name]
    copy = f"mask_case_{index}"
    output = f"mask_case_net_{index}"
    connections = []
    for other, value in pins.items():
        if other == pin:
            value = previous
        elif value == net:
            value = output
        connections.append(f".{other}({verilog(value)})")
    wires.append(f" wire {output};\n")
    cells.append(f" {master} {copy} ({', '.join(connections)});\n")
    previous = output

text = tie_pin(Path(args.netlist).read_text(), channel.gate, "GATE", previous)
first_wire = text.index("\n wire ") + 1
last = text.rindex("endmodule")
text = text[:first_wire] + "".join(wires) + text[first_wire:last] + "".join(cells) + text[last:]
Path(args.out).write_text(text)
print(f"{channel.gate} takes its enable from a copy of {len(cells)} cells with {channel.mask_net} tied low")
