#!/usr/bin/env python3
"""Functional constraints of the hand-off views at another grade's clock period."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?$")

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="functional constraints written at the layout's grade")
parser.add_argument("--from", dest="old", type=float, required=True, help="period of --sdc, ns")
parser.add_argument("--to", dest="new", type=float, required=True, help="period of the grade, ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def is_period(word):
    return bool(NUMBER.match(word)) and abs(float(word) - args.old) < 5e-5


try:
    text = open(args.sdc).read()
except OSError as error:
    sys.exit(f"FAIL cannot read {error}")

# The core period enters the constraints as the period of clk and as the bound of every
# set_max_delay that the constraints give it. Any other time equal to it is left unexplained.
statements = text.replace("\\\n", " ").splitlines()
clocks = bounds = 0
stray = []
for index, statement in enumerate(statements):
    words = statement.split()
    if words[:1] == ["create_clock"] and "-name" in words and words[words.index("-name") + 1] == "clk":
        position = words.index("-period") + 1
        if not is_period(words[position]):
            sys.exit(f"FAIL clk has period {words[position]} ns in {args.sdc}, not {args.old:.4f}")
        words[position] = f"{args.new:.4f}"
        clocks += 1
    elif words[:1] == ["set_max_delay"] and is_period(words[-1]):
        words[-1] = f"{args.new:.4f}"
        bounds += 1
    elif words[:1] not in (["set_max_fanout"], ["set_load"]) and any(is_period(word) for word in words):
        stray.append(statement.strip())
    statements[index] = " ".join(words)

if clocks != 1:
    sys.exit(f"FAIL {clocks} create_clock statements of clk in {args.sdc}, expected 1")
if stray:
    sys.exit(f"FAIL {len(stray)} statements hold {args.old:.4f} ns other than the period of clk and its bounds, "
             f"first: {stray[0][:200]}")
with open(args.out, "w") as out:
    out.write("\n".join(statements) + "\n")
print(f"{args.out}: clk at {args.new:.4f} ns and {bounds} bounds of one core period, from {args.sdc} at {args.old:.4f} ns")
