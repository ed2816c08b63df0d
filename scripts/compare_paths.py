#!/usr/bin/env python3
"""Compare the output path sessions of two timers (scripts/output_path.tcl) arc by arc."""

import argparse
import re
import sys
from pathlib import Path

REPORTS = ["max", "min", "max_underated", "min_underated"]
COLUMNS = ["cap", "slew", "delay", "time"]


class Unreadable(Exception):
    pass


def number(text):
    text = text.strip()
    return float(text) if text else None


def read_report(path):
    """[(section, point, {column: value})] of one path, and its slack."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["Cap", "Slew"]), None)
    if start is None:
        raise Unreadable(f"{path}: no path with the columns Cap, Slew, Delay and Time")
    rows = []
    section = "launch"
    slack = None
    for line in lines[start + 2:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        point = " ".join(line[39:].split())
        try:
            values = {column: number(line[10 * index:10 * index + 9]) for index, column in enumerate(COLUMNS)}
        except ValueError:
            raise Unreadable(f"{path}: unparsed line: {line}")
        if not point or values["time"] is None:
            raise Unreadable(f"{path}: unparsed line: {line}")
        if point.startswith("slack"):
            slack = values["time"]
            break
        if section == "summary":
            continue
        rows.append((section, point, values))
        if point == "data arrival time" and section == "launch":
            section = "capture"
        elif point == "data required time" and section == "capture":
            section = "summary"
    if slack is None or section != "summary":
        raise Unreadable(f"{path}: the path has no required time or slack")
    return rows, slack


def read_facts(path):
    try:
        return [line.rstrip() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


NUMBER = r"-?\d+\.\d+(?:e-?\d+)?"


def values_of(line):
    """The numbers of a facts line; a value and its rise-fall range 'a-b' both count as two ends."""
    found = []
    for low, high in re.findall(rf"({NUMBER})(?:-({NUMBER}))?", line):
        found += [float(low), float(high or low)]
    return found


def compare_facts(first, second, labels, bound_pf):
    faults = []
    left, right = read_facts(first), read_facts(second)
    if len(left) != len(right):
        faults.append(f"facts: {len(left)} lines from {labels[0]}, {len(right)} from {labels[1]}")
    for one, other in zip(left, right):
        if one == other:
            continue
        words_one, words_other = re.sub(rf"{NUMBER}(-{NUMBER})?", "#", one), re.sub(rf"{NUMBER}(-{NUMBER})?", "#", other)
        numbers_one, numbers_other = values_of(one), values_of(other)
        if words_one != words_other or len(numbers_one) != len(numbers_other) \
                or any(abs(a - b) > bound_pf for a, b in zip(numbers_one, numbers_other)):
            faults.append(f"facts differ: {labels[0]} '{one}', {labels[1]} '{other}'")
    return faults, left


def compare_path(name, first, second, labels, bound):
    rows_one, slack_one = read_report(first)
    rows_two, slack_two = read_report(second)
    other = {(section, point): values for section, point, values in rows_two}
    print(f"\n{name}: slack {labels[0]} {slack_one:.4f}, {labels[1]} {slack_two:.4f} ns, "
          f"{1000 * (slack_two - slack_one):+.1f} ps")
    print(f"  {'':8s} {'point':66s} {'delay':>8s} {'delay':>8s} {'diff':>7s} {'time':>7s} {'slew':>7s}")
    print(f"  {'':8s} {'':66s} {labels[0][:8]:>8s} {labels[1][:8]:>8s} {'ps':>7s} {'ps':>7s} {'ps':>7s}")
    faults = []
    for section, point, values in rows_one:
        key = (section, point)
        if key not in other:
            faults.append(f"{name}: {section} '{point}' only in {labels[0]}")
            continue
        theirs = other.pop(key)
        column = "delay" if values["delay"] is not None else "time"
        if theirs[column] is None:
            faults.append(f"{name}: {section} '{point}' has no {column} in {labels[1]}")
            continue
        difference = theirs[column] - values[column]
        slew = ""
        if values["slew"] is not None and theirs["slew"] is not None:
            slew = f"{1000 * (theirs['slew'] - values['slew']):+7.1f}"
        time = f"{1000 * (theirs['time'] - values['time']):+7.1f}"
        mark = " *" if abs(difference) > bound else ""
        print(f"  {section:8s} {point[:66]:66s} {values[column]:8.4f} {theirs[column]:8.4f} "
              f"{1000 * difference:+7.1f} {time} {slew:>7s}{mark}")
        if abs(difference) > bound:
            faults.append(f"{name}: {section} '{point}' {column} differs by {1000 * difference:+.1f} ps")
    for section, point in other:
        faults.append(f"{name}: {section} '{point}' only in {labels[1]}")
    if abs(slack_two - slack_one) > bound:
        faults.append(f"{name}: slack differs by {1000 * (slack_two - slack_one):+.1f} ps")
    return faults


def derates(folder, side):
    """Derated over underated delay of each section's cell and net arcs over 20 ps: (least, most)."""
    derated, _ = read_report(Path(folder) / f"{side}.rpt")
    plain, _ = read_report(Path(folder) / f"{side}_underated.rpt")
    plain = {(section, point): values for section, point, values in plain}
    found = {}
    for section, point, values in derated:
        base = plain.get((section, point), {}).get("delay")
        if point[:1] in "^v" and values["delay"] and base and base > 0.02:
            found.setdefault(section, []).append(values["delay"] / base)
    return {section: (min(ratios), max(ratios)) for section, ratios in found.items()}


def compare_ends(first, second, labels, bound):
    """Every endpoint's setup slack, for the record; not judged."""
    def load(path):
        slacks = {}
        for line in Path(path).read_text().splitlines():
            name, _, value = line.rpartition(" ")
            slacks[name] = float(value)
        return slacks
    one, two = load(first), load(second)
    common = sorted(set(one) & set(two))
    differences = sorted(((two[name] - one[name], name) for name in common), key=lambda item: -abs(item[0]))
    over = [item for item in differences if abs(item[0]) > bound]
    print(f"\nsetup slack of {len(common)} endpoints ({len(set(one) ^ set(two))} in one session only): "
          f"{len(over)} differ by more than {1000 * bound:.0f} ps")
    for difference, name in over[:8]:
        print(f"  {name}: {labels[0]} {one[name]:.4f}, {labels[1]} {two[name]:.4f} ns, {1000 * difference:+.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="output folder of the reference session")
    parser.add_argument("second", help="output folder of the session compared with it")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--bound", type=float, default=0.005, help="ns; any arc or slack further apart fails")
    parser.add_argument("--report-only", action="store_true", help="print the comparison and never fail on it")
    args = parser.parse_args()

    faults = []
    try:
        fact_faults, facts = compare_facts(Path(args.first) / "facts.txt", Path(args.second) / "facts.txt",
                                           args.labels, 1e-4)
        faults += fact_faults
        print("inputs as read by both")
        for line in facts:
            if line.split()[0] in ("liberty", "end"):
                print(f"  {line}")
        for name in REPORTS:
            faults += compare_path(name, Path(args.first) / f"{name}.rpt", Path(args.second) / f"{name}.rpt",
                                   args.labels, args.bound)
        print("\nderates of the cell and net arcs, derated over underated delay")
        for side in ("max", "min"):
            for label, folder in zip(args.labels, (args.first, args.second)):
                ranges = derates(folder, side)
                print(f"  {side} {label}: " + ", ".join(f"{section} {low:.4f} to {high:.4f}"
                                                        for section, (low, high) in sorted(ranges.items())))
        if (Path(args.first) / "ends.txt").exists() and (Path(args.second) / "ends.txt").exists():
            compare_ends(Path(args.first) / "ends.txt", Path(args.second) / "ends.txt", args.labels, args.bound)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2

    print()
    for fault in faults:
        print(f"{'DIFF' if args.report_only else 'FAIL'} {fault}")
    if faults and not args.report_only:
        return 1
    print(f"{len(faults)} differences over {1000 * args.bound:.0f} ps" if args.report_only
          else f"PASS every arc and slack within {1000 * args.bound:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
