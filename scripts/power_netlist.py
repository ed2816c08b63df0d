#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

NET = re.compile(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)")


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def pin_saif(args):
    """Writes the activity of each net onto the pins that it connects."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    header = []
    activity = {}
    with open(args.saif) as text:
        for line in text:
            found = NET.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = found.group(2)
            elif not activity and line.startswith(("(SAIF", "(DIRECTION", "(DESIGN", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "(DURATION")):
                header.append(line.rstrip("\n"))
    if not activity:
        raise SystemExit(f"{args.saif}: no net activity")

    top = [name for name in netlist.ports if name in activity]
    connected = 0
    written = 0
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header[1:]) + "\n")
        out.write(f"(INSTANCE {args.scope.split('/')[0]}\n(INSTANCE {args.scope.split('/')[1]}\n(NET\n")
        for name in top:
            out.write(f"({escape(name)} {activity[name]})\n")
        out.write(")\n")
        for instance, (cell, pins) in netlist.cells.items():
            lines = []
            for pin, net in pins.items():
                connected += 1
                if net in activity:
                    lines.append(f"({escape(pin)} {activity[net]})\n")
            if lines:
                written += len(lines)
                out.write(f"(INSTANCE {instance}\n(NET\n" + "".join(lines) + ")\n)\n")
        out.write(")\n)\n)\n")
    print(f"{written} of {connected} connected cell pins and {len(top)} ports carry activity")


def gated_flops(args):
    """Share of flops whose clock comes through a clock gate."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    flops = 0
    gated = 0
    for name, (cell, pins) in netlist.cells.items():
        if cell not in library.sequential:
            continue
        flops += 1
        net = pins.get("CLK")
        for _ in range(1000):
            driver, _ = netlist.drivers.get(net, (None, None))
            if driver in (None, "port"):
                break
            driver_cell, driver_pins = netlist.cells[driver]
            if scan_shift.is_clock_gate(driver_cell):
                gated += 1
                break
            through = scan_shift.passes_through(library, driver_cell)
            if not through:
                break
            net = driver_pins[through[0]]
    if flops == 0:
        raise SystemExit(f"{args.netlist}: no flops")
    print(f"gated_flops {gated} {flops}")


def spare_cells(args):
    """Spare cells, and the buffers whose loads are spare cells alone (the spare flops' clock leaves)."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    serves = {}

    def spares_only(name):
        if name.startswith("spare_"):
            return True
        if name not in serves:
            serves[name] = False
            cell, pins = netlist.cells[name]
            if scan_shift.passes_through(library, cell) and not scan_shift.is_clock_gate(cell):
                outputs = [net for pin, net in pins.items() if library.directions[cell].get(pin) == "output"]
                loads = [load for net in outputs for load, _ in netlist.loads.get(net, [])]
                serves[name] = bool(loads) and all(spares_only(load) for load in loads)
        return serves[name]

    spares = [name for name in netlist.cells if name.startswith("spare_")]
    if not spares:
        raise SystemExit(f"{args.netlist}: no spare cells")
    for name in netlist.cells:
        spares_only(name)
    for name in spares:
        print(f"spare {name}")
    for name in sorted(name for name, only in serves.items() if only):
        print(f"serving {name}")


GROUPS = ["port nets and input buffers", "input registers", "front end past the input registers",
          "clock tree and gates", "counters", "banks", "other"]
COUNTERS = re.compile(r"\.(dropped_count|early_count|late_count)\[|^u_frame\.stray_shots\[")
INPUTS = re.compile(r"^g_channel\[\d\]\.u_frontend\.(valid_in|therm\[|coarse\[)")
FRONT_END = re.compile(r"^g_channel\[\d\]\.")


def read_instance_power(path):
    power = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5 and re.match(r"^[-+.\deE]+$", fields[3]):
                power[fields[4].replace("\\", "")] = float(fields[3])
    if not power:
        raise SystemExit(f"{path}: no instance power read")
    return power


def power_groups(args):
    """Power of each window by group of cells, and the change from the first window."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    group = {}

    # clock network: back from every clock pin through buffers and gates
    pending = [net for _, pins in netlist.cells.values() for pin, net in pins.items() if pin in ("CLK", "A_CLK", "B_CLK")]
    while pending:
        driver, _ = netlist.drivers.get(pending.pop(), (None, None))
        if driver in (None, "port") or driver in group:
            continue
        cell, pins = netlist.cells[driver]
        through = scan_shift.passes_through(library, cell)
        if scan_shift.is_clock_gate(cell):
            group[driver] = "clock tree and gates"
            pending.append(pins.get("CLK"))
        elif through:
            group[driver] = "clock tree and gates"
            pending.append(pins.get(through[0]))

    # flops and banks by name
    for name, (cell, _) in netlist.cells.items():
        if name in group:
            continue
        if cell.startswith("RM_IHPSG13"):
            group[name] = "banks"
        elif cell in library.sequential:
            if COUNTERS.search(name):
                group[name] = "counters"
            elif INPUTS.search(name):
                group[name] = "input registers"
            elif FRONT_END.search(name):
                group[name] = "front end past the input registers"
            else:
                group[name] = "other"

    # buffers on the input ports' nets
    pending = [net for net, kind in netlist.ports.items() if kind == "input"]
    while pending:
        for load, _ in netlist.loads.get(pending.pop(), []):
            cell, pins = netlist.cells[load]
            through = scan_shift.passes_through(library, cell)
            if load not in group and through:
                group[load] = "port nets and input buffers"
                pending += [net for pin, net in pins.items() if pin not in library.directions[cell] or
                            library.directions[cell][pin] == "output"]

    # other logic joins the registers or gates that it feeds, counters first
    def claim(names, label):
        pending = []
        for name in names:
            cell, pins = netlist.cells[name]
            pending += [net for pin, net in pins.items()
                        if library.directions.get(cell, {}).get(pin.split("[")[0]) == "input" and pin != "CLK"]
        while pending:
            driver, _ = netlist.drivers.get(pending.pop(), (None, None))
            if driver in (None, "port") or driver in group:
                continue
            cell, pins = netlist.cells[driver]
            group[driver] = label
            pending += [net for pin, net in pins.items()
                        if library.directions.get(cell, {}).get(pin.split("[")[0]) == "input"]
    for label in ["counters", "input registers", "front end past the input registers"]:
        claim([name for name, kind in group.items() if kind == label and name in netlist.cells
               and netlist.cells[name][0] in library.sequential], label)
    claim([name for name, (cell, _) in netlist.cells.items() if scan_shift.is_clock_gate(cell)], "clock tree and gates")
    claim([name for name, kind in group.items() if kind in ("other", "banks")], "other")

    windows = []
    for item in args.window:
        label, path = item.split("=", 1)
        power = read_instance_power(path)
        missing = [name for name in power if name not in netlist.cells]
        if missing:
            raise SystemExit(f"{path}: {len(missing)} instances not in the netlist, such as {missing[0]}")
        totals = dict.fromkeys(GROUPS, 0.0)
        for name, watts in power.items():
            totals[group.get(name, "other")] += watts * 1e3
        windows.append((label, totals))
    first = windows[0][1]
    print("group" + "".join(f"  {label:>12}" for label, _ in windows) + "".join(
        f"  {label + ' - ' + windows[0][0]:>24}" for label, _ in windows[1:]))
    for name in GROUPS + ["total"]:
        values = [sum(totals.values()) if name == "total" else totals[name] for _, totals in windows]
        base = sum(first.values()) if name == "total" else first[name]
        print(f"{name:36}" + "".join(f"  {value:12.4f}" for value in values) +
              "".join(f"  {value - base:24.4f}" for value in values[1:]))


def main():
    parser = argparse.ArgumentParser(description="Netlist views for the power figures.")
    commands = parser.add_subparsers(dest="command", required=True)
    saif = commands.add_parser("saif", help="net activity onto cell pins")
    saif.add_argument("--netlist", required=True)
    saif.add_argument("--liberty", action="append", required=True)
    saif.add_argument("--saif", required=True)
    saif.add_argument("--scope", default="tof_hist_tb/dut")
    saif.add_argument("--out", required=True)
    gated = commands.add_parser("gated", help="flops behind clock gates")
    gated.add_argument("--netlist", required=True)
    gated.add_argument("--liberty", action="append", required=True)
    groups = commands.add_parser("groups", help="power of each window by group of cells, in mW")
    groups.add_argument("--netlist", required=True)
    groups.add_argument("--liberty", action="append", required=True)
    groups.add_argument("--window", action="append", required=True, help="NAME=instance power report")
    spares = commands.add_parser("spares", help="spare cells and the buffers that serve them alone")
    spares.add_argument("--netlist", required=True)
    spares.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()
    {"saif": pin_saif, "gated": gated_flops, "groups": power_groups, "spares": spare_cells}[args.command](args)


if __name__ == "__main__":
    main()
