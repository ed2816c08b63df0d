#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

COLUMNS = ["cluster", "cell", "kind", "x_um", "y_um", "orientation", "band", "tie_nets", "clock_net", "clock_port",
           "reset_net", "chain", "chain_position", "scan_from", "scan_to"]


def chains(design):
    """Chain and position of every scan flop, with its neighbours, walked from each scan input."""
    placed = {}
    for port in sorted(name for name in design.pins if name.startswith("scan_in[")):
        chain = int(port[8:-1])
        net = design.net_of.get(("PIN", port))
        previous = port
        position = 0
        while True:
            reached = floorplan.follow(design, net)
            flops = [target for kind, target, _ in reached if kind == "flop"]
            ports = [target for kind, target, _ in reached if kind == "port"]
            if len(flops) != 1 or flops[0] in placed:
                if previous in placed:
                    placed[previous]["scan_to"] = " ".join(ports) or "none"
                break
            position += 1
            if previous in placed:
                placed[previous]["scan_to"] = flops[0]
            placed[flops[0]] = {"chain": chain, "chain_position": position, "scan_from": previous, "scan_to": ""}
            previous = flops[0]
            net = design.net_of.get((flops[0], "Q"))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="routed design")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = floorplan.Design(arguments.layout, floorplan.read_sizes(arguments.lef))
    pins = floorplan.read_pins(arguments.lef)
    bands, _ = floorplan.regions(design)
    spares = sorted(name for name in design.cells if floorplan.SPARE.match(name))
    if not spares:
        raise SystemExit(f"{arguments.layout}: no spare cells")
    scan = chains(design)

    rows = []
    order = list(floorplan.CLUSTER) + [kind for kind in floorplan.REGISTER_BLOCK if kind not in floorplan.CLUSTER]
    for name in spares:
        group, kind, index = floorplan.SPARE.match(name).groups()
        master, box, orientation = design.cells[name]
        if box is None:
            raise SystemExit(f"{name} is not placed")
        y = (box[1] + box[3]) / 2
        row = {"cluster": f"spare_{group}", "cell": name, "kind": master, "x_um": f"{box[0]:.2f}",
               "y_um": f"{box[1]:.2f}", "orientation": orientation,
               "band": next((band for band, (bottom, top) in bands.items() if bottom <= y <= top), "none")}
        ties = sorted({design.net_of[(name, pin)] for pin, direction in pins.get(master, {}).items()
                       if direction == "INPUT" and pin not in ("CLK", "RESET_B", "SCD", "SCE")
                       and (name, pin) in design.net_of})
        if kind == "tielo":
            ties = [design.net_of.get((name, "L_LO"), "none")]
        row["tie_nets"] = " ".join(ties)
        if kind == "flop":
            clock, _ = floorplan.source(design, pins, design.net_of.get((name, "CLK")))
            row["clock_net"] = design.net_of.get((name, "CLK"), "none")
            row["clock_port"] = clock[1] if clock and clock[0] == "PIN" else "none"
            row["reset_net"] = design.net_of.get((name, "RESET_B"), "none")
            row.update(scan.get(name, {"chain": "none"}))
        rows.append(((group, order.index(kind), int(index)), row))

    with open(arguments.out, "w", newline="") as out:
        out.write(f"# made by scripts/spare_table.py (make spare-table) from {arguments.layout}, "
                  "x and y at the lower left corner\n")
        writer = csv.DictWriter(out, COLUMNS, restval="", lineterminator="\n")
        writer.writeheader()
        writer.writerows(row for _, row in sorted(rows, key=lambda item: item[0]))
    print(f"{len(rows)} spare cells written to {arguments.out}")


if __name__ == "__main__":
    main()
