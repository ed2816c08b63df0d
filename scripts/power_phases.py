#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

RUNS = [("full", "workload"), ("two", "two_channel")]
WINDOWS = ["full_acquire", "full_readout", "two_acquire", "two_readout", "idle"]
# Groups whose activity in the readout follows the bins read: the bank ports, the update's read
# and clear, the peak engine and the flops that carry its data. The rest toggles on every cycle
# of the phase, whatever is read.
PER_READ = {"register_data", "logic_update", "logic_divider", "logic_filter", "logic_search", "logic_engine",
            "bank_hold"}


def stop(message):
    print(f"FAIL power phases: {message}")
    sys.exit(1)


def read_inputs(folder):
    phases = {}
    windows = {}
    for line in (folder / "phases.txt").read_text().splitlines():
        name, run, _, _, cycles, window = line.split()
        phases[name] = int(cycles)
        windows[run] = int(window)
    figures = {}
    for line in (folder / "figures.txt").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["power"]:
            figures[fields[1]] = [float(field) for field in fields[2:]]
    rows = []
    macro = {}
    with open(folder / "breakdown.csv") as text:
        for row in csv.DictReader(text):
            if row["group"] == "report_power_macro":
                macro = {window: float(row[f"{window}_mw"]) for window in WINDOWS}
            elif row["cells"]:
                rows.append((row["group"], row["label"], {window: float(row[f"{window}_mw"]) for window in WINDOWS}))
    missing = [name for name in WINDOWS[:-1] if name not in phases] + \
              [name for name in WINDOWS + ["workload", "two_channel"] if name not in figures]
    if missing or not rows or not macro:
        stop(f"{folder}: no phase, figure or breakdown for {', '.join(missing) or 'the groups'}")
    for name in WINDOWS:
        annotated = figures[name][3] / figures[name][4]
        if annotated < 0.95:
            stop(f"activity of {name} on {100 * annotated:.1f}% of the pins, under 95%")
    return phases, windows, figures, rows, macro


def main():
    parser = argparse.ArgumentParser(description="Power of each frame phase by group, and a window of another readout.")
    parser.add_argument("--dir", required=True, help="the phases' folder, with phases.txt, figures.txt and breakdown.csv")
    parser.add_argument("--readout", type=int, help="cycles of the readout to estimate")
    parser.add_argument("--reads", type=int, nargs=2, metavar=("MEASURED", "ESTIMATED"),
                        help="bin reads of a frame in the measured build and in the estimated one")
    args = parser.parse_args()
    if (args.readout is None) != (args.reads is None):
        parser.error("--readout and --reads go together")
    folder = Path(args.dir)
    phases, windows, figures, rows, macro = read_inputs(folder)

    # measured phases
    print("standard-cell power by frame phase and group, mW")
    print(f"{'group':48}" + "".join(f" {window:>12}" for window in WINDOWS))
    for _, label, power in rows:
        print(f"{label:48}" + "".join(f" {power[window]:12.4f}" for window in WINDOWS))
    print(f"{'standard cells':48}" + "".join(f" {figures[window][0]:12.4f}" for window in WINDOWS))
    print(f"{'banks (macros)':48}" + "".join(f" {macro[window]:12.4f}" for window in WINDOWS))
    print(f"{'cycles':48}" + "".join(f" {phases.get(window, windows['workload']):12d}" for window in WINDOWS))
    print()

    # The phases come out a little below the power check's window, because the flops' and banks'
    # internal power weighs toggles by the duty of other pins, which a longer window averages.
    mean = {}
    for name, run in RUNS:
        acquire, readout = phases[f"{name}_acquire"], phases[f"{name}_readout"]
        mean[name] = (figures[f"{name}_acquire"][0] * acquire + figures[f"{name}_readout"][0] * readout) / (acquire + readout)
        print(f"test={run}: phases {mean[name]:.4f} mW over {acquire + readout} cycles, power check window "
              f"{figures[run][0]:.4f} mW over {windows[run]} ({100 * (figures[run][0] / mean[name] - 1):.1f}% above)")
    print(f"two channels over full load {100 * mean['two'] / mean['full']:.1f}% from the phases, "
          f"{100 * figures['two_channel'][0] / figures['workload'][0]:.1f}% from the windows")
    full_acquire, full_readout = figures["full_acquire"][0], figures["full_readout"][0]
    two_acquire, two_readout = figures["two_acquire"][0], figures["two_readout"][0]
    print(f"readout over acquisition {full_readout / full_acquire:.3f} at full load, {two_readout / two_acquire:.3f} "
          f"with two channels, two-channel readout over full-load readout {two_readout / full_readout:.3f}")
    if args.readout is None:
        return

    # another readout length: per-read groups scale with the reads, the rest with the cycles
    acquire = phases["full_acquire"]
    measured = phases["full_readout"]
    scale = args.reads[1] / args.reads[0]
    print()
    print(f"estimate for {acquire} cycles of acquisition and tail and {args.readout} of readout "
          f"({args.reads[1]} reads, {scale:g} times {args.reads[0]}), mW")
    print(f"{'group':48} {'scales with':>11} {'full load':>12} {'two channels':>12}")
    estimate = {name: 0.0 for name, _ in RUNS}
    for key, label, power in rows:
        per_read = key in PER_READ
        values = []
        for name, _ in RUNS:
            readout_energy = power[f"{name}_readout"] * (measured * scale if per_read else args.readout)
            value = (power[f"{name}_acquire"] * acquire + readout_energy) / (acquire + args.readout)
            estimate[name] += value
            values.append(value)
        print(f"{label:48} {'reads' if per_read else 'cycles':>11}" + "".join(f" {value:12.4f}" for value in values))
    banks = [(macro[f"{name}_acquire"] * acquire + macro[f"{name}_readout"] * measured * scale) / (acquire + args.readout)
             for name, _ in RUNS]
    print(f"{'banks (macros), 512x16 energy per access':48} {'reads':>11}" + "".join(f" {value:12.4f}" for value in banks))
    print()

    full = estimate["full"]
    idle = figures["idle"][0]
    for label, value, limit in [("two_channel", estimate["two"], 0.40), ("idle", idle, 0.15)]:
        ratio = value / full
        print(f"{label + '_mw':18} {value:8.3f}  {100 * ratio:5.1f}% of full load, limit {100 * limit:.0f}%, "
              f"margin {100 * (limit - ratio):+.1f} points{'  OVER' if ratio > limit else ''}")
    print(f"{'full_load_mw':18} {full:8.3f}  {acquire + args.readout} cycles")

    # readout over acquisition that takes two channels to 40%, with the two-channel readout as
    # measured or as large as the full-load one
    share = args.readout / (acquire + args.readout)
    ratio_two = two_acquire / full_acquire
    ratio_readout = two_readout / full_readout
    thresholds = []
    for readout_two in (ratio_readout, 1.0):
        if readout_two > 0.40:
            thresholds.append(f"{(1 - share) * (0.40 - ratio_two) / (share * (readout_two - 0.40)):.3f}")
        else:
            thresholds.append("never")
    print(f"{'readout_ratio':18} {full_readout / full_acquire:8.3f}  full-load readout over acquisition, two channels "
          f"reach 40% at {thresholds[0]} (their readout as measured) or {thresholds[1]} (readouts equal)")


if __name__ == "__main__":
    main()
