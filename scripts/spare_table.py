#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

COLUMNS = ["cluster", "cell", "kind", "x_um", "y_um", "orientation", "band", "tie_nets", "clock_net", "clock_port",
           "gate", "reset_net", "chain", "chain_position", "scan_from", "scan_to"]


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


def scan_only(design, net, driver, depth=0):
    """Whether a flop output reaches nothing but the next scan input or a scan output port."""
    for member, pin in design.nets.get(net, []):
        kind = design.cells.get(member, ("",))[0]
        if (member, pin) == driver:
            continue
        if member == "PIN":
            if not pin.startswith("scan_out["):
                return False
        elif kind.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")) and pin == "A" and depth < 16:
            output = (member, "Y" if kind.startswith("sg13g2_inv_") else "X")
            if not scan_only(design, design.net_of.get(output), output, depth + 1):
                return False
        elif not (kind.startswith("sg13g2_sdf") and pin == "SCD"):
            return False
    return True


def gate_used(design, name, kind):
    """Whether the layout opens a spare gate: GATE off its tie-low, or either tie cell driving anything else."""
    if kind == "gate":
        members = design.nets.get(design.net_of.get((name, "GATE")), [])
        return (f"{name}_tielo", "L_LO") not in members
    pin = "L_LO" if kind == "tielo" else "L_HI"
    gate = name.rsplit("_", 1)[0]
    loads = [member for member in design.nets.get(design.net_of.get((name, pin)), []) if member != (name, pin)]
    return loads != ([(gate, "GATE")] if kind == "tielo" else [])


def used(design, pins, name, kind, group):
    """Whether the layout connects a spare: an input off its tie net, or an output that drives a load."""
    master = design.cells[name][0]
    if group == "gate":
        return gate_used(design, name, kind)
    if kind == "tielo":
        loads = design.nets.get(design.net_of.get((name, "L_LO")), [])
        return any(not member.startswith(f"spare_{group}_") for member, _ in loads)
    for pin, direction in pins.get(master, {}).items():
        net = design.net_of.get((name, pin))
        if net is None or (kind == "flop" and pin in ("CLK", "RESET_B", "SCD", "SCE")):
            continue
        if direction == "OUTPUT":
            if kind == "flop" and not scan_only(design, net, (name, pin)) or kind != "flop" and len(design.nets.get(net, [])) > 1:
                return True
        elif not any(design.cells.get(member, ("",))[0] == "sg13g2_tielo" for member, _ in design.nets.get(net, [])):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="routed design")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", action="store_true", help="adds a column that marks the spares the layout connects")
    parser.add_argument("--target", default="spare-table", help="make target named in the file's first line")
    parser.add_argument("--changes", help="pin changes of a metal-only change (JSON), whose spares alone must be used")
    parser.add_argument("--config", action="append", default=[], help="the flow's settings, which name the bank")
    arguments = parser.parse_args()
    marked = bool(arguments.used or arguments.changes)
    floorplan.BANK = floorplan.read_settings(arguments.config).get("SRAM", floorplan.BANK)

    design = floorplan.Design(arguments.layout, floorplan.read_sizes(arguments.lef))
    pins = floorplan.read_pins(arguments.lef)
    bands, _ = floorplan.regions(design)
    spares = sorted(name for name in design.cells if floorplan.SPARE.match(name) or floorplan.SPARE_GATE.match(name))
    if not spares:
        raise SystemExit(f"{arguments.layout}: no spare cells")
    scan = chains(design)

    rows = []
    order = list(floorplan.CLUSTER) + [kind for kind in floorplan.REGISTER_BLOCK if kind not in floorplan.CLUSTER]
    gate_order = ["gate", "tielo", "tiehi"]
    for name in spares:
        gate = floorplan.SPARE_GATE.match(name)
        if gate:
            group, kind, index = "gate", gate.group(2) or "gate", gate.group(1)
        else:
            group, kind, index = floorplan.SPARE.match(name).groups()
        master, box, orientation = design.cells[name]
        if box is None:
            raise SystemExit(f"{name} is not placed")
        y = (box[1] + box[3]) / 2
        row = {"cluster": f"spare_{index}" if gate else f"spare_{group}", "cell": name, "kind": master, "x_um": f"{box[0]:.2f}",
               "y_um": f"{box[1]:.2f}", "orientation": orientation,
               "band": next((band for band, (bottom, top) in bands.items() if bottom <= y <= top), None)}
        if row["band"] is None:
            # beside a bank row, in a channel between bank columns or at the core's edge
            row["band"] = "lower channels" if y < bands["central"][0] else "upper channels"
        ties = sorted({design.net_of[(name, pin)] for pin, direction in pins.get(master, {}).items()
                       if direction == "INPUT" and pin not in ("CLK", "RESET_B", "SCD", "SCE")
                       and (name, pin) in design.net_of})
        if kind == "tielo":
            ties = [design.net_of.get((name, "L_LO"), "none")]
        elif kind == "tiehi":
            ties = [design.net_of.get((name, "L_HI"), "open")]
        elif kind == "gate":
            ties = [design.net_of.get((name, "GATE"), "none")]
        row["tie_nets"] = " ".join(ties)
        if kind == "gate":
            clock, _ = floorplan.source(design, pins, design.net_of.get((name, "CLK")))
            row["clock_net"] = design.net_of.get((name, "CLK"), "none")
            row["clock_port"] = clock[1] if clock and clock[0] == "PIN" else "none"
        if kind == "flop":
            # the port behind the flop's spare gate, and the gate itself
            clock, _ = floorplan.source(design, pins, design.net_of.get((name, "CLK")))
            row["clock_net"] = design.net_of.get((name, "CLK"), "none")
            row["gate"] = "none"
            if clock and "lgcp" in design.cells.get(clock[0], ("",))[0]:
                row["gate"] = clock[0]
                clock, _ = floorplan.source(design, pins, design.net_of.get((clock[0], "CLK")))
            row["clock_port"] = clock[1] if clock and clock[0] == "PIN" else "none"
            row["reset_net"] = design.net_of.get((name, "RESET_B"), "none")
            row.update(scan.get(name, {"chain": "none"}))
        if marked:
            row["used"] = "yes" if used(design, pins, name, kind, group) else "no"
        # each group's gate and its tie cells follow the group's own cells
        key = (index, len(order) + gate_order.index(kind), 0) if gate else (group, order.index(kind), int(index))
        rows.append((key, row))

    with open(arguments.out, "w", newline="") as out:
        out.write(f"# made by scripts/spare_table.py (make {arguments.target}) from {arguments.layout}, "
                  "x and y at the lower left corner\n")
        writer = csv.DictWriter(out, COLUMNS + ["used"] * marked, restval="", lineterminator="\n")
        writer.writeheader()
        writer.writerows(row for _, row in sorted(rows, key=lambda item: item[0]))
    taken = {row["cell"] for _, row in rows if row.get("used") == "yes"}
    print(f"{len(rows)} spare cells written to {arguments.out}" + (f", {len(taken)} used" if marked else ""))
    if arguments.changes:
        with open(arguments.changes) as changes:
            listed = set(json.load(changes)["spares"])
        for name in sorted(listed - taken):
            print(f"FAIL {name} is taken by the change but not connected")
        for name in sorted(taken - listed):
            print(f"FAIL {name} is connected but not taken by the change")
        print(f"{len(listed)} spares taken by the change, {len(listed & taken)} of them connected")
        return 1 if listed != taken else 0


if __name__ == "__main__":
    sys.exit(main())
