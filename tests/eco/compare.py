#!/usr/bin/env python3
"""Compares the database before the timing ECO with the one after it.

Usage: compare.py BEFORE_STATE AFTER_STATE CHANGED_LIST ACCESS_LIST

The states come from tests/eco/state.tcl, the changed list from the ECO
round's reports/<stage>.changed.txt (name, master, added/changed/removed)
and the access list from reports/<stage>.access.txt. FAIL when an instance was
added, removed, resized, moved or turned without being listed so, or when a
listed one is unchanged. Nets are counted, not judged: those whose pins
changed (new buffers, pin swaps), those on a listed instance or an access
pin, which the ECO routes again by its own rule, and of the rest those whose
wires the router changed around them.
"""
import sys


def read_state(path):
    insts, nets = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("|")
            if parts[0] == "I" and len(parts) == 6:
                insts[parts[1]] = tuple(parts[2:])
            elif parts[0] == "N" and len(parts) == 4:
                nets[parts[1]] = (tuple(parts[2].split()), parts[3])
            else:
                sys.exit(f"compare: FAIL, {path}:{number} not understood")
    if not insts or not nets:
        sys.exit(f"compare: FAIL, {path} holds no instances or nets")
    return insts, nets


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before_insts, before_nets = read_state(sys.argv[1])
    after_insts, after_nets = read_state(sys.argv[2])
    listed = {}
    with open(sys.argv[3]) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 3 or parts[2] not in ("added", "changed", "removed"):
                sys.exit(f"compare: FAIL, {sys.argv[3]}:{number} not understood")
            listed[parts[0]] = parts[2]
    with open(sys.argv[4]) as handle:
        access = {line.strip() for line in handle if line.strip()}

    faults = []
    for name in sorted(set(before_insts) | set(after_insts)):
        before, after = before_insts.get(name), after_insts.get(name)
        if before == after:
            continue
        kind = "added" if before is None else "removed" if after is None else "changed"
        if listed.get(name) != kind:
            faults.append(f"instance {name} {kind} ({before} -> {after}) but listed as {listed.get(name)}")
    for name, kind in listed.items():
        if before_insts.get(name) == after_insts.get(name):
            faults.append(f"instance {name} listed as {kind} but unchanged")

    listed_names = set(listed)
    pins_changed = on_listed = rewired = 0
    for name in sorted(set(before_nets) | set(after_nets)):
        before, after = before_nets.get(name), after_nets.get(name)
        if before is None or after is None or before[0] != after[0]:
            pins_changed += 1
            continue
        pins = after[0]
        if {pin.rsplit("/", 1)[0] for pin in pins} & listed_names or set(pins) & access:
            on_listed += 1
        elif before[1] != after[1]:
            rewired += 1
    print(f"instances: {len(before_insts)} before, {len(after_insts)} after, "
          f"{len(listed)} listed as added, changed or removed")
    print(f"nets: {pins_changed} with changed pins, {on_listed} more on a listed instance or access pin, "
          f"{rewired} others whose wires the router changed")
    for fault in faults[:20]:
        print("fault:", fault)
    if faults:
        print(f"compare: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("compare: PASS")


if __name__ == "__main__":
    main()
