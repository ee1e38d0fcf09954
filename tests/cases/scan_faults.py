#!/usr/bin/env python3
# ============================================================================
# scan_faults.py : netlist copy with one broken scan connection
# ============================================================================
"""Usage: scan_faults.py si|se NETLIST COPY

si: the scan input of the middle scan flop takes the net of its neighbour's
    scan input, so one chain forks and another loses its link.
se: the scan enable of the middle scan flop is tied low, so its chain
    captures functional data while shifting.
"""

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 2:
    sys.exit(f"scan_faults: {len(flops)} scan flops in {source}")
victim = flops[len(flops) // 2]
pins = victim.group(2)

if mode == "si":
    neighbour = re.search(r"\.SI\(([^()]*)\)", flops[len(flops) // 2 + 1].group(2)).group(1)
    broken = re.sub(r"\.SI\([^()]*\)", f".SI({neighbour})", pins)
elif mode == "se":
    broken = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins)
else:
    sys.exit(f"scan_faults: unknown fault {mode}")

with open(target, "w") as handle:
    handle.write(text[:victim.start(2)] + broken + text[victim.end(2):])
print(f"scan_faults: {mode} fault at {victim.group(1)}")
