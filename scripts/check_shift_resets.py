#!/usr/bin/env python3
"""Every reset input of design.json held inactive by the shift constraints."""
import json
import re
import sys

design_file, sdc_file = sys.argv[1], sys.argv[2]

with open(design_file) as handle:
    design = json.load(handle)
resets = [design["reset"]] + design.get("more_resets", [])

# Ports under set_case_analysis, with their value
held = {}
with open(sdc_file) as handle:
    for line in handle:
        line = line.split("#", 1)[0].strip()
        if not line.startswith("set_case_analysis"):
            continue
        match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if not match:
            print(f"unparsed line: {line}")
            sys.exit(1)
        for port in match.group(2).split():
            held[port] = int(match.group(1))

failed = 0
for reset in resets:
    inactive = 1 if reset["active"] == "low" else 0
    port = reset["port"]
    if held.get(port) == inactive:
        print(f"pass {port}: held at {inactive}")
    else:
        print(f"FAIL {port}: not held at {inactive} in shift")
        failed += 1

print(f"{len(resets) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
