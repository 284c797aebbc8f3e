#!/usr/bin/env python3
"""What an equivalence run compared, from its JSON report, and a check of the instances it dropped."""

import json
import os
import re
import sys

report_path, netlist_path = sys.argv[1:3]
if not os.path.exists(report_path):
    print("no report")
    sys.exit(0)

with open(report_path) as file:
    report = json.load(file)
with open(netlist_path) as file:
    unconnected = len(re.findall(r"^ \S+ \S+ \(\);$", file.read(), re.M))

reference = report["designs"][0]
points = reference["compare_points"]
registers = reference["free_variables"]["sequential_outputs"]
summary = (f"{points['top_outputs']} outputs, {points['other']} box input pins, {registers} registers, "
           f"{unconnected} unconnected cells dropped")

# The claim names what was dropped, and only a run that ends in a proof makes one.
dropped = re.search(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", report.get("claim") or "")
if dropped and (int(dropped.group(1)) != 0 or int(dropped.group(2)) != unconnected):
    print(f"dropped {dropped.group(1)} reference and {dropped.group(2)} netlist instances, "
          f"where the netlist has {unconnected} unconnected cells")
    sys.exit(1)
print(summary)
