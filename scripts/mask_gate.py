#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")
EVENT_PORTS = ("ev_valid", "ev_therm", "ev_coarse")
WRITE_PINS = ("B_MEN", "B_WEN")
# register stages from an update gate's flops to the bank's pins (F1, F2, F3, read, capture)
STAGES = 8


class Design:
    def __init__(self, path, liberty):
        self.library = scan_shift.read_liberty(liberty)
        self.netlist = scan_shift.read_netlist(path, self.library.directions)

    def direction(self, name, pin):
        cell = self.netlist.cells[name][0]
        return self.library.directions.get(cell, {}).get(pin.split("[")[0])

    def outputs(self, name):
        return [net for pin, net in self.netlist.cells[name][1].items() if self.direction(name, pin) == "output"]

    def is_bank(self, name):
        return self.netlist.cells[name][0].startswith("RM_IHPSG13")

    def is_flop(self, name):
        return self.netlist.cells[name][0] in self.library.sequential

    def is_gate(self, name):
        return scan_shift.is_clock_gate(self.netlist.cells[name][0])

    def is_logic(self, name):
        return not (self.is_bank(name) or self.is_flop(name) or self.is_gate(name))


def enable_cone(design, seed):
    """Clock gates whose enable the seed net reaches through logic, with the path to each."""
    parent = {seed: None}
    pending = [seed]
    gates = {}
    while pending:
        net = pending.pop(0)
        for load, pin in design.netlist.loads.get(net, []):
            if design.is_gate(load):
                if pin == "GATE" and load not in gates:
                    gates[load] = net
            elif design.is_logic(load):
                for output in design.outputs(load):
                    if output not in parent:
                        parent[output] = (net, load, pin)
                        pending.append(output)
    paths = {}
    for gate, net in gates.items():
        path = []
        while parent[net]:
            previous, cell, pin = parent[net]
            path.append((cell, pin, net))
            net = previous
        paths[gate] = path[::-1]
    return paths


def clock_leaves(design, net):
    """Flops and clock gates on a clock net, through buffers and inverters."""
    flops, gates = [], []
    pending = [net]
    while pending:
        for load, pin in design.netlist.loads.get(pending.pop(), []):
            cell = design.netlist.cells[load][0]
            if design.is_gate(load) and pin == "CLK":
                gates.append(load)
            elif design.is_flop(load) and pin == "CLK":
                flops.append(load)
            elif scan_shift.passes_through(design.library, cell) and not design.is_gate(load):
                pending += design.outputs(load)
    return flops, gates


def banks_reached(design, flops):
    """Banks whose inputs the flops' data reaches within STAGES registers, scan paths left out."""
    banks = set()
    seen = set()
    frontier = [net for flop in flops for net in design.outputs(flop)]
    for _ in range(STAGES):
        following = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.netlist.loads.get(net, []):
                if design.is_bank(load):
                    if pin not in CLOCK_PINS:
                        banks.add(load)
                elif design.is_flop(load):
                    if pin == "D":
                        following += design.outputs(load)
                elif not design.is_gate(load):
                    frontier += design.outputs(load)
        frontier = following
    return sorted(banks)


def gate_of(design, net):
    """The clock gate behind a clock net, through buffers and inverters, or the port."""
    for _ in range(1000):
        driver, pin = design.netlist.drivers.get(net, (None, None))
        if driver in (None, "port"):
            return pin or net
        if design.is_gate(driver):
            return driver
        through = scan_shift.passes_through(design.library, design.netlist.cells[driver][0])
        if not through:
            return driver
        net = design.netlist.cells[driver][1][through[0]]
    return None


def input_registers(design, channel, channels):
    """Flops that take this channel's event ports through buffers."""
    ports = []
    for base in EVENT_PORTS:
        bits = sorted(int(re.fullmatch(rf"{base}\[(\d+)\]", port).group(1)) for port in design.netlist.ports
                      if re.fullmatch(rf"{base}\[\d+\]", port))
        width = len(bits) // channels
        ports += [f"{base}[{bit}]" for bit in bits[channel * width:(channel + 1) * width]]
    flops = []
    pending = list(ports)
    while pending:
        for load, pin in design.netlist.loads.get(pending.pop(), []):
            cell = design.netlist.cells[load][0]
            if design.is_flop(load) and pin == "D":
                flops.append(load)
            elif scan_shift.passes_through(design.library, cell) and not design.is_gate(load):
                pending += design.outputs(load)
    return flops


def next_stage_gates(design, flops):
    """Leaf clock gates of the flops that take the given flops' data through logic alone."""
    gates = set()
    seen = set()
    pending = [net for flop in flops for net in design.outputs(flop)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.netlist.loads.get(net, []):
            if design.is_flop(load) and pin == "D":
                source = gate_of(design, design.netlist.cells[load][1]["CLK"])
                if source in design.netlist.cells and design.is_gate(source):
                    gates.add(source)
            elif design.is_logic(load):
                pending += design.outputs(load)
    return sorted(gates)


class Channel:
    def __init__(self, design, channel, channels, mask_net):
        self.number = channel
        self.mask_net = mask_net.format(channel=channel)
        self.faults = []
        self.gate = None
        if self.mask_net not in design.netlist.loads:
            self.faults.append(f"channel {channel}: no net {self.mask_net} with loads in the netlist")
            return
        self.update = []
        self.parents = []
        self.others = []
        for gate, path in sorted(enable_cone(design, self.mask_net).items()):
            pins = design.netlist.cells[gate][1]
            flops, children = clock_leaves(design, pins["GCLK"])
            if children:
                self.parents.append((gate, pins["GCLK"], len(children)))
                continue
            banks = banks_reached(design, flops)
            if banks:
                self.update.append((gate, path, pins["GCLK"], flops, banks))
            else:
                self.others.append((gate, pins["GCLK"], len(flops)))

        # The same gate is found from the data side: the leaf gate of the stage after the
        # input registers whose flops reach a bank. It stands in when the mask does not
        # reach the enable, so that the activity of the gate is still judged.
        registers = input_registers(design, channel, channels)
        self.inputs = {}
        for flop in registers:
            source = gate_of(design, design.netlist.cells[flop][1]["CLK"])
            self.inputs[source] = self.inputs.get(source, 0) + 1
        by_data = []
        for gate in next_stage_gates(design, registers):
            flops, children = clock_leaves(design, design.netlist.cells[gate][1]["GCLK"])
            banks = banks_reached(design, flops)
            if not children and banks:
                by_data.append((gate, [], design.netlist.cells[gate][1]["GCLK"], flops, banks))
        if not self.update and len(by_data) == 1:
            self.faults.append(f"channel {channel}: the enable of the update gate {by_data[0][0]} does not "
                               f"depend on {self.mask_net}")
            self.update = by_data
        elif [entry[0] for entry in self.update] != [entry[0] for entry in by_data]:
            self.faults.append(f"channel {channel}: the update gates behind {self.mask_net} "
                               f"({', '.join(entry[0] for entry in self.update) or 'none'}) are not those after "
                               f"the input registers ({', '.join(entry[0] for entry in by_data) or 'none'})")
        if len(self.update) != 1 or len(self.update[0][4]) != 1:
            self.faults.append(f"channel {channel}: {len(self.update)} update gates found, not one gate that "
                               f"reaches one bank")
            self.gate = None
            return
        self.gate, self.path, self.clock, self.flops, (self.bank,) = self.update[0]
        bank_pins = design.netlist.cells[self.bank][1]
        self.write_nets = {pin: bank_pins[pin] for pin in WRITE_PINS}
        data = sorted((pin for pin in bank_pins if pin.startswith("B_DIN[")), key=lambda pin: int(pin[6:-1]))
        self.data_nets = {pin: bank_pins[pin] for pin in data}

    def describe(self):
        steps = " > ".join([self.mask_net] + [f"{cell} ({pin}) {net}" for cell, pin, net in self.path])
        if not self.path:
            steps = f"not from {self.mask_net}"
        lines = [f"channel {self.number}: update gate {self.gate}, enable {steps}, "
                 f"gated clock {self.clock} on {len(self.flops)} flops, bank {self.bank}"]
        lines.append(f"channel {self.number}: bank write nets " +
                     ", ".join(f"{pin} {net}" for pin, net in self.write_nets.items()))
        for gate, clock, count in self.parents:
            lines.append(f"channel {self.number}: parent gate {gate}, gated clock {clock}, above {count} gates")
        for gate, clock, count in self.others:
            lines.append(f"channel {self.number}: gate {gate}, gated clock {clock} on {count} flops, reaches no bank")
        for source, count in sorted(self.inputs.items()):
            lines.append(f"channel {self.number}: input registers, {count} flops clocked from {source}")
        return lines


def read_activity(path):
    activity = {}
    duration = None
    with open(path) as text:
        for line in text:
            found = NET.match(line.strip())
            if found:
                activity[found.group(1).replace("\\", "")] = tuple(int(value) for value in found.groups()[1:])
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
    if not activity or not duration:
        raise SystemExit(f"FAIL mask gate: no net activity or duration in {path}")
    return activity, duration


def clock_net(design, gate):
    return design.netlist.cells[gate][1]["GCLK"]


def check(args):
    design = Design(args.netlist, args.liberty)
    channels = len([port for port in design.netlist.ports if re.fullmatch(r"ev_valid\[\d+\]", port)])
    masked = [channel for channel in range(channels) if args.masked >> channel & 1]
    if not masked or len(masked) == channels:
        raise SystemExit(f"FAIL mask gate: mask {args.masked:02x} leaves no channel masked or none unmasked")
    found = [Channel(design, channel, channels, args.mask_net) for channel in range(channels)]
    faults = [fault for channel in found for fault in channel.faults]
    if any(channel.gate is None for channel in found):
        for fault in faults:
            print(f"FAIL mask gate: {fault}")
        sys.exit(1)
    print(f"mask {args.masked:02x}: channels {', '.join(map(str, masked))} masked")
    for channel in found:
        for line in channel.describe():
            print(line)

    def toggles(activity, net, window):
        if net not in activity:
            faults.append(f"{window} window: no activity for net {net}")
            return None
        t0, t1, tx, tc = activity[net]
        if tx:
            faults.append(f"{window} window: net {net} is unknown for {tx} ps")
        return t1, tc

    events, events_ps = read_activity(args.events)
    frame, frame_ps = read_activity(args.frame)
    print(f"events window {events_ps} ps, frame window to the next case {frame_ps} ps")
    for channel in found:
        number = channel.number
        kind = "masked" if number in masked else "unmasked"
        result = toggles(events, channel.clock, "events")
        if result is None:
            continue
        _, tc = result
        print(f"events window: channel {number} ({kind}) update gate clock {channel.clock}: {tc} toggles")
        if number in masked and tc:
            faults.append(f"the update gate of masked channel {number}, {channel.gate}, opens: "
                          f"{channel.clock} toggles {tc} times while its events arrive")
        if number not in masked and not tc:
            faults.append(f"the update gate of unmasked channel {number}, {channel.gate}, never opens, "
                          f"so the window shows nothing")
        for pin, net in channel.write_nets.items():
            result = toggles(events, net, "events")
            if result is None:
                continue
            t1, tc = result
            print(f"events window: channel {number} ({kind}) bank {pin} {net}: {tc} toggles, high {t1} ps")
            if number in masked and (tc or t1):
                faults.append(f"the bank of masked channel {number} is written while its events arrive "
                              f"({pin} {net} high {t1} ps)")
            if number not in masked and not tc:
                faults.append(f"the bank of unmasked channel {number} is never written ({pin} {net})")
        if number not in masked:
            continue
        for gate, clock, _ in channel.parents:
            result = toggles(events, clock, "events")
            if result:
                print(f"events window: channel {number} parent gate {gate}: {result[1]} toggles")
        for gate, clock, _ in channel.others:
            result = toggles(events, clock, "events")
            if result:
                print(f"events window: channel {number} gate {gate} (reaches no bank): {result[1]} toggles, "
                      f"{'clocking' if result[1] else 'closed'}")
        for source in sorted(channel.inputs):
            net = clock_net(design, source) if source in design.netlist.cells else source
            result = toggles(events, net, "events")
            if result:
                print(f"events window: channel {number} input registers' clock {net} from {source}: "
                      f"{result[1]} toggles, {'clocking' if result[1] else 'closed'}")

        # through the readout, whose clears write zero
        result = toggles(frame, channel.clock, "frame")
        if result:
            print(f"frame window: channel {number} update gate clock {channel.clock}: {result[1]} toggles")
            if result[1]:
                faults.append(f"the update gate of masked channel {number} opens in the frame window "
                              f"({result[1]} toggles)")
        written = [pin for pin, net in channel.data_nets.items() if (toggles(frame, net, "frame") or (0, 0))[0]]
        result = toggles(frame, channel.write_nets["B_WEN"], "frame")
        if result:
            print(f"frame window: channel {number} bank B_WEN: {result[1]} toggles, data pins high: "
                  f"{', '.join(written) or 'none'}")
            if not result[1]:
                faults.append(f"the bank of masked channel {number} takes no readout clear in the frame window")
        if len(channel.data_nets) != 16:
            faults.append(f"the bank of channel {number} has {len(channel.data_nets)} B_DIN pins, not 16")
        if written:
            faults.append(f"the bank of masked channel {number} is written with data other than zero on "
                          f"{', '.join(written)}, which a readout clear never writes")
    for fault in faults:
        print(f"FAIL mask gate: {fault}")
    if faults:
        sys.exit(1)
    print("MASK GATE PASS")


def main():
    parser = argparse.ArgumentParser(description="The masked channel's update clock gate stays closed.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--events", required=True, help="net activity while the masked events arrive")
    parser.add_argument("--frame", required=True, help="net activity from the first event to the next case")
    parser.add_argument("--masked", type=lambda text: int(text, 16), required=True, help="mask, hexadecimal")
    parser.add_argument("--mask-net", default="u_frame.mask_copy[{channel}]",
                        help="each channel's frame mask register, whose net the update gate's enable must take")
    check(parser.parse_args())


if __name__ == "__main__":
    main()
