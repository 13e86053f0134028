#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
            "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES"}
COMPARED = ("COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "FILLS", "SCANCHAINS",
            "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES")


class Unparsed(Exception):
    pass


# READERS
def read_lef(paths):
    # Routing and cut layers bottom up, and the layers of each LEF via.
    order, kinds, vias = [], {}, {}
    for path in paths:
        layer = via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                if layer not in kinds:
                    order.append(layer)
                    kinds[layer] = None
            elif words[0] == "TYPE" and layer is not None and kinds[layer] is None:
                kinds[layer] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    layers = [name for name in order if kinds[name] in ("ROUTING", "CUT")]
    routing = {name for name in order if kinds[name] == "ROUTING"}
    return layers, routing, vias


def read_def(path):
    # Statements outside sections as a list, and each section's named
    # statements as text with single spaces, split only where they differ.
    header = []
    sections = {}
    with open(path) as handle:
        lines = iter(handle.read().split("\n"))
    pending = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in SECTIONS and not pending:
            keyword = words[0]
            found = {}
            current = []
            for line in lines:
                words = line.split()
                if words[:2] == ["END", keyword]:
                    break
                if not words:
                    continue
                if not current and (words[0] != "-" or len(words) < 2):
                    raise Unparsed("%s: '%s' in %s is no statement" % (path, line.strip()[:60], keyword))
                current.append(" ".join(words))
                if words[-1] == ";":
                    text = " ".join(current)
                    name = text.split(None, 2)[1]
                    if name in found:
                        raise Unparsed("%s: %s %s appears twice" % (path, keyword, name))
                    found[name] = text
                    current = []
            else:
                raise Unparsed("%s: %s has no END" % (path, keyword))
            if current:
                raise Unparsed("%s: %s ends inside a statement" % (path, keyword))
            sections[keyword] = found
        elif words[:2] == ["END", "DESIGN"]:
            break
        else:
            pending.extend(words)
            if pending[-1] == ";":
                header.append(" ".join(pending))
                pending = []
    if pending:
        raise Unparsed("%s: '%s' has no end" % (path, " ".join(pending)[:60]))
    if "NETS" not in sections:
        raise Unparsed("%s: no NETS section" % path)
    return {"header": header, "sections": sections}


def def_vias(design, path):
    found = {}
    for name, text in design["sections"].get("VIAS", {}).items():
        words = text.split()
        layers = []
        for at in range(len(words) - 1):
            if words[at] != "+":
                continue
            if words[at + 1] == "LAYERS":
                layers = words[at + 2:at + 5]
                break
            if words[at + 1] in ("RECT", "POLYGON") and words[at + 2] not in layers:
                layers.append(words[at + 2])
        if not layers:
            raise Unparsed("%s: via %s has no layers" % (path, name))
        found[name] = layers
    return found


# WIRING
class Wiring:
    def __init__(self, vias, routing):
        self.vias = vias
        self.routing = routing

    def point(self, words, at, last):
        end = words.index(")", at)
        values = words[at + 1:end]
        if words[at] != "(" or len(values) not in (2, 3):
            raise Unparsed("a point '%s'" % " ".join(words[at:end + 1]))
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y) + tuple(values[2:]), end + 1

    def path(self, net, words, at, special):
        # One routed path: its layer, width and shape, then points, patches
        # and vias up to the next NEW or '+'. A via moves the path to its
        # other metal.
        shapes = []
        layer = words[at]
        at += 1
        width = None
        if special:
            width = words[at]
            at += 1
        style = []
        while words[at] in ("+", "TAPER", "TAPERRULE", "STYLE"):
            if words[at] == "TAPER":
                style.append("TAPER")
                at += 1
                continue
            if words[at] == "+" and words[at + 1] not in ("SHAPE", "STYLE"):
                break
            step = 3 if words[at] == "+" else 2
            style.extend(words[at:at + step])
            at += step
        style = tuple(style)
        last = None
        mask = None
        while at < len(words) and words[at] not in ("NEW", "+", ";"):
            word = words[at]
            if word == "(":
                here, at = self.point(words, at, last or (0, 0))
                if last is not None:
                    shapes.append((layer, (net, "wire", layer, width, style, mask, last, here)))
                last = here
                mask = None
            elif word == "MASK":
                mask = words[at + 1]
                at += 2
            elif word == "RECT":
                box = words[at + 1:at + 7]
                if last is None or len(box) != 6 or box[0] != "(" or box[5] != ")":
                    raise Unparsed("net %s has a patch without a place" % net)
                shapes.append((layer, (net, "rect", layer, mask, last, tuple(box[1:5]))))
                mask = None
                at += 7
            elif word == "VIRTUAL":
                last, at = self.point(words, at + 1, last or (0, 0))
            elif word == "DO":
                if not shapes or shapes[-1][1][1] != "via":
                    raise Unparsed("net %s has DO without a via" % net)
                repeat = tuple(words[at:at + 8])
                via = shapes[-1][1]
                shapes = [entry for entry in shapes if entry[1] is not via]
                for via_layer in self.vias[via[2]]:
                    shapes.append((via_layer, via + (repeat,)))
                at += 8
            elif word in self.vias:
                if last is None:
                    raise Unparsed("net %s has via %s without a place" % (net, word))
                orient = words[at + 1] if at + 1 < len(words) and words[at + 1] in ORIENTS else None
                via = (net, "via", word, orient, mask, last)
                for via_layer in self.vias[word]:
                    shapes.append((via_layer, via))
                metals = [name for name in self.vias[word] if name in self.routing]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                mask = None
                at += 2 if orient else 1
            else:
                raise Unparsed("net %s has '%s' in its wiring" % (net, word))
        return shapes, at

    def net(self, text, special):
        # Connections and settings, and the shapes of every layer.
        words = text.split()
        net = words[1]
        rest = []
        shapes = []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "+" and words[at + 1] in WIRING_KEYS:
                found, at = self.path(net, words, at + 2, special)
                shapes += found
                while at < len(words) and words[at] == "NEW":
                    found, at = self.path(net, words, at + 1, special)
                    shapes += found
            elif special and word == "+" and words[at + 1] in ("RECT", "POLYGON", "VIA"):
                end = at + 2
                while words[end] not in ("+", ";"):
                    end += 1
                body = tuple(words[at + 2:end])
                if words[at + 1] == "VIA":
                    if body[0] not in self.vias:
                        raise Unparsed("special net %s has an unknown via %s" % (net, body[0]))
                    for via_layer in self.vias[body[0]]:
                        shapes.append((via_layer, (net, "via", body)))
                else:
                    shapes.append((body[0], (net, words[at + 1], body)))
                at = end
            elif special and word == "+" and words[at + 1] == "SHIELD":
                raise Unparsed("special net %s has shield wiring" % net)
            else:
                rest.append(word)
                at += 1
        connections = []
        at = 0
        while at < len(rest) and rest[at] == "(":
            end = rest.index(")", at)
            connections.append(tuple(rest[at + 1:end]))
            at = end + 1
        return (tuple(sorted(connections)), tuple(rest[at:])), Counter(shapes)


# COMPARISON
def compare_nets(base, final, keyword, readers, paths):
    before_nets = base["sections"].get(keyword, {})
    after_nets = final["sections"].get(keyword, {})
    special = keyword == "SPECIALNETS"
    differing = {}
    removed = Counter()
    added = Counter()
    for name in set(before_nets) | set(after_nets):
        before = before_nets.get(name)
        after = after_nets.get(name)
        if before == after:
            continue
        views = []
        for text, reader, path in ((before, readers[0], paths[0]), (after, readers[1], paths[1])):
            try:
                views.append(reader.net(text, special) if text else (None, Counter()))
            except (Unparsed, ValueError, IndexError, KeyError) as error:
                raise Unparsed("%s: %s" % (path, error))
        if views[0] == views[1]:
            continue
        gone = views[0][1] - views[1][1]
        new = views[1][1] - views[0][1]
        differing[name] = (sum(views[0][1].values()), sum(gone.values()), sum(new.values()))
        removed.update(gone)
        added.update(new)
    return differing, removed, added


def by_layer(removed, added):
    table = {}
    for counter, column in ((removed, 0), (added, 1)):
        for (layer, shape), count in counter.items():
            row = table.setdefault(layer, [0, 0, set()])
            row[column] += count
            row[2].add(shape[0])
    return table


def group_view(text):
    # A group's members are a set, in whatever order a writer puts them.
    words = text.split()
    cut = words.index("+") if "+" in words else len(words) - 1
    return frozenset(words[2:cut]), tuple(words[cut:])


def main():
    parser = argparse.ArgumentParser(description="Shapes by layer that differ between a base DEF and its ECO.")
    parser.add_argument("base", help="base DEF")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--nets", required=True, help="file of the changed net names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers and vias")
    parser.add_argument("--top-layer", required=True, help="highest routing layer the change may draw on")
    args = parser.parse_args()

    try:
        layers, routing, lef_vias = read_lef(args.lef)
        if args.top_layer not in routing:
            raise Unparsed("%s is no routing layer of %s" % (args.top_layer, " ".join(args.lef)))
        first = next(name for name in layers if name in routing)
        free = set(layers[layers.index(first):layers.index(args.top_layer) + 1])
        listed = {line.strip() for line in open(args.nets) if line.strip()}
        if not listed:
            raise Unparsed("%s lists no net" % args.nets)
        base = read_def(args.base)
        final = read_def(args.final)
        readers = (Wiring(dict(lef_vias, **def_vias(base, args.base)), routing),
                   Wiring(dict(lef_vias, **def_vias(final, args.final)), routing))
        paths = (args.base, args.final)
        nets, net_removed, net_added = compare_nets(base, final, "NETS", readers, paths)
        specials, special_removed, special_added = compare_nets(base, final, "SPECIALNETS", readers, paths)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        print("FAIL unparsed         %s" % error)
        return 1

    # SHAPES BY LAYER
    net_table = by_layer(net_removed, net_added)
    special_table = by_layer(special_removed, special_added)
    print("%-6s %8s %8s %6s %10s %10s" % ("layer", "removed", "added", "nets", "special -", "special +"))
    for layer in layers + sorted((set(net_table) | set(special_table)) - set(layers)):
        net_row = net_table.get(layer, [0, 0, set()])
        special_row = special_table.get(layer, [0, 0, set()])
        print("%-6s %8d %8d %6d %10d %10d" % (layer, net_row[0], net_row[1], len(net_row[2]), special_row[0],
                                            special_row[1]))

    # LISTED NETS
    # Each listed net that differs, by what became of its base shapes.
    kinds = Counter()
    for name in sorted(set(nets) & listed):
        base_count, gone, new = nets[name]
        if base_count == 0:
            kinds["new"] += 1
        elif gone == 0:
            kinds["kept and extended" if new else "kept"] += 1
        elif gone < base_count:
            kinds["kept in part and extended" if new else "trimmed"] += 1
        else:
            kinds["routed again" if new else "without wiring"] += 1
    print("listed nets that differ: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))

    # CHECKS
    failed = 0

    def item(name, ok, detail):
        nonlocal failed
        failed += not ok
        print("%s %-17s %s" % ("PASS" if ok else "FAIL", name, detail))

    changed = set(net_table) | set(special_table)
    held = [layer for layer in layers + sorted(changed - set(layers)) if layer in changed and layer not in free]
    item("held layers", not held, "shapes differ on %s" % " ".join(held) if held
         else "no shape differs above %s" % args.top_layer)
    others = sorted(set(nets) - listed)
    item("other nets", not others, "%d unlisted nets differ: %s" % (len(others), " ".join(others[:10])) if others
         else "%d of the %d listed nets differ, no other" % (len(set(nets) & listed), len(listed)))
    item("special nets", not specials, "%d differ: %s" % (len(specials), " ".join(sorted(specials)[:10])) if specials
         else "%d the same" % len(base["sections"].get("SPECIALNETS", {})))
    for keyword in COMPARED:
        before = base["sections"].get(keyword, {})
        after = final["sections"].get(keyword, {})
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if before or after:
            item(keyword.lower(), not differ, "%d differ: %s" % (len(differ), " ".join(differ[:10])) if differ
                 else "%d the same" % len(before))
    before = {name: group_view(text) for name, text in base["sections"].get("GROUPS", {}).items()}
    after = {name: group_view(text) for name, text in final["sections"].get("GROUPS", {}).items()}
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    item("groups", not differ, "%d differ: %s" % (len(differ), " ".join(differ)) if differ
         else "%d with the same members" % len(before))
    differ = sorted(set(base["header"]) ^ set(final["header"]))
    item("outline", not differ, "differs at '%s'" % differ[0][:60] if differ
         else "die, rows, tracks and grid the same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
