#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}


def tokens(path):
    for token in TOKEN.findall(Path(path).read_text()):
        if not token.startswith(("//", "/*")):
            yield token[1:] if token.startswith("\\") else token


def read_range(stream, token):
    if token != "[":
        return None, token
    msb = int(next(stream))
    next(stream)
    lsb = int(next(stream))
    next(stream)
    return (msb, lsb), next(stream)


def bits(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = 1 if msb < lsb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(stream, ranges):
    """Bits of one connection, most significant first, up to and including its ')'."""
    found = []
    token = next(stream)
    while token != ")":
        if token in ("{", "}", ","):
            token = next(stream)
            continue
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            found.extend([f"1'b{value[-1]}"] * int(width or 1))
            token = next(stream)
            continue
        name = token
        token = next(stream)
        if token == "[":
            index = next(stream)
            next(stream)
            found.append(f"{name}[{index}]")
            token = next(stream)
        else:
            found.extend(bits(name, ranges))
    return found


def read_netlist(path, directions):
    netlist = Netlist()
    ranges = {}
    stream = tokens(path)
    for token in stream:
        if token == "module":
            break
    while next(stream) != ";":
        pass
    for token in stream:
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            kind = token
            span, token = read_range(stream, next(stream))
            while token != ";":
                if token != ",":
                    if span:
                        ranges[token] = span
                    if kind != "wire":
                        for bit in bits(token, ranges):
                            netlist.ports[bit] = kind
                token = next(stream)
            continue
        if token == "assign":
            raise SystemExit(f"{path}: assign statements are not read")
        cell, name = token, next(stream)
        if next(stream) != "(":
            raise SystemExit(f"{path}: instance {name} of {cell} is not followed by its connections")
        pins = {}
        token = next(stream)
        while token != ")":
            if token == ".":
                pin = next(stream)
                next(stream)
                found = read_expression(stream, ranges)
                if len(found) == 1:
                    pins[pin] = found[0]
                else:
                    for index, bit in enumerate(found):
                        pins[f"{pin}[{len(found) - 1 - index}]"] = bit
            token = next(stream)
        next(stream)
        netlist.cells[name] = (cell, pins)

    for bit, kind in netlist.ports.items():
        if kind == "input":
            netlist.drivers[bit] = ("port", bit)
    for name, (cell, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin.split("[")[0]) == "output":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


class Library:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = set()


def read_liberty(paths):
    library = Library()
    for path in paths:
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]*)"?\s*\)', line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell, cell_depth = name, depth
                        library.directions[cell] = {}
                        library.functions[cell] = {}
                    elif cell and pin is None:
                        pin, pin_depth = name, depth
                if cell and re.match(r"\s*ff\s*\(", line):
                    library.sequential.add(cell)
                found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if found and pin:
                    library.directions[cell][pin] = found.group(1)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and pin:
                    library.functions[cell][pin] = found.group(1).replace(" ", "")
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return library


def passes_through(library, cell):
    """The input of a single-input cell whose output repeats or inverts it, and the inversion."""
    inputs = [pin for pin, kind in library.directions.get(cell, {}).items() if kind == "input"]
    outputs = library.functions.get(cell, {})
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = next(iter(outputs.values()))
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return inputs[0], True
    return None


def is_clock_gate(cell):
    return re.match(r"sg13g2_\w*lgcp", cell) is not None


def clock_input(netlist, library, name):
    """The clock input net of a buffer, inverter or clock gate, or None for any other cell."""
    cell, pins = netlist.cells[name]
    through = passes_through(library, cell)
    if through:
        return pins.get(through[0])
    if is_clock_gate(cell):
        return pins.get("CLK")
    return None


def clock_path(netlist, library, net):
    """The clock port behind a clock pin's net and the tree cells between them, nearest first.
    The port is None where the walk meets an undriven net or a cell that is not part of a tree."""
    cells = []
    for _ in range(1000):
        driver, pin = netlist.drivers.get(net, (None, None))
        if driver is None:
            return None, cells
        if driver == "port":
            return pin, cells
        net = clock_input(netlist, library, driver)
        if net is None:
            return None, cells
        cells.append(driver)
    return None, cells


def clock_root(netlist, library, net):
    """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
    return clock_path(netlist, library, net)[0]


def trace_chain(netlist, library, chain):
    """Flops from scan_in to scan_out of one chain, with the inversions on the way."""
    flops = []
    inverted = False
    net = f"scan_out[{chain}]"
    while True:
        if net.startswith("1'b"):
            return flops[::-1], inverted, f"tied to {net}"
        driver, pin = netlist.drivers.get(net, (None, None))
        if driver is None:
            return flops[::-1], inverted, f"net {net} has no driver"
        if driver == "port":
            if pin == f"scan_in[{chain}]":
                return flops[::-1], inverted, None
            return flops[::-1], inverted, f"reaches the port {pin}"
        cell, pins = netlist.cells[driver]
        if "SCD" in pins and cell in library.sequential:
            if driver in flops:
                return flops[::-1], inverted, f"loops at {driver}"
            flops.append(driver)
            if pin not in ("Q", "Q_N"):
                return flops[::-1], inverted, f"leaves {driver} at {pin}"
            inverted ^= pin == "Q_N"
            net = pins["SCD"]
            continue
        through = passes_through(library, cell)
        if not through:
            return flops[::-1], inverted, f"net {net} is driven by {driver} ({cell})"
        inverted ^= through[1]
        net = pins[through[0]]


def find_chains(netlist, library):
    faults = []
    chains = []
    outputs = [re.fullmatch(r"scan_out\[(\d+)\]", port) for port in netlist.ports]
    for chain in sorted(int(found.group(1)) for found in outputs if found):
        flops, inverted, fault = trace_chain(netlist, library, chain)
        if fault:
            where = f"at {flops[0]}" if flops else "at scan_out"
            faults.append(f"scan chain {chain} breaks {len(flops)} flops before scan_out, {where}: {fault}")
            continue
        if not flops:
            faults.append(f"scan chain {chain} holds no flop")
            continue
        roots = sorted({str(clock_root(netlist, library, netlist.cells[flop][1].get("CLK"))) for flop in flops})
        if len(roots) != 1 or roots[0] not in ("clk", "reg_clk"):
            faults.append(f"scan chain {chain} mixes clocks or has none: {', '.join(roots)}")
            continue
        chains.append((chain, flops, inverted, roots[0]))

    scan_flops = {name for name, (cell, pins) in netlist.cells.items() if "SCD" in pins and cell in library.sequential}
    chained = {flop for _, flops, _, _ in chains for flop in flops}
    loose = sorted(scan_flops - chained)
    if loose and not faults:
        faults.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    if not chains and not faults:
        faults.append("no scan chain found")
    return chains, faults


def length_faults(chains, path, column):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows or column not in rows[0]:
        return [f"{path} has no column {column}"]
    stated = {int(row["chain"]): int(row[column]) for row in rows}
    found = {chain: len(flops) for chain, flops, _, _ in chains}
    faults = []
    for chain in sorted(set(stated) | set(found)):
        if stated.get(chain) != found.get(chain):
            faults.append(f"scan chain {chain} holds {found.get(chain, 0)} flops, "
                          f"the table states {stated.get(chain, 'none')} for {column}")
    if not faults:
        print(f"chain lengths equal the table's {column}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro simulation models")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lengths", help="table of the stated chain lengths, one column a release")
    parser.add_argument("--release", help="the release whose column the chains must match")
    parser.add_argument("--column", help="the column that the chains must match, in place of the release's")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, library.directions)
    chains, faults = find_chains(netlist, library)
    for chain, flops, inverted, clock in chains:
        print(f"scan chain {chain}: {len(flops)} flops on {clock}, {flops[0]} to {flops[-1]}"
              + (", inverting" if inverted else ""))
    if args.lengths:
        faults += length_faults(chains, args.lengths, args.column or f"release {args.release}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join([args.bench, args.netlist, *args.model]) + "\n")
    plusargs = []
    for chain, flops, inverted, clock in chains:
        plusargs += [f"+length{chain}={len(flops)}", f"+clock{chain}={clock}", f"+invert{chain}={int(inverted)}"]
    log = out / "scan_shift.log"
    simulate = shlex.split(os.environ.get("SIMULATE", "tools/simulate.sh"))
    run = subprocess.run(simulate + [str(out / "files.f"), "scan_shift_tb", str(log)] + plusargs)
    lines = log.read_text().splitlines() if log.exists() else []
    for line in lines:
        if line.startswith(("scan chain", "FAIL", "SCAN SHIFT")):
            print(line)
    if run.returncode != 0 or "SCAN SHIFT PASS" not in lines:
        print(f"FAIL scan shift simulation, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
