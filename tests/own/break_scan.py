#!/usr/bin/env python3
# =============================================================================
# break_scan.py
# Netlist copy with three broken scan chains
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "own"))

from netlist import Netlist  # noqa: E402
from scan_shift import trace_chain  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: break_scan.py NETLIST COPY")
netlist = Netlist(sys.argv[1])

# Chain 3: the link into flop 100 cut and tied low
flops, _, problem = trace_chain(netlist, 3)
if problem or len(flops) < 120:
    sys.exit(f"chain 3 is not usable: {problem or len(flops)}")
netlist.connect(flops[100], "SI", "1'b0")

# Chain 7: an inverter on the link into flop 200
flops, _, problem = trace_chain(netlist, 7)
if problem or len(flops) < 220:
    sys.exit(f"chain 7 is not usable: {problem or len(flops)}")
netlist.add_statement(f"INVx1_ASAP7_75t_R broken_scan_inverter (.A({flops[199].pins['QN']} ), .Y(broken_scan_link))")
netlist.connect(flops[200], "SI", "broken_scan_link")

# Chain 11: the scan inputs of flops 300 and 310 swapped, which closes
# flops 300 to 309 into a loop of their own
flops, _, problem = trace_chain(netlist, 11)
if problem or len(flops) < 320:
    sys.exit(f"chain 11 is not usable: {problem or len(flops)}")
first = flops[300].pins["SI"]
second = flops[310].pins["SI"]
netlist.connect(flops[300], "SI", second)
netlist.connect(flops[310], "SI", first)

netlist.write(sys.argv[2])
print(f"break_scan: {sys.argv[2]} has chain 3 cut, chain 7 inverted and chain 11 looped")
