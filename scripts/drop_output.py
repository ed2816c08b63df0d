import re
import sys

# Turns an output port of a flat netlist into an internal wire, so that an equivalence
# check can leave it out. Usage: drop_output.py PORT < NETLIST > NETLIST
port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"no port {port} in the module header")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text)
if count != 1:
    sys.exit(f"found {count} declarations of output {port}")
sys.stdout.write(text)
