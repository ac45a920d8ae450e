#!/usr/bin/env python3
"""Compare two SPEF files of one design net by net: the resistance from each
net's driver to its farthest load, by fanout class.

Usage: wire_path_ratio.py ESTIMATE.spef EXTRACTED.spef

ESTIMATE.spef is written by `estimate_parasitics -global_routing -spef_file`
on the database before the detailed route, EXTRACTED.spef by OpenRCX on the
routed database. Both files' resistance units are read from their headers.
For every net present in both with a driver, at least one load and over
300 ohm on that path in the estimate, the script divides the extracted path
resistance by the estimated one and prints the median and 90th percentile per
fanout class. It stops on a file without nets, a unit it does not know, or
when no net can be compared.
"""

import collections
import heapq
import re
import statistics
import sys

UNITS = {"OHM": 1.0, "KOHM": 1000.0}
CLASSES = [(1, 1, "1"), (2, 8, "2-8"), (9, 16, "9-16"), (17, 32, "17-32"), (33, 10**9, ">32")]


def fail(message):
    sys.exit(f"wire_path_ratio: {message}")


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"^\*R_UNIT\s+([\d.]+)\s+(\S+)", text, re.M)
    if not unit or unit.group(2).upper() not in UNITS:
        fail(f"{path}: no *R_UNIT line with a known unit")
    scale = float(unit.group(1)) * UNITS[unit.group(2).upper()]
    names = {}
    name_map = re.search(r"\*NAME_MAP(.*?)\n\*(?:PORTS|D_NET)", text, re.S)
    if name_map:
        for line in name_map.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]

    def expand(token):
        return re.sub(r"^(\*\d+)", lambda match: names.get(match.group(1), match.group(1)), token)

    nets = {}
    for match in re.finditer(r"\*D_NET (\S+) \S+\n(.*?)\*END", text, re.S):
        body = match.group(2)
        if "*CONN" not in body or "*RES" not in body:
            continue
        driver = None
        loads = []
        for line in body.split("*CONN")[1].split("*CAP")[0].strip().splitlines():
            fields = line.split()
            if len(fields) < 3:
                continue
            pin = expand(fields[1])
            # An output cell pin or an input port drives the net
            if (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I"):
                driver = pin
            else:
                loads.append(pin)
        graph = collections.defaultdict(list)
        for line in body.split("*RES")[1].strip().splitlines():
            fields = line.split()
            if len(fields) < 4:
                fail(f"{path}: unread resistor line '{line.strip()}'")
            a, b, value = expand(fields[1]), expand(fields[2]), float(fields[3]) * scale
            graph[a].append((b, value))
            graph[b].append((a, value))
        nets[expand(match.group(1))] = (driver, loads, graph)
    if not nets:
        fail(f"{path}: no net with connections and resistors")
    return nets


def farthest(graph, source, loads):
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for other, value in graph[node]:
            if length + value < distance.get(other, float("inf")):
                distance[other] = length + value
                heapq.heappush(queue, (distance[other], other))
    reached = [distance[load] for load in loads if load in distance]
    return max(reached) if reached else None


def main():
    if len(sys.argv) != 3:
        fail("usage: wire_path_ratio.py ESTIMATE.spef EXTRACTED.spef")
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    ratios = collections.defaultdict(list)
    for name, (driver, loads, graph) in extracted.items():
        if name not in estimate or driver is None or not loads:
            continue
        estimate_driver, estimate_loads, estimate_graph = estimate[name]
        if estimate_driver is None:
            continue
        estimated = farthest(estimate_graph, estimate_driver, estimate_loads)
        routed = farthest(graph, driver, loads)
        if estimated is None or routed is None or estimated < 300.0:
            continue
        for low, high, label in CLASSES:
            if low <= len(loads) <= high:
                ratios[label].append(routed / estimated)
    if not ratios:
        fail("no net could be compared")
    print("fanout  nets  median  p90  (extracted / estimated resistance, driver to farthest load)")
    for _, _, label in CLASSES:
        values = sorted(ratios[label])
        if values:
            print(f"{label:>6} {len(values):5d}  {statistics.median(values):6.2f}  "
                  f"{values[int(len(values) * 0.9)]:4.2f}")


if __name__ == "__main__":
    main()
