#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import subprocess
import sys
import tempfile

# Each corner and mode is timed in a separate session, so that no corner's
# cells or mode's constraints carry over into another.
SESSION = """\
read_lef {tech_lef}
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]

set out [open {out} w]

# Only drivers of loaded nets must have parasitics, because the extraction
# leaves out unused macro outputs and adder carries.
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set listed 0
set bare {{}}
foreach line [split $annotation "\n"] {{
  if {{[regexp {{^Found (\\d+) }} $line -> count]}} {{
    incr listed $count
    continue
  }}
  set name [string trim $line]
  if {{$name eq ""}} continue
  set driver [get_pins -quiet $name]
  if {{[llength $driver]}} {{ set net [get_nets -of_objects $driver] }} else {{ set net [get_nets $name] }}
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \\
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {{[llength $loads]}} {{ lappend bare $name }}
}}
puts $out "drivers $listed [llength $bare] [lindex $bare 0]"
foreach end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {{
  set start [[$end path] start_path]
  puts $out "worst [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [get_full_name [$start pin]]"
}}
foreach end [find_timing_paths -path_delay min -group_path_count {limit} -endpoint_path_count 1 -slack_max {bar}] {{
  puts $out "under [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]"
}}
puts $out end
close $out
"""

# At most this many endpoints under the bar are listed by a session.
PATH_LIMIT = 1000000


class Check:
    def __init__(self, pending):
        self.failed = []
        self.passed = 0
        self.opened = 0
        self.pending = pending

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
            print("PASS %-14s %s" % (name, detail))
        elif any(fnmatch.fnmatch(name, key) for key in self.pending):
            self.opened += 1
            print("OPEN %-14s %s" % (name, detail))
        else:
            self.failed.append(name)
            print("FAIL %-14s %s" % (name, detail))


class Broken(Exception):
    pass


def run_session(args, corner, mode, spef, libs, sdc, bar, folder):
    name = "%s_%s" % (corner, mode)
    out = os.path.join(folder, name + ".txt")
    script = os.path.join(folder, name + ".tcl")
    log = os.path.join(folder, name + ".log")
    if os.path.exists(out):
        os.remove(out)
    with open(script, "w") as handle:
        handle.write(SESSION.format(
            tech_lef=args.lef[0], lefs=" ".join(args.lef[1:]), libs=" ".join(libs), netlist=args.netlist,
            top=args.top, spef=spef, sdc=sdc, out=out, limit=PATH_LIMIT, bar=bar))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Broken("timing session ran past %d s, see %s" % (args.timeout, log))
    if status != 0 or not os.path.exists(out):
        raise Broken("timing session failed (exit %d), see %s" % (status, log))
    return read_report(out)


def read_report(path):
    worst, under, drivers, ended = [], {}, None, False
    for line in open(path):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if words[0] == "drivers" and len(words) in (3, 4):
                drivers = (int(words[1]), int(words[2]), words[3] if len(words) == 4 else "")
            elif words[0] == "worst" and len(words) == 4:
                worst.append((float(words[1]), words[2], words[3]))
            elif words[0] == "under" and len(words) == 3:
                under[words[2]] = min(float(words[1]), under.get(words[2], float("inf")))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Broken("unparsed line in %s: %s" % (path, line.strip()))
    if not ended or drivers is None:
        raise Broken("%s stops early" % path)
    if drivers[1]:
        raise Broken("%d drivers of loaded nets have no parasitics in the SPEF (%s first), see %s"
                     % (drivers[1], drivers[2], path))
    if not worst:
        raise Broken("no hold check is timed in %s" % path)
    return min(worst), under


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="qps")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "LIBS"),
                        help="corner name, its SPEF and its Liberty files separated by spaces")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "FILE"))
    parser.add_argument("--min-slack", type=float, default=6.0, help="hold margin in ps at the margin corners")
    parser.add_argument("--margin-corner", nargs="+", default=["ff"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    pending = []
    if os.path.exists(args.pending):
        for line in open(args.pending):
            words = line.split(None, 1)
            if words and words[0].startswith("hold/"):
                pending.append(words[0][len("hold/"):])
    check = Check(pending)
    for corner in args.margin_corner:
        if corner not in [name for name, _, _ in args.corner]:
            raise Broken("margin corner %s is not among the corners" % corner)
    inputs = [args.netlist] + args.lef + [file for _, file in args.sdc]
    for _, spef, libs in args.corner:
        inputs += [spef] + libs.split()
    for path in inputs:
        if not os.path.exists(path):
            raise Broken("missing input %s" % path)
    folder = args.work or tempfile.mkdtemp(prefix="hold_")
    os.makedirs(folder, exist_ok=True)

    # SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, spef, libs in args.corner:
            bar = args.min_slack if corner in args.margin_corner else 0.0
            for mode, sdc in args.sdc:
                jobs[corner, mode] = (bar, pool.submit(run_session, args, corner, mode, spef, libs.split(), sdc, bar,
                                                       folder))

    # VERDICTS
    broken = []
    least = {}
    for (corner, mode), (bar, job) in jobs.items():
        name = "%s/%s" % (corner, mode)
        try:
            (slack, endpoint, startpoint), under = job.result()
        except Broken as error:
            broken.append(name)
            print("FAIL %-14s %s" % (name, error))
            continue
        if corner not in least or slack < least[corner][0]:
            least[corner] = (slack, mode)
        check.item(name, slack >= bar,
                   "%+.1f ps against %g at %s from %s, %d endpoint%s under %g ps"
                   % (slack, bar, endpoint, startpoint, len(under), "" if len(under) == 1 else "s", bar))

    figures = ", ".join("%s %+.1f ps (%s)" % (corner, slack, mode) for corner, (slack, mode) in least.items())
    if broken:
        print("FAIL hold: could not time %s; %s" % (", ".join(broken), figures or "nothing timed"))
        sys.exit(2)
    if check.failed:
        reasons = []
        margin_failed = [name for name in check.failed if name.split("/")[0] in args.margin_corner]
        if margin_failed:
            reasons.append("%s under the %g ps margin" % (", ".join(margin_failed), args.min_slack))
        zero_failed = [name for name in check.failed if name not in margin_failed]
        if zero_failed:
            reasons.append("%s below 0 ps" % ", ".join(zero_failed))
        print("FAIL hold: %s; least %s" % ("; ".join(reasons), figures))
        sys.exit(1)
    print("PASS hold: %d of %d timed, %d open; least %s; margin %g ps at %s"
          % (check.passed, len(jobs), check.opened, figures, args.min_slack, ", ".join(args.margin_corner)))


if __name__ == "__main__":
    try:
        main()
    except (OSError, Broken) as error:
        print("FAIL hold: check could not run: %s" % error)
        sys.exit(2)
