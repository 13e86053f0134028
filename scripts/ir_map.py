#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

SUPPLY_V = 0.7
BIN_UM = 2.0
WORST_POINTS = 10


def read_die(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    return [int(v) / units for v in box]


def read_worst(path):
    worst = re.findall(r"^Worstcase IR drop: *(\S+) V", open(path).read(), re.M)
    if len(worst) != 2:
        raise ValueError("%s gives %d worst drops, expected one for each of VDD and VSS" % (path, len(worst)))
    return [float(v) for v in worst]


def read_points(path, net):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError("%s: unknown columns %s" % (path, header))
        for row in rows:
            volts = float(row[5])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((drop, float(row[3]), float(row[4]), row[0]))
    if not points:
        raise ValueError("%s holds no instance" % path)
    return points


# PICTURE
# Each bin takes its worst drop, from blue at none to red at the limit.
def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 170, 200)), (0.6, (90, 200, 60)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(points, die, limit_v, scale):
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    for drop, x, y, _ in points:
        column = int((x - die[0]) / BIN_UM)
        row = rows - 1 - int((y - die[1]) / BIN_UM)
        if 0 <= row < rows and 0 <= column < columns:
            grid[row][column] = drop if grid[row][column] is None else max(grid[row][column], drop)
    pixels = []
    for row in grid:
        line = [(0, 0, 0) if value is None else colour(value / limit_v) for value in row]
        line = [rgb for rgb in line for _ in range(scale)]
        pixels.extend([line] * scale)
    return pixels, columns * scale, rows * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--voltages", nargs=2, required=True, help="VDD and VSS voltage files")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge", action="store_true", help="fail where a rail's worst drop is over the limit")
    args = parser.parse_args()
    die = read_die(args.layout)
    worst = read_worst(args.log)
    limit_v = SUPPLY_V * args.limit_pct / 100
    report = open(args.out + "/drop.txt", "w")
    over = []
    for net, path, reported in zip(("VDD", "VSS"), args.voltages, worst):
        points = read_points(path, net)
        points.sort(reverse=True)
        if abs(points[0][0] - reported) > 1e-4:
            raise ValueError("%s: worst instance drop %.5f V against %.5f V in the log" % (net, points[0][0], reported))
        pixels, width, height = drop_map(points, die, limit_v, 3)
        write_png("%s/%s.png" % (args.out, net), pixels, width, height)
        line = "%s worst %.2f mV (%.2f%% of %.1f V, limit %.1f%%), mean %.2f mV over %d instances" % (
            net, 1e3 * points[0][0], 100 * points[0][0] / SUPPLY_V, SUPPLY_V, args.limit_pct,
            1e3 * sum(p[0] for p in points) / len(points), len(points))
        print(line)
        report.write(line + "\n")
        if points[0][0] > limit_v:
            over.append("%s %.2f%%" % (net, 100 * points[0][0] / SUPPLY_V))
        for drop, x, y, name in points[:WORST_POINTS]:
            line = "  %7.2f mV at (%7.2f, %7.2f) %s" % (1e3 * drop, x, y, name)
            print(line)
            report.write(line + "\n")
    report.close()
    if args.judge:
        if over:
            print("FAIL ir-drop: over the limit of %.1f%%: %s" % (args.limit_pct, ", ".join(over)))
            sys.exit(1)
        print("PASS ir-drop: both rails within %.1f%%" % args.limit_pct)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print("FAIL ir_map could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
