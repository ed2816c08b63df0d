#!/usr/bin/env python3
import argparse
import csv
import json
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


def find_spares(netlist, library):
    """Spare cells, and the buffers whose loads are spare cells alone (the spare flops' clock leaves)."""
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
    for name in netlist.cells:
        spares_only(name)
    return spares, sorted(name for name, only in serves.items() if only)


def spare_cells(args):
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    spares, serving = find_spares(netlist, library)
    if not spares:
        raise SystemExit(f"{args.netlist}: no spare cells")
    for name in spares:
        print(f"spare {name}")
    for name in serving:
        print(f"serving {name}")


GROUPS = ["port nets and input buffers", "input registers", "front end past the input registers",
          "clock tree and gates", "counters", "banks", "other"]
COUNTERS = re.compile(r"\.(dropped_count|early_count|late_count)\[|^u_frame\.stray_shots\[")
INPUTS = re.compile(r"^g_channel\[\d\]\.u_frontend\.(valid_in|therm\[|coarse\[)")
FRONT_END = re.compile(r"^g_channel\[\d\]\.")


def read_instance_power(path, column=3):
    power = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5 and re.match(r"^[-+.\deE]+$", fields[3]):
                power[fields[4].replace("\\", "")] = float(fields[column])
    if not power:
        raise SystemExit(f"{path}: no instance power read")
    return power


def drivers_back(netlist, pending, done):
    """Cells that drive the nets in pending, which the caller may add to, each once and
    none that done holds."""
    while pending:
        driver, _ = netlist.drivers.get(pending.pop(), (None, None))
        if driver in (None, "port") or driver in done:
            continue
        yield driver, netlist.cells[driver]


def power_groups(args):
    """Power of each window by group of cells, and the change from the first window."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    group = {}

    # clock network: back from every clock pin through buffers and gates
    pending = [net for _, pins in netlist.cells.values() for pin, net in pins.items() if pin in ("CLK", "A_CLK", "B_CLK")]
    for driver, (cell, pins) in drivers_back(netlist, pending, group):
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


BREAKDOWN = [
    ("clock_tree", "clock tree buffers and their nets"),
    ("clock_gates", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data and internal"),
]
EVENT_PORTS = re.compile(r"^ev_")
HOLD_CELLS = re.compile(r"^sg13g2_dlygate|^\S+ hold\d+$")
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")
SIGNOFF_SPLIT = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
REPORT_GROUPS = ["Clock", "Sequential", "Combinational", "Macro"]


def breakdown_rows():
    import layout_picture
    rows = list(BREAKDOWN)
    rows += [(f"logic_{unit}", f"logic, {label}") for unit, label, _ in layout_picture.UNITS
             if unit not in ("clock", "other")]
    rows += [("event_ports", "event ports, their buffers and input registers"),
             ("bank_hold", "hold buffers at the bank inputs"),
             ("spares", "spares and the buffers that serve them alone"),
             ("other", "other")]
    return rows, layout_picture


def breakdown_groups(netlist, library, layout_picture):
    """Group of every standard cell. Flops stay "register" until their power is split."""
    group = {}
    spares, serving = find_spares(netlist, library)
    for name in spares + serving:
        group[name] = "spares"
    for name, (cell, _) in netlist.cells.items():
        if name in group:
            continue
        if cell.startswith("RM_IHPSG13"):
            group[name] = "macro"
        elif scan_shift.is_clock_gate(cell):
            group[name] = "clock_gates"

    def outputs(cell, pins):
        return [net for pin, net in pins.items() if library.directions[cell].get(pin) == "output"]

    # clock tree, back from every clock pin through buffers, inverters and gates
    pending = [net for _, pins in netlist.cells.values() for pin, net in pins.items() if pin in CLOCK_PINS]
    seen = set()
    for driver, (cell, pins) in drivers_back(netlist, pending, seen):
        seen.add(driver)
        through = scan_shift.passes_through(library, cell)
        if scan_shift.is_clock_gate(cell):
            pending.append(pins.get("CLK"))
        elif through:
            group.setdefault(driver, "clock_tree")
            pending.append(pins.get(through[0]))

    # hold buffers in front of the bank inputs (delay cells, or buffers that the hold repair
    # inserted), whose loads are bank pins or such buffers alone
    def feeds_banks_only(name):
        cell, pins = netlist.cells[name]
        loads = [load for net in outputs(cell, pins) for load, _ in netlist.loads.get(net, [])]
        return bool(loads) and all(group.get(load) in ("macro", "bank_hold") for load in loads)

    pending = [net for name, kind in group.items() if kind == "macro"
               for pin, net in netlist.cells[name][1].items()
               if pin not in CLOCK_PINS and library.directions.get(netlist.cells[name][0], {}).get(pin.split("[")[0]) == "input"]
    for driver, (cell, pins) in drivers_back(netlist, pending, group):
        through = scan_shift.passes_through(library, cell)
        if through and not through[1] and HOLD_CELLS.search(f"{cell} {driver}") and feeds_banks_only(driver):
            group[driver] = "bank_hold"
            pending.append(pins[through[0]])

    # event ports forward through buffers to the registers that take them
    pending = [net for net, kind in netlist.ports.items() if kind == "input" and EVENT_PORTS.search(net)]
    while pending:
        for load, pin in netlist.loads.get(pending.pop(), []):
            if load in group:
                continue
            cell, pins = netlist.cells[load]
            if cell in library.sequential and pin == "D":
                group[load] = "event_ports"
            elif scan_shift.passes_through(library, cell):
                group[load] = "event_ports"
                pending += outputs(cell, pins)

    for name, (cell, _) in netlist.cells.items():
        if name not in group and cell in library.sequential:
            group[name] = "register"

    # logic by unit, as the layout picture colours it
    units = {name: layout_picture.unit_of(name, cell) for name, (cell, _) in netlist.cells.items()
             if group.get(name) != "macro"}
    nets = {}
    for name, (_, pins) in netlist.cells.items():
        for net in set(pins.values()):
            if not net.startswith(("1'b", "1'h")):
                nets.setdefault(net, []).append(name)
    layout_picture.fill_units(units, nets.values())
    for name, unit in units.items():
        if name not in group:
            group[name] = f"logic_{unit}" if unit not in ("clock", "other") else "other"
    return group


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_report_groups(path):
    groups = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in REPORT_GROUPS:
                groups[fields[0]] = float(fields[4]) * 1e3
    missing = [name for name in REPORT_GROUPS if name not in groups]
    if missing:
        stop(f"power breakdown: no {', '.join(missing)} row in {path}")
    return groups


def power_breakdown(args):
    """Standard-cell power of each window by group, checked against the window's total."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    rows, layout_picture = breakdown_rows()
    group = breakdown_groups(netlist, library, layout_picture)
    folder = Path(args.dir)

    cells_mw = {}
    with open(folder / "figures.txt") as text:
        for line in text:
            fields = line.split()
            if fields[:1] == ["power"]:
                cells_mw[fields[1]] = float(fields[2])

    failed = []
    table = {}
    counts = {key: 0 for key, _ in rows}
    for name, kind in group.items():
        if kind == "register":
            counts["register_clock"] += 1
            counts["register_data"] += 1
        elif kind != "macro":
            counts[kind] += 1
    for window in args.windows:
        if window not in cells_mw:
            stop(f"power breakdown: no total for {window} in {folder / 'figures.txt'}")
        power = read_instance_power(folder / f"{window}.instances")
        clock = read_instance_power(folder / f"{window}.flops", column=0)
        unknown = [name for name in power if name not in group]
        if unknown:
            stop(f"power breakdown: {len(unknown)} instances of {window} not in the netlist, such as {unknown[0]}")
        totals = {key: 0.0 for key, _ in rows}
        for name, watts in power.items():
            kind = group[name]
            if kind == "macro":
                continue
            if kind == "register":
                if name not in clock:
                    stop(f"power breakdown: flop {name} has no clock-only power in {window}.flops")
                totals["register_clock"] += clock[name] * 1e3
                totals["register_data"] += (watts - clock[name]) * 1e3
            else:
                totals[kind] += watts * 1e3
        total = sum(totals.values())
        if abs(total - cells_mw[window]) > 1e-3 * cells_mw[window]:
            failed.append(f"{window}: the groups sum to {total:.4f} mW, the window's standard cells to "
                          f"{cells_mw[window]:.4f} mW")
        if totals["register_data"] < 0:
            failed.append(f"{window}: the flops' clock-only internal power exceeds their whole power")
        table[window] = (totals, total, read_report_groups(folder / f"{window}.power.log"))

    try:
        with open(args.signoff) as text:
            figures = json.load(text)["figures"]
        signoff = {key: float(figures[key]) for key in SIGNOFF_SPLIT}
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"power breakdown: no sign-off split in {args.signoff} ({error!r})")

    lines = [f"standard-cell power by group, mW, {args.title}"]
    lines.append(f"{'group':50} {'cells':>6}" + "".join(f" {window:>12}" for window in args.windows))
    for key, label in rows:
        lines.append(f"{label:50} {counts[key]:6d}" + "".join(f" {table[window][0][key]:12.4f}" for window in args.windows))
    lines.append(f"{'sum of the groups':50} {'':6}" + "".join(f" {table[window][1]:12.4f}" for window in args.windows))
    lines.append(f"{'standard cells, report_power':50} {'':6}" + "".join(f" {cells_mw[window]:12.4f}" for window in args.windows))
    lines.append("")
    lines.append("Register clock pins are each flop's internal power in a second report of the same window, in")
    lines.append("which every flop pin but the clock keeps its duty and has no toggles. Register data and")
    lines.append("internal is the rest of the flops' power. Each cell's power includes the switching of the")
    lines.append("nets that it drives, so a clock buffer's row holds its clock nets.")
    lines.append("")
    lines.append("report_power groups, mW" + "".join(f" {window:>12}" for window in args.windows) + f"  {'sign-off':>12}")
    for name, key in zip(REPORT_GROUPS, SIGNOFF_SPLIT):
        lines.append(f"{name:23}" + "".join(f" {table[window][2][name]:12.4f}" for window in args.windows) +
                     f"  {signoff[key]:12.4f}")
    lines.append(f"The sign-off column is {args.signoff} (its own run of test=workload, start to end).")
    for fault in failed:
        lines.append(f"FAIL power breakdown, {fault}")
    text = "\n".join(lines) + "\n"
    (folder / "breakdown.txt").write_text(text)
    print(text, end="")

    with open(folder / "breakdown.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group", "label", "cells"] + [f"{window}_mw" for window in args.windows])
        for key, label in rows:
            writer.writerow([key, label, counts[key]] + [f"{table[window][0][key]:.6f}" for window in args.windows])
        writer.writerow(["sum", "sum of the groups", ""] + [f"{table[window][1]:.6f}" for window in args.windows])
        writer.writerow(["report_power", "standard cells, report_power", ""] + [f"{cells_mw[window]:.6f}" for window in args.windows])
        for name, key in zip(REPORT_GROUPS, SIGNOFF_SPLIT):
            writer.writerow([f"report_power_{name.lower()}", f"report_power {name}", ""] +
                            [f"{table[window][2][name]:.6f}" for window in args.windows])
        for key in SIGNOFF_SPLIT:
            writer.writerow([f"signoff_{key}", f"sign-off {key}, whole test=workload run", "", f"{signoff[key]:.6f}"])
    if failed:
        sys.exit(1)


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
    breakdown = commands.add_parser("breakdown", help="standard-cell power of each window by group, in mW")
    breakdown.add_argument("--netlist", required=True)
    breakdown.add_argument("--liberty", action="append", required=True)
    breakdown.add_argument("--dir", required=True, help="the check's folder, with figures.txt and each window's files")
    breakdown.add_argument("--windows", nargs="+", required=True)
    breakdown.add_argument("--signoff", required=True, help="the sign-off's report.json")
    breakdown.add_argument("--title", default="typical corner")
    spares = commands.add_parser("spares", help="spare cells and the buffers that serve them alone")
    spares.add_argument("--netlist", required=True)
    spares.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()
    {"saif": pin_saif, "gated": gated_flops, "groups": power_groups, "spares": spare_cells,
     "breakdown": power_breakdown}[args.command](args)


if __name__ == "__main__":
    main()
