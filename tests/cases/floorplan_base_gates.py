#!/usr/bin/env python3
"""Gives the floorplan cases' base DEF one spare gate beside each cluster and the register block."""
import argparse
import re
from pathlib import Path

GATE_WIDTH, TIE_WIDTH, SITE = 8160, 1920, 480
COMPONENT = re.compile(r"^    - (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+) ;$")
NET = re.compile(r"^    - (\S+) (.*) \+ USE (\w+) ;$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = Path(args.layout).read_text().splitlines()

    # cells of each group, and its flops
    cells = {}
    flops = {}
    for line in lines:
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y, orientation = found.groups()
        group = re.match(r"spare_(\d\d|rf)_", name)
        if group:
            cells.setdefault(group.group(1), []).append((name, master, int(x), int(y), orientation))
            if master.startswith("sg13g2_sdf"):
                flops.setdefault(group.group(1), []).append(name)

    # the gate and its ties right of the group's cells in its first flop's row
    placed = []
    for group in sorted(flops):
        flop = next(cell for cell in cells[group] if cell[0] == sorted(flops[group])[0])
        row = [cell for cell in cells[group] if cell[3] == flop[3]]
        x = max(cell[2] for cell in row) + 10000
        x -= x % SITE
        for suffix, master, width in (("", "sg13g2_slgcp_1", GATE_WIDTH), ("_tielo", "sg13g2_tielo", TIE_WIDTH),
                                      ("_tiehi", "sg13g2_tiehi", TIE_WIDTH)):
            placed.append(f"    - spare_gate_{group}{suffix} {master} + FIXED ( {x} {flop[3]} ) {flop[4]} ;")
            x += width

    out = []
    section = None
    for line in lines:
        if line.startswith("COMPONENTS ") or line.startswith("NETS "):
            section = line.split()[0]
            out.append(line)
            continue
        if line.startswith("END COMPONENTS"):
            out.extend(placed)
        if line.startswith("END NETS"):
            for group in sorted(flops):
                gate = f"spare_gate_{group}"
                out.append(f"    - {gate}_enable ( {gate}_tielo L_LO ) ( {gate} GATE ) + USE SIGNAL ;")
                loads = "".join(f" ( {flop} CLK )" for flop in sorted(flops[group]))
                out.append(f"    - {gate}_clock ( {gate} GCLK ){loads} + USE CLOCK ;")
        if section == "COMPONENTS" and re.match(r"^    - spare_gate_\d+", line):
            continue
        if section == "NETS":
            found = NET.match(line)
            if found and found.group(1).startswith("spare_gate_"):
                continue
            line = re.sub(r" \( spare_gate_\d+ \w+ \)", "", line)
            if found and found.group(1) in ("clk", "reg_clk", "scan_en"):
                pin = "SCE" if found.group(1) == "scan_en" else "CLK"
                for group in sorted(flops):
                    domain = "reg_clk" if group == "21" else "clk"
                    if pin == "SCE" or found.group(1) == domain:
                        line = line.replace(" + USE ", f" ( spare_gate_{group} {pin} ) + USE ", 1)
        out.append(line)

    text = "\n".join(out) + "\n"
    components = sum(1 for line in text.splitlines() if COMPONENT.match(line) or re.match(r"^    - \S+ \S+ \+ (PLACED|FIXED|UNPLACED)", line))
    nets = text[text.index("\nNETS "):text.index("END NETS")].count("\n    - ")
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {len([l for l in text.splitlines() if l.startswith('    - ') and ' + ' in l and text.index(l) < text.index('END COMPONENTS')])} ;", text, flags=re.M)
    text = re.sub(r"^NETS \d+ ;", f"NETS {nets} ;", text, flags=re.M)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
