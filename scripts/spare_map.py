#!/usr/bin/env python3
# Usage: spare_map.py --def DEF --lef LEF... --out PNG [--scale PX_PER_UM] [--nets NETS --taken SPARES]
import argparse
import re
import sys

from check_floorplan import box_of, read_def, read_lef_pins
from ir_map import write_png

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (90, 100, 120)
SPARE_GATE = (240, 160, 0)
SPARE_FLOP = (210, 0, 0)
TAKEN = (0, 150, 0)
WIRE = (20, 60, 220)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0)
    parser.add_argument("--nets", help="file of net names whose wiring is drawn")
    parser.add_argument("--taken", help="spares taken by a change, drawn in green (the binding's spares_taken.txt)")
    args = parser.parse_args()

    _, sizes = read_lef_pins(args.lef)
    design = read_def(args.layout)
    die = design["die"]
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) * args.scale) - grow)
        x1 = min(width - 1, int((box[2] - die[0]) * args.scale) + grow)
        y0 = max(0, int((box[1] - die[1]) * args.scale) - grow)
        y1 = min(height - 1, int((box[3] - die[1]) * args.scale) + grow)
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    spares = []
    for name, component in design["components"].items():
        if component[1] is None or component[0] not in sizes:
            continue
        if re.match(r"spare_\d+_\d+_", name):
            spares.append(component)
        elif component[0].startswith("fake"):
            fill(box_of(component, sizes), MACRO)
        elif not component[0].startswith(("TAPCELL", "FILLER")):
            fill(box_of(component, sizes), CELL)
    if not spares:
        sys.exit("spare_map: %s has no spare cells" % args.layout)
    # Spares are drawn a pixel larger, so that a cluster shows at this scale.
    taken = set()
    if args.taken:
        taken = {line.split("\t")[2] for line in open(args.taken).read().splitlines()[1:] if line}
    for name, component in design["components"].items():
        if component[1] is None or not re.match(r"spare_\d+_\d+_", name):
            continue
        colour = SPARE_FLOP if component[0].startswith("SDF") else SPARE_GATE
        fill(box_of(component, sizes), TAKEN if name in taken else colour, grow=1)
    if args.nets:
        wanted = set(open(args.nets).read().split())
        text = open(args.layout).read()
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        drawn = 0
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
            if match.group(1) not in wanted:
                continue
            drawn += 1
            for route in re.split(r"\b(?:ROUTED|NEW|FIXED)\b", match.group(2))[1:]:
                points = []
                last = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                    x = last[0] if x == "*" else int(x) / design["units"]
                    y = last[1] if y == "*" else int(y) / design["units"]
                    last = (x, y)
                    points.append(last)
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    fill([min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)], WIRE)
        if drawn != len(wanted):
            sys.exit("spare_map: %d of %d listed nets found in %s" % (drawn, len(wanted), args.layout))
    write_png(args.out, pixels, width, height)
    print("spare_map: %d spare cells drawn, %d x %d pixels" % (len(spares), width, height))


if __name__ == "__main__":
    main()
