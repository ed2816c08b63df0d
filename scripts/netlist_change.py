#!/usr/bin/env python3
import argparse
import json
import sys

from scan_shift import read_netlist

SHOWN = 20


def main():
    parser = argparse.ArgumentParser(description="A changed netlist against the routed one and the mask fit's pin changes.")
    parser.add_argument("--before", required=True, help="routed netlist that the fit was made on")
    parser.add_argument("--changes", required=True, help="pin changes of the fit (JSON)")
    parser.add_argument("--after", required=True, help="changed netlist")
    arguments = parser.parse_args()

    before = read_netlist(arguments.before, {})
    after = read_netlist(arguments.after, {})
    with open(arguments.changes) as changes:
        pins = json.load(changes)["pins"]
    if not pins:
        raise SystemExit(f"{arguments.changes}: no pin changes")

    # the routed netlist with the fit applied
    faults = []
    expected = {name: (cell, dict(connections)) for name, (cell, connections) in before.cells.items()}
    fit = {}
    for change in pins:
        instance, pin, net, old = change["instance"], change["pin"], change["net"], change["old_net"]
        if instance not in expected:
            faults.append(f"the fit changes {instance}, which {arguments.before} does not hold")
            continue
        if expected[instance][1].get(pin) != old:
            faults.append(f"the fit takes {instance} {pin} from {old or 'no net'}, "
                          f"but it is on {expected[instance][1].get(pin) or 'no net'}")
        expected[instance][1][pin] = net
        fit[(instance, pin)] = net

    for name in sorted(set(expected) - set(after.cells)):
        faults.append(f"{name} ({expected[name][0]}) is missing")
    for name in sorted(set(after.cells) - set(expected)):
        faults.append(f"{name} ({after.cells[name][0]}) is added")
    if before.ports != after.ports:
        changed = sorted(set(before.ports.items()) ^ set(after.ports.items()))
        faults.append(f"{len(changed)} ports differ, such as {changed[0][0]}")

    compared = made = 0
    for name in sorted(set(expected) & set(after.cells)):
        cell, want = expected[name]
        master, have = after.cells[name]
        if master != cell:
            faults.append(f"{name} is {master}, expected {cell}")
        for pin in sorted(set(want) | set(have)):
            compared += 1
            if want.get(pin) == have.get(pin):
                made += (name, pin) in fit
            elif (name, pin) in fit:
                faults.append(f"{name} {pin} is on {have.get(pin) or 'no net'}, the fit joins it to {want[pin]}")
            elif pin not in want:
                faults.append(f"{name} {pin} is joined to {have[pin]}, which the fit leaves open")
            else:
                faults.append(f"{name} {pin} is on {have.get(pin) or 'no net'}, which the fit leaves on {want[pin]}")

    print(f"{arguments.after} against {arguments.before} and the {len(fit)} pin changes of {arguments.changes}")
    print(f"{len(after.cells)} cells, {compared} pins compared, {made} of {len(fit)} connections of the fit made")
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL {len(faults) - SHOWN} more differences")
    print("NETLIST CHANGE " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
