#!/usr/bin/env python3
# Netlist equivalence of an ECO revision

import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Prove a revised top netlist equivalent to its base.")
parser.add_argument("--gold", help="base netlist")
parser.add_argument("--gate", help="revised netlist")
parser.add_argument("--lane-lib", help="Liberty of the lane, read as a black box")
parser.add_argument("--liberty", help="space-separated Liberty files of the cells")
parser.add_argument("--work", help="work folder, emptied first")
parser.add_argument("--report", help="result file, written on a pass")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--break", nargs=2, metavar=("NETLIST", "BROKEN"), dest="broken",
                    help="write a copy of NETLIST with one output port buffer turned into an inverter, and stop")
arguments = parser.parse_args()


def run(command, log, cwd):
    print("  " + " ".join(command[:3]) + (" ..." if len(command) > 3 else ""), flush=True)
    with open(os.path.join(cwd, log), "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd).returncode


# Turn the driver of one output port into an inverter
if arguments.broken:
    source, target = arguments.broken
    text = open(source).read()
    match = re.search(r"^ (BUF\w+?)_ASAP7_75t_(\w+) (\S+) \(\.A\(([^)]*)\),\s*\.Y\(m_axis_tdata\[5\]\)\);", text, re.MULTILINE)
    if not match:
        sys.exit("eco equivalence: no buffer drives m_axis_tdata[5] in " + source)
    broken = match.group(0).replace(f"{match.group(1)}_ASAP7_75t_{match.group(2)}", f"INVx2_ASAP7_75t_{match.group(2)}", 1)
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(text.replace(match.group(0), broken, 1))
    print(f"eco equivalence: {match.group(3)} ({match.group(1)}) driving m_axis_tdata[5] is an inverter in {target}")
    sys.exit(0)

for option in ("gold", "gate", "lane_lib", "liberty", "work", "report"):
    if getattr(arguments, option) is None:
        parser.error(f"--{option.replace('_', '-')} is required")
for path in [arguments.gold, arguments.gate, arguments.lane_lib] + arguments.liberty.split():
    if not os.path.isfile(path):
        sys.exit(f"eco equivalence: FAIL, {path} is missing")

work = os.path.abspath(arguments.work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)

# Write cell models from Liberty
# read_liberty leaves out the integrated clock gates. Their model here leaves
# out the latch as well: the proof treats every register as clocked by one
# global clock, so it compares what reaches each register and port, not when.
print("== eco equivalence: cell models", flush=True)
script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {os.path.abspath(lib)}; "
                 for lib in arguments.liberty.split())
if run(["yosys", "-q", "-p", script + "write_verilog -noattr cells.v"], "cells.log", work):
    sys.exit("eco equivalence: FAIL, yosys could not write the cell models")
netlists = open(arguments.gold).read() + open(arguments.gate).read()
with open(os.path.join(work, "clock_gates.v"), "w") as models:
    for gate in sorted(set(re.findall(r"^\s*(ICGx\w+)\s", netlists, re.MULTILINE))):
        models.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  assign GCLK = CLK & (ENA | SE);\n"
                     "endmodule\n")

# Match the two netlists by net and register names and prove each match
# Registers keep their names in an ECO. Each lane is cut out: its outputs
# become inputs shared by both netlists, its inputs outputs to compare. A
# point that neither the local proof nor induction settles fails the check.
print("== eco equivalence: yosys equiv", flush=True)
lane = os.path.abspath(arguments.lane_lib)
with open(os.path.join(work, "equiv.ys"), "w") as script:
    for role, netlist in (("gold", arguments.gold), ("gate", arguments.gate)):
        script.write(f"""design -reset
read_verilog cells.v clock_gates.v
read_liberty -lib {lane}
read_verilog {os.path.abspath(netlist)}
hierarchy -top dce_top
proc
flatten
expose -evert t:dce_lane
opt_clean
rename dce_top {role}
design -stash {role}
""")
    script.write("""design -reset
read_liberty -lib {lane}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
""".format(lane=lane))
status = run(["yosys", "-l", "equiv.log", "-q", "equiv.ys"], "equiv.out", work)
log = open(os.path.join(work, "equiv.log")).read()
summary = [line.strip() for line in log.splitlines()
           if re.match(r"\s*(Found \d+ \$equiv cells|Of those cells)", line)]
for line in summary:
    print("  " + line)
if status or not re.search(r"Equivalence successfully proven!", log):
    unproven = [line.strip() for line in log.splitlines() if "Unproven $equiv" in line]
    for line in unproven[:10]:
        print("  " + line)
    sys.exit(f"eco equivalence: FAIL, see {os.path.join(work, 'equiv.log')}")

with open(arguments.report, "w") as report:
    report.write(f"gold {arguments.gold}\ngate {arguments.gate}\n")
    report.write("\n".join(summary) + "\nresult: equivalent (yosys equiv_make, equiv_simple, equiv_induct)\n")
print("eco equivalence: PASS")
