#!/usr/bin/env python3
# usage: tests/cases/scan_broken_chain.py
# writes build/faults/scan_broken.v from the final netlist

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

netlist = Path(f"build/{os.environ.get('BLOCK', 'ogee_dfa')}/final.v").read_text()
statements = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", netlist, flags=re.S | re.M))
loads = defaultdict(list)
for statement in statements:
    for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", statement.group(3)):
        loads[net.strip()].append((statement, pin))

# from scan_in[2] through its hold buffers to the first flop of chain 2
net = "scan_in[2]"
head = None
while head is None:
    following = [(statement, pin) for statement, pin in loads[net] if pin in ("A", "SCD")]
    if len(following) != 1:
        sys.exit(f"scan_broken_chain: {net} has {len(following)} loads on a chain, not 1")
    statement, pin = following[0]
    if pin == "SCD":
        head = statement
    else:
        net = re.search(r"\.X\(([^()]*)\)", statement.group(3)).group(1).strip()

# its scan input tied low, so the chain shifts only zeros
old = head.group(0)
new = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", old)
print(f"scan_broken_chain: scan input of {head.group(2).strip()} tied low, cutting chain 2 from scan_in[2]")
Path("build/faults").mkdir(parents=True, exist_ok=True)
Path("build/faults/scan_broken.v").write_text(netlist.replace(old, new, 1))
