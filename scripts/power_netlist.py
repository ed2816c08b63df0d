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
    args = parser.parse_args()
    if args.command == "saif":
        pin_saif(args)
    else:
        gated_flops(args)


if __name__ == "__main__":
    main()
