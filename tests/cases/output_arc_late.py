#!/usr/bin/env python3
import argparse
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Copies a path report with the arc into the output port made late, and the times after it.")
parser.add_argument("--report", required=True)
parser.add_argument("--shift", type=float, default=0.01, help="ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = Path(args.report).read_text().splitlines()
port = next((index for index, line in enumerate(lines) if line.rstrip().endswith("(out)")), None)
if port is None:
    raise SystemExit(f"no output port in {args.report}")


def shifted(line, columns):
    for column in columns:
        value = float(line[10 * column:10 * column + 9])
        line = f"{line[:10 * column]}{value + args.shift:9.4f}{line[10 * column + 9:]}"
    return line


lines[port] = shifted(lines[port], [2, 3])
arrival = next(index for index in range(port, len(lines)) if lines[index].rstrip().endswith("data arrival time"))
lines[arrival] = shifted(lines[arrival], [3])
Path(args.out).write_text("\n".join(lines) + "\n")
