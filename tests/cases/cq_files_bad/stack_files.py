#!/usr/bin/env python3
# Usage: stack_files.py FLOORPLAN_DEF OUT_DEF
import re
import sys

# The derivative's floorplan with the odd pair stacked on the even pair, as
# a group around one channel would have it, and the even pair's high file
# turned so that its pins face away from its channel.
MOVES = {
    "u_cmp_engine.u_state_odd.u_low": ("93635", "45792", "FN"),
    "u_cmp_engine.u_state_odd.u_high": ("117995", "45792", "N"),
    "u_cmp_engine.u_state_even.u_high": (None, None, "FN"),
}

source, target = sys.argv[1:3]
text = open(source).read()
for name, (x, y, orientation) in MOVES.items():
    pattern = re.compile(r"^(\s*- %s fakeregfile_128x64 \+ \w+ \( )(\d+) (\d+)( \) )(\w+)( ;)$" % re.escape(name), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("stack_files: %s has no component %s" % (source, name))
    line = match.group(1) + (x or match.group(2)) + " " + (y or match.group(3)) + match.group(4) + orientation + match.group(6)
    text = text[:match.start()] + line + text[match.end():]
open(target, "w").write(text)
