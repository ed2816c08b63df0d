#!/usr/bin/env python3
import argparse
import json
import re
import sys
from dataclasses import dataclass
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN_ANYWHERE = re.compile(r"\.(\w+)\(([^()]*)\)")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
# the cells' Liberty limit
FANOUT_LIMIT = 8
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
        return self.cell.startswith(("sg13g2_df", "sg13g2_sdf"))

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


def is_buffer(instance):
    return instance.cell.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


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


class Shapes:
    """Numbers each net by the cells and leaves behind it, so that equal logic gets one number.

    Drive strengths, buffers and inverter pairs do not count."""

    def __init__(self, renamed):
        self.renamed = renamed
        self.numbers = {}
        self.nets = {}
        self.inverted = {}

    def of(self, netlist, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if (id(netlist), top) in self.nets:
                stack.pop()
                continue
            if top.startswith(("1'b", "1'h")) or top not in netlist.drivers:
                key = ("leaf", plain(top))
            else:
                instance, pin = netlist.drivers[top]
                if instance.register or instance.cell.startswith("RM_"):
                    name = plain(instance.name)
                    key = ("leaf", self.renamed.get(name, name), pin)
                else:
                    inputs = sorted((name, value) for name, value in instance.pins.items()
                                    if name not in instance.outputs())
                    waiting = [value for _, value in inputs if (id(netlist), value) not in self.nets]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    shapes = tuple((name, self.nets[(id(netlist), value)]) for name, value in inputs)
                    if is_buffer(instance):
                        key = ("same", shapes[0][1])
                    elif instance.cell.startswith("sg13g2_inv_") and shapes[0][1] in self.inverted:
                        key = ("same", self.inverted[shapes[0][1]])
                    else:
                        key = (instance.cell.rsplit("_", 1)[0], pin, shapes)
            if key[0] == "same":
                number = key[1]
            else:
                number = self.numbers.setdefault(key, len(self.numbers))
                if key[0] == "sg13g2_inv":
                    self.inverted[number] = key[2][0][1]
            self.nets[(id(netlist), top)] = number
            stack.pop()
        return self.nets[(id(netlist), net)]


def read_cells(path):
    """Cells and drivers of a netlist as the layout writes it, for matching only."""
    netlist = Netlist.__new__(Netlist)
    text = Path(path).read_text()
    netlist.instances = []
    for cell, name, body in CELL.findall(text):
        if not cell.startswith(("sg13g2_", "RM_")):
            continue
        pins = {pin: net.strip() for pin, net in PIN_ANYWHERE.findall(body)}
        netlist.instances.append(Instance(cell, name.strip(), pins, ""))
    netlist.drivers = {}
    for instance in netlist.instances:
        for pin, net in instance.outputs().items():
            for bit in bits(net):
                netlist.drivers[bit] = (instance, pin)
    return netlist


def read_places(path):
    """Lower left corners of the placed cells of a DEF, in microns."""
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def cones(arguments):
    new = Netlist(arguments.new)
    summary = json.loads((arguments.compare / "cut.json").read_text())
    renamed = summary["renamed"]
    changed = []
    for line in (arguments.compare / "differences.txt").read_text().splitlines():
        kind, name = line.split(" ", 1)
        if kind not in ("register", "output", "pin"):
            raise SystemExit(f"unread difference: {line}")
        changed.append((kind, name))

    by_name = {plain(instance.name): instance for instance in new.instances}
    for new_name, old in renamed.items():
        by_name[old] = by_name[new_name]
    added = {name: by_name[name] for name in summary["added"]}

    # each target is a pin whose driving net changes: new and changed registers' D, macro pins
    targets = []
    for name, register in added.items():
        targets.append(("new", name, "D", register))
    for kind, name in changed:
        if kind == "output":
            raise SystemExit(f"changed output {name}: output cones are not handled")
        if kind == "pin":
            name, pin = name.rsplit("/", 1)
        else:
            pin = "D"
        if name in added:
            continue
        if name not in by_name:
            raise SystemExit(f"changed {kind} {name} is not in the new netlist")
        if pin not in by_name[name].pins:
            raise SystemExit(f"{name} has no pin {pin} in the new netlist")
        targets.append(("changed", name, pin, by_name[name]))

    # Fan-in cones go back to nets that the layout already has, else to registers, banks and
    # ports. Buffers and inverter pairs of the synthesized netlist are left out, since each
    # cone net drives few pins. The nets are matched against the layout's own netlist,
    # because repair renames and restructures logic and a cell may keep its name with
    # another function.
    shapes = Shapes(renamed)
    layout = read_cells(arguments.layout)
    loads = {}
    for instance in layout.instances:
        for pin, net in instance.pins.items():
            if pin not in instance.outputs():
                for bit in bits(net):
                    loads[bit] = loads.get(bit, 0) + 1
    existing = {}
    for net, (instance, pin) in layout.drivers.items():
        existing.setdefault(shapes.of(layout, net), []).append((instance, pin, net))
    cone = {}
    leaves = {}
    through = {}

    # the target pins that each cone cell feeds, beside which the layout places it
    served = {}

    def walk(net, target):
        if net.startswith(("1'b", "1'h")):
            raise SystemExit(f"constant {net} in a cone is not handled")
        if net in leaves:
            return
        shape = shapes.of(new, net)
        if shape in existing:
            leaves[net] = ("shape", shape, None)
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
        if is_buffer(instance):
            walk(instance.pins["A"], target)
            through[net] = instance.pins["A"]
            return
        if instance.cell.startswith("sg13g2_inv_") and instance.pins["A"] in new.drivers:
            inner, _ = new.drivers[instance.pins["A"]]
            if inner.cell.startswith("sg13g2_inv_"):
                walk(inner.pins["A"], target)
                through[net] = inner.pins["A"]
                return
        if instance.name in cone:
            if target in served[instance.name]:
                return
            served[instance.name].append(target)
        else:
            cone[instance.name] = instance
            served[instance.name] = [target]
        for pin_name, input_net in instance.pins.items():
            if pin_name not in instance.outputs():
                walk(input_net, target)

    for _, name, pin, instance in targets:
        walk(instance.pins[pin], f"{name}/{pin}")

    # Each net that the layout already has is taken from the copy of it, buffered or not,
    # that is nearest the pins that it is to feed and stays within the fanout limit with them.
    def leaf_of(net):
        while net in through:
            net = through[net]
        return net

    places = read_places(arguments.placement)
    layout_by_name = {plain(instance.name): instance for instance in layout.instances}

    def target_place(target):
        name, pin = target.rsplit("/", 1)
        instance = layout_by_name[name]
        driver = layout.drivers.get(instance.pins.get(pin, ""))
        return places[plain(driver[0].name)] if driver else places[name]

    uses = {}
    points = {}
    for instance in cone.values():
        for pin, net in instance.pins.items():
            net = leaf_of(net)
            if pin not in instance.outputs() and net in leaves and leaves[net][0] == "shape":
                uses[net] = uses.get(net, 0) + 1
                points.setdefault(net, []).extend(target_place(target) for target in served[instance.name])
    for _, name, pin, instance in targets:
        net = leaf_of(instance.pins[pin])
        if net in leaves and leaves[net][0] == "shape":
            uses[net] = uses.get(net, 0) + 1
            points.setdefault(net, []).append(target_place(f"{name}/{pin}"))
    for net, count in sorted(uses.items()):
        x = sum(point[0] for point in points[net]) / len(points[net])
        y = sum(point[1] for point in points[net]) / len(points[net])
        instance, pin, copy = min(existing[leaves[net][1]], key=lambda candidate: (
            loads.get(candidate[2], 0) + count > FANOUT_LIMIT,
            abs(places[plain(candidate[0].name)][0] - x) + abs(places[plain(candidate[0].name)][1] - y)))
        loads[copy] = loads.get(copy, 0) + count
        leaves[net] = ("pin", plain(instance.name), pin)

    cell_name = {instance.name: f"eco_{plain(instance.name).strip('_')}" for instance in cone.values()}
    net_name = {}
    for instance in cone.values():
        for net in instance.outputs().values():
            net_name[net] = f"eco_{plain(net).strip('_')}"

    commands = ["# generated by scripts/eco_cones.py from the synthesized netlist of the change"]
    commands.append("")
    commands.append("# new registers, as scan flops")
    for name, register in added.items():
        commands.append(f"make_instance {tcl_name(name)} {scan_twins()[register.cell]}")
    commands.append("")
    commands.append("# clock gate of each new register")
    for name, register in added.items():
        gate = clock_gate(new, register.pins["CLK"])
        commands.append(f"dict set eco_clock_gate {{{name}}} {tcl_name(gate)}")
    commands.append("")
    commands.append("# cone cells, each with the target pin that it feeds")
    for instance in cone.values():
        commands.append(f"make_instance {cell_name[instance.name]} {instance.cell}")
        pins = " ".join(tcl_name(target) for target in served[instance.name])
        commands.append(f"dict set eco_target {cell_name[instance.name]} [list {pins}]")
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
    commands.append("# register data inputs and macro pins")
    for kind, name, pin, instance in targets:
        target = tcl_name(f"{name}/{pin}")
        if kind == "changed":
            commands.append(f"lappend eco_changed_pins {target}")
            commands.append(f"lappend eco_replaced_nets [get_full_name [get_nets -of_objects [get_pins {target}]]]")
            commands.append(f"disconnect_pin [get_nets -of_objects [get_pins {target}]] [get_pins {target}]")
        commands.append(f"connect_pin {source(instance.pins[pin])} [get_pins {target}]")
    commands.append("")
    arguments.output.write_text("\n".join(commands) + "\n")

    report = {
        "registers_added": sorted(added),
        "cells_added": sorted(added) + sorted(cell_name.values()),
        "registers_changed": sorted(name for kind, name, pin, instance in targets
                                    if kind == "changed" and instance.register),
        "pins_changed": sorted(f"{name}/{pin}" for kind, name, pin, instance in targets
                               if kind == "changed" and not instance.register),
        "cone_cells": len(cone),
        "cone_cells_by_type": {},
        "leaves": sorted({f"{kind} {name}" + (f"/{pin}" if pin else "") for kind, name, pin in leaves.values()}),
    }
    for instance in cone.values():
        report["cone_cells_by_type"][instance.cell] = report["cone_cells_by_type"].get(instance.cell, 0) + 1
    arguments.summary.write_text(json.dumps(report, indent=1) + "\n")
    print(f"{len(added)} registers added, {len(report['registers_changed'])} changed, "
          f"{len(report['pins_changed'])} macro pins changed, {len(cone)} cone cells, {len(leaves)} leaves")


# the flow's table of scan twins, so that a new register is the scan flop the flow would use
def scan_twins():
    text = (Path(__file__).resolve().parent.parent / "flow" / "scan_replace.tcl").read_text()
    table = re.search(r"set scan_twin \{(.*?)\}", text, re.S)
    if not table:
        sys.exit("no scan twin table in flow/scan_replace.tcl")
    words = table.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--old", type=Path, required=True)
    cut_parser.add_argument("--new", type=Path, required=True)
    cut_parser.add_argument("--out", type=Path, required=True)
    cones_parser = commands.add_parser("cones")
    cones_parser.add_argument("--new", type=Path, required=True)
    cones_parser.add_argument("--layout", type=Path, required=True, help="netlist of the layout that the change goes into")
    cones_parser.add_argument("--placement", type=Path, required=True, help="DEF of the same layout")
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


if __name__ == "__main__":
    sys.exit(main())
