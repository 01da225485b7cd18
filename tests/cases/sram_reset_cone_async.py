#!/usr/bin/env python3
# usage: tests/cases/sram_reset_cone_async.py
# writes build/faults/sram_async.v from the final netlist

import os
import re
import sys
from pathlib import Path

netlist = Path(f"build/{os.environ.get('BLOCK', 'ogee_dfa')}/final.v").read_text()

# the write enable of the first transition bank
sram = re.search(r"^\s*RM_IHPSG13_1P_512x32_c2_bm_bist\s+\\(?:u_core\.)?gen_bank\[0\]\.u_bank\.u_sram\s+\(.*?\);", netlist, flags=re.S | re.M)
if sram is None:
    sys.exit("sram_reset_cone_async: no instance gen_bank[0].u_bank.u_sram in the final netlist")
clock = re.search(r"\.A_CLK\(([^()]*)\)", sram.group(0)).group(1).strip()
enable = re.search(r"\.A_WEN\(([^()]*)\)", sram.group(0)).group(1).strip()

# a register reset from core_rst_n put in front of it
register = (f" sg13g2_dfrbpq_1 sram_cone_register (.CLK({clock}),\n    .D({enable}),\n"
            "    .RESET_B(core_rst_n),\n    .Q(sram_cone_register_q));\n")
old = sram.group(0)
new = re.sub(r"\.A_WEN\([^()]*\)", ".A_WEN(sram_cone_register_q)", old)
netlist = netlist.replace(old, register + new, 1)
netlist = re.sub(r"^(\s*input core_rst_n;\n)", r"\1 wire sram_cone_register_q;\n", netlist, count=1, flags=re.M)
if "wire sram_cone_register_q;" not in netlist:
    sys.exit("sram_reset_cone_async: no core_rst_n input declared in the final netlist")
print(f"sram_reset_cone_async: sram_cone_register, reset from core_rst_n, drives A_WEN of gen_bank[0].u_bank.u_sram from {enable}")
Path("build/faults").mkdir(parents=True, exist_ok=True)
Path("build/faults/sram_async.v").write_text(netlist)
