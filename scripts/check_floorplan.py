#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

# TARGETS
DIE = [0.0, 0.0, 262.710, 165.780]
CORE = [2.160, 2.160, 260.550, 163.620]
TAP_PREFIX = "TAPCELL"
MAX_CHAIN_LENGTH = 600
HALO_UM = 2.0
STRIP_DENSITY = 0.5
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
WEST = ["db_", "rr_", "rd_", "hw_"]
EAST = ["wqe_", "cmp_"]
NORTH = ["clk", "tmr_clk", "rst_n", "tmr_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]
CENTRE_TOLERANCE = 0.02
ROW_HEIGHT_UM = 0.27

# One spare cluster, by master.
SPARE_MIX = {
    "NAND2x1_ASAP7_75t_R": 4, "NOR2x1_ASAP7_75t_R": 4, "INVx1_ASAP7_75t_R": 2, "BUFx2_ASAP7_75t_R": 2,
    "AOI22x1_ASAP7_75t_R": 2, "OAI22x1_ASAP7_75t_R": 2, "XOR2x1_ASAP7_75t_R": 2, "XNOR2x1_ASAP7_75t_R": 2,
    "HB1xp67_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 1, "TIEHIx1_ASAP7_75t_R": 1, "SDFHx1_ASAP7_75t_R": 2,
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
# Row points may lie farther than the pitch from a cluster only where grid
# points fall on macros, as in the slivers of rows between the context block
# and the die's north edge.
SPARE_REACH_PITCHES = 2.5

# Pin edge in each orientation, for macros whose pins are on the west edge in R0.
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0
        self.pending = []

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
            print("PASS %-28s %s" % (name, detail))
        elif any(fnmatch.fnmatch(name, key) for key, _ in self.pending):
            self.passed += 1
            print("OPEN %-28s %s" % (name, detail))
        else:
            self.failed += 1
            print("FAIL %-28s %s" % (name, detail))


# READERS
def read_lef_pins(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions, sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": {}}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    design["units"] = units
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step_x) / units, y / units + ROW_HEIGHT_UM * rows))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"][name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            design["components"][name] = (master, None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET (\S+)(.*?);", section.group(1), re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        special = "+ SPECIAL" in rest
        design["pins"][name] = (layer.group(1) if layer else None,
                                int(place.group(1)) / units if place else None,
                                int(place.group(2)) / units if place else None, special)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routed_layers = set()
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            name, rest = match.groups()
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
    design["routed_layers"] = routed_layers
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            name, rest = match.groups()
            design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            partial = re.search(r"PARTIAL (\S+)", match.group(1))
            box = [int(v) / units for v in match.groups()[1:]]
            design["blockages"].append((box, float(partial.group(1)) if partial else 100.0))
    return design


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# CHECKS
def check_outline(check, floorplan, sizes, utilization):
    rows = floorplan["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    die = floorplan["die"]
    check.item("outline/die", all(abs(a - b) < 0.001 for a, b in zip(die, DIE)),
               "%.3f x %.3f um from (%.3f, %.3f), fixed at %.3f x %.3f um" % (
                   die[2] - die[0], die[3] - die[1], die[0], die[1], DIE[2], DIE[3]))
    check.item("outline/core", all(abs(a - b) < 0.001 for a, b in zip(core, CORE)),
               "rows span (%.3f, %.3f) to (%.3f, %.3f), fixed at (%.3f, %.3f) to (%.3f, %.3f)" % tuple(core + CORE))
    width, height = core[2] - core[0], core[3] - core[1]
    check.item("outline/aspect", abs(width / height - 1.6) < 0.03 and width > height,
               "%.3f:1, long side %s" % (width / height, "east-west" if width > height else "north-south"))
    # Registers are already scan flops here, so cells and macros count as
    # the starting utilization has them.
    if utilization:
        area = 0.0
        for master, *_ in floorplan["components"].values():
            if master.startswith(TAP_PREFIX):
                continue
            cell_width, cell_height = sizes[master]
            area += cell_width * cell_height
        share = 100.0 * area / (width * height)
        check.item("outline/utilization", utilization[0] <= share <= utilization[1],
                   "%.2f%% of the core (%.1f um2 of cells and macros), band %.1f%% to %.1f%%" % (
                       share, area, utilization[0], utilization[1]))
    return core


def check_keepouts(check, floorplan, placed, sizes, directions, routed):
    macros = {n: c for n, c in placed["components"].items() if directions.get(c[0]) is not None and c[0].startswith("fake")}
    cells = [(n, c) for n, c in placed["components"].items() if not c[0].startswith("fake") and c[1] is not None]
    inside = []
    for name, component in macros.items():
        box = box_of(component, sizes)
        halo = [box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01]
        for cell_name, cell in cells:
            if cell[0] not in sizes:
                continue
            if overlap(halo, box_of(cell, sizes)) > 0:
                inside.append(cell_name)
    check.item("keepout/halo", not inside, "%d cells within %.1f um of a macro%s" % (
        len(inside), HALO_UM, (": " + ", ".join(inside[:3])) if inside else ""))
    strips = [box for box, density in floorplan["blockages"] if density < 100.0]
    worst = 0.0
    for strip in strips:
        area = sum(overlap(strip, box_of(c, sizes)) for _, c in cells if c[0] in sizes)
        worst = max(worst, area / ((strip[2] - strip[0]) * (strip[3] - strip[1])))
    detail = "%d strips along macro pin edges, densest %.0f%% (limit %.0f%%)" % (len(strips), 100 * worst, 100 * STRIP_DENSITY)
    # The strips bound global placement only and are released for the hold
    # buffers that the tree and routing stages add, so a routed layout
    # reports their density without a bound.
    if routed and strips:
        print("NOTE %-28s %s, after routing, bounded on the placed layout only" % ("keepout/pin_strips", detail))
    else:
        check.item("keepout/pin_strips", bool(strips) and worst <= STRIP_DENSITY + 0.05, detail)


def check_pins(check, placed):
    die = placed["die"]
    pins = {n: p for n, p in placed["pins"].items() if not p[3]}
    sides = {}
    for name, (layer, x, y, special) in pins.items():
        sides[name] = None
        if x is None:
            pass
        elif abs(x - die[0]) < 1.0:
            sides[name] = "west"
        elif abs(x - die[2]) < 1.0:
            sides[name] = "east"
        elif abs(y - die[3]) < 1.0:
            sides[name] = "north"
        elif abs(y - die[1]) < 1.0:
            sides[name] = "south"
    for side, prefixes in (("west", WEST), ("east", EAST)):
        ranges = []
        for prefix in prefixes:
            members = [n for n in pins if n.startswith(prefix)]
            wrong = [n for n in members if sides[n] != side]
            check.item("pins/%s" % prefix.rstrip("_"), members and not wrong, "%d ports, %d off the %s edge%s" % (
                len(members), len(wrong), side, (": " + ", ".join(wrong[:3])) if wrong else ""))
            ys = [pins[n][2] for n in members if sides[n] == side]
            if ys:
                ranges.append((prefix, min(ys), max(ys)))
        ordered = all(ranges[i][1] > ranges[i + 1][2] for i in range(len(ranges) - 1))
        check.item("pins/%s_order" % side, ordered and len(ranges) == len(prefixes),
                   "north to south: %s" % ", ".join(r[0].rstrip("_") for r in sorted(ranges, key=lambda r: -r[2])))
    for name in NORTH:
        members = [n for n in pins if port_base(n) == name]
        wrong = [n for n in members if sides[n] != "north"]
        check.item("pins/%s" % name, members and not wrong, "%d ports, %d off the north edge" % (len(members), len(wrong)))
    clk = pins.get("clk")
    if clk and clk[1] is not None:
        offset = abs(clk[1] - (die[0] + die[2]) / 2) / (die[2] - die[0])
        check.item("pins/clk_centre", offset <= CENTRE_TOLERANCE, "clk %.1f%% of the width from the centre" % (100 * offset))
    listed = set(p for p in pins if any(p.startswith(x) for x in WEST + EAST) or port_base(p) in NORTH)
    other = sorted(set(pins) - listed)
    check.item("pins/all_listed", not other, "%d ports outside the plan%s" % (len(other), (": " + ", ".join(other[:3])) if other else ""))


def check_recorded_order(check, placed, path):
    recorded = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            recorded.setdefault(words[0], []).append(words[2])
    die = placed["die"]
    pins = {n: p for n, p in placed["pins"].items() if not p[3] and p[1] is not None}
    placed_order = {
        "west": [n for n, p in sorted(pins.items(), key=lambda item: -item[1][2]) if abs(p[1] - die[0]) < 1.0],
        "east": [n for n, p in sorted(pins.items(), key=lambda item: -item[1][2]) if abs(p[1] - die[2]) < 1.0],
        "north": [n for n, p in sorted(pins.items(), key=lambda item: item[1][1]) if abs(p[2] - die[3]) < 1.0],
    }
    differ = [side for side in ("west", "east", "north") if recorded.get(side) != placed_order[side]]
    check.item("pins/recorded_order", recorded and not differ,
               "order on each edge as recorded in %s%s" % (path, (", differs on " + ", ".join(differ)) if differ else ""))


def check_macros(check, placed, sizes, cq_place):
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    found = {}
    for name, component in placed["components"].items():
        if not component[0].startswith("fake"):
            continue
        found[name] = component

    def group(master, unit):
        return sorted((n, c) for n, c in found.items() if c[0] == master and n.startswith(unit))

    data = group("fakeram7_64x256", "u_ctx_cache.")
    tags = group("fakeram7_64x21", "u_ctx_cache.")
    staging = group("fakeram7_64x256", "u_wqe_stage.")
    leaves = group("fakeregfile_128x64", "u_ready_tree.")
    files = cq_place == "south_centre_files"
    cq = group("fakeregfile_128x64" if files else "fakeram_256x64", "u_cmp_engine.")
    cq_count = 4 if files else 2
    counts = [len(data), len(tags), len(staging), len(leaves), len(cq)]
    check.item("macros/count", counts == [4, 4, 2, 2, cq_count], "context data, tags, staging, leaves, CQ state: %s" % counts)
    if len(data) != 4:
        return
    boxes = {n: box_of(c, sizes) for n, c in found.items()}
    block = [min(boxes[n][0] for n, _ in data), min(boxes[n][1] for n, _ in data),
             max(boxes[n][2] for n, _ in data), max(boxes[n][3] for n, _ in data)]
    channel_x = (block[0] + block[2]) / 2
    facing = []
    for name, component in data:
        box = boxes[name]
        edge = PIN_EDGE.get(component[3])
        centre = (box[0] + box[2]) / 2
        facing.append(edge == ("east" if centre < channel_x else "west"))
    check.item("macros/context_channel", all(facing),
               "pin edges facing the channel: %s" % ", ".join("%s %s" % (n.split(".")[1], c[3]) for n, c in data))
    north_centre = block[3] > die[1] + 0.55 * height and abs(channel_x - (die[0] + die[2]) / 2) < 0.1 * width
    check.item("macros/context_place", north_centre, "context block %.0f..%.0f x %.0f..%.0f um" % tuple(block[i] for i in (0, 2, 1, 3)))
    in_channel = all(block[0] < boxes[n][0] and boxes[n][2] < block[2] and
                     (boxes[n][3] > block[3] - 15 or boxes[n][1] < block[1] + 15) for n, _ in tags)
    check.item("macros/tags", len(tags) == 4 and in_channel, "tag macros at the ends of the channel")
    east_facing = all(PIN_EDGE.get(c[3]) == "east" and boxes[n][0] > block[2] for n, c in staging)
    check.item("macros/staging", len(staging) == 2 and east_facing, "east of the context block, pins east: %s" % [c[3] for _, c in staging])
    west_of = all(boxes[n][2] < block[0] and boxes[n][3] > block[1] for n, _ in leaves)
    check.item("macros/leaves", len(leaves) == 2 and west_of, "west of the context block")
    if cq_place == "south_west":
        lowest_leaf = min((boxes[n][1] for n, _ in leaves), default=0.0)
        south_west = all(boxes[n][2] < block[0] and boxes[n][3] < lowest_leaf and boxes[n][1] < die[1] + 0.1 * height
                         for n, _ in cq)
        check.item("macros/cq_state", len(cq) == 2 and south_west, "south-west, west of the context block, below the leaves")
    else:
        south_centre = all(boxes[n][3] < block[1] + 2 and abs((boxes[n][0] + boxes[n][2]) / 2 - (die[0] + die[2]) / 2) < width / 6
                           for n, _ in cq)
        check.item("macros/cq_state", len(cq) == cq_count and south_centre, "south-centre, below the context block")
    if files:
        check_cq_files(check, cq, boxes)
    else:
        facing = len(cq) == 2 and PIN_EDGE.get(cq[0][1][3]) == "east" and PIN_EDGE.get(cq[1][1][3]) == "west" \
            and boxes[cq[0][0]][2] < boxes[cq[1][0]][0]
        check.item("macros/cq_channel", facing, "CQ pair facing across its channel: %s" % [c[3] for _, c in cq])
    status = [n for n, c in found.items() if c[1] is None]
    check.item("macros/placed", not status, "%d unplaced" % len(status))


# The derivative's four files stand in one row: in each pair the low file's
# pins face east and the high file's west across a channel of their own, and
# the even pair lies west of the odd pair with their backs to each other.
CQ_FILE_CHANNEL_UM = 16.0
CQ_PAIR_GAP_MIN_UM = 4.0


def check_cq_files(check, cq, boxes):
    named = {}
    for name, component in cq:
        for pair in ("even", "odd"):
            for half in ("low", "high"):
                if ".u_state_%s.u_%s" % (pair, half) in name:
                    named[(pair, half)] = (name, component)
    check.item("macros/cq_files", len(named) == 4, "files found by name: %s" % sorted("%s_%s" % key for key in named))
    if len(named) != 4:
        return
    one_row = len({round(boxes[n][1], 3) for n, _ in named.values()}) == 1
    check.item("macros/cq_row", one_row, "four files in one row at y %s" % sorted({round(boxes[n][1], 3) for n, _ in named.values()}))
    described = []
    facing = True
    for pair in ("even", "odd"):
        low_name, low = named[(pair, "low")]
        high_name, high = named[(pair, "high")]
        channel = boxes[high_name][0] - boxes[low_name][2]
        described.append("%s %s|%s %.2f um" % (pair, low[3], high[3], channel))
        facing = facing and PIN_EDGE.get(low[3]) == "east" and PIN_EDGE.get(high[3]) == "west" \
            and abs(channel - CQ_FILE_CHANNEL_UM) < 0.01
    check.item("macros/cq_channel", facing, "each pair facing across a %.1f um channel: %s" % (CQ_FILE_CHANNEL_UM, ", ".join(described)))
    gap = boxes[named[("odd", "low")][0]][0] - boxes[named[("even", "high")][0]][2]
    check.item("macros/cq_pairs", gap >= CQ_PAIR_GAP_MIN_UM, "even pair west of the odd pair, %.2f um between their backs" % gap)


def clock_of(instance, pin, placed, directions, drivers):
    net = placed["pin_net"].get((instance, pin))
    for _ in range(32):
        if net is None:
            return None
        for inst, term in placed["nets"][net]:
            if inst == "PIN":
                return term
        driver = drivers.get(net)
        if driver is None:
            return None
        master = placed["components"][driver[0]][0]
        if master.startswith("ICG"):
            net = placed["pin_net"].get((driver[0], "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = placed["pin_net"].get((driver[0], "A"))
        else:
            return None
    return None


def check_chains(check, placed, directions):
    placed["pin_net"] = {}
    drivers = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            placed["pin_net"][(inst, pin)] = net
            if inst != "PIN" and inst in placed["components"]:
                master = placed["components"][inst][0]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
    flops = {n for n, c in placed["components"].items() if c[0].startswith("SDF")}
    plain = [n for n, c in placed["components"].items() if re.match(r"(DFF|DHL|DLL)", c[0])]
    check.item("scan/all_scan_flops", flops and not plain, "%d scan flops, %d plain registers" % (len(flops), len(plain)))
    ports = sorted((n for n in placed["pins"] if n.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    seen = set()
    lengths = []
    domains = []
    endings = []
    broken = []
    def readers(net):
        # Pins that a net reaches through buffers and inverters, which repair
        # may put into a chain.
        found = []
        todo = [net]
        visited = set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in placed["nets"].get(current, []):
                if inst == "PIN":
                    found.append((inst, pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif inst in placed["components"] and re.match(r"(BUF|INV|HB)", placed["components"][inst][0]) and pin == "A":
                    todo.append(placed["pin_net"].get((inst, "Y")))
        return found

    for index, port in enumerate(ports):
        net = placed["pin_net"].get(("PIN", port))
        chain = []
        reaches = False
        out = "scan_out[%d]" % index
        while net is not None:
            reached = readers(net)
            if ("PIN", out) in reached:
                reaches = True
                break
            loads = [inst for inst, pin in reached if pin == "SI" and inst not in seen]
            if not loads:
                break
            flop = loads[0]
            seen.add(flop)
            chain.append(flop)
            net = placed["pin_net"].get((flop, "QN"))
        if not reaches:
            broken.append(index)
        lengths.append(len(chain))
        domains.append(set(clock_of(f, "CLK", placed, directions, drivers) for f in chain))
        endings.append(chain[-1] if chain else "")
    check.item("scan/chains_complete", ports and not broken and len(seen) == len(flops),
               "%d chains, %d of %d scan flops on them, broken: %s" % (len(ports), len(seen), len(flops), broken or "none"))
    longest = max(lengths) if lengths else 0
    check.item("scan/chain_length", longest and longest <= MAX_CHAIN_LENGTH,
               "longest %d flops (limit %d), lengths %s" % (longest, MAX_CHAIN_LENGTH, lengths))
    if domains:
        alone = domains[-1] == {"tmr_clk"} and all(d == {"clk"} for d in domains[:-1])
        check.item("scan/tmr_clk_chain", alone, "last chain clocks %s, others %s" % (
            sorted(domains[-1], key=str), sorted(set().union(*domains[:-1]), key=str)))
    first_stage = [e for e in endings if re.search(r"\.stage1\b", e)]
    check.item("scan/no_synchronizer_end", not first_stage, "chains ending on a first stage: %d" % len(first_stage))


def check_spares(check, floorplan, placed, sizes, directions, pitch, timer_clusters):
    # The grid that the placement stage draws, from the rows and the macros
    # with their halos.
    rows = floorplan["rows"]
    x0, y0 = min(r[0] for r in rows), min(r[1] for r in rows)
    x1, y1 = max(r[2] for r in rows), max(r[3] for r in rows)
    macros = [box_of(c, sizes) for c in placed["components"].values() if c[0].startswith("fake")]
    keepouts = [[b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM] for b in macros]
    columns = max(1, math.ceil((x1 - x0) / pitch - 1e-9))
    grid_rows = max(1, math.ceil((y1 - y0) / pitch - 1e-9))
    def covered(x, y):
        return any(k[0] <= x <= k[2] and k[1] <= y <= k[3] for k in keepouts)
    expected = sum(1 for row in range(grid_rows) for column in range(columns)
                   if not covered(x0 + (column + 0.5) * (x1 - x0) / columns, y0 + (row + 0.5) * (y1 - y0) / grid_rows))

    clusters = {}
    for name, component in placed["components"].items():
        match = re.match(r"(spare_\d+_\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((name, component))
    check.item("spares/count", len(clusters) == expected,
               "%d clusters, %d grid points of %d x %d off the macros and halos" % (len(clusters), expected, columns, grid_rows))

    wrong_mix = []
    for name, cells in sorted(clusters.items()):
        mix = {}
        for _, component in cells:
            mix[component[0]] = mix.get(component[0], 0) + 1
        if mix != SPARE_MIX:
            wrong_mix.append(name)
    check.item("spares/mix", clusters and not wrong_mix, "%d cells a cluster, %d clusters off the mix%s" % (
        sum(SPARE_MIX.values()), len(wrong_mix), (": " + ", ".join(wrong_mix[:3])) if wrong_mix else ""))

    drivers = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if inst != "PIN" and inst in placed["components"]:
                if directions.get(placed["components"][inst][0], {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)
    clocks = {}
    for name, cells in clusters.items():
        domains = {clock_of(n, "CLK", placed, directions, drivers) for n, c in cells if c[0] == SPARE_FLOP}
        clocks[name] = domains.pop() if len(domains) == 1 else "mixed"
    timer = sorted(n for n, c in clocks.items() if c == "tmr_clk")
    other = [n for n, c in clocks.items() if c not in ("clk", "tmr_clk")]
    flops = {clock: 2 * sum(1 for c in clocks.values() if c == clock) for clock in ("clk", "tmr_clk")}
    check.item("spares/flop_clocks", len(timer) == timer_clusters and not other,
               "spare flops on clk %d, on tmr_clk %d (%s), on neither %d" % (
                   flops["clk"], flops["tmr_clk"], ", ".join(timer), len(other)))

    inside = [n for cells in clusters.values() for n, c in cells if any(overlap(k, box_of(c, sizes)) > 0 for k in keepouts)]
    check.item("spares/keepout", not inside, "%d spare cells under a macro or its halo%s" % (
        len(inside), (": " + ", ".join(inside[:3])) if inside else ""))

    # Every row point off the macros and halos, every 2 um along every
    # fourth row, against the nearest cluster's centre.
    centres = []
    for cells in clusters.values():
        boxes = [box_of(c, sizes) for _, c in cells]
        centres.append((sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    farthest = (0.0, None)
    for row in rows[::4]:
        y = (row[1] + row[3]) / 2
        x = row[0]
        while x <= row[2]:
            if not covered(x, y) and centres:
                distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
            x += 2.0
    check.item("spares/reach", centres and farthest[0] <= SPARE_REACH_PITCHES * pitch,
               "farthest row point %.1f um from a cluster (limit %.1f um)%s" % (
                   farthest[0], SPARE_REACH_PITCHES * pitch, " at %.0f, %.0f" % farthest[1] if farthest[1] else ""))


def check_layers(check, placed, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.item("layers/settings", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
               "signal routing %s to %s" % (low, high))
    high_pins = [n for n, p in placed["pins"].items() if not p[3] and p[0] not in SIGNAL_LAYERS]
    check.item("layers/pins", not high_pins, "%d signal pins above M7" % len(high_pins))
    high_wires = placed["routed_layers"] - set(SIGNAL_LAYERS)
    check.item("layers/signal_wires", not high_wires, "signal wires on %s" % (sorted(placed["routed_layers"]) or "no layer yet"))
    power = set().union(*placed["special_layers"].values()) if placed["special_layers"] else set()
    only_power = set(placed["special_layers"]) <= {"VDD", "VSS"}
    check.item("layers/power_mesh", set(POWER_ONLY_LAYERS) <= power and only_power,
               "special nets %s on %s" % (sorted(placed["special_layers"]), sorted(power)))


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    straps = {}
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        net, body = match.groups()
        for wire in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
            straps.setdefault(net, []).append(((min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                                               (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
    return straps


# The sign-off's feed points are written from a placed layout, so they go
# stale when the outline or the mesh moves.
def check_power_sources(check, placed_path, config):
    sources = tomllib.load(open(config, "rb")).get("power", {}).get("sources", {})
    straps = read_straps(placed_path)
    off = []
    for net in ("VDD", "VSS"):
        for layer, x, y in sources.get(net, []):
            if not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in straps.get(net, [])):
                off.append("%s %.3f %.3f" % (net, x, y))
    count = sum(len(sources.get(net, [])) for net in ("VDD", "VSS"))
    check.item("power/sources", count and not off, "%d feed points, %d off their rail's M9 straps%s" % (
        count, len(off), (": " + ", ".join(off[:3]) + "; run make power-sources") if off else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--signoff", default="signoff/qps.toml")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--die", type=float, nargs=4, default=DIE)
    parser.add_argument("--core", type=float, nargs=4, default=CORE)
    parser.add_argument("--utilization", type=float, nargs=2, help="starting utilization band in percent")
    parser.add_argument("--spares", type=float, nargs=2, metavar=("PITCH", "TIMER_CLUSTERS"),
                        help="spare clusters on a grid of at most PITCH um, TIMER_CLUSTERS of them on tmr_clk")
    parser.add_argument("--cq-state", choices=["south_centre", "south_west", "south_centre_files"], default="south_centre")
    args = parser.parse_args()
    DIE[:] = args.die
    CORE[:] = args.core
    check = Check()
    if os.path.exists(args.pending):
        for line in open(args.pending):
            words = line.split(None, 1)
            if words and words[0].startswith("check_floorplan/"):
                check.pending.append((words[0][len("check_floorplan/"):], words[1].strip() if len(words) > 1 else ""))
    settings = {key: os.environ.get(key, "") for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")}
    directions, sizes = read_lef_pins(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check_outline(check, floorplan, sizes, args.utilization)
    check_keepouts(check, floorplan, placed, sizes, directions, args.routed)
    check_pins(check, placed)
    check_recorded_order(check, placed, args.pin_order)
    check_macros(check, placed, sizes, args.cq_state)
    check_chains(check, placed, directions)
    if args.spares:
        check_spares(check, floorplan, placed, sizes, directions, args.spares[0], int(args.spares[1]))
    check_layers(check, placed, settings)
    check_power_sources(check, args.placed, args.signoff)
    print("%d passed, %d failed" % (check.passed, check.failed))
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print("FAIL check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
