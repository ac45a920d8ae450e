# Scan shift simulation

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
parser.add_argument("--clock", default="core_clk", help="clock toggled while shifting")
parser.add_argument("--lane-netlist", help="lane netlist, for a top whose lanes carry chains")
parser.add_argument("--lane-chains", help="chain report of the lane netlist")
arguments = parser.parse_args()
if bool(arguments.lane_netlist) != bool(arguments.lane_chains):
    sys.exit("FAIL: --lane-netlist and --lane-chains go together")
os.makedirs(arguments.work, exist_ok=True)


def run(command, log):
    print("running:", command[0], "(log in", os.path.join(arguments.work, log) + ")", flush=True)
    with open(os.path.join(arguments.work, log), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=arguments.work)
    if result.returncode:
        sys.exit(f"FAIL: {command[0]} stopped, see {arguments.work}/{log}")


# Read a chain report of the stitching stage
def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields and fields[0] == "chain":
                number = int(fields[1])
                chains[number] = {"length": int(fields[2]), "flops": [], "lane": None, "where": ""}
            elif fields:
                chains[number]["flops"].append(fields[0])
    return chains


def identifier(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name


with open(arguments.netlist) as source:
    netlist = source.read()
chains = read_chains(arguments.chains)

# Add the chains that run through the lanes
# Top chain 4n+k enters lane n at its scan_in[k] and leaves from its scan_out[k]
# (four chains a lane), through top buffers only.
lanes = []
lane_netlist = ""
if arguments.lane_netlist:
    with open(arguments.lane_netlist) as source:
        lane_netlist = source.read()
    lane_module = re.search(r"^module\s+(\w+)", lane_netlist, re.MULTILINE).group(1)
    lane_chains = read_chains(arguments.lane_chains)
    if sorted(lane_chains) != list(range(len(lane_chains))):
        sys.exit(f"FAIL: the lane chains are numbered {sorted(lane_chains)}")
    lanes = sorted(re.findall(rf"^\s*{lane_module}\s+(\w+)\s*\(", netlist, re.MULTILINE),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    print(f"lanes: {len(lanes)} instances of {lane_module}, {len(lane_chains)} chains each", flush=True)
    for position, lane in enumerate(lanes):
        for number, lane_chain in lane_chains.items():
            top_number = position * len(lane_chains) + number
            if top_number in chains:
                sys.exit(f"FAIL: chain {top_number} is in the top report and in {lane}")
            chains[top_number] = {"length": lane_chain["length"], "flops": lane_chain["flops"],
                                  "lane": lane, "where": f" ({lane} chain {number})"}
print("chains:", ", ".join(str(chains[number]["length"]) for number in sorted(chains)), flush=True)

# Build cell models from Liberty
# read_liberty leaves out the integrated clock gates, so they get a model here:
# a latch that is open while CLK is low, and an AND with CLK.
script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}; "
                 for lib in arguments.liberty.split())
run(["yosys", "-q", "-p", script + "write_verilog -noattr cells.v"], "yosys.log")
designs = netlist + lane_netlist
gates = sorted(set(re.findall(r"^\s*(ICGx\w+)\s", designs, re.MULTILINE)))
physical = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\);", designs, re.MULTILINE)))
with open(os.path.join(arguments.work, "clock_gates.v"), "w") as models:
    for cell in physical:
        models.write(f"module {cell};\nendmodule\n\n")
    for gate in gates:
        models.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg enable;\n"
                     "  always_latch if (!CLK) enable = ENA | SE;\n"
                     "  assign GCLK = CLK & enable;\n"
                     "endmodule\n\n")

# Find the ports of the design
header = re.search(rf"module {arguments.top}\b.*?;(.*?)\n\s*(wire|[A-Za-z]\w*_ASAP7|fake)", netlist, re.DOTALL)
if not header:
    sys.exit(f"FAIL: the netlist has no module {arguments.top}")
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", header.group(1), re.MULTILINE)
widths = {name: int(width[1:].split(":")[0]) + 1 if width else 1 for _, width, name in ports}
for port in ("scan_in", "scan_out", arguments.clock):
    if port not in widths:
        sys.exit(f"FAIL: the netlist has no {port} port")
if sorted(chains) != list(range(widths["scan_in"])) or widths["scan_out"] != widths["scan_in"]:
    sys.exit(f"FAIL: scan_in has {widths['scan_in']} bits, but the reports give chains {sorted(chains)}")


# Write a netlist copy and a bench that shifts random bits through every chain
def write_bench(name, netlist_text):
    with open(os.path.join(arguments.work, f"{name}.v"), "w") as copy:
        copy.write(netlist_text)
    cycles = 2 * max(chain["length"] for chain in chains.values()) + 32
    words = (widths["scan_in"] + 31) // 32
    random_bits = "$urandom" if words == 1 else "{" + ", ".join(["$urandom"] * words) + "}"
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
        if direction == "input" and port not in (arguments.clock, "scan_in"):
            lines.append(f"    {port} = '0;")
    lines += [
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        "    core_rst_n = 1'b1;",
        f"    {arguments.clock} = 1'b0;",
        "    scan_in = '0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      scan_in = {random_bits};",
        f"      #5 {arguments.clock} = 1'b1;",
        f"      #5 {arguments.clock} = 1'b0;",
        "      $display(\"shift %0d in %b out %b\", cycle, scan_in, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(arguments.work, f"{name}_tb.sv"), "w") as bench:
        bench.write("\n".join(lines) + "\n")


# Build and run one bench, and return the chains that did not shift correctly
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

    failed = set()
    for index in sorted(chains):
        chain = chains[index]

        # A scan_in bit that never toggles would let a stuck chain pass
        if len(set(row[index] for row in shifted_in)) != 2:
            sys.exit(f"FAIL: {name}: scan_in[{index}] never toggled")

        # Each bit comes out after as many edges as the chain is long, inverted
        # once for each flop, since every SDFH passes QN to the next SI.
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
        print(f"{name}: chain {index}{chain['where']}: {length} flops, {'inverted' if inversion else 'upright'}, "
              f"{compared} bits compared, {mismatches} wrong: {state}", flush=True)
        if mismatches:
            failed.add(index)
    return failed


# Tie low the SI of the middle flop of a chain
def break_chain(text, chain):
    victim = chain["flops"][len(chain["flops"]) // 2]
    pattern = re.compile(rf"(\s{re.escape(identifier(victim))}\s+\((?:[^;]*?)\.SI\()([^)]*)(\))", re.DOTALL)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"FAIL: could not find {victim} in the netlist to break its chain")
    return broken, victim.replace("\\", "")


# Shift through the stitched netlist: every chain must deliver its pattern
write_bench("stitched", netlist + lane_netlist)
failed = simulate("stitched")
if failed:
    sys.exit(f"FAIL: chains {sorted(failed)} do not shift")

# Break one chain in each netlist and check that the simulation sees exactly those
# A lane chain is broken in a renamed copy of the lane that only one instance
# uses, since every lane instance shares one module.
own_chains = sorted(number for number, chain in chains.items() if chain["lane"] is None)
victim_number = own_chains[1] if len(own_chains) > 1 else own_chains[0]
broken, victim = break_chain(netlist, chains[victim_number])
print(f"broken: chain {victim_number}, SI of {victim} tied low", flush=True)
expected_failures = {victim_number}
broken_lane = ""
if lanes:
    lane = lanes[len(lanes) // 2]
    lane_number = lanes.index(lane) * len(lane_chains) + min(1, len(lane_chains) - 1)
    broken_lane, victim = break_chain(lane_netlist, chains[lane_number])
    broken_lane = re.sub(rf"^module\s+{lane_module}\b", f"module {lane_module}_broken", broken_lane,
                         count=1, flags=re.MULTILINE)
    broken, count = re.subn(rf"^(\s*){lane_module}(\s+{lane}\s*\()", rf"\g<1>{lane_module}_broken\g<2>",
                            broken, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL: could not find {lane} in the netlist to swap its module")
    print(f"broken: chain {lane_number}, SI of {lane}/{victim} tied low", flush=True)
    expected_failures.add(lane_number)
write_bench("broken", broken + lane_netlist + broken_lane)
failed = simulate("broken")
if failed != expected_failures:
    sys.exit(f"FAIL: the broken run failed chains {sorted(failed)}, expected {sorted(expected_failures)}")

print(f"PASS: {len(chains)} chains shift through the stitched netlist, "
      f"and {'the broken chains are' if len(expected_failures) > 1 else 'a broken chain is'} detected")
