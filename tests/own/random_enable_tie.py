#!/usr/bin/env python3
# =============================================================================
# random_enable_tie.py
# Netlist copy whose cascade advance copy ignores stalls
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "own"))

from netlist import Netlist  # noqa: E402

# Copy 4 of the registered seq_adv_en clocks the cascade registers
TARGET = "u_seq_ctrl.g_advance[4].advance_copy$"

if len(sys.argv) != 3:
    sys.exit("usage: random_enable_tie.py NETLIST COPY")
netlist = Netlist(sys.argv[1])

flops = [instance for instance in netlist.instances.values()
         if instance.name.lstrip("\\").startswith(TARGET) and "D" in instance.pins]
if len(flops) != 1:
    sys.exit(f"{len(flops)} flops named {TARGET}* in {sys.argv[1]}, expected 1")

# The flop has a QN output behind an inverter, so D high reads as an enabled edge
netlist.connect(flops[0], "D", "1'b1")
netlist.write(sys.argv[2])
print(f"random_enable_tie: D of {flops[0].name} ({flops[0].master}) tied high in {sys.argv[2]}")
