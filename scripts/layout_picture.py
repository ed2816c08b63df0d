#!/usr/bin/env python3
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# unit colours, in legend order
UNITS = [
    ("front", "Front ends (u_frontend)", 0x1f77b4),
    ("update", "Bin update (u_update)", 0x17becf),
    ("divider", "Divider (u_engine.u_divider)", 0xd62728),
    ("filter", "Filter (u_engine.u_filter)", 0xff7f0e),
    ("search", "Peak search (u_engine.u_search)", 0xe377c2),
    ("engine", "Engine, other (u_engine)", 0x8c564b),
    ("frame", "Frame control (u_frame)", 0x9467bd),
    ("results", "Result stream (u_results)", 0x2ca02c),
    ("reg_file", "Register file (u_reg_file)", 0xbcbd22),
    ("reg_port", "Register port (u_reg_port)", 0x393b79),
    ("clock", "Clock buffers and gates", 0x000000),
    ("other", "Ports, scan enable, resets", 0xa0a0a0),
]
PATTERNS = [
    ("front", r"g_channel\[\d+\]\.u_frontend\."),
    ("update", r"g_channel\[\d+\]\.u_update\."),
    ("divider", r"u_engine\.u_divider\."),
    ("filter", r"u_engine\.u_filter\."),
    ("search", r"u_engine\.u_search\."),
    ("engine", r"u_engine\."),
    ("frame", r"u_frame\."),
    ("results", r"u_results\."),
    ("reg_file", r"u_reg_file\."),
    ("reg_port", r"u_reg_port\."),
    ("clock", r"clkbuf_"),
    ("other", r"input\d|output\d|scan_enable_|u_rst_sync\.|u_reg_rst_sync\."),
]
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")
PHYSICAL = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
BANK_COLOUR = 0xe0e0e0
BANK_FRAME = 0x404040
HIGHLIGHT = 0xff00ff
SPARE_COLOUR = 0x000000
STRAP_COLOURS = {"VDD": 0xe07070, "VSS": 0x7070e0}

# The default font keeps one pixel size whatever the zoom, so texts use stroke font 2,
# which scales with the text size.
FONT = 2

# Nets with more pins than this (clock, reset, scan enable, wide selects) give no unit to
# the unnamed cells on them.
FANOUT_LIMIT = 16


def unescape(name):
    return name.replace("\\", "")


def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": ""}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def read_def(path):
    design = {"cells": {}, "nets": [], "straps": []}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                design[words[0]] = words
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                place = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
                design["cells"][unescape(words[1])] = place
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                    words = words[2:]
                for index, word in enumerate(words):
                    if net is None or word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        net.append(unescape(words[index + 1]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    supply = words[1]
                found = re.search(r"(\w+) (\d+) \+ SHAPE (?:STRIPE|RING) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if found and found.group(2) != "0":
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].append((supply, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    return design


def unit_of(name, master):
    if CLOCK_GATES.match(master):
        return "clock"
    for unit, pattern in PATTERNS:
        if re.match(pattern, name):
            return unit
    return None


# The synthesized netlist is flat, so most logic cells and the repair buffers carry no
# hierarchical name. Each takes the unit that most of its named neighbours have.
def fill_units(units, nets):
    neighbours = collections.defaultdict(list)
    for net in nets:
        if len(net) <= FANOUT_LIMIT:
            for name in net:
                neighbours[name].extend(other for other in net if other != name)
    voters = {unit for unit, _, _ in UNITS} - {"clock", "other"}
    pending = [name for name, unit in units.items() if unit is None]
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(units.get(other) for other in neighbours[name])
            votes = [(count, unit) for unit, count in votes.items() if unit in voters]
            if votes:
                found[name] = max(votes)[1]
        if not found:
            break
        units.update(found)
        pending = [name for name in pending if name not in found]
    for name in pending:
        units[name] = "other"
    return len(pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--highlight", nargs="*", default=[], help="cells marked over the units, such as a change's")
    parser.add_argument("--spares", action="store_true", help="mark the spare cell groups")
    args = parser.parse_args()

    macros = read_macros(args.lef)
    design = read_def(args.def_path)
    scale = 1.0 / int(design["UNITS"][3])
    die = [int(design["DIEAREA"][i]) * scale for i in (2, 3, 6, 7)]

    # cells by unit
    banks = {}
    units = {}
    boxes = {}
    for name, (master, x, y, orient) in design["cells"].items():
        if any(word in macros[master]["class"] for word in PHYSICAL):
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        if macros[master]["class"].startswith("BLOCK"):
            banks[name] = box
        else:
            boxes[name] = box
            units[name] = unit_of(name, master)
    named = sum(1 for unit in units.values() if unit)
    unassigned = fill_units(units, design["nets"])
    counts = collections.Counter(units.values())
    print(f"{len(units)} cells: {named} by name, {len(units) - named - unassigned} by their nets, "
          f"{unassigned} without a unit")
    for unit, label, _ in UNITS:
        print(f"{unit:10s} {counts[unit]:7d}")

    layout = db.Layout()
    layout.dbu = scale
    top = layout.create_cell(design["DESIGN"][1])
    styles = []

    # Shapes of one colour go on a layer of their own, and a later layer is painted over an
    # earlier one. Outlines are drawn as rings, because the hollow fill pattern still shades
    # the inside of a shape.
    def layer(colour):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour))
        return top.shapes(index)

    def ring(box, width):
        box = box.to_itype(scale)
        line = round(width / scale)
        return db.Region(box) - db.Region(box.enlarged(-line, -line))

    # die, banks and cells
    layer(0x000000).insert(ring(db.DBox(*die), 2))
    bank_fill = layer(BANK_COLOUR)
    bank_frame = layer(BANK_FRAME)
    for box in banks.values():
        bank_fill.insert(box)
        bank_frame.insert(ring(box, 2))
    for unit, _, colour in UNITS:
        shapes = layer(colour)
        for name, box in boxes.items():
            if units[name] == unit:
                shapes.insert(box)

    # marked cells, each in a square large enough to see at the picture's scale
    marked = [name for name in args.highlight if name in boxes]
    if len(marked) != len(args.highlight):
        raise SystemExit(f"{len(args.highlight) - len(marked)} cells to mark are not in the DEF")
    if marked:
        shapes = layer(HIGHLIGHT)
        for name in marked:
            centre = boxes[name].center()
            shapes.insert(ring(db.DBox(centre.x - 7, centre.y - 7, centre.x + 7, centre.y + 7), 3))

    # spare groups, each in a frame round its cells
    groups = {}
    if args.spares:
        for name, box in boxes.items():
            group = re.match(r"spare_(?:gate_)?([^_]+)(_|$)", name)
            if group:
                groups[group.group(1)] = groups.get(group.group(1), db.DBox()) + box
        if not groups:
            raise SystemExit("no spare cells in the DEF")
        shapes = layer(SPARE_COLOUR)
        for box in groups.values():
            centre = box.center()
            half_width = max(box.width() / 2 + 4, 9)
            half_height = max(box.height() / 2 + 4, 9)
            shapes.insert(ring(db.DBox(centre.x - half_width, centre.y - half_height,
                                       centre.x + half_width, centre.y + half_height), 4))
        print(f"{len(groups)} spare groups, {sum(1 for name in boxes if re.match(r'spare_', name))} cells")

    # straps
    for supply, colour in STRAP_COLOURS.items():
        shapes = layer(colour)
        for name, _, width, x0, y0, x1, y1 in design["straps"]:
            if name == supply:
                half = width / 2
                box = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                shapes.insert(ring(box * scale, 0.8))

    # legend under the die
    # Texts are drawn in the view's text colour. The layer's own colour only marks their
    # origins, so it is white.
    text = layer(0xffffff)
    size = 34.0
    row = 58.0
    entries = [(label, colour, None) for _, label, colour in UNITS]
    entries.append(("SRAM bank", BANK_COLOUR, BANK_FRAME))
    if marked:
        entries.append((f"{len(marked)} marked cells", None, HIGHLIGHT))
    if groups:
        entries.append((f"{len(groups)} spare groups", None, SPARE_COLOUR))
    entries += [(f"{supply} strap", None, colour) for supply, colour in STRAP_COLOURS.items()]
    rows = (len(entries) + 2) // 3
    x = die[0]
    for index, (label, fill, frame) in enumerate(entries):
        if index and index % rows == 0:
            longest = max(len(label) for label, _, _ in entries[index - rows:index])
            x += 3.5 * size + 0.6 * size * longest
        y = die[1] - 80 - (index % rows) * row
        swatch = db.DBox(x, y - size, x + size, y)
        if fill is not None:
            layer(fill).insert(swatch)
        if frame is not None:
            layer(frame).insert(ring(swatch, 3))
        text.insert(db.DText(label, db.DTrans(db.DVector(x + 1.5 * size, y - size)), 0.7 * size, FONT))
    title = f"{design['DESIGN'][1]}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    text.insert(db.DText(title, db.DTrans(db.DVector(die[0], die[3] + 20)), size, FONT))
    for name, box in banks.items():
        channel = re.match(r"g_channel\[(\d+)\]", name)
        label = f"bank {channel.group(1)}" if channel else name
        text.insert(db.DText(label, db.DTrans(db.DVector(box.left + 15, box.top - 55)), size, FONT))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    for index, colour in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die[0] - 20, die[1] - 100 - rows * row, die[2] + 20, die[3] + 80)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area, False)


if __name__ == "__main__":
    main()
