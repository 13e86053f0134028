#!/usr/bin/env python3
"""Counts where the cells that a hold ECO added drive.

Compares the components of the DEF before the ECO with the DEF after it.
Every net that an added cell drives is followed to the pins outside the
added cells that it reaches, the pins that the ECO delayed: a register's
scan input (SI), its data input (D), a macro pin, a port, or another cell's
input. Prints the added cells by master and those pins by kind.

Given the ECO's hold margin and endpoint hold reports of the layout before
it (one a corner, each endpoint's row as report_checks -format end prints
it, down to some slack limit), it also sorts the delayed register inputs
by the least hold slack that they had before the ECO: under 0, under the
margin, or by how much they met it. A delayed input that no report lists
is counted as above the reports' limit. A line of a report that is neither
an endpoint row nor one of its headers fails the script.

Usage: eco_cells.py BEFORE.def AFTER.def [--margin PS REPORT [REPORT ...]]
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


ENDPOINT_ROW = re.compile(
    r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")
HEADER_ROWS = (
    re.compile(r"^$"),
    re.compile(r"^min_delay/hold group \S+$"),
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
)


def read_slacks(path, slacks):
    """Adds each endpoint's hold slack in one report, keeping the least."""
    rows = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ENDPOINT_ROW.match(line)
            if match:
                name, slack = match.group(1), float(match.group(5))
                slacks[name] = min(slack, slacks.get(name, slack))
                rows += 1
            elif not any(header.match(line) for header in HEADER_ROWS):
                raise ValueError("%s:%d is not an endpoint row: %r" % (path, number, line[:80]))
    if rows == 0:
        raise ValueError("%s has no endpoint rows" % path)


def slack_bin(slack, margin):
    if slack is None:
        return "above the reports' limit"
    if slack < 0:
        return "missed hold"
    if slack < margin:
        return "under the margin"
    for above in (7, 17, 42):
        if slack < margin + above:
            return "met the margin by under %d ps" % above
    return "met the margin by %d ps or more" % 42


def main():
    args = sys.argv[1:]
    margin = None
    reports = []
    if len(args) > 2 and args[2] == "--margin":
        if len(args) < 5:
            print(__doc__)
            sys.exit(2)
        try:
            margin = float(args[3])
        except ValueError:
            print("FAIL eco_cells: margin %r is not a number" % args[3])
            sys.exit(2)
        reports = args[4:]
        args = args[:2]
    if len(args) != 2:
        print(__doc__)
        sys.exit(2)
    try:
        before, _ = read_def(args[0])
        after, nets = read_def(args[1])
        slacks = {}
        for report in reports:
            read_slacks(report, slacks)
    except (OSError, ValueError) as error:
        print("FAIL eco_cells could not run: %s" % error)
        sys.exit(1)
    added = {name: master for name, master in after.items() if name not in before}
    removed = [name for name in before if name not in after]
    # The nets that an added cell drives (its output Y) lead to the pins
    # that the ECO delayed.
    sinks = collections.Counter()
    delayed = set()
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
                # The DEF escapes the brackets of bus bits; the reports
                # do not.
                delayed.add(("%s/%s" % (instance.replace("\\", ""), pin), pin))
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
    if margin is None:
        return
    print("delayed register inputs by their least hold slack before the ECO, margin %g ps" % margin)
    order = ["missed hold", "under the margin"] + \
        ["met the margin by under %d ps" % above for above in (7, 17, 42)] + \
        ["met the margin by %d ps or more" % 42, "above the reports' limit"]
    bins = collections.Counter()
    for name, pin in delayed:
        bins[(slack_bin(slacks.get(name), margin), pin)] += 1
    print("  %-34s %6s %6s" % ("", "SI", "D"))
    for kind in order:
        print("  %-34s %6d %6d" % (kind, bins[(kind, "SI")], bins[(kind, "D")]))
    undelayed = sum(1 for slack in slacks.values() if slack < margin) - \
        sum(1 for name, _ in delayed if slacks.get(name, margin) < margin)
    print("endpoints under the margin whose own input no added cell drives: %d" % undelayed)


if __name__ == "__main__":
    main()
