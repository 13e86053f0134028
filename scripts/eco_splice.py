#!/usr/bin/env python3
import argparse
import sys

WIRING_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


class Unparsed(Exception):
    pass


# READERS
def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def read_net_names(path):
    names = []
    for line in open(path):
        name = line.strip()
        if name and name not in names:
            names.append(name)
    if not names:
        raise Unparsed("%s lists no net" % path)
    return names


def section(lines, keyword, path):
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [keyword]:
            start = index
        elif start is not None and words[:2] == ["END", keyword]:
            end = index
            break
    if start is None or end is None:
        raise Unparsed("%s: no %s section" % (path, keyword))
    return start, end


def statements(lines, keyword, path):
    # Each named statement of a section, as the range of its lines. A
    # statement ends on the line whose last word is the semicolon.
    start, end = section(lines, keyword, path)
    found = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unparsed("%s: line %d in %s is no statement: '%s'" % (path, index + 1, keyword,
                                                                        lines[index].strip()[:80]))
        first = index
        while lines[index].split()[-1:] != [";"]:
            index += 1
            if index == end:
                raise Unparsed("%s: %s statement %s has no end" % (path, keyword, words[1]))
        if words[1] in found:
            raise Unparsed("%s: %s %s appears twice" % (path, keyword, words[1]))
        found[words[1]] = (first, index + 1)
        index += 1
    return found


def split_net(lines, path, name):
    # The statement's own lines, its wiring, and what follows the wiring.
    head, wiring, tail = [], [], []
    for line in lines:
        text = line.strip()
        if text.startswith(WIRING_STARTS):
            if wiring:
                raise Unparsed("%s: net %s has wiring in two parts" % (path, name))
            wiring.append(line)
        elif wiring and not tail and text.startswith("NEW "):
            wiring.append(line)
        elif wiring:
            tail.append(line)
        else:
            head.append(line)
    for line in head + tail:
        words = line.split()
        if any(" ".join(words[at:at + 2]) in WIRING_STARTS for at in range(1, len(words))):
            raise Unparsed("%s: net %s has wiring within the line '%s'" % (path, name, line.strip()[:80]))
    return head, wiring, tail


def wiring_key(line, path, name):
    # One path of a net's wiring, without its keyword and end: the same
    # shape is written the same way by both writers.
    words = line.split()
    if words[-1:] == [";"]:
        words = words[:-1]
    if words[:1] == ["NEW"]:
        words = words[1:]
    elif words[:1] == ["+"] and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        words = words[2:]
    if not words or "NEW" in words or "+" in words:
        raise Unparsed("%s: net %s has a wiring line that is not one path: '%s'" % (path, name, line.strip()[:80]))
    return " ".join(words)


def with_keyword(line, keyword):
    # The line with its path under the given keyword, kept as it is when
    # it already has that keyword.
    words = line.split()
    current = words[0] if words[0] == "NEW" else " ".join(words[:2])
    if current == keyword:
        return line
    body = line.lstrip()
    indent = line[:len(line) - len(body)]
    return indent + keyword + body[len(current):]


def merge_wiring(base, routed, patched_path, routed_path, name):
    # The base lines that the routed wiring still holds, in their own
    # order and text, then the routed lines that are new.
    if routed and routed[0].split()[:2] != ["+", "ROUTED"]:
        raise Unparsed("%s: net %s has wiring that is not ROUTED" % (routed_path, name))
    if base and base[0].split()[:2] != ["+", "ROUTED"]:
        raise Unparsed("%s: net %s has wiring that is not ROUTED" % (patched_path, name))
    left = {}
    for line in routed:
        key = wiring_key(line, routed_path, name)
        left[key] = left.get(key, 0) + 1
    kept = []
    for line in base:
        key = wiring_key(line, patched_path, name)
        if left.get(key, 0) > 0:
            left[key] -= 1
            kept.append(line)
    added = []
    for line in routed:
        key = wiring_key(line, routed_path, name)
        if left.get(key, 0) > 0:
            left[key] -= 1
            added.append(line)
    lines = kept + added
    lines = [with_keyword(without_end(line), "+ ROUTED" if index == 0 else "NEW") for index, line in enumerate(lines)]
    return lines, len(kept), len(base) - len(kept), len(added)


def connections(head):
    words = " ".join(line.strip() for line in head).split()
    found = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return sorted(found)


def without_end(line):
    body = line.rstrip("\r\n")
    ending = line[len(body):]
    stripped = body.rstrip()
    if not stripped.endswith(";"):
        return line
    return stripped[:-1].rstrip() + ending


def with_end(line):
    body = line.rstrip("\r\n")
    return body + " ;" + line[len(body):]


def via_names(lines, path):
    try:
        start, end = section(lines, "VIAS", path)
    except Unparsed:
        return set()
    return {line.split()[1] for line in lines[start + 1:end] if line.split()[:1] == ["-"]}


def units(lines, path):
    for line in lines:
        if line.startswith("UNITS "):
            return line.split()
    raise Unparsed("%s: no UNITS line" % path)


# SPLICE
def splice(patched_path, routed_path, names):
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    if units(patched, patched_path) != units(routed, routed_path):
        raise Unparsed("%s and %s have different units" % (patched_path, routed_path))
    patched_nets = statements(patched, "NETS", patched_path)
    routed_nets = statements(routed, "NETS", routed_path)
    patched_vias = via_names(patched, patched_path)
    new_vias = via_names(routed, routed_path) - patched_vias

    replaced = {}
    counts = {"kept": 0, "removed": 0, "added": 0}
    for name in names:
        if name not in patched_nets:
            raise Unparsed("net %s is not in %s" % (name, patched_path))
        if name not in routed_nets:
            raise Unparsed("net %s is not among the routed nets of %s" % (name, routed_path))
        first, last = patched_nets[name]
        head, base, tail = split_net(patched[first:last], patched_path, name)
        first, last = routed_nets[name]
        routed_head, wiring, _ = split_net(routed[first:last], routed_path, name)
        if not wiring:
            raise Unparsed("net %s has no wiring in %s" % (name, routed_path))
        if connections(head) != connections(routed_head):
            raise Unparsed("net %s connects other pins in %s than in %s" % (name, routed_path, patched_path))
        for line in wiring:
            used = new_vias.intersection(line.split())
            if used:
                raise Unparsed("net %s uses via %s, which %s does not define" % (name, sorted(used)[0], patched_path))
        lines, kept, removed, added = merge_wiring(base, wiring, patched_path, routed_path, name)
        counts["kept"] += kept
        counts["removed"] += removed
        counts["added"] += added

        # The statement's semicolon moves to its new last line.
        body = [without_end(line) for line in head] + lines + [without_end(line) for line in tail]
        body[-1] = with_end(body[-1])
        replaced[patched_nets[name][0]] = (patched_nets[name][1], body)

    out = []
    index = 0
    while index < len(patched):
        if index in replaced:
            last, body = replaced[index]
            out.extend(body)
            index = last
        else:
            out.append(patched[index])
            index += 1
    return out, counts


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of the listed nets into the patched DEF, "
                                     "keeping the base lines that it still holds.")
    parser.add_argument("patched", help="patched DEF")
    parser.add_argument("routed", help="DEF written by the routing session")
    parser.add_argument("nets", help="file of the changed net names, one a line")
    parser.add_argument("-o", "--output", required=True, help="final DEF")
    args = parser.parse_args()
    try:
        names = read_net_names(args.nets)
        out, counts = splice(args.patched, args.routed, names)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        print("eco_splice: %s" % error, file=sys.stderr)
        return 1
    with open(args.output, "w", newline="") as handle:
        handle.writelines(out)
    print("eco_splice: %d nets written to %s: %d base wiring lines kept, %d taken off, %d added from %s"
          % (len(names), args.output, counts["kept"], counts["removed"], counts["added"], args.routed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
