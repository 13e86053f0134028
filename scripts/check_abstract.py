#!/usr/bin/env python3
# Usage: check_abstract.py KIT_LEF DERIVED_LEF
import re
import sys

STRAP = re.compile(r"^(\s+RECT) 0\.048 (\S+) 8\.312 (\S+) ;$")
MOVED = "{} 0.096 {} 8.264 {} ;"


def fail(message):
    print("FAIL abstract: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_abstract.py KIT_LEF DERIVED_LEF")
    try:
        kit = open(sys.argv[1]).read().splitlines()
        derived = open(sys.argv[2]).read().splitlines()
    except OSError as error:
        fail(str(error))
    if len(kit) != len(derived):
        fail("%d lines against the kit's %d" % (len(derived), len(kit)))

    # Straps are the M4 rectangles of the supply pins that start 48 nm in
    # from the pin edge. Only they may change, and each must move to 96 nm.
    pin = None
    layer = None
    straps = 0
    moved = 0
    unchanged = []
    other = []
    for number, (old, new) in enumerate(zip(kit, derived), 1):
        words = old.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        match = STRAP.match(old)
        if pin in ("VDD", "VSS") and layer == "M4" and match:
            straps += 1
            if new == MOVED.format(*match.groups()):
                moved += 1
            else:
                unchanged.append(number)
        elif old != new:
            other.append(number)
    if not straps:
        fail("no M4 supply strap found in %s" % sys.argv[1])
    if other:
        fail("%d lines differ outside the straps, first at line %d" % (len(other), other[0]))
    if unchanged:
        fail("%d of %d straps not moved to 96 nm, first at line %d" % (len(unchanged), straps, unchanged[0]))
    print("PASS abstract: %d of %d M4 supply straps moved from 48 to 96 nm, every other line as the kit's" % (moved, straps))


if __name__ == "__main__":
    main()
