#!/usr/bin/env python3
"""Counts where the cells that a hold ECO added drive.

Compares the components of the DEF before the ECO with the DEF after it.
Every net that an added cell drives is followed to the pins outside the
added cells that it reaches, the pins that the ECO delayed: a register's
scan input (SI), its data input (D), a macro pin, a port, or another cell's
input. Prints the added cells by master and those pins by kind.

Usage: eco_cells.py BEFORE.def AFTER.def
"""
import collections
import re
import sys


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    nets[net] = []
                if net is not None:
                    # Connections are ( INSTANCE PIN ) or ( PIN NAME ); route
                    # points hold numbers or '*'.
                    for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if first == "*" or re.match(r"^-?\d+$", first):
                            continue
                        nets[net].append((first, second))
                if line.rstrip().endswith(";"):
                    net = None
    if not masters or not nets:
        raise ValueError("%s has no components or no nets" % path)
    return masters, nets


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    try:
        before, _ = read_def(sys.argv[1])
        after, nets = read_def(sys.argv[2])
    except (OSError, ValueError) as error:
        print("FAIL eco_cells could not run: %s" % error)
        sys.exit(2)
    added = {name: master for name, master in after.items() if name not in before}
    removed = [name for name in before if name not in after]
    # The nets that an added cell drives (its output Y) lead to the pins
    # that the ECO delayed.
    sinks = collections.Counter()
    for pins in nets.values():
        if not any(instance in added and pin == "Y" for instance, pin in pins):
            continue
        for instance, pin in pins:
            if instance in added:
                continue
            if instance == "PIN":
                sinks["port"] += 1
            elif pin in ("SI", "D"):
                sinks["register %s" % pin] += 1
            elif after.get(instance, "").startswith("fake"):
                sinks["macro pin"] += 1
            elif pin in ("Y", "QN", "Q", "CON", "SN"):
                sinks["driver %s" % pin] += 1
            else:
                sinks["cell input"] += 1
    print("added %d cells, removed %d" % (len(added), len(removed)))
    for master, count in collections.Counter(added.values()).most_common():
        print("  %-24s %d" % (master, count))
    print("pins that the added cells drive, outside the added cells")
    for kind, count in sinks.most_common():
        print("  %-24s %d" % (kind, count))


if __name__ == "__main__":
    main()
