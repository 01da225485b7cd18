#!/usr/bin/env python3
# usage: tests/cases/fourstate_lost_reset.py
# writes build/faults/lost_reset.v from the final netlist

import os
import re
import sys
from pathlib import Path

netlist = Path(f"build/{os.environ.get('BLOCK', 'ogee_dfa')}/final.v").read_text()

# the first stage of the core reset synchronizer, its input from core_rst_n tied high
stage = re.search(r"^\s*sg13g2_\w+\s+\\(?:u_core\.)?u_core_reset_sync\.stage_n\[0\]\S*\s+\(.*?\);", netlist, flags=re.S | re.M)
if stage is None:
    sys.exit("fourstate_lost_reset: no flop u_core_reset_sync.stage_n[0] in the final netlist")
old = stage.group(0)
new, count = re.subn(r"\.D\([^()]*\)", ".D(1'b1)", old)
if count != 1:
    sys.exit("fourstate_lost_reset: the synchronizer flop has no D pin")
print("fourstate_lost_reset: u_core_reset_sync.stage_n[0] no longer sees core_rst_n, so the core is never reset")
Path("build/faults").mkdir(parents=True, exist_ok=True)
Path("build/faults/lost_reset.v").write_text(netlist.replace(old, new, 1))
