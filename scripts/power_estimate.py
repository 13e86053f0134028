#!/usr/bin/env python3
"""Estimates a configuration's power on its final layout.

The bench's workload run is simulated on the final netlist, and the block's
nets are dumped over the run's measured window (power_window.sv). The
window's doorbell and WQE counts must equal the figures that the bench prints
for it, so that the activity is that of the window the specification's
figures come from. The layout session (flow/power.tcl) then reads the dump
with the final layout and its extraction at the typical corner. Each macro
then adds the specification's assumed power to its view's, as the
specification's limits count it.

Writes, in --out: instances.tsv (instance, cell, internal_w, switching_w,
leakage_w, total_w from the Liberty views; the macros without their assumed
power, which the static drop analysis adds) and summary.txt. Prints one PASS
or FAIL line.

Usage: power_estimate.py --design JSON --netlist V --models DIR --macros V...
  --out DIR --simulate CMD --layout CMD --db ODB --spef SPEF
  --macro-mw "NAME MW NAME MW ..." [--min-annotated PCT] [--timeout S]
  power_estimate.py --check-log LOG   (the window checks alone, on a log)
  power_estimate.py --check-annotation TXT --min-annotated PCT
"""
import argparse
import json
import os
import re
import subprocess
import sys

from scan_shift import write_models
from simulation import run_simulation

HERE = os.path.dirname(os.path.abspath(__file__))
WINDOW_MODULE = os.path.join(HERE, "power_window.sv")
WINDOW_CYCLES = 2500
SCOPE = "qps_tb/dut"
FIGURES = ("doorbells_per_cycle", "wqes_per_cycle")


class Failure(Exception):
    pass


# SIMULATION LOG
# The bench prints each figure once, with four decimals, and the window
# module prints its bounds and counts. A count must give the figure when
# divided by the window's cycles and rounded as the bench rounds.
def check_log(text):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    for name in FIGURES:
        if name not in figures:
            raise Failure("the simulation printed no FIGURE %s" % name)
    begin = re.findall(r"^POWER_WINDOW begin_ns (\S+)$", text, re.M)
    end = re.findall(r"^POWER_WINDOW end_ns (\S+) cycles (\d+) doorbells (\d+) wqes (\d+)$", text, re.M)
    if len(begin) != 1 or len(end) != 1:
        raise Failure("the simulation printed %d window starts and %d window ends, not one of each" %
                      (len(begin), len(end)))
    begin_ns = float(begin[0])
    end_ns, cycles, doorbells, wqes = end[0]
    end_ns, cycles = float(end_ns), int(cycles)
    if cycles != WINDOW_CYCLES or not end_ns > begin_ns:
        raise Failure("the window runs %d cycles from %.3f to %.3f ns" % (cycles, begin_ns, end_ns))
    for name, count in zip(FIGURES, (int(doorbells), int(wqes))):
        window = "%.4f" % (count / cycles)
        if window != "%.4f" % float(figures[name]):
            raise Failure("the window counts %d for %s (%s a cycle), the bench prints %s: the dump is not the "
                          "measured window" % (count, name, window, figures[name]))
    return begin_ns, end_ns, {name: figures[name] for name in FIGURES}


# ANNOTATION
# Pins that the dump names, against all pins. Pins with no activity of their
# own take the propagated activity, which is an estimate.
def check_annotation(text, min_pct):
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit() and not words[0].isdigit():
            counts[words[0].rstrip(":").lower()] = int(words[1])
    if "vcd" not in counts or "unannotated" not in counts:
        raise Failure("the annotation report has no vcd and unannotated counts: %s" % text.strip()[:300])
    total = sum(counts.values())
    pct = 100.0 * counts["vcd"] / total if total else 0.0
    if pct < min_pct:
        raise Failure("the dump annotates %.1f%% of %d pins, under %.1f%%" % (pct, total, min_pct))
    return pct, total


def dump_timescale_ps(path):
    with open(path) as dump:
        header = dump.read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise Failure("%s has no timescale in its header" % path)
    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * unit


def read_files(design):
    with open(design) as handle:
        bench = json.load(handle)["bench"]
    return bench["files"]


def estimate(args):
    os.makedirs(args.out, exist_ok=True)
    model_dir = os.path.join(args.out, "models")
    os.makedirs(model_dir, exist_ok=True)
    try:
        models = write_models(args.models, model_dir)
    except SystemExit:
        raise Failure("the cell models could not be written from %s" % args.models)
    for path in [args.netlist, args.db, args.spef] + args.macros:
        if not os.path.isfile(path):
            raise Failure("no file %s" % path)
    files = models + [os.path.abspath(path) for path in args.macros + [args.netlist] + read_files(args.design)]
    files.append(WINDOW_MODULE)
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    vcd = os.path.abspath(os.path.join(args.out, "window.vcd"))
    if os.path.exists(vcd):
        os.remove(vcd)
    command = "%s +test=workload +power_vcd=%s" % (args.simulate, vcd)
    status, text = run_simulation(command, os.path.join(args.out, "simulation.log"), args.timeout)
    if status is None:
        raise Failure("the simulation ran out of its %d s" % args.timeout)
    if status != 0:
        raise Failure("the simulation ended with status %d (simulation.log)" % status)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL\b", text, re.M):
        raise Failure("the bench's workload run did not pass on the netlist (simulation.log)")
    begin_ns, end_ns, figures = check_log(text)
    if not os.path.isfile(vcd):
        raise Failure("the simulation wrote no dump %s" % vcd)
    step_ps = dump_timescale_ps(vcd)
    begin = int(round(begin_ns * 1e3 / step_ps))
    end = int(round(end_ns * 1e3 / step_ps))

    env = dict(os.environ, START_DB=args.db, POWER_SPEF=args.spef, POWER_VCD=vcd, POWER_SCOPE=SCOPE,
               POWER_BEGIN=str(begin), POWER_END=str(end), POWER_DIR=args.out)
    log_path = os.path.join(args.out, "power.log")
    with open(log_path, "w") as log:
        status = subprocess.call("%s flow/power.tcl" % args.layout, shell=True, env=env, stdout=log,
                                 stderr=subprocess.STDOUT)
    if status != 0:
        raise Failure("the power session ended with status %d (power.log)" % status)
    if subprocess.call(["scripts/check_log.sh", log_path]) != 0:
        raise Failure("the power session's log holds an error (power.log)")
    annotated_pct, pins = check_annotation(open(os.path.join(args.out, "annotation.txt")).read(),
                                           args.min_annotated)

    macro_mw = {}
    words = args.macro_mw.split()
    if len(words) % 2:
        raise Failure("--macro-mw takes pairs of a macro and its power")
    for name, value in zip(words[::2], words[1::2]):
        macro_mw[name] = float(value)
    rows = read_instances(os.path.join(args.out, "instances.json"), os.path.join(args.out, "masters.tsv"))
    # Power from the Liberty views: standard cells, and the macros' own views.
    cell_w = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    macro_view_w = 0.0
    macros = {}
    with open(os.path.join(args.out, "instances.tsv.part"), "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, kind, internal, switching, leakage, total in rows:
            table.write("%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\n" % (name, cell, internal, switching, leakage, total))
            if kind.startswith("BLOCK"):
                if cell not in macro_mw:
                    raise Failure("the macro %s (%s) has no assumed power in --macro-mw" % (name, cell))
                macros[cell] = macros.get(cell, 0) + 1
                macro_view_w += total
                continue
            for key, value in zip(("internal", "switching", "leakage", "total"),
                                  (internal, switching, leakage, total)):
                cell_w[key] += value
    os.replace(os.path.join(args.out, "instances.tsv.part"), os.path.join(args.out, "instances.tsv"))
    if not macros:
        raise Failure("the layout holds no macro")
    assumed_mw = sum(macro_mw[cell] * count for cell, count in macros.items())
    total_mw = cell_w["total"] * 1e3 + macro_view_w * 1e3 + assumed_mw

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("window_ns %.3f %.3f\n" % (begin_ns, end_ns))
        for name, value in figures.items():
            summary.write("bench_%s %s\n" % (name, value))
        summary.write("annotated_pins_pct %.1f of %d\n" % (annotated_pct, pins))
        for key in ("internal", "switching", "leakage", "total"):
            summary.write("cells_%s_mw %.3f\n" % (key, cell_w[key] * 1e3))
        summary.write("macros_views_mw %.3f\n" % (macro_view_w * 1e3))
        for cell in sorted(macros):
            summary.write("macro %s %d x %.1f mW\n" % (cell, macros[cell], macro_mw[cell]))
        summary.write("macros_assumed_mw %.3f\n" % assumed_mw)
        summary.write("total_mw %.3f\n" % total_mw)
    return ("%.2f mW at the typical corner over the workload window: standard cells %.2f mW (leakage %.3f mW), "
            "macros' views %.2f mW, macros' assumed power %.1f mW; the dump annotates %.1f%% of %d pins" %
            (total_mw, cell_w["total"] * 1e3, cell_w["leakage"] * 1e3, macro_view_w * 1e3, assumed_mw,
             annotated_pct, pins))


# The instance report names each instance as the database does, and the
# database's table gives its cell. Every instance must be in both.
def read_instances(path, masters_path):
    masters = {}
    with open(masters_path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise Failure("%s: cannot read the line '%s'" % (masters_path, line.strip()))
            masters[words[0]] = (words[1], words[2])
    with open(path) as handle:
        data = json.load(handle)
    if not isinstance(data, list):
        raise Failure("%s is not a list of instances" % path)
    rows = []
    for item in data:
        try:
            name = item["name"]
            cell, kind = masters.pop(name)
            rows.append((name, cell, kind, float(item["internal"]), float(item["switching"]),
                         float(item["leakage"]), float(item["total"])))
        except (KeyError, TypeError, ValueError):
            raise Failure("%s: cannot read the entry %s, or the database has no such instance" %
                          (path, str(item)[:200]))
    if not rows:
        raise Failure("%s lists no instance" % path)
    # Physical cells (fill, taps) draw no power and may stay out of the report.
    left = [name for name, (cell, kind) in masters.items() if not re.match(r"(FILLER|TAP|DECAP)", cell)]
    if left:
        raise Failure("%d instances of the database have no power in %s, among them %s" %
                      (len(left), path, left[0]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-log")
    parser.add_argument("--check-annotation")
    parser.add_argument("--design")
    parser.add_argument("--netlist")
    parser.add_argument("--models")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--simulate")
    parser.add_argument("--layout")
    parser.add_argument("--db")
    parser.add_argument("--spef")
    parser.add_argument("--macro-mw", default="")
    parser.add_argument("--min-annotated", type=float, default=90.0)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        if args.check_log:
            begin_ns, end_ns, figures = check_log(open(args.check_log).read())
            message = "window %.3f to %.3f ns matches the bench's figures" % (begin_ns, end_ns)
        elif args.check_annotation:
            pct, pins = check_annotation(open(args.check_annotation).read(), args.min_annotated)
            message = "the dump annotates %.1f%% of %d pins" % (pct, pins)
        else:
            message = estimate(args)
    except (Failure, OSError, ValueError) as error:
        print("FAIL power-estimate: %s" % error)
        sys.exit(1)
    print("PASS power-estimate: %s" % message)


if __name__ == "__main__":
    main()
