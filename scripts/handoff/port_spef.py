#!/usr/bin/env python3
# ==============================================================================
# port_spef.py
# Parasitics of the output port nets alone
# ==============================================================================

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: port_spef.py SPEF OUTPUT")
        return 1
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    if "\n*PORTS" not in text or "\n*D_NET" not in text:
        print(f"port_spef: {source} has no *PORTS or no *D_NET section")
        return 1
    head, rest = text.split("\n*PORTS", 1)
    ports, nets = rest.split("\n*D_NET", 1)
    names = {}
    if "\n*NAME_MAP" in head:
        head, name_map = head.split("\n*NAME_MAP", 1)
        names = dict(line.split(None, 1) for line in name_map.strip().splitlines())
    outputs = {line.split()[0] for line in ports.splitlines() if line.split()[1:2] == ["O"]}

    # Nets that reach an output port, with every name that they use
    kept = []
    used = set()
    found = set()
    for block in ("*D_NET" + nets).split("\n*D_NET"):
        block = block if block.startswith("*D_NET") else "*D_NET" + block
        connected = set(re.findall(r"^\*P (\S+) O\b", block, re.M)) & outputs
        if connected:
            found |= connected
            kept.append(block.rstrip())
            used |= set(re.findall(r"\*\d+", block))

    if not outputs or found != outputs:
        print(f"port_spef: {len(found)} of {len(outputs)} output ports have a net in {source}")
        return 1

    mapped = [f"{index} {names[index]}" for index in sorted(used & set(names), key=lambda index: int(index[1:]))]
    sections = [head.rstrip()]
    if names:
        sections.append("*NAME_MAP\n" + "\n".join(mapped))
    sections.append("*PORTS" + ports.rstrip())
    target.write_text("\n\n".join(sections + kept) + "\n")
    print(f"port_spef: {len(kept)} nets of {len(outputs)} output ports written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
