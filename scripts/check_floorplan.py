#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
HALO = 20.0
CHANNEL = 60.0
TOP_LAYER = "Metal5"
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
# bank master where the settings name none (SRAM)
BANK = "RM_IHPSG13_2P_512x16_c2_bm_bist"
CORE_CHAINS = 7
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

# spare cells: content of a cluster and of the register block, by kind
SPARE = re.compile(r"spare_(\d\d|rf)_([a-z0-9]+)_(\d+)$")
CLUSTER = {"flop": ("sg13g2_sdfrbpq_1", 1), "mux2": ("sg13g2_mux2_1", 1), "nand2": ("sg13g2_nand2_1", 2),
           "nor2": ("sg13g2_nor2_1", 2), "inv": ("sg13g2_inv_1", 2), "xor2": ("sg13g2_xor2_1", 1),
           "a21oi": ("sg13g2_a21oi_1", 1), "o21ai": ("sg13g2_o21ai_1", 1), "buf4": ("sg13g2_buf_4", 1),
           "tielo": ("sg13g2_tielo", 3)}
REGISTER_BLOCK = {"flop": ("sg13g2_sdfrbpq_1", 16), "mux2": ("sg13g2_mux2_1", 16), "a21oi": ("sg13g2_a21oi_1", 8),
                  "inv": ("sg13g2_inv_1", 8), "nand2": ("sg13g2_nand2_1", 4), "nor2": ("sg13g2_nor2_1", 4),
                  "tielo": ("sg13g2_tielo", 14)}
TIE_LOADS = 8
CLUSTER_STRIP = 36.0
DOMAIN_REGISTERS = {"clk": "u_frame.state", "reg_clk": "u_reg_port.request"}
SPARE_REACH = {"in the bands": 200.0, "in the channels": 300.0, "beside the outer bank columns": 300.0}
# a level's own limit for the channels and the strips beside the outer bank columns
CHANNEL_REACH = "SPARE_CHANNEL_REACH"

# spare clock gates, one beside each cluster and the register block, each with a tie-low on
# GATE and a free tie-high
SPARE_GATE = re.compile(r"spare_gate_(\d\d|rf)(?:_(tielo|tiehi))?$")
GATE_CELLS = {None: "sg13g2_slgcp_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
GATE_REACH = 30.0

# faults that a pending list may hold open, by key
KEYS = {"floorplan_utilization"}

# DEF orientations of the lower (mirrored) and upper bank rows
LOWER = "FS"
UPPER = "N"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_pins(paths):
    """Signal pins of each macro, with their direction."""
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                elif pin and words == ["END", pin]:
                    pin = None
    return pins


def read_settings(paths):
    """Settings of the flow's files, a later file's over an earlier one's.

    The checks' own settings are not exported, so that the layout's stages, which read the
    exported ones alone, do not start again when they change."""
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
                elif re.match(rf"\s*(?:export\s+)?{CHANNEL_REACH}\b", line):
                    raise SystemExit(f"{path}: unread setting: {line.strip()}")
    return settings


def unescape(name):
    return name.replace("\\", "")


DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS", "FILLS",
                "NONDEFAULTRULES", "PROPERTYDEFINITIONS")


def sections(path, keep=("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS")):
    """Statements of the header and of each DEF section in keep, as lists of words, ended by ';'."""
    found = {"header": []}
    current = "header"
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2:
                current = "header"
                statement = []
                continue
            if current == "header" and words[0] in DEF_SECTIONS:
                current = words[0]
                found.setdefault(current, [])
                continue
            if current != "header" and current not in keep:
                continue
            for word in words:
                if word == ";":
                    found[current].append(statement)
                    statement = []
                else:
                    statement.append(word)
    return found


class Design:
    def __init__(self, path, sizes):
        parts = sections(path)
        self.units = 1000.0
        self.rows = []
        self.row_sites = []
        self.sizes = sizes
        for words in parts["header"]:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = [number / self.units for number in numbers[:4]]
            elif words[0] == "ROW":
                width, height = sizes[words[2]]
                x, y = float(words[3]) / self.units, float(words[4]) / self.units
                self.rows.append((x, y, x + int(words[7]) * width, y + height))
                step = float(words[11]) / self.units if len(words) > 11 and words[10] == "STEP" else width
                self.row_sites.append((x, y, int(words[7]), step, words[5]))
        self.core = [min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows)]

        self.cells = {}
        self.status = {}
        for words in parts["COMPONENTS"]:
            name, master = unescape(words[1]), words[2]
            if master not in sizes:
                raise SystemExit(f"no LEF size for {master} ({name})")
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            self.status[name] = status
            if status in (None, "UNPLACED"):
                self.cells[name] = (master, None, None)
                continue
            at = words.index(status)
            x, y = float(words[at + 2]) / self.units, float(words[at + 3]) / self.units
            width, height = sizes[master]
            if words[at + 5] in ("W", "E", "FW", "FE"):
                width, height = height, width
            self.cells[name] = (master, (x, y, x + width, y + height), words[at + 5])

        self.pins = {}
        for words in parts["PINS"]:
            name = unescape(words[1])
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            position = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    position = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units)
            self.pins[name] = (layer, use, position)

        self.blockages = []
        for words in parts.get("BLOCKAGES", []):
            if words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words:
                numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
                self.blockages.append(numbers[:4])

        self.nets = {}
        self.net_of = {}
        for words in parts.get("NETS", []):
            net = unescape(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                member = (unescape(words[index + 1]), words[index + 2])
                members.append(member)
                self.net_of[member] = net
                index += 4
            self.nets[net] = members

        self.special_layers = set()
        for words in parts.get("SPECIALNETS", []):
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and at + 1 < len(words):
                    self.special_layers.add(words[at + 1])


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def contains(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and \
        outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def check_outline(design, settings, netlist_cells, faults):
    core = design.core
    width, height = core[2] - core[0], core[3] - core[1]
    area = width * height
    # the flow makes the spares after synthesis, and they take their room from the start
    started = [cell for name, cell in design.cells.items()
               if cell[1] and (netlist_cells is None or name in netlist_cells or cell[0] == BANK or SPARE.match(name))]
    start = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in started)
    placed = sum((box[2] - box[0]) * (box[3] - box[1]) for kind, box, _ in design.cells.values()
                 if box and not kind.startswith("sg13g2_fill"))
    print(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, "
          f"utilization {start / area:.2%} at the start and {placed / area:.2%} placed")
    if abs(start / area - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(("floorplan_utilization",
                       f"starting utilization {start / area:.1%}, target {UTILIZATION:.0%} "
                       f"within {UTILIZATION_TOLERANCE * 100:.1f} points"))
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"aspect ratio {width / height:.3f}, target {ASPECT} within {ASPECT_TOLERANCE}")
    expected = [float(word) for word in settings.get("CORE_AREA", "").split()]
    if len(expected) != 4 or any(abs(a - b) > 0.01 for a, b in zip(expected, core)):
        faults.append(f"core {core} differs from the setting CORE_AREA = {settings.get('CORE_AREA')}")
    expected = [float(word) for word in settings.get("DIE_AREA", "").split()]
    if len(expected) != 4 or any(abs(a - b) > 0.01 for a, b in zip(expected, design.die)):
        faults.append(f"die {design.die} differs from the setting DIE_AREA = {settings.get('DIE_AREA')}")


def check_banks(design, faults):
    banks = {}
    for name, (master, box, orientation) in design.cells.items():
        if master != BANK:
            continue
        number = re.search(r"\d+", name)
        if not number or box is None:
            faults.append(f"bank {name} has no channel number or no place")
            continue
        banks[int(number.group())] = (name, box, orientation)
    if sorted(banks) != list(range(8)):
        faults.append(f"banks of channels {sorted(banks)}, expected 0 to 7")
        return banks

    lower = {banks[channel][1][1] for channel in range(0, 8, 2)}
    upper = {banks[channel][1][1] for channel in range(1, 8, 2)}
    if len(lower) != 1 or len(upper) != 1 or max(lower) >= min(upper):
        faults.append("channels 0, 2, 4, 6 do not form the lower bank row and 1, 3, 5, 7 the upper one")
    for channel, (name, box, orientation) in banks.items():
        wanted = LOWER if channel % 2 == 0 else UPPER
        if orientation != wanted:
            faults.append(f"bank of channel {channel} is {orientation}, expected {wanted} "
                          "so that its pins face the central band")
    for column in range(4):
        if abs(banks[2 * column][1][0] - banks[2 * column + 1][1][0]) > 1e-3:
            faults.append(f"banks of channels {2 * column} and {2 * column + 1} are not in one column")
        if column and banks[2 * column][1][0] - banks[2 * column - 2][1][2] < CHANNEL:
            faults.append(f"channel between bank columns {column - 1} and {column} "
                          f"is {banks[2 * column][1][0] - banks[2 * column - 2][1][2]:.1f} um")

    cells = [(name, box) for name, (master, box, _) in design.cells.items() if box and master != BANK]
    for channel, (name, box, _) in banks.items():
        keep_out = [max(box[0] - HALO, design.core[0]), max(box[1] - HALO, design.core[1]),
                    min(box[2] + HALO, design.core[2]), min(box[3] + HALO, design.core[3])]
        if not any(contains(blockage, keep_out) for blockage in design.blockages):
            faults.append(f"bank of channel {channel} has no placement blockage {HALO:.0f} um around it")
        inside = [cell for cell, cell_box in cells if overlap(keep_out, cell_box)]
        if inside:
            faults.append(f"{len(inside)} cells within {HALO:.0f} um of bank {channel}, such as {inside[0]}")
    return banks


def check_pins(design, banks, faults):
    bottom, top = design.die[1], design.die[3]
    middle = (design.die[0] + design.die[2]) / 2
    events = {}
    for name, (layer, use, position) in design.pins.items():
        if use in ("POWER", "GROUND"):
            if layer != "TopMetal1":
                faults.append(f"supply pin {name} on {layer}, expected TopMetal1")
            continue
        if position is None:
            faults.append(f"port {name} has no place")
            continue
        if layer not in SIGNAL_LAYERS:
            faults.append(f"port {name} on {layer}, above {TOP_LAYER}")
        found = re.fullmatch(r"ev_(therm|coarse|valid)\[(\d+)\]", name)
        south = name == "ev_shot" or found
        edge = bottom if south else top
        if abs(position[1] - edge) > 1.0:
            faults.append(f"port {name} is not on the {'south' if south else 'north'} edge")
        if found:
            width = {"therm": 32, "coarse": 11, "valid": 1}[found.group(1)]
            events.setdefault(int(found.group(2)) // width, []).append(position[0])
    if sorted(events) != list(range(8)):
        faults.append(f"event pins of channels {sorted(events)}, expected 0 to 7")
        return
    for channel in range(8):
        if len(events[channel]) != 44:
            faults.append(f"channel {channel} has {len(events[channel])} event pins, expected 44")
        if channel and min(events[channel]) < max(events[channel - 1]):
            faults.append(f"event pins of channel {channel} are not east of channel {channel - 1}'s")
        if channel in banks:
            box = banks[channel][1]
            if min(events[channel]) < box[0] or max(events[channel]) > box[2]:
                faults.append(f"event pins of channel {channel} are not under its bank column")
    if "clk" in design.pins and design.pins["clk"][2]:
        if abs(design.pins["clk"][2][0] - middle) > 0.02 * (design.die[2] - design.die[0]):
            faults.append("clk is not at the middle of the north edge")
    if "ev_shot" in design.pins and design.pins["ev_shot"][2]:
        if abs(design.pins["ev_shot"][2][0] - middle) > 0.02 * (design.die[2] - design.die[0]):
            faults.append("ev_shot is not at the middle of the south edge")


def check_layers(design, settings, faults):
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {TOP_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if "TopMetal2" in design.special_layers:
        faults.append("the power grid uses TopMetal2, which is left to the chip")


def follow(design, net):
    """Scan inputs and ports behind a net, through buffers, hold delay cells and inverters, with the inversions counted."""
    reached = []
    todo = [(net, 0)]
    while todo:
        current, inversions = todo.pop()
        for inst, pin in design.nets.get(current, []):
            kind = design.cells.get(inst, ("",))[0]
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    reached.append(("port", pin, inversions))
            elif kind.startswith("sg13g2_sdf") and pin == "SCD":
                reached.append(("flop", inst, inversions))
            elif kind.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                todo.append((design.net_of.get((inst, "X")), inversions))
            elif kind.startswith("sg13g2_inv_") and pin == "A":
                todo.append((design.net_of.get((inst, "Y")), inversions + 1))
    return reached


def check_chains(design, faults):
    master = {name: cell[0] for name, cell in design.cells.items()}

    def clock(inst):
        net = design.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            step = None
            for member, pin in design.nets.get(net, []):
                kind = master.get(member, "")
                if member == "PIN":
                    return pin
                if "lgcp" in kind and pin == "GCLK":
                    step = (member, "CLK")
                elif (kind.startswith("sg13g2_buf_") and pin == "X") or (kind.startswith("sg13g2_inv_") and pin == "Y"):
                    step = (member, "A")
            if step is None:
                return None
            net = design.net_of.get(step)
        return None

    flops = {name for name, kind in master.items() if kind.startswith("sg13g2_sdf")}
    chained = set()
    chains = sorted(int(name[8:-1]) for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    if chains != list(range(CORE_CHAINS + 1)):
        faults.append(f"scan inputs {chains}, expected 0 to {CORE_CHAINS}")
    for chain in chains:
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while True:
            reached = follow(design, net)
            if any(inversions % 2 for _, _, inversions in reached):
                faults.append(f"scan chain {chain} inverts after {members[-1] if members else 'its input'}")
            following = [target for kind, target, _ in reached if kind == "flop"]
            ports = [target for kind, target, _ in reached if kind == "port"]
            if ports and not following:
                if ports != [f"scan_out[{chain}]"]:
                    faults.append(f"scan chain {chain} ends at {ports}")
                break
            if len(following) != 1 or following[0] in chained:
                faults.append(f"scan chain {chain} breaks after {len(members)} flops: next {following}")
                break
            members.append(following[0])
            chained.add(following[0])
            net = design.net_of.get((following[0], "Q"))
        domains = {clock(flop) for flop in members}
        wanted = "clk" if chain < CORE_CHAINS else "reg_clk"
        if domains != {wanted}:
            faults.append(f"scan chain {chain} holds flops of clocks {sorted(map(str, domains))}, expected {wanted}")
        if members and "sync" in members[-1].lower():
            faults.append(f"scan chain {chain} ends on the synchronizer flop {members[-1]}")
        print(f"scan chain {chain}: {len(members)} flops on {', '.join(sorted(map(str, domains)))}")
    loose = flops - chained
    if loose:
        faults.append(f"{len(loose)} scan flops in no chain, such as {sorted(loose)[0]}")
    return chained


def driver(design, pins, net):
    """Cell output on a net, or else its port."""
    members = design.nets.get(net, [])
    for member, pin in members:
        if member != "PIN" and pins.get(design.cells.get(member, ("",))[0], {}).get(pin) == "OUTPUT":
            return member, pin
    return next(((member, pin) for member, pin in members if member == "PIN"), None)


def source(design, pins, net):
    """First driver behind a net that is not a buffer, delay cell or inverter, with the inversions on the way."""
    inversions = 0
    for _ in range(256):
        found = driver(design, pins, net) if net else None
        if found is None or found[0] == "PIN":
            return found, inversions
        kind = design.cells[found[0]][0]
        if kind.startswith("sg13g2_inv_"):
            inversions += 1
        elif not kind.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return found, inversions
        net = design.net_of.get((found[0], "A"))
    return None, inversions


def regions(design):
    """Bands between the bank rows' halos, and the channels between bank columns."""
    boxes = [box for master, box, _ in design.cells.values() if master == BANK and box]
    if not boxes:
        return {}, []
    middle = (design.core[1] + design.core[3]) / 2
    lower = [box for box in boxes if box[1] < middle] or boxes
    upper = [box for box in boxes if box[1] >= middle] or boxes
    bands = {"south": (design.core[1], min(box[1] for box in lower) - HALO),
             "central": (max(box[3] for box in lower) + HALO, min(box[1] for box in upper) - HALO),
             "north": (max(box[3] for box in upper) + HALO, design.core[3])}
    columns = sorted({(box[0], box[2]) for box in boxes})
    channels = []
    for left, right in zip(columns, columns[1:]):
        for row in (lower, upper):
            channels.append((left[1], min(box[1] for box in row) - HALO, right[0], max(box[3] for box in row) + HALO))
    return bands, channels


def on_row(design, box, orientation):
    for x, y, count, step, row_orientation in design.row_sites:
        if abs(box[1] - y) < 1e-3 and x - 1e-3 <= box[0] and box[2] <= x + count * step + 1e-3:
            offset = (box[0] - x) / step
            mirrored = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(row_orientation)
            return abs(offset - round(offset)) < 1e-3 and orientation in (row_orientation, mirrored)
    return False


def spare_layout(design, bands, settings):
    """Clusters as the settings give them: the band or channel of each, and the one clocked by reg_clk.

    South: one over each channel's event pins, then one at each end of the band. Central and
    north: the given counts, evenly spaced. Channels, when asked for: one in the south band below
    each channel between bank columns, and one beside each bank row in every channel beside a
    bank column."""
    try:
        counts = {band: int(settings[f"SPARE_{band.upper()}_CLUSTERS"]) for band in ("central", "north", "channel")}
    except (KeyError, ValueError) as error:
        raise SystemExit(f"settings give no spare cluster count: {error}")
    width = design.core[2] - design.core[0]
    events = {}
    for pin, (_, _, position) in design.pins.items():
        event = re.fullmatch(r"ev_(therm|coarse|valid)\[(\d+)\]", pin)
        if event and position:
            size = {"therm": 32, "coarse": 11, "valid": 1}[event.group(1)]
            events.setdefault(int(event.group(2)) // size, []).append(position[0])
    sites = [("south", (min(xs) + max(xs)) / 2) for _, xs in sorted(events.items())]
    for band in ("central", "north"):
        sites += [(band, design.core[0] + (index + 0.5) * width / counts[band]) for index in range(counts[band])]
    sites += [("south", design.core[0] + 25), ("south", design.core[2] - 25)]
    if counts["channel"]:
        banks = [box for master, box, _ in design.cells.values() if master == BANK and box]
        middle = (design.core[1] + design.core[3]) / 2
        rows = [[box for box in banks if box[1] < middle], [box for box in banks if box[1] >= middle]]
        edges = sorted({design.core[0], design.core[2]} | {box[0] - HALO for box in banks} |
                       {box[2] + HALO for box in banks})
        sites += [("south", (left + right) / 2) for left, right in zip(edges[2:-2:2], edges[3:-2:2])]
        for left, right in zip(edges[::2], edges[1::2]):
            if right - left >= CLUSTER_STRIP:
                sites += [((left, min(box[1] for box in row), right, max(box[3] for box in row)), (left + right) / 2)
                          for row in rows]
    layout = {f"{index:02d}": site[0] for index, site in enumerate(sites)}
    layout["rf"] = "central"
    ports = [position[0] for pin, (_, _, position) in design.pins.items()
             if position and re.match(r"reg_(req|we|addr|wdata|ack|rdata)", pin)]
    north = [f"{index:02d}" for index, site in enumerate(sites) if site[0] == "north"]
    if not ports:
        return layout, None
    port_x = sum(ports) / len(ports)
    return layout, min(north, key=lambda group: abs(sites[int(group)][1] - port_x), default=None)


def gate_of(name):
    """Name of the spare gate that should clock a spare flop: that of its own group."""
    return f"spare_gate_{SPARE.match(name).group(1)}"


def clock_sinks(design, net):
    """Pins behind a clock net, through buffers and inverters."""
    reached = []
    todo = [net]
    seen = set()
    while todo:
        current = todo.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            kind = design.cells.get(inst, ("",))[0]
            if kind.startswith("sg13g2_buf_") and pin == "A":
                todo.append(design.net_of.get((inst, "X")))
            elif kind.startswith("sg13g2_inv_") and pin == "A":
                todo.append(design.net_of.get((inst, "Y")))
            elif not (kind.startswith(("sg13g2_buf_", "sg13g2_inv_")) or "lgcp" in kind and pin == "GCLK"):
                reached.append((inst, pin))
    return reached


def check_spares(design, settings, pins, chained, faults, used=()):
    master = {name: cell[0] for name, cell in design.cells.items()}
    bands, channels = regions(design)
    if not bands:
        faults.append("no banks, so no bands for the spares")
        return
    found = {}

    def fault(name, what):
        found.setdefault(what, []).append(name)

    layout, reg_group = spare_layout(design, bands, settings)
    branches = {group: "reg_clk" if group == reg_group else place if isinstance(place, str) else "channel"
                for group, place in layout.items()}

    # count and content
    expected = {}
    for group in layout:
        for kind, (cell, count) in (REGISTER_BLOCK if group == "rf" else CLUSTER).items():
            for index in range(count):
                expected[f"spare_{group}_{kind}_{index}"] = cell
    for group in layout:
        for kind, cell in GATE_CELLS.items():
            expected[f"spare_gate_{group}" + (f"_{kind}" if kind else "")] = cell
    for name, cell in expected.items():
        if name not in design.cells:
            fault(name, f"missing ({cell})")
        elif master[name] != cell:
            fault(name, f"is {master[name]}, expected {cell}")
        elif design.cells[name][1] is None:
            fault(name, "not placed")
    extra = sorted(name for name in design.cells if name.startswith("spare_") and name not in expected)
    if len(extra) == 1:
        faults.append(f"cell {extra[0]} is named as a spare but not specified")
    elif extra:
        faults.append(f"{len(extra)} cells are named as spares but not specified, such as {extra[0]}")
    present = [name for name in expected if name in design.cells and design.cells[name][1]]
    gated = [name for name in present if SPARE_GATE.match(name)]
    present_cells = [name for name in present if SPARE.match(name)]
    groups = {SPARE.match(name).group(1) for name in present_cells}

    def area_of(names):
        return sum((box[2] - box[0]) * (box[3] - box[1]) for name in names for box in [design.cells[name][1]])

    area = area_of(present)
    core = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    gates = {SPARE_GATE.match(name).group(1) for name in gated}
    print(f"spares: {len(present)} of {len(expected)} cells in {len(groups - {'rf'})} clusters"
          f"{' and the register block' if 'rf' in groups else ''} with {len(gates)} clock gates, "
          f"{area:.1f} um2 ({area / core:.2%} of the core), the gates and their ties {area_of(gated):.1f} um2")
    if used:
        print(f"spares taken by the change: {len(used)}, whose inputs and outputs may be connected")
    for name in sorted(set(used) - set(expected)):
        faults.append(f"{name} is listed as a used spare, but no such spare is specified")

    # sites
    keep_outs = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
                 for kind, box, _ in design.cells.values() if kind == BANK and box]
    for name in present:
        _, box, orientation = design.cells[name]
        if design.status[name] != "FIXED":
            fault(name, f"{design.status[name]}, not FIXED")
        if not on_row(design, box, orientation):
            fault(name, "not on a row site")
        place = layout[(SPARE_GATE.match(name) or SPARE.match(name)).group(1)]
        if isinstance(place, str):
            bottom, top = bands[place]
            if box[1] < bottom - 1e-3 or box[3] > top + 1e-3:
                fault(name, f"outside the {place} band ({bottom:.2f} to {top:.2f} um)")
        elif not contains(place, box):
            fault(name, f"outside its channel beside the bank row ({place[0]:.2f} {place[1]:.2f} "
                        f"to {place[2]:.2f} {place[3]:.2f} um)")
        if any(overlap(keep_out, box) for keep_out in keep_outs):
            fault(name, f"within {HALO:.0f} um of a bank")
        if any(overlap(blockage, box) for blockage in design.blockages):
            fault(name, "on a placement blockage")
        for index, channel in enumerate(channels):
            if overlap(channel, box) and isinstance(place, str):
                fault(name, f"in the channel between bank columns {index // 2} and {index // 2 + 1}")

    # south clusters under their channel's event pins
    events = {}
    for pin, (_, _, position) in design.pins.items():
        event = re.fullmatch(r"ev_(therm|coarse|valid)\[(\d+)\]", pin)
        if event and position:
            width = {"therm": 32, "coarse": 11, "valid": 1}[event.group(1)]
            events.setdefault(int(event.group(2)) // width, []).append(position[0])
    for channel in range(8):
        boxes = [design.cells[name][1] for name in present_cells if name.startswith(f"spare_{channel:02d}_")]
        if boxes and channel in events:
            middle = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
            if not min(events[channel]) <= middle <= max(events[channel]):
                faults.append(f"cluster spare_{channel:02d} at x {middle:.1f} um is not over the event pins of "
                              f"channel {channel} ({min(events[channel]):.1f} to {max(events[channel]):.1f} um)")

    # ties and open outputs
    for name in present_cells:
        group, kind, _ = SPARE.match(name).groups()
        if kind == "tielo":
            net = design.net_of.get((name, "L_LO"))
            loads = [member for member in design.nets.get(net, []) if member != (name, "L_LO")]
            if len(loads) > TIE_LOADS:
                fault(name, f"drives {len(loads)} loads, more than {TIE_LOADS}")
            foreign = [member for member, _ in loads if not member.startswith(f"spare_{group}_")]
            if foreign:
                fault(name, f"drives {foreign[0]}, outside its group")
            continue
        if name in used:
            continue
        if master[name] not in pins:
            faults.append(f"no LEF pins for {master[name]} ({name})")
            continue
        for pin, direction in pins[master[name]].items():
            net = design.net_of.get((name, pin))
            if direction == "OUTPUT":
                if kind != "flop" and len(design.nets.get(net, [])) > 1:
                    fault(name, f"output {pin} connected")
            elif kind == "flop" and pin in ("CLK", "RESET_B", "SCD", "SCE"):
                continue
            elif net is None:
                fault(name, f"input {pin} open")
            elif not any(member.startswith(f"spare_{group}_tielo_") and member_pin == "L_LO"
                         for member, member_pin in design.nets.get(net, [])):
                fault(name, f"input {pin} not tied low by its own group")

    # flops: chains, clock, reset and scan enable
    references = {}
    for domain, prefix in DOMAIN_REGISTERS.items():
        reset = next((net for (inst, pin), net in sorted(design.net_of.items())
                      if inst.startswith(prefix) and pin == "RESET_B"), None)
        root, inversions = source(design, pins, reset)
        references[domain] = (root, inversions % 2) if root else None
        if root is None:
            faults.append(f"no reset of a register {prefix} to hold the {domain} spares' resets to")
    gated_flops = {}
    for name in present_cells:
        group, kind, _ = SPARE.match(name).groups()
        if kind != "flop":
            continue
        scan_input = design.net_of.get((name, "SCD"))
        origin, _ = source(design, pins, scan_input)
        if scan_input is None:
            fault(name, "scan input SCD open")
        elif origin is None or not (origin[0] == "PIN" and origin[1].startswith("scan_in[") or
                                    master.get(origin[0], "").startswith("sg13g2_sdf") and origin[1] == "Q"):
            fault(name, "scan input SCD not driven by a scan chain")
        targets = follow(design, design.net_of.get((name, "Q")))
        if not targets:
            fault(name, "scan output Q drives no scan input or scan_out port")
        if name not in chained:
            fault(name, "in no scan chain")

        wanted = "reg_clk" if group == reg_group else "clk"
        gate = gate_of(name)
        clock, _ = source(design, pins, design.net_of.get((name, "CLK")))
        if clock is None:
            fault(name, "clock CLK open")
        elif clock != (gate, "GCLK"):
            fault(name, f"clock not from its spare gate {gate} through buffers and inverters alone")
        else:
            gated_flops.setdefault(gate, []).append(name)
        reset, inversions = source(design, pins, design.net_of.get((name, "RESET_B")))
        if reset is None or (reset, inversions % 2) != references[wanted]:
            fault(name, f"reset RESET_B not from the {wanted} domain's synchronized reset "
                        f"(that of {DOMAIN_REGISTERS[wanted]})")
        enable, inversions = source(design, pins, design.net_of.get((name, "SCE")))
        if enable != ("PIN", "scan_en") or inversions % 2:
            fault(name, "scan enable SCE not from scan_en")

    # spare gates: GATE tied low beside the gate, a free tie-high within reach, SCE on
    # scan_en, CLK on the domain clock, GCLK to the gate's own spare flops alone
    for group, branch in branches.items():
        gate = f"spare_gate_{group}"
        if gate not in present:
            continue
        domain = "reg_clk" if branch == "reg_clk" else "clk"
        low, high = f"{gate}_tielo", f"{gate}_tiehi"
        enable = design.net_of.get((gate, "GATE"))
        if gate not in used and (low, "L_LO") not in design.nets.get(enable, []):
            fault(gate, "GATE not tied low by its own tie-low cell")
        elif low in present and len(design.nets.get(enable, [])) > 2:
            fault(low, "drives more than its gate's GATE")
        scan_enable, inversions = source(design, pins, design.net_of.get((gate, "SCE")))
        if scan_enable != ("PIN", "scan_en") or inversions % 2:
            fault(gate, "SCE not from scan_en")
        clock, _ = source(design, pins, design.net_of.get((gate, "CLK")))
        if clock != ("PIN", domain):
            fault(gate, f"clock CLK not from the {domain} port through buffers and inverters alone")
        if high in present and high not in used and len(design.nets.get(design.net_of.get((high, "L_HI")), [])) > 1:
            fault(high, "output L_HI connected")
        centre = ((design.cells[gate][1][0] + design.cells[gate][1][2]) / 2,
                  (design.cells[gate][1][1] + design.cells[gate][1][3]) / 2)
        for tie in (low, high):
            if tie in present:
                box = design.cells[tie][1]
                distance = math.hypot((box[0] + box[2]) / 2 - centre[0], (box[1] + box[3]) / 2 - centre[1])
                if distance > GATE_REACH:
                    fault(tie, f"over {GATE_REACH:.0f} um from its gate")
        loads = clock_sinks(design, design.net_of.get((gate, "GCLK")))
        foreign = sorted(inst for inst, pin in loads if inst not in gated_flops.get(gate, []) or pin != "CLK")
        if foreign:
            fault(gate, f"GCLK clocks {foreign[0]}, not one of its spare flops")
        if not gated_flops.get(gate):
            fault(gate, "clocks no spare flop")
        else:
            print(f"spare gate {gate} ({branch}): {len(gated_flops[gate])} spare flops, "
                  f"at {design.cells[gate][1][0]:.1f} {design.cells[gate][1][1]:.1f}")

    for what, names in found.items():
        names.sort()
        faults.append(f"spare {names[0]}: {what}" if len(names) == 1 else
                      f"{len(names)} spares: {what}, such as {names[0]}")

    # coverage
    # The register block is kept for changes in the register file, so it covers no other cell.
    centres = {}
    for name in present_cells:
        group = SPARE.match(name).group(1)
        if group != "rf":
            box = design.cells[name][1]
            centres.setdefault(group, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in centres.values()]
    if not centres:
        faults.append("no spare cluster placed, so no coverage")
        return
    # Cells beside the outer bank columns lie between the bands as those in the channels do,
    # so they are held to the channels' limit, which a level may set lower.
    farthest = {region: (0.0, None) for region in SPARE_REACH}
    over = dict.fromkeys(SPARE_REACH, 0)
    for name, (kind, box, _) in design.cells.items():
        if box is None or kind == BANK or kind.startswith(PHYSICAL) or name in expected:
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(bottom <= y <= top for bottom, top in bands.values()):
            region = "in the bands"
        elif any(channel[0] <= x <= channel[2] for channel in channels):
            region = "in the channels"
        else:
            region = "beside the outer bank columns"
        distance = min(math.hypot(x - centre[0], y - centre[1]) for centre in centres)
        if distance > SPARE_REACH[region]:
            over[region] += 1
        if distance > farthest[region][0]:
            farthest[region] = (distance, f"{name} at {x:.1f} {y:.1f}")
    print("spare coverage: farthest cell from a cluster " + ", ".join(
        f"{distance:.1f} um {region} ({name}, limit {SPARE_REACH[region]:.0f} um)" if name else f"no cells {region}"
        for region, (distance, name) in farthest.items()))
    for region, count in over.items():
        if count:
            distance, name = farthest[region]
            cells = "1 cell" if count == 1 else f"{count} cells"
            faults.append(f"{cells} {region} {'lies' if count == 1 else 'lie'} over {SPARE_REACH[region]:.0f} um "
                          f"from the nearest spare cluster, the farthest {distance:.1f} um ({name})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True, help="placed design")
    parser.add_argument("--config", action="append", required=True,
                        help="the flow's settings (config.mk, then the level's file)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for sizes")
    parser.add_argument("--netlist", help="synthesized netlist, whose cells alone count at the start")
    parser.add_argument("--pending", help="list of open items; a fault whose key it lists is reported as open")
    parser.add_argument("--used-spares", help="pin changes of a metal-only change (JSON), whose spares may be connected")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    pins = read_pins(arguments.lef)
    settings = read_settings(arguments.config)
    global BANK
    BANK = settings.get("SRAM", BANK)
    if CHANNEL_REACH in settings:
        try:
            reach = float(settings[CHANNEL_REACH])
        except ValueError:
            raise SystemExit(f"{CHANNEL_REACH} = {settings[CHANNEL_REACH]} is not a distance in um")
        SPARE_REACH["in the channels"] = SPARE_REACH["beside the outer bank columns"] = reach
    netlist_cells = None
    if arguments.netlist:
        with open(arguments.netlist) as netlist:
            netlist_cells = {unescape(found.group(1)) for found in
                             re.finditer(r"^\s+\w+\s+(\\\S+|\w+)\s+\(", netlist.read(), re.M)}
    design = Design(arguments.layout, sizes)
    used = set()
    if arguments.used_spares:
        with open(arguments.used_spares) as changes:
            used = set(json.load(changes).get("spares") or [])
        if not used:
            raise SystemExit(f"{arguments.used_spares}: no spares")

    faults = []
    check_outline(design, settings, netlist_cells, faults)
    banks = check_banks(design, faults)
    check_pins(design, banks, faults)
    check_layers(design, settings, faults)
    chained = check_chains(design, faults)
    check_spares(design, settings, pins, chained, faults, used)

    # A fault with a key stays open where the pending list names that key, and a listed key
    # under which nothing fails is itself a fault, so that the row is removed.
    listed = set()
    if arguments.pending:
        with open(arguments.pending) as pending:
            listed = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
    keys = {fault[0] for fault in faults if isinstance(fault, tuple)}
    failed = []
    for fault in faults:
        key, text = fault if isinstance(fault, tuple) else (None, fault)
        if key in listed:
            print(f"OPEN {text} (listed as {key})")
        else:
            failed.append(text)
            print(f"FAIL {text}")
    for key in sorted(listed & KEYS - keys):
        failed.append(f"{key} is listed as open, but nothing fails under it")
        print(f"FAIL {failed[-1]}")
    opened = len(faults) - len(failed)
    print("floorplan check " + ("failed" if failed else f"open, {opened} listed" if opened else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
