#!/usr/bin/env python3
# =============================================================================
# remove_reset.py
# Netlist copy whose weight-load buffer count has no reset
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "own"))

from netlist import Netlist, is_buffer, is_inverter  # noqa: E402

TARGET = "u_wload.buffer_count["
RESET_FLOP = "u_core_reset.reset"
DEPTH = 6

if len(sys.argv) != 3:
    sys.exit("usage: remove_reset.py NETLIST COPY")
netlist = Netlist(sys.argv[1])


def plain(name):
    return name.lstrip("\\")


# Reset tree, with the value of each net while the reset is released. The
# synchronizer's QN is high then.
source = next((instance for instance in netlist.instances.values() if plain(instance.name).startswith(RESET_FLOP + "$")), None)
if source is None:
    sys.exit(f"no {RESET_FLOP} flop in {sys.argv[1]}")
released = {}
queue = [(netlist.net(source.pins["QN"]), 1)]
while queue:
    net, value = queue.pop()
    if net in released:
        continue
    released[net] = value
    for instance, _ in netlist.load_pins(net):
        if is_buffer(instance.master) or is_inverter(instance.master):
            queue.append((netlist.net(instance.pins["Y"]), value ^ is_inverter(instance.master)))

# Tie every reset input in the next-state logic to its released value
flops = [instance for instance in netlist.instances.values() if plain(instance.name).startswith(TARGET)]
if not flops:
    sys.exit(f"no {TARGET} flops in {sys.argv[1]}")
tied = 0
for flop in flops:
    frontier = [netlist.net(flop.pins["D"])]
    for _ in range(DEPTH):
        following = []
        for net in frontier:
            driver, _ = netlist.driver(net)
            if driver is None or driver.master.startswith(("SDFH", "DFF", "ICG", "fakeram")):
                continue
            for pin, input_net in list(driver.pins.items()):
                if pin == "Y":
                    continue
                if netlist.net(input_net) in released:
                    netlist.connect(driver, pin, f"1'b{released[netlist.net(input_net)]}")
                    tied += 1
                else:
                    following.append(netlist.net(input_net))
        frontier = following

if tied == 0:
    sys.exit(f"no reset input found within {DEPTH} gates of {TARGET}")
netlist.write(sys.argv[2])
print(f"remove_reset: {tied} reset inputs of {len(flops)} {TARGET}*] flops tied off in {sys.argv[2]}")
