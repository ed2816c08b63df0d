#!/usr/bin/env python3
"""Setup endpoints near failing, by class of path, with the cause of the worst paths.

scripts/path_classes.tcl writes every setup endpoint of a timing session (endpoints.tsv),
calls `select` here to pick the paths to report, and reports them (setup.rpt). `table` reads
the three and prints, for each class, the endpoints under the slack bound, the worst slack
and the cause of the worst path and of a few others: logic depth (cells and their delay),
wire (net delay, repeaters and the distance between the start and end pins), hold buffers
and clock skew (capture minus launch latency). Any input that is missing or not understood
ends in a FAIL line and exit status 1.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import LINE, steps as step_lines  # noqa: E402

BANK = re.compile(r"\.u_sram/")
REGISTER_FILE = re.compile(r"^(u_reg_file|u_reg_port)\.")
ENGINE = re.compile(r"^u_engine\.")
# cells that carry a signal rather than compute it: repeaters, and the cells of hold repair,
# delay cells or buffers that the repair names hold<n>
REPEATER = re.compile(r"^sg13g2_buf_")
HOLD_CELL = re.compile(r"^sg13g2_dly")
HOLD_NAME = re.compile(r"^hold\d+/")

CLASSES = [
    ("bank_read", "bank reads", "A_DOUT of a bank to its read register"),
    ("port_b", "update loop to port B", "any path ending at a bank's B_DIN, B_ADDR, B_MEN or B_WEN"),
    ("engine", "engine stage to stage", "u_engine.* to u_engine.*"),
    ("ports", "port cones", "from or to a port"),
    ("reg_file", "register file", "from or to u_reg_file or u_reg_port"),
    ("other", "anything else", "the rest, by the endpoint's unit"),
]

# the cause rules (cause() below)
CAUSE_LEAST = 0.30      # ns that a term of the layout must reach to be the principal cause
WIRE_SHARE = 0.15       # of the data path after its start, in nets and repeaters
SLOW_SLEW = 0.50        # ns of output transition that marks a cell too weak for its load


class Fail(Exception):
    pass


def fail(message):
    raise Fail(message)


def readable(path, what):
    if not path or not os.path.isfile(path):
        fail(f"no input {what} {path}")
    return path


def read_endpoints(path):
    """Rows of endpoints.tsv, and the clk period and bound of its footer."""
    rows = []
    footer = None
    with open(readable(path, "endpoints"), errors="replace") as text:
        lines = text.read().splitlines()
    if not lines or not lines[0].startswith("# slack_ns\t"):
        fail(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("# end "):
            footer = re.match(r"^# end (\d+) endpoints, clk period ([-\d.]+) ns, bound ([-\d.]+) ns$", line)
            if not footer or number != len(lines):
                fail(f"{path}:{number}: footer not understood or not last")
            continue
        fields = line.split("\t")
        if len(fields) != 11:
            fail(f"{path}:{number}: {len(fields)} fields, not 11")
        try:
            slack = float(fields[0])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[0]!r} is no number")
        place = []
        for value in fields[7:11]:
            try:
                place.append(float(value))
            except ValueError:
                place.append(None)
        rows.append({"slack": slack, "group": fields[1], "check": fields[2], "end": fields[3],
                     "start": fields[4], "end_type": fields[5], "start_type": fields[6],
                     "end_xy": place[0:2], "start_xy": place[2:4]})
    if footer is None:
        fail(f"{path}: no footer line, the endpoint list is cut short")
    if int(footer.group(1)) != len(rows):
        fail(f"{path}: {len(rows)} endpoints, the footer counts {footer.group(1)}")
    if not rows:
        fail(f"{path}: no endpoint")
    return rows, float(footer.group(2)), float(footer.group(3))


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin, kind):
    """The endpoint's or start's unit: a port, or its instance path to the second level."""
    if kind == "port":
        return "port"
    parts = instance(pin).split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def classify(row):
    end, start = row["end"], row["start"]
    if BANK.search(end) and re.search(r"/B_(DIN|ADDR|MEN|WEN)", end):
        return "port_b"
    if BANK.search(start) and "/A_DOUT" in start:
        return "bank_read"
    if row["end_type"] == "port" or row["start_type"] == "port":
        return "ports"
    if REGISTER_FILE.match(end) or REGISTER_FILE.match(start):
        return "reg_file"
    if ENGINE.match(end) and ENGINE.match(start):
        return "engine"
    return "other"


def pair(row):
    return unit(row["start"], row["start_type"]), unit(row["end"], row["end_type"])


def select(rows, bound, each, pairs):
    """Endpoints to report: all under the bound, the worst `each` of every class, and the
    worst of each unit pair of a class (up to `pairs` of them)."""
    chosen = {}
    by_class = {}
    for row in sorted(rows, key=lambda row: (row["slack"], row["end"])):
        by_class.setdefault(classify(row), []).append(row)
        if row["slack"] < bound:
            chosen[row["end"]] = row
    for members in by_class.values():
        for row in members[:each]:
            chosen[row["end"]] = row
        seen = set()
        for row in members:
            if len(seen) >= pairs:
                break
            if pair(row) not in seen:
                seen.add(pair(row))
                chosen[row["end"]] = row
    return sorted(chosen.values(), key=lambda row: (row["slack"], row["end"]))


def pin_lines(lines):
    """(increment, time, pin, cell, is_output, cap, slew) of each pin line."""
    found = []
    for line in lines:
        match = LINE.match(line)
        if match:
            fanout, cap, slew, delay, time, _, pin, cell = match.groups()
            found.append((float(delay), float(time), pin, cell, fanout is not None,
                          float(cap) if cap else None, float(slew) if slew else None))
    return found


def parse_report(path):
    """Paths of a full_clock_expanded report with input pins, each fully read or a FAIL."""
    with open(readable(path, "report"), errors="replace") as text:
        blocks = text.read().split("Startpoint: ")
    if len(blocks) < 2:
        fail(f"{path}: no path in the report")
    paths = []
    for number, block in enumerate(blocks[1:], start=1):
        where = f"{path}: path {number} (from {block.split()[0] if block.split() else '?'})"
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and kind):
            fail(f"{where}: no endpoint, group or type line, the report is cut short or not a path report")
        if kind.group(1) != "max":
            fail(f"{where}: path type {kind.group(1)}, not max")
        if block.count("data arrival time") != 2 or block.count("data required time") != 2 or not slack:
            fail(f"{where}: no data arrival, required and slack lines, the report is cut short")
        arrival, required = block.split("data arrival time", 1)
        required = required.split("data required time", 1)[0]
        launch = pin_lines(arrival.splitlines())
        capture = pin_lines(required.splitlines())
        if not launch:
            fail(f"{where}: no pin line read, the report has other fields than input_pin slew cap fanout")
        paths.append({"where": where, "start": block.split()[0], "end": end.group(1),
                      "group": group.group(1).strip(), "slack": float(slack.group(1)),
                      "launch": launch, "capture": capture,
                      "launch_steps": step_lines(arrival.splitlines()),
                      "capture_steps": step_lines(required.splitlines()),
                      "end_pin": launch[-1][2]})
    return paths


def cause(path, row):
    """Items of delay of one path, and its principal cause."""
    launch, capture = path["launch"], path["capture"]
    launch_steps, capture_steps = path["launch_steps"], path["capture_steps"]
    edges = [value[1] for key, value in launch_steps.items() if key.startswith("clock ") and key.endswith(" edge)")]
    capture_edges = [value[1] for key, value in capture_steps.items()
                     if key.startswith("clock ") and key.endswith(" edge)")]
    edge = edges[0] if edges else 0.0
    item = {}
    if row["start_type"] == "port":
        port = next((i for i, entry in enumerate(launch) if entry[2] == row["start"]), None)
        external = launch_steps.get("input external delay")
        if port is None or external is None:
            fail(f"{path['where']}: no line of the start port {row['start']} or its external delay")
        item["launch"] = external[1] - external[0] - edge
        item["start_delay"] = external[0]
        item["start_kind"] = "input delay"
        data = launch[port + 1:]
    else:
        index = next((i for i, entry in enumerate(launch) if entry[2] == row["start"]), None)
        if index is None or index == 0:
            fail(f"{path['where']}: no line of the start pin {row['start']}")
        clock_pin = launch[index - 1]
        if clock_pin[4] or instance(clock_pin[2]) != instance(row["start"]):
            fail(f"{path['where']}: no clock pin line before {row['start']}")
        item["launch"] = clock_pin[1] - edge
        item["start_delay"] = launch[index][0]
        item["start_kind"] = "bank clock to output" if BANK.search(row["start"]) else "clock to output"
        data = launch[index + 1:]
    if not data or data[-1][2] != row["end"]:
        fail(f"{path['where']}: the data path does not end at {row['end']}")
    outputs = [entry for entry in data if entry[4]]
    holds = [entry for entry in outputs if HOLD_CELL.match(entry[3]) or HOLD_NAME.match(entry[2])]
    repeaters = [entry for entry in outputs if REPEATER.match(entry[3]) and entry not in holds]
    logic = [entry for entry in outputs if entry not in holds and entry not in repeaters]
    item["logic_cells"] = len(logic)
    item["logic"] = sum(entry[0] for entry in logic)
    item["repeaters"] = len(repeaters)
    item["repeater_delay"] = sum(entry[0] for entry in repeaters)
    item["hold_cells"] = len(holds)
    item["hold"] = sum(entry[0] for entry in holds)
    item["wires"] = sum(entry[0] for entry in data if not entry[4])
    largest = max(logic, key=lambda entry: entry[0], default=None)
    item["largest"] = (f"{largest[2]} ({largest[3]}) {largest[0]:.3f}, {largest[5]:.1f} fF, slew {largest[6]:.3f}"
                       if largest and largest[5] is not None else
                       f"{largest[2]} ({largest[3]}) {largest[0]:.3f}" if largest else "-")
    weak = [entry for entry in logic if entry[6] is not None and entry[6] >= SLOW_SLEW]
    item["weak"] = sum(entry[0] for entry in weak)
    item["weak_cells"] = ", ".join(f"{entry[2]} ({entry[3]}) {entry[5]:.1f} fF at slew {entry[6]:.3f}"
                                   for entry in weak)
    end_line = next((entry for entry in capture if entry[2] == row["end"] or
                     (row["end_type"] == "pin" and instance(entry[2]) == instance(row["end"]))), None)
    if end_line is not None and capture_edges:
        item["capture"] = end_line[1] - capture_edges[0]
        item["skew"] = item["capture"] - item["launch"]
    else:
        item["capture"] = None
        item["skew"] = None
    item["period"] = (capture_edges[0] - edge) if capture_edges else None
    check = [key for key in capture_steps if key.startswith("library ")]
    if check:
        item["check"] = f"{check[0].replace('library ', '')} {-capture_steps[check[0]][0]:.3f}"
    elif "output external delay" in capture_steps:
        item["check"] = f"output delay {-capture_steps['output external delay'][0]:.3f}"
    else:
        item["check"] = "-"
    item["uncertainty"] = -capture_steps.get("clock uncertainty", (0.0, 0.0))[0]
    if None not in row["start_xy"] and None not in row["end_xy"]:
        item["distance"] = abs(row["start_xy"][0] - row["end_xy"][0]) + abs(row["start_xy"][1] - row["end_xy"][1])
    else:
        item["distance"] = None

    # The principal cause is the largest of the terms that a layout can give back (clock
    # skew, nets with their repeaters, cells too weak for their load, hold repair cells) where it
    # reaches CAUSE_LEAST, and the logic depth otherwise; nets count only where they carry
    # WIRE_SHARE of the data path. A bank read is its bank's read arc, and a port path whose
    # external delay exceeds every other item its port budget.
    after_start = item["logic"] + item["repeater_delay"] + item["hold"] + item["wires"]
    carried = item["wires"] + item["repeater_delay"]
    terms = {"clock skew": -item["skew"] if item["skew"] is not None else 0.0,
             "wire": carried if after_start > 0 and carried / after_start >= WIRE_SHARE else 0.0,
             "weak driver": item["weak"],
             "hold buffers": item["hold"]}
    largest_term = max(terms, key=terms.get)
    item["inner"] = largest_term if terms[largest_term] >= CAUSE_LEAST else "logic depth"
    external = item["start_delay"] if row["start_type"] == "port" else 0.0
    if "output external delay" in capture_steps:
        external = max(external, -capture_steps["output external delay"][0])
    item["external"] = external
    if BANK.search(row["start"]):
        item["principal"] = "bank read arc"
    elif external > 0 and external >= max(item["logic"], carried, terms[largest_term]):
        item["principal"] = "port budget"
    else:
        item["principal"] = item["inner"]
    details = [f"{item['start_kind']} {item['start_delay']:.3f}",
               f"logic {item['logic_cells']} cells {item['logic']:.3f}",
               f"wire {carried:.3f} ({item['repeaters']} repeaters)"
               + ("" if item["distance"] is None else f" over {item['distance']:.0f} um")]
    if item["weak"]:
        details.append(f"weak drivers {item['weak']:.3f}")
    if item["hold_cells"]:
        details.append(f"hold {item['hold_cells']} cells {item['hold']:.3f}")
    if item["skew"] is not None:
        details.append(f"skew {item['skew']:+.3f}")
    item["cause"] = f"{item['principal']} ({', '.join(details)})"
    return item


def lever(item, cause=None):
    """The fix that a cause of a path asks for, its principal one unless named."""
    cause = cause or item["principal"]
    if cause == "bank read arc":
        return ("bank clock advance: A_CLK ahead of the read registers by each bank's need at the "
                "period (make insertion-delay), the read registers kept at the data pins")
    if cause == "port budget":
        return f"the port's budget of {item['external']:.3f} ns stays; inside, {lever(item, item['inner'])}"
    if cause == "clock skew":
        return f"clock tree: the capture clock arrives {-item['skew']:.3f} ns before the launch clock"
    if cause == "wire":
        distance = "" if item["distance"] is None else f", start and end {item['distance']:.0f} um apart"
        return (f"placement: {item['wires'] + item['repeater_delay']:.3f} ns in nets and "
                f"{item['repeaters']} repeaters{distance}")
    if cause == "weak driver":
        return f"placement and sizing: {item['weak_cells']} take {item['weak']:.3f} ns"
    if cause == "hold buffers":
        return f"hold repair: {item['hold_cells']} cells add {item['hold']:.3f} ns"
    return (f"RTL: {item['logic_cells']} logic cells take {item['logic']:.3f} ns in one cycle; "
            f"a register stage or moving logic across one cuts the cone")


def fix(item, under, worst, bound):
    """The planned fix of a class, from the cause of its worst path."""
    if not under:
        return (f"none needed: the worst endpoint keeps {worst - bound:+.3f} ns over the bound; "
                f"its path's lever would be {lever(item)}")
    return lever(item)


def describe(row, item):
    distance = "-" if item["distance"] is None else f"{item['distance']:.0f} um"
    skew = "-" if item["skew"] is None else f"{item['skew']:+.3f}"
    capture = "-" if item["capture"] is None else f"{item['capture']:.3f}"
    return [
        f"{row['slack']:+.3f} {row['start']} -> {row['end']} ({row['group']})",
        f"    {item['start_kind']} {item['start_delay']:.3f}, {item['logic_cells']} logic cells {item['logic']:.3f}, "
        f"{item['repeaters']} repeaters {item['repeater_delay']:.3f}, {item['hold_cells']} hold cells {item['hold']:.3f}, "
        f"wires {item['wires']:.3f}, distance {distance}",
        f"    launch clock {item['launch']:.3f}, capture clock {capture}, skew {skew}, {item['check']}, "
        f"uncertainty {item['uncertainty']:.3f}; largest cell {item['largest']}",
        f"    cause: {item['principal']}",
    ]


def table(args):
    rows, period, bound = read_endpoints(args.endpoints)
    if args.bound is not None and abs(args.bound - bound) > 1e-9:
        fail(f"bound {args.bound} ns asked, the endpoint list has {bound} ns")
    chosen = select(rows, bound, args.each, args.pairs)
    with open(readable(args.selected, "selection"), errors="replace") as text:
        listed = [line.strip() for line in text if line.strip()]
    if listed != [row["end"] for row in chosen]:
        fail(f"{args.selected}: the selection does not follow from {args.endpoints}")
    paths = {}
    for path in parse_report(args.report):
        if path["end_pin"] in paths:
            fail(f"{path['where']}: a second path to {path['end_pin']}")
        paths[path["end_pin"]] = path
    missing = [row["end"] for row in chosen if row["end"] not in paths]
    if missing:
        fail(f"{len(missing)} of {len(chosen)} selected endpoints without a path in {args.report}, "
             f"first {missing[0]}: the report is cut short or of another session")
    items = {}
    for row in chosen:
        path = paths[row["end"]]
        if abs(path["slack"] - row["slack"]) > 0.0006:
            fail(f"{path['where']}: slack {path['slack']:.4f} ns, the endpoint list has {row['slack']:.4f} ns")
        items[row["end"]] = cause(path, row)

    by_class = {key: [] for key, _, _ in CLASSES}
    for row in rows:
        by_class[classify(row)].append(row)
    print(f"path classes: {len(rows)} setup endpoints, clk at {period:.3f} ns, bound {bound:.3f} ns")
    print(f"cause: the largest of clock skew, wire (nets and repeaters, where {WIRE_SHARE:.0%} of the data path "
          f"or more), weak drivers and hold buffers where it reaches {CAUSE_LEAST:.2f} ns, else logic depth; bank reads: "
          f"the bank's read arc; port paths: the port budget where it exceeds the rest; weak drivers: cells "
          f"with a transition of {SLOW_SLEW:.2f} ns or more")
    print()
    print(f"{'class':24s} {'endpoints':>9s} {'worst':>8s}  worst path, cause")
    summary = []
    for key, title, _ in CLASSES:
        members = sorted(by_class[key], key=lambda row: (row["slack"], row["end"]))
        under = [row for row in members if row["slack"] < bound]
        if not members:
            print(f"{title:24s} {0:9d} {'-':>8s}  no endpoint")
            continue
        worst = members[0]
        item = items[worst["end"]]
        print(f"{title:24s} {len(under):9d} {worst['slack']:+8.3f}  {worst['start']} -> {worst['end']}, "
              f"{item['principal']}")
        summary.append((key, title, members, under, worst, item))
    print()
    for key, title, members, under, worst, item in summary:
        description = next(text for name, _, text in CLASSES if name == key)
        print(f"{title} ({description}): {len(under)} endpoints under {bound:.3f} ns of {len(members)}, "
              f"worst {worst['slack']:+.3f} ns")
        if under:
            units = {}
            for row in under:
                units.setdefault(unit(row["end"], row["end_type"]), []).append(row["slack"])
            print("  under the bound by unit: " + ", ".join(
                f"{name} {len(values)} ({min(values):+.3f})" for name, values in sorted(units.items(),
                                                                                         key=lambda kv: min(kv[1]))))
        shown = [worst]
        seen = {pair(worst)}
        for row in members:
            if len(shown) > args.examples:
                break
            if row["end"] in items and pair(row) not in seen:
                seen.add(pair(row))
                shown.append(row)
        for row in shown:
            for line in describe(row, items[row["end"]]):
                print("  " + line)
        print(f"  planned fix: {fix(item, under, worst['slack'], bound)}")
        print()
    total = sum(1 for row in rows if row["slack"] < bound)
    print(f"path classes: {total} endpoints under {bound:.3f} ns at clk {period:.3f} ns, "
          f"{len(paths)} paths read from {args.report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    choose = commands.add_parser("select", help="the endpoints whose paths the session reports")
    choose.add_argument("--endpoints", required=True)
    choose.add_argument("--bound", type=float, required=True)
    tabulate = commands.add_parser("table", help="the class table")
    tabulate.add_argument("--endpoints", required=True)
    tabulate.add_argument("--selected", required=True)
    tabulate.add_argument("--report", required=True)
    tabulate.add_argument("--bound", type=float, help="the bound expected in the endpoint list")
    tabulate.add_argument("--examples", type=int, default=3, help="paths shown beside each class's worst")
    for command in (choose, tabulate):
        command.add_argument("--each", type=int, default=3, help="worst endpoints of each class reported")
        command.add_argument("--pairs", type=int, default=8, help="unit pairs of each class reported")
    args = parser.parse_args()
    try:
        if args.command == "select":
            rows, _, bound = read_endpoints(args.endpoints)
            if abs(args.bound - bound) > 1e-9:
                fail(f"bound {args.bound} ns asked, the endpoint list has {bound} ns")
            for row in select(rows, bound, args.each, args.pairs):
                print(row["end"])
        else:
            table(args)
    except Fail as problem:
        print(f"FAIL {problem}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as problem:
        print(f"FAIL {type(problem).__name__}: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
