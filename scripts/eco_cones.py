#!/usr/bin/env python3
import argparse
import json
import re
import sys
from dataclasses import dataclass
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
OUTPUTS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
BANK_OUTPUTS = ("A_DOUT", "B_DOUT")
CUT_PREFIX = "eco_cut_"


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    text: str

    @property
    def register(self):
        return self.cell.startswith("sg13g2_df")

    def outputs(self):
        return {pin: net for pin, net in self.pins.items()
                if pin in OUTPUTS or pin.startswith(BANK_OUTPUTS)}


class Netlist:
    def __init__(self, path):
        lines = Path(path).read_text().split("\n")
        index = 0
        head = []
        while not head or not head[-1].rstrip().endswith(");"):
            head.append(lines[index])
            index += 1
        self.head = "\n".join(head)
        self.declarations = []
        self.instances = []
        while not lines[index].startswith("endmodule"):
            line = lines[index]
            match = INSTANCE.match(line)
            if not match:
                if line.strip().startswith("assign"):
                    raise SystemExit(f"{path}: assignments are not read: {line.strip()}")
                if line.strip():
                    self.declarations.append(line)
                index += 1
                continue
            block = [line]
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                pin = PIN.match(lines[index])
                if not pin:
                    raise SystemExit(f"{path}: unread line {index + 1}: {lines[index]}")
                pins[pin.group(1)] = pin.group(2).strip()
                block.append(lines[index])
                index += 1
            block.append(lines[index])
            index += 1
            self.instances.append(Instance(match.group(1), match.group(2).strip(), pins, "\n".join(block)))
        self.ports = {}
        for line in self.declarations:
            declared = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if declared:
                self.ports[declared.group(3)] = declared.group(1)
        self.drivers = {}
        for instance in self.instances:
            for pin, net in instance.outputs().items():
                for bit in bits(net):
                    self.drivers[bit] = (instance, pin)
        self.registers = {instance.pins["Q"]: instance for instance in self.instances if instance.register}

    def write(self, path, extra_inputs, dropped=(), assigned=None):
        head = self.head.rstrip()
        head = head[:-2] + "".join(f", {name}" for name in extra_inputs) + ");"
        text = [head] + [f"  input {name};" for name in extra_inputs] + self.declarations
        text += [instance.text for instance in self.instances if instance.name not in dropped]
        text += [f"  assign {net} = {name};" for net, name in (assigned or {}).items()]
        text += ["endmodule", ""]
        Path(path).write_text("\n".join(text))


def bits(net):
    if net.startswith("{"):
        return [bit.strip() for bit in net.strip("{} ").split(",")]
    return [net]


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def cut(arguments):
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    added = [register for net, register in new.registers.items() if net not in old.registers]
    removed = [register for net, register in old.registers.items() if net not in new.registers]
    if removed:
        raise SystemExit("registers removed by the change are not handled: "
                         + ", ".join(plain(register.name) for register in removed[:5]))

    # registers kept under another suffix take the old name, so that the comparison pairs them
    renamed = {}
    for net, register in new.registers.items():
        if net in old.registers and register.name != old.registers[net].name:
            renamed[plain(register.name)] = plain(old.registers[net].name)
            register.text = register.text.replace(register.name, old.registers[net].name, 1)

    inputs = {register.pins["Q"]: f"{CUT_PREFIX}{index}" for index, register in enumerate(added)}
    old.write(arguments.out / "old_cut.v", list(inputs.values()))
    new.write(arguments.out / "new_cut.v", list(inputs.values()),
              dropped={register.name for register in added}, assigned=inputs)
    summary = {"added": [plain(register.name) for register in added], "renamed": renamed}
    (arguments.out / "cut.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{len(added)} registers added, {len(renamed)} renamed")


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def clock_gate(netlist, net):
    while True:
        if net not in netlist.drivers:
            raise SystemExit(f"clock net {net} has no driver")
        instance, _ = netlist.drivers[net]
        if instance.cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = instance.pins["A"]
            continue
        if "lgcp" not in instance.cell:
            raise SystemExit(f"clock net {net} comes from {plain(instance.name)}, not a clock gate")
        return plain(instance.name)


def cones(arguments):
    new = Netlist(arguments.new)
    summary = json.loads((arguments.compare / "cut.json").read_text())
    renamed = summary["renamed"]
    changed = []
    for line in (arguments.compare / "differences.txt").read_text().splitlines():
        kind, name = line.split(" ", 1)
        if kind not in ("register", "output"):
            raise SystemExit(f"unread difference: {line}")
        changed.append((kind, name))

    by_name = {plain(instance.name): instance for instance in new.instances}
    for new_name, old in renamed.items():
        by_name[old] = by_name[new_name]
    added = {name: by_name[name] for name in summary["added"]}

    targets = []
    for name, register in added.items():
        targets.append(("new", name, register))
    for kind, name in changed:
        if kind == "output":
            raise SystemExit(f"changed output {name}: output cones are not handled")
        if name in added:
            continue
        if name not in by_name:
            raise SystemExit(f"changed register {name} is not in the new netlist")
        targets.append(("changed", name, by_name[name]))

    # fan-in cones back to registers, banks and ports
    # buffers of the synthesized netlist are left out, since each cone net drives few pins
    cone = {}
    leaves = {}
    through = {}

    def walk(net):
        if net.startswith(("1'b", "1'h")):
            raise SystemExit(f"constant {net} in a cone is not handled")
        if net in leaves:
            return
        if net not in new.drivers:
            if plain(net) not in new.ports:
                raise SystemExit(f"net {net} has no driver and is no port")
            leaves[net] = ("port", plain(net), None)
            return
        instance, pin = new.drivers[net]
        if instance.register or instance.cell.startswith("RM_"):
            name = plain(instance.name)
            leaves[net] = ("pin", renamed.get(name, name), pin)
            return
        if instance.cell.startswith("sg13g2_buf_"):
            walk(instance.pins["A"])
            through[net] = instance.pins["A"]
            return
        if instance.name in cone:
            return
        cone[instance.name] = instance
        for pin_name, input_net in instance.pins.items():
            if pin_name not in instance.outputs():
                walk(input_net)

    for _, name, register in targets:
        walk(register.pins["D"])

    cell_name = {instance.name: f"eco_{plain(instance.name).strip('_')}" for instance in cone.values()}
    net_name = {}
    for instance in cone.values():
        for net in instance.outputs().values():
            net_name[net] = f"eco_{plain(net).strip('_')}"

    commands = ["# generated by scripts/eco_cones.py from the synthesized netlist of the change"]
    commands.append("")
    commands.append("# new registers, as scan flops")
    for name, register in added.items():
        commands.append(f"make_instance {tcl_name(name)} {SCAN_TWIN[register.cell]}")
    commands.append("")
    commands.append("# clock gate of each new register")
    for name, register in added.items():
        gate = clock_gate(new, register.pins["CLK"])
        commands.append(f"dict set eco_clock_gate {{{name}}} {tcl_name(gate)}")
    commands.append("")
    commands.append("# cone cells")
    for instance in cone.values():
        commands.append(f"make_instance {cell_name[instance.name]} {instance.cell}")
    commands.append("")
    commands.append("# nets driven by the cones and the new registers")
    for name, register in added.items():
        net_name[register.pins["Q"]] = plain(register.pins["Q"])
        commands.append(f"make_net {tcl_name(plain(register.pins['Q']))}")
        commands.append(f"connect_pin {tcl_name(plain(register.pins['Q']))} {tcl_name(name + '/Q')}")
    for instance in cone.values():
        for pin, net in instance.outputs().items():
            commands.append(f"make_net {net_name[net]}")
            commands.append(f"connect_pin {net_name[net]} {cell_name[instance.name]}/{pin}")
    commands.append("")
    commands.append("# cone inputs")

    def source(net):
        while net in through:
            net = through[net]
        if net in net_name:
            return tcl_name(net_name[net])
        kind, name, pin = leaves[net]
        if kind == "port":
            return f"[get_nets -of_objects [get_ports {tcl_name(name)}]]"
        return f"[get_nets -of_objects [get_pins {tcl_name(name + '/' + pin)}]]"

    for instance in cone.values():
        for pin, net in instance.pins.items():
            if pin not in instance.outputs():
                commands.append(f"connect_pin {source(net)} {cell_name[instance.name]}/{pin}")
    commands.append("")
    commands.append("# register data inputs")
    for kind, name, register in targets:
        pin = tcl_name(name + "/D")
        if kind == "changed":
            commands.append(f"lappend eco_changed_registers {tcl_name(name)}")
            commands.append(f"lappend eco_replaced_nets [get_full_name [get_nets -of_objects [get_pins {pin}]]]")
            commands.append(f"disconnect_pin [get_nets -of_objects [get_pins {pin}]] [get_pins {pin}]")
        commands.append(f"connect_pin {source(register.pins['D'])} [get_pins {pin}]")
    commands.append("")
    arguments.output.write_text("\n".join(commands) + "\n")

    report = {
        "registers_added": sorted(added),
        "cells_added": sorted(added) + sorted(cell_name.values()),
        "registers_changed": sorted(name for kind, name, _ in targets if kind == "changed"),
        "cone_cells": len(cone),
        "cone_cells_by_type": {},
        "leaves": sorted({f"{kind} {name}" + (f"/{pin}" if pin else "") for kind, name, pin in leaves.values()}),
    }
    for instance in cone.values():
        report["cone_cells_by_type"][instance.cell] = report["cone_cells_by_type"].get(instance.cell, 0) + 1
    arguments.summary.write_text(json.dumps(report, indent=1) + "\n")
    print(f"{len(added)} registers added, {len(report['registers_changed'])} changed, "
          f"{len(cone)} cone cells, {len(leaves)} leaves")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--old", type=Path, required=True)
    cut_parser.add_argument("--new", type=Path, required=True)
    cut_parser.add_argument("--out", type=Path, required=True)
    cones_parser = commands.add_parser("cones")
    cones_parser.add_argument("--new", type=Path, required=True)
    cones_parser.add_argument("--compare", type=Path, required=True)
    cones_parser.add_argument("--output", type=Path, required=True)
    cones_parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.command == "cut":
        arguments.out.mkdir(parents=True, exist_ok=True)
        cut(arguments)
    else:
        cones(arguments)
    return 0


SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

if __name__ == "__main__":
    sys.exit(main())
