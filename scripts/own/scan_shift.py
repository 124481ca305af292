#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Shift simulation of every scan chain in a netlist
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus  # noqa: E402
from level import Level, LevelError, add_argument  # noqa: E402
from netlist import Netlist, NetlistError, is_buffer, is_inverter  # noqa: E402

BENCH       = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS      = 17
RING_CHAIN  = 16
SEPARATION  = 32
RANDOM_BITS = 256


# -----------------------------------------------------------------------------
# Chains in the netlist
# -----------------------------------------------------------------------------

def scan_loads(netlist, net, inverters=0):
    """Scan flops whose SI the net reaches through buffers and inverters, each
    with the inverter count on the way."""
    found = []
    for instance, pin in netlist.load_pins(net):
        if instance.master.startswith("SDFH") and pin == "SI":
            found.append((instance, inverters))
        elif is_buffer(instance.master) or is_inverter(instance.master):
            step = 1 if is_inverter(instance.master) else 0
            found += scan_loads(netlist, instance.pins["Y"], inverters + step)
    return found


def reaches(netlist, net, port):
    if netlist.net(net) == port:
        return True
    for instance, _ in netlist.load_pins(net):
        if is_buffer(instance.master) or is_inverter(instance.master):
            if reaches(netlist, instance.pins["Y"], port):
                return True
    return False


def clock_port(netlist, flop):
    net = netlist.net(flop.pins["CLK"])
    for _ in range(64):
        if net in ("clk", "ring_clk"):
            return net
        driver, _ = netlist.driver(net)
        if driver is None:
            return None
        net = netlist.net(driver.pins.get("CLK", driver.pins.get("A", "")))
    return None


def trace_chain(netlist, chain):
    """Flops and inverters from scan_in to scan_out, or where the chain stops."""
    flops = []
    inverters = 0
    seen = set()
    net = f"scan_in[{chain}]"
    while True:
        loads = scan_loads(netlist, net)
        if not loads:
            if reaches(netlist, net, f"scan_out[{chain}]"):
                return flops, inverters, None
            return flops, inverters, f"breaks after {len(flops)} flops"
        if len(loads) > 1:
            return flops, inverters, f"forks into {len(loads)} scan inputs after {len(flops)} flops"
        flop, link_inverters = loads[0]
        if flop.name in seen:
            return flops, inverters, f"meets {flop.name} a second time"
        seen.add(flop.name)
        flops.append(flop)
        inverters += link_inverters
        net = flop.pins["QN"]


# -----------------------------------------------------------------------------
# Pattern and measurement
# -----------------------------------------------------------------------------

def make_pattern(flush):
    """Zeros to flush every chain, one walking one in all chains, zeros, then
    random bits that differ from chain to chain, and zeros to unload them.
    Returns the bits of each cycle and the cycle of the walking one."""
    generator = random.Random(17)
    zeros = [0] * CHAINS
    cycles = [zeros] * flush + [[1] * CHAINS] + [zeros] * SEPARATION
    cycles += [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(RANDOM_BITS)]
    cycles += [zeros] * flush
    return cycles, flush


def measure(applied, observed, start):
    """Length and inversion of one chain from its input and output streams."""
    baseline = observed[start - 1]
    if baseline not in "01":
        return None, None, f"scan_out is {baseline} after the flush"
    arrival = next((cycle for cycle in range(start, len(observed)) if observed[cycle] != baseline), None)
    if arrival is None:
        return None, None, "the walking one never reaches scan_out"
    length = arrival - start + 1
    inversion = int(baseline)
    for cycle in range(start, len(observed) - length + 1):
        expected = str(applied[cycle] ^ inversion)
        seen = observed[cycle + length - 1]
        if seen != expected:
            return length, inversion, f"bit {cycle - start} of the pattern comes out as {seen}, expected {expected}"
    return length, inversion, None


def verdict(figure, failures, summary):
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        line = f"scan_shift: FAIL, {len(failures)} problems, first {failures[0]}"
    else:
        line = f"scan_shift: pass, {summary}"
    Path(figure).write_text(line + "\n")
    print(line)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    add_argument(parser)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--figure", required=True)
    arguments = parser.parse_args()

    try:
        level = Level(arguments.level)
        level.check_netlist(arguments.netlist)
        netlist = Netlist(arguments.netlist)
    except (LevelError, NetlistError) as error:
        return verdict(arguments.figure, [f"cannot run, {error}"], "")

    # Chains as built
    failures = []
    built = {}
    on_chain = set()
    for chain in range(CHAINS):
        flops, inverters, problem = trace_chain(netlist, chain)
        on_chain.update(flop.name for flop in flops)
        clocks = sorted({str(clock_port(netlist, flop)) for flop in flops})
        expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
        if problem:
            failures.append(f"chain {chain} {problem} in the netlist")
        elif clocks != [expected_clock]:
            failures.append(f"chain {chain} is clocked from {', '.join(clocks)}, expected {expected_clock}")
        built[chain] = (None if problem else len(flops), inverters, ", ".join(clocks))

    scan_flops = sum(instance.master.startswith("SDFH") for instance in netlist.instances.values())
    if scan_flops == 0:
        failures.append("the netlist has no scan flops")
    elif scan_flops != len(on_chain):
        failures.append(f"{scan_flops - len(on_chain)} of {scan_flops} scan flops are on no chain")

    # Shift
    lengths = [length for length, _, _ in built.values() if length]
    pattern, start = make_pattern(max(lengths + [scan_flops // CHAINS]) + 64)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    pattern_file = work / "scan_pattern.mem"
    pattern_file.write_text("".join("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n"
                                    for bits in pattern))
    try:
        sources = icarus.netlist_sources(arguments.netlist, arguments.models)
        output = icarus.run(BENCH, "scan_shift_tb", sources, work,
                            [f"+pattern={pattern_file}", f"+cycles={len(pattern)}"], defines=level.defines)
    except icarus.SimulationError as error:
        return verdict(arguments.figure, failures + [f"simulation did not run, {error}"], "")
    observed = [line.split()[2] for line in output.splitlines() if line.startswith("SHIFT ") and len(line.split()) == 3]
    if len(observed) != len(pattern) or "SHIFT DONE" not in output:
        return verdict(arguments.figure, failures + [f"the bench gave {len(observed)} of {len(pattern)} cycles"], "")

    # Each chain against its structure
    print("      chain  clock     flops  inverters  shifts  inversion")
    for chain in range(CHAINS):
        applied = [bits[chain] for bits in pattern]
        output_bits = [word[CHAINS - 1 - chain] for word in observed]
        length, inversion, problem = measure(applied, output_bits, start)
        flops, inverters, clocks = built[chain]
        print(f"      {chain:5d}  {clocks:8} {str(flops):>6} {inverters:10d} {str(length):>7} {str(inversion):>10}")
        if problem:
            failures.append(f"chain {chain}: {problem}")
        elif flops is None:
            continue
        elif length != flops:
            failures.append(f"chain {chain} shifts through {length} stages, the netlist has {flops} flops on it")
        elif inversion != flops % 2:
            failures.append(f"chain {chain} returns the pattern {'inverted' if inversion else 'true'}, "
                            f"but {flops} flops predict {'inverted' if flops % 2 else 'true'}")

    if failures:
        return verdict(arguments.figure, failures, "")
    summary = (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift {len(pattern)} cycles "
               f"and return every pattern with the inversion of their flop count")
    return verdict(arguments.figure, [], summary)


if __name__ == "__main__":
    sys.exit(main())
