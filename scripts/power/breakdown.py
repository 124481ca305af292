#!/usr/bin/env python3
# =============================================================================
# breakdown.py
# Sign-off power by group, unit and clock
# =============================================================================

import argparse
import bisect
import collections
import gzip
import itertools
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TRACE_SCRIPT = Path(__file__).resolve().parent / "trace_netlist.tcl"

HOLD_NAME    = r"^hold[0-9]+$"
UNIT_NAME    = re.compile(r"^(u_[A-Za-z0-9_]+(?:\[\d+\])?)\.")
TOP_UNIT     = "top level"
FLOP         = re.compile(r"^(DFF|SDF)")
GATE_MASTER  = "ICGx8DC_ASAP7_75t_L"
ENABLE_PIN   = "ce_in"
CLOCK_PIN    = "CLK"

# ASAP7 master families. A master that matches none is left unassigned.
KINDS = [
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")),
    ("register", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("gate",     re.compile(r"^ICG")),
    ("buffer",   re.compile(r"^(BUF|HB|INV|CKINV)")),
    ("logic",    re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|A2O1A1|O2A1O1|MAJ|FA|HA)")),
]

SUM_TOLERANCE_MW = 0.01
BANDS            = [(0.99, 2.0, "99% and over"), (0.5, 0.99, "50% to 99%"), (0.1, 0.5, "10% to 50%"),
                    (0.01, 0.1, "1% to 10%"), (0.0, 0.01, "below 1%")]
FULL_RATE        = 0.99
ACCESS_AGREEMENT = 0.01

GROUPS = [
    ("sram_clock",    "SRAM clock pins"),
    ("sram_other",    "SRAM leakage and other pins"),
    ("sram_estimate", "SRAM estimate of the limits"),
    ("logic",         "combinational cells"),
    ("register",      "registers"),
    ("clock",         "clock-tree buffers, inverters and gates"),
    ("hold",          "hold cells"),
    ("physical",      "tie, tap, fill and decap cells"),
]


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def parse_liberty(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def plain(token):
        return token[1:-1] if token.startswith('"') else token

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    # A simple attribute ends at its semicolon or, where that is left out, at the line's end
    def body(group):
        nonlocal position
        skip_lines()
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            skip_lines()
            following = tokens[position] if position < len(tokens) else ""
            position += 1
            if name == ";":
                position -= 1
            elif following == ":":
                values = []
                while tokens[position] not in (";", "\n"):
                    values.append(plain(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(values)
            elif following == "(":
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments.append(plain(tokens[position]))
                    position += 1
                position += 1
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Failure(f"{source}: unparsed Liberty at '{name} {following}'")
            skip_lines()

    top = Group("file", [])
    try:
        body(top)
    except IndexError:
        raise Failure(f"{source}: Liberty ends inside a group")
    return top


class Library:
    def __init__(self, paths):
        self.paths = paths
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.endswith(".gz") else open
            try:
                with opener(path, "rt") as file:
                    self.texts[path] = file.read()
            except OSError as error:
                raise Failure(f"cannot read Liberty {path}: {error}")
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        pattern = re.compile(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name))
        for path in self.paths:
            text = self.text(path)
            found = pattern.search(text)
            if not found:
                continue
            depth = 0
            for end in range(found.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            head = text[:found.start()]
            capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
            leak_unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w)W\"?", head)
            unit = re.search(r"voltage_unit\s*:\s*\"?1V\"?", head)
            if not capacitance or not voltage or not unit or not leak_unit:
                raise Failure(f"{path}: no capacitive_load_unit, leakage_power_unit, nom_voltage or "
                              f"a voltage_unit of 1V before cell {name}")
            scale = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
            if scale is None:
                raise Failure(f"{path}: capacitive_load_unit in {capacitance.group(2)}")
            cell = parse_liberty(text[found.start():end + 1], path).groups[0]
            # Table energies are in the capacitance unit times 1 V squared
            cell.farad = float(capacitance.group(1)) * scale
            cell.volts = float(voltage.group(1))
            cell.watt = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}[leak_unit.group(1)]
            cell.path = path
            self.cells[name] = cell
            return cell
        raise Failure(f"no Liberty of sign-off's power run holds cell {name}")


def pin_of(cell, name):
    pins = cell.children("pin", name)
    if not pins:
        raise Failure(f"{cell.path}: cell {cell.arguments[0]} has no pin {name}")
    return pins[0]


def axis(group, name):
    return [float(value) for value in group.attributes[name][0].split(",")]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = max(1, min(bisect.bisect_left(points, x), len(points) - 1))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - low) / (high - low)


def lookup(table, slew, load):
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if "index_1" not in table.attributes:
        return rows[0][0]
    first = axis(table, "index_1")
    if "index_2" in table.attributes:
        second = axis(table, "index_2")
        return interpolate(first, [interpolate(second, row, load) for row in rows], slew)
    return interpolate(first, rows[0] if len(rows) == 1 else [row[0] for row in rows], slew)


# Conditions, pin energies and supplies are combined as OpenSTA does: each
# transition takes the mean of the rise and fall tables, an input pin's
# groups are weighted by the odds of their condition, an output pin's are
# averaged by those odds, and the VDD and VSS groups add up.
def transition_energy(power, slew, load):
    tables = [table for table in power.groups if table.kind in ("rise_power", "fall_power")]
    return sum(lookup(table, slew, load) for table in tables) / 2


def probability(when, high):
    if not when:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ")
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        weight = math.prod(high[name] if value else 1 - high[name] for name, value in zip(names, values))
        if weight and eval(expression, {"__builtins__": {}}, dict(zip(names, values))):
            total += weight
    return total


def input_power(cell, pin, density, high, slew):
    energy = sum(probability(power.attributes.get("when"), high) * transition_energy(power, slew, 0.0)
                 for power in pin_of(cell, pin).children("internal_power")
                 if "related_pin" not in power.attributes)
    return energy * cell.farad * density


def output_power(cell, pin, density, high, slew, load):
    energy = 0.0
    by_supply = collections.defaultdict(list)
    for power in pin_of(cell, pin).children("internal_power"):
        by_supply[power.attributes.get("related_pg_pin")].append(power)
    for powers in by_supply.values():
        odds = [probability(power.attributes.get("when"), high) for power in powers]
        if sum(odds) > 0:
            energy += sum(odd * transition_energy(power, slew, load) for odd, power in zip(odds, powers)) / sum(odds)
    return energy * cell.farad * density


def leakage(cell):
    unconditioned = [float(power.attributes["value"]) for power in cell.children("leakage_power")
                     if "when" not in power.attributes]
    value = sum(unconditioned) if unconditioned else float(cell.attributes.get("cell_leakage_power", 0.0))
    return value * cell.watt


def capacitance(cell, pin):
    return float(pin_of(cell, pin).attributes["capacitance"]) * cell.farad


def clock_pin(cell):
    pins = [pin.arguments[0] for pin in cell.children("pin") if pin.attributes.get("clock") == "true"]
    if len(pins) != 1:
        raise Failure(f"{cell.path}: cell {cell.arguments[0]} has {len(pins)} clock pins")
    return pins[0]


def clock_edge_energy(cell, pin):
    values = set()
    for power in pin_of(cell, pin).children("internal_power"):
        if "when" in power.attributes:
            raise Failure(f"{cell.path}: the clock pin's energy of {cell.arguments[0]} has a condition")
        for table in power.groups:
            if table.kind in ("rise_power", "fall_power"):
                values |= {float(value) for row in table.attributes["values"] for value in row.split(",")}
    if len(values) != 1:
        raise Failure(f"{cell.path}: the clock pin's energy of {cell.arguments[0]} is not one value: {sorted(values)}")
    return values.pop() * cell.farad


# -----------------------------------------------------------------------------
# Sign-off outputs
# -----------------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the figures of {path}: {error}")
    for name in ("power_mw", "macro_power_mw", "workload_ns", "period_ns", "clock_slew_ps"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: no figure {name}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    instances = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: not the header of sign-off's instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leak, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        if abs(internal + switching + leak - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leak, "total": total}
    if len(instances) != len(lines) - 1:
        raise Failure(f"{path}: an instance is listed twice")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


# Toggles per second and fraction of time high of every pin
def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        found = ACTIVITY.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("foreach {objects setter}"):
            break
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_libraries(folder):
    path = folder / "power" / "power.tcl"
    try:
        found = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not found:
        raise Failure(f"{path}: no list of Liberty files")
    return Library(re.findall(r'"([^"]+)"', found.group(1)))


# Included files are named from the checkout's root, as sign-off reads them.
# The include is one file or a list of them.
def read_estimates(config):
    estimates = {}
    try:
        settings = tomllib.loads(config.read_text())
        included = settings.get("include", [])
        if isinstance(included, str):
            included = [included]
        tables = [tomllib.loads((config.parent.parent / name).read_text()) for name in included] + [settings]
    except (OSError, TypeError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read the macro estimates from {config}: {error}")
    for table in tables:
        for master, value in table.get("power", {}).get("macro_mw", {}).items():
            estimates[master] = value * 1e-3
    return estimates


def read_accesses(path):
    counts = {}
    try:
        lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["wrapper", "cycles", "reads", "writes", "unknown"]:
        raise Failure(f"{path}: not a table of sram_accesses.py")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or not all(field.isdigit() for field in fields[1:]):
            raise Failure(f"{path}: unparsed line: {line}")
        counts[fields[0]] = [int(field) for field in fields[1:]]
    return counts


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, master, kind):
        self.name = name
        self.master = master
        self.kind = kind
        self.pins = {}

    def nets(self, direction):
        return [net for io, net in self.pins.values() if io == direction]


class Netlist:
    def __init__(self, cells_file, chains_file):
        self.cells = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        try:
            lines = cells_file.read_text().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {cells_file}: {error}")
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "port" and len(fields) == 4:
                _, name, io, net = fields
                if io == "INPUT":
                    self.drivers[net] = ("port", name)
                else:
                    self.outputs[net].append(name)
            elif fields[0] == "inst" and len(fields) >= 4 and (len(fields) - 4) % 3 == 0:
                name, master, master_type = fields[1:4]
                kind = "sram" if master_type.startswith("BLOCK") else \
                    next((kind for kind, rule in KINDS if rule.match(master)), None)
                cell = self.cells[name] = Cell(name, master, kind)
                for pin, io, net in zip(fields[4::3], fields[5::3], fields[6::3]):
                    cell.pins[pin] = (io, net)
                    if io == "OUTPUT":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
            else:
                raise Failure(f"{cells_file}: unparsed line: {line[:120]}")
        self.chains = {}
        try:
            lines = chains_file.read_text().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {chains_file}: {error}")
        for line in lines:
            fields = line.split("\t")
            if len(fields) < 4 or not fields[2].isdigit():
                raise Failure(f"{chains_file}: unparsed line: {line[:120]}")
            self.chains[fields[0]] = fields[3:]


def trace(odb, work, threads):
    cells_file = work / "cells.tsv"
    chains_file = work / "hold_chains.tsv"
    for file in (cells_file, chains_file):
        file.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_CELLS=str(cells_file),
                       POWER_CHAINS=str(chains_file), POWER_HOLD_PATTERN=HOLD_NAME)
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), str(TRACE_SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise Failure("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise Failure("trace_netlist.tcl took longer than 30 minutes")
    (work / "trace_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not chains_file.is_file():
        raise Failure(f"trace_netlist.tcl failed, see {work / 'trace_netlist.log'}")
    return Netlist(cells_file, chains_file)


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

def single_input(cell):
    inputs = cell.nets("INPUT")
    if len(inputs) != 1:
        raise Failure(f"buffer {cell.name} ({cell.master}) has {len(inputs)} connected inputs")
    return inputs[0]


# Nets from the clock pins of registers, gates and macros back through
# buffers, inverters and gates, each with the source that it reaches
def clock_network(netlist, macro_clock):
    roots = {}

    def root(net):
        path = []
        while net not in roots:
            path.append(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                source = ("undriven", net)
                break
            if driver[0] == "port":
                source = driver
                break
            cell = netlist.cells[driver[0]]
            if cell.kind == "buffer":
                net = single_input(cell)
            elif cell.kind == "gate":
                net = cell.pins[CLOCK_PIN][1]
            else:
                source = ("cell", cell.name)
                break
        else:
            source = roots[net]
        for step in path:
            roots[step] = source
        return source

    pins = {}
    for cell in netlist.cells.values():
        pin = macro_clock.get(cell.master) if cell.kind == "sram" else CLOCK_PIN
        if cell.kind in ("register", "gate", "sram") and pin in cell.pins:
            pins[cell.name] = root(cell.pins[pin][1])
    return roots, pins


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

class Units:
    SEQUENTIAL = ("register", "gate", "sram")

    def __init__(self, netlist):
        self.netlist = netlist
        self.names = [None]
        self.bits = {}
        self.forward = {}
        self.backward = {}
        self.loops = 0

    def named(self, cell):
        found = UNIT_NAME.match(cell.name)
        if found:
            return found.group(1)
        return TOP_UNIT if cell.kind in self.SEQUENTIAL else None

    def bit(self, unit):
        if unit not in self.bits:
            self.bits[unit] = 1 << len(self.names)
            self.names.append(unit)
        return self.bits[unit]

    # Bit 0 of a cone's mask stands for the ports
    def cone(self, net, memo, step):
        stack = [net]
        while stack:
            current = stack[-1]
            if memo.get(current) is not None:
                stack.pop()
                continue
            nexts, mask = step(current)
            if current not in memo:
                memo[current] = None
                self.loops += sum(1 for following in nexts if following in memo and memo[following] is None)
                pending = [following for following in nexts if following not in memo]
                if pending:
                    stack.extend(pending)
                    continue
            for following in nexts:
                mask |= memo.get(following) or 0
            memo[current] = mask
            stack.pop()
        return memo[net]

    def step_forward(self, net):
        nexts, mask = [], 1 if self.netlist.outputs.get(net) else 0
        for name, _ in self.netlist.sinks.get(net, []):
            cell = self.netlist.cells[name]
            if cell.kind in self.SEQUENTIAL:
                mask |= self.bit(self.named(cell))
            else:
                nexts.extend(cell.nets("OUTPUT"))
        return nexts, mask

    def step_backward(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return [], 1 if driver else 0
        cell = self.netlist.cells[driver[0]]
        if cell.kind in self.SEQUENTIAL:
            return [], self.bit(self.named(cell))
        return cell.nets("INPUT"), 0

    def of(self, cell):
        unit = self.named(cell)
        if unit:
            return unit, "name"
        if not cell.pins:
            return "no unit", "no signal pins"
        mask = 0
        for net in cell.nets("OUTPUT"):
            mask |= self.cone(net, self.forward, self.step_forward)
        rule = "output cone"
        if mask == 0:
            for net in cell.nets("INPUT"):
                mask |= self.cone(net, self.forward, self.step_forward)
            rule = "net loaded"
        if mask & ~1 == 0 and mask & 1:
            mask = 0
            for net in cell.nets("INPUT"):
                mask |= self.cone(net, self.backward, self.step_backward)
            rule = "input cone"
        units = [self.names[index] for index in range(1, len(self.names)) if mask >> index & 1]
        if len(units) == 1:
            return units[0], rule
        return ("several units" if units else "no unit"), rule


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)
        print(text)

    def title(self, text):
        self("")
        self(text)
        self("-" * len(text))


def milliwatts(watts):
    return f"{watts * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/scamander", help="sign-off output folder")
    parser.add_argument("--odb", default="build/flow/results/asap7/scamander/base/6_final.odb",
                        help="final database that sign-off ran on")
    parser.add_argument("--config", default="signoff/scamander.toml", help="sign-off configuration")
    parser.add_argument("--accesses", help="SRAM counts written by sram_accesses.py")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--out", help="text copy of the report")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    started = time.monotonic()
    folder = Path(arguments.signoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    failures = []

    # Inputs
    figures = read_report(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    library = read_libraries(folder)
    estimates = read_estimates(Path(arguments.config))
    if not Path(arguments.odb).is_file():
        raise Failure(f"no database at {arguments.odb}")
    netlist = trace(Path(arguments.odb), work, arguments.threads)

    def density(pin):
        if pin not in activity:
            raise Failure(f"no activity for {pin}")
        return activity[pin][0]

    def duty(pin):
        if pin not in activity:
            raise Failure(f"no activity for {pin}")
        return activity[pin][1]

    # Every instance of the power table must be a cell of the database, and the reverse
    missing = sorted(set(instances) - set(netlist.cells))
    extra = sorted(set(netlist.cells) - set(instances))
    unknown = sorted(name for name in instances if name in netlist.cells and netlist.cells[name].kind is None)
    for name in missing[:5] + extra[:5]:
        failures.append(f"{name} is {'not in the database' if name in missing else 'missing from instances.tsv'}")
    if missing or extra:
        failures.append(f"{len(missing)} instances not in the database, {len(extra)} cells missing from the table")
    masters = sorted({netlist.cells[name].master for name in unknown})
    if unknown:
        failures.append(f"{len(unknown)} instances of unknown masters: {' '.join(masters[:10])}")

    # Macros
    macros = [cell for cell in netlist.cells.values() if cell.kind == "sram" and cell.name in instances]
    macro_cells = {cell.master: library.cell(cell.master) for cell in macros}
    macro_clock = {master: clock_pin(cell) for master, cell in macro_cells.items()}
    for master in macro_cells:
        if master not in estimates:
            failures.append(f"the configuration gives no power.macro_mw for {master}")

    roots, clock_roots = clock_network(netlist, macro_clock)

    # -------------------------------------------------------------------------
    # Groups
    # -------------------------------------------------------------------------

    hold_name = re.compile(HOLD_NAME)
    group_of = {}
    power = collections.defaultdict(float)
    count = collections.Counter()
    clock_part = {}
    for name, entry in instances.items():
        cell = netlist.cells.get(name)
        if cell is None or cell.kind is None:
            continue
        if cell.kind == "sram":
            library_cell = macro_cells[cell.master]
            pin = macro_clock[cell.master]
            clock_part[name] = clock_edge_energy(library_cell, pin) * density(f"{name}.{pin}")
            power["sram_clock"] += clock_part[name]
            power["sram_other"] += entry["total"] - clock_part[name]
            power["sram_estimate"] += estimates.get(cell.master, 0.0)
            group = "sram"
        elif cell.kind in ("physical", "register"):
            group = cell.kind
        elif cell.kind == "gate":
            group = "clock"
        elif hold_name.match(name):
            group = "hold"
        elif cell.kind == "buffer" and single_input(cell) in roots:
            group = "clock"
        else:
            group = "logic"
        group_of[name] = group
        if group != "sram":
            power[group] += entry["total"]
        count[group] += 1

    total = sum(power.values())
    if power["sram_other"] < 0:
        failures.append(f"the SRAM clock pins draw more than the SRAMs, {power['sram_other'] * 1e3:.3f} mW left")
    flops = sum(1 for name, group in group_of.items()
                if group == "register" and FLOP.match(netlist.cells[name].master))
    holds = [name for name, group in group_of.items() if group == "hold"]
    hold_masters = collections.Counter(netlist.cells[name].master.split("_ASAP7")[0] for name in holds)
    macro_total = sum(instances[cell.name]["total"] for cell in macros) \
        + sum(estimates.get(cell.master, 0.0) for cell in macros)

    report(f"Power of {folder} on its workload, TT, extracted parasitics")
    report(f"Database {arguments.odb}, {len(instances)} instances, {len(macros)} SRAMs")

    report.title("1 Power by group")
    energy = {master: clock_edge_energy(cell, macro_clock[master]) for master, cell in macro_cells.items()}
    notes = {
        "sram_clock": ", ".join(f"{energy[master] * 1e12:.3f} pJ per edge of {master}.{macro_clock[master]}"
                                for master in energy),
        "sram_other": "block masters, their total less the clock pin",
        "sram_estimate": ", ".join(f"{estimates.get(master, 0) * 1e3:.2f} mW per {master}" for master in energy),
        "logic": "logic masters, buffers and inverters off clock nets",
        "register": f"DFF, SDF, DHL, DLL masters, {flops} flops",
        "clock": "ICG masters, buffers and inverters fed by a clock net",
        "hold": "named hold<N> by the hold repair, "
                + ", ".join(f"{number} {master}" for master, number in hold_masters.most_common()),
        "physical": "TAPCELL, FILLER, DECAP, TIEHI, TIELO masters",
    }
    report(f"{'group':42s} {'cells':>6s} {'mW':>8s} {'share':>6s}  note")
    for key, label in GROUPS:
        cells = count["sram"] if key.startswith("sram") else count[key]
        report(f"{label:42s} {cells:6d} {milliwatts(power[key])} {power[key] / total:6.1%}  {notes.get(key, '')}")
    report(f"{'total':42s} {sum(count.values()):6d} {milliwatts(total)}")
    report(f"{'sign-off power_mw':42s} {'':6s} {figures['power_mw']:8.3f}")
    difference = total * 1e3 - figures["power_mw"]
    if abs(difference) > SUM_TOLERANCE_MW:
        failures.append(f"the groups add up to {total * 1e3:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    if abs(macro_total * 1e3 - figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
        failures.append(f"the SRAMs with their estimate give {macro_total * 1e3:.3f} mW, "
                        f"sign-off's macro_power_mw {figures['macro_power_mw']:.3f} mW")
    unassigned = len(instances) - len(group_of)
    report(f"Difference {difference:+.4f} mW, {unassigned} instances unassigned; "
           f"SRAMs with estimate {macro_total * 1e3:.3f} mW against macro_power_mw {figures['macro_power_mw']:.3f}")
    other_delay = collections.Counter(
        f"{netlist.cells[name].master.split('_ASAP7')[0]} named {re.sub(r'[0-9]+', 'N', name)}"
        for name, group in group_of.items() if group != "hold" and netlist.cells[name].master.startswith("HB"))
    if other_delay:
        report("Delay cells that the hold repair did not insert, counted with their group: "
               + ", ".join(f"{number} {what}" for what, number in other_delay.most_common()))

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------

    units = Units(netlist)
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    rules = collections.Counter()
    unit_of = {}
    for name, group in group_of.items():
        unit, rule = units.of(netlist.cells[name])
        unit_of[name] = unit
        if group == "sram":
            unit_power[unit]["sram"] += instances[name]["total"] + estimates.get(netlist.cells[name].master, 0.0)
        else:
            unit_power[unit][group] += instances[name]["total"]
        rules[rule] += 1

    report.title("2 Power by unit (mW)")
    columns = [("sram", "SRAM"), ("register", "regs"), ("clock", "clock"), ("logic", "comb"), ("hold", "hold")]
    report(f"{'unit':18s} " + " ".join(f"{label:>8s}" for _, label in columns) + f" {'total':>8s}")
    order = sorted(unit_power, key=lambda unit: (unit in ("several units", "no unit"), unit))
    unit_total = 0.0
    for unit in order:
        row = unit_power[unit]
        row_total = sum(row.values())
        unit_total += row_total
        report(f"{unit:18s} " + " ".join(milliwatts(row[key]) for key, _ in columns) + f" {milliwatts(row_total)}")
    report(f"{'total':18s} {'':44s} {milliwatts(unit_total)}")
    report("Cells by rule: " + ", ".join(f"{number} by {rule}" for rule, number in rules.most_common())
           + (f"; {units.loops} loops cut" if units.loops else ""))
    if abs(unit_total - total) > SUM_TOLERANCE_MW * 1e-3:
        failures.append(f"the units add up to {unit_total * 1e3:.3f} mW, the groups to {total * 1e3:.3f} mW")

    # -------------------------------------------------------------------------
    # Clocks
    # -------------------------------------------------------------------------

    def source_density(name):
        source = clock_roots.get(name)
        if not source or source[0] != "port":
            return None
        return density(source[1])

    report.title("3 Registers that keep running")
    report(f"{'unit':18s} {'flops':>6s} {'running':>8s} {'mW':>8s} {'gated':>6s} {'mW':>8s}")
    running = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    from_logic = 0
    for name, group in group_of.items():
        cell = netlist.cells[name]
        if group != "register" or not FLOP.match(cell.master):
            continue
        row = running[unit_of[name]]
        row[0] += 1
        full = source_density(name)
        if full is None:
            from_logic += 1
            continue
        keeps = density(f"{name}.{CLOCK_PIN}") >= FULL_RATE * full
        row[1 if keeps else 3] += 1
        row[2 if keeps else 4] += instances[name]["total"]
    sums = [0, 0, 0.0, 0, 0.0]
    for unit in sorted(running):
        row = running[unit]
        sums = [a + b for a, b in zip(sums, row)]
        report(f"{unit:18s} {row[0]:6d} {row[1]:8d} {milliwatts(row[2])} {row[3]:6d} {milliwatts(row[4])}")
    report(f"{'total':18s} {sums[0]:6d} {sums[1]:8d} {milliwatts(sums[2])} {sums[3]:6d} {milliwatts(sums[4])}")
    if from_logic:
        failures.append(f"{from_logic} flops are clocked from no port")

    gates = collections.defaultdict(list)
    for name in group_of:
        if netlist.cells[name].kind == "gate":
            clock = density(f"{name}.{CLOCK_PIN}")
            rate = density(f"{name}.GCLK") / clock if clock else 0.0
            gates[re.sub(r"\[\d+\]", "[*]", name)].append((rate, instances[name]["total"]))
    with open(work / "clock_gates.tsv", "w") as table:
        print("gates\tenable_min\tenable_max\tmw\tname", file=table)
        for key in sorted(gates):
            rates = [rate for rate, _ in gates[key]]
            print(f"{len(rates)}\t{min(rates):.4f}\t{max(rates):.4f}\t"
                  f"{sum(entry[1] for entry in gates[key]) * 1e3:.4f}\t{key}", file=table)
    report("")
    report(f"{'clock gates by enable rate':28s} {'gates':>6s} {'groups':>6s} {'mW':>8s}  largest group")
    for low, high, label in BANDS:
        keys = [key for key in gates if low <= sum(rate for rate, _ in gates[key]) / len(gates[key]) < high]
        watts = {key: sum(entry[1] for entry in gates[key]) for key in keys}
        largest = max(keys, key=lambda key: watts[key]) if keys else "-"
        report(f"{label:28s} {sum(len(gates[key]) for key in keys):6d} {len(keys):6d} "
               f"{milliwatts(sum(watts.values()))}  {largest}")
    report("Each group of gates is listed in clock_gates.tsv of the work folder")

    # -------------------------------------------------------------------------
    # SRAM accesses
    # -------------------------------------------------------------------------

    report.title("4 SRAM accesses on the workload")
    workload = figures["workload_ns"] * 1e-9
    cycles_signed = figures["workload_ns"] / figures["period_ns"]
    counts = read_accesses(Path(arguments.accesses)) if arguments.accesses else None
    accessed_rate = {}
    disagree = []
    rows = []
    for cell in sorted(macros, key=lambda cell: cell.name):
        clock = source_density(cell.name)
        if clock is None:
            raise Failure(f"the clock of {cell.name} comes from no port")
        frequency = clock / 2
        enable = duty(f"{cell.name}.{ENABLE_PIN}")
        accessed_rate[cell.name] = enable * frequency
        cycles = workload * frequency
        rows.append((cell.name, cycles, enable))
    if rows:
        period = 2 / source_density(macros[0].name) * 1e9
        report(f"Workload {figures['workload_ns']:.3f} ns: {cycles_signed:,.1f} cycles at the signed-off period "
               f"of {figures['period_ns']} ns, {rows[0][1]:,.1f} at the {period:.4f} ns that the simulation's "
               f"clock ran at")
    report(f"{'SRAM':36s} {ENABLE_PIN + ' high':>10s} {'accessed':>9s} {'reads':>6s} {'writes':>7s} "
           f"{'counted':>8s} {'diff':>7s}")
    for name, cycles, enable in rows:
        accessed = enable * cycles
        wrapper = name.rsplit(".", 1)[0]
        if counts is None or wrapper not in counts:
            report(f"{name:36s} {enable:10.3%} {accessed:9.1f} {'-':>6s} {'-':>7s} {'-':>8s} {'-':>7s}")
            if counts is not None:
                disagree.append(f"{name} not simulated")
            continue
        _, reads, writes, undefined = counts[wrapper]
        counted = reads + writes + undefined
        gap = (counted - accessed) / accessed if accessed else float(counted > 0)
        report(f"{name:36s} {enable:10.3%} {accessed:9.1f} {reads:6d} {writes:7d} {counted:8d} {gap:+7.2%}")
        if abs(gap) > ACCESS_AGREEMENT:
            disagree.append(f"{name} {gap:+.2%}")
    if counts is None:
        report("Reads and writes not counted, no simulation was given (--accesses)")
    else:
        simulated = {values[0] for values in counts.values()}
        report(f"Simulated cycles {', '.join(str(value) for value in sorted(simulated))}, "
               f"from {arguments.accesses}")
        if disagree:
            report("Counted accesses differ from the activity by more than 1%: " + ", ".join(disagree))
        else:
            report("Counted accesses agree with the activity within 1% on every SRAM")

    # -------------------------------------------------------------------------
    # Hold cells
    # -------------------------------------------------------------------------

    report.title("5 Hold cells by the pin their chain ends on")
    endpoint_class = {"SI": "flop SI", "D": "flop D"}
    classes = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    others = collections.Counter()
    for name in holds:
        found = set()
        other = set()
        side = False
        for end in netlist.chains.get(name, ["none"]):
            if end.startswith("port:"):
                found.add("output port")
            elif end == "none":
                other.add("no load")
            else:
                cell_name, pin = end.rsplit("/", 1)
                cell = netlist.cells[cell_name]
                if cell.kind == "sram":
                    found.add("SRAM input")
                elif cell.kind == "register" and pin in endpoint_class:
                    found.add(endpoint_class[pin])
                elif cell.kind in ("register", "gate"):
                    other.add(f"{cell.master.split('_ASAP7')[0]} {pin}")
                else:
                    side = True
        if other:
            found.add("other")
            others[" and ".join(sorted(other))] += 1
        elif not found:
            found.add("other")
            others["logic only"] += 1
        label = found.pop() if len(found) == 1 else "several classes"
        row = classes[label]
        row[0] += 1
        row[1] += netlist.cells[name].master.startswith("HB1xp67")
        row[2] += side
        row[3] += instances[name]["total"]
    report(f"{'class':18s} {'cells':>6s} {'HB1xp67':>8s} {'also logic':>10s} {'mW':>8s}")
    for label in ("flop SI", "flop D", "output port", "SRAM input", "other", "several classes"):
        row = classes.get(label, [0, 0, 0, 0.0])
        report(f"{label:18s} {row[0]:6d} {row[1]:8d} {row[2]:10d} {milliwatts(row[3])}")
    unclassed = sum(row[0] for row in classes.values()) - len(holds)
    if unclassed:
        failures.append(f"{unclassed} hold cells in no class")
    if others:
        report("Other chains end on: " + ", ".join(f"{what} ({number})" for what, number in others.most_common()))

    # -------------------------------------------------------------------------
    # Prediction with gated SRAM clocks
    # -------------------------------------------------------------------------

    report.title("6 Prediction with each SRAM clock gated by its chip enable")
    gate_cell = library.cell(GATE_MASTER)
    volts = gate_cell.volts
    slew = figures["clock_slew_ps"]
    to_gate = [cell for cell in macros
               if density(f"{cell.name}.{macro_clock[cell.master]}") >= FULL_RATE * source_density(cell.name)]
    removed = []
    for cell in to_gate:
        driver = netlist.drivers.get(cell.pins[macro_clock[cell.master]][1])
        if driver and driver[0] != "port" and group_of.get(driver[0]) == "clock" \
                and netlist.cells[driver[0]].kind == "buffer" \
                and len(netlist.sinks[cell.pins[macro_clock[cell.master]][1]]) == 1:
            removed.append((cell, netlist.cells[driver[0]]))
    by_macro = dict((cell.name, buffer) for cell, buffer in removed)

    # A gate takes the place of the buffer in front of its macro, on the same net
    def gate_estimate(cell):
        clock = source_density(cell.name)
        enable = duty(f"{cell.name}.{ENABLE_PIN}")
        gated = 2 * accessed_rate[cell.name]
        high = {"CLK": 0.5, "ENA": enable, "SE": 0.0, "GCLK": enable / 2}
        buffer = by_macro.get(cell.name)
        pin = macro_clock[cell.master]
        if buffer is not None:
            output = next(pin for pin, (io, _) in buffer.pins.items() if io == "OUTPUT")
            net_load = 2 * instances[buffer.name]["switching"] / (volts ** 2 * density(f"{buffer.name}.{output}"))
        else:
            net_load = capacitance(macro_cells[cell.master], pin)
        parts = {
            "CLK pin": input_power(gate_cell, "CLK", clock, high, slew),
            "ENA pin": input_power(gate_cell, "ENA", density(f"{cell.name}.{ENABLE_PIN}"), high, slew),
            "GCLK": output_power(gate_cell, "GCLK", gated, high, slew, net_load / gate_cell.farad),
            "GCLK net": 0.5 * net_load * volts ** 2 * gated,
            "CLK pin load": 0.5 * capacitance(gate_cell, "CLK") * volts ** 2 * clock,
            "leakage": leakage(gate_cell),
        }
        if buffer is not None:
            buffer_cell = library.cell(buffer.master)
            input_pin = next(pin for pin, (io, _) in buffer.pins.items() if io == "INPUT")
            parts["buffer input load removed"] = -0.5 * capacitance(buffer_cell, input_pin) * volts ** 2 * clock
        return parts, net_load

    # The same Liberty model against sign-off on the gates of this run
    modelled = measured = 0.0
    for name in group_of:
        cell = netlist.cells[name]
        if cell.kind != "gate":
            continue
        library_cell = library.cell(cell.master)
        clock, gated = density(f"{name}.CLK"), density(f"{name}.GCLK")
        high = {pin: duty(f"{name}.{pin}") for pin in ("CLK", "ENA", "SE", "GCLK")}
        load = 2 * instances[name]["switching"] / (library_cell.volts ** 2 * gated) if gated else 0.0
        modelled += input_power(library_cell, "CLK", clock, high, slew) \
            + input_power(library_cell, "ENA", density(f"{name}.ENA"), high, slew) \
            + input_power(library_cell, "SE", density(f"{name}.SE"), high, slew) \
            + output_power(library_cell, "GCLK", gated, high, slew, load / library_cell.farad)
        measured += instances[name]["internal"]

    predicted = dict(power)
    predicted["sram_clock"] = 0.0
    for cell in macros:
        if cell in to_gate:
            predicted["sram_clock"] += 2 * energy[cell.master] * accessed_rate[cell.name]
        else:
            predicted["sram_clock"] += clock_part[cell.name]
    added = 0.0
    parts_total = collections.defaultdict(float)
    loads = []
    for cell in to_gate:
        parts, load = gate_estimate(cell)
        loads.append(load)
        for key, value in parts.items():
            parts_total[key] += value
        added += sum(parts.values())
    taken = sum(instances[buffer.name]["total"] for _, buffer in removed)
    predicted["clock"] += added - taken

    if to_gate:
        report(f"{len(to_gate)} SRAMs see every clock edge. Each is given an {GATE_MASTER} fed at the full clock "
               f"rate, with GCLK and the macro's clock pin toggling in its accessed cycles only ({ENABLE_PIN} high), "
               f"and {len(removed)} buffers that drive one SRAM clock pin alone are removed "
               f"({', '.join(buffer.name for _, buffer in removed[:3])}{', ...' if len(removed) > 3 else ''}). "
               f"Everything else is as measured.")
    else:
        report("No SRAM sees every clock edge, so the prediction is the measured power.")
    report(f"{'group':42s} {'measured':>8s} {'predicted':>9s} {'change':>8s}")
    for key, label in GROUPS:
        report(f"{label:42s} {milliwatts(power[key])} {milliwatts(predicted[key]):>9s} "
               f"{milliwatts(predicted[key] - power[key])}")
    report(f"{'power_mw':42s} {milliwatts(total)} {milliwatts(sum(predicted.values())):>9s} "
           f"{milliwatts(sum(predicted.values()) - total)}")
    if to_gate:
        report(f"Gates added {added * 1e3:.4f} mW at {slew:.1f} ps clock slew and "
               f"{sum(loads) / len(loads) * 1e15:.1f} fF on GCLK: "
               + ", ".join(f"{key} {value * 1e3:.4f}" for key, value in parts_total.items())
               + f"; buffers removed {taken * 1e3:.4f} mW")
    report(f"Check of the gate model on the {sum(len(entries) for entries in gates.values())} gates of this run: "
           f"{modelled * 1e3:.4f} mW internal against sign-off's {measured * 1e3:.4f} mW")

    report("")
    for failure in failures:
        report(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "ok"
    report(f"breakdown: {verdict}, {total * 1e3:.3f} mW in {len(GROUPS)} groups against power_mw "
           f"{figures['power_mw']:.3f}, {time.monotonic() - started:.0f} s")
    if arguments.out:
        command = " ".join(["python3", "scripts/power/breakdown.py"] + sys.argv[1:])
        Path(arguments.out).write_text(f"Generated by: {command}\n" + "\n".join(report.lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL  {error}")
        print("breakdown: FAIL")
        sys.exit(1)
