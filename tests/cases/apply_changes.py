#!/usr/bin/env python3
import argparse
import json
import re

parser = argparse.ArgumentParser(description="Copy of a routed netlist with the mask fit's pin changes made.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
changes = {}
for change in json.load(open(args.changes))["pins"]:
    changes.setdefault(change["instance"], {})[change["pin"]] = change["net"]


def written(name):
    """A name as the netlist writes it: plain, a bit of a declared bus, or escaped."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    bus = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", name)
    if bus and re.search(r"^\s*(input|output|wire)\s+\[\d+:\d+\]\s+" + re.escape(bus.group(1)) + r"\s*;", text, re.M):
        return name
    return "\\" + name + " "


# new nets are declared after the last wire
declared = {match.group(1).replace("\\", "").strip() for match in re.finditer(r"^\s*wire\s+(\\\S+|\w+)\s*;", text, re.M)}
ports = {match.group(2) for match in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)}
new = sorted({net for pins in changes.values() for net in pins.values()
              if net not in declared and net.split("[")[0] not in ports})
last = list(re.finditer(r"^\s*wire\s+[^;]*;\n", text, re.M))[-1]
text = text[:last.end()] + "".join(f" wire {written(net)};\n" for net in new) + text[last.end():]

for instance, pins in changes.items():
    found = re.search(r"^(\s+\S+\s+" + re.escape(written(instance)) + r"\s*\()(.*?)\);", text, re.M | re.S)
    if not found:
        raise SystemExit(f"no instance {instance}")
    connections = dict(re.findall(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", found.group(2), re.S))
    for pin, net in pins.items():
        connections[pin] = written(net)
    body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
    text = text[:found.start(2)] + body + text[found.end(2):]

open(args.out, "w").write(text)
print(f"{sum(len(pins) for pins in changes.values())} pins of {len(changes)} cells changed, {len(new)} nets added")
