#!/usr/bin/env python3
# ==============================================================================
# chain_eight.py
# Joint timing of eight abutted instances
# ==============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

HANDOFF = Path(__file__).resolve().parents[1] / "handoff"
sys.path.insert(0, str(HANDOFF))

from both_levels import lef_macros, liberty_names, verilog_ports  # noqa: E402
from verdict import check, fail, failures, listed  # noqa: E402

SESSION_SCRIPT = Path(__file__).resolve().parent / "chain_eight.tcl"
TOP            = "chain_eight"
COUNT          = 8
GROUPS         = ("csc", "ring")
CLOCK_OF       = {"csc": "clk", "ring": "ring_clk"}
TIMEOUT        = 900

# A slack beyond this is OpenSTA's way of saying that nothing was timed
UNTIMED        = 1e20


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def lef_size(path, cell):
    text = path.read_text()
    match = re.search(r"^MACRO\s+" + re.escape(cell) + r"\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
    return (float(match.group(1)), float(match.group(2))) if match else None


def sdc_clocks(path):
    """Period and setup and hold uncertainty of each clock on a port, in ps."""
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    if not re.search(r"^set_units .*-time ps", text, re.M):
        return None
    clocks = {}
    for name, period, port in re.findall(r"^create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^}]+)\}\]",
                                         text, re.M):
        clocks[port] = {"name": name, "period": float(period)}
    for kind, value, name in re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)\s*$", text, re.M):
        for clock in clocks.values():
            if clock["name"] == name:
                clock[kind] = float(value)
    return clocks


def sdc_derates(path):
    text = path.read_text()
    return {kind: float(value) for kind, value in
            re.findall(r"^set_timing_derate -(early|late) (\S+)\s*$", text, re.M)}


def joint_ports(ports):
    """Pairs of (output, input, width) that abut, by group."""
    widths = {name: width for _, width, name in ports}
    directions = {name: direction for direction, _, name in ports}
    pairs = {group: [] for group in GROUPS}
    for name in sorted(widths):
        match = re.match(r"^(csc|ring)_out_(\w+)$", name)
        if match and directions[name] == "output":
            partner = f"{match.group(1)}_in_{match.group(2)}"
            if directions.get(partner) == "input" and widths[partner] == widths[name]:
                pairs[match.group(1)].append((name, partner, widths[name]))
            else:
                pairs[match.group(1)].append((name, None, widths[name]))
    return pairs


def bits(name, width):
    """Bit names of a port as the session prints them."""
    match = re.match(r"\[(\d+):(\d+)\] ", width)
    if not match:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# ------------------------------------------------------------------------------
# Chain netlist
# ------------------------------------------------------------------------------

def write_netlist(path, cell, pairs, count):
    """Eight instances, each joint wired output to input, the head's cascade
    input tied low as the chip must, and the chain ends on top ports."""
    ports = [f"{clock}_{position}" for clock in ("clk", "ring_clk") for position in range(count)]
    declarations = [f"    input {port};" for port in ports]
    wires = []
    for group in GROUPS:
        for output, partner, width in pairs[group]:
            if group == "ring":
                ports.append(partner)
                declarations.append(f"    input {width}{partner};")
            ports.append(output)
            declarations.append(f"    output {width}{output};")
            for position in range(count - 1):
                wires.append(f"    wire {width}joint{position + 1}_{output};")

    instances = []
    for position in range(count):
        connections = [f"        .clk(clk_{position})", f"        .ring_clk(ring_clk_{position})"]
        for group in GROUPS:
            for output, partner, width in pairs[group]:
                if position == 0:
                    size = len(bits(output, width))
                    source = partner if group == "ring" else f"{size}'b0"
                else:
                    source = f"joint{position}_{output}"
                target = output if position == count - 1 else f"joint{position + 1}_{output}"
                connections.append(f"        .{partner}({source})")
                connections.append(f"        .{output}({target})")
        instances.append(f"    {cell} u_{position} (\n" + ",\n".join(connections) + "\n    );")

    lines = [f"module {TOP} (", ",\n".join(f"    {port}" for port in ports), ");"]
    lines += declarations + [""] + wires + [""] + instances + ["", "endmodule", ""]
    path.write_text(f"// {path.name}\n// Generated by scripts/chain/chain_eight.py from the views' ports\n"
                    + "\n".join(lines))


# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

def run_sessions(sessions, threads):
    """Start every session, then wait for all. Returns the output of each."""
    started = {}
    for name, environment in sessions.items():
        command = ["openroad", "-no_init", "-exit", "-threads", str(threads), str(SESSION_SCRIPT)]
        log = open(environment["CHAIN_LOG"], "w")
        try:
            started[name] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
        except FileNotFoundError:
            log.close()
            fail("openroad is not on PATH")
            return {}
    results = {}
    for name, (process, log) in started.items():
        try:
            status = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        log.close()
        results[name] = (status, Path(sessions[name]["CHAIN_LOG"]).read_text())
    return results


def parse_slack(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < UNTIMED else None


# ------------------------------------------------------------------------------
# Checks of one session
# ------------------------------------------------------------------------------

def check_placement(lines, cell, pitch, count, pairs, units):
    places = {fields[1]: fields[2:] for fields in (line.split() for line in lines if line.startswith("place "))}
    step = round(pitch * units)
    boxes = []
    for position in range(count):
        name = f"u_{position}"
        master, orient, *box = places.get(name, ["none", "none", "0", "0", "0", "0"])
        box = [int(value) for value in box]
        boxes.append(box)
        check(master == cell and orient == "R0" and box[0] == position * step and box[1] == 0,
              f"{name} is a {cell} in R0 at x = {position * pitch:.2f} um",
              f"{master} in {orient} at ({box[0] / units:.3f}, {box[1] / units:.3f}) um")
    if len(places) != count:
        fail(f"{len(places)} instances placed, {count} expected")
        return
    for position in range(1, count):
        west, east = boxes[position - 1], boxes[position]
        check(west[2] == east[0] and west[1] == east[1] and west[3] == east[3],
              f"u_{position - 1} and u_{position} abut with equal outlines",
              f"east edge at {west[2] / units:.3f} um, next west edge at {east[0] / units:.3f} um")

    # An output pin must touch its partner on the same layer and track
    shapes = {}
    for fields in (line.split() for line in lines if line.startswith("pin ")):
        shapes.setdefault((fields[1], fields[2]), []).append((fields[3], *map(int, fields[4:8])))
    for position in range(1, count):
        apart = []
        matched = 0
        for group in GROUPS:
            for output, partner, width in pairs[group]:
                for out_bit, in_bit in zip(bits(output, width), bits(partner, width)):
                    west = shapes.get((f"u_{position - 1}", out_bit), [])
                    east = shapes.get((f"u_{position}", in_bit), [])
                    touching = any(a[0] == b[0] and a[3] == b[1] and a[2] == b[2] and a[4] == b[4]
                                   for a in west for b in east)
                    if touching:
                        matched += 1
                    else:
                        apart.append(out_bit)
        check(not apart, f"joint {position}: the {matched + len(apart)} output pins of u_{position - 1} touch "
              f"their inputs on u_{position}", f"{len(apart)} apart, {listed(apart)}")


def check_timing(lines, delay, count, pairs):
    """Worst slack of each joint and group, and a timed check on every input."""
    endpoints = {}
    for fields in (line.split() for line in lines if line.startswith("endpoint ")):
        endpoints.setdefault((int(fields[1]), fields[2]), []).append((fields[3], parse_slack(fields[4])))
    joints = {}
    for fields in (line.split() for line in lines if line.startswith("joint ")):
        joints[(int(fields[1]), fields[2])] = (fields[3], fields[4], parse_slack(fields[5]))

    worst = {}
    for position in range(1, count):
        for group in GROUPS:
            wanted = sum(len(bits(partner, width)) for _, partner, width in pairs[group])
            pins = endpoints.get((position, group), [])
            untimed = [name for name, slack in pins if slack is None]
            check(len(pins) == wanted and not untimed,
                  f"joint {position} {group}: {wanted} inputs of u_{position} timed ({delay})",
                  f"{len(pins)} reported, untimed {listed(untimed)}")
            start, end, slack = joints.get((position, group), ("none", "none", None))
            upstream, downstream = f"u_{position - 1}/", f"u_{position}/"
            if check(slack is not None and start.startswith(upstream) and end.startswith(downstream),
                     f"joint {position} {group}: worst {delay} path from {start} to {end}",
                     f"slack {slack}"):
                worst[(position, group)] = slack
                check(slack >= 0, f"joint {position} {group}: {delay} slack {slack:+.1f} ps",
                      "negative")
    return worst


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def parse_arrivals(text, clock):
    try:
        values = [float(value) for value in text.split()]
    except ValueError:
        values = []
    if len(values) != COUNT or not all(math.isfinite(value) for value in values):
        raise SystemExit(f"chain_eight: the {clock} arrivals must be {COUNT} numbers in ps, not '{text}'")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--pitch", type=float, required=True, help="chain pitch in um")
    parser.add_argument("--clk-arrival", required=True, help=f"{COUNT} clk arrivals in ps, head first")
    parser.add_argument("--ring-arrival", required=True, help=f"{COUNT} ring_clk arrivals in ps, head first")
    parser.add_argument("--derate", choices=("sdc", "none"), default="sdc",
                        help="put the SDC's derates on the models' arcs, for views written without them")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--figure", type=Path)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    cell, mode, views = arguments.cell, arguments.mode, arguments.views
    arrivals = {"clk": parse_arrivals(arguments.clk_arrival, "clk"),
                "ring_clk": parse_arrivals(arguments.ring_arrival, "ring_clk")}
    corners = {"max": arguments.setup_corner, "min": arguments.hold_corner}

    def verdict():
        line = "chain-eight: " + ("pass" if not failures else f"FAIL, {len(failures)} failed")
        print(line)
        if arguments.figure:
            arguments.figure.write_text(line + "\n")
        return 0 if not failures else 1

    # Views
    files = {"lef": views / f"{cell}.lef", "v": views / f"{cell}.v"}
    for corner in sorted(set(corners.values())):
        files[f"lib_{corner}"] = views / f"{cell}_{mode}_{corner}.lib"
        files[f"sdc_{corner}"] = views / f"{cell}_{mode}_{corner}.sdc"
    absent = [str(file) for file in [arguments.tech_lef] + list(files.values())
              if not file.is_file() or file.stat().st_size == 0]
    if not check(not absent, f"{cell}: the LEF, netlist and {mode} Liberty and SDC at "
                 f"{' and '.join(sorted(set(corners.values())))} are in {views}", f"missing {listed(absent)}"):
        return verdict()

    check(lef_macros(files["lef"]) == [cell], f"{files['lef'].name} holds the one macro {cell}",
          f"macros {listed(lef_macros(files['lef']))}")
    size = lef_size(files["lef"], cell)
    check(size is not None and abs(size[0] - arguments.pitch) < 5e-4,
          f"{files['lef'].name} is {arguments.pitch:.2f} um wide, the chain pitch",
          f"SIZE {size[0] if size else 'none'} um")
    modules, ports = verilog_ports(files["v"])
    check(modules == [cell] and ports, f"{files['v'].name} holds the one module {cell}",
          f"modules {listed(modules)}, {len(ports)} ports")
    pairs = joint_ports(ports)
    for group in GROUPS:
        unpaired = [output for output, partner, _ in pairs[group] if partner is None]
        check(pairs[group] and not unpaired,
              f"{group}: {len(pairs[group])} output ports, each with an input of its name and width",
              f"{len(pairs[group])} outputs, unpaired {listed(unpaired)}")
    clocks = {}
    derates = {}
    for corner in sorted(set(corners.values())):
        libraries, cells = liberty_names(files[f"lib_{corner}"])
        check(libraries == [f"{cell}_{mode}_{corner}"] and cells == [cell],
              f"{files[f'lib_{corner}'].name} is library {cell}_{mode}_{corner} with the one cell {cell}",
              f"libraries {listed(libraries)}, cells {listed(cells)}")
        clocks[corner] = sdc_clocks(files[f"sdc_{corner}"]) or {}
        complete = all(port in clocks[corner] and {"period", "setup", "hold"} <= set(clocks[corner][port])
                       for port in CLOCK_OF.values())
        check(complete, f"{files[f'sdc_{corner}'].name} gives period and uncertainty of clk and ring_clk in ps",
              f"found {clocks[corner]}")
        derates[corner] = sdc_derates(files[f"sdc_{corner}"])
        check(set(derates[corner]) == {"early", "late"}, f"{files[f'sdc_{corner}'].name} gives early and late "
              f"derates {derates[corner]}", "not both")
    if failures:
        return verdict()

    # Chain netlist and one session per check
    netlist = work / f"{TOP}.v"
    write_netlist(netlist, cell, pairs, COUNT)
    sessions = {}
    for delay, corner in corners.items():
        settings = []
        for port in CLOCK_OF.values():
            clock = clocks[corner][port]
            settings += [port, str(clock["period"]), str(clock["setup"]), str(clock["hold"])]
        sessions[delay] = dict(os.environ, CHAIN_TECH_LEF=str(arguments.tech_lef), CHAIN_LEF=str(files["lef"]),
                               CHAIN_LIB=str(files[f"lib_{corner}"]), CHAIN_NETLIST=str(netlist), CHAIN_TOP=TOP,
                               CHAIN_CELL=cell, CHAIN_COUNT=str(COUNT), CHAIN_PITCH=str(arguments.pitch),
                               CHAIN_DELAY=delay, CHAIN_CLOCKS=" ".join(settings),
                               CHAIN_DERATES=" ".join(f"{kind} {factor}" for kind, factor in derates[corner].items()
                                                      if arguments.derate == "sdc"),
                               CHAIN_ARRIVALS=" ".join(f"{port} {{{' '.join(map(str, values))}}}"
                                                       for port, values in arrivals.items()),
                               CHAIN_LOG=str(work / f"session_{delay}_{corner}.log"))
    results = run_sessions(sessions, arguments.threads)
    if len(results) != len(sessions):
        return verdict()

    slacks = {}
    for delay, corner in corners.items():
        status, log = results[delay]
        lines = log.splitlines()
        complaints = [line for line in lines if re.search(r"\berror\b|\bwarning\b", line, re.I)]
        check(status == 0 and "session done" in lines, f"{delay} session at {corner} ran to its end",
              f"exit {status}, last line {(lines or ['none'])[-1][:160]}")
        check(not complaints, f"{delay} session at {corner} gave no error or warning",
              f"{len(complaints)}, first {(complaints or [''])[0][:160]}")
        macro = [line.split() for line in lines if line.startswith("macro ")]
        if not check(len(macro) == 1, f"{delay} session read the macro", f"{len(macro)} macro lines"):
            continue
        units = int(macro[0][4])
        check_placement(lines, cell, arguments.pitch, COUNT, pairs, units)
        slacks[delay] = check_timing(lines, delay, COUNT, pairs)

    # Table of the joints
    rows = [f"joint  skew clk  skew ring_clk  setup {corners['max']} csc  ring  hold {corners['min']} csc  ring  (ps)"]
    for position in range(1, COUNT):
        skews = [arrivals[clock][position] - arrivals[clock][position - 1] for clock in ("clk", "ring_clk")]
        values = [slacks.get(delay, {}).get((position, group)) for delay in ("max", "min") for group in GROUPS]
        rows.append(f"{position:>5}  {skews[0]:>+8.1f}  {skews[1]:>+13.1f}  "
                    + "  ".join(f"{value:>+12.1f}" if value is not None else f"{'none':>12}" for value in values))
    for delay in ("max", "min"):
        for group in GROUPS:
            values = [value for (position, kind), value in slacks.get(delay, {}).items() if kind == group]
            if len(values) == COUNT - 1:
                rows.append(f"worst {'setup' if delay == 'max' else 'hold'} at {corners[delay]} of the {group} "
                            f"joints: {min(values):+.1f} ps")
    rows.append(f"clk arrivals {' '.join(f'{value:g}' for value in arrivals['clk'])} ps, "
                f"ring_clk arrivals {' '.join(f'{value:g}' for value in arrivals['ring_clk'])} ps, head first")
    applied = ", ".join(f"{kind} {factor:g}" for kind, factor in derates[corners["max"]].items())
    rows.append("skew is the downstream arrival less the upstream one")
    rows.append(f"derates on the models' arcs: {applied if arguments.derate == 'sdc' else 'none'}")
    print("\n".join(rows))
    (work / "joints.txt").write_text("\n".join(rows) + "\n")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
