#!/usr/bin/env python3
# Usage: port_hold.py --out TXT LIB...
import argparse
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
IDEAL = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
GROUP_SPREAD = 1.0


class Unreadable(Exception):
    pass


# LIBERTY
# Each group becomes (type, arguments, attributes, groups). Complex
# attributes keep their argument lists.
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    index = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body():
        nonlocal index
        attributes = {}
        groups = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                attributes[name] = unquote(tokens[index + 2])
                index += 3
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                arguments = [unquote(token) for token in tokens[index + 2:end] if token != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    inner_attributes, inner_groups = body()
                    if index >= len(tokens):
                        raise Unreadable("group %s(%s) is not closed" % (name, ", ".join(arguments)))
                    index += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes[name] = arguments
            else:
                raise Unreadable("unparsed '%s %s'" % (name, tokens[index + 1]))
            while index < len(tokens) and tokens[index] == ";":
                index += 1
        return attributes, groups

    try:
        _, groups = body()
    except (IndexError, ValueError):
        raise Unreadable("the file ends early")
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1 or index != len(tokens):
        raise Unreadable("%d library groups, or text after the library" % len(libraries))
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


# The constraint at ideal edges, interpolated or extrapolated linearly from
# the two nearest rows of each index, as a timer reads the table.
def at_ideal_edges(table, templates):
    name, arguments, attributes, _ = table
    values = numbers(attributes.get("values", []))
    if not arguments or arguments[0] == "scalar":
        if len(values) != 1:
            raise Unreadable("a scalar %s holds %d values" % (name, len(values)))
        return values[0]
    template = templates.get(arguments[0])
    if template is None:
        raise Unreadable("%s names no template %s" % (name, arguments[0]))
    axes = []
    for number in ("1", "2", "3"):
        variable = template.get("variable_" + number)
        if variable is None:
            break
        if variable not in IDEAL:
            raise Unreadable("%s varies with %s" % (name, variable))
        index = numbers(attributes.get("index_" + number, template.get("index_" + number, [])))
        if not index:
            raise Unreadable("%s has no index_%s" % (name, number))
        axes.append((index, IDEAL[variable]))
    size = 1
    for index, _ in axes:
        size *= len(index)
    if not axes or len(values) != size:
        raise Unreadable("%s holds %d values for indices of %d" % (name, len(values), size))

    def lookup(values, axes):
        if not axes:
            return values[0]
        (index, point), rest = axes[0], axes[1:]
        stride = len(values) // len(index)
        rows = [lookup(values[row * stride:(row + 1) * stride], rest) for row in range(len(index))]
        if len(index) == 1:
            return rows[0]
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= point) - 1))
        x0, x1 = index[low], index[low + 1]
        return rows[low] + (rows[low + 1] - rows[low]) * (point - x0) / (x1 - x0)

    return lookup(values, axes)


# {(port, clock): requirement in ps} of one library
def hold_requirements(path):
    _, arguments, attributes, groups = read_liberty(path)
    scale = TIME_UNITS.get(attributes.get("time_unit", "1ns").replace(" ", ""))
    if scale is None:
        raise Unreadable("time unit %s" % attributes.get("time_unit"))
    templates = {group[1][0]: group[2] for group in groups if group[0].endswith("_template") and group[1]}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable("%d cells" % len(cells))

    pins = []

    def collect(groups, bus, direction):
        for kind, names, attributes, inner in groups:
            if kind in ("bus", "bundle"):
                collect(inner, names[0], attributes.get("direction", direction))
            elif kind == "pin":
                for name in names:
                    if bus and re.match(r"^\d+$", name):
                        name = "%s[%s]" % (bus, name)
                    pins.append((name, attributes.get("direction", direction), inner))

    collect(cells[0][3], None, None)
    found = {}
    for name, direction, inner in pins:
        for kind, _, timing, tables in inner:
            check = timing.get("timing_type", "")
            if kind != "timing" or not check.startswith("hold_"):
                continue
            if direction not in ("input", "inout"):
                raise Unreadable("hold arc on %s pin %s" % (direction, name))
            clock = timing.get("related_pin", "")
            if check == "hold_falling":
                clock += " (fall)"
            elif check != "hold_rising":
                raise Unreadable("pin %s has a %s arc" % (name, check))
            constraints = [table for table in tables if table[0] in ("rise_constraint", "fall_constraint")]
            if not clock or not constraints:
                raise Unreadable("the hold arc of %s has no related pin or no constraint" % name)
            worst = max(at_ideal_edges(table, templates) for table in constraints) * scale
            found[(name, clock)] = max(worst, found.get((name, clock), worst))
    return arguments[0], found


# GROUPS
# Neighbouring bits of a bus form one row while they stay within the spread
# at every corner, and the row gives the group's worst bit.
def split_name(port):
    bit = re.match(r"^(.*)\[(\d+)\]$", port)
    return (bit.group(1), int(bit.group(2))) if bit else (port, None)


def rows_of(requirements, corners):
    keys = sorted(set().union(*requirements.values()), key=lambda key: (split_name(key[0]), key[1]))
    bits = {}
    for port, clock in keys:
        base, index = split_name(port)
        bits.setdefault((base, clock), []).append(index)
    rows = []
    for (base, clock), indices in sorted(bits.items()):
        ports = ["%s[%d]" % (base, index) if index is not None else base for index in indices]
        start = 0
        while start < len(ports):
            end = start + 1
            while end < len(ports) and indices[end] == indices[end - 1] + 1:
                columns = [[requirements[corner][(port, clock)] for port in ports[start:end + 1]] for corner in corners]
                if any(max(column) - min(column) > GROUP_SPREAD for column in columns):
                    break
                end += 1
            if indices[start] is None or end - start == len(ports) > 1:
                label = base
            elif end - start == 1:
                label = ports[start]
            else:
                label = "%s[%d:%d]" % (base, indices[end - 1], indices[start])
            worst = [max(requirements[corner][(port, clock)] for port in ports[start:end]) for corner in corners]
            rows.append((label, clock, worst))
            start = end
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    requirements = {}
    corners = []
    for lib in args.libs:
        try:
            if not os.path.isfile(lib):
                raise Unreadable("no such file")
            library, found = hold_requirements(lib)
        except (Unreadable, ValueError, ZeroDivisionError) as error:
            print("FAIL port_hold: cannot read %s: %s" % (lib, error))
            sys.exit(1)
        corner = library.rsplit("_", 1)[-1]
        if corner in requirements:
            print("FAIL port_hold: two libraries of corner %s" % corner)
            sys.exit(1)
        corners.append(corner)
        requirements[corner] = found

    empty = [corner for corner in corners if not requirements[corner]]
    if empty:
        print("FAIL port_hold: no hold arcs in the %s libraries" % ", ".join(empty))
        sys.exit(1)
    arcs = set().union(*requirements.values())
    partial = sorted("%s at %s" % (port, corner) for corner in corners for port, _ in arcs - set(requirements[corner]))
    if partial:
        print("FAIL port_hold: %d hold arcs are missing at some corners: %s" % (len(partial), ", ".join(partial[:3])))
        sys.exit(1)

    rows = rows_of(requirements, corners)
    width = max(len(label) for label, _, _ in rows) + 2
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/port_hold.py from %s\n" % " ".join(os.path.basename(lib) for lib in args.libs))
        handle.write("# Least input delay in ps after the rising edge at the clock pin that keeps the block's hold, with\n"
                     "# ideal edges at both pins and no clock uncertainty. Neighbouring bits that agree within %.0f ps share\n"
                     "# a row, which gives the worst of them.\n" % GROUP_SPREAD)
        handle.write("%-*s %-10s" % (width, "port", "clock") + "".join("%9s" % corner for corner in corners) + "\n")
        for label, clock, worst in rows:
            handle.write("%-*s %-10s" % (width, label, clock) + "".join("%9.1f" % value for value in worst) + "\n")

    summary = []
    for index, corner in enumerate(corners):
        label, clock, worst = max(rows, key=lambda row: row[2][index])
        summary.append("%s %.1f ps (%s)" % (corner, worst[index], label))
    print("PASS port_hold: %d inputs with hold arcs in %d rows, worst %s"
          % (len({port for port, _ in arcs}), len(rows), ", ".join(summary)))


main()
