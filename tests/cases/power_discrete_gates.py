#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Copies a netlist with each integrated clock gate rebuilt from a latch and two gates.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
wires = []


def rebuild(found):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", found.group(2)):
        pins[pin] = net + " " if net.startswith("\\") else net
    index = len(wires) // 2
    enable = f"discrete_gate_{index}_enable"
    held = f"discrete_gate_{index}_held"
    wires.extend([enable, held])
    return (f"sg13g2_or2_1 discrete_gate_{index}_or (.A({pins['GATE']}), .B({pins['SCE']}), .X({enable}));\n"
            f" sg13g2_dllrq_1 discrete_gate_{index}_latch (.D({enable}), .GATE_N({pins['CLK']}), .RESET_B(1'b1), .Q({held}));\n"
            f" sg13g2_and2_1 discrete_gate_{index}_and (.A({pins['CLK']}), .B({held}), .X({pins['GCLK']}));")


text = re.sub(r"sg13g2_slgcp_1\s+(\\\S+\s|\w+)\s*\((.*?)\);", rebuild, text, flags=re.S)
if not wires:
    raise SystemExit(f"no clock gate in {args.netlist}")
declarations = "".join(f" wire {wire};\n" for wire in wires)
text = re.sub(r"(\n wire )", "\n" + declarations.rstrip("\n") + r"\1", text, count=1)
Path(args.out).write_text(text)
print(f"{len(wires) // 2} clock gates rebuilt from a latch and two gates")
