#!/usr/bin/env python3
"""Summarizes the shift links near hold that flow/hold_ends.tcl writes.

Each row of the report is a register scan input within 30 ps of hold at
the fast corner, with the path that sets its slack. The summary counts
the rows by slack band, for the whole block and for each unit (the first
level of the instance name), and gives the medians of the clock skew
(capture clock arrival less launch clock arrival), the launch-to-input
delay (data arrival less launch clock arrival), the requirement (data
arrival less slack less capture clock arrival: the hold time and the
uncertainty, less the common clock path's pessimism), the distance
between the two registers, and the pins and routed length of the net that
the start drives, and the means of the skew, the delay, the requirement
and the capture clock arrival over every row that starts at a register. Rows that start at a port are counted apart. It also prints the
count in each 1 ps bin of slack from 0 to 30 ps.

A line that is neither the header nor a row of the expected form fails
the script, as does a report without rows.

Usage: shift_links.py REPORT
"""
import collections
import statistics
import sys

BANDS = ((None, 8.0), (8.0, 15.0), (15.0, 20.0), (20.0, 30.0))


def number(text):
    return None if text == "-" else float(text)


def read(path):
    rows = []
    with open(path) as report:
        for count, line in enumerate(report, 1):
            fields = line.split()
            if line.startswith("#"):
                continue
            if len(fields) != 9:
                raise ValueError("%s:%d: cannot read: %s" % (path, count, line.rstrip()))
            try:
                values = [number(field) for field in fields[2:]]
            except ValueError:
                raise ValueError("%s:%d: cannot read: %s" % (path, count, line.rstrip()))
            if values[0] is None or values[2] is None or values[3] is None:
                raise ValueError("%s:%d: no slack or arrival: %s" % (path, count, line.rstrip()))
            if (values[1] is None) != (values[4] is None):
                raise ValueError("%s:%d: launch fields incomplete: %s" % (path, count, line.rstrip()))
            rows.append((fields[0], fields[1]) + tuple(values))
    if not rows:
        raise ValueError("%s has no rows" % path)
    return rows


def band_name(low, high):
    return ("under %g ps" % high) if low is None else ("%g to %g ps" % (low, high))


def summary(label, rows):
    lines = []
    for low, high in BANDS:
        chosen = [row for row in rows if (low is None or row[2] >= low) and row[2] < high]
        if not chosen:
            continue
        skew = [row[4] - row[3] for row in chosen]
        delay = [row[5] - row[3] for row in chosen]
        need = [row[5] - row[2] - row[4] for row in chosen]
        lines.append("  %-14s %-12s %6d %8.1f %8.1f %8.1f %8.1f %6.0f %8.1f" % (
            label, band_name(low, high), len(chosen), statistics.median(skew), statistics.median(delay),
            statistics.median(need),
            statistics.median(row[6] for row in chosen), statistics.median(row[7] for row in chosen),
            statistics.median(row[8] for row in chosen)))
    return lines


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        rows = read(argv[1])
    except (OSError, ValueError) as error:
        print("FAIL shift-links: %s" % error)
        return 1
    linked = [row for row in rows if row[3] is not None]
    ports = [row for row in rows if row[3] is None]
    print("shift links within 30 ps of hold at the fast corner: %d, of which %d start at a port"
          % (len(rows), len(ports)))
    print("  %-14s %-12s %6s %8s %8s %8s %8s %6s %8s" % ("unit", "slack", "links", "skew", "delay", "require",
                                                         "dist_um", "pins", "net_um"))
    print("\n".join(summary("all", linked)))
    units = collections.Counter(row[0].split(".")[0] for row in linked if row[2] < 15.0)
    for unit, _ in units.most_common(4):
        print("\n".join(summary(unit, [row for row in linked if row[0].split(".")[0] == unit])))
    print("  means over %d links from registers: skew %.2f ps, delay %.2f ps, requirement %.2f ps, "
          "capture clock %.1f ps" % (len(linked), statistics.mean(row[4] - row[3] for row in linked),
                                     statistics.mean(row[5] - row[3] for row in linked),
                                     statistics.mean(row[5] - row[2] - row[4] for row in linked),
                                     statistics.mean(row[4] for row in linked)))
    bins = [sum(1 for row in linked if step <= row[2] < step + 1) for step in range(30)]
    print("  links by 1 ps of slack from 0 ps: %s" % " ".join(str(count) for count in bins))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
