#!/usr/bin/env python3
# =============================================================================
# cascade_latency.py
# Cascade latency in enabled edges, measured in simulation
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus  # noqa: E402
from level import ID_BASE, Level, LevelError, add_argument  # noqa: E402

BENCH        = Path(__file__).resolve().parent / "cascade_latency_tb.sv"
LIMIT        = 4
HEAD_OFFSET  = 9
ADDRESS_ID   = 0x00
ADDRESS_CTRL = 0x01
UPSTREAM     = ("middle", "tail")

# The model is imported once the level has set its lane count
scamander    = None
ROLES        = {}


class CheckFailure(Exception):
    pass


# The local-sum FIFO stays empty, so every upstream beat meets a zero local sum
def expected_beat(role, beat, shift):
    halves = (scamander.cascade_output(ROLES[role], shift, half, 0) for half in scamander.unpack_beat(beat))
    return scamander.pack_beat(*halves)


def parse_hex(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


# =============================================================================
# Register ring
# =============================================================================

def check_ring_access(fields):
    """Return the data of one acknowledged ring access."""
    kind, address = fields[1], int(fields[2], 16)
    register = {ADDRESS_ID: "ID", ADDRESS_CTRL: "CTRL"}.get(address, f"0x{address:02x}")
    if fields[3] == "lost":
        raise CheckFailure(f"the ring {kind} of {register} never returned")
    data = parse_hex(fields[3])
    if fields[5] != "0001":
        raise CheckFailure(f"the ring {kind} of {register} was not acknowledged, status {fields[5]}")
    if kind == "read" and address != ADDRESS_ID and data != parse_hex(fields[7]):
        raise CheckFailure(f"{register} read back as 0x{fields[3]}, written 0x{fields[7]}")
    return data


# =============================================================================
# Middle and tail
# =============================================================================

def upstream_latency(role, beats, outputs, shift):
    """Match every beat offered to its output and return the worst latency."""
    remaining = list(outputs)
    worst = 0
    for index, taken, beat in beats:
        expected = expected_beat(role, beat, shift)
        match = next((output for output in remaining if output[1] == expected and output[0] >= taken), None)
        if match is None:
            raise CheckFailure(f"{role} beat {index} ({beat:016x}) never reached csc_out as {expected:016x}")
        remaining.remove(match)
        latency = match[0] - taken + 1
        print(f"      {role} beat {index} {beat:016x} out {expected:016x} in {latency}")
        worst = max(worst, latency)
    if remaining:
        raise CheckFailure(f"{len(remaining)} beats at csc_out in the {role} role match no beat offered")
    return worst


# =============================================================================
# Head
# =============================================================================

# The banks hold zero weights after reset. Every head beat of the first
# subcarrier must therefore be zero, and anything else came from csc_in.
def check_head(antenna_edge, outputs, lanes):
    if len(outputs) != lanes:
        raise CheckFailure(f"the head gave {len(outputs)} beats for one subcarrier, expected {lanes}")
    for lane, (edge, data) in enumerate(outputs):
        offset = edge - antenna_edge
        print(f"      head beat {lane} {'x' * 16 if data is None else f'{data:016x}'} at e + {offset}")
        if offset != HEAD_OFFSET + lane:
            raise CheckFailure(f"the head loaded beat {lane} at e + {offset}, specified e + {HEAD_OFFSET + lane}")
        if data is None:
            raise CheckFailure(f"head beat {lane} is unknown")
        if data != 0:
            raise CheckFailure(f"head beat {lane} is not the zero local sum, so csc_in was not ignored")


# =============================================================================
# Bench output
# =============================================================================

def judge(output, expected_lanes):
    """Return the worst latency of each upstream role and the lane count."""
    lanes = None
    ctrl = None
    role_ctrl = {}
    beats = {role: [] for role in UPSTREAM}
    outputs = {role: [] for role in (*UPSTREAM, "head")}
    antenna_edge = None

    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RING":
            print(f"      {line}")
            data = check_ring_access(fields)
            if fields[1] == "read" and int(fields[2], 16) == ADDRESS_ID:
                if data is None or data != ID_BASE + expected_lanes:
                    raise CheckFailure(f"ID read back as 0x{fields[3]}, the level has {expected_lanes} lanes "
                                       f"(0x{ID_BASE + expected_lanes:04X})")
                lanes = data - ID_BASE
            elif fields[1] == "read":
                ctrl = data
        elif fields[0] == "BEAT":
            role_ctrl.setdefault(fields[1], ctrl)
            beats[fields[1]].append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == "HEAD":
            role_ctrl["head"] = ctrl
            antenna_edge = int(fields[3])
        elif fields[0] == "OUT":
            phase, edge, valid, data = fields[1], int(fields[2]), fields[3], parse_hex(fields[4])
            if phase not in outputs or valid != "1":
                raise CheckFailure(f"csc_out_valid {valid} with data {fields[4]} at enabled edge {edge} "
                                   f"during the {phase} phase")
            outputs[phase].append((edge, data))

    if "DONE" not in output.splitlines():
        raise CheckFailure("the bench ended early")
    if lanes is None or any(not beats[role] for role in ROLES) or antenna_edge is None:
        raise CheckFailure("the bench left out the ID read, a role or the head subcarrier")

    # CTRL read back before each role
    for role, bits in (*ROLES.items(), ("head", scamander.ROLE_HEAD)):
        if role_ctrl.get(role) is None or role_ctrl[role] & 0b11 != bits:
            raise CheckFailure(f"the {role} role ran without CTRL read back as a {role}")

    latencies = {role: upstream_latency(role, beats[role], outputs[role], (role_ctrl[role] >> 4) & 0xF)
                 for role in ROLES}
    check_head(antenna_edge, outputs["head"], lanes)
    return latencies, lanes, len(beats["middle"])


def figure_text(latencies, lanes, beats, view):
    if latencies["middle"] == latencies["tail"]:
        upstream = f"{latencies['middle']} enabled edges from csc_in to csc_out in the middle and tail roles"
    else:
        upstream = (f"{latencies['middle']} enabled edges from csc_in to csc_out in the middle role "
                    f"and {latencies['tail']} in the tail role")
    return (f"{upstream}, {beats} beats each under a random enable, limit {LIMIT}, "
            f"the head ignores csc_in and loads beat l at e + {HEAD_OFFSET} + l as specified "
            f"(l = 0 to {lanes - 1}), CTRL written and read back over the ring, in the {view}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this netlist; without it, the RTL")
    add_argument(parser)
    parser.add_argument("--models")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design description's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figure", required=True)
    arguments = parser.parse_args()

    figure = Path(arguments.figure)
    view = "netlist" if arguments.netlist else "RTL"

    def fail(message):
        print(f"FAIL  {message}")
        figure.write_text(f"cascade_latency: FAIL, {message}\n")
        print("cascade_latency: FAIL")
        return 1

    global scamander
    try:
        level = Level(arguments.level)
        scamander = level.model()
    except LevelError as error:
        return fail(f"cannot run, {error}")
    ROLES.update(middle=scamander.ROLE_MIDDLE, tail=scamander.ROLE_TAIL)

    try:
        if arguments.netlist:
            level.check_netlist(arguments.netlist)
            sources = icarus.netlist_sources(arguments.netlist, arguments.models)
        elif arguments.rtl:
            sources = [Path(name) for name in arguments.rtl] + [icarus.SRAM_MODEL]
        else:
            sources = icarus.rtl_sources(level)
        output = icarus.run(BENCH, "cascade_latency_tb", sources, arguments.work, timeout=600,
                            defines=level.defines)
    except LevelError as error:
        return fail(f"cannot run, {error}")
    except icarus.SimulationError as error:
        return fail(f"simulation of the {view} did not run ({str(error).splitlines()[0]})")

    try:
        latencies, lanes, beats = judge(output, level.lanes)
    except CheckFailure as error:
        return fail(f"{error} in the {view}")
    except (ValueError, IndexError, KeyError) as error:
        return fail(f"unparsed bench line in the {view} ({error})")

    message = figure_text(latencies, lanes, beats, view)
    if max(latencies.values()) > LIMIT:
        return fail(message)
    figure.write_text(f"cascade_latency: pass, {message}\n")
    print(f"ok    {message}")
    print("cascade_latency: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
