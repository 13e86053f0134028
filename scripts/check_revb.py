#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
MAX_DISTURBED_PCT = 3.0
PIN_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MOVED_PREFIX = "hw_"

# Top-level statements of a DEF that the check reads or passes over.
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "END"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "BLOCKAGES",
           "STYLES", "FILLS", "SCANCHAINS", "PINPROPERTIES"}
READ = {"COMPONENTS", "PINS", "NETS"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO", "ROUTEHALO",
                  "EEQMASTER", "GENERATE", "FOREIGN", "PROPERTY", "MASKSHIFT"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
            "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
            "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
NET_KEYS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL",
            "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY", "PROPERTY", "SHAPE", "MASK"}

# Pin shapes turn with the pin's orientation about its place.
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class Unparsed(Exception):
    pass


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print("%s %-16s %s" % ("PASS" if ok else "FAIL", name, detail))


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return masters


def statements(body, section, path):
    found = [s.split() for s in body.split(";")]
    if found and not found[-1]:
        found.pop()
    for tokens in found:
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed("%s: %s statement '%s'" % (path, section, " ".join(tokens)[:80]))
    return found


def groups(tokens, keys, what, path):
    # Splits a statement into its '+ KEYWORD ...' parts; an unknown keyword
    # is a line that the check does not understand.
    parts = []
    for token in tokens:
        if token == "+":
            parts.append([])
        elif parts:
            parts[-1].append(token)
    for part in parts:
        if not part or part[0] not in keys:
            raise Unparsed("%s: %s %s has '+ %s'" % (path, what, tokens[1], part[0] if part else ""))
    return parts


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise ValueError("expected a point in '%s'" % " ".join(tokens))
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    lines = text.split("\n")
    index = 0
    sections = {}
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in READ or keyword in SKIPPED:
            start = index
            while index < len(lines) and lines[index].split()[:2] != ["END", keyword]:
                index += 1
            if index == len(lines):
                raise Unparsed("%s: %s has no END" % (path, keyword))
            sections[keyword] = (int(words[1]) if len(words) > 1 and words[1].isdigit() else None,
                                 "\n".join(lines[start:index]))
            index += 1
        elif keyword not in HEADER:
            raise Unparsed("%s: line %d '%s'" % (path, index, lines[index - 1].strip()[:80]))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unparsed("%s: no UNITS or DIEAREA" % path)
    for keyword in READ:
        if keyword not in sections:
            raise Unparsed("%s: no %s section" % (path, keyword))
    design["units"] = int(units.group(1))
    design["die"] = [int(v) for v in die.groups()]

    count, body = sections["COMPONENTS"]
    found = statements(body, "COMPONENTS", path)
    for tokens in found:
        name, master = tokens[1], tokens[2]
        place = None
        for part in groups(tokens, COMPONENT_KEYS, "component", path):
            if part[0] in ("PLACED", "FIXED", "COVER"):
                place = (*point(part, 1), part[5])
        design["components"][name] = (master, place)
    if count != len(found):
        raise Unparsed("%s: COMPONENTS %s, %d read" % (path, count, len(found)))

    count, body = sections["PINS"]
    found = statements(body, "PINS", path)
    for tokens in found:
        pin = {"net": None, "direction": None, "ports": []}
        for part in groups(tokens, PIN_KEYS, "pin", path):
            if part[0] == "NET":
                pin["net"] = part[1]
            elif part[0] == "DIRECTION":
                pin["direction"] = part[1]
            elif part[0] == "PORT" or (part[0] not in ("SPECIAL", "USE") and not pin["ports"]):
                pin["ports"].append({"shapes": [], "place": None})
            if part[0] == "LAYER":
                at = part.index("(")
                pin["ports"][-1]["shapes"].append((part[1], *point(part, at), *point(part, at + 4)))
            elif part[0] in ("PLACED", "FIXED", "COVER"):
                pin["ports"][-1]["place"] = (part[0], *point(part, 1), part[5])
        design["pins"][tokens[1]] = pin
    if count != len(found):
        raise Unparsed("%s: PINS %s, %d read" % (path, count, len(found)))

    count, body = sections["NETS"]
    found = statements(body, "NETS", path)
    for tokens in found:
        try:
            cut = tokens.index("+")
        except ValueError:
            cut = len(tokens)
        head = tokens[2:cut]
        if len(head) % 4 or any(head[i] != "(" or head[i + 3] != ")" for i in range(0, len(head), 4)):
            raise Unparsed("%s: net %s has connections '%s'" % (path, tokens[1], " ".join(head)[:80]))
        design["nets"][tokens[1]] = [(head[i + 1], head[i + 2]) for i in range(0, len(head), 4)]
        for at in range(cut, len(tokens) - 1):
            if tokens[at] == "+" and tokens[at + 1] not in NET_KEYS:
                raise Unparsed("%s: net %s has '+ %s'" % (path, tokens[1], tokens[at + 1]))
    if count != len(found):
        raise Unparsed("%s: NETS %s, %d read" % (path, count, len(found)))
    return design


def pin_box(pin):
    xs, ys = [], []
    for port in pin["ports"]:
        if port["place"] is None:
            continue
        _, px, py, orient = port["place"]
        for _, x0, y0, x1, y1 in port["shapes"]:
            for x, y in ((x0, y0), (x1, y1)):
                dx, dy = ORIENT[orient](x, y)
                xs.append(px + dx)
                ys.append(py + dy)
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


# CLASSES OF CELLS
def is_register(master, masters):
    pins = masters.get(master, {}).get("pins", {})
    return any(p["use"] == "CLOCK" for p in pins.values())


def is_clock_gate(master, masters):
    pins = masters.get(master, {}).get("pins", {})
    return is_register(master, masters) and any(p["direction"] == "OUTPUT" and "CLK" in n for n, p in pins.items())


def is_counted(master, masters):
    kind = masters.get(master, {}).get("class", "")
    return not (kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"))


# Clock cells are the tree's buffers and inverters and the clock gates: every
# instance reached from a clock port through such cells. A register (a cell
# with a clock pin and no clock output) or a macro ends the walk, and the
# walk follows only cells that have a single output, so that logic fed by a
# clock by mistake is not taken for the tree.
def clock_cells(design, masters, clocks):
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    cells = {}
    pending = [design["pins"][c]["net"] for c in clocks if c in design["pins"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or inst not in design["components"]:
                continue
            master = design["components"][inst][0]
            lef = masters.get(master)
            if lef is None:
                raise KeyError("master %s of %s is in no LEF" % (master, inst))
            if lef["pins"].get(pin, {}).get("direction") != "INPUT" or lef["class"].startswith("BLOCK"):
                continue
            outputs = [n for n, p in lef["pins"].items() if p["direction"] == "OUTPUT"]
            if is_register(master, masters) and not is_clock_gate(master, masters):
                continue
            if len(outputs) != 1:
                continue
            cells[inst] = design["components"][inst]
            pending.append(pin_net.get((inst, outputs[0])))
    return cells


# CHECKS
def check_clock(check, start, eco, masters, clocks):
    before = clock_cells(start, masters, clocks)
    after = clock_cells(eco, masters, clocks)
    changed = sorted(n for n in before if after.get(n) != before[n])
    new = sorted(n for n in after if n not in before)
    check.item("clock_cells", before and not changed and not new,
               "%d clock cells in revision A, %d changed or gone, %d new%s" % (
                   len(before), len(changed), len(new), (": " + ", ".join((changed + new)[:3])) if changed or new else ""))


def check_flops(check, start, eco, masters):
    flops = {n: c for n, c in start["components"].items() if is_register(c[0], masters)}
    moved = sorted(n for n, c in flops.items() if n not in eco["components"] or eco["components"][n][1] != c[1])
    check.item("flops", flops and not moved, "%d registers and clock gates, %d moved or gone%s" % (
        len(flops), len(moved), (": " + ", ".join(moved[:3])) if moved else ""))


def check_disturbed(check, start, eco, masters):
    before = {n: c for n, c in start["components"].items() if is_counted(c[0], masters) and c[1] is not None}
    after = {n: c for n, c in eco["components"].items() if is_counted(c[0], masters)}
    added = [n for n in after if n not in start["components"]]
    resized = [n for n, c in before.items() if n in after and after[n][0] != c[0]]
    moved = [n for n, c in before.items() if n in after and after[n][1] != c[1]]
    removed = [n for n in before if n not in after]
    share = 100.0 * (len(added) + len(resized) + len(moved)) / len(before) if before else 100.0
    check.item("disturbed", before and share <= MAX_DISTURBED_PCT,
               "%d added, %d resized, %d moved of %d placed instances: %.2f%% (limit %.0f%%), %d removed" % (
                   len(added), len(resized), len(moved), len(before), share, MAX_DISTURBED_PCT, len(removed)))


def check_other_pins(check, start, eco):
    others = [n for n in start["pins"] if not n.startswith(MOVED_PREFIX)]
    changed = sorted(n for n in others if eco["pins"].get(n) != start["pins"][n])
    extra = sorted(set(eco["pins"]) - set(start["pins"]))
    check.item("pins/other", others and not changed and not extra, "%d pins, %d changed or gone, %d new%s" % (
        len(others), len(changed), len(extra), (": " + ", ".join((changed + extra)[:3])) if changed or extra else ""))


def check_moved_pins(check, start, eco):
    die = eco["die"]
    limit = die[0] + (die[2] - die[0]) / 3.0
    names = sorted(n for n in start["pins"] if n.startswith(MOVED_PREFIX))
    wrong = []
    for name in names:
        pin = eco["pins"].get(name)
        box = pin_box(pin) if pin else None
        layers = set(s[0] for port in pin["ports"] for s in port["shapes"]) if pin else set()
        if box is None or box[1] != die[1] or box[2] >= limit or not layers or not layers <= set(PIN_LAYERS):
            wrong.append(name)
    check.item("pins/hw_edge", names and not wrong,
               "%d %s pins, %d off the south edge west of x = %.3f um or off M1 to M7%s" % (
                   len(names), MOVED_PREFIX, len(wrong), limit / eco["units"], (": " + ", ".join(wrong[:3])) if wrong else ""))

    # Revision A's order ran north to south on the west edge.
    boxes = {n: pin_box(start["pins"][n]) for n in names}
    order = sorted((n for n in names if boxes[n]), key=lambda n: -(boxes[n][1] + boxes[n][3]))
    placed = {n: pin_box(eco["pins"][n]) for n in names if n in eco["pins"]}
    along = sorted((n for n in names if placed.get(n)), key=lambda n: placed[n][0] + placed[n][2])
    first = next((i for i, (a, b) in enumerate(zip(order, along)) if a != b), None)
    check.item("pins/hw_order", names and order == along,
               "west to east as revision A's north to south%s" % (
                   "" if order == along else ", first differs at %s" % (along[first] if first is not None and first < len(along) else "the end")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="revision A's final DEF")
    parser.add_argument("--eco", required=True, help="revision B's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()
    clocks = args.clock or ["clk", "tmr_clk"]
    masters = read_lef(args.lef)
    start = read_def(args.start)
    eco = read_def(args.eco)
    for design, path in ((start, args.start), (eco, args.eco)):
        unknown = sorted(set(c[0] for c in design["components"].values()) - set(masters))
        if unknown:
            raise KeyError("%s uses masters that no LEF has: %s" % (path, ", ".join(unknown[:3])))
    check = Check()
    check_clock(check, start, eco, masters, clocks)
    check_flops(check, start, eco, masters)
    check_disturbed(check, start, eco, masters)
    check_other_pins(check, start, eco)
    check_moved_pins(check, start, eco)
    print("%d passed, %d failed" % (check.passed, check.failed))
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
        print("FAIL check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
