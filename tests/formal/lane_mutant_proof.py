#!/usr/bin/env python3
# Lane mutant proofs

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
DESIGN = ROOT / "designs" / "dce_lane.json"
MODELS = ["tb/models/fakeram7_256x32.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v"]

LANE = "rtl/lane/dce_lane.sv"
DICT_WAY_ENABLE = ("      .read_enable  (l0_valid),\n"
                   "      .read_address (l0_set),\n"
                   "      .read_data    (way_values[64*way +: 64]),")

# Memories cut out of the lane miter
CUT_MEMORIES = {
    "g_dict_way[1].u_dict_way.u_macro": "fakeregfile_128x64_cut",
    "g_dict_way[2].u_dict_way.u_macro": "fakeregfile_128x64_cut",
    "g_dict_way[3].u_dict_way.u_macro": "fakeregfile_128x64_cut",
    "u_dict_count.u_macro": "fakeregfile_128x64_cut",
    "u_page_even0.u_macro": "fakeram_256x64_cut",
    "u_page_odd0.u_macro": "fakeram_256x64_cut",
    "u_page_even1.u_macro": "fakeram_256x64_cut",
    "u_page_odd1.u_macro": "fakeram_256x64_cut",
    "u_slot0.u_macro": "fakeram7_256x32_cut",
    "u_slot1.u_macro": "fakeram7_256x32_cut",
}

# Survivors and their neighbours
CASES = {
    "dict_way0_read_enable": {
        "method": "lane_miter",
        "expect": "equivalent",
        "what": "read enable of dictionary way 0 forced on (sign-off mutant 18)",
        "mutation": (LANE, DICT_WAY_ENABLE, DICT_WAY_ENABLE.replace("(l0_valid)", "(way == 0 ? 1'b1 : l0_valid)")),
    },
    "dict_way0_read_off": {
        "method": "lane_miter",
        "expect": "different",
        "what": "read enable of dictionary way 0 forced off",
        "mutation": (LANE, DICT_WAY_ENABLE, DICT_WAY_ENABLE.replace("(l0_valid)", "(way == 0 ? 1'b0 : l0_valid)")),
    },
    "packer_word_below2": {
        "method": "packer_check",
        "expect": "equivalent",
        "what": "word 2 of the packer's merge mask below forced on (sign-off mutant 20)",
        "forced_word": 2,
    },
    "packer_word_below6": {
        "method": "packer_check",
        "expect": "different",
        "what": "word 6 of the packer's merge mask below forced on",
        "forced_word": 6,
    },
}

SLANG = "read_slang --single-unit --ignore-timing --unroll-limit 100000"


def say(message):
    print(f"lane_mutant_proof: {message}", flush=True)


def design_files():
    return json.loads(DESIGN.read_text())["files"]


# Run a tool with a time limit, and stop all its processes at the limit
def run(command, log_path, limit, cwd):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Let sby stop its engines, which run in process groups of their own
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def yosys(script_lines, work, stem, limit):
    script = work / f"{stem}.ys"
    script.write_text("\n".join(script_lines) + "\n")
    code = run(["yosys", "-q", "-l", str(work / f"{stem}.log"), "-s", str(script)], work / f"{stem}.out", limit, ROOT)
    if code != 0:
        reason = "timed out" if code is None else f"stopped with {code}"
        raise RuntimeError(f"yosys {reason} in {stem} (see {work / stem}.log)")


# Turn each clock gate into an enable of the registers that its clock reaches
#
# An integrated clock gate latches its enable while the clock is low, so a
# register behind it loads at the rising edge exactly when the enable is high.
def ungate_clocks(netlist):
    for name, module in netlist["modules"].items():
        cells = module.get("cells", {})
        gates = {cell_name: cell for cell_name, cell in cells.items() if cell["type"].startswith("ICG")}
        if not gates:
            continue
        bits = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
        next_bit = max(bits) + 1
        for gate_name, gate in gates.items():
            gated = gate["connections"]["GCLK"][0]
            enable = next_bit
            next_bit += 1
            cells[f"$proof_enable${gate_name}"] = {
                "hide_name": 1,
                "type": "$or",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": [enable]},
            }
            loads = 0
            for cell_name, cell in cells.items():
                if cell_name == gate_name:
                    continue
                ports = [port for port, port_bits in cell["connections"].items() if gated in port_bits]
                if not ports:
                    continue
                if cell["type"] != "$dff" or ports != ["CLK"]:
                    raise RuntimeError(f"{name}: gated clock of {gate_name} reaches {cell['type']} {cell_name} {ports}")
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["CLK"] = gate["connections"]["CLK"]
                cell["connections"]["EN"] = [enable]
                loads += 1
            if loads == 0:
                raise RuntimeError(f"{name}: clock gate {gate_name} clocks no register")
            del cells[gate_name]
        if any(cell["type"].startswith("ICG") for cell in cells.values()):
            raise RuntimeError(f"{name}: a clock gate is left")


# Copy the sources, with the mutation in the gate copy
def mutate_sources(case, variant, work):
    out = work / variant
    out.mkdir(parents=True, exist_ok=True)
    path, old, new = case["mutation"]
    if path not in design_files():
        raise RuntimeError(f"{path} is not in {DESIGN.name}")
    files = []
    for name in design_files():
        text = (ROOT / name).read_text()
        if variant == "gate" and name == path:
            count = text.count(old) if new != old else 0
            if count != 1:
                raise RuntimeError(f"{path}: the mutated text occurs {count} times, expected once")
            text = text.replace(old, new)
        target = out / Path(name).name
        target.write_text(text)
        files.append(str(target))
    return files


# Elaborate one copy of the lane
#
# Dictionary way 0 keeps its model. The drain and the other ten memories are
# cut out: their pins become outputs compared in every cycle, a memory's pins
# as its model reads them (ram_pins.v), and their outputs become inputs that
# both copies share.
def elaborate_lane(variant, files, netlist):
    top = "dce_lane"
    lines = [
        f"read_verilog -sv -lib {HERE / 'kit_cells.v'}",
        "read_verilog " + " ".join(str(ROOT / model) for model in MODELS),
        f"{SLANG} --keep-hierarchy --ignore-assertions --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "setattr -mod -set keep_hierarchy 1 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 dce_lane_drain*",
        "flatten",
        f"select -assert-count 1 {top}/u_drain",
        f"expose -evert {top}/u_drain",
        f"read_verilog -sv {HERE / 'ram_pins.v'}",
    ]
    for instance, stand_in in CUT_MEMORIES.items():
        lines.append(f"select -assert-count 1 {top}/{instance}")
        lines.append(f"chtype -set {stand_in} {top}/{instance}")
    lines += [
        "setattr -mod -unset keep_hierarchy fakeram_256x64 fakeram7_256x32 fakeregfile_128x64",
        f"flatten {top}",
        f"select -assert-count {len(CUT_MEMORIES)} {top}/t:proof_*_pins",
        f"expose -evert {top}/t:proof_*_pins",
        f"hierarchy -top {top}",
        "opt_clean",
        f"rename {top} {variant}",
        f"setattr -mod -unset keep_hierarchy {variant}",
        f"select -assert-none {variant}/t:fake* {variant}/t:dce_* {variant}/t:proof_*",
        f"select -assert-count 1 {variant}/w:g_dict_way[0].u_dict_way.u_macro.rdata_out",
        f"write_json {netlist}",
    ]
    return lines


# Build the miter, both copies starting from zeros as in the sign-off's proofs
def miter_lines(pair, aiger):
    return [
        f"read_json {pair}",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "memory_map",
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -zero -init",
        "dfflegalize -cell $_DFF_P_ 01",
        "setundef -zero -init",
        "opt_clean",
        "select -assert-none t:$_DFF_N_ t:$_DLATCH_* t:$_SR_* t:$_DFFSR_*",
        "aigmap",
        "stat",
        f"write_aiger -zinit {aiger}",
    ]


def lane_miter(name, case, work, limit):
    started = time.time()

    # Elaborate gold and gate
    netlist = {"modules": {}}
    for variant in ("gold", "gate"):
        say(f"{name}: elaborating {variant}")
        files = mutate_sources(case, variant, work)
        yosys(elaborate_lane(variant, files, work / f"{variant}.json"), work, variant, limit)
        part = json.loads((work / f"{variant}.json").read_text())
        for module_name, module in part["modules"].items():
            if module_name in netlist["modules"] and not module.get("attributes", {}).get("blackbox"):
                raise RuntimeError(f"module {module_name} appears in both copies")
            netlist["modules"][module_name] = module
    ungate_clocks(netlist)
    (work / "pair.json").write_text(json.dumps(netlist))

    # Build the miter
    say(f"{name}: building the miter")
    yosys(miter_lines(work / "pair.json", work / "miter.aig"), work, "miter", limit)

    # Prove with ABC
    say(f"{name}: proving with ABC, at most {limit} s")
    abc = "read_aiger miter.aig; print_stats; strash; &get; &scl; &lcorr; &scorr -F 2; &put; print_stats; dprove -v"
    remaining = max(10, int(limit - (time.time() - started)))
    code = run(["yosys-abc", "-c", abc], work / "prove.log", remaining, work)
    text = (work / "prove.log").read_text()
    if code is None:
        return "undecided (time-out)"
    if code != 0:
        return f"undecided (yosys-abc stopped with {code})"
    if "Networks are equivalent" in text:
        return "equivalent"
    if "Networks are not equivalent" in text:
        return "different"
    return "undecided"


# Packer check run
#
# An equivalent verdict needs both tasks: the proof by induction, and the cover
# that reaches a push the forced word changes, so that the assumptions leave
# that push possible.
SBY_TEMPLATE = """[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth {depth}

[engines]
smtbmc yices

[script]
read_json design.json
prep -top packer_merge_check

[files]
design.json
"""


def sby_status(folder):
    status = folder / "status"
    if not status.exists():
        return None
    return status.read_text().split()[0] if status.read_text().strip() else None


def packer_check(name, case, work, limit):
    started = time.time()

    # Elaborate the drain with the check
    say(f"{name}: elaborating the drain with the check")
    files = [str(ROOT / f) for f in design_files()] + [str(HERE / "packer_merge_check.sv")]
    lines = [
        f"read_verilog -sv -lib {HERE / 'kit_cells.v'}",
        f"{SLANG} -G FORCED_WORD={case['forced_word']} --top packer_merge_check " + " ".join(files),
        "hierarchy -top packer_merge_check",
        "proc",
        "flatten",
        "delete t:$check a:src=rtl/* %i",
        "opt_clean",
        "select -assert-min 1 t:$check r:FLAVOR=assert %i",
        "select -assert-count 2 t:$check r:FLAVOR=cover %i",
        f"write_json {work / 'gated.json'}",
    ]
    yosys(lines, work, "elaborate", limit)
    netlist = json.loads((work / "gated.json").read_text())
    ungate_clocks(netlist)
    (work / "design.json").write_text(json.dumps(netlist))

    # Prove and cover
    depth = 30
    (work / "check.sby").write_text(SBY_TEMPLATE.format(depth=depth))
    for task in ("prove", "cover"):
        shutil.rmtree(work / f"check_{task}", ignore_errors=True)
    say(f"{name}: proving by induction over {depth} cycles and covering the forced word, at most {limit} s")
    remaining = max(10, int(limit - (time.time() - started)))
    code = run(["sby", "-f", "check.sby"], work / "sby.log", remaining, work)
    if code is None:
        return "undecided (time-out)"
    prove = sby_status(work / "check_prove")
    cover = sby_status(work / "check_cover")
    say(f"{name}: induction {prove or 'no result'}, cover {cover or 'no result'}")
    if prove == "FAIL":
        return "different"
    if prove == "PASS" and cover == "PASS":
        return "equivalent"
    if prove == "PASS":
        return "undecided (the forced word is never pushed, so the proof is vacuous)"
    return "undecided"


METHODS = {"lane_miter": lane_miter, "packer_check": packer_check}


def main():
    parser = argparse.ArgumentParser(description="Prove lane mutants equivalent to the design, or show them different")
    parser.add_argument("cases", nargs="*", help="cases to run (default: all)")
    parser.add_argument("--out", default="build/checks/lane_mutant_proofs", help="work folder")
    parser.add_argument("--limit", type=int, default=1800, help="seconds for each case")
    parser.add_argument("--expect", choices=["equivalent", "different"], help="override the expected verdict")
    args = parser.parse_args()

    # Find the tools
    for tool in ("yosys", "yosys-abc", "sby", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            say(f"FAIL {tool} is not installed")
            return 1
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        say(f"FAIL unknown cases {unknown}; known: {list(CASES)}")
        return 1

    # Run every case, and fail at the end if any failed
    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    failed = []
    for number, name in enumerate(names, 1):
        case = dict(CASES[name])
        if args.expect:
            case["expect"] = args.expect
        work = out / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        started = time.time()
        say(f"case {number} of {len(names)}, {name}: {case['what']}, expected {case['expect']}")
        try:
            verdict = METHODS[case["method"]](name, case, work, args.limit)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            verdict = f"undecided ({error})"
        seconds = time.time() - started
        if verdict == case["expect"]:
            say(f"{name}: PASS {verdict} ({seconds:.0f} s)")
        else:
            say(f"{name}: FAIL {verdict}, expected {case['expect']} ({seconds:.0f} s, logs in {work})")
            failed.append(name)
    if failed:
        say(f"FAIL {len(failed)} of {len(names)} cases: {' '.join(failed)}")
        return 1
    say(f"PASS all {len(names)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
