#!/usr/bin/env python3
import argparse
import collections
import json
import math
import random
import re
import sys

import check_floorplan as floorplan
from scan_shift import clock_root, read_liberty, read_netlist

CHANNELS = 8
FIRST_BIT = 8
BATCH = 1024
EXHAUSTIVE = 20
# kind of each spare master, as the floorplan check names them
KINDS = {master: kind for kind, (master, _) in {**floorplan.CLUSTER, **floorplan.REGISTER_BLOCK}.items()}
# an inverter may be made from a nand2 or nor2 with both inputs on one net
STAND_INS = {"inv": ("inv", "nand2", "nor2")}
OUTPUT = {"flop": "Q", "mux2": "X", "nand2": "Y", "nor2": "Y", "inv": "Y", "a21oi": "Y", "buf4": "X"}
FRONT_END = "g_channel[{}].u_frontend."


class Fault(Exception):
    pass


# layout

def read_places(path, lefs):
    """Centre of every placed cell, from the floorplan check's reading of the DEF."""
    # Centres are rounded to the DEF's grid, so that the assignment does not turn on the
    # last bit of a sum.
    design = floorplan.Design(path, floorplan.read_sizes(lefs))
    places = {name: (cell, round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3))
              for name, (cell, box, _) in design.cells.items() if box}
    if not places:
        raise Fault(f"{path}: no placed components")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# logic

FUNCTIONS = {}


# Liberty functions become bitwise Python on whole words of patterns.
def compiled(library, cell):
    if cell not in FUNCTIONS:
        inputs = [pin for pin, kind in library.directions[cell].items() if kind == "input"]
        FUNCTIONS[cell] = {}
        for pin, text in library.functions[cell].items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            FUNCTIONS[cell][pin] = (eval(f"lambda {', '.join(inputs) or '_=0'}: {expression}"), inputs)
    return FUNCTIONS[cell]


class Logic:
    def __init__(self, library, cells, ports):
        self.library = library
        self.cells = cells
        self.drivers = {}
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.outputs[net].append(name)
                    if self.combinational(cell):
                        self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.order = self.schedule()
        self.position = {name: index for index, name in enumerate(self.order)}
        self.nets = set(self.loads) | set(self.outputs)
        self.nets.update(port for port, kind in ports.items() if kind == "input")
        self.ends = [port for port, kind in ports.items() if kind == "output"]

    def direction(self, cell, pin):
        return self.library.directions.get(cell, {}).get(pin.split("[")[0])

    def combinational(self, cell):
        functions = self.library.functions.get(cell)
        return bool(functions) and cell not in self.library.sequential and "CLK" not in self.library.directions[cell]

    def outputs_of(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.direction(cell, pin) == "output"]

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [pins[pin] for pin, kind in self.library.directions[cell].items() if kind == "input" and pin in pins]

    def schedule(self):
        order = []
        state = {}
        for start in self.cells:
            if start in state or not self.combinational(self.cells[start][0]):
                continue
            state[start] = 1
            stack = [(start, iter(self.inputs(start)))]
            while stack:
                name, pending = stack[-1]
                for net in pending:
                    driver = self.drivers.get(net)
                    if driver is None or state.get(driver) == 2:
                        continue
                    if state.get(driver) == 1:
                        raise Fault(f"combinational loop through {driver}")
                    state[driver] = 1
                    stack.append((driver, iter(self.inputs(driver))))
                    break
                else:
                    stack.pop()
                    state[name] = 2
                    order.append(name)
        return order

    def cone(self, nets):
        cells = set()
        support = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            driver = self.drivers.get(net)
            if driver is None:
                support.add(net)
            elif driver not in cells:
                cells.add(driver)
                pending.extend(self.inputs(driver))
        return cells, support

    def run(self, values, width, cells=None):
        full = (1 << width) - 1
        values = dict(values)
        for name in self.order if cells is None else sorted(cells, key=self.position.get):
            cell, pins = self.cells[name]
            for pin, (evaluate, inputs) in compiled(self.library, cell).items():
                if pin in pins:
                    values[pins[pin]] = evaluate(*[values.get(pins.get(p), 0) for p in inputs]) & full
        return values

    def endpoints(self):
        """Data pins of the flops, clock gates and banks, and the output ports."""
        found = []
        for name, (cell, pins) in self.cells.items():
            if self.combinational(cell) or cell not in self.library.directions:
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) == "input" and "CLK" not in pin:
                    found.append((name, pin))
        return found + [("port", port) for port in self.ends]

    def net_at(self, endpoint):
        name, pin = endpoint
        return pin if name == "port" else self.cells[name][1].get(pin)


def random_sources(nets, seed):
    # uniform, mostly low and mostly high batches, so that wide decodes also come true
    generator = random.Random(seed)
    values = {}
    for net in sorted(nets):
        words = [generator.getrandbits(BATCH) for _ in range(7)]
        values[net] = (words[0] | ((words[1] & words[2] & words[3]) << BATCH)
                       | ((words[4] | words[5] | words[6]) << 2 * BATCH))
    return values, 3 * BATCH


def exhaustive_sources(support):
    width = 1 << len(support)
    values = {}
    for index, net in enumerate(sorted(support)):
        half = 1 << index
        block = ((1 << half) - 1) << half
        values[net] = block * (((1 << width) - 1) // ((1 << 2 * half) - 1))
    return values, width


class Values:
    """Net values of the routed netlist and of the changed one for one set of source patterns."""

    def __init__(self, design, sources, width, forced, new=None, old_cells=None, new_cells=None):
        self.design = design
        self.full = (1 << width) - 1
        self.old = design.logic.run(sources, width, old_cells)
        self.old_low = self.old_high = self.old
        if forced:
            low = dict(sources)
            high = dict(sources)
            for net in forced:
                low[net] = 0
                high[net] = self.full
            self.old_low = design.logic.run(low, width, old_cells)
            self.old_high = design.logic.run(high, width, old_cells)
        self.new = new.run(sources, width, new_cells) if new else None

    def q(self, register):
        name, net, inverted = self.design.register(register)
        value = self.old.get(net, 0)
        return self.full & ~value if inverted else value

    def state_is(self, code):
        result = self.full
        for index in range(3):
            bit = self.q(f"u_frame.state[{index}]")
            result &= bit if (code >> index) & 1 else ~bit
        return result & self.full


# the signals that the change needs, as functions of the named registers

ADDRESS = [f"u_reg_file.access_addr[{bit}]" for bit in range(10)]
ACCESS = ["u_reg_file.access", "u_reg_file.access_we"]
FRAME = [f"u_frame.state[{bit}]" for bit in range(3)] + ["u_frame.shot"]


def write(v):
    return v.q("u_reg_file.access") & v.q("u_reg_file.access_we")


def address_ctrl(v):
    result = v.full
    for register in ADDRESS:
        result &= ~v.q(register)
    return result


def opening(v):
    return v.state_is(2) & v.q("u_frame.shot")


def accept_window(v):
    return v.state_is(3) | v.state_is(4) | opening(v)


def write_data(bit):
    return lambda v: v.q(f"u_reg_file.access_wdata[{bit}]")


SIGNALS = {
    "write": (ACCESS, write),
    "address CTRL": (ADDRESS, address_ctrl),
    "CTRL write": (ACCESS + ADDRESS, lambda v: write(v) & address_ctrl(v)),
    "opening": (FRAME, opening),
    "accept window": (FRAME, accept_window),
}
for bit in range(FIRST_BIT, FIRST_BIT + CHANNELS):
    SIGNALS[f"write data {bit}"] = ([f"u_reg_file.access_wdata[{bit}]"], write_data(bit))


class Design:
    def __init__(self, netlist, library, places, seed):
        self.netlist = netlist
        self.library = library
        self.places = places
        self.logic = Logic(library, netlist.cells, netlist.ports)
        self.registers = {}
        for name, (cell, pins) in netlist.cells.items():
            # a register set to 1 by the reset is held inverted in a flop that resets to 0
            found = re.fullmatch(r"(.+?)\$_(S?)DFFE?_P([PN]?)([01]?)P?_", name)
            if found and "Q" in pins:
                self.registers[found.group(1)] = (name, pins["Q"], not found.group(2) and found.group(4) == "1")
        missing = [name for name in netlist.cells if name not in places]
        if missing:
            raise Fault(f"{len(missing)} netlist cells are not in the DEF, {missing[0]} first")
        self.valid_in = [self.register(FRONT_END.format(channel) + "valid_in")[1] for channel in range(CHANNELS)]
        self.sources, self.width = random_sources([net for net in self.logic.nets if net not in self.logic.drivers], seed)
        self.values = Values(self, self.sources, self.width, self.valid_in)
        self.by_value = collections.defaultdict(list)
        for net, value in self.values.old.items():
            self.by_value[value].append(net)

    def register(self, name):
        if name not in self.registers:
            raise Fault(f"no register {name} in the netlist")
        return self.registers[name]

    def place(self, instance):
        return self.places[instance][1:]

    def cells_on(self, net):
        return [name for name, _ in self.logic.loads.get(net, [])] + self.logic.outputs.get(net, [])

    def nearest(self, nets, point):
        best = None
        for net in nets:
            for name in self.cells_on(net):
                length = distance(self.place(name), point)
                if best is None or length < best[0]:
                    best = (length, net, name)
        return best

    def carriers(self, signal):
        """Nets equal to the signal and to its inverse, each confirmed on every input combination
        when its support is small enough."""
        registers, function = SIGNALS[signal]
        wanted = function(self.values)
        found = {False: [], True: []}
        for inverted in (False, True):
            value = self.values.full & ~wanted if inverted else wanted
            for net in sorted(self.by_value.get(value, [])):
                if net.startswith("spare_"):
                    continue
                if self.confirm(net, registers, function, inverted):
                    found[inverted].append(net)
        return found

    def confirm(self, net, registers, function, inverted):
        wanted = function(self.values)
        if self.values.old.get(net) != (self.values.full & ~wanted if inverted else wanted):
            return False
        cells, support = self.logic.cone([net])
        support |= {self.register(register)[1] for register in registers}
        if len(support) > EXHAUSTIVE:
            return True
        sources, width = exhaustive_sources(support)
        values = Values(self, sources, width, [], old_cells=cells)
        expected = function(values)
        return values.old[net] == (values.full & ~expected if inverted else expected)


# the change

class Join:
    """An input taken from the nearest of some existing nets."""

    def __init__(self, label, nets):
        self.label = label
        self.nets = nets


class From:
    """An input taken from another element's output."""

    def __init__(self, element):
        self.element = element


class Element:
    def __init__(self, name, kind, net, inputs, moves=()):
        self.name = name
        self.kind = kind
        self.net = net
        self.inputs = inputs
        self.moves = list(moves)


def plan_change(design, fanout, notes):
    elements = []
    carriers = {signal: design.carriers(signal) for signal in SIGNALS}
    cuts = front_end_cuts(design)
    reads = [design.register(f"u_reg_file.register_value[{FIRST_BIT + channel}]")[0] for channel in range(CHANNELS)]
    moved = collections.Counter(design.netlist.cells[name][1][pin]
                                for high, low in cuts for name, pin in high + low)
    moved.update(design.netlist.cells[name][1]["D"] for name in reads)

    def room(nets):
        return sum(max(0, fanout - len(design.logic.loads.get(net, [])) + moved[net]) for net in nets)

    def need(signal, inverted=False):
        nets = carriers[signal][inverted]
        if not nets:
            raise Fault(f"no net carries {'the inverse of ' if inverted else ''}{signal}")
        return nets

    # write strobe, shared by the eight bits
    if carriers["CTRL write"][False]:
        strobe, strobe_low = Join("CTRL write", carriers["CTRL write"][False]), False
    elif carriers["CTRL write"][True]:
        strobe, strobe_low = Join("CTRL write, low true", carriers["CTRL write"][True]), True
    else:
        elements.append(Element("CTRL write strobe", "nand2", "ctrl_write_n", {
            "A": Join("write", need("write")), "B": Join("address CTRL", need("address CTRL"))}))
        strobe, strobe_low = From("CTRL write strobe"), True
        notes.append("The CTRL write select (write to address 0x000) has no net of its own, because the CTRL "
                     "registers take it as two clock gates in series (the storage gate on write, the CTRL gate on "
                     f"the address). A spare nand2 makes it from {', '.join(need('write'))} (write) and "
                     f"{', '.join(need('address CTRL'))} (address CTRL), low true.")

    # read gates through a buffer when the address decode has no room for them
    select = Join("address CTRL", need("address CTRL"))
    if room(need("address CTRL")) < CHANNELS + (1 if isinstance(strobe, From) else 0):
        elements.append(Element("address CTRL buffer", "buf4", "ctrl_address_buffered", {"A": select}))
        notes.append(f"{', '.join(need('address CTRL'))} (address CTRL) has room for "
                     f"{room(need('address CTRL'))} more loads under the fanout limit of {fanout}, so the read "
                     "gates take it through a spare buf_4.")
        select = From("address CTRL buffer")

    opening_low = not carriers["opening"][False]
    opening = Join("opening" + (", low true" if opening_low else ""), need("opening", opening_low))
    window_low = need("accept window", True)

    for channel in range(CHANNELS):
        bit = FIRST_BIT + channel
        register = f"bit {bit} register"
        copy = f"bit {bit} frame copy"
        flop = reads[channel]
        read_input = design.netlist.cells[flop][1]["D"]
        data = Join(f"write data {bit}", need(f"write data {bit}"))
        held = From(register)
        elements += [
            Element(register, "flop", None, {"D": From(f"bit {bit} write mux")}),
            Element(f"bit {bit} write mux", "mux2", f"ctrl_mask_next[{channel}]",
                    {"A0": data if strobe_low else held, "A1": held if strobe_low else data, "S": strobe}),
            Element(f"bit {bit} read gate", "a21oi", f"ctrl_mask_read_n[{channel}]",
                    {"A1": select, "A2": From(register),
                     "B1": Join(f"read input {bit}", [read_input])}),
            Element(f"bit {bit} read inverter", "inv", f"ctrl_mask_read[{channel}]",
                    {"A": From(f"bit {bit} read gate")}, [(flop, "D")]),
            Element(copy, "flop", None, {"D": From(f"bit {bit} load mux")}),
            Element(f"bit {bit} load mux", "mux2", f"frame_mask[{channel}]",
                    {"A0": From(register) if opening_low else From(copy),
                     "A1": From(copy) if opening_low else From(register), "S": opening}),
        ]
        high, low = cuts[channel]
        elements.append(Element(f"channel {channel} accept gate", "nor2", f"accept_window[{channel}]",
                                {"A": Join("accept window, low true", window_low), "B": From(f"bit {bit} load mux")},
                                high))
        if low:
            elements.append(Element(f"channel {channel} drop inverter", "inv", f"accept_window_n[{channel}]",
                                    {"A": From(f"channel {channel} accept gate")}, low))
    return elements, carriers


def front_end_cuts(design):
    """Per channel, the input pins where the frame's accept window, or its inverse, enters the
    channel's acceptance logic, found backwards from the F1 valid, the F1 and channel gates and the
    drop counter's gate through cells that depend on the channel's registered valid."""
    values = design.values
    registers, function = SIGNALS["accept window"]
    window = function(values)
    polarity = {}
    for net in design.by_value.get(window, []):
        polarity[net] = True
    for net in design.by_value.get(values.full & ~window, []):
        polarity[net] = False
    cuts = []
    for channel in range(CHANNELS):
        high, low = [], []
        seen = set()
        pending = front_end_endpoints(design, channel)
        while pending:
            name, pin = pending.pop()
            net = design.netlist.cells[name][1][pin]
            if net in polarity:
                (high if polarity[net] else low).append((name, pin))
                continue
            driver = design.logic.drivers.get(net)
            if driver is None or driver in seen or values.old_low.get(net) == values.old_high.get(net):
                continue
            seen.add(driver)
            cell, pins = design.netlist.cells[driver]
            pending += [(driver, pin) for pin, kind in design.library.directions[cell].items()
                        if kind == "input" and pin in pins]
        if not high and not low:
            raise Fault(f"the accept window does not reach channel {channel}'s acceptance through a net of its own")
        cuts.append((sorted(high), sorted(low)))
    return cuts


def front_end_endpoints(design, channel):
    prefix = FRONT_END.format(channel)
    found = [(design.register(prefix + "f1_valid")[0], "D")]
    for gate in ("u_f1_gate", "u_channel_gate", "u_dropped_gate"):
        name = f"{prefix}{gate}.u_cell"
        if name not in design.netlist.cells:
            raise Fault(f"no clock gate {name}")
        found.append((name, "GATE"))
    return found


# spares

def read_content(path):
    """Cells of a cluster and of the register block, as the flow makes them."""
    text = open(path).read()
    content = {}
    for group in ("cluster", "register"):
        found = re.search(rf"set {group}_cells \{{(.*?)\}}", text, re.S)
        if not found:
            raise Fault(f"{path}: no {group}_cells")
        words = found.group(1).split()
        content[group] = {KINDS[words[index + 1]]: int(words[index + 2]) for index in range(0, len(words), 3)}
    return content


def spare_inventory(design):
    spares = {}
    for name, (cell, pins) in design.netlist.cells.items():
        found = floorplan.SPARE.match(name)
        if not found or KINDS.get(cell) != found.group(2):
            continue
        group = f"spare_{found.group(1)}"
        kind = found.group(2)
        tie = f"{group}_tielo_"
        free = all(net.startswith(tie) for pin, net in pins.items()
                   if design.logic.direction(cell, pin) == "input" and pin not in ("CLK", "RESET_B", "SCD", "SCE"))
        if kind != "flop":
            free = free and not any(design.logic.direction(cell, pin) == "output" for pin in pins)
        clock = clock_root(design.netlist, design.library, pins.get("CLK")) if kind == "flop" else None
        spares[name] = (group, kind, free, clock)
    return spares


def assign(design, elements, spares, pinned, limit, seed):
    """Spares for the elements, of least total wire with a heavy weight on length over the limit,
    by annealing from a random start."""
    free = collections.defaultdict(list)
    for name, (group, kind, usable, clock) in sorted(spares.items()):
        if usable and kind != "tielo" and (kind != "flop" or clock == "clk"):
            free[kind].append(name)
    allowed = {element.name: [spare for kind in STAND_INS.get(element.kind, (element.kind,)) for spare in free[kind]]
               for element in elements}
    for element in elements:
        if element.name not in pinned and len(allowed[element.name]) < sum(e.kind == element.kind for e in elements):
            raise Fault(f"too few free spare {element.kind} cells for the change")

    # a connection over the limit costs a buffer, weighed as half the limit
    def weight(length):
        return length + (limit / 2 + 10 * (length - limit) if length > limit else 0.0)

    fixed = {}
    for element in elements:
        options = [pinned[element.name]] if element.name in pinned else allowed[element.name]
        for spare in options:
            if spare not in design.places:
                raise Fault(f"{spare} is not placed in the DEF")
            point = design.place(spare)
            total = sum(weight(design.nearest(source.nets, point)[0])
                        for source in element.inputs.values() if isinstance(source, Join))
            total += 0.0 if spare in free[element.kind] else 20.0
            total += sum(weight(distance(point, design.place(instance))) for instance, pin in element.moves)
            fixed[(element.name, spare)] = total
    links = collections.defaultdict(list)
    for element in elements:
        for source in element.inputs.values():
            if isinstance(source, From):
                links[element.name].append(source.element)
                links[source.element].append(element.name)

    generator = random.Random(seed)
    placed = {}
    holder = {}
    for element in sorted(elements, key=lambda element: element.name not in pinned):
        if element.name in pinned:
            spare = pinned[element.name]
        else:
            spare = generator.choice([spare for spare in allowed[element.name] if spare not in holder])
        placed[element.name] = spare
        holder.setdefault(spare, element.name)

    def cost(name, spare):
        point = design.place(spare)
        return fixed[(name, spare)] + sum(weight(distance(point, design.place(placed[other]))) for other in links[name])

    movable = [element for element in elements if element.name not in pinned]

    def trade(element, spare):
        """Cost change of moving the element onto the spare, swapping with its holder."""
        current = placed[element.name]
        other = holder.get(spare)
        if spare == current or other in pinned or (other and current not in allowed[other]):
            return None
        before = cost(element.name, current) + (cost(other, spare) if other else 0)
        placed[element.name] = spare
        if other:
            placed[other] = current
        after = cost(element.name, spare) + (cost(other, current) if other else 0)
        placed[element.name] = current
        if other:
            placed[other] = spare
        return after - before

    def take(element, spare):
        current = placed[element.name]
        other = holder.get(spare)
        placed[element.name] = spare
        holder[spare] = element.name
        if other:
            placed[other] = current
            holder[current] = other
        else:
            del holder[current]

    steps = 400000
    for step in range(steps):
        temperature = 500.0 * math.pow(0.002, step / steps)
        element = generator.choice(movable)
        spare = generator.choice(allowed[element.name])
        change = trade(element, spare)
        if change is not None and (change <= 0 or generator.random() < math.exp(-change / temperature)):
            take(element, spare)
    better = True
    while better:
        better = False
        for element in movable:
            options = [(trade(element, spare), spare) for spare in allowed[element.name]]
            change, spare = min((option for option in options if option[0] is not None), default=(0, None))
            if change < -1e-6:
                take(element, spare)
                better = True
    return placed


def wire(design, elements, placed, spares, pinned_joins, limit, fanout, driven=()):
    """Connections of the change with their lengths, buffers on those over the limit, and the
    pin changes that make it."""
    by_name = {element.name: element for element in elements}
    nets = {}
    for element in elements:
        spare = placed[element.name]
        nets[element.name] = design.netlist.cells[spare][1]["Q"] if element.kind == "flop" else element.net
    buffers = [name for name, (group, kind, usable, clock) in sorted(spares.items())
               if kind == "buf4" and usable and name not in placed.values()]
    rows = []
    changes = {}
    used_buffers = {}
    misfits = []
    loads = collections.Counter()
    joined = {}
    for element in elements:
        for instance, pin in element.moves:
            loads[design.netlist.cells[instance][1][pin]] -= 1

    def count(net):
        return len(design.logic.loads.get(net, [])) + loads[net]

    def connect(element, pin, source_net, source_point, targets, target_point, label, shown_net):
        length = distance(source_point, target_point)
        chain = []
        point = source_point
        net = source_net
        path = None
        if length > limit:
            path = buffer_path(design, [name for name in buffers if name not in used_buffers],
                               source_point, target_point, limit)
            if path is None:
                misfits.append(f"{element.name} {pin}: {length:.0f} um and no chain of free spare buf_4 within "
                               f"{limit:.0f} um of each other")
        for buffer in path or []:
            buffered = re.sub(r"\W", "_", f"{source_net}_buffered{len(chain)}")
            used_buffers[buffer] = element.name
            changes[(buffer, "A")] = net
            changes[(buffer, "X")] = buffered
            chain.append((buffer, distance(point, design.place(buffer))))
            point = design.place(buffer)
            net = buffered
        for target in targets:
            changes[target] = net
        rows.append((element.name, placed[element.name], pin, shown_net, label, length, chain,
                     distance(point, target_point) if chain else None))

    # A weak output that must reach far drives the nearest free buffer, whose output then
    # carries the element's signal to every cell that takes it.
    origin = {element.name: design.place(placed[element.name]) for element in elements}
    driven_rows = {}
    for name in driven:
        free = [buffer for buffer in buffers if buffer not in used_buffers]
        if not free:
            misfits.append(f"{name}: no free spare buf_4 to drive its wires")
            continue
        buffer = min(free, key=lambda buffer: (distance(origin[name], design.place(buffer)), buffer))
        buffered = re.sub(r"\W", "_", f"{nets[name]}_driven")
        used_buffers[buffer] = name
        changes[(buffer, "A")] = nets[name]
        changes[(buffer, "X")] = buffered
        driven_rows[name] = (f"{name} buffer", buffer, "A", nets[name], f"from {name}",
                             distance(origin[name], design.place(buffer)), [], None)
        nets[name] = buffered
        origin[name] = design.place(buffer)

    for element in elements:
        spare = placed[element.name]
        point = design.place(spare)
        kind = spares[spare][1] if spare in spares else element.kind
        if element.name in driven_rows:
            rows.append(driven_rows[element.name])
        if element.kind != "flop":
            changes[(spare, OUTPUT.get(kind, "Y"))] = element.net
        for pin, source in element.inputs.items():
            # a stand-in inverter takes its input on both pins
            targets = [(spare, "A"), (spare, "B")] if kind != element.kind else [(spare, pin)]
            shown = ",".join(target[1] for target in targets)
            if isinstance(source, Join):
                forced = pinned_joins.get((element.name, pin))
                if forced and not design.cells_on(forced):
                    raise Fault(f"no net {forced} to pin {element.name} {pin} to")
                candidates = [forced] if forced else [net for net in source.nets if count(net) < fanout]
                if not candidates:
                    misfits.append(f"{element.name} {pin}: every net of {source.label} is at the fanout limit")
                    candidates = source.nets
                length, net, cell = design.nearest(candidates, point)
                loads[net] += len(targets)
                joined[net] = count(net)
                for target in targets:
                    changes[target] = net
                rows.append((element.name, spare, shown, net,
                             f"joins {source.label}{' (pinned)' if forced else ''} at {cell}", length, [], None))
            else:
                forced = pinned_joins.get((element.name, pin))
                if forced and forced not in by_name:
                    raise Fault(f"no element {forced} to pin {element.name} {pin} to")
                other = by_name[forced or source.element]
                connect(element, shown, nets[other.name], origin[other.name], targets, point,
                        f"from {other.name}{' (pinned)' if forced else ''}", nets[other.name])
        for instance, pin in element.moves:
            old = design.netlist.cells[instance][1][pin]
            connect(element, OUTPUT.get(kind, "Y"), nets[element.name], origin[element.name], [(instance, pin)],
                    design.place(instance), f"to {instance} {pin}, off {old}", nets[element.name])
    left_open = [net for net in loads if count(net) == 0]
    return rows, changes, used_buffers, misfits, joined, left_open


def buffer_path(design, buffers, start, end, limit):
    """The buffers of the shortest route from start to end with no stretch over the limit."""
    points = {name: design.place(name) for name in buffers}
    points[None] = end
    best = {name: (distance(start, point), []) for name, point in points.items()
            if distance(start, point) <= limit}
    done = set()
    while best:
        name = min((name for name in best if name not in done), key=lambda name: best[name][0], default=False)
        if name is False:
            return None
        length, path = best[name]
        if name is None:
            return path
        done.add(name)
        for other, point in points.items():
            step = distance(points[name], point)
            if other not in done and step <= limit and (other not in best or length + step < best[other][0]):
                best[other] = (length + step, path + [name])
    return None


# checks

def check_spares(placed, used_buffers, spares, content, elements):
    faults = []
    kinds = {element.name: element.kind for element in elements}
    users = collections.defaultdict(list)
    for name, spare in placed.items():
        users[spare].append(name)
    for spare, name in used_buffers.items():
        users[spare].append(name + " buffer")
    for spare, names in sorted(users.items()):
        if spare not in spares:
            faults.append(f"{spare} ({', '.join(names)}) is not a spare cell of the netlist")
            continue
        group, kind, usable, clock = spares[spare]
        if len(names) > 1:
            faults.append(f"{spare} is used {len(names)} times: {', '.join(names)}")
        if not usable:
            faults.append(f"{spare} is already connected in the netlist")
        for name in names:
            wanted = kinds.get(name, "buf4")
            if kind not in STAND_INS.get(wanted, (wanted,)):
                faults.append(f"{spare} is a {kind}, {name} needs a {wanted}")
        if kind == "flop" and clock != "clk":
            faults.append(f"{spare} is clocked from {clock}, not clk")
    stock = collections.defaultdict(collections.Counter)
    for name, (group, kind, usable, clock) in spares.items():
        stock[group][kind] += 1
    taken = collections.defaultdict(collections.Counter)
    for spare in users:
        if spare in spares:
            taken[spares[spare][0]][spares[spare][1]] += 1
    for group in sorted(stock):
        declared = content["register" if group == "spare_rf" else "cluster"]
        for kind in sorted(set(declared) | set(stock[group])):
            if kind == "tielo":
                continue
            if stock[group][kind] != declared.get(kind, 0):
                faults.append(f"{group} holds {stock[group][kind]} {kind}, the flow makes {declared.get(kind, 0)}")
            if taken[group][kind] > declared.get(kind, 0):
                faults.append(f"{group}: {taken[group][kind]} {kind} used, {declared.get(kind, 0)} made")
    return faults, stock, taken


def changed_netlist(design, changes):
    cells = {}
    for name, (cell, pins) in design.netlist.cells.items():
        cells[name] = (cell, dict(pins))
    for (instance, pin), net in changes.items():
        cells[instance][1][pin] = net
    return Logic(design.library, cells, design.netlist.ports)


def expectations(design, elements, placed, new):
    """What each changed endpoint must compute, in terms of the routed netlist's values."""
    flops = {element.name: new.cells[placed[element.name]][1]["Q"] for element in elements if element.kind == "flop"}
    expected = {}

    def select(v, choose, when_high, when_low):
        return (choose & when_high) | (v.full & ~choose & when_low)

    for channel in range(CHANNELS):
        bit = FIRST_BIT + channel
        held = flops[f"bit {bit} register"]
        copy = flops[f"bit {bit} frame copy"]
        data = write_data(bit)
        mask = (lambda v, held=held, copy=copy: select(v, opening(v), v.old.get(held, 0), v.old.get(copy, 0)))
        expected[(placed[f"bit {bit} register"], "D")] = \
            lambda v, net, held=held, data=data: select(v, write(v) & address_ctrl(v), data(v), v.old.get(held, 0))
        expected[(placed[f"bit {bit} frame copy"], "D")] = lambda v, net, mask=mask: mask(v)
        expected[(design.register(f"u_reg_file.register_value[{bit}]")[0], "D")] = \
            lambda v, net, held=held: v.old[net] | (address_ctrl(v) & v.old.get(held, 0))
        valid = design.valid_in[channel]
        for endpoint in front_end_endpoints(design, channel):
            if endpoint[0].endswith("u_dropped_gate.u_cell"):
                expected[endpoint] = lambda v, net, valid=valid, mask=mask: \
                    v.old_low[net] | (v.old.get(valid, 0) & (v.old_high[net] | mask(v)))
            else:
                expected[endpoint] = lambda v, net, valid=valid, mask=mask: \
                    v.old_low[net] | (v.old.get(valid, 0) & ~mask(v) & v.old_high[net])
    return expected


def check_function(design, new, changes, expected, placed):
    """Every endpoint of the changed netlist against the routed one: the intended ones must compute
    their new function, all others their old one. Endpoints whose cone the change reaches are checked on
    every input combination where their support allows, all on the random patterns."""
    faults = []
    endpoints = design.logic.endpoints()
    touched = {instance for instance, pin in changes}
    reached = set()
    pending = [net for instance in touched for pin, net in new.cells[instance][1].items()
               if new.direction(new.cells[instance][0], pin) == "output"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in new.loads.get(net, []):
            reached.add((name, pin))
            if new.combinational(new.cells[name][0]):
                pending += [n for p, n in new.cells[name][1].items() if new.direction(new.cells[name][0], p) == "output"]
    affected = [endpoint for endpoint in endpoints
                if endpoint in reached or endpoint in expected or endpoint[0] in touched]
    values = Values(design, design.sources, design.width, design.valid_in, new=new)

    def judge(endpoint, v):
        old_net = design.logic.net_at(endpoint)
        new_net = new.net_at(endpoint)
        rule = expected.get(endpoint)
        want = rule(v, old_net) if rule else v.old.get(old_net, 0)
        return v.new.get(new_net, 0) == want & v.full

    wrong = [endpoint for endpoint in endpoints if not judge(endpoint, values)]
    exhaustive = 0
    proven = 0
    for endpoint in affected:
        if endpoint in wrong:
            continue
        old_cells, old_support = design.logic.cone([design.logic.net_at(endpoint)])
        new_cells, new_support = new.cone([new.net_at(endpoint)])
        support = old_support | new_support
        if len(support) > EXHAUSTIVE:
            continue
        sources, width = exhaustive_sources(support)
        forced = [net for net in design.valid_in if net in support]
        v = Values(design, sources, width, forced, new=new, old_cells=old_cells, new_cells=new_cells)
        exhaustive += 1
        proven += endpoint in expected
        if not judge(endpoint, v):
            wrong.append(endpoint)
    roles = {spare: element for element, spare in placed.items()}
    for name, pin in wrong:
        role = f" ({roles[name]})" if name in roles else ""
        faults.append(f"{name} {pin}{role} does not compute {'its new' if (name, pin) in expected else 'its old'} function")
    summary = (f"{len(endpoints)} endpoints on {3 * BATCH} random patterns, {len(affected)} reached by the change and "
               f"{exhaustive} of them on every input combination, {len(expected)} with a new function "
               f"({proven} of them on every input combination)")
    return faults, summary


# report

def read_fanout(paths):
    for path in paths:
        found = re.search(r"^\s*set_max_fanout\s+(\d+)", open(path).read(), re.M)
        if found:
            return int(found.group(1))
    raise Fault(f"no set_max_fanout in {', '.join(paths)}")


def read_pins(path):
    spares, joins = {}, {}
    if not path:
        return spares, joins
    for line in open(path):
        fields = [field.strip() for field in line.split("|")]
        if not fields[0] or fields[0].startswith("#"):
            continue
        if len(fields) == 2:
            spares[fields[0]] = fields[1]
        elif len(fields) == 3:
            joins[(fields[0], fields[1])] = fields[2]
        else:
            raise Fault(f"{path}: cannot read '{line.strip()}'")
    return spares, joins


def write_changes(path, design, changes, placed, used_buffers, rows):
    """The pin changes that make the fit: each pin, the net it joins and the net it leaves
    (none for an open spare output), the spares that the fit takes, and each connection's
    net and length between cell centres."""
    pins = []
    for (instance, pin), net in sorted(changes.items()):
        pins.append({"instance": instance, "pin": pin, "net": net,
                     "old_net": design.netlist.cells[instance][1].get(pin)})
    with open(path, "w") as out:
        connections = [{"element": row[0], "pin": row[2], "net": row[3], "um": round(row[5], 1)} for row in rows]
        json.dump({"pins": pins, "spares": sorted(set(placed.values()) | set(used_buffers)),
                   "connections": connections}, out, indent=1)
        out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Fit of the CTRL channel mask onto the spare cells of the routed layout.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spares", default="flow/spares.tcl")
    parser.add_argument("--sdc", action="append", default=["constraints/clocks.sdc"], help="holds set_max_fanout")
    parser.add_argument("--limit", type=float, default=600.0, help="longest connection without a buffer, um")
    parser.add_argument("--pin", help="elements held to given spares or nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drive", action="append", default=[],
                        help="element whose wires to the cells it takes over start at a spare buf_4")
    parser.add_argument("--changes", help="writes every pin of the change with its new and old net, as JSON")
    args = parser.parse_args()

    notes = []
    try:
        library = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist, library.directions)
        places = read_places(args.layout, args.lef)
        design = Design(netlist, library, places, args.seed)
        content = read_content(args.spares)
        pinned, pinned_joins = read_pins(args.pin)
        spares = spare_inventory(design)
        fanout = read_fanout(args.sdc)
        elements, carriers = plan_change(design, fanout, notes)
        names = {element.name for element in elements}
        for name in list(pinned) + [name for name, pin in pinned_joins]:
            if name not in names:
                raise Fault(f"no element {name} to pin")
        placed = assign(design, elements, spares, pinned, args.limit, args.seed)
        for name in args.drive:
            if name not in names:
                raise Fault(f"no element {name} to drive")
        rows, changes, used_buffers, misfits, joined, left_open = wire(design, elements, placed, spares, pinned_joins,
                                                            args.limit, fanout, args.drive)
    except (Fault, OSError) as fault:
        print(f"FAIL {fault}")
        return 1

    faults = list(misfits)
    driven = f", and from {', '.join(args.drive)}" if args.drive else ""
    print(f"Mask fit on {args.layout}, connections over {args.limit:.0f} um buffered{driven}\n")
    line = "{:26} {:18} {:5} {:28} {:56} {:>6}"
    print(line.format("element", "spare", "pin", "net", "connection", "um"))
    last = None
    for name, spare, pin, net, label, length, chain, tail in rows:
        head = (name, spare) if name != last else ("", "")
        last = name
        print(line.format(*head, pin, net, label, f"{length:.1f}"))
        for buffer, step in chain:
            print(line.format("", "", "", "", f"  through {buffer} after {step:.1f} um", ""))
        if chain:
            print(line.format("", "", "", "", "  last stretch", f"{tail:.1f}"))

    longest = max(rows, key=lambda row: row[5])
    total = sum(row[5] for row in rows)
    print(f"\n{len(rows)} connections, {total:.0f} um in all, longest {longest[5]:.0f} um "
          f"({longest[0]} {longest[2]}), buffers: {len(used_buffers)}")

    print("\nFront ends: the cells that take the masked accept window, and the nets they drive")
    for channel in range(CHANNELS):
        parts = []
        valid = FRONT_END.format(channel) + "valid_in"
        for name, what, function in (
                (f"channel {channel} accept gate", "accept", lambda v: v.q(valid) & accept_window(v)),
                (f"channel {channel} drop inverter", "drop", lambda v: v.q(valid) & ~accept_window(v))):
            for instance, pin in next((element.moves for element in elements if element.name == name), []):
                for net in design.logic.outputs_of(instance):
                    registers = FRAME + [valid]
                    sense = (" " if design.confirm(net, registers, function, False) else
                             ", low true " if design.confirm(net, registers, function, True) else " term ")
                    parts.append(f"{what}{sense}{net} from {instance}")
        gate = design.netlist.cells[f"{FRONT_END.format(channel)}u_dropped_gate.u_cell"][1]["GATE"]
        print(f"  channel {channel}: {'; '.join(parts)}; dropped-count enable {gate}")

    print("\nNets of the routed netlist that carry the signals the change needs")
    for signal in SIGNALS:
        found = carriers[signal]
        text = ", ".join(found[False]) or "none"
        if found[True]:
            text += "; inverse: " + ", ".join(found[True])
        print(f"  {signal:24} {text}")
    for note in notes:
        print(f"  {note}")

    print(f"\nLoads of the joined nets, limit {fanout}")
    for net in sorted(joined):
        print(f"  {net:32} {len(design.logic.loads.get(net, [])):3} before, {joined[net]:3} after")
        if joined[net] > fanout:
            faults.append(f"{net} drives {joined[net]} loads, over the limit of {fanout}")
    for net in sorted(left_open):
        print(f"  {net:32} {len(design.logic.loads.get(net, [])):3} before,   0 after, its driver "
              f"{design.logic.outputs[net][0]} is left without a load")

    check, stock, taken = check_spares(placed, used_buffers, spares, content, elements)
    faults += check
    print("\nSpares used of those made, by cluster")
    kinds = [kind for kind in dict.fromkeys(list(content["cluster"]) + list(content["register"])) if kind != "tielo"]
    print(f"  {'cluster':10}" + "".join(f"{kind:>10}" for kind in kinds))
    for group in sorted(stock):
        cells = "".join(f"{f'{taken[group][kind]}/{stock[group][kind]}' if stock[group][kind] else '-':>10}"
                        for kind in kinds)
        print(f"  {group:10}{cells}")
    used = collections.Counter()
    left = collections.Counter()
    for group in stock:
        for kind in kinds:
            used[kind] += taken[group][kind]
            left[kind] += stock[group][kind] - taken[group][kind]
    print(f"  {'used':10}" + "".join(f"{used[kind]:>10}" for kind in kinds))
    print(f"  {'left':10}" + "".join(f"{left[kind]:>10}" for kind in kinds))

    try:
        new = changed_netlist(design, changes)
        function_faults, summary = check_function(
            design, new, changes, expectations(design, elements, placed, new), placed)
    except Fault as fault:
        function_faults, summary = [str(fault)], "not checked"
    faults += function_faults
    print(f"\nFunction: {summary}")
    if args.changes:
        write_changes(args.changes, design, changes, placed, used_buffers, rows)
    for fault in faults:
        print(f"FAIL {fault}")
    print("MASK FIT " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
