#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    design = json.loads(arguments.design.read_text())

    # the grade's period and target for one clock; everything else as the design file gives it
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"{arguments.design} has {len(clocks)} clocks on port {arguments.clock}")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
