#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

netlist, out_dir = sys.argv[1], sys.argv[2]
if not os.path.isfile(netlist):
    sys.exit("equivalence: no netlist %s" % netlist)
top = os.environ["TOP"]
rtl = os.environ["RTL_FILES"].split()
libs = os.environ["CELL_LIBS_SLOW"].split() + os.environ["MACRO_LIBS"].split()
stages = os.environ.get("SYNTH_STAGES", "")
# The caller's cores, as make gives them, or the first eight.
cores = os.environ.get("PIN_CORES", "taskset -c 0-7").split()

# The checker refuses paths through links and inputs in its own folder.
work = os.path.realpath(out_dir)
inputs = os.path.join(work, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)

# REFERENCE
# Scan is compared in functional mode only, so the scan outputs come off
# both designs.
lib_words = [word for lib in libs for word in ("--lib", lib)]
subprocess.run(cores + ["gatesyn", "ref", "--top", top, *lib_words, "--remove-port", "scan_out",
                "--findings", os.path.join(inputs, "ref.findings"),
                "-o", os.path.join(inputs, "ref.v"), *rtl], check=True)

# NETLIST
text = open(netlist).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equivalence: no scan_out declaration in %s" % netlist)
open(os.path.join(inputs, "net.v"), "w").write(text)

# JOB
findings = open(os.path.join(inputs, "ref.findings")).read().split()
loose = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))
hints = []
if stages and os.path.isdir(stages):
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    hints = ["in/stages"]
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % top,
    "verilog_design2_top: '%s'" % top,
    "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
    "mode: replace",
    "golden_x: %s" % ("dont_care" if loose else "free"),
    "coarse_cells: true",
    "clock: ['clk', 'tmr_clk']",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "hints: [%s]" % ", ".join("'%s'" % hint for hint in hints),
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
    "budget_wall_s: 1500",
    "threads: %s" % os.environ.get("THREADS", "8"),
]
open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

result = subprocess.run(cores + ["eqcheck", "--config", "job.yaml"], cwd=work)
print("equivalence: exit %d (%s)" % (result.returncode, "equal" if result.returncode == 0 else "not proved"))
sys.exit(0 if result.returncode == 0 else 1)
