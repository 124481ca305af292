#!/usr/bin/env python3
# =============================================================================
# sram_gate_break.py
# Netlist copy with a broken SRAM macro clock gate
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "own"))

from netlist import NetlistError  # noqa: E402
from sram_clock import SRAMS, plain_netlist  # noqa: E402

GATE    = "\\u_wstore.g_sram[{}].u_sram.u_macro_gate.u_icg"
MACRO   = "\\u_wstore.g_sram[{}].u_sram.u_macro"
# Copy 0 of the registered seq_adv_en is the one that wstore takes
ADVANCE = "u_seq_ctrl.g_advance[0].advance_copy$"
AND     = "AND2x2_ASAP7_75t_R"
INV     = "INVx1_ASAP7_75t_R"
MODES   = {
    "writes":  "enable_q AND NOT write_q, so writes get no edge",
    "advance": "enable_q AND the registered advance enable",
    "open":    "enable tied high",
}

if len(sys.argv) != 4 or sys.argv[1] not in MODES:
    sys.exit(f"usage: sram_gate_break.py {{{'|'.join(MODES)}}} NETLIST COPY")
mode, source, copy = sys.argv[1:]
try:
    netlist = plain_netlist(source, copy)
except NetlistError as error:
    sys.exit(f"sram_gate_break: {error}")


wires = []


def gate_cell(master, name, inputs, output):
    pins = ", ".join(f".{pin}({net} )" for pin, net in inputs.items())
    wires.append(output)
    netlist.add_statement(f"{master} {name} ({pins}, .Y({output} ))")


# The kit's flop gives QN only, so the advance copy is inverted back here
if mode == "advance":
    flops = [instance for instance in netlist.instances.values()
             if instance.name.lstrip("\\").startswith(ADVANCE) and "D" in instance.pins]
    if len(flops) != 1:
        sys.exit(f"sram_gate_break: {len(flops)} flops named {ADVANCE}* in {source}, expected 1")
    if "Q" in flops[0].pins:
        advance = flops[0].pins["Q"]
    else:
        advance = "sram_break_advance"
        gate_cell(INV, "sram_break_advance_inv", {"A": flops[0].pins["QN"]}, advance)

for index in range(SRAMS):
    gate = netlist.instances.get(GATE.format(index))
    macro = netlist.instances.get(MACRO.format(index))
    if gate is None or macro is None:
        sys.exit(f"sram_gate_break: no macro or macro clock gate of SRAM {index} in {source}")
    enable = gate.pins["ENA"]

    if mode == "open":
        netlist.connect(gate, "ENA", "1'b1")
        continue
    if mode == "writes":
        gate_cell(INV, f"sram_break_read_{index}", {"A": macro.pins["we_in"]}, f"sram_break_read_{index}_n")
        second = f"sram_break_read_{index}_n"
    else:
        second = advance
    gate_cell(AND, f"sram_break_and_{index}", {"A": enable, "B": second}, f"sram_break_enable_{index}")
    netlist.connect(gate, "ENA", f"sram_break_enable_{index}")

# Declared after the module header, because Icarus binds no name before its declaration
for wire in wires:
    netlist.statements.insert(1, f"\n wire {wire}")
netlist.write(copy)
print(f"sram_gate_break: macro clock gates of {SRAMS} SRAMs with {MODES[mode]} in {copy}")
