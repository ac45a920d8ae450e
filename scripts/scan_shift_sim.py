# Lane scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--liberty", required=True, help="space-separated Liberty files")
parser.add_argument("--models", required=True, help="space-separated memory models")
parser.add_argument("--threads", type=int, default=6)
parser.add_argument("--top", default="dce_lane")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)


def run(command, log):
    print("running:", command[0], "(log in", os.path.join(arguments.work, log) + ")", flush=True)
    with open(os.path.join(arguments.work, log), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=arguments.work)
    if result.returncode:
        sys.exit(f"FAIL: {command[0]} stopped, see {arguments.work}/{log}")


# Read the chain lengths written by the stitching stage
chains = []
with open(arguments.chains) as listing:
    for line in listing:
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append({"length": int(fields[2]), "flops": []})
        elif fields:
            chains[-1]["flops"].append(fields[0])
print("chains:", ", ".join(str(chain["length"]) for chain in chains), flush=True)

# Build cell models from Liberty
# read_liberty leaves out the integrated clock gates, so they get a model here:
# a latch that is open while CLK is low, and an AND with CLK.
script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}; "
                 for lib in arguments.liberty.split())
run(["yosys", "-q", "-p", script + "write_verilog -noattr cells.v"], "yosys.log")
with open(arguments.netlist) as source:
    netlist = source.read()
gates = sorted(set(re.findall(r"^\s*(ICGx\w+)\s", netlist, re.MULTILINE)))
physical = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\);", netlist, re.MULTILINE)))
with open(os.path.join(arguments.work, "clock_gates.v"), "w") as models:
    for cell in physical:
        models.write(f"module {cell};\nendmodule\n\n")
    for gate in gates:
        models.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg enable;\n"
                     "  always_latch if (!CLK) enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\n"
                     "endmodule\n\n")

# Find the ports of the lane
header = re.search(rf"module {arguments.top}\b.*?;(.*?)\n\s*(wire|[A-Za-z]\w*_ASAP7|fake)", netlist, re.DOTALL)
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", header.group(1), re.MULTILINE)
if not any(name == "scan_in" for _, _, name in ports):
    sys.exit("FAIL: the netlist has no scan_in port")


# Write a netlist copy and a bench that shifts random bits through every chain
def write_bench(name, netlist_text):
    with open(os.path.join(arguments.work, f"{name}.v"), "w") as copy:
        copy.write(netlist_text)
    cycles = 2 * max(chain["length"] for chain in chains) + 32
    lines = ["module scan_tb;"]
    for direction, width, port in ports:
        lines.append(f"  logic {width or ''} {port};")
    connections = ", ".join(f".{port}({port})" for _, _, port in ports)
    lines += [
        f"  {arguments.top} dut ({connections});",
        "  integer cycle;",
        "  initial begin",
    ]
    for direction, width, port in ports:
        if direction == "input" and port not in ("core_clk", "scan_in"):
            lines.append(f"    {port} = '0;")
    lines += [
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    core_rst_n = 1'b1;",
        "    core_clk = 1'b0;",
        "    scan_in = '0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = $urandom;",
        "      #5 core_clk = 1'b1;",
        "      #5 core_clk = 1'b0;",
        "      $display(\"shift %0d in %b out %b\", cycle, scan_in, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(arguments.work, f"{name}_tb.sv"), "w") as bench:
        bench.write("\n".join(lines) + "\n")


# Build and run one bench, and count the chains that shifted correctly
def simulate(name):
    folder = f"obj_{name}"
    sources = [f"{name}_tb.sv", f"{name}.v", "cells.v", "clock_gates.v"] + \
              [os.path.abspath(model) for model in arguments.models.split()]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_tb", "-j", str(arguments.threads),
         "--Mdir", folder, "-o", "scan_tb"] + sources, f"{name}_build.log")
    run([f"{folder}/scan_tb", "+verilator+rand+reset+2", f"+verilator+seed+{random.randint(1, 1 << 30)}"],
        f"{name}_run.log")
    shifted_in = []
    shifted_out = []
    with open(os.path.join(arguments.work, f"{name}_run.log")) as log:
        for line in log:
            match = re.match(r"shift (\d+) in ([01]+) out ([01]+)", line)
            if match:
                shifted_in.append(match.group(2)[::-1])
                shifted_out.append(match.group(3)[::-1])
    if not shifted_in:
        sys.exit(f"FAIL: {name}: the bench printed no shift cycle")

    # Each bit comes out after as many edges as the chain is long, inverted
    # once for each flop, since every SDFH passes QN to the next SI.
    passed = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        inversion = length % 2
        compared = 0
        mismatches = 0
        for cycle in range(length - 1, len(shifted_in)):
            expected = int(shifted_in[cycle - length + 1][index]) ^ inversion
            compared += 1
            if int(shifted_out[cycle][index]) != expected:
                mismatches += 1
        state = "ok" if mismatches == 0 else "FAIL"
        print(f"{name}: chain {index}: {length} flops, {'inverted' if inversion else 'upright'}, "
              f"{compared} bits compared, {mismatches} wrong: {state}", flush=True)
        passed += mismatches == 0
    return passed


# Shift through the stitched netlist: every chain must deliver its pattern
write_bench("stitched", netlist)
if simulate("stitched") != len(chains):
    sys.exit("FAIL: a scan chain does not shift")

# Break chain 1 in its middle and check that the simulation sees it
victim = chains[1]["flops"][len(chains[1]["flops"]) // 2].replace("\\", "")
identifier = victim if re.fullmatch(r"[A-Za-z_]\w*", victim) else "\\" + victim
pattern = re.compile(rf"(\s{re.escape(identifier)}\s+\((?:[^;]*?)\.SI\()([^)]*)(\))", re.DOTALL)
broken, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist, count=1)
if count != 1:
    sys.exit(f"FAIL: could not find {victim} in the netlist to break its chain")
print(f"broken: SI of {victim} tied low", flush=True)
write_bench("broken", broken)
if simulate("broken") != len(chains) - 1:
    sys.exit("FAIL: the broken chain was not detected")

print(f"PASS: {len(chains)} chains shift through the stitched netlist, and a broken chain is detected")
