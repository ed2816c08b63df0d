#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

GATE = re.compile(r"spare_gate_(\d\d|rf)$")
FLOP = re.compile(r"spare_(\d\d|rf)_flop_(\d+)$")
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def gate_behind(netlist, library, net):
    """The first cell behind a clock net that is not a buffer or an inverter."""
    for _ in range(1000):
        driver, _ = netlist.drivers.get(net, (None, None))
        if driver in (None, "port"):
            return None
        cell, pins = netlist.cells[driver]
        through = scan_shift.passes_through(library, cell)
        if not through:
            return driver
        net = pins.get(through[0])
    return None


def reconnect(text, changes):
    """The netlist text with the given pins of the given instances on new nets."""
    def edit(found):
        indent, cell, name, body = found.groups()
        if name not in changes:
            return found.group(0)
        pins = dict(PIN.findall(body))
        pins.update(changes[name])
        joined = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        return f"{indent}{cell} {name} ({joined});"
    return INSTANCE.sub(edit, text)


def main():
    parser = argparse.ArgumentParser(description="Spare flops behind their clock gates, simulated in functional mode.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro simulation models")
    parser.add_argument("--bench", default="tests/spares/spare_gates_tb.sv")
    parser.add_argument("--cycles", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    gates = sorted(name for name in netlist.cells if GATE.match(name))
    flops = sorted(name for name in netlist.cells if FLOP.match(name))
    faults = []
    if not gates:
        faults.append("no spare gate in the netlist")
    if not flops:
        faults.append("no spare flop in the netlist")

    # each spare flop's gate, and each gate's free tie-high
    behind = {}
    for flop in flops:
        gate = gate_behind(netlist, library, netlist.cells[flop][1].get("CLK"))
        behind[flop] = gate if gate in gates else None
        if behind[flop] is None:
            faults.append(f"{flop} is clocked through {gate or 'no cell'}, not a spare gate")
    for gate in gates:
        count = sum(1 for flop in flops if behind[flop] == gate)
        if count == 0:
            faults.append(f"{gate} clocks no spare flop")
        if f"{gate}_tiehi" not in netlist.cells:
            faults.append(f"{gate} has no tie-high {gate}_tiehi")
        print(f"{gate}: {count} spare flops")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
    if not gates or not flops or any(f"{gate}_tiehi" not in netlist.cells for gate in gates):
        return 1

    # Every copy takes each spare flop's D from the tie-high of its gate (of the first gate for
    # a flop behind none). The tie-high keeps its net where the netlist has one.
    high = {}
    for gate in gates:
        pins = netlist.cells[f"{gate}_tiehi"][1]
        high[gate] = pins.get("L_HI") or f"{gate}_high"
    text = Path(args.netlist).read_text()
    declared = [net for gate, net in high.items() if net == f"{gate}_high"]
    if declared:
        first = re.search(r"^\s*wire\s", text, re.M)
        if not first:
            raise SystemExit(f"{args.netlist}: no wire declaration to add the tie-high nets beside")
        text = text[:first.start()] + "".join(f" wire {net};\n" for net in declared) + text[first.start():]
    base = {f"{gate}_tiehi": {"L_HI": high[gate]} for gate in gates}
    for flop in flops:
        base[flop] = {"D": high[behind[flop] or gates[0]]}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    probes = out / "spare_gate_list.sv"
    probes.write_text(
        "`timescale 1ns/1ps\n\n"
        "package spare_gate_list;\n"
        f"  localparam int COUNT = {len(flops)};\n"
        "  localparam string NAMES [COUNT] = '{" + ", ".join(f'"{flop}"' for flop in flops) + "};\n"
        "endpackage\n\n"
        "module spare_gate_probes (output wire [spare_gate_list::COUNT-1:0] q);\n"
        + "".join(f"  assign q[{index}] = spare_gates_tb.dut.{flop}.Q;\n" for index, flop in enumerate(flops))
        + "endmodule\n")

    # the closed copy, then one copy a gate with that gate's GATE on its tie-high
    runs = [("closed", None)] + [(f"open_{GATE.match(gate).group(1)}", gate) for gate in gates]
    simulate = shlex.split(os.environ.get("SIMULATE", "tools/simulate.sh"))
    failed = bool(faults)
    for run, opened in runs:
        changes = {name: dict(pins) for name, pins in base.items()}
        if opened:
            changes[opened] = {"GATE": high[opened]}
        folder = out / run
        folder.mkdir(exist_ok=True)
        copy = folder / "netlist.v"
        copy.write_text(reconnect(text, changes))
        (folder / "files.f").write_text("\n".join([str(probes), args.bench, str(copy), *args.model]) + "\n")
        expect = "".join("1" if opened and behind[flop] == opened else "0" for flop in flops)
        log = folder / "spare_gates.log"
        result = subprocess.run(simulate + [str(folder / "files.f"), "spare_gates_tb", str(log),
                                            f"+run={run}", f"+expect={expect}", f"+cycles={args.cycles}"])
        lines = log.read_text().splitlines() if log.exists() else []
        for line in lines:
            if line.startswith(("spare gates", "FAIL")):
                print(line)
        if result.returncode != 0 or "SPARE GATES PASS" not in lines:
            print(f"FAIL spare gates {run}, see {log}")
            failed = True
        else:
            copy.unlink()
    print("SPARE GATES " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
