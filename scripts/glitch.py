#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_picture  # noqa: E402
import scan_shift  # noqa: E402

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
ACCESS = re.compile(r"\(IOPATH A_CLK A_DOUT\[\d+\] \(([\d.]+):([\d.]+):([\d.]+)\) \(([\d.]+):([\d.]+):([\d.]+)\)\)")


def prepare(args):
    """Renames the netlist's top and banks for the harness, and takes the banks' access time from the SDF."""
    text = Path(args.netlist).read_text()
    text, tops = re.subn(r"^module tof_hist \(", "module tof_hist_routed (", text, flags=re.M)
    text, banks = re.subn(rf"^ {re.escape(args.bank)} ", " bank_timed ", text, flags=re.M)
    if tops != 1 or banks != 8:
        raise SystemExit(f"FAIL {args.netlist}: {tops} tops and {banks} banks renamed, not 1 and 8")
    Path(args.out_netlist).write_text(text)

    text = Path(args.sdf).read_text()
    text, tops = re.subn(r'\(CELLTYPE "tof_hist"\)', '(CELLTYPE "tof_hist_routed")', text)
    if tops != 1:
        raise SystemExit(f"FAIL {args.sdf}: {tops} top cells, not 1")
    rise = []
    fall = []
    for found in ACCESS.finditer(text):
        rise.append(float(found.group(2)))
        fall.append(float(found.group(5)))
    if len(rise) != 8 * 16:
        raise SystemExit(f"FAIL {args.sdf}: {len(rise)} typical read data arcs, not {8 * 16}")
    Path(args.out_sdf).write_text(text)
    print(f"bank_access_ns {statistics.mean(rise):.3f} {statistics.mean(fall):.3f} "
          f"rise {min(rise):.3f} to {max(rise):.3f}, fall {min(fall):.3f} to {max(fall):.3f}")


def read_activity(path):
    """Toggle counts of the scope's own nets, the first NET block of the file."""
    duration = None
    nets = {}
    inside = False
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line == "(NET" and not nets:
                inside = True
            elif inside and line == ")":
                break
            elif inside:
                found = NET.match(line)
                if not found:
                    raise SystemExit(f"FAIL {path}: unread line {line}")
                nets[found.group(1).replace("\\", "")] = (int(found.group(5)), int(found.group(4)))
    if duration is None or not nets:
        raise SystemExit(f"FAIL {path}: no duration or no nets")
    return duration, nets


def cell_units(netlist):
    """Each cell's unit, as the layout picture assigns them: by name, then by its neighbours."""
    units = {name: layout_picture.unit_of(name, cell) for name, (cell, _) in netlist.cells.items()}
    members = collections.defaultdict(list)
    for name, (_, pins) in netlist.cells.items():
        for net in set(pins.values()):
            members[net].append(name)
    unassigned = layout_picture.fill_units(units, list(members.values()))
    return units, unassigned


def toggles(args):
    """Toggles of the timed and zero-delay runs by unit of the driving cell, and the glitch share."""
    library = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, library.directions)
    units, unassigned = cell_units(netlist)
    timed_duration, timed = read_activity(args.timed)
    zero_duration, zero = read_activity(args.zero)
    failed = []

    length = round((args.to_ns - args.from_ns) * 1000)
    for label, duration in (("timed", timed_duration), ("zero-delay", zero_duration)):
        if abs(duration - length) > 10000:
            failed.append(f"the {label} activity lasts {duration} ps, not {length} ps")
    if timed_duration != zero_duration:
        failed.append(f"the timed activity lasts {timed_duration} ps, the zero-delay {zero_duration} ps")

    # every driven net in both runs
    driven = list(netlist.drivers)
    missing = [net for net in driven if net not in timed or net not in zero]
    if missing:
        failed.append(f"{len(missing)} driven nets without activity, such as {missing[0]}")
    unknown = [net for net in driven if timed.get(net, (0, 0))[1] > 0]
    order = [unit for unit, _, _ in layout_picture.UNITS]
    counts = {unit: [0, 0, 0] for unit in order}
    for net in driven:
        if net in missing:
            continue
        driver = netlist.drivers[net][0]
        unit = "other" if driver == "port" else units[driver]
        counts[unit][0] += zero[net][0]
        counts[unit][1] += timed[net][0]
        counts[unit][2] += 1

    # timing violations inside the window, apart from the first stages of the synchronizers
    inside = 0
    synchronizers = 0
    with open(args.violations) as text:
        for line in text:
            words = line.split()
            if len(words) != 4 or words[0] != "VIOLATION":
                failed.append(f"unread violation line {line.strip()}")
                continue
            if args.from_ns * 1000 <= int(words[1]) <= args.to_ns * 1000:
                if "_sync.stage1" in words[2]:
                    synchronizers += 1
                else:
                    inside += 1
                    if inside <= 5:
                        print(f"violation in the window: {' '.join(words[1:])}")
    if inside:
        failed.append(f"{inside} timing violations in the window outside the synchronizers' first stages")

    print(f"{len(netlist.cells)} cells in units, {unassigned} without one; {len(driven)} driven nets, "
          f"{len(unknown)} of them unknown for a while in the timed run")
    print(f"window {args.from_ns:.0f} to {args.to_ns:.0f} ns, {timed_duration} ps of activity in each run")
    print(f"timing violations in the window: {inside}, and {synchronizers} at synchronizers' first stages")
    print(f"{'unit':10} {'nets':>6} {'zero-delay':>12} {'timed':>12} {'glitch %':>9}")
    total = [0, 0, 0]
    for unit in order:
        zero_count, timed_count, nets = counts[unit]
        total = [total[0] + zero_count, total[1] + timed_count, total[2] + nets]
        share = 100.0 * (timed_count - zero_count) / timed_count if timed_count else 0.0
        print(f"{unit:10} {nets:6d} {zero_count:12d} {timed_count:12d} {share:9.1f}")
    share = 100.0 * (total[1] - total[0]) / total[1] if total[1] else 0.0
    print(f"{'all':10} {total[2]:6d} {total[0]:12d} {total[1]:12d} {share:9.1f}")
    if total[1] == 0:
        failed.append("no toggles in the timed run")
    for fault in failed:
        print(f"FAIL {fault}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description="Glitch share of a timed gate-level run.")
    commands = parser.add_subparsers(dest="command", required=True)
    ready = commands.add_parser("prepare", help="netlist and SDF for the harness, and the banks' access time")
    ready.add_argument("--netlist", required=True)
    ready.add_argument("--bank", required=True, help="the banks' macro, which the harness replaces")
    ready.add_argument("--sdf", required=True)
    ready.add_argument("--out-netlist", required=True)
    ready.add_argument("--out-sdf", required=True)
    count = commands.add_parser("toggles", help="toggles by unit, timed against zero-delay")
    count.add_argument("--netlist", required=True)
    count.add_argument("--liberty", action="append", required=True)
    count.add_argument("--timed", required=True)
    count.add_argument("--zero", required=True)
    count.add_argument("--violations", required=True)
    count.add_argument("--from-ns", type=float, required=True)
    count.add_argument("--to-ns", type=float, required=True)
    args = parser.parse_args()
    {"prepare": prepare, "toggles": toggles}[args.command](args)


if __name__ == "__main__":
    main()
