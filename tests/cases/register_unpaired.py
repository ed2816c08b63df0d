#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copies a netlist with one register and its output net renamed.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--register", required=True, help="instance name without the escape")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
found = re.search(re.escape("\\" + args.register) + r"\s+\(\s*\.Q\((\\\S+ |\w+)\)", text)
if not found:
    sys.exit(f"no register {args.register} with a Q pin in {args.netlist}")
net = found.group(1).strip()
renamed = net + "_unpaired" if not net.startswith("\\") else net + "_unpaired "
text = text.replace("\\" + args.register + " ", "\\" + args.register + "_unpaired ", 1)
text = re.sub(re.escape(net) + r"(?=[\s,)};])", lambda _: renamed.strip(), text)
Path(args.out).write_text(text)
print(f"register {args.register} and its output {net} renamed")
