#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

MACRO_CLOCKS = ("A_CLK", "B_CLK")


def stop(message):
    print(f"FAIL clock tree cells: {message}")
    sys.exit(1)


def read_registers(netlist, library, bank):
    """Flops whose D input the bank's A_DOUT reaches through buffers and inverters alone."""
    _, pins = netlist.cells[bank]
    pending = [net for pin, net in pins.items() if pin.startswith("A_DOUT")]
    found, seen = set(), set(pending)
    while pending:
        for load, pin in netlist.loads.get(pending.pop(), []):
            cell, load_pins = netlist.cells[load]
            if cell in library.sequential and pin == "D":
                found.add(load)
                continue
            through = scan_shift.passes_through(library, cell)
            if through and pin == through[0]:
                for out_pin, net in load_pins.items():
                    if out_pin != pin and net not in seen:
                        seen.add(net)
                        pending.append(net)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="cells of the clk tree and the depth of each bank's clock")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    library = scan_shift.read_liberty(args.liberty)
    if not library.sequential:
        stop("no flip-flop in the Liberty files")
    netlist = scan_shift.read_netlist(args.netlist, library.directions)

    # every cell above a register or bank clock pin of the clock
    leaves, branches, banks = collections.Counter(), collections.Counter(), []
    counted = set()
    for name, (cell, pins) in netlist.cells.items():
        if cell in library.sequential:
            clock_pins = ["CLK"]
        elif any(pin in pins for pin in MACRO_CLOCKS):
            clock_pins = list(MACRO_CLOCKS)
            banks.append(name)
        else:
            continue
        for pin in clock_pins:
            port, cells = scan_shift.clock_path(netlist, library, pins.get(pin))
            if port is None:
                stop(f"{name}/{pin} does not reach a clock port through the tree")
            if port != args.clock:
                continue
            for index, tree_cell in enumerate(cells):
                if tree_cell in counted:
                    continue
                counted.add(tree_cell)
                tree_type = netlist.cells[tree_cell][0]
                kind = "gate" if scan_shift.is_clock_gate(tree_type) else tree_type
                (leaves if index == 0 and cell in library.sequential else branches)[kind] += 1
    if not banks:
        stop("no bank clock pin in the netlist")

    print(f"{args.clock} tree of {args.netlist}")
    for label, counts in (("leaves", leaves), ("trunk, branches and bank buffers", branches)):
        print(f"  {label}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # each bank: its one clock net, the net that feeds its buffer and its read registers' depth
    for bank in sorted(banks):
        _, pins = netlist.cells[bank]
        if pins.get("A_CLK") != pins.get("B_CLK"):
            stop(f"{bank}: A_CLK and B_CLK on different nets")
        driver, _ = netlist.drivers.get(pins["A_CLK"], (None, None))
        feed = scan_shift.clock_input(netlist, library, driver) if driver not in (None, "port") else None
        if feed is None:
            stop(f"{bank}: its clock net has no buffer")
        port, above = scan_shift.clock_path(netlist, library, feed)
        if port != args.clock:
            stop(f"{bank}: feeding net {feed} does not reach {args.clock}")
        registers = read_registers(netlist, library, bank)
        if not registers:
            stop(f"{bank}: no read register found behind A_DOUT")
        depths = sorted({len(scan_shift.clock_path(netlist, library, netlist.cells[flop][1]["CLK"])[1])
                         for flop in registers})
        print(f"  {bank}: feeding net {feed}, {len(above)} cells below {args.clock}; "
              f"{len(registers)} read registers, {depths[0]} to {depths[-1]} cells below; "
              f"{depths[0] - len(above)} to {depths[-1] - len(above)} levels apart")
    print(f"PASS clock tree cells: {sum(leaves.values())} leaves, {len(banks)} banks traced to {args.clock}")


if __name__ == "__main__":
    main()
