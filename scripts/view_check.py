#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from check_floorplan import sections

BOUND = 0.050
SESSION = Path(__file__).with_name("view_timing.tcl").resolve()

# label, ports, and whether the group's paths start or end at them
GROUPS = [
    ("events", "ev_valid* ev_therm* ev_coarse* ev_shot", "from"),
    ("results", "res_valid res_data*", "to"),
    ("res_ready", "res_ready", "from"),
    ("requests", "reg_req reg_we reg_addr* reg_wdata*", "from"),
    ("replies", "reg_ack reg_rdata*", "to"),
    ("rst_n", "rst_n", "from"),
    ("reg_rst_n", "reg_rst_n", "from"),
]

# The resets are bounded by set_max_delay -ignore_clock_latency. The model's recovery arcs
# hold the capture clock's arrival at the synchronizer, which that bound leaves out, so the
# model's slack may exceed the flat one by up to that arrival, but by no more, and may not be
# below it.
IGNORE_LATENCY = ("rst_n", "reg_rst_n")

# The routed netlist leaves out the antenna diodes, whose pins the SPEF still names. Only
# warnings about instances of these masters are accepted when the SPEF is read.
PHYSICAL_ONLY = ("sg13g2_antennanp",)

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")

failures = []
explained = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Layout:
    """Outline, pins and instance masters of a DEF."""

    def __init__(self, path):
        self.pins = {}
        self.masters = {}
        self.units = self.die = self.design = None
        parts = sections(path, keep=("COMPONENTS", "PINS"))
        for statement in parts["header"]:
            self.add_header(statement)
        for statement in parts.get("PINS", []):
            self.add_pin(statement)
        for statement in parts.get("COMPONENTS", []):
            self.masters[statement[1].replace("\\", "")] = statement[2]
        if self.units is None or self.die is None or self.design is None:
            raise ValueError(f"{path} has no UNITS, DIEAREA or DESIGN")
        x0, y0, x1, y1 = self.die
        self.size = (x1 - x0, y1 - y0)
        for name, (direction, shapes) in self.pins.items():
            self.pins[name] = (direction, sorted((layer, (a - x0, b - y0, c - x0, d - y0))
                                                 for layer, (a, b, c, d) in shapes))

    def add_header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = int(words[3])
        elif words[:1] == ["DESIGN"]:
            self.design = words[1]
        elif words[:1] == ["DIEAREA"]:
            points = [int(word) for word in words[1:] if word not in "()"]
            if len(points) != 4:
                raise ValueError("the DIEAREA is no rectangle")
            self.die = tuple(points)

    def add_pin(self, words):
        name = words[1].replace("\\", "")
        direction = None
        shapes = []
        port = []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "DIRECTION":
                direction = words[at + 1]
            elif word == "PORT":
                port = []
            elif word == "LAYER":
                layer = words[at + 1]
                at += 2
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                if words[at] != "(" or words[at + 3:at + 5] != [")", "("] or words[at + 7] != ")":
                    raise ValueError(f"pin {name}: unreadable shape {' '.join(words[at:at + 8])}")
                numbers = [int(words[at + offset]) for offset in (1, 2, 5, 6)]
                port.append((layer, tuple(numbers)))
                at += 8
                continue
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name} has a {word}, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                shapes += [(layer, place(rect, orient, x, y)) for layer, rect in port]
                port = []
            at += 1
        if port:
            raise ValueError(f"pin {name} has shapes without a place")
        self.pins[name] = (direction, shapes)


def place(rect, orient, x, y):
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
    if orient not in turns:
        raise ValueError(f"orientation {orient}")
    xx, xy, yx, yy = turns[orient]
    corners = [(xx * a + xy * b + x, yx * a + yy * b + y) for a, b in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = sorted(a for a, _ in corners)
    ys = sorted(b for _, b in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_lef(path, units):
    macro = size = None
    origin = (0.0, 0.0)
    pins = {}
    name = layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro:
                    raise ValueError("more than one MACRO")
                macro = words[1]
            elif keyword == "SIZE" and name is None:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "ORIGIN" and name is None:
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                name = words[1]
                pins[name] = [None, []]
            elif keyword == "END" and words[1:2] == [name]:
                name = layer = None
            elif name and keyword == "DIRECTION":
                pins[name][0] = words[1]
            elif name and keyword == "LAYER":
                layer = words[1]
            elif name and keyword == "RECT":
                numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                try:
                    a, b, c, d = (float(number) for number in numbers)
                except ValueError:
                    raise ValueError(f"pin {name}: unreadable {line.strip()}")
                rect = (a + origin[0], b + origin[1], c + origin[0], d + origin[1])
                pins[name][1].append((layer, tuple(round(value * units) for value in rect)))
            elif name and keyword in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name} has a {keyword}, which this check does not read")
    if macro is None or size is None:
        raise ValueError(f"{path} has no MACRO or SIZE")
    return macro, size, {pin: (direction, sorted(shapes)) for pin, (direction, shapes) in pins.items()}


def edges(shapes, size):
    """Where the pin's shapes meet the outline, as (edge, position along it)."""
    width, height = size
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if y1 == 0:
            found.add(("south", (x1 + x2) / 2))
        if y2 == height:
            found.add(("north", (x1 + x2) / 2))
        if x1 == 0:
            found.add(("west", (y1 + y2) / 2))
        if x2 == width:
            found.add(("east", (y1 + y2) / 2))
    return found


def describe(places, units):
    if not places:
        return "inside of the outline"
    return ", ".join(f"{edge} edge at {position / units:.3f} um" for edge, position in sorted(places))


def check_abstract(lef_path, layout):
    print(f"abstract {lef_path}")
    units = layout.units
    try:
        macro, size, lef_pins = read_lef(lef_path, units)
    except (OSError, ValueError, IndexError) as error:
        fail(f"abstract: cannot read {error}")
        return
    if macro != layout.design:
        fail(f"abstract: LEF macro {macro}, DEF design {layout.design}")
    if size != layout.size:
        fail(f"abstract: LEF size {size[0] / units:.3f} by {size[1] / units:.3f} um, "
             f"DEF die {layout.size[0] / units:.3f} by {layout.size[1] / units:.3f} um")
    for name in sorted(set(layout.pins) - set(lef_pins)):
        fail(f"abstract: pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef_pins) - set(layout.pins)):
        fail(f"abstract: pin {name} of the LEF is not in the DEF")

    counts = {}
    for name in sorted(set(layout.pins) & set(lef_pins)):
        def_direction, def_shapes = layout.pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if not def_shapes or not lef_shapes:
            fail(f"abstract: pin {name} has no shape in the {'LEF' if def_shapes else 'DEF'}")
            continue
        if def_direction != lef_direction:
            fail(f"abstract: pin {name} is {lef_direction} in the LEF, {def_direction} in the DEF")
        def_layers = " ".join(sorted({layer for layer, _ in def_shapes}))
        lef_layers = " ".join(sorted({layer for layer, _ in lef_shapes}))
        if def_layers != lef_layers:
            fail(f"abstract: pin {name} on {lef_layers} in the LEF, on {def_layers} in the DEF")
        def_places = edges(def_shapes, layout.size)
        lef_places = edges(lef_shapes, layout.size)
        if def_places != lef_places:
            fail(f"abstract: pin {name} on the {describe(lef_places, units)} in the LEF, "
                 f"on the {describe(def_places, units)} in the DEF")
        elif def_shapes != lef_shapes:
            fail(f"abstract: pin {name} has other shapes in the LEF than in the DEF")
        for edge in sorted({edge for edge, _ in def_places}) or ["inside"]:
            counts[(def_layers, edge)] = counts.get((def_layers, edge), 0) + 1

    print(f"  {layout.size[0] / units:.3f} by {layout.size[1] / units:.3f} um, "
          f"{len(layout.pins)} pins in the DEF and {len(lef_pins)} in the LEF")
    for (layers, edge), count in sorted(counts.items()):
        print(f"  {count:4d} on {layers}, {edge}")


def run_session(label, log, settings):
    environment = {**os.environ, "SPEF": "", "REFERENCES": "", "PORT_GROUPS": "", **settings}
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(SESSION)]
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = Path(log).read_text()
    print(f"  {label}: {time.monotonic() - started:.0f} s, {log}")
    errors = [line for line in text.splitlines() if re.match(r"(Error|FAIL)", line)]
    if code != 0 or errors:
        fail(f"{label}: the session ended with {code}: {' '.join(errors[:3])}")
        return None
    figures = {"slack": {}, "reference": {}, "worst": {}, "warnings": []}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["slack"]:
            figures["slack"][(words[1], words[2])] = None if words[3] == "none" else float(words[3])
            figures.setdefault("capture", {})[(words[1], words[2])] = \
                tuple(float(time) for time in words[5].split(",")) if len(words) > 5 and words[5] != "none" else None
        elif words[:1] == ["reference"]:
            figures["reference"][words[1]] = (float(words[2]), float(words[3]))
        elif words[:1] == ["worst"]:
            figures["worst"][words[1]] = float(words[2])
        elif words[:1] == ["unannotated"]:
            figures["unannotated"] = int(words[1])
        elif line.startswith("Warning"):
            figures["warnings"].append(line)
    wanted = [(group, delay) for group, _, _ in GROUPS for delay in ("max", "min")] if "PORT_GROUPS" in settings else []
    missing = [" ".join(key) for key in wanted if key not in figures["slack"]]
    if missing or len(figures["worst"]) != 2 or (settings.get("SPEF") and "unannotated" not in figures):
        fail(f"{label}: no figures for {', '.join(missing) or 'the worst slack or annotation'} in {log}")
        return None
    if figures.get("unannotated"):
        fail(f"{label}: {figures['unannotated']} drivers of a load have no parasitics")
    return figures


def check_warnings(label, warnings, masters):
    """Fails on every warning but those about instances that the netlist leaves out."""
    left_out = set()
    for line in warnings:
        found = re.search(r"\.spef line \d+, (?:instance|net) ([^:\s]+)(?::\S+)? not found", line)
        if found and masters.get(found.group(1)) in PHYSICAL_ONLY:
            left_out.add(found.group(1))
        else:
            fail(f"{label}: {line}")
    if left_out:
        print(f"  {len(left_out)} antenna diodes of the SPEF are not in the netlist, their pins are left out")


def write_top(netlist, path):
    text = Path(netlist).read_text()
    module = re.search(r"\bmodule\s+tof_hist\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module tof_hist in {netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        raise ValueError(f"no ports of tof_hist in {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module tof_hist_top ({', '.join(names)});"]
    lines += [f" {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f" tof_hist u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_top_sdc(sdc, arrivals, path):
    """The block's constraints at the ports of a top that holds one instance of the model.

    A budget that counts from a register's clock pin counts from the clock edge at the top,
    with that pin's clock arrival in the flat timing added, early for -min and late for -max.
    The derates stay. The model's clock-to-output arcs are written without them, and its setup
    and hold arcs, which hold them already, are checks, which the derates leave alone.
    """
    lines = []
    for line in Path(sdc).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "current_design":
            continue
        found = re.match(r"set_(input|output)_delay (\S+) (.*) " + REFERENCE.pattern + r" (.*)$", line)
        if found:
            kind, value, options, pin, target = found.groups()
            arrival = arrivals[pin][1 if "-max" in options.split() else 0]
            value = float(value) + (arrival if kind == "input" else -arrival)
            line = f"set_{kind}_delay {value:.4f} {options} {target}"
        elif re.search(r"get_(pins|cells|nets)\b", line):
            raise ValueError(f"a constraint inside the block: {line[:100]}")
        lines.append(line)
    Path(path).write_text("\n".join(lines) + "\n")


def check_timing(args, corner, layout):
    views = Path(args.views)
    out = Path(args.out)
    libraries = args.liberty[corner]
    model = args.model.get(corner, str(views / f"{args.name}_{corner}.lib"))
    netlist = views / f"{args.name}.v"
    spef = views / f"{args.name}_{corner}.spef"
    groups = " ".join(f"{label} {{{patterns}}} {side}" for label, patterns, side in GROUPS)
    sdc = Path(args.func_sdc) if args.func_sdc else views / f"{args.name}_func.sdc"
    try:
        references = sorted(set(REFERENCE.findall(sdc.read_text())))
    except OSError as error:
        fail(f"timing at {corner}: cannot read {error}")
        return []

    shift = run_session(f"shift constraints at {corner}", out / f"shift_{corner}.log", {
        "LIBS": " ".join(libraries), "NETLIST": str(netlist), "TOP": "tof_hist",
        "SDC": str(views / f"{args.name}_shift.sdc"), "SPEF": str(spef)})
    if shift:
        check_warnings(f"shift constraints at {corner}", shift["warnings"], layout.masters)
        print(f"  shift mode: worst setup slack {shift['worst']['max']:.3f} ns, hold {shift['worst']['min']:.3f} ns")

    flat = run_session(f"flat timing at {corner}", out / f"flat_{corner}.log", {
        "LIBS": " ".join(libraries), "NETLIST": str(netlist), "TOP": "tof_hist", "SDC": str(sdc),
        "SPEF": str(spef), "REFERENCES": " ".join(references), "PORT_GROUPS": groups})
    if flat is None:
        return []
    check_warnings(f"flat timing at {corner}", flat["warnings"], layout.masters)
    print(f"  functional mode: worst setup slack {flat['worst']['max']:.3f} ns, hold {flat['worst']['min']:.3f} ns")
    for pin, (early, late) in sorted(flat["reference"].items()):
        print(f"  budgets count from {pin}, clock arrival {early:.3f} ns early, {late:.3f} ns late")

    top_sdc = out / f"top_{corner}.sdc"
    try:
        write_top_sdc(sdc, flat["reference"], top_sdc)
    except (OSError, ValueError, KeyError) as error:
        fail(f"timing at {corner}: cannot translate the constraints: {error}")
        return []
    modelled = run_session(f"model timing at {corner}", out / f"model_{corner}.log", {
        "LIBS": f"{libraries[0]} {model}", "NETLIST": str(out / "top.v"), "TOP": "tof_hist_top",
        "SDC": str(top_sdc), "PORT_GROUPS": groups})
    if modelled is None:
        return []
    for line in modelled["warnings"]:
        fail(f"model timing at {corner}: {line}")

    rows = []
    for group, _, _ in GROUPS:
        worst = None
        for delay, check in (("max", "setup"), ("min", "hold")):
            model_slack, flat_slack = modelled["slack"][(group, delay)], flat["slack"][(group, delay)]
            if group in IGNORE_LATENCY and delay == "max" and flat_slack is not None and model_slack is not None:
                capture = flat["capture"].get((group, delay))
                if capture is None:
                    fail(f"{group} at {corner}: no capture clock arrival at the end of the worst path")
                    continue
                excess = model_slack - flat_slack
                if not -args.bound <= excess <= capture[1] + args.bound:
                    fail(f"{group} at {corner}: setup slack of the model exceeds the flat timing by {excess:+.3f} ns, "
                         f"outside 0 to the synchronizer's clock arrival of {capture[1]:.3f} ns "
                         f"(bound {args.bound:.3f} ns)")
                explained.append(f"{group} at {corner}: the model's setup slack exceeds the flat one by "
                                 f"{excess:.3f} ns, within the synchronizer's clock arrival of "
                                 f"{capture[0]:.3f} to {capture[1]:.3f} ns")
                continue
            if (model_slack is None) != (flat_slack is None):
                where = "flat timing" if model_slack is None else "model"
                fail(f"{group} at {corner}: {check} paths in the {where} only")
            elif model_slack is not None and (worst is None or abs(model_slack - flat_slack) > abs(worst[1])):
                worst = (check, model_slack - flat_slack)
        if worst and abs(worst[1]) > args.bound:
            fail(f"{group} at {corner}: {worst[0]} slack of the model differs from the flat timing "
                 f"by {worst[1]:+.3f} ns (bound {args.bound:.3f} ns)")
        rows.append((group, corner, modelled["slack"][(group, "max")], flat["slack"][(group, "max")],
                     modelled["slack"][(group, "min")], flat["slack"][(group, "min")],
                     f"{worst[1]:+.3f} {worst[0]}" if worst else "-"))
    return rows


def figure(value):
    return "-" if value is None else f"{value:.3f}"


parser = argparse.ArgumentParser(description="Checks the hand-off views against the routed layout.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--views", required=True, help="folder of the views")
parser.add_argument("--name", default="tof_hist", help="name of the view files, NAME.lef, NAME_slow.lib and so on")
parser.add_argument("--lef", help="abstract to check in place of the one in --views")
parser.add_argument("--func-sdc", help="functional constraints in place of those in --views, for another grade")
parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                    help="timing model to check in place of the one in --views")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIB",
                    help="cell libraries of a corner, standard cells first")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--parts", nargs="+", choices=["abstract", "timing"], default=["abstract", "timing"])
parser.add_argument("--bound", type=float, default=BOUND, help="ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

args.liberty = {corner: [path for key, _, path in (item.partition("=") for item in args.liberty) if key == corner]
                for corner in args.corners}
args.model = dict(item.partition("=")[::2] for item in args.model)
Path(args.out).mkdir(parents=True, exist_ok=True)

try:
    layout = Layout(args.def_path)
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {error}")
    layout = None

if layout and "abstract" in args.parts:
    check_abstract(args.lef or str(Path(args.views) / f"{args.name}.lef"), layout)

if layout and "timing" in args.parts:
    print("timing: one instance of the model against the flat routed netlist, functional mode")
    rows = []
    try:
        write_top(Path(args.views) / f"{args.name}.v", Path(args.out) / "top.v")
    except (OSError, ValueError) as error:
        fail(f"timing: cannot read {error}")
    else:
        for corner in args.corners:
            if not args.liberty[corner]:
                fail(f"timing: no cell libraries for {corner}")
                continue
            rows += check_timing(args, corner, layout)
    if rows:
        print()
        print(f"{'group':10} {'corner':6} {'setup model':>11} {'setup flat':>11} {'hold model':>11} "
              f"{'hold flat':>11}  difference")
        for group, corner, *slacks, difference in rows:
            print(f"{group:10} {corner:6} " + " ".join(f"{figure(slack):>11}" for slack in slacks) + f"  {difference}")
        for line in explained:
            print(f"  {line}")

if failures:
    print(f"FAIL views: {len(failures)} faults")
    sys.exit(1)
print("PASS views")
