#!/usr/bin/env python3
# Usage: views_sdc.py SDC OUT
import os
import re
import sys

DRIVER = re.compile(r"\bset_driving_cell\b")


def fail(message):
    sys.exit("views_sdc: " + message)


# The project's files that an SDC sources are written in its place, so that
# their drivers are removed too.
def without_drivers(path, seen, removed):
    if path in seen:
        fail("%s sources itself" % path)
    kept = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        where = "%s:%d" % (path, number)

        # sourced files
        if words[:1] == ["source"]:
            if len(words) != 2 or re.search(r"[$\[{\"]", words[1]):
                fail("%s: cannot follow '%s'" % (where, line.strip()))
            sourced = words[1]
            if not os.path.isfile(sourced):
                fail("%s: no file %s" % (where, sourced))
            if os.path.isabs(sourced):
                if DRIVER.search(open(sourced).read()):
                    fail("%s: %s sets port drivers outside the project" % (where, sourced))
                kept.append(line)
            else:
                kept.extend(without_drivers(sourced, seen | {path}, removed))
            continue

        # port drivers
        if words[:1] == ["set_driving_cell"]:
            if line.rstrip().endswith("\\"):
                fail("%s: set_driving_cell goes on over several lines" % where)
            removed.append(where)
            continue
        kept.append(line)
    return kept


def main():
    if len(sys.argv) != 3:
        fail("usage: views_sdc.py SDC OUT")
    sdc, out = sys.argv[1:]
    removed = []
    kept = without_drivers(sdc, frozenset(), removed)
    if not removed:
        fail("%s sets no port driver, so there is nothing to remove" % sdc)
    left = [line for line in kept if DRIVER.search(line)]
    if left:
        fail("set_driving_cell left behind: %s" % left[0].strip())
    with open(out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print("views_sdc: %s without %d port driver line(s) (%s)" % (sdc, len(removed), ", ".join(removed)))


main()
